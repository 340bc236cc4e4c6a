// Record crossbar from the lanes' queue heads to the bank input registers
//
// Every bank has a round-robin arbiter over the lanes whose queue head names
// that bank, carries the current tag and has no record of its own lane still
// in flight there. The grant pops the head in the same cycle and loads the
// bank's one-record input register, which may be reloaded on the edge on which
// the bank takes it. A record stays in flight until the bank retires it, so a
// lane never has two records in one bank and every session keeps its order.

module bas_xbar
  import bas_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic cur_tag,

  input  logic [LANES-1:0] rec_valid,
  input  logic [LANES-1:0] rec_tag,
  input  logic [SESSION_BITS*LANES-1:0] rec_session,
  input  logic [SN_BITS*LANES-1:0] rec_sn,
  output logic [LANES-1:0] rec_pop,
  output logic [LANES-1:0] lane_idle,

  output logic [BANKS-1:0] bank_valid,
  input  logic [BANKS-1:0] bank_ready,
  output logic [ROW_BITS*BANKS-1:0] bank_row,
  output logic [SN_BITS*BANKS-1:0] bank_sn,
  output logic [LANE_BITS*BANKS-1:0] bank_lane,
  input  logic [BANKS-1:0] bank_retire,
  input  logic [LANE_BITS*BANKS-1:0] bank_retire_lane
);

  // Local reset
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  logic [LANES-1:0] in_flight [BANKS];
  logic [LANES-1:0] in_flight_next [BANKS];
  logic [LANES-1:0] grant [BANKS];
  logic [BANKS-1:0] bank_valid_q;
  logic [BANKS-1:0] bank_has_grant;

  // Head requests by bank
  logic [LANES-1:0] head_current;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    assign head_current[lane] = rec_valid[lane] && (rec_tag[lane] == cur_tag);
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0] request;
    logic [LANES-1:0] masked;
    logic [LANES-1:0] pick;
    logic [LANES-1:0] retired;
    logic [LANES-1:0] above_q;
    logic register_free;
    logic [ROW_BITS-1:0] row_mux;
    logic [SN_BITS-1:0] sn_mux;
    logic [LANE_BITS-1:0] lane_mux;
    logic [ROW_BITS-1:0] row_q;
    logic [SN_BITS-1:0] sn_q;
    logic [LANE_BITS-1:0] lane_q;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign request[lane] = head_current[lane]
                          && (rec_session[SESSION_BITS*lane + ROW_BITS +: 2] == 2'(bank))
                          && !in_flight[bank][lane];
      assign retired[lane] = bank_retire[bank]
                          && (bank_retire_lane[LANE_BITS*bank +: LANE_BITS] == LANE_BITS'(lane));
    end

    // Round robin: lowest request above the last grant, else lowest request
    assign masked = request & above_q;
    assign pick = (masked != '0) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));
    assign register_free = !bank_valid_q[bank] || bank_ready[bank];
    assign grant[bank] = (register_free && rst_local_n) ? pick : '0;
    assign bank_has_grant[bank] = grant[bank] != '0;

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        above_q <= '0;
      end else if (bank_has_grant[bank]) begin
        above_q <= ~(grant[bank] | (grant[bank] - 1'b1));
      end
    end

    // Granted head
    always_comb begin
      row_mux = '0;
      sn_mux = '0;
      lane_mux = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[bank][lane]) begin
          row_mux = row_mux | rec_session[SESSION_BITS*lane +: ROW_BITS];
          sn_mux = sn_mux | rec_sn[SN_BITS*lane +: SN_BITS];
          lane_mux = lane_mux | LANE_BITS'(lane);
        end
      end
    end

    // Input register
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        bank_valid_q[bank] <= 1'b0;
      end else if (bank_has_grant[bank]) begin
        bank_valid_q[bank] <= 1'b1;
      end else if (bank_ready[bank]) begin
        bank_valid_q[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_has_grant[bank]) begin
        row_q <= row_mux;
        sn_q <= sn_mux;
        lane_q <= lane_mux;
      end
    end

    // In flight from grant to retire
    assign in_flight_next[bank] = (in_flight[bank] | grant[bank]) & ~retired;

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        in_flight[bank] <= '0;
      end else begin
        in_flight[bank] <= in_flight_next[bank];
      end
    end

    assign bank_row[ROW_BITS*bank +: ROW_BITS] = row_q;
    assign bank_sn[SN_BITS*bank +: SN_BITS] = sn_q;
    assign bank_lane[LANE_BITS*bank +: LANE_BITS] = lane_q;
  end

  // Pops and idle lanes
  logic [LANES-1:0] busy_next;

  always_comb begin
    rec_pop = '0;
    busy_next = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      rec_pop = rec_pop | grant[bank];
      busy_next = busy_next | in_flight_next[bank];
    end
  end

  // Falls on the edge of a grant, rises on the edge of the last retire
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      lane_idle <= '1;
    end else begin
      lane_idle <= ~busy_next;
    end
  end

  assign bank_valid = bank_valid_q;

endmodule
