// Scan shift through every chain of a layout netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_INVERTING, traced from the netlist
  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int EXTRA_BITS = 64;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = CHAIN_LENGTH[chain] > length ? CHAIN_LENGTH[chain] : length;
    end
    return length;
  endfunction

  localparam int SHIFTS = longest() + EXTRA_BITS;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs rest at 0, and both clock ports take the shift clock
  bosham_bas dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b0),
    .reg_clk(shift_clk),
    .reg_rst_n(1'b0),
    .lane_tvalid('0),
    .lane_tready(),
    .lane_tdata('0),
    .lane_tkeep('0),
    .lane_tlast('0),
    .ul_valid(1'b0),
    .ul_ready(),
    .ul_lane('0),
    .ul_aid('0),
    .ul_station('0),
    .ul_ta('0),
    .ul_last(1'b0),
    .ba_tvalid(),
    .ba_tready(1'b0),
    .ba_tdata(),
    .ba_tkeep(),
    .ba_tlast(),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  logic pattern [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS + 1];

  function automatic bit comes_out(int chain, int delay, bit inverting);
    for (int shift = delay; shift <= SHIFTS; shift++) begin
      if (seen[chain][shift] !== (pattern[chain][shift - delay] ^ inverting)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  int passed = 0;
  int failed = 0;

  initial begin
    int unsigned state;

    // A random pattern a chain, so that a chain that is one flop short or
    // long, or swapped with another, fails the comparison
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E3779B9 * (chain + 1);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][shift] = state[31];
      end
    end

    // Bit k goes in before rising edge k and leaves the chain's last flop
    // after rising edge k + length - 1, read at the next falling edge
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        scan_in[chain] = shift < SHIFTS ? pattern[chain][shift] : 1'b0;
      end
      @(negedge shift_clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int found = -1;
      bit found_inverting = 0;
      if (comes_out(chain, CHAIN_LENGTH[chain], CHAIN_INVERTING[chain])) begin
        passed++;
        $display("PASS chain %0d: %0d flops, %0sinverting, %0d bits out", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTING[chain] ? "" : "not ", SHIFTS + 1 - CHAIN_LENGTH[chain]);
        continue;
      end
      failed++;
      for (int delay = 1; delay <= SHIFTS - EXTRA_BITS / 2 && found < 0; delay++) begin
        for (int inverting = 0; inverting < 2; inverting++) begin
          if (found < 0 && comes_out(chain, delay, inverting[0])) begin
            found = delay;
            found_inverting = inverting[0];
          end
        end
      end
      if (found < 0) begin
        $error("FAIL chain %0d: the pattern does not come out (expected after %0d flops, %0sinverting)",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTING[chain] ? "" : "not ");
      end else begin
        $error("FAIL chain %0d: the pattern comes out after %0d flops, %0sinverting (expected %0d, %0sinverting)",
               chain, found, found_inverting ? "" : "not ", CHAIN_LENGTH[chain], CHAIN_INVERTING[chain] ? "" : "not ");
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
