// Unit testbench of the event counters

module bas_counters_tb #(
  parameter int LANES = 8
);
  import bas_pkg::*;

  localparam int LANE_COUNTERS = 4 * LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  logic [LANES-1:0] ev_mpdu = '0;
  logic [LANES-1:0] ev_delimiter_error = '0;
  logic [LANES-1:0] ev_fcs_error = '0;
  logic [LANES-1:0] ev_ta_mismatch = '0;
  logic [LANES-1:0] ev_no_session = '0;
  logic [BANKS-1:0] ev_behind_window = '0;
  logic [BANKS-1:0] ev_bank_no_session = '0;
  logic ev_ppdu = 1'b0;
  logic ev_frame = 1'b0;
  logic [7:0] rd_addr = '0;
  logic [31:0] rd_data;

  bas_counters #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ev_mpdu(ev_mpdu),
    .ev_delimiter_error(ev_delimiter_error),
    .ev_fcs_error(ev_fcs_error),
    .ev_ta_mismatch(ev_ta_mismatch),
    .ev_no_session(ev_no_session),
    .ev_behind_window(ev_behind_window),
    .ev_bank_no_session(ev_bank_no_session),
    .ev_ppdu(ev_ppdu),
    .ev_frame(ev_frame),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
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

  // Reference counters by register number
  logic [31:0] model [256];

  function automatic void model_clear();
    for (int number = 0; number < 256; number++) begin
      model[number] = '0;
    end
  endfunction

  function automatic int ones(logic [15:0] events);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      count += int'(events[i]);
    end
    return count;
  endfunction

  function automatic void model_count();
    for (int lane = 0; lane < LANES; lane++) begin
      model[64 + 4*lane + 0] += 32'(ev_mpdu[lane]);
      model[64 + 4*lane + 1] += 32'(ev_delimiter_error[lane]);
      model[64 + 4*lane + 2] += 32'(ev_fcs_error[lane]);
      model[64 + 4*lane + 3] += 32'(ev_ta_mismatch[lane]);
    end
    model[8'h20] += 32'(ones(16'(ev_no_session)) + ones(16'(ev_bank_no_session)));
    model[8'h21] += 32'(ones(16'(ev_behind_window)));
    model[8'h22] += 32'(ev_ppdu);
    model[8'h23] += 32'(ev_frame);
  endfunction

  // Events and reads are driven at the falling edge; a read answers one cycle later
  int density = 4;
  bit all_at_once = 1'b0;
  bit read_pending = 1'b0;
  logic [7:0] read_addr;
  logic [31:0] read_expect;
  int reads = 0;

  function automatic logic event_bit();
    return all_at_once || $urandom_range(density - 1) == 0;
  endfunction

  task automatic cycle_step();
    @(negedge clk);
    if (read_pending) begin
      check(rd_data === read_expect,
            $sformatf("read 0x%02h gave 0x%08h, expected 0x%08h", read_addr, rd_data, read_expect));
      reads++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      ev_mpdu[lane] = event_bit();
      ev_delimiter_error[lane] = event_bit();
      ev_fcs_error[lane] = event_bit();
      ev_ta_mismatch[lane] = event_bit();
      ev_no_session[lane] = event_bit();
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      ev_behind_window[bank] = event_bit();
      ev_bank_no_session[bank] = event_bit();
    end
    ev_ppdu = event_bit();
    ev_frame = event_bit();
    case ($urandom_range(3))
      0: rd_addr = 8'($urandom);
      1: rd_addr = 8'h20 + 8'($urandom_range(3));
      default: rd_addr = 8'h40 + 8'($urandom_range(4 * LANES + 3));
    endcase
    read_addr = rd_addr;
    read_expect = model[rd_addr];
    read_pending = rst_n;
    model_count();
  endtask

  task automatic quiet_step();
    @(negedge clk);
    ev_mpdu = '0;
    ev_delimiter_error = '0;
    ev_fcs_error = '0;
    ev_ta_mismatch = '0;
    ev_no_session = '0;
    ev_behind_window = '0;
    ev_bank_no_session = '0;
    ev_ppdu = 1'b0;
    ev_frame = 1'b0;
    read_pending = 1'b0;
  endtask

  // Every number reads back the model after a quiet cycle
  task automatic read_all();
    for (int number = 0; number < 256; number++) begin
      @(negedge clk);
      if (read_pending) begin
        check(rd_data === read_expect,
              $sformatf("read 0x%02h gave 0x%08h, expected 0x%08h", read_addr, rd_data, read_expect));
        reads++;
      end
      rd_addr = 8'(number);
      read_addr = rd_addr;
      read_expect = model[number];
      read_pending = 1'b1;
    end
    @(negedge clk);
    check(rd_data === read_expect, $sformatf("read 0x%02h", read_addr));
    read_pending = 1'b0;
  endtask

  // Count the edges of two gated clocks against the cycles that should have them
  int gated_edges [2];
  int enabled_cycles [2];

  always @(posedge dut.g_block_counter[0].gated_clk) begin
    gated_edges[0]++;
  end

  always @(posedge dut.g_lane_counter[5].gated_clk) begin
    gated_edges[1]++;
  end

  always @(posedge clk) begin
    if (ev_no_session != '0 || ev_bank_no_session != '0 || !dut.rst_local_n) begin
      enabled_cycles[0]++;
    end
    if (ev_delimiter_error[1] || !dut.rst_local_n) begin
      enabled_cycles[1]++;
    end
  end

  // A hung test fails rather than running on
  initial begin
    #100us;
    check(1'b0, "timeout");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    model_clear();

    // Power-up state is unknown and must clear through the gates
    repeat (2) @(negedge clk);
    gated_edges = '{0, 0};
    enabled_cycles = '{0, 0};
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    read_all();

    // Sparse and dense random events with a read every cycle
    density = 8;
    repeat (1500) cycle_step();
    density = 2;
    repeat (1500) cycle_step();

    // Every event in the same cycle
    all_at_once = 1'b1;
    repeat (40) cycle_step();
    all_at_once = 1'b0;
    quiet_step();
    read_all();

    // Wrap at 32 bits
    quiet_step();
    dut.g_block_counter[0].count = 32'hFFFF_FFF6;
    dut.g_block_counter[1].count = 32'hFFFF_FFFE;
    dut.g_lane_counter[LANE_COUNTERS - 1].count = 32'hFFFF_FFFF;
    model[8'h20] = 32'hFFFF_FFF6;
    model[8'h21] = 32'hFFFF_FFFE;
    model[64 + LANE_COUNTERS - 1] = 32'hFFFF_FFFF;
    all_at_once = 1'b1;
    repeat (3) cycle_step();
    all_at_once = 1'b0;
    quiet_step();
    read_all();
    check(model[8'h20] < 32'd64 && model[8'h21] < 32'd16, "wrap case did not wrap");

    // Reset in the middle of counting clears every counter
    density = 3;
    repeat (200) cycle_step();
    rst_n = 1'b0;
    quiet_step();
    repeat (3) quiet_step();
    rst_n = 1'b1;
    model_clear();
    repeat (2) quiet_step();
    read_all();
    repeat (300) cycle_step();
    quiet_step();
    read_all();

    check(gated_edges[0] == enabled_cycles[0],
          $sformatf("block gate %0d edges for %0d enabled cycles", gated_edges[0], enabled_cycles[0]));
    check(gated_edges[1] == enabled_cycles[1],
          $sformatf("lane gate %0d edges for %0d enabled cycles", gated_edges[1], enabled_cycles[1]));

    $display("bas_counters LANES=%0d: %0d reads", LANES, reads);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
