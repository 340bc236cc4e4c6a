// Unit testbench of the station/TID map with both SRAM copies

module bas_map_tb #(
  parameter int LANES = 8
);
  import bas_pkg::*;

  localparam int HALF = LANES / 2;
  localparam int FOCUS = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [LANES-1:0] lookup_req = '0;
  logic [8*LANES-1:0] lookup_station = '0;
  logic [3*LANES-1:0] lookup_tid = '0;
  logic [LANES-1:0] lookup_done;
  logic [LANES-1:0] lookup_hit;
  logic [8*LANES-1:0] lookup_session;
  logic cmd_valid = 1'b0;
  logic cmd_set = 1'b0;
  logic [7:0] cmd_station = '0;
  logic [2:0] cmd_tid = '0;
  logic [7:0] cmd_session = '0;
  logic cmd_done;
  logic ready;
  logic a_ce;
  logic a_we;
  logic [7:0] a_addr;
  logic [63:0] a_wdata;
  logic [63:0] a_rdata;
  logic b_ce;
  logic b_we;
  logic [7:0] b_addr;
  logic [63:0] b_wdata;
  logic [63:0] b_rdata;

  bas_map #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_req(lookup_req),
    .lookup_station(lookup_station),
    .lookup_tid(lookup_tid),
    .lookup_done(lookup_done),
    .lookup_hit(lookup_hit),
    .lookup_session(lookup_session),
    .cmd_valid(cmd_valid),
    .cmd_set(cmd_set),
    .cmd_station(cmd_station),
    .cmd_tid(cmd_tid),
    .cmd_session(cmd_session),
    .cmd_done(cmd_done),
    .ready(ready),
    .a_ce(a_ce),
    .a_we(a_we),
    .a_addr(a_addr),
    .a_wdata(a_wdata),
    .a_rdata(a_rdata),
    .b_ce(b_ce),
    .b_we(b_we),
    .b_addr(b_addr),
    .b_wdata(b_wdata),
    .b_rdata(b_rdata)
  );

  bas_sram_256x64 u_map_a (
    .clk(clk),
    .ce(a_ce),
    .we(a_we),
    .addr(a_addr),
    .wdata(a_wdata),
    .rdata(a_rdata)
  );

  bas_sram_256x64 u_map_b (
    .clk(clk),
    .ce(b_ce),
    .we(b_we),
    .addr(b_addr),
    .wdata(b_wdata),
    .rdata(b_rdata)
  );

  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0t: %s", $time, what);
      end
    end
  endfunction

  // Reference map
  logic [7:0] model [256][8];
  logic owner_valid;
  logic [7:0] owner_station;
  logic [2:0] owner_tid;

  function automatic void model_clear();
    for (int station = 0; station < 256; station++) begin
      for (int tid = 0; tid < 8; tid++) begin
        model[station][tid] = 8'hFF;
      end
    end
    owner_valid = 1'b0;
  endfunction

  function automatic void model_command(bit set, logic [7:0] station, logic [2:0] tid, logic [7:0] session);
    model[station][tid] = set ? session : 8'hFF;
    if (set && session == 8'hFF) begin
      owner_valid = 1'b1;
      owner_station = station;
      owner_tid = tid;
    end else if (!set && owner_valid && owner_station == station && owner_tid == tid) begin
      owner_valid = 1'b0;
    end
  endfunction

  function automatic logic [63:0] model_row(logic [7:0] station);
    logic [63:0] row;
    for (int tid = 0; tid < 8; tid++) begin
      row[8*tid +: 8] = model[station][tid];
    end
    return row;
  endfunction

  // Both copies hold the model's row
  function automatic void check_rows(logic [7:0] station);
    check(u_map_a.u_ram.mem[station] === model_row(station), $sformatf("copy A row %0d", station));
    check(u_map_b.u_ram.mem[station] === model_row(station), $sformatf("copy B row %0d", station));
  endfunction

  // Lane agents: 0 idle, 1 random lookups, 2 one burst of lookups
  int lane_mode = 0;
  bit focus_only = 1'b0;
  logic [7:0] focus [FOCUS];
  bit avoid_enable = 1'b0;
  logic [7:0] avoid_station = '0;
  logic [LANES-1:0] burst_lanes = '0;
  int lookups = 0;
  int worst_wait = 0;
  int request_cycle [LANES];
  int cycle = 0;
  int done_order [2][$];

  // Everything is sampled and driven at the falling edge, except that a lane
  // drops its request on the rising edge that ends its done cycle
  logic [LANES-1:0] drop = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (drop[lane]) begin
        lookup_req[lane] <= 1'b0;
        drop[lane] <= 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] station;
      logic [2:0] tid;
      logic expect_hit;
      station = lookup_station[8*lane +: 8];
      tid = lookup_tid[3*lane +: 3];
      if (!rst_n) begin
        lookup_req[lane] = 1'b0;
      end else if (lookup_done[lane]) begin
        expect_hit = model[station][tid] != 8'hFF ||
                     (owner_valid && owner_station == station && owner_tid == tid);
        check(lookup_req[lane] === 1'b1, $sformatf("lane %0d done without a request", lane));
        check(lookup_hit[lane] === expect_hit,
              $sformatf("lane %0d station %0d tid %0d hit %b", lane, station, tid, lookup_hit[lane]));
        if (expect_hit) begin
          check(lookup_session[8*lane +: 8] === model[station][tid],
                $sformatf("lane %0d station %0d tid %0d session %0d", lane, station, tid,
                          lookup_session[8*lane +: 8]));
        end
        if (cycle - request_cycle[lane] > worst_wait) begin
          worst_wait = cycle - request_cycle[lane];
        end
        done_order[lane >= HALF].push_back(lane);
        lookups++;
        drop[lane] = 1'b1;
      end else if (!lookup_req[lane] && (lane_mode == 1 && $urandom_range(3) != 0 ||
                                         lane_mode == 2 && burst_lanes[lane])) begin
        do begin
          station = focus_only ? focus[$urandom_range(FOCUS - 1)] : 8'($urandom);
        end while (avoid_enable && station == avoid_station);
        lookup_station[8*lane +: 8] = station;
        lookup_tid[3*lane +: 3] = 3'($urandom);
        lookup_req[lane] = 1'b1;
        request_cycle[lane] = cycle;
        burst_lanes[lane] = 1'b0;
      end
    end
  end

  // A lookup_done follows two cycles after its read is on its own copy's pins
  logic [9:0] pins_late [2];
  logic [9:0] pins_early [2];

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && ready && lookup_done[lane]) begin
        check(pins_late[lane >= HALF] === {1'b1, 1'b0, lookup_station[8*lane +: 8]},
              $sformatf("lane %0d read not two cycles before its done", lane));
      end
    end
    pins_late[0] = pins_early[0];
    pins_late[1] = pins_early[1];
    pins_early[0] = {a_ce, a_we, a_addr};
    pins_early[1] = {b_ce, b_we, b_addr};
  end

  // Reset and clear, watching every row written with 0xFF in both copies
  task automatic reset_and_clear(int hold);
    bit [255:0] cleared [2];
    int wait_cycles;
    rst_n = 1'b0;
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
    cleared[0] = '0;
    cleared[1] = '0;
    wait_cycles = 0;
    @(negedge clk);
    while (!ready && wait_cycles < 400) begin
      @(negedge clk);
      wait_cycles++;
      if (a_ce && a_we && a_wdata === '1) cleared[0][a_addr] = 1'b1;
      if (b_ce && b_we && b_wdata === '1) cleared[1][b_addr] = 1'b1;
    end
    // The last row is on the pins in the first ready cycle
    @(negedge clk);
    if (a_ce && a_we && a_wdata === '1) cleared[0][a_addr] = 1'b1;
    if (b_ce && b_we && b_wdata === '1) cleared[1][b_addr] = 1'b1;
    check(wait_cycles >= 256 && wait_cycles <= 260, $sformatf("clear took %0d cycles", wait_cycles));
    check(&cleared[0], "copy A not fully cleared");
    check(&cleared[1], "copy B not fully cleared");
    model_clear();
    @(negedge clk);
    for (int station = 0; station < 256; station++) begin
      check_rows(8'(station));
    end
  endtask

  task automatic command(bit set, logic [7:0] station, logic [2:0] tid, logic [7:0] session, output int cycles);
    cmd_valid = 1'b1;
    cmd_set = set;
    cmd_station = station;
    cmd_tid = tid;
    cmd_session = session;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!cmd_done && cycles < 50);
    cmd_valid = 1'b0;
    @(negedge clk);
    model_command(set, station, tid, session);
  endtask

  task automatic quiet_lanes();
    lane_mode = 0;
    while (lookup_req != '0) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic traffic(int cycles);
    lane_mode = 1;
    repeat (cycles) @(negedge clk);
    quiet_lanes();
  endtask

  // A hung test fails rather than running on
  initial begin
    #100us;
    check(1'b0, "timeout");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  int cycles;
  int pointer [2];
  int expected [$];
  int burst_start;

  initial begin
    model_clear();

    // Clear after power-up, then misses everywhere
    reset_and_clear(4);
    traffic(200);

    // Read-modify-write keeps the other TIDs
    focus_only = 1'b1;
    for (int i = 0; i < FOCUS; i++) begin
      focus[i] = 8'(77 + i);
    end
    for (int tid = 0; tid < 8; tid++) begin
      command(1'b1, 8'd77, 3'(tid), 8'(16 * tid + 5), cycles);
      check(cycles == 3, $sformatf("set took %0d cycles", cycles));
      check_rows(8'd77);
    end
    traffic(100);
    command(1'b0, 8'd77, 3'd3, 8'd0, cycles);
    check_rows(8'd77);
    command(1'b1, 8'd77, 3'd5, 8'd200, cycles);
    check_rows(8'd77);
    check_rows(8'd78);
    traffic(100);

    // Session 255 lives in the owner register
    command(1'b1, 8'd79, 3'd2, 8'hFF, cycles);
    check_rows(8'd79);
    traffic(100);
    command(1'b0, 8'd80, 3'd2, 8'd0, cycles);
    command(1'b0, 8'd79, 3'd3, 8'd0, cycles);
    traffic(100);
    command(1'b1, 8'd81, 3'd6, 8'hFF, cycles);
    traffic(100);
    command(1'b0, 8'd81, 3'd6, 8'd0, cycles);
    traffic(100);
    check(!dut.owner_valid, "owner kept after its clear");

    // Random commands between bursts of lookups
    for (int i = 0; i < 300; i++) begin
      logic [7:0] station;
      station = focus[$urandom_range(FOCUS - 1)];
      command(1'($urandom_range(2) != 0), station, 3'($urandom),
              $urandom_range(9) == 0 ? 8'hFF : 8'($urandom), cycles);
      check(cycles == 3, $sformatf("command took %0d cycles", cycles));
      check_rows(station);
      traffic(12);
    end

    // Round robin order of lanes that request in the same cycle
    focus_only = 1'b0;
    worst_wait = 0;
    for (int burst = -1; burst < 80; burst++) begin
      logic [LANES-1:0] lanes;
      lanes = burst % 4 == 0 || burst < 0 ? '1 : LANES'($urandom);
      done_order[0].delete();
      done_order[1].delete();
      burst_lanes = lanes;
      lane_mode = 2;
      burst_start = cycle;
      repeat (12) @(negedge clk);
      lane_mode = 0;
      for (int copy = 0; copy < 2; copy++) begin
        int first;
        int count;
        first = copy == 0 ? 0 : HALF;
        count = copy == 0 ? HALF : LANES - HALF;
        expected.delete();
        for (int step = 1; step <= count; step++) begin
          int local_lane;
          local_lane = (pointer[copy] + step) % count;
          if (lanes[first + local_lane]) begin
            expected.push_back(first + local_lane);
          end
        end
        // The first burst only finds where each pointer stands
        if (burst < 0) begin
          expected = done_order[copy];
        end
        check(done_order[copy] == expected, $sformatf("copy %0d grant order", copy));
        if (expected.size() > 0) begin
          pointer[copy] = expected[expected.size() - 1] - first;
        end
      end
      check(worst_wait <= 2 + LANES - HALF, $sformatf("burst lookup waited %0d cycles", worst_wait));
    end

    // Commands take the ports ahead of busy lanes
    avoid_enable = 1'b1;
    worst_wait = 0;
    for (int i = 0; i < 40; i++) begin
      lane_mode = 1;
      repeat ($urandom_range(8)) @(negedge clk);
      avoid_station = 8'($urandom);
      command(1'b1, avoid_station, 3'($urandom), 8'($urandom), cycles);
      check(cycles == 3, $sformatf("command under load took %0d cycles", cycles));
      check_rows(avoid_station);
    end
    quiet_lanes();
    avoid_enable = 1'b0;

    // Reset in the middle of traffic clears every row and the owner
    command(1'b1, 8'd90, 3'd1, 8'hFF, cycles);
    command(1'b1, 8'd91, 3'd1, 8'd3, cycles);
    lane_mode = 1;
    repeat (7) @(negedge clk);
    lane_mode = 0;
    reset_and_clear(2);
    check(!dut.owner_valid, "owner kept through reset");
    focus_only = 1'b1;
    focus[0] = 8'd90;
    focus[1] = 8'd91;
    traffic(100);

    $display("bas_map LANES=%0d: %0d lookups", LANES, lookups);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
