// Unit testbench of the scoreboard bank with its two SRAMs

module bas_bank_tb;
  import bas_pkg::*;

  localparam int OUT_SET = 0;
  localparam int OUT_SLIDE = 1;
  localparam int OUT_BEHIND = 2;
  localparam int OUT_NONE = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // Bank ports
  logic in_valid = 1'b0;
  logic in_ready;
  logic [5:0] in_row = '0;
  logic [11:0] in_sn = '0;
  logic [3:0] in_lane = '0;
  logic retire;
  logic [3:0] retire_lane;
  logic ev_behind_window;
  logic ev_no_session;
  logic rd_req = 1'b0;
  logic [5:0] rd_row = '0;
  logic rd_grant;
  logic rd_valid;
  logic [11:0] rd_start;
  logic [7:0] rd_size_m1;
  logic [3:0] rd_tid;
  logic [255:0] rd_bitmap;
  logic cmd_valid = 1'b0;
  logic cmd_setup = 1'b0;
  logic [5:0] cmd_row = '0;
  logic [11:0] cmd_start = '0;
  logic [7:0] cmd_size_m1 = '0;
  logic [3:0] cmd_tid = '0;
  logic cmd_done;
  logic ready;
  logic win_ce;
  logic win_we;
  logic [5:0] win_addr;
  logic [27:0] win_wdata;
  logic [27:0] win_rdata;
  logic bmp_ce;
  logic bmp_we;
  logic [5:0] bmp_addr;
  logic [255:0] bmp_wdata;
  logic [255:0] bmp_rdata;

  bas_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_row(in_row),
    .in_sn(in_sn),
    .in_lane(in_lane),
    .retire(retire),
    .retire_lane(retire_lane),
    .ev_behind_window(ev_behind_window),
    .ev_no_session(ev_no_session),
    .rd_req(rd_req),
    .rd_row(rd_row),
    .rd_grant(rd_grant),
    .rd_valid(rd_valid),
    .rd_start(rd_start),
    .rd_size_m1(rd_size_m1),
    .rd_tid(rd_tid),
    .rd_bitmap(rd_bitmap),
    .cmd_valid(cmd_valid),
    .cmd_setup(cmd_setup),
    .cmd_row(cmd_row),
    .cmd_start(cmd_start),
    .cmd_size_m1(cmd_size_m1),
    .cmd_tid(cmd_tid),
    .cmd_done(cmd_done),
    .ready(ready),
    .win_ce(win_ce),
    .win_we(win_we),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_rdata(win_rdata),
    .bmp_ce(bmp_ce),
    .bmp_we(bmp_we),
    .bmp_addr(bmp_addr),
    .bmp_wdata(bmp_wdata),
    .bmp_rdata(bmp_rdata)
  );

  bas_sram_64x28 u_window (
    .clk(clk),
    .ce(win_ce),
    .we(win_we),
    .addr(win_addr),
    .wdata(win_wdata),
    .rdata(win_rdata)
  );

  bas_sram_64x256 u_bitmap (
    .clk(clk),
    .ce(bmp_ce),
    .we(bmp_we),
    .addr(bmp_addr),
    .wdata(bmp_wdata),
    .rdata(bmp_rdata)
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

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reference scoreboard
  logic [27:0] ref_entry [64];
  logic [255:0] ref_bitmap [64];
  bit ref_bitmap_known [64];

  function automatic int reference_update(input int row, input logic [11:0] sn);
    logic [11:0] start;
    logic [11:0] difference;
    logic [255:0] old;
    int width;
    int offset;
    int amount;

    if (!ref_entry[row][20]) begin
      return OUT_NONE;
    end

    start = ref_entry[row][11:0];
    width = int'(ref_entry[row][19:12]) + 1;
    difference = sn - start;
    offset = int'(difference);

    if (offset < width) begin
      ref_bitmap[row][offset] = 1'b1;
      return OUT_SET;
    end

    if (offset >= 2048) begin
      return OUT_BEHIND;
    end

    amount = offset - width + 1;
    old = ref_bitmap[row];
    for (int k = 0; k < 256; k++) begin
      if (k + amount < 256) begin
        ref_bitmap[row][k] = old[k + amount];
      end else begin
        ref_bitmap[row][k] = 1'b0;
      end
    end
    ref_bitmap[row][width - 1] = 1'b1;
    ref_entry[row][11:0] = sn - 12'(width - 1);
    return OUT_SLIDE;
  endfunction

  function automatic logic [27:0] make_entry(input logic [11:0] start, input logic [7:0] size_m1,
                                             input logic [3:0] tid);
    logic [27:0] entry;

    entry = '0;
    entry[11:0] = start;
    entry[19:12] = size_m1;
    entry[20] = 1'b1;
    entry[24:21] = tid;
    return entry;
  endfunction

  task automatic reference_clear();
    for (int row = 0; row < 64; row++) begin
      ref_entry[row] = '0;
      ref_bitmap_known[row] = 1'b0;
    end
  endtask

  // Record source, as the crossbar input register
  typedef struct {
    int row;
    logic [11:0] sn;
    logic [3:0] lane;
  } record_t;

  typedef struct {
    int cycle;
    int row;
    logic [3:0] lane;
    int outcome;
    logic [255:0] bitmap;
    logic [27:0] entry;
  } retire_t;

  record_t record_queue [$];
  retire_t retire_queue [$];
  int accept_cycles [$];
  int gap_percent = 0;
  bit record_taken = 1'b0;
  int last_outcome = -1;

  always @(negedge clk) begin
    if (!rst_n) begin
      in_valid = 1'b0;
      record_taken = 1'b0;
      record_queue.delete();
      retire_queue.delete();
    end else begin
      if (record_taken) begin
        in_valid = 1'b0;
        record_taken = 1'b0;
      end

      if (!in_valid && record_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        in_valid = 1'b1;
        in_row = 6'(record_queue[0].row);
        in_sn = record_queue[0].sn;
        in_lane = record_queue[0].lane;
      end

      if (in_valid && in_ready) begin
        retire_t expected;

        void'(record_queue.pop_front());
        expected.cycle = cycle + 3;
        expected.row = int'(in_row);
        expected.lane = in_lane;
        expected.outcome = reference_update(int'(in_row), in_sn);
        expected.bitmap = ref_bitmap[in_row];
        expected.entry = ref_entry[in_row];
        retire_queue.push_back(expected);
        accept_cycles.push_back(cycle);
        last_outcome = expected.outcome;
        record_taken = 1'b1;
      end
    end
  end

  // Assembler read agent. It drives from the clock edge, as the assembler's
  // request register does, so that a new request can follow a grant at once.
  int read_queue [$];
  int read_gap_percent = 0;
  int read_request_cycle = 0;
  int read_latency_max = 0;
  int reads_done = 0;
  int grant_cycles [$];
  bit read_landing = 1'b0;
  logic [5:0] read_landing_row;
  logic [27:0] read_expect_entry;
  logic [255:0] read_expect_bitmap;
  bit read_expect_bitmap_known;
  bit watch_armed = 1'b0;
  logic [3:0] watch_lane = '0;
  int watch_row = 0;
  int watch_grant_delay = -1;
  int watch_retire_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      read_landing = 1'b0;
      read_queue.delete();
    end else begin
      // Data of the read granted on the previous edge
      if (read_landing) begin
        check(rd_valid === 1'b1, "rd_valid in the cycle after the grant");
        check(win_rdata === read_expect_entry, $sformatf("window entry of row %0d", read_landing_row));
        check(rd_start === read_expect_entry[11:0] && rd_size_m1 === read_expect_entry[19:12]
              && rd_tid === read_expect_entry[24:21], "read fields");
        if (read_expect_bitmap_known) begin
          check(rd_bitmap === read_expect_bitmap, $sformatf("bitmap of row %0d", read_landing_row));
        end
        reads_done++;
      end
      read_landing = 1'b0;

      // Grant on this edge
      if (rd_req && rd_grant) begin
        read_landing = 1'b1;
        read_landing_row = rd_row;
        read_expect_entry = ref_entry[rd_row];
        read_expect_bitmap = ref_bitmap[rd_row];
        read_expect_bitmap_known = ref_bitmap_known[rd_row];
        grant_cycles.push_back(cycle);
        if (cycle - read_request_cycle > read_latency_max) begin
          read_latency_max = cycle - read_request_cycle;
        end
        if (watch_grant_delay < 0 && watch_retire_cycle > 0 && rd_row == 6'(watch_row)) begin
          watch_grant_delay = cycle - watch_retire_cycle;
        end
      end

      // Next request, on the grant edge or while none is up
      if (!rd_req || rd_grant) begin
        if (watch_armed && retire && retire_lane == watch_lane) begin
          rd_req <= 1'b1;
          rd_row <= 6'(watch_row);
          read_request_cycle = cycle + 1;
          watch_retire_cycle = cycle;
          watch_armed = 1'b0;
        end else if (read_queue.size() > 0 && $urandom_range(99) >= read_gap_percent) begin
          rd_req <= 1'b1;
          rd_row <= 6'(read_queue.pop_front());
          read_request_cycle = cycle + 1;
        end else begin
          rd_req <= 1'b0;
        end
      end
    end
  end

  // Pin monitor
  int monitor_errors = 0;
  int middle_grants = 0;
  int idle_grants = 0;
  int back_to_back_grants = 0;
  int update_edge_requests = 0;
  bit rd_grant_last = 1'b0;
  bit cmd_active = 1'b0;

  task automatic monitor_fail(input string what);
    monitor_errors++;
    $display("FAIL at %0t: %s", $time, what);
  endtask

  always @(negedge clk) begin
    if (rst_n && dut.rst_local_n) begin
      // Reads on every free edge with a request, and on no other
      begin
        bit read_edge;
        bit middle_edge;
        bit write_edge;
        bit free_edge;

        read_edge = 1'b0;
        middle_edge = 1'b0;
        write_edge = 1'b0;
        foreach (accept_cycles[i]) begin
          read_edge |= accept_cycles[i] == cycle - 1;
          middle_edge |= accept_cycles[i] == cycle - 2;
          write_edge |= accept_cycles[i] == cycle - 3;
        end
        free_edge = ready && !read_edge && !write_edge && !cmd_done;

        if (rd_req && (read_edge || write_edge)) begin
          update_edge_requests++;
        end
        if (rd_grant) begin
          if (middle_edge) begin
            middle_grants++;
          end
          if (!(accept_cycles.size() > 0 && accept_cycles[$] >= cycle - 3)) begin
            idle_grants++;
          end
          if (rd_grant_last) begin
            back_to_back_grants++;
          end
          if (!(win_ce && !win_we && bmp_ce && !bmp_we && win_addr == rd_row && bmp_addr == rd_row)) begin
            monitor_fail("SRAM pins do not carry the granted read");
          end
          if (!free_edge || !rd_req) begin
            monitor_fail("read granted on an edge that is not free");
          end
        end else if (rd_req && free_edge) begin
          monitor_fail("read refused on a free edge");
        end
      end
      if (rd_valid !== rd_grant_last) begin
        monitor_fail("rd_valid does not follow rd_grant by one cycle");
      end
      rd_grant_last = rd_grant;

      // Retire, events and the write edge
      if (retire_queue.size() > 0 && retire_queue[0].cycle == cycle) begin
        retire_t expected;

        expected = retire_queue.pop_front();
        if (!(retire && retire_lane == expected.lane)) begin
          monitor_fail($sformatf("retire of lane %0d expected", expected.lane));
        end
        if (ev_behind_window !== (expected.outcome == OUT_BEHIND)) begin
          monitor_fail("ev_behind_window");
        end
        if (ev_no_session !== (expected.outcome == OUT_NONE)) begin
          monitor_fail("ev_no_session");
        end
        if (expected.outcome == OUT_SET || expected.outcome == OUT_SLIDE) begin
          if (!(bmp_ce && bmp_we && bmp_addr == 6'(expected.row))) begin
            monitor_fail("bitmap write expected");
          end
          if (ref_bitmap_known[expected.row] && bmp_wdata !== expected.bitmap) begin
            monitor_fail($sformatf("bitmap write data of row %0d", expected.row));
          end
        end else if (bmp_ce && bmp_we) begin
          monitor_fail("bitmap written by an update that changes nothing");
        end
        if (expected.outcome == OUT_SLIDE) begin
          if (!(win_ce && win_we && win_addr == 6'(expected.row) && win_wdata === expected.entry)) begin
            monitor_fail("window write of the slide");
          end
        end else if (win_ce && win_we) begin
          monitor_fail("window written by an update that does not slide");
        end
      end else if (retire || ev_behind_window || ev_no_session) begin
        monitor_fail("retire or event without an update");
      end

      if (cmd_done && !cmd_active) begin
        monitor_fail("cmd_done without a command");
      end
      if (in_ready && !ready) begin
        monitor_fail("in_ready before ready");
      end
    end
  end

  // Gated clock edges
  int gated_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // Sequences
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    int guard;

    guard = 0;
    while ((record_queue.size() > 0 || in_valid || retire_queue.size() > 0 || read_queue.size() > 0
            || rd_req || read_landing) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 5000, "traffic drains");
    wait_cycles(2);
  endtask

  task automatic run_command(input bit setup, input int row, input logic [11:0] start,
                             input logic [7:0] size_m1, input logic [3:0] tid);
    int waited;

    @(negedge clk);
    cmd_setup = setup;
    cmd_row = 6'(row);
    cmd_start = start;
    cmd_size_m1 = size_m1;
    cmd_tid = tid;
    cmd_valid = 1'b1;
    cmd_active = 1'b1;
    waited = 0;
    @(negedge clk);
    while (!cmd_done && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    check(cmd_done === 1'b1, $sformatf("cmd_done for row %0d", row));

    if (setup) begin
      check(win_ce && win_we && win_addr == 6'(row) && win_wdata === make_entry(start, size_m1, tid),
            "setup writes the window entry on the cmd_done edge");
      check(bmp_ce && bmp_we && bmp_addr == 6'(row) && bmp_wdata === '0,
            "setup clears the bitmap row");
      ref_entry[row] = make_entry(start, size_m1, tid);
      ref_bitmap[row] = '0;
      ref_bitmap_known[row] = 1'b1;
    end else begin
      check(win_ce && win_we && win_addr == 6'(row) && win_wdata === '0,
            "teardown writes the window entry as zero");
      check(!(bmp_ce && bmp_we), "teardown leaves the bitmap");
      ref_entry[row] = '0;
    end

    @(negedge clk);
    cmd_valid = 1'b0;
    check(cmd_done === 1'b0, "cmd_done lasts one cycle");
    @(negedge clk);
    check(cmd_done === 1'b0, "the command runs once");
    cmd_active = 1'b0;
  endtask

  task automatic send(input int row, input logic [11:0] sn, input logic [3:0] lane);
    record_t record;

    record.row = row;
    record.sn = sn;
    record.lane = lane;
    record_queue.push_back(record);
  endtask

  task automatic update_and_check(input int row, input logic [11:0] sn, input int expected_outcome,
                                  input string what);
    send(row, sn, 4'd5);
    drain();
    check(last_outcome == expected_outcome, $sformatf("%s: reference outcome", what));
    read_queue.push_back(row);
    drain();
  endtask

  // Window edge cases at start 4000, and the wrap at 4096
  task automatic window_cases(input int width, input int row);
    int offsets [4];
    int outcomes [4];

    offsets = '{width - 1, width, 2047, 2048};
    outcomes = '{OUT_SET, OUT_SLIDE, OUT_SLIDE, OUT_BEHIND};
    for (int i = 0; i < 4; i++) begin
      run_command(1'b1, row, 12'd4000, 8'(width - 1), 4'(i));
      if (width > 2) begin
        send(row, 12'(4000 + width / 2), 4'd1);
        send(row, 12'(4000 + width - 2), 4'd2);
      end
      send(row, 12'd4000, 4'd3);
      drain();
      update_and_check(row, 12'(4000 + offsets[i]), outcomes[i],
                       $sformatf("W %0d, d %0d", width, offsets[i]));
    end
  endtask

  initial begin
    int first_gated;
    int clear_cycles;
    int span;
    int random_rows [8];

    // Garbage in both SRAMs, so that the clear and the setups show
    for (int row = 0; row < 64; row++) begin
      u_window.u_ram.mem[row] = {$urandom, $urandom};
      u_bitmap.u_ram.mem[row] = {8{$urandom}};
    end
    reference_clear();

    // Post-reset clear
    wait_cycles(3);
    check(in_ready === 1'b0 && ready === 1'b0 && retire === 1'b0 && rd_grant === 1'b0,
          "outputs low in reset");
    @(negedge clk);
    rst_n = 1'b1;
    read_queue.push_back(5);
    clear_cycles = 0;
    while (!ready && clear_cycles < 200) begin
      @(negedge clk);
      clear_cycles++;
      check(ready || (!in_ready && !rd_grant && !cmd_done), "nothing granted during the clear");
    end
    check(clear_cycles >= 64 && clear_cycles <= 68, $sformatf("clear takes %0d cycles", clear_cycles));
    check(in_ready === 1'b1, "in_ready with ready");
    drain();
    check(reads_done == 1, "read held over the clear is granted after it");
    for (int row = 0; row < 64; row++) begin
      read_queue.push_back(row);
    end
    idle_grants = 0;
    back_to_back_grants = 0;
    read_latency_max = 0;
    grant_cycles.delete();
    drain();
    check(reads_done == 65, "every row read after the clear");
    check(idle_grants == 64, "idle reads granted on idle edges");
    check(read_latency_max == 0, "idle read granted in the cycle of its request");
    check(grant_cycles.size() == 64 && grant_cycles[$] - grant_cycles[0] == 63,
          "64 idle reads granted on 64 consecutive edges");
    check(back_to_back_grants == 63, $sformatf("%0d back-to-back grants, expected 63", back_to_back_grants));

    // One update inside a stream of reads takes exactly its read and write edges
    for (int i = 0; i < 12; i++) begin
      read_queue.push_back(40 + i);
    end
    grant_cycles.delete();
    update_edge_requests = 0;
    middle_grants = 0;
    wait_cycles(3);
    send(30, 12'd1, 4'd6);
    drain();
    check(last_outcome == OUT_NONE, "update of a row never set up");
    check(grant_cycles.size() == 12 && grant_cycles[$] - grant_cycles[0] == 13,
          "twelve reads around one update in 14 cycles");
    check(update_edge_requests == 2, $sformatf("%0d requests held over update edges, expected 2",
                                               update_edge_requests));
    check(middle_grants == 1, "read on the middle edge of the update");

    // Clock gate stops when idle
    wait_cycles(4);
    first_gated = gated_edges;
    wait_cycles(20);
    check(gated_edges == first_gated, "pipeline clock stopped while idle");
    scan_en = 1'b1;
    wait_cycles(4);
    check(gated_edges > first_gated, "scan_en opens the gate");
    scan_en = 1'b0;
    wait_cycles(2);

    // Setup, teardown and an update without a session
    run_command(1'b1, 7, 12'd100, 8'd63, 4'd3);
    read_queue.push_back(7);
    drain();
    update_and_check(7, 12'd110, OUT_SET, "set bit 10");
    run_command(1'b0, 7, 12'd0, 8'd0, 4'd0);
    read_queue.push_back(7);
    drain();
    update_and_check(7, 12'd111, OUT_NONE, "update after teardown");
    update_and_check(9, 12'd5, OUT_NONE, "update of a row never set up");

    // Offsets W-1, W, 2047 and 2048 at W of 1, 64 and 256
    window_cases(1, 20);
    window_cases(64, 21);
    window_cases(256, 22);

    // Old MPDU, then the window still works
    run_command(1'b1, 23, 12'd4000, 8'd255, 4'd7);
    update_and_check(23, 12'd1952, OUT_BEHIND, "SN 1952 behind start 4000");
    update_and_check(23, 12'd4001, OUT_SET, "SN 4001 sets bit 1");
    check(ref_bitmap[23] == 256'd2, "reference holds only bit 1");

    // Wrap at 4096
    run_command(1'b1, 24, 12'd4090, 8'd63, 4'd1);
    update_and_check(24, 12'd4095, OUT_SET, "bit 5 below the wrap");
    update_and_check(24, 12'd10, OUT_SET, "bit 16 past the wrap");
    update_and_check(24, 12'd100, OUT_SLIDE, "slide across the wrap");
    check(ref_entry[24][11:0] == 12'd37, "new start 100 - 63");
    run_command(1'b1, 25, 12'd4000, 8'd63, 4'd2);
    update_and_check(25, 12'd4, OUT_SLIDE, "SN 4 slides from 4000");
    check(ref_entry[25][11:0] == 12'd4037, "new start wraps to 4037");
    run_command(1'b1, 26, 12'd4095, 8'd255, 4'd2);
    update_and_check(26, 12'd0, OUT_SET, "SN 0 at start 4095");
    update_and_check(26, 12'd300, OUT_SLIDE, "SN 300 at start 4095 slides by 46");

    // Throughput with back-to-back records, reads on middle edges
    for (int i = 0; i < 8; i++) begin
      random_rows[i] = 30 + i;
      run_command(1'b1, random_rows[i], 12'($urandom), 8'($urandom), 4'(i));
    end
    for (int row = 40; row < 48; row++) begin
      run_command(1'b1, row, 12'($urandom), 8'($urandom_range(255)), 4'd1);
      send(row, 12'($urandom), 4'd9);
    end
    drain();
    accept_cycles.delete();
    for (int i = 0; i < 60; i++) begin
      int row;
      logic [11:0] start;

      row = random_rows[$urandom_range(7)];
      start = ref_entry[row][11:0];
      send(row, start + 12'($urandom_range(400)), 4'(i));
    end
    for (int i = 0; i < 40; i++) begin
      read_queue.push_back(40 + (i % 8));
    end
    read_latency_max = 0;
    middle_grants = 0;
    update_edge_requests = 0;
    drain();
    span = accept_cycles[$] - accept_cycles[0];
    check(accept_cycles.size() == 60, "60 records taken");
    check(span == 3 * 59, $sformatf("60 back-to-back updates in %0d cycles, expected %0d", span, 3 * 59));
    check(middle_grants >= 35, $sformatf("%0d reads on middle edges", middle_grants));
    check(read_latency_max <= 2, $sformatf("read waits at most 2 cycles, saw %0d", read_latency_max));
    check(update_edge_requests >= 40, $sformatf("%0d requests held over update edges", update_edge_requests));
    for (int i = 0; i < 8; i++) begin
      read_queue.push_back(random_rows[i]);
    end
    drain();

    // Read right after retire returns the new row
    watch_row = 31;
    watch_lane = 4'd12;
    watch_armed = 1'b1;
    watch_grant_delay = -1;
    send(31, ref_entry[31][11:0] + 12'd1, 4'd12);
    drain();
    check(watch_grant_delay == 1, $sformatf("read granted %0d cycles after retire", watch_grant_delay));

    // Random traffic with gaps, idle-edge reads
    gap_percent = 40;
    read_gap_percent = 30;
    for (int i = 0; i < 200; i++) begin
      int row;
      logic [11:0] start;

      row = random_rows[$urandom_range(7)];
      start = ref_entry[row][11:0];
      if ($urandom_range(9) == 0) begin
        send(row, start - 12'($urandom_range(2047) + 1), 4'(i));
      end else begin
        send(row, start + 12'($urandom_range(600)), 4'(i));
      end
      if (i % 2 == 0) begin
        read_queue.push_back(40 + $urandom_range(7));
      end
    end
    back_to_back_grants = 0;
    drain();
    check(back_to_back_grants > 0, "back-to-back reads between random updates");
    gap_percent = 0;
    read_gap_percent = 0;
    for (int i = 0; i < 8; i++) begin
      read_queue.push_back(random_rows[i]);
    end
    drain();

    // Reset in mid-traffic, then the clear again
    for (int i = 0; i < 20; i++) begin
      send(random_rows[i % 8], 12'($urandom), 4'(i));
    end
    wait_cycles(10);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(2);
    check(!in_ready && !retire && !rd_grant && !ready && !cmd_done,
          "outputs low within two cycles of reset");
    wait_cycles(3);
    reference_clear();
    accept_cycles.delete();
    rd_grant_last = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    clear_cycles = 0;
    while (!ready && clear_cycles < 200) begin
      @(negedge clk);
      clear_cycles++;
    end
    check(clear_cycles >= 64 && clear_cycles <= 68, "clear after a reset in mid-traffic");
    for (int row = 0; row < 64; row++) begin
      read_queue.push_back(row);
    end
    drain();
    update_and_check(30, 12'd1, OUT_NONE, "sessions gone after reset");

    check(monitor_errors == 0, $sformatf("pin monitor, %0d errors", monitor_errors));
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
