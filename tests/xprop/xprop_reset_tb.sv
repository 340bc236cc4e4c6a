// Four-state reset run: no control output unknown after reset, registers at their reset values
`timescale 1ns/1ps

module xprop_reset_tb;

  localparam int LANES = 8;
  localparam real CORE_PERIOD_NS = 1.2195;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_CLOCK_OFFSET_NS = 1.7;
  localparam real RESET_NS = 60.0;
  localparam int CLEAR_CYCLES = 256;
  localparam int SETTLE_EDGES = 2;
  localparam int ACCESS_LIMIT = 4000;

  localparam logic [7:0] STATUS = 8'h00;
  localparam logic [7:0] ID = 8'h01;
  localparam logic [31:0] ID_VALUE = {16'hBA5B, 8'h00, 8'(LANES)};

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  logic [LANES-1:0] lane_tready;
  logic ul_ready;
  logic ba_tvalid;
  logic [63:0] ba_tdata;
  logic [7:0] ba_tkeep;
  logic ba_tlast;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  // Streams stay idle, and scan is off
  bosham_bas #(
    .LANES(LANES)
  ) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .lane_tvalid('0),
    .lane_tready(lane_tready),
    .lane_tdata('0),
    .lane_tkeep('0),
    .lane_tlast('0),
    .ul_valid(1'b0),
    .ul_ready(ul_ready),
    .ul_lane('0),
    .ul_aid('0),
    .ul_station('0),
    .ul_ta('0),
    .ul_last(1'b0),
    .ba_tvalid(ba_tvalid),
    .ba_tready(1'b1),
    .ba_tdata(ba_tdata),
    .ba_tkeep(ba_tkeep),
    .ba_tlast(ba_tlast),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(REG_CLOCK_OFFSET_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  int passed = 0;
  int failed = 0;

  function automatic void verdict(bit ok, string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $error("FAIL %s", what);
    end
  endfunction

  // Unknown outputs
  // Reset is low from time 0, and each output must be known from the
  // second edge of its clock on. Only the first unknown of each output is
  // reported.
  int core_edges = 0;
  int reg_edges = 0;
  bit [4:0] unknown_seen = '0;
  bit watching = 1'b1;

  function automatic void watch(int index, bit unknown, string name, int edge_count);
    if (unknown && !unknown_seen[index]) begin
      unknown_seen[index] = 1'b1;
      $error("FAIL %s is unknown at %t, %0d edges after the start", name, $realtime, edge_count);
    end
  endfunction

  always @(negedge core_clk) begin
    core_edges++;
    if (watching && core_edges > SETTLE_EDGES) begin
      watch(0, $isunknown(lane_tready), "lane_tready", core_edges);
      watch(1, $isunknown(ul_ready), "ul_ready", core_edges);
      watch(2, $isunknown(ba_tvalid), "ba_tvalid", core_edges);
      watch(3, $isunknown(ba_tlast), "ba_tlast", core_edges);
    end
  end

  always @(negedge reg_clk) begin
    reg_edges++;
    if (watching && reg_edges > SETTLE_EDGES) begin
      watch(4, $isunknown(reg_ack), "reg_ack", reg_edges);
    end
  end

  // Register host: four-phase hand-shake on reg_clk
  task automatic read_register(input logic [7:0] addr, input logic [31:0] expected, input string name);
    int edges = 0;
    logic [31:0] data;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= addr;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      verdict(0, $sformatf("%s (0x%02x): no acknowledge in %0d reg_clk cycles", name, addr, ACCESS_LIMIT));
      reg_req <= 1'b0;
      return;
    end
    data = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < 2 * ACCESS_LIMIT);
    verdict(!$isunknown(data) && data === expected,
            $sformatf("%s (0x%02x) read 0x%08x, expected 0x%08x", name, addr, data, expected));
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // The core clears its tables for CLEAR_CYCLES after the reset, well
    // beyond a STATUS read, which reg_clk answers alone
    read_register(STATUS, 32'd0, "STATUS while the core clears");
    repeat (CLEAR_CYCLES) @(posedge core_clk);
    repeat (4) @(posedge reg_clk);
    read_register(STATUS, 32'd1, "STATUS after the clear");
    read_register(ID, ID_VALUE, "ID");

    // Settings, counters and unused numbers, all 0 after a core reset
    read_register(8'h04, '0, "AP_ADDR_LO");
    read_register(8'h05, '0, "AP_ADDR_HI");
    read_register(8'h06, '0, "DURATION");
    read_register(8'h08, '0, "SESSION_PARAM");
    read_register(8'h09, '0, "SESSION_CMD");
    read_register(8'h20, '0, "NO_SESSION_UPDATES");
    read_register(8'h21, '0, "BEHIND_WINDOW_UPDATES");
    read_register(8'h22, '0, "PPDUS");
    read_register(8'h23, '0, "FRAMES_SENT");
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(8'h40 + 8'(4 * lane), '0, $sformatf("LANE_MPDUS[%0d]", lane));
      read_register(8'h41 + 8'(4 * lane), '0, $sformatf("LANE_DELIMITER_ERRORS[%0d]", lane));
      read_register(8'h42 + 8'(4 * lane), '0, $sformatf("LANE_FCS_ERRORS[%0d]", lane));
      read_register(8'h43 + 8'(4 * lane), '0, $sformatf("LANE_TA_MISMATCHES[%0d]", lane));
    end
    read_register(8'h02, '0, "unused number 0x02");
    read_register(8'h40 + 8'(4 * LANES), '0, "unused number after the last lane");
    read_register(8'hFF, '0, "unused number 0xFF");

    repeat (8) @(posedge reg_clk);
    watching = 1'b0;
    verdict(unknown_seen == '0, $sformatf("control outputs known after reset (%0d core, %0d reg_clk edges watched)",
                                          core_edges, reg_edges));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
