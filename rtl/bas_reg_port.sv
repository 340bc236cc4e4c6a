// Register port, reg_clk side
//
// The host's four-phase hand-shake is registered at the pins. STATUS and ID
// are answered here; every other access is copied into the x_* registers and
// then x_req is raised, and the core's x_rdata is taken once the synchronized
// x_ack is high. A new x_req waits until the synchronized x_ack is low, so the
// core always sees the previous hand-shake close first.

module bas_reg_port
  import bas_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic core_ready,

  output logic x_req,
  output logic x_write,
  output logic [7:0] x_addr,
  output logic [31:0] x_wdata,
  input  logic x_ack,
  input  logic [31:0] x_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOAD,
    PORT_WAIT,
    PORT_DONE
  } state_t;

  logic rst_local_n;
  logic req_pin;
  logic write_pin;
  logic [7:0] addr_pin;
  logic [31:0] wdata_pin;
  logic ack_sync;
  logic ready_sync;
  logic [1:0] settle_count;
  logic settled;
  logic local_access;
  logic [31:0] local_value;
  logic cross_start;
  state_t state;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_pin <= reg_write;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // Core-domain inputs
  bas_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_local_n),
    .async_in(x_ack),
    .sync_out(ack_sync)
  );

  bas_sync u_ready_sync (
    .clk(clk),
    .rst_n(rst_local_n),
    .async_in(core_ready),
    .sync_out(ready_sync)
  );

  // A reset can drop x_req just as the core finishes, and the core may still
  // raise x_ack for a few core cycles until it sees the fall. We hold every
  // access back for three cycles after a reset so that such a pulse has
  // passed the synchronizer, which holds while core_clk is at least twice
  // reg_clk. STATUS waits too, because the synchronizers restart from 0.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = settle_count == 2'd3;

  // STATUS and ID
  assign local_access = addr_pin == REG_STATUS || addr_pin == REG_ID;
  assign local_value = addr_pin == REG_STATUS ? {31'd0, ready_sync} : {ID_MAGIC, 8'd0, 8'(LANES)};

  assign cross_start = state == PORT_IDLE && req_pin && !local_access && settled && !ack_sync;

  // Hand-shakes
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      state <= PORT_IDLE;
      x_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (req_pin && local_access && settled) begin
            reg_rdata <= local_value;
            reg_ack <= 1'b1;
            state <= PORT_DONE;
          end else if (cross_start) begin
            state <= PORT_LOAD;
          end
        end

        PORT_LOAD: begin
          x_req <= 1'b1;
          state <= PORT_WAIT;
        end

        PORT_WAIT: begin
          if (ack_sync) begin
            reg_rdata <= x_rdata;
            reg_ack <= 1'b1;
            state <= PORT_DONE;
          end
        end

        // x_req stays up until the host lets go, so a core reset here runs
        // the held request once more on the cleared core
        default: begin
          if (!req_pin) begin
            x_req <= 1'b0;
            reg_ack <= 1'b0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Held request, loaded only as a crossing starts and kept through a reset,
  // so the core never copies a changing value
  always_ff @(posedge clk) begin
    if (cross_start) begin
      x_write <= write_pin;
      x_addr <= addr_pin;
      x_wdata <= wdata_pin;
    end
  end

endmodule
