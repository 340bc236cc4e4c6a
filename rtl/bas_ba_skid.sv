// Two-entry output buffer at the block-ack pins

module bas_ba_skid (
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0] in_keep,
  input  logic in_last,

  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output logic [7:0] out_keep,
  output logic out_last
);

  logic spare_valid;
  logic [63:0] spare_data;
  logic [7:0] spare_keep;
  logic spare_last;
  logic out_free;

  assign in_ready = !spare_valid;
  assign out_free = !out_valid || out_ready;

  // Pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_keep <= '0;
      out_last <= 1'b0;
    end else if (out_free) begin
      if (spare_valid) begin
        out_valid <= 1'b1;
        out_data <= spare_data;
        out_keep <= spare_keep;
        out_last <= spare_last;
      end else begin
        out_valid <= in_valid;
        if (in_valid) begin
          out_data <= in_data;
          out_keep <= in_keep;
          out_last <= in_last;
        end
      end
    end
  end

  // Spare register, filled while the pins stall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (out_free) begin
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && in_valid) begin
      spare_data <= in_data;
      spare_keep <= in_keep;
      spare_last <= in_last;
    end
  end

endmodule
