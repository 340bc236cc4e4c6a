// Unit testbench of the block-ack assembler with a lane and bank model

module bas_ba_asm_tb;
  import bas_pkg::*;

  localparam int LANES = 8;
  localparam int PLANS = 256;
  localparam int FRAME_BYTES = 18 + 36 * LANES * TIDS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic cur_list_valid = 1'b0;
  logic [LANES-1:0] cur_listed = '0;
  logic [11*LANES-1:0] cur_aid = '0;
  logic [LANES-1:0] cur_done = '0;
  logic [LANES-1:0] cur_pending = '0;
  logic [8*LANES-1:0] cur_touch_mask = '0;
  logic [64*LANES-1:0] cur_touch_session = '0;
  logic [LANES-1:0] lane_idle = '1;
  logic [47:0] ap_addr = 48'h0;
  logic [15:0] duration = 16'h0;

  logic [BANKS-1:0] rd_req;
  logic [6*BANKS-1:0] rd_row;
  logic [BANKS-1:0] rd_grant;
  logic [BANKS-1:0] rd_valid = '0;
  logic [12*BANKS-1:0] rd_start = '0;
  logic [8*BANKS-1:0] rd_size_m1 = '0;
  logic [4*BANKS-1:0] rd_tid = '0;
  logic [256*BANKS-1:0] rd_bitmap = '0;

  logic rows_done;
  logic frame_done;
  logic ev_frame;
  logic ba_tvalid;
  logic ba_tready = 1'b1;
  logic [63:0] ba_tdata;
  logic [7:0] ba_tkeep;
  logic ba_tlast;

  bas_ba_asm #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cur_list_valid(cur_list_valid),
    .cur_listed(cur_listed),
    .cur_aid(cur_aid),
    .cur_done(cur_done),
    .cur_pending(cur_pending),
    .cur_touch_mask(cur_touch_mask),
    .cur_touch_session(cur_touch_session),
    .lane_idle(lane_idle),
    .ap_addr(ap_addr),
    .duration(duration),
    .rd_req(rd_req),
    .rd_row(rd_row),
    .rd_grant(rd_grant),
    .rd_valid(rd_valid),
    .rd_start(rd_start),
    .rd_size_m1(rd_size_m1),
    .rd_tid(rd_tid),
    .rd_bitmap(rd_bitmap),
    .rows_done(rows_done),
    .frame_done(frame_done),
    .ev_frame(ev_frame),
    .ba_tvalid(ba_tvalid),
    .ba_tready(ba_tready),
    .ba_tdata(ba_tdata),
    .ba_tkeep(ba_tkeep),
    .ba_tlast(ba_tlast)
  );

  always #0.5 clk = ~clk;

  // Results
  int passed = 0;
  int failed = 0;
  int edge_count = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at edge %0d: %s", edge_count, what);
      end
    end
  endfunction

  // Knobs
  int ready_percent = 100;
  int busy_percent = 0;
  bit comb_grant = 1'b1;
  bit latency_banks = 1'b0;
  int latency_origin = 0;

  // PPDU plans, written by the test sequence and shown in order
  int plan_count = 0;
  bit plan_listed [PLANS][LANES];
  logic [10:0] plan_aid [PLANS][LANES];
  logic [7:0] plan_touch [PLANS][LANES];
  logic [7:0] plan_session [PLANS][LANES][TIDS];
  int plan_touch_time [PLANS][LANES][TIDS];
  int plan_done_time [PLANS][LANES];
  int plan_drain_time [PLANS][LANES];
  int plan_list_time [PLANS];
  logic [11:0] plan_start [PLANS][LANES][TIDS];
  logic [7:0] plan_size_m1 [PLANS][LANES][TIDS];
  logic [255:0] plan_bitmap [PLANS][LANES][TIDS];
  bit plan_read [PLANS][LANES][TIDS];

  // Bank contents
  logic [11:0] mem_start [BANKS][64];
  logic [7:0] mem_size_m1 [BANKS][64];
  logic [3:0] mem_tid [BANKS][64];
  logic [255:0] mem_bitmap [BANKS][64];

  // Model state
  int latency_plan = -1;
  int view_plan = -1;
  int view_start = 0;
  int next_plan = 0;
  int switch_edge = -1;
  bit rows_seen = 1'b0;
  int rows_done_count = 0;
  int frames_seen = 0;
  logic [BANKS-1:0] grant_q = '0;
  logic [BANKS-1:0] free_now = '1;
  int grants = 0;
  int back_to_back_grants = 0;
  bit granted_last = 1'b0;

  // The bank grants in the cycle of the request on a free edge. The registered
  // form, one read in two cycles at best, only checks that a slower grant is
  // also handled.
  assign rd_grant = comb_grant ? (rd_req & free_now) : grant_q;

  // Frame capture
  byte frame_bytes [FRAME_BYTES + 8];
  int frame_length = 0;
  int frame_beats = 0;
  bit frame_null = 1'b0;
  int beat_edge [64];
  int last_frame_edge = 0;
  int last_frame_beats = 0;
  int last_frame_third = 0;
  int last_frame_first = 0;
  bit prev_stalled = 1'b0;
  logic [72:0] prev_beat;
  bit prev_last_accept = 1'b0;
  bit prev_last_null = 1'b0;
  bit prev_rows_done = 1'b0;

  function automatic bit lane_drained(input int plan, input int lane, input int time_now);
    return time_now >= plan_drain_time[plan][lane];
  endfunction

  function automatic bit edge_free(input int bank, input int edge_number);
    if (latency_banks) begin
      for (int k = 0; k < LANES; k++) begin
        if (bank == 0 && (edge_number == latency_origin + 7 + 3 * k || edge_number == latency_origin + 9 + 3 * k)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    end
    return $urandom_range(99) >= busy_percent;
  endfunction

  // Load the bank rows that a plan touches
  task automatic load_rows(input int plan);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tid = 0; tid < TIDS; tid++) begin
        if (plan_listed[plan][lane] && plan_touch[plan][lane][tid]) begin
          logic [7:0] session;
          session = plan_session[plan][lane][tid];
          mem_start[session[7:6]][session[5:0]] = plan_start[plan][lane][tid];
          mem_size_m1[session[7:6]][session[5:0]] = plan_size_m1[plan][lane][tid];
          mem_tid[session[7:6]][session[5:0]] = 4'(tid);
          mem_bitmap[session[7:6]][session[5:0]] = plan_bitmap[plan][lane][tid];
        end
      end
    end
  endtask

  // Frame check against its plan
  task automatic check_frame(input int plan);
    int touched;
    int expected_length;
    int offset;
    int last_tid [LANES];
    bit seen [LANES][TIDS];
    bit entries_ok;

    touched = 0;
    expected_length = 18;
    for (int lane = 0; lane < LANES; lane++) begin
      last_tid[lane] = -1;
      for (int tid = 0; tid < TIDS; tid++) begin
        seen[lane][tid] = 1'b0;
        if (plan_listed[plan][lane] && plan_touch[plan][lane][tid]) begin
          touched++;
          expected_length += plan_size_m1[plan][lane][tid] > 8'd63 ? 36 : 12;
        end
      end
    end

    if (touched == 0) begin
      check(frame_null && frame_beats == 1, $sformatf("plan %0d: null frame expected", plan));
      return;
    end
    check(!frame_null, $sformatf("plan %0d: null beat in a frame with entries", plan));
    check(frame_length == expected_length, $sformatf("plan %0d: length %0d, expected %0d", plan, frame_length, expected_length));
    check(frame_beats == (expected_length + 7) / 8, $sformatf("plan %0d: %0d beats", plan, frame_beats));

    // Header
    check(frame_bytes[0] == 8'h94 && frame_bytes[1] == 8'h00, "frame control");
    check(frame_bytes[2] == duration[7:0] && frame_bytes[3] == duration[15:8], "duration");
    for (int index = 4; index < 10; index++) begin
      check(frame_bytes[index] == 8'hFF, "broadcast RA");
    end
    for (int index = 0; index < 6; index++) begin
      check(frame_bytes[10 + index] == ap_addr[8*index +: 8], "TA");
    end
    check(frame_bytes[16] == 8'h16 && frame_bytes[17] == 8'h00, "BA control");

    // Entries
    offset = 18;
    entries_ok = 1'b1;
    while (offset + 4 <= frame_length && entries_ok) begin
      logic [15:0] info;
      logic [15:0] control;
      int lane;
      int tid;
      int bitmap_bytes;

      info = {frame_bytes[offset + 1], frame_bytes[offset]};
      control = {frame_bytes[offset + 3], frame_bytes[offset + 2]};
      lane = -1;
      for (int candidate = 0; candidate < LANES; candidate++) begin
        if (plan_listed[plan][candidate] && plan_aid[plan][candidate] == info[10:0]) begin
          lane = candidate;
        end
      end
      tid = int'(info[15:12]);
      check(info[11] == 1'b0, "ack type 0");
      if (lane < 0 || tid >= TIDS || !plan_touch[plan][lane][tid] || seen[lane][tid]) begin
        check(1'b0, $sformatf("plan %0d: unexpected entry AID %0d TID %0d at byte %0d", plan, info[10:0], tid, offset));
        entries_ok = 1'b0;
      end else begin
        seen[lane][tid] = 1'b1;
        check(tid > last_tid[lane], "entries of a lane in TID order");
        last_tid[lane] = tid;
        bitmap_bytes = plan_size_m1[plan][lane][tid] > 8'd63 ? 32 : 8;
        check(control == {plan_start[plan][lane][tid], bitmap_bytes == 32 ? 4'd4 : 4'd0},
              $sformatf("plan %0d: starting sequence control of lane %0d TID %0d", plan, lane, tid));
        for (int index = 0; index < bitmap_bytes; index++) begin
          check(frame_bytes[offset + 4 + index] == plan_bitmap[plan][lane][tid][8*index +: 8],
                $sformatf("plan %0d: bitmap byte %0d of lane %0d TID %0d", plan, index, lane, tid));
        end
        offset += 4 + bitmap_bytes;
      end
    end
    check(offset == frame_length, $sformatf("plan %0d: entries end at %0d of %0d", plan, offset, frame_length));
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tid = 0; tid < TIDS; tid++) begin
        if (plan_listed[plan][lane] && plan_touch[plan][lane][tid]) begin
          check(seen[lane][tid], $sformatf("plan %0d: entry of lane %0d TID %0d sent", plan, lane, tid));
        end
      end
    end
  endtask

  // Model, checks and stimulus, one edge at a time
  always @(posedge clk) begin
    int now;
    bit accept;
    bit live;

    // Outputs settle within two edges of the reset, and the model starts then
    live = rst_n && edge_count >= 8;

    // Output stream
    accept = live && ba_tvalid && ba_tready;
    if (prev_stalled) begin
      check(ba_tvalid && {ba_tdata, ba_tkeep, ba_tlast} == prev_beat, "beat held while stalled");
    end
    prev_stalled = ba_tvalid && !ba_tready;
    prev_beat = {ba_tdata, ba_tkeep, ba_tlast};

    if (live) begin
      check(!$isunknown({rows_done, frame_done, ev_frame, ba_tvalid, rd_req}), "control outputs known after reset");
      check(frame_done == prev_last_accept, "frame_done follows the accepted tlast");
      check(ev_frame == (prev_last_accept && !prev_last_null), "ev_frame for a Multi-STA BlockAck frame only");
      check(!(rows_done && prev_rows_done), "rows_done is one cycle long");
    end
    prev_rows_done = rows_done;
    prev_last_accept = accept && ba_tlast;
    prev_last_null = ba_tkeep == 8'h00;

    if (accept) begin
      if (frame_beats < 64) begin
        beat_edge[frame_beats] = edge_count;
      end
      if (ba_tkeep == 8'h00) begin
        check(frame_beats == 0 && ba_tlast && ba_tdata == 64'd0, "null beat is alone, zero and last");
        frame_null = 1'b1;
      end else begin
        check(ba_tlast ? (ba_tkeep == 8'h03 || ba_tkeep == 8'h3F) : ba_tkeep == 8'hFF, "tkeep pattern");
        for (int index = 0; index < 8; index++) begin
          if (ba_tkeep[index] && frame_length < FRAME_BYTES + 8) begin
            frame_bytes[frame_length] = ba_tdata[8*index +: 8];
            frame_length++;
          end
        end
      end
      frame_beats++;
      if (ba_tlast) begin
        check(frames_seen < next_plan, "frame belongs to a PPDU already shown");
        if (frames_seen < next_plan) begin
          check_frame(frames_seen);
        end
        last_frame_edge = edge_count;
        last_frame_beats = frame_beats;
        last_frame_first = beat_edge[0];
        last_frame_third = frame_beats > 2 ? beat_edge[2] : edge_count;
        frames_seen++;
        frame_length = 0;
        frame_beats = 0;
        frame_null = 1'b0;
      end
    end

    // Read requests and bank answers
    if (live) begin
      check($countones(rd_req) <= 1, "one read request at a time");
      if ((rd_req & rd_grant) != '0) begin
        grants++;
        if (granted_last) begin
          back_to_back_grants++;
        end
      end
      granted_last = (rd_req & rd_grant) != '0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (live && rd_grant[bank]) begin
        logic [5:0] row;
        bit found;
        row = rd_row[6*bank +: 6];
        found = 1'b0;
        check(rd_req[bank], "grant only while requested");
        if (view_plan >= 0) begin
          now = edge_count - view_start;
          for (int lane = 0; lane < LANES; lane++) begin
            for (int tid = 0; tid < TIDS; tid++) begin
              if (plan_listed[view_plan][lane] && plan_touch[view_plan][lane][tid]
                  && plan_session[view_plan][lane][tid] == {2'(bank), row}) begin
                found = 1'b1;
                check(!plan_read[view_plan][lane][tid], "row read once");
                check(!rows_seen, "row read before rows_done");
                check(now > plan_drain_time[view_plan][lane], "row read after its lane drained");
                plan_read[view_plan][lane][tid] = 1'b1;
              end
            end
          end
        end
        check(found, $sformatf("read of bank %0d row %0d belongs to the current PPDU", bank, row));
        rd_valid[bank] <= 1'b1;
        rd_start[12*bank +: 12] <= mem_start[bank][row];
        rd_size_m1[8*bank +: 8] <= mem_size_m1[bank][row];
        rd_tid[4*bank +: 4] <= mem_tid[bank][row];
        rd_bitmap[256*bank +: 256] <= mem_bitmap[bank][row];
      end else begin
        rd_valid[bank] <= 1'b0;
        rd_start[12*bank +: 12] <= 12'($urandom);
        rd_size_m1[8*bank +: 8] <= 8'($urandom);
        rd_tid[4*bank +: 4] <= 4'($urandom);
        for (int word = 0; word < 8; word++) begin
          rd_bitmap[256*bank + 32*word +: 32] <= $urandom;
        end
      end
      grant_q[bank] <= rd_req[bank] && !grant_q[bank] && edge_free(bank, edge_count + 1);
      free_now[bank] <= edge_free(bank, edge_count + 1);
    end

    // rows_done ends the PPDU on the lane view
    if (live && rows_done) begin
      rows_done_count++;
      check(view_plan >= 0 && !rows_seen, "rows_done for the PPDU on view");
      if (view_plan >= 0) begin
        now = edge_count - view_start;
        check(now > plan_list_time[view_plan], "rows_done after the list is complete");
        for (int lane = 0; lane < LANES; lane++) begin
          if (plan_listed[view_plan][lane]) begin
            check(now > plan_drain_time[view_plan][lane], "rows_done after every listed lane drained");
          end
          for (int tid = 0; tid < TIDS; tid++) begin
            if (plan_listed[view_plan][lane] && plan_touch[view_plan][lane][tid]) begin
              check(plan_read[view_plan][lane][tid], "every row read before rows_done");
            end
          end
        end
      end
      rows_seen = 1'b1;
      switch_edge = edge_count + $urandom_range(3);
    end

    // The lanes keep showing the old PPDU for up to three edges after the tag moves.
    if (rows_seen && edge_count >= switch_edge) begin
      view_plan = -1;
      rows_seen = 1'b0;
    end
    if (view_plan < 0 && next_plan < plan_count) begin
      view_plan = next_plan;
      next_plan++;
      view_start = edge_count;
      load_rows(view_plan);
      if (view_plan == latency_plan) begin
        latency_origin = view_start + 60;
      end
    end

    // Lane view for the next cycle
    now = edge_count - view_start;
    for (int lane = 0; lane < LANES; lane++) begin
      if (view_plan < 0) begin
        cur_done[lane] <= 1'b0;
        cur_pending[lane] <= 1'b0;
        lane_idle[lane] <= 1'b1;
        cur_touch_mask[8*lane +: 8] <= '0;
        cur_listed[lane] <= 1'($urandom);
      end else if (!plan_listed[view_plan][lane]) begin
        cur_done[lane] <= 1'($urandom);
        cur_pending[lane] <= 1'b0;
        lane_idle[lane] <= 1'b1;
        cur_touch_mask[8*lane +: 8] <= '0;
        cur_listed[lane] <= now >= plan_list_time[view_plan] ? 1'b0 : 1'($urandom);
      end else begin
        cur_listed[lane] <= now >= plan_list_time[view_plan] ? 1'b1 : 1'($urandom);
        cur_done[lane] <= now >= plan_done_time[view_plan][lane];
        if (lane_drained(view_plan, lane, now)) begin
          cur_pending[lane] <= 1'b0;
          lane_idle[lane] <= 1'b1;
        end else begin
          case ($urandom_range(2))
            0: begin
              cur_pending[lane] <= 1'b1;
              lane_idle[lane] <= 1'b1;
            end
            1: begin
              cur_pending[lane] <= 1'b0;
              lane_idle[lane] <= 1'b0;
            end
            default: begin
              cur_pending[lane] <= 1'b1;
              lane_idle[lane] <= 1'b0;
            end
          endcase
        end
        for (int tid = 0; tid < TIDS; tid++) begin
          cur_touch_mask[8*lane + tid] <= plan_touch[view_plan][lane][tid] && now >= plan_touch_time[view_plan][lane][tid];
        end
      end
      cur_aid[11*lane +: 11] <= (view_plan >= 0 && plan_listed[view_plan][lane] && now >= plan_list_time[view_plan])
                              ? plan_aid[view_plan][lane] : 11'($urandom);
      for (int tid = 0; tid < TIDS; tid++) begin
        cur_touch_session[64*lane + 8*tid +: 8] <= (view_plan >= 0 && plan_listed[view_plan][lane] && plan_touch[view_plan][lane][tid])
                                                 ? plan_session[view_plan][lane][tid] : 8'($urandom);
      end
    end
    cur_list_valid <= view_plan >= 0 && now >= plan_list_time[view_plan];

    ba_tready <= $urandom_range(99) < ready_percent;
    edge_count++;
  end

  // Plans
  int session_serial = 0;

  function automatic logic [7:0] next_session();
    session_serial++;
    return 8'(session_serial * 37);
  endfunction

  function automatic logic [255:0] random_bitmap(input logic [7:0] size_m1);
    logic [255:0] bitmap;
    for (int word = 0; word < 8; word++) begin
      bitmap[32*word +: 32] = $urandom;
    end
    for (int index = 0; index < 256; index++) begin
      if (index > int'(size_m1)) begin
        bitmap[index] = 1'b0;
      end
    end
    return bitmap;
  endfunction

  function automatic int new_plan();
    int plan;
    plan = plan_count % PLANS;
    plan_list_time[plan] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      plan_listed[plan][lane] = 1'b0;
      plan_aid[plan][lane] = {8'($urandom), 3'(lane)};
      plan_touch[plan][lane] = '0;
      plan_done_time[plan][lane] = 4;
      plan_drain_time[plan][lane] = 4;
      for (int tid = 0; tid < TIDS; tid++) begin
        plan_session[plan][lane][tid] = next_session();
        plan_touch_time[plan][lane][tid] = 2;
        plan_start[plan][lane][tid] = 12'($urandom);
        plan_size_m1[plan][lane][tid] = 8'd63;
        plan_bitmap[plan][lane][tid] = '0;
        plan_read[plan][lane][tid] = 1'b0;
      end
    end
    return plan;
  endfunction

  function automatic void touch(input int plan, input int lane, input int tid, input int size_m1);
    plan_listed[plan][lane] = 1'b1;
    plan_touch[plan][lane][tid] = 1'b1;
    plan_size_m1[plan][lane][tid] = 8'(size_m1);
    plan_bitmap[plan][lane][tid] = random_bitmap(8'(size_m1));
  endfunction

  function automatic int random_size_m1();
    case ($urandom_range(5))
      0: return 63;
      1: return 64;
      2: return 255;
      3: return $urandom_range(62);
      default: return $urandom_range(255, 65);
    endcase
  endfunction

  function automatic void random_plan(input int plan);
    plan_list_time[plan] = $urandom_range(40);
    for (int lane = 0; lane < LANES; lane++) begin
      if ($urandom_range(3) != 0) begin
        int done_time;
        plan_listed[plan][lane] = 1'b1;
        if ($urandom_range(4) != 0) begin
          for (int tid = 0; tid < TIDS; tid++) begin
            if ($urandom_range(3) == 0) begin
              touch(plan, lane, tid, random_size_m1());
              plan_touch_time[plan][lane][tid] = $urandom_range(30, 2);
            end
          end
        end
        done_time = $urandom_range(40, 32);
        plan_done_time[plan][lane] = done_time;
        plan_drain_time[plan][lane] = plan_touch[plan][lane] == '0 ? done_time : done_time + $urandom_range(12);
      end
    end
  endfunction

  function automatic void commit_plan();
    plan_count++;
  endfunction

  // Run until every PPDU shown has its frame
  task automatic run_until_sent(input int limit, output bit finished);
    int waited;
    waited = 0;
    while (frames_seen < plan_count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    finished = frames_seen == plan_count;
    check(finished, $sformatf("frames sent: %0d of %0d", frames_seen, plan_count));
  endtask

  // Test sequence
  initial begin
    int plan;
    bit finished;
    int start_frames;
    int beats;
    int span;

    ap_addr = 48'h665544332211;
    duration = 16'h1234;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // W = 64 gives a 12-byte entry
    plan = new_plan();
    touch(plan, 3, 5, 63);
    commit_plan();
    run_until_sent(400, finished);
    check(last_frame_beats == 4, "18 + 12 bytes in 4 beats");

    // W = 65 gives a 36-byte entry
    plan = new_plan();
    touch(plan, 0, 0, 64);
    commit_plan();
    run_until_sent(400, finished);
    check(last_frame_beats == 7, "18 + 36 bytes in 7 beats");

    // Mixed entry sizes on one lane and across lanes
    plan = new_plan();
    touch(plan, 1, 2, 63);
    touch(plan, 1, 6, 64);
    touch(plan, 6, 0, 255);
    touch(plan, 6, 1, 7);
    plan_done_time[plan][6] = 20;
    plan_drain_time[plan][6] = 28;
    commit_plan();
    run_until_sent(400, finished);
    check(last_frame_beats == 15, "18 + 12 + 36 + 36 + 12 bytes in 15 beats");

    // Null frame: listed lanes, no session touched
    plan = new_plan();
    plan_listed[plan][2] = 1'b1;
    plan_listed[plan][5] = 1'b1;
    plan_drain_time[plan][5] = 15;
    plan_done_time[plan][5] = 15;
    commit_plan();
    run_until_sent(400, finished);
    check(last_frame_beats == 1, "null frame is one beat");

    // Random PPDUs back to back with back-pressure and slow grants
    ap_addr = 48'hA1B2C3D4E5F6;
    duration = 16'hBEEF;
    for (int round = 0; round < 4; round++) begin
      ready_percent = round == 0 ? 100 : 30 + 20 * round;
      busy_percent = 20 * round;
      comb_grant = round[0];
      start_frames = frames_seen;
      for (int count = 0; count < 30; count++) begin
        plan = new_plan();
        random_plan(plan);
        commit_plan();
      end
      run_until_sent(30 * 600, finished);
      check(frames_seen - start_frames == 30, "30 random frames in order");
    end
    ready_percent = 100;
    busy_percent = 0;
    comb_grant = 1'b1;

    // Throughput from idle banks: every entry ready together, 36-byte and 12-byte entries
    for (int wide = 1; wide >= 0; wide--) begin
      plan = new_plan();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int tid = 0; tid < (wide ? 1 : 4); tid++) begin
          touch(plan, lane, tid, wide ? 255 : 63);
        end
        plan_done_time[plan][lane] = 20;
        plan_drain_time[plan][lane] = 20;
      end
      commit_plan();
      grants = 0;
      back_to_back_grants = 0;
      run_until_sent(600, finished);
      beats = last_frame_beats - 2;
      span = last_frame_edge - last_frame_third + 1;
      $display("throughput, %s entries: %0d beats after the header in %0d cycles, %0d reads, %0d of them on the edge after a grant",
               wide ? "36-byte" : "12-byte", beats, span, grants, back_to_back_grants);
      check(span == beats, "one beat per cycle once entry data is ready");
      check(grants == LANES * (wide ? 1 : 4), "one read per entry");
      if (!wide) begin
        check(back_to_back_grants >= grants / 3, "a new request follows a grant at once");
      end
    end

    // Latency: eight W = 256 sessions in bank 0, every lane ending together
    plan = new_plan();
    for (int lane = 0; lane < LANES; lane++) begin
      touch(plan, lane, 0, 255);
      plan_session[plan][lane][0] = 8'(lane);
      plan_touch_time[plan][lane][0] = 5;
      plan_done_time[plan][lane] = 60 + 3;
      plan_drain_time[plan][lane] = 60 + 9 + 3 * lane;
    end
    latency_banks = 1'b1;
    latency_plan = plan;
    commit_plan();
    run_until_sent(400, finished);
    latency_banks = 1'b0;
    $display("latency, eight W = 256 entries in one bank: %0d beats, tlast accepted %0d cycles after the last MPDU",
             last_frame_beats, last_frame_edge - latency_origin);
    check(last_frame_beats == 39, "306-byte frame in 39 beats");
    check(last_frame_edge - latency_origin <= 64, "tlast within 64 cycles of the last MPDU");
    check(last_frame_edge - last_frame_third + 1 == 37, "entries leave at one beat per cycle");

    repeat (10) @(negedge clk);
    check(rows_done_count == plan_count, $sformatf("rows_done pulses: %0d of %0d", rows_done_count, plan_count));
    check(!ba_tvalid, "stream idle at the end");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
