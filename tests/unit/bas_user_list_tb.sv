// Unit testbench of the user list with two receive lanes, an assembler model and a command model

module bas_user_list_tb;

  localparam int LANES = 2;
  localparam int LISTS = 160;

  typedef struct {
    logic [31:0] data;
    logic [3:0] keep;
    logic last;
    bit first;
    int ppdu;
  } beat_t;

  typedef struct {
    logic [3:0] lane;
    logic [10:0] aid;
    logic [7:0] station;
    logic [47:0] ta;
    logic last;
  } list_beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // User list ports
  logic core_ready = 1'b0;
  logic ul_valid = 1'b0;
  logic ul_ready;
  logic [3:0] ul_lane = '0;
  logic [10:0] ul_aid = '0;
  logic [7:0] ul_station = '0;
  logic [47:0] ul_ta = '0;
  logic ul_last = 1'b0;
  logic [LANES-1:0] entry_valid;
  logic [LANES-1:0] entry_tag;
  logic [8*LANES-1:0] entry_station;
  logic [48*LANES-1:0] entry_ta;
  logic [LANES-1:0] entry_start_ok;
  logic [LANES-1:0] lane_started;
  logic [LANES-1:0] lane_released;
  logic cmd_pending = 1'b0;
  logic ppdu_active;
  logic cur_tag;
  logic cur_list_valid;
  logic [LANES-1:0] cur_listed;
  logic [11*LANES-1:0] cur_aid;
  logic rows_done = 1'b0;
  logic frame_done = 1'b0;
  logic ev_ppdu;

  // Lane ports
  logic [LANES-1:0] s_tvalid = '0;
  logic [LANES-1:0] s_tready;
  logic [32*LANES-1:0] s_tdata = '0;
  logic [4*LANES-1:0] s_tkeep = '0;
  logic [LANES-1:0] s_tlast = '0;
  logic [LANES-1:0] lookup_req;
  logic [8*LANES-1:0] lookup_station;
  logic [3*LANES-1:0] lookup_tid;
  logic [LANES-1:0] lookup_done = '0;
  logic [LANES-1:0] lookup_hit = '0;
  logic [8*LANES-1:0] lookup_session = '0;
  logic [LANES-1:0] rec_valid;
  logic [LANES-1:0] rec_tag;
  logic [8*LANES-1:0] rec_session;
  logic [12*LANES-1:0] rec_sn;
  logic [LANES-1:0] rec_pop = '0;
  logic [LANES-1:0] cur_done;
  logic [LANES-1:0] cur_pending;
  logic [8*LANES-1:0] cur_touch_mask;
  logic [64*LANES-1:0] cur_touch_session;
  logic [LANES-1:0] ev_mpdu;
  logic [LANES-1:0] ev_delimiter_error;
  logic [LANES-1:0] ev_fcs_error;
  logic [LANES-1:0] ev_ta_mismatch;
  logic [LANES-1:0] ev_no_session;

  bas_user_list #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .core_ready(core_ready),
    .ul_valid(ul_valid),
    .ul_ready(ul_ready),
    .ul_lane(ul_lane),
    .ul_aid(ul_aid),
    .ul_station(ul_station),
    .ul_ta(ul_ta),
    .ul_last(ul_last),
    .entry_valid(entry_valid),
    .entry_tag(entry_tag),
    .entry_station(entry_station),
    .entry_ta(entry_ta),
    .entry_start_ok(entry_start_ok),
    .lane_started(lane_started),
    .lane_released(lane_released),
    .cmd_pending(cmd_pending),
    .ppdu_active(ppdu_active),
    .cur_tag(cur_tag),
    .cur_list_valid(cur_list_valid),
    .cur_listed(cur_listed),
    .cur_aid(cur_aid),
    .rows_done(rows_done),
    .frame_done(frame_done),
    .ev_ppdu(ev_ppdu)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    bas_lane_rx u_rx (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .s_tvalid(s_tvalid[lane]),
      .s_tready(s_tready[lane]),
      .s_tdata(s_tdata[32*lane +: 32]),
      .s_tkeep(s_tkeep[4*lane +: 4]),
      .s_tlast(s_tlast[lane]),
      .entry_valid(entry_valid[lane]),
      .entry_tag(entry_tag[lane]),
      .entry_station(entry_station[8*lane +: 8]),
      .entry_ta(entry_ta[48*lane +: 48]),
      .entry_start_ok(entry_start_ok[lane]),
      .lane_started(lane_started[lane]),
      .lane_released(lane_released[lane]),
      .lookup_req(lookup_req[lane]),
      .lookup_station(lookup_station[8*lane +: 8]),
      .lookup_tid(lookup_tid[3*lane +: 3]),
      .lookup_done(lookup_done[lane]),
      .lookup_hit(lookup_hit[lane]),
      .lookup_session(lookup_session[8*lane +: 8]),
      .rec_valid(rec_valid[lane]),
      .rec_tag(rec_tag[lane]),
      .rec_session(rec_session[8*lane +: 8]),
      .rec_sn(rec_sn[12*lane +: 12]),
      .rec_pop(rec_pop[lane]),
      .cur_tag(cur_tag),
      .rows_done(rows_done),
      .cur_done(cur_done[lane]),
      .cur_pending(cur_pending[lane]),
      .cur_touch_mask(cur_touch_mask[8*lane +: 8]),
      .cur_touch_session(cur_touch_session[64*lane +: 64]),
      .ev_mpdu(ev_mpdu[lane]),
      .ev_delimiter_error(ev_delimiter_error[lane]),
      .ev_fcs_error(ev_fcs_error[lane]),
      .ev_ta_mismatch(ev_ta_mismatch[lane]),
      .ev_no_session(ev_no_session[lane])
    );
  end

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 30) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endtask

  logic [31:0] random_state = 32'h9E3779B9;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  // Frame builders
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

  function automatic void add_mpdu(ref logic [7:0] psdu[$], input logic [47:0] ta, input int body);
    logic [7:0] mpdu [$];
    logic [31:0] fcs;
    logic [15:0] field;
    mpdu.push_back(8'h88);
    mpdu.push_back(8'h01);
    mpdu.push_back(8'h00);
    mpdu.push_back(8'h00);
    for (int i = 0; i < 6; i++) begin
      mpdu.push_back(8'h20 + 8'(i));
    end
    for (int i = 0; i < 6; i++) begin
      mpdu.push_back(ta[8*i +: 8]);
    end
    for (int i = 0; i < 6; i++) begin
      mpdu.push_back(8'h40 + 8'(i));
    end
    mpdu.push_back(8'(random_below(256)));
    mpdu.push_back(8'(random_below(256)));
    mpdu.push_back(8'(random_below(8)));
    mpdu.push_back(8'h00);
    for (int i = 0; i < body; i++) begin
      mpdu.push_back(8'(random_below(256)));
    end
    fcs = ~fcs_register(mpdu);
    for (int i = 0; i < 4; i++) begin
      mpdu.push_back(fcs[8*i +: 8]);
    end
    field = {14'(mpdu.size()), 2'b00};
    psdu.push_back(field[7:0]);
    psdu.push_back(field[15:8]);
    psdu.push_back(delimiter_crc(field));
    psdu.push_back(8'h4E);
    foreach (mpdu[i]) begin
      psdu.push_back(mpdu[i]);
    end
    while ((psdu.size() % 4) != 0) begin
      psdu.push_back(8'h00);
    end
  endfunction

  // Lists and their PSDUs
  int list_count = 0;
  bit list_lane [LISTS][LANES];
  logic [10:0] list_aid [LISTS][LANES];
  logic [7:0] list_station [LISTS][LANES];
  logic [47:0] list_ta [LISTS][LANES];
  int list_first_accept [LISTS];
  int list_released [LISTS];
  int list_listed_count [LISTS];
  int list_rows_cycle [LISTS];
  int list_frame_cycle [LISTS];
  int list_free_cycle [LISTS];
  list_beat_t list_beats [$];
  beat_t lane_stream [LANES][$];

  function automatic void new_list(input int lanes_mask, input bit dropped_beat);
    int k;
    int order [$];
    list_beat_t beat;
    logic [7:0] psdu [$];
    k = list_count;
    list_count++;
    list_first_accept[k] = -1;
    list_released[k] = 0;
    list_listed_count[k] = 0;
    list_rows_cycle[k] = -1;
    list_frame_cycle[k] = -1;
    list_free_cycle[k] = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      list_lane[k][lane] = lanes_mask[lane];
      list_aid[k][lane] = 11'(random_below(2048));
      list_station[k][lane] = 8'(random_below(256));
      list_ta[k][lane] = {16'h0200, 32'(random_state)};
      if (lanes_mask[lane]) begin
        order.push_back(lane);
        list_listed_count[k]++;
      end
    end
    if (random_below(2) == 0) begin
      order.reverse();
    end
    if (dropped_beat || (order.size() == 0)) begin
      order.insert(random_below(order.size() + 1), LANES + random_below(16 - LANES));
    end
    foreach (order[i]) begin
      beat.lane = 4'(order[i]);
      if (order[i] < LANES) begin
        beat.aid = list_aid[k][order[i]];
        beat.station = list_station[k][order[i]];
        beat.ta = list_ta[k][order[i]];
      end else begin
        beat.aid = 11'h7FF;
        beat.station = 8'hEE;
        beat.ta = 48'hFFFF_FFFF_FFFF;
      end
      beat.last = (i == order.size() - 1);
      list_beats.push_back(beat);
    end

    // PSDUs: lane 1 runs longer, so the lanes drift apart
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes_mask[lane]) begin
        int mpdus;
        beat_t lane_beat;
        psdu.delete();
        mpdus = random_below(3) + ((lane == 1) ? random_below(4) : 0);
        for (int m = 0; m < mpdus; m++) begin
          add_mpdu(psdu, list_ta[k][lane], random_below(40));
        end

        // EOF padding and a long tail: done well before the release
        if (random_below(3) == 0) begin
          int tail;
          tail = 4 * (8 + random_below(40));
          psdu.push_back(8'h01);
          psdu.push_back(8'h00);
          psdu.push_back(delimiter_crc(16'h0001));
          psdu.push_back(8'h4E);
          for (int i = 0; i < tail; i++) begin
            psdu.push_back(8'(random_below(256)));
          end
        end
        if (psdu.size() == 0) begin
          lane_beat.data = '0;
          lane_beat.keep = 4'h0;
          lane_beat.last = 1'b1;
          lane_beat.first = 1'b1;
          lane_beat.ppdu = k;
          lane_stream[lane].push_back(lane_beat);
        end
        for (int i = 0; i < psdu.size(); i += 4) begin
          lane_beat.data = {psdu[i + 3], psdu[i + 2], psdu[i + 1], psdu[i]};
          lane_beat.keep = 4'hF;
          lane_beat.last = (i + 4 >= psdu.size());
          lane_beat.first = (i == 0);
          lane_beat.ppdu = k;
          lane_stream[lane].push_back(lane_beat);
        end
      end
    end
  endfunction

  // Stimulus controls
  int ul_gap_percent = 20;
  int lane_gap_percent [LANES];
  int command_percent = 0;

  // Observed state
  int cycle = 0;
  int lists_accepted = 0;
  int beats_accepted = 0;
  int ppdu_events = 0;
  int frames_done = 0;
  int rows_done_count = 0;
  int lane_ppdu [LANES];
  bit lane_accepted [LANES];
  bit list_accepted = 1'b0;
  bit command_running = 1'b0;
  int command_first_cycle = -1;
  int commands_run = 0;
  int race_starts = 0;
  int ready_wait = 0;
  logic [LANES-1:0] previous_entry_valid = '0;
  logic [LANES-1:0] previous_entry_tag = '0;
  logic [8*LANES-1:0] previous_entry_station = '0;
  logic [48*LANES-1:0] previous_entry_ta = '0;
  int release_age [LANES];
  bit previous_cmd_pending = 1'b0;

  function automatic bit list_free(input int k);
    if (k < 0) begin
      return 1'b1;
    end
    return (list_rows_cycle[k] >= 0) && (list_frame_cycle[k] >= 0) && (list_released[k] == list_listed_count[k]);
  endfunction

  // Posedge monitor
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // User-list beats
      list_accepted = ul_valid && ul_ready;
      check(!ul_ready || core_ready || (cycle < 3), "ul_ready low until the core is ready");
      if (list_accepted) begin
        check(list_free(lists_accepted - 2), $sformatf("list %0d taken only once list %0d is freed", lists_accepted, lists_accepted - 2));
        beats_accepted++;
        if (ul_last) begin
          lists_accepted++;
        end
      end
      if (ul_valid && !ul_ready && core_ready && list_free(lists_accepted - 2)) begin
        ready_wait++;
      end else begin
        ready_wait = 0;
      end
      check(ready_wait < 5, "ul_ready rises once the list's buffer is free");
      if (ev_ppdu) begin
        ppdu_events++;
      end

      // The command runs once ppdu_active is low, from the first cycle of cmd_pending
      if (cmd_pending && !command_running && !ppdu_active) begin
        command_running = 1'b1;
        commands_run++;
        for (int k = 0; k < list_count; k++) begin
          check((list_first_accept[k] < 0) || (list_frame_cycle[k] >= 0), $sformatf("command runs while PPDU %0d has started without its frame", k));
        end
      end

      // Lanes
      for (int lane = 0; lane < LANES; lane++) begin
        lane_accepted[lane] = s_tvalid[lane] && s_tready[lane];
        if (lane_released[lane]) begin
          release_age[lane] = 0;
          list_released[lane_ppdu[lane]]++;
        end else if (release_age[lane] < 100) begin
          release_age[lane]++;
        end

        // The entry holds from entry_valid until the release has had time to act
        if (previous_entry_valid[lane] && (release_age[lane] >= 3)) begin
          check(entry_valid[lane] && (entry_tag[lane] == previous_entry_tag[lane]) &&
                (entry_station[8*lane +: 8] == previous_entry_station[8*lane +: 8]) &&
                (entry_ta[48*lane +: 48] == previous_entry_ta[48*lane +: 48]), $sformatf("lane %0d entry stable until released", lane));
        end

        if (lane_accepted[lane]) begin
          beat_t beat;
          beat = lane_stream[lane][0];
          if (beat.first) begin
            int k;
            k = beat.ppdu;
            check(entry_valid[lane] && (entry_tag[lane] == 1'(k % 2)) && (entry_station[8*lane +: 8] == list_station[k][lane]) &&
                  (entry_ta[48*lane +: 48] == list_ta[k][lane]), $sformatf("lane %0d starts PPDU %0d with its own entry", lane, k));
            check(!command_running, $sformatf("lane %0d starts PPDU %0d while a command runs", lane, k));
            if ((command_first_cycle >= 0) && (cycle - command_first_cycle <= 3)) begin
              race_starts++;
            end
            if (list_first_accept[k] < 0) begin
              list_first_accept[k] = cycle;
            end
            lane_ppdu[lane] = k;
          end
        end
      end
      previous_entry_valid = entry_valid;
      previous_entry_tag = entry_tag;
      previous_entry_station = entry_station;
      previous_entry_ta = entry_ta;

      // ppdu_active covers every started PPDU until its frame, and every cycle without a command
      if (!previous_cmd_pending) begin
        check(ppdu_active, "ppdu_active high while no command is pending");
      end
      for (int k = 0; k < list_count; k++) begin
        if ((list_first_accept[k] >= 0) && (list_first_accept[k] <= cycle - 2) && (list_frame_cycle[k] < 0)) begin
          check(ppdu_active, $sformatf("ppdu_active while PPDU %0d has started and its frame is not done", k));
        end
      end
      previous_cmd_pending = cmd_pending;

      if (frame_done) begin
        list_frame_cycle[frames_done] = cycle;
        frames_done++;
      end
      if (rows_done) begin
        list_rows_cycle[rows_done_count] = cycle;
        rows_done_count++;
      end
    end
  end

  // List source
  always @(negedge clk) begin
    if (list_accepted) begin
      void'(list_beats.pop_front());
      ul_valid <= 1'b0;
      list_accepted = 1'b0;
    end
    if (rst_n && (!ul_valid || list_accepted) && (list_beats.size() > 0) && (random_below(100) >= ul_gap_percent)) begin
      ul_valid <= 1'b1;
      ul_lane <= list_beats[0].lane;
      ul_aid <= list_beats[0].aid;
      ul_station <= list_beats[0].station;
      ul_ta <= list_beats[0].ta;
      ul_last <= list_beats[0].last;
    end
  end

  // Front ends of the lanes
  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_accepted[lane]) begin
        void'(lane_stream[lane].pop_front());
        s_tvalid[lane] <= 1'b0;
        lane_accepted[lane] = 1'b0;
      end
      if (rst_n && !s_tvalid[lane] && (lane_stream[lane].size() > 0) && (random_below(100) >= lane_gap_percent[lane])) begin
        s_tvalid[lane] <= 1'b1;
        s_tdata[32*lane +: 32] <= lane_stream[lane][0].data;
        s_tkeep[4*lane +: 4] <= lane_stream[lane][0].keep;
        s_tlast[lane] <= lane_stream[lane][0].last;
      end
    end
  end

  // Map responder: every lookup hits
  int lookup_countdown [LANES];

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lookup_done[lane] <= 1'b0;
      if (rst_n && lookup_req[lane] && !lookup_done[lane]) begin
        if (lookup_countdown[lane] == 0) begin
          lookup_done[lane] <= 1'b1;
          lookup_hit[lane] <= 1'b1;
          lookup_session[8*lane +: 8] <= lookup_station[8*lane +: 8] ^ {5'd0, lookup_tid[3*lane +: 3]};
          lookup_countdown[lane] = 1 + random_below(4);
        end else begin
          lookup_countdown[lane]--;
        end
      end
    end
  end

  // Assembler: rows_done once the list is complete and every listed lane drained, then the frame
  int asm_list = 0;
  int frame_list = 0;
  int frame_wait = 0;
  bit asm_checked = 1'b0;
  bit rows_due = 1'b0;

  always @(posedge clk) begin
    if (rst_n && !rows_done && !rows_due && (asm_list < list_count) && cur_list_valid) begin
      bit drained;
      check(cur_tag == 1'(asm_list % 2), $sformatf("cur_tag of list %0d", asm_list));
      if (!asm_checked) begin
        for (int lane = 0; lane < LANES; lane++) begin
          check(cur_listed[lane] == list_lane[asm_list][lane], $sformatf("list %0d: cur_listed of lane %0d", asm_list, lane));
          if (list_lane[asm_list][lane]) begin
            check(cur_aid[11*lane +: 11] == list_aid[asm_list][lane], $sformatf("list %0d: AID of lane %0d", asm_list, lane));
          end
        end
        asm_checked = 1'b1;
      end
      drained = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (cur_listed[lane] && !(cur_done[lane] && !cur_pending[lane])) begin
          drained = 1'b0;
        end
      end
      if (drained && (random_below(4) == 0)) begin
        rows_due = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    rows_done <= rows_due;
    if (rows_due) begin
      rows_due = 1'b0;
      asm_list++;
      asm_checked = 1'b0;
    end
    frame_done <= 1'b0;
    if (rst_n && (frame_list < asm_list)) begin
      if (frame_wait == 0) begin
        frame_done <= 1'b1;
        frame_list++;
        frame_wait = random_below(12);
      end else begin
        frame_wait--;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      rec_pop[lane] <= rst_n && rec_valid[lane] && (rec_tag[lane] == (rows_done ? !cur_tag : cur_tag)) && (random_below(2) == 0);
    end
  end

  // Command engine: raises cmd_pending, runs for a few cycles once ppdu_active is low
  int command_hold = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (!cmd_pending) begin
        if (random_below(1000) < command_percent) begin
          cmd_pending <= 1'b1;
          command_first_cycle = cycle + 1;
          command_hold = 1 + random_below(8);
        end
      end else if (command_running) begin
        if (command_hold == 0) begin
          cmd_pending <= 1'b0;
          command_running = 1'b0;
          command_first_cycle = -1;
        end else begin
          command_hold--;
        end
      end
    end
  end

  task automatic wait_lists(input string phase);
    int timeout;
    timeout = 0;
    while (((frames_done < list_count) || (list_beats.size() > 0)) && (timeout < 40000)) begin
      @(posedge clk);
      timeout++;
    end
    check(timeout < 40000, {phase, ": every list served without deadlock"});
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ppdu[lane] = 0;
      lane_gap_percent[lane] = 10;
      release_age[lane] = 100;
      lookup_countdown[lane] = 1;
      lane_accepted[lane] = 1'b0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;

    // No list is taken while the core clears
    new_list(3, 1'b0);
    repeat (40) @(posedge clk);
    check(beats_accepted == 0, "no list beat before core_ready");
    check(s_tready == '0, "no lane beat before core_ready");
    @(negedge clk);
    core_ready <= 1'b1;
    wait_lists("first list");

    // Both lanes, one lane, lane numbers that are dropped and empty lists
    for (int i = 0; i < 20; i++) begin
      new_list(1 + random_below(3), random_below(4) == 0);
    end
    new_list(0, 1'b1);
    new_list(2, 1'b0);
    new_list(0, 1'b1);
    wait_lists("mixed lists");

    // Lane 0 runs ahead while lane 1 is slow
    lane_gap_percent[1] = 70;
    for (int i = 0; i < 20; i++) begin
      new_list((i % 3 == 2) ? 1 : 3, 1'b0);
    end
    wait_lists("lanes in different PPDUs");
    lane_gap_percent[1] = 10;

    // Commands during back-to-back traffic
    command_percent = 60;
    for (int i = 0; i < 100; i++) begin
      new_list(1 + random_below(3), random_below(8) == 0);
    end
    wait_lists("commands");
    command_percent = 0;
    repeat (20) @(posedge clk);
    check(commands_run > 10, $sformatf("%0d commands ran", commands_run));
    check(race_starts > 0, $sformatf("%0d starts met a rising cmd_pending", race_starts));
    check(ppdu_events == list_count, $sformatf("ev_ppdu once per list (%0d of %0d)", ppdu_events, list_count));
    check(lists_accepted == list_count, "every list taken");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
