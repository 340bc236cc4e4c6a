// Event counters, each on its own gated clock

module bas_counters
  import bas_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [LANES-1:0] ev_mpdu,
  input  logic [LANES-1:0] ev_delimiter_error,
  input  logic [LANES-1:0] ev_fcs_error,
  input  logic [LANES-1:0] ev_ta_mismatch,
  input  logic [LANES-1:0] ev_no_session,
  input  logic [BANKS-1:0] ev_behind_window,
  input  logic [BANKS-1:0] ev_bank_no_session,
  input  logic ev_ppdu,
  input  logic ev_frame,

  input  logic [7:0] rd_addr,
  output logic [31:0] rd_data
);

  localparam int LANE_COUNTERS = 4 * LANES;

  // Balanced adder tree, four levels for up to 16 events
  function automatic logic [4:0] count_ones(input logic [15:0] events);
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] octet [2];
    for (int i = 0; i < 8; i++) begin
      pair[i] = {1'b0, events[2*i]} + {1'b0, events[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  logic rst_local_n;
  logic [LANE_COUNTERS-1:0] lane_event;
  logic [31:0] lane_value [LANE_COUNTERS];
  logic [4:0] block_increment [4];
  logic [31:0] block_value [4];
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Per-lane events, in register order
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_event
    assign lane_event[4*lane + 0] = ev_mpdu[lane];
    assign lane_event[4*lane + 1] = ev_delimiter_error[lane];
    assign lane_event[4*lane + 2] = ev_fcs_error[lane];
    assign lane_event[4*lane + 3] = ev_ta_mismatch[lane];
  end

  for (genvar index = 0; index < LANE_COUNTERS; index++) begin : g_lane_counter
    logic gated_clk;
    logic [31:0] count;

    bas_clock_gate u_gate (
      .clk(clk),
      .enable(lane_event[index] || !rst_local_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_local_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign lane_value[index] = count;
  end

  // Block events
  assign block_increment[0] = count_ones(16'({ev_bank_no_session, ev_no_session}));
  assign block_increment[1] = count_ones(16'(ev_behind_window));
  assign block_increment[2] = {4'd0, ev_ppdu};
  assign block_increment[3] = {4'd0, ev_frame};

  for (genvar index = 0; index < 4; index++) begin : g_block_counter
    logic gated_clk;
    logic [31:0] count;

    bas_clock_gate u_gate (
      .clk(clk),
      .enable(block_increment[index] != 5'd0 || !rst_local_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_local_n) begin
        count <= '0;
      end else begin
        count <= count + 32'(block_increment[index]);
      end
    end

    assign block_value[index] = count;
  end

  // Read port
  always_comb begin
    read_value = '0;
    if (rd_addr[7:2] == REG_NO_SESSION_UPDATES[7:2]) begin
      read_value = block_value[rd_addr[1:0]];
    end else if (rd_addr[7:6] == REG_LANE_BASE[7:6]) begin
      for (int index = 0; index < LANE_COUNTERS; index++) begin
        if (int'(rd_addr[5:0]) == index) begin
          read_value = lane_value[index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= read_value;
    end
  end

endmodule
