// Unit testbench of the receive lane with a map responder, a record consumer and an assembler model

module bas_lane_rx_tb;

  localparam int MAX_PPDUS = 256;

  localparam int VERDICT_UPDATE = 0;
  localparam int VERDICT_FCS = 1;
  localparam int VERDICT_NOT_QOS = 2;
  localparam int VERDICT_TA = 3;
  localparam int VERDICT_NO_SESSION = 4;

  typedef struct {
    logic [31:0] data;
    logic [3:0] keep;
    logic last;
    bit first;
    int ppdu;
  } beat_t;

  typedef struct {
    int kind;
    int ppdu;
    logic [7:0] session;
    logic [11:0] sn;
    logic [2:0] tid;
  } verdict_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // Lane ports
  logic s_tvalid = 1'b0;
  logic s_tready;
  logic [31:0] s_tdata = '0;
  logic [3:0] s_tkeep = '0;
  logic s_tlast = 1'b0;
  logic entry_valid = 1'b0;
  logic entry_tag = 1'b0;
  logic [7:0] entry_station = '0;
  logic [47:0] entry_ta = '0;
  logic entry_start_ok = 1'b1;
  logic lane_started;
  logic lane_released;
  logic lookup_req;
  logic [7:0] lookup_station;
  logic [2:0] lookup_tid;
  logic lookup_done = 1'b0;
  logic lookup_hit = 1'b0;
  logic [7:0] lookup_session = '0;
  logic rec_valid;
  logic rec_tag;
  logic [7:0] rec_session;
  logic [11:0] rec_sn;
  logic rec_pop = 1'b0;
  logic cur_tag = 1'b0;
  logic rows_done = 1'b0;
  logic cur_done;
  logic cur_pending;
  logic [7:0] cur_touch_mask;
  logic [63:0] cur_touch_session;
  logic ev_mpdu;
  logic ev_delimiter_error;
  logic ev_fcs_error;
  logic ev_ta_mismatch;
  logic ev_no_session;

  bas_lane_rx dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .s_tvalid(s_tvalid),
    .s_tready(s_tready),
    .s_tdata(s_tdata),
    .s_tkeep(s_tkeep),
    .s_tlast(s_tlast),
    .entry_valid(entry_valid),
    .entry_tag(entry_tag),
    .entry_station(entry_station),
    .entry_ta(entry_ta),
    .entry_start_ok(entry_start_ok),
    .lane_started(lane_started),
    .lane_released(lane_released),
    .lookup_req(lookup_req),
    .lookup_station(lookup_station),
    .lookup_tid(lookup_tid),
    .lookup_done(lookup_done),
    .lookup_hit(lookup_hit),
    .lookup_session(lookup_session),
    .rec_valid(rec_valid),
    .rec_tag(rec_tag),
    .rec_session(rec_session),
    .rec_sn(rec_sn),
    .rec_pop(rec_pop),
    .cur_tag(cur_tag),
    .rows_done(rows_done),
    .cur_done(cur_done),
    .cur_pending(cur_pending),
    .cur_touch_mask(cur_touch_mask),
    .cur_touch_session(cur_touch_session),
    .ev_mpdu(ev_mpdu),
    .ev_delimiter_error(ev_delimiter_error),
    .ev_fcs_error(ev_fcs_error),
    .ev_ta_mismatch(ev_ta_mismatch),
    .ev_no_session(ev_no_session)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Repeatable random numbers
  logic [31:0] random_state = 32'h2545F491;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  // Delimiter CRC-8, as the interface gives it
  function automatic logic [7:0] delimiter_crc(input logic [15:0] field);
    logic [7:0] c;
    logic feedback;
    c = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = c[7] ^ field[i];
      c = {c[6:0], 1'b0};
      if (feedback) begin
        c = c ^ 8'h07;
      end
    end
    return c ^ 8'hFF;
  endfunction

  // CRC-32 register over bytes, one bit at a time
  function automatic logic [31:0] fcs_register(ref logic [7:0] bytes[$]);
    logic [31:0] c;
    c = 32'hFFFFFFFF;
    foreach (bytes[i]) begin
      c = c ^ {24'd0, bytes[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
      end
    end
    return c;
  endfunction

  // Station/TID map of the responder
  bit map_hit [256][8];
  logic [7:0] map_session [256][8];

  // PPDUs
  int ppdu_count = 0;
  bit ppdu_listed [MAX_PPDUS];
  logic [7:0] ppdu_station [MAX_PPDUS];
  logic [47:0] ppdu_ta [MAX_PPDUS];
  bit ppdu_eof [MAX_PPDUS];
  int expect_delimiter_errors [MAX_PPDUS];
  int expect_mpdus [MAX_PPDUS];
  int expect_records [MAX_PPDUS];
  logic [7:0] expect_mask [MAX_PPDUS];
  logic [63:0] expect_sessions [MAX_PPDUS];
  int seen_delimiter_errors [MAX_PPDUS];
  int seen_mpdus [MAX_PPDUS];
  int seen_records [MAX_PPDUS];
  bit seen_tlast [MAX_PPDUS];

  beat_t stream [$];
  verdict_t expected_verdicts [$];
  verdict_t expected_records [$];

  // Phase totals, to check the stimulus against its intent
  int phase_delimiter_errors;
  int phase_kind [5];

  function automatic int new_ppdu(input bit listed, input logic [7:0] station, input logic [47:0] ta);
    int k;
    k = ppdu_count;
    ppdu_count++;
    ppdu_listed[k] = listed;
    ppdu_station[k] = station;
    ppdu_ta[k] = ta;
    ppdu_eof[k] = 1'b0;
    expect_delimiter_errors[k] = 0;
    expect_mpdus[k] = 0;
    expect_records[k] = 0;
    expect_mask[k] = '0;
    expect_sessions[k] = '0;
    seen_delimiter_errors[k] = 0;
    seen_mpdus[k] = 0;
    seen_records[k] = 0;
    seen_tlast[k] = 1'b0;
    return k;
  endfunction

  // MPDU with a QoS data header by default
  function automatic void build_mpdu(ref logic [7:0] mpdu[$], input logic [15:0] frame_control, input logic [47:0] ta,
                                     input logic [11:0] sn, input logic [3:0] tid, input int body, input bit bad_fcs);
    logic [31:0] fcs;
    mpdu.delete();
    mpdu.push_back(frame_control[7:0]);
    mpdu.push_back(frame_control[15:8]);
    mpdu.push_back(8'h2C);
    mpdu.push_back(8'h00);
    for (int i = 0; i < 6; i++) begin
      mpdu.push_back(8'h10 + 8'(i));
    end
    for (int i = 0; i < 6; i++) begin
      mpdu.push_back(ta[8*i +: 8]);
    end
    for (int i = 0; i < 6; i++) begin
      mpdu.push_back(8'h30 + 8'(i));
    end
    mpdu.push_back({sn[3:0], 4'h0});
    mpdu.push_back(sn[11:4]);
    if (frame_control[8] && frame_control[9]) begin
      for (int i = 0; i < 6; i++) begin
        mpdu.push_back(8'h60 + 8'(i));
      end
    end
    mpdu.push_back({4'h0, tid});
    mpdu.push_back(8'h00);
    for (int i = 0; i < body; i++) begin
      mpdu.push_back(8'(random_below(256)));
    end
    fcs = ~fcs_register(mpdu);
    for (int i = 0; i < 4; i++) begin
      mpdu.push_back(fcs[8*i +: 8]);
    end
    if (bad_fcs) begin
      mpdu[mpdu.size() - 5] = mpdu[mpdu.size() - 5] ^ 8'h20;
    end
  endfunction

  // Replaces the last four bytes with a good FCS
  function automatic void refresh_fcs(ref logic [7:0] mpdu[$]);
    logic [31:0] fcs;
    for (int i = 0; i < 4; i++) begin
      void'(mpdu.pop_back());
    end
    fcs = ~fcs_register(mpdu);
    for (int i = 0; i < 4; i++) begin
      mpdu.push_back(fcs[8*i +: 8]);
    end
  endfunction

  // Delimiter, MPDU and pad; length_field lets a delimiter claim more than follows
  function automatic void add_subframe(ref logic [7:0] psdu[$], ref logic [7:0] mpdu[$], input int length_field,
                                       input bit eof, input bit bad_crc, input bit bad_signature, input bit pad);
    logic [15:0] field;
    logic [7:0] crc;
    field = {14'(length_field), 1'b0, eof};
    crc = delimiter_crc(field);
    psdu.push_back(field[7:0]);
    psdu.push_back(field[15:8]);
    psdu.push_back(bad_crc ? (crc ^ 8'h11) : crc);
    psdu.push_back(bad_signature ? 8'h4F : 8'h4E);
    foreach (mpdu[i]) begin
      psdu.push_back(mpdu[i]);
    end
    if (pad) begin
      while ((psdu.size() % 4) != 0) begin
        psdu.push_back(8'h00);
      end
    end
  endfunction

  function automatic void add_plain(ref logic [7:0] psdu[$], input int length_field, input bit eof);
    logic [7:0] none [$];
    add_subframe(psdu, none, length_field, eof, 1'b0, 1'b0, 1'b0);
  endfunction

  // Reference parser: the verdicts of one PSDU, byte by byte
  function automatic void expect_verdict(input int k, ref logic [7:0] mpdu[$], input bit cut);
    verdict_t verdict;
    logic [15:0] frame_control;
    int header;
    logic [47:0] address;
    logic [3:0] tid;
    verdict.ppdu = k;
    verdict.session = '0;
    verdict.sn = '0;
    verdict.tid = '0;
    expect_mpdus[k]++;
    frame_control = {mpdu.size() > 1 ? mpdu[1] : 8'h00, mpdu[0]};
    header = (frame_control[8] && frame_control[9]) ? 32 : 26;
    if (cut || (fcs_register(mpdu) != 32'hDEBB20E3)) begin
      verdict.kind = VERDICT_FCS;
    end else if ((frame_control[1:0] != 2'b00) || (frame_control[3:2] != 2'b10) || !frame_control[7] || (mpdu.size() < header + 4)) begin
      verdict.kind = VERDICT_NOT_QOS;
    end else begin
      for (int i = 0; i < 6; i++) begin
        address[8*i +: 8] = mpdu[10 + i];
      end
      tid = mpdu[header - 2][3:0];
      if (address != ppdu_ta[k]) begin
        verdict.kind = VERDICT_TA;
      end else if (tid[3] || !map_hit[ppdu_station[k]][tid[2:0]]) begin
        verdict.kind = VERDICT_NO_SESSION;
      end else begin
        verdict.kind = VERDICT_UPDATE;
        verdict.session = map_session[ppdu_station[k]][tid[2:0]];
        verdict.sn = {mpdu[23], mpdu[22][7:4]};
        verdict.tid = tid[2:0];
        expect_records[k]++;
        expect_mask[k][tid[2:0]] = 1'b1;
        expect_sessions[k][8*tid[2:0] +: 8] = verdict.session;
        expected_records.push_back(verdict);
      end
    end
    phase_kind[verdict.kind]++;
    expected_verdicts.push_back(verdict);
  endfunction

  function automatic void expect_psdu(input int k, ref beat_t beats[$]);
    int mode;
    int remaining;
    bit cut;
    logic [7:0] mpdu [$];
    logic [15:0] field;
    bit delimiter_ok;
    mode = 0;
    remaining = 0;
    cut = 1'b0;
    foreach (beats[b]) begin
      if (mode == 3) begin
        continue;
      end
      if (mode == 2) begin
        for (int i = 0; i < 4; i++) begin
          if (remaining > 0) begin
            if (beats[b].keep[i]) begin
              mpdu.push_back(beats[b].data[8*i +: 8]);
            end else begin
              cut = 1'b1;
            end
            remaining--;
          end
        end
        if (remaining == 0) begin
          expect_verdict(k, mpdu, cut);
          mode = 0;
        end else if (beats[b].last) begin
          expect_verdict(k, mpdu, 1'b1);
        end
        continue;
      end
      if (beats[b].keep != 4'hF) begin
        continue;
      end
      field = beats[b].data[15:0];
      delimiter_ok = (beats[b].data[31:24] == 8'h4E) && (beats[b].data[23:16] == delimiter_crc(field));
      if (!delimiter_ok) begin
        if (mode == 0) begin
          expect_delimiter_errors[k]++;
          phase_delimiter_errors++;
        end
        mode = 1;
      end else if (field[15:2] == 0) begin
        if (field[0]) begin
          mode = 3;
          ppdu_eof[k] = 1'b1;
        end else begin
          mode = 0;
        end
      end else begin
        mpdu.delete();
        remaining = int'(field[15:2]);
        cut = 1'b0;
        mode = 2;
        if (beats[b].last) begin
          expect_verdict(k, mpdu, 1'b1);
        end
      end
    end
  endfunction

  // Beats from PSDU bytes, then optional pad octets (tail_bytes 0 to 3, or -1 for none)
  task automatic add_psdu(input int k, ref logic [7:0] psdu[$], input int tail_bytes);
    beat_t beats [$];
    beat_t beat;
    int count;
    count = psdu.size();
    for (int i = 0; i < count; i += 4) begin
      beat.data = '0;
      beat.keep = '0;
      for (int j = 0; j < 4; j++) begin
        if (i + j < count) begin
          beat.data[8*j +: 8] = psdu[i + j];
          beat.keep[j] = 1'b1;
        end
      end
      beat.last = 1'b0;
      beat.first = (i == 0);
      beat.ppdu = k;
      beats.push_back(beat);
    end
    if ((tail_bytes >= 0) || (beats.size() == 0)) begin
      beat.data = '0;
      beat.keep = '0;
      for (int j = 0; j < tail_bytes; j++) begin
        beat.keep[j] = 1'b1;
      end
      beat.last = 1'b0;
      beat.first = (beats.size() == 0);
      beat.ppdu = k;
      beats.push_back(beat);
    end
    beats[beats.size() - 1].last = 1'b1;
    expect_psdu(k, beats);
    foreach (beats[i]) begin
      stream.push_back(beats[i]);
    end
  endtask

  // Stimulus controls
  int gap_percent = 0;
  int pop_percent = 100;
  int lookup_delay_max = 3;
  bit pops_stopped = 1'b0;
  bit holdoff = 1'b0;
  int tail_hold = -1;
  int tail_hold_cycles = 0;

  // Observed state
  int cycle = 0;
  int lane_ppdu = -1;
  int started_count = 0;
  int released_count = 0;
  int rows_done_count = 0;
  int queue_occupancy = 0;
  bit beat_accepted = 1'b0;
  bit started_due = 1'b0;
  bit released_due = 1'b0;
  bit lookup_done_seen = 1'b0;
  bit previous_req = 1'b0;
  logic [7:0] previous_station;
  logic [2:0] previous_tid;
  bit previous_entry_ok = 1'b0;
  int previous_entry_ppdu = -1;
  int shown_ppdu = -1;
  int done_at_hold = 0;
  int lookups = 0;

  // Posedge monitor: what the lane saw and did at this edge
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // Pulses of the previous edge
      check(lane_started == started_due, "lane_started pulses once, on the first beat");
      check(lane_released == released_due, "lane_released pulses once, on the tlast beat");
      started_due = 1'b0;
      released_due = 1'b0;

      // Verdicts
      if (ev_mpdu) begin
        if (expected_verdicts.size() == 0) begin
          check(1'b0, "verdict without an MPDU");
        end else begin
          verdict_t verdict;
          verdict = expected_verdicts.pop_front();
          check(verdict.ppdu == lane_ppdu, "verdict belongs to the lane's PPDU");
          check(ev_fcs_error == (verdict.kind == VERDICT_FCS), $sformatf("FCS verdict, expected kind %0d", verdict.kind));
          check(ev_ta_mismatch == (verdict.kind == VERDICT_TA), $sformatf("address verdict, expected kind %0d", verdict.kind));
          check(ev_no_session == (verdict.kind == VERDICT_NO_SESSION), $sformatf("no-session verdict, expected kind %0d", verdict.kind));
          seen_mpdus[verdict.ppdu]++;
          if (verdict.kind == VERDICT_UPDATE) begin
            queue_occupancy++;
          end
        end
      end else begin
        check(!ev_fcs_error && !ev_ta_mismatch && !ev_no_session, "verdict events come with ev_mpdu");
      end
      if (ev_delimiter_error) begin
        if (lane_ppdu >= 0) begin
          seen_delimiter_errors[lane_ppdu]++;
        end
      end

      // Record queue
      check(rec_valid == (queue_occupancy > 0), "rec_valid shows a queued record");
      if (queue_occupancy >= 4) begin
        check(!s_tready, "s_tready low while the record queue is full");
      end
      if (rec_pop && rec_valid) begin
        if (expected_records.size() == 0) begin
          check(1'b0, "record without an update");
        end else begin
          verdict_t record;
          record = expected_records.pop_front();
          check(rec_tag == 1'(record.ppdu % 2), "record tag");
          check(rec_session == record.session, $sformatf("record session %0h, expected %0h", rec_session, record.session));
          check(rec_sn == record.sn, $sformatf("record SN %0h, expected %0h", rec_sn, record.sn));
          seen_records[record.ppdu]++;
        end
        queue_occupancy--;
      end

      // Lookups
      if (lookup_req) begin
        check(lookup_station == ppdu_station[lane_ppdu], "lookup station is the entry's");
        if (previous_req && !lookup_done_seen) begin
          check((lookup_station == previous_station) && (lookup_tid == previous_tid), "lookup held stable until done");
        end
        if (!previous_req || lookup_done_seen) begin
          lookups++;
        end
      end
      check(!(lookup_done_seen && lookup_req), "lookup request falls after done");
      previous_req = lookup_req;
      previous_station = lookup_station;
      previous_tid = lookup_tid;
      lookup_done_seen = lookup_done;

      // Beats
      beat_accepted = s_tvalid && s_tready;
      if (beat_accepted) begin
        beat_t beat;
        beat = stream[0];
        if (beat.first) begin
          check(previous_entry_ok && (previous_entry_ppdu == beat.ppdu), "first beat only with the PPDU's entry and start allowed");
          started_due = 1'b1;
          lane_ppdu = beat.ppdu;
          started_count++;
        end
        if (beat.last) begin
          released_due = 1'b1;
          released_count++;
          seen_tlast[beat.ppdu] = 1'b1;
        end
      end
      previous_entry_ok = entry_valid && entry_start_ok;
      previous_entry_ppdu = shown_ppdu;
      assemble();
    end
  end

  // Front end: beats with random gaps
  always @(negedge clk) begin
    if (beat_accepted) begin
      void'(stream.pop_front());
      s_tvalid <= 1'b0;
      beat_accepted = 1'b0;
    end
    if ((!s_tvalid || beat_accepted) && (stream.size() > 0) && rst_n) begin
      if (tail_hold_cycles > 0 && tail_hold == stream[0].ppdu && !stream[0].first && expect_mpdus[stream[0].ppdu] == seen_mpdus[stream[0].ppdu]) begin
        tail_hold_cycles--;
        if (cur_done) begin
          done_at_hold++;
        end
      end else if (random_below(100) >= gap_percent) begin
        s_tvalid <= 1'b1;
        s_tdata <= stream[0].data;
        s_tkeep <= stream[0].keep;
        s_tlast <= stream[0].last;
      end
    end
  end

  // User list: the entry of the next listed PPDU, held two cycles past the release
  int release_wait = 0;
  int next_listed = 0;
  int released_seen = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (released_count != released_seen) begin
        released_seen = released_count;
        release_wait = 3;
      end else if (release_wait > 0) begin
        release_wait--;
        if (release_wait == 0) begin
          entry_valid <= 1'b0;
          entry_station <= 8'hXX;
          entry_ta <= 48'hXXXXXXXXXXXX;
          shown_ppdu = -1;
        end
      end
      if ((release_wait == 0) && (shown_ppdu < 0) && (started_count == released_count)) begin
        while ((next_listed < ppdu_count) && !ppdu_listed[next_listed]) begin
          next_listed++;
        end
        if ((next_listed < ppdu_count) && (rows_done_count >= next_listed - 1)) begin
          shown_ppdu = next_listed;
          entry_valid <= 1'b1;
          entry_tag <= 1'(next_listed % 2);
          entry_station <= ppdu_station[next_listed];
          entry_ta <= ppdu_ta[next_listed];
          next_listed++;
        end
      end
      entry_start_ok <= !holdoff;
    end
  end

  // Map responder
  int lookup_countdown = -1;

  always @(negedge clk) begin
    lookup_done <= 1'b0;
    if (rst_n && lookup_req && !lookup_done && !lookup_done_seen) begin
      if (lookup_countdown < 0) begin
        lookup_countdown = random_below(lookup_delay_max + 1);
      end
      if (lookup_countdown == 0) begin
        lookup_done <= 1'b1;
        lookup_hit <= map_hit[lookup_station][lookup_tid];
        lookup_session <= map_session[lookup_station][lookup_tid];
        lookup_countdown = -1;
      end else begin
        lookup_countdown--;
      end
    end
  end

  // Assembler and record consumer
  int asm_ppdu = 0;
  bit rows_due = 1'b0;
  int asm_delay_max = 0;
  int asm_wait = 0;

  task automatic assemble();
    int k;
    k = asm_ppdu;
    if (rows_done || rows_due || (k >= ppdu_count)) begin
      return;
    end
    if (!ppdu_listed[k]) begin
      rows_due = 1'b1;
    end else if (cur_done && !cur_pending && (lane_ppdu >= k) && (asm_wait > 0)) begin
      asm_wait--;
    end else if (cur_done && !cur_pending && (lane_ppdu >= k)) begin
      asm_wait = random_below(asm_delay_max + 1);
      check(seen_mpdus[k] == expect_mpdus[k], $sformatf("PPDU %0d: every verdict given before done (%0d of %0d)", k, seen_mpdus[k], expect_mpdus[k]));
      check(seen_records[k] == expect_records[k], $sformatf("PPDU %0d: every record taken before done (%0d of %0d)", k, seen_records[k], expect_records[k]));
      check(seen_delimiter_errors[k] == expect_delimiter_errors[k], $sformatf("PPDU %0d: delimiter errors %0d, expected %0d", k, seen_delimiter_errors[k], expect_delimiter_errors[k]));
      check(ppdu_eof[k] || seen_tlast[k], $sformatf("PPDU %0d: done before its end", k));
      check(cur_touch_mask == expect_mask[k], $sformatf("PPDU %0d: touch mask %0h, expected %0h", k, cur_touch_mask, expect_mask[k]));
      for (int tid = 0; tid < 8; tid++) begin
        if (expect_mask[k][tid]) begin
          check(cur_touch_session[8*tid +: 8] == expect_sessions[k][8*tid +: 8], $sformatf("PPDU %0d: session of TID %0d", k, tid));
        end
      end
      rows_due = 1'b1;
    end else if (cur_done && (lane_ppdu == k)) begin
      check((expected_verdicts.size() == 0) || (expected_verdicts[0].ppdu != k), $sformatf("PPDU %0d: cur_done only after the last verdict", k));
    end
  endtask

  always @(negedge clk) begin
    if (rows_done) begin
      cur_tag <= !cur_tag;
    end
    rows_done <= rows_due;
    if (rows_due) begin
      asm_ppdu++;
      rows_done_count++;
      rows_due = 1'b0;
    end
    rec_pop <= 1'b0;
    if (rst_n && rec_valid && (rec_tag == (rows_done ? !cur_tag : cur_tag)) && !pops_stopped && (random_below(100) < pop_percent)) begin
      rec_pop <= 1'b1;
    end
  end

  task automatic wait_idle(input string phase);
    int timeout;
    timeout = 0;
    while (((asm_ppdu < ppdu_count) || (stream.size() > 0)) && (timeout < 20000)) begin
      @(posedge clk);
      timeout++;
    end
    check(timeout < 20000, {phase, ": all PPDUs finished"});
    repeat (4) @(posedge clk);
    check(expected_verdicts.size() == 0, {phase, ": every MPDU got its verdict"});
    check(expected_records.size() == 0, {phase, ": every record was taken"});
  endtask

  task automatic start_phase();
    phase_delimiter_errors = 0;
    for (int i = 0; i < 5; i++) begin
      phase_kind[i] = 0;
    end
  endtask

  task automatic check_phase(input string phase, input int delimiter_errors, input int updates, input int fcs,
                             input int not_qos, input int ta, input int no_session);
    check(phase_delimiter_errors == delimiter_errors, $sformatf("%s: stimulus has %0d delimiter errors", phase, phase_delimiter_errors));
    check(phase_kind[VERDICT_UPDATE] == updates, $sformatf("%s: stimulus has %0d updates", phase, phase_kind[VERDICT_UPDATE]));
    check(phase_kind[VERDICT_FCS] == fcs, $sformatf("%s: stimulus has %0d FCS errors", phase, phase_kind[VERDICT_FCS]));
    check(phase_kind[VERDICT_NOT_QOS] == not_qos, $sformatf("%s: stimulus has %0d not-QoS", phase, phase_kind[VERDICT_NOT_QOS]));
    check(phase_kind[VERDICT_TA] == ta, $sformatf("%s: stimulus has %0d mismatches", phase, phase_kind[VERDICT_TA]));
    check(phase_kind[VERDICT_NO_SESSION] == no_session, $sformatf("%s: stimulus has %0d no-session", phase, phase_kind[VERDICT_NO_SESSION]));
  endtask

  localparam logic [15:0] FC_QOS = 16'h0088;
  localparam logic [15:0] FC_QOS_FOUR = 16'h0388;
  localparam logic [47:0] TA_A = 48'h665544332211;
  localparam logic [47:0] TA_B = 48'h0A0B0C0D0E0F;

  // Stimulus
  logic [7:0] psdu [$];
  logic [7:0] mpdu [$];

  initial begin
    int k;
    int sn;

    for (int station = 0; station < 256; station++) begin
      for (int tid = 0; tid < 8; tid++) begin
        map_hit[station][tid] = 1'b1;
        map_session[station][tid] = 8'(station * 8 + tid + 3);
      end
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Good MPDUs at every alignment, TIDs 0 to 7
    start_phase();
    sn = 100;
    for (int p = 0; p < 3; p++) begin
      k = new_ppdu(1'b1, 8'd20 + 8'(p), (p == 1) ? TA_B : TA_A);
      psdu.delete();
      for (int m = 0; m < 4; m++) begin
        build_mpdu(mpdu, FC_QOS, ppdu_ta[k], 12'(sn), 4'(m + 4 * (p % 2)), 4 * p + m, 1'b0);
        sn++;
        add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
      end
      add_psdu(k, psdu, -1);
    end
    wait_idle("good MPDUs");
    check_phase("good MPDUs", 0, 12, 0, 0, 0, 0);

    // Every error kind, with the map missing (21, 2)
    start_phase();
    map_hit[21][2] = 1'b0;
    k = new_ppdu(1'b1, 8'd21, TA_A);
    psdu.delete();
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd7, 4'd1, 5, 1'b1);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, 16'h0008, TA_A, 12'd8, 4'd1, 5, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, 16'h0080, TA_A, 12'd9, 4'd1, 5, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, 16'h0089, TA_A, 12'd10, 4'd1, 5, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, FC_QOS, TA_B, 12'd11, 4'd1, 5, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd12, 4'd9, 5, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd13, 4'd15, 0, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd14, 4'd2, 3, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd15, 4'd3, 3, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    add_psdu(k, psdu, -1);
    wait_idle("error kinds");
    check_phase("error kinds", 0, 1, 1, 3, 1, 3);

    // Short MPDUs, one byte and one short of a QoS header
    start_phase();
    k = new_ppdu(1'b1, 8'd22, TA_A);
    psdu.delete();
    mpdu.delete();
    mpdu.push_back(8'h88);
    add_subframe(psdu, mpdu, 1, 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd16, 4'd0, 0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      void'(mpdu.pop_back());
    end
    refresh_fcs(mpdu);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd17, 4'd0, 0, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    add_psdu(k, psdu, -1);
    wait_idle("short MPDUs");
    check_phase("short MPDUs", 0, 1, 1, 1, 0, 0);

    // Bad delimiters: one error per hunt, then the next valid delimiter
    start_phase();
    k = new_ppdu(1'b1, 8'd23, TA_A);
    psdu.delete();
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd20, 4'd0, 8, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b1, 1'b0, 1'b1);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b1, 1'b1);
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd21, 4'd1, 8, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd22, 4'd2, 1, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b1, 1'b1);
    add_plain(psdu, 0, 1'b0);
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd23, 4'd3, 2, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    add_psdu(k, psdu, -1);
    wait_idle("bad delimiters");
    check_phase("bad delimiters", 2, 2, 0, 0, 0, 0);

    // Null delimiters, EOF padding with a held tail, pad octets 1, 2 and 3, an empty PSDU
    start_phase();
    for (int tail = 0; tail < 4; tail++) begin
      k = new_ppdu(1'b1, 8'd24, TA_A);
      psdu.delete();
      add_plain(psdu, 0, 1'b0);
      build_mpdu(mpdu, FC_QOS, TA_A, 12'(30 + tail), 4'(tail), 1 + tail, 1'b0);
      add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
      add_plain(psdu, 0, 1'b0);
      add_plain(psdu, 0, 1'b0);
      build_mpdu(mpdu, FC_QOS, TA_A, 12'(40 + tail), 4'(tail + 4), 2, 1'b0);
      add_subframe(psdu, mpdu, mpdu.size(), 1'b1, 1'b0, 1'b0, 1'b1);
      if (tail == 1) begin
        add_plain(psdu, 0, 1'b1);
        add_plain(psdu, 0, 1'b1);
        add_plain(psdu, 0, 1'b0);
        psdu.push_back(8'h12);
        psdu.push_back(8'h34);
        psdu.push_back(8'h56);
        psdu.push_back(8'h78);
      end
      add_psdu(k, psdu, tail);
    end
    k = new_ppdu(1'b1, 8'd24, TA_A);
    psdu.delete();
    add_psdu(k, psdu, 0);
    tail_hold = 1 + ppdu_count - 5;
    tail_hold_cycles = 30;
    done_at_hold = 0;
    wait_idle("padding");
    check_phase("padding", 0, 8, 0, 0, 0, 0);
    check(done_at_hold > 0, "done after EOF padding, before tlast");

    // MPDUs cut by tlast: inside, at the delimiter, and by tkeep of the last beat
    start_phase();
    k = new_ppdu(1'b1, 8'd25, TA_A);
    psdu.delete();
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd50, 4'd0, 4, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd51, 4'd1, 40, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size() + 8, 1'b0, 1'b0, 1'b0, 1'b1);
    add_psdu(k, psdu, -1);
    k = new_ppdu(1'b1, 8'd25, TA_A);
    psdu.delete();
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd52, 4'd2, 0, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    add_plain(psdu, 60, 1'b0);
    add_psdu(k, psdu, -1);
    k = new_ppdu(1'b1, 8'd25, TA_A);
    psdu.delete();
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd53, 4'd3, 5, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size() + 3, 1'b0, 1'b0, 1'b0, 1'b0);
    add_psdu(k, psdu, -1);
    k = new_ppdu(1'b1, 8'd25, TA_A);
    psdu.delete();
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd54, 4'd4, 6, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b0);
    add_psdu(k, psdu, -1);
    wait_idle("cut MPDUs");
    check_phase("cut MPDUs", 0, 3, 3, 0, 0, 0);

    // Four-address headers: QoS control at byte 30
    start_phase();
    k = new_ppdu(1'b1, 8'd26, TA_A);
    psdu.delete();
    build_mpdu(mpdu, FC_QOS_FOUR, TA_A, 12'd60, 4'd5, 0, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, FC_QOS_FOUR, TA_A, 12'd61, 4'd6, 7, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, FC_QOS_FOUR, TA_A, 12'd62, 4'd12, 3, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    build_mpdu(mpdu, FC_QOS_FOUR, TA_A, 12'd63, 4'd0, 0, 1'b0);
    for (int i = 0; i < 6; i++) begin
      void'(mpdu.pop_back());
    end
    refresh_fcs(mpdu);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    add_psdu(k, psdu, -1);
    wait_idle("four addresses");
    check_phase("four addresses", 0, 2, 0, 1, 0, 1);

    // Back-pressure: no record taken while twelve updates arrive
    start_phase();
    pops_stopped = 1'b1;
    k = new_ppdu(1'b1, 8'd27, TA_A);
    psdu.delete();
    for (int m = 0; m < 12; m++) begin
      build_mpdu(mpdu, FC_QOS, TA_A, 12'(200 + m), 4'(m % 8), 0, 1'b0);
      add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    end
    add_psdu(k, psdu, -1);
    repeat (200) @(posedge clk);
    check(queue_occupancy == 4, "four records wait in the full queue");
    check(stream.size() > 0, "the lane stops taking beats");
    pops_stopped = 1'b0;
    wait_idle("back-pressure");
    check_phase("back-pressure", 0, 12, 0, 0, 0, 0);

    // Hold-off: the first beat waits for entry_start_ok
    start_phase();
    holdoff = 1'b1;
    k = new_ppdu(1'b1, 8'd28, TA_A);
    psdu.delete();
    build_mpdu(mpdu, FC_QOS, TA_A, 12'd300, 4'd1, 2, 1'b0);
    add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
    add_psdu(k, psdu, -1);
    repeat (40) @(posedge clk);
    check(started_count == k, "no start while held off");
    holdoff = 1'b0;
    wait_idle("hold-off");
    check(started_count == k + 1, "start once the hold-off ends");

    // Slow assembler: the lane finishes the next PPDU before rows_done
    start_phase();
    asm_delay_max = 60;
    asm_wait = 60;
    for (int p = 0; p < 2; p++) begin
      k = new_ppdu(1'b1, 8'd29, TA_A);
      psdu.delete();
      build_mpdu(mpdu, FC_QOS, TA_A, 12'(310 + p), 4'(p), 0, p == 1);
      add_subframe(psdu, mpdu, mpdu.size(), 1'b0, 1'b0, 1'b0, 1'b1);
      add_psdu(k, psdu, -1);
    end
    wait_idle("slow assembler");
    check_phase("slow assembler", 0, 1, 1, 0, 0, 0);

    // Random traffic with gaps, slow lookups, slow pops and PPDUs that skip the lane
    start_phase();
    gap_percent = 30;
    pop_percent = 40;
    lookup_delay_max = 12;
    asm_delay_max = 20;
    for (int s = 0; s < 256; s++) begin
      for (int t = 0; t < 8; t++) begin
        map_hit[s][t] = random_below(4) != 0;
      end
    end
    for (int p = 0; p < 40; p++) begin
      int subframes;
      k = new_ppdu(random_below(5) != 0, 8'(random_below(256)), TA_A ^ 48'(p));
      if (!ppdu_listed[k]) begin
        continue;
      end
      psdu.delete();
      subframes = random_below(6);
      for (int m = 0; m < subframes; m++) begin
        int pick;
        pick = random_below(20);
        build_mpdu(mpdu, (pick == 0) ? 16'h0008 : ((pick == 1) ? FC_QOS_FOUR : FC_QOS), (pick == 2) ? TA_B : ppdu_ta[k],
                   12'(random_below(4096)), 4'(random_below(pick == 3 ? 16 : 8)), random_below(24), pick == 4);
        if (pick == 5) begin
          add_plain(psdu, 0, 1'b0);
        end
        add_subframe(psdu, mpdu, mpdu.size(), 1'b0, pick == 6, 1'b0, (m + 1 < subframes) || (random_below(2) == 0));
        if (pick == 7) begin
          add_plain(psdu, 0, 1'b1);
          add_plain(psdu, 5, 1'b0);
        end
      end
      add_psdu(k, psdu, (random_below(3) == 0) ? random_below(4) : -1);
    end
    wait_idle("random traffic");
    check(lookups > 0, "lookups were made");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
