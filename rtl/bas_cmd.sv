// Command engine, core side of the register port
//
// A request is taken once its synchronized level is high and the core is ready,
// and its address and data are copied at that moment. Reads and SESSION_PARAM
// writes finish at once, while a command raises cmd_pending and runs only when
// no started PPDU is left, with SESSION_CMD driving the map and one bank
// together. The result goes on x_rdata a cycle before x_ack rises, and x_ack
// falls once the request is seen low.

module bas_cmd
  import bas_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic x_req,
  input  logic x_write,
  input  logic [7:0] x_addr,
  input  logic [31:0] x_wdata,
  output logic x_ack,
  output logic [31:0] x_rdata,

  input  logic map_ready,
  input  logic [BANKS-1:0] bank_ready,
  output logic core_ready,
  input  logic ppdu_active,
  output logic cmd_pending,

  output logic map_cmd_valid,
  output logic map_cmd_set,
  output logic [7:0] map_cmd_station,
  output logic [2:0] map_cmd_tid,
  output logic [7:0] map_cmd_session,
  input  logic map_cmd_done,
  output logic [BANKS-1:0] bank_cmd_valid,
  output logic bank_cmd_setup,
  output logic [5:0] bank_cmd_row,
  output logic [11:0] bank_cmd_start,
  output logic [7:0] bank_cmd_size_m1,
  output logic [3:0] bank_cmd_tid,
  input  logic [BANKS-1:0] bank_cmd_done,

  output logic [7:0] counter_addr,
  input  logic [31:0] counter_rdata,

  output logic [47:0] ap_addr,
  output logic [15:0] duration
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_ACCESS,
    ST_HOLD,
    ST_RUN,
    ST_FINISH,
    ST_RESPOND,
    ST_ACKED
  } state_t;

  logic rst_local_n;
  logic req_sync;
  state_t state;
  logic abandon;
  logic abandon_next;

  logic access_write;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic is_command;
  logic session_op_valid;
  logic [BANKS-1:0] bank_select;
  logic map_busy_next;
  logic [BANKS-1:0] bank_busy_next;

  logic [11:0] param_start;
  logic [7:0] param_size_m1;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  bas_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_local_n),
    .async_in(x_req),
    .sync_out(req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= map_ready && (&bank_ready);
    end
  end

  // Access decode
  assign is_command = access_write &&
                      (access_addr == REG_AP_ADDR_LO || access_addr == REG_AP_ADDR_HI ||
                       access_addr == REG_DURATION || access_addr == REG_SESSION_CMD);

  // TIDs 8 to 15 have no map byte, so such a command is ignored like an unknown operation
  assign session_op_valid = (access_wdata[25:24] == OP_SETUP || access_wdata[25:24] == OP_TEARDOWN) &&
                            !access_wdata[19];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_select[bank] = int'(access_wdata[7:6]) == bank;
    end
  end

  assign map_busy_next = map_cmd_valid && !map_cmd_done;
  assign bank_busy_next = bank_cmd_valid & ~bank_cmd_done;

  // A request seen low while busy means the register port was reset. We still
  // finish the access, since a command may be half done, but drop its acknowledge.
  assign abandon_next = abandon || !req_sync;

  always_comb begin
    case (access_addr)
      REG_AP_ADDR_LO: read_value = ap_addr[31:0];
      REG_AP_ADDR_HI: read_value = {16'd0, ap_addr[47:32]};
      REG_DURATION: read_value = {16'd0, duration};
      REG_SESSION_PARAM: read_value = {8'd0, param_size_m1, 4'd0, param_start};
      default: read_value = access_addr >= REG_NO_SESSION_UPDATES ? counter_rdata : 32'd0;
    endcase
  end

  // Hand-shake and command sequence
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      state <= ST_IDLE;
      abandon <= 1'b0;
      x_ack <= 1'b0;
      cmd_pending <= 1'b0;
      map_cmd_valid <= 1'b0;
      bank_cmd_valid <= '0;
    end else begin
      if (state != ST_IDLE && state != ST_ACKED) begin
        abandon <= abandon_next;
      end

      case (state)
        ST_IDLE: begin
          if (req_sync && core_ready) begin
            abandon <= 1'b0;
            state <= ST_ACCESS;
          end
        end

        ST_ACCESS: begin
          if (is_command) begin
            cmd_pending <= 1'b1;
            state <= ST_HOLD;
          end else begin
            state <= ST_FINISH;
          end
        end

        ST_HOLD: begin
          if (!ppdu_active) begin
            if (access_addr == REG_SESSION_CMD && session_op_valid) begin
              map_cmd_valid <= 1'b1;
              bank_cmd_valid <= bank_select;
              state <= ST_RUN;
            end else begin
              cmd_pending <= 1'b0;
              state <= ST_FINISH;
            end
          end
        end

        ST_RUN: begin
          map_cmd_valid <= map_busy_next;
          bank_cmd_valid <= bank_busy_next;
          if (!map_busy_next && bank_busy_next == '0) begin
            cmd_pending <= 1'b0;
            state <= ST_FINISH;
          end
        end

        ST_FINISH: begin
          state <= ST_RESPOND;
        end

        ST_RESPOND: begin
          if (abandon_next) begin
            state <= ST_IDLE;
          end else begin
            x_ack <= 1'b1;
            state <= ST_ACKED;
          end
        end

        default: begin
          if (!req_sync) begin
            x_ack <= 1'b0;
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // The request is stable from here on, so it is copied once
  always_ff @(posedge clk) begin
    if (state == ST_IDLE && req_sync && core_ready) begin
      access_write <= x_write;
      access_addr <= x_addr;
      access_wdata <= x_wdata;
      counter_addr <= x_addr;
    end
  end

  // Read data, kept through a core reset so that a late acknowledge still sees stable data
  always_ff @(posedge clk) begin
    if (state == ST_FINISH) begin
      x_rdata <= read_value;
    end
  end

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ap_addr <= '0;
      duration <= '0;
      param_start <= '0;
      param_size_m1 <= '0;
    end else if (state == ST_ACCESS && access_write && access_addr == REG_SESSION_PARAM) begin
      param_start <= access_wdata[11:0];
      param_size_m1 <= access_wdata[23:16];
    end else if (state == ST_HOLD && !ppdu_active) begin
      if (access_addr == REG_AP_ADDR_LO) begin
        ap_addr[31:0] <= access_wdata;
      end
      if (access_addr == REG_AP_ADDR_HI) begin
        ap_addr[47:32] <= access_wdata[15:0];
      end
      if (access_addr == REG_DURATION) begin
        duration <= access_wdata[15:0];
      end
    end
  end

  // Map and bank command fields
  assign map_cmd_set = access_wdata[24];
  assign map_cmd_station = access_wdata[15:8];
  assign map_cmd_tid = access_wdata[18:16];
  assign map_cmd_session = access_wdata[7:0];
  assign bank_cmd_setup = access_wdata[24];
  assign bank_cmd_row = access_wdata[5:0];
  assign bank_cmd_start = param_start;
  assign bank_cmd_size_m1 = param_size_m1;
  assign bank_cmd_tid = access_wdata[19:16];

endmodule
