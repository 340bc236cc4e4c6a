// Station/TID map
//
// Both SRAM copies hold one 64-bit row per station with a session byte per TID.
// Copy A serves the lower half of the lanes and copy B the upper half, each
// through a round-robin arbiter that loads the SRAM pins, and lookup_done
// follows two cycles after the read. A command reads the row from copy A,
// replaces one byte and writes the row into both copies while lookups wait.
// After reset we write 0xFF into every row of both copies before raising ready.

module bas_map
  import bas_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [LANES-1:0] lookup_req,
  input  logic [8*LANES-1:0] lookup_station,
  input  logic [3*LANES-1:0] lookup_tid,
  output logic [LANES-1:0] lookup_done,
  output logic [LANES-1:0] lookup_hit,
  output logic [8*LANES-1:0] lookup_session,

  input  logic cmd_valid,
  input  logic cmd_set,
  input  logic [7:0] cmd_station,
  input  logic [2:0] cmd_tid,
  input  logic [7:0] cmd_session,
  output logic cmd_done,
  output logic ready,

  output logic a_ce,
  output logic a_we,
  output logic [7:0] a_addr,
  output logic [63:0] a_wdata,
  input  logic [63:0] a_rdata,
  output logic b_ce,
  output logic b_we,
  output logic [7:0] b_addr,
  output logic [63:0] b_wdata,
  input  logic [63:0] b_rdata
);

  localparam int HALF = LANES / 2;

  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_READ,
    CMD_MERGE,
    CMD_WRITE
  } cmd_phase_t;

  logic rst_local_n;
  logic [7:0] clear_row;
  cmd_phase_t cmd_phase;
  logic cmd_start;
  logic lookups_open;
  logic owner_valid;
  logic [7:0] owner_station;
  logic [2:0] owner_tid;
  logic owner_match_cmd;
  logic [7:0] new_byte;
  logic [63:0] row_wdata;

  logic [1:0] sram_ce;
  logic [1:0] sram_we;
  logic [7:0] sram_addr [2];
  logic [63:0] sram_rdata [2];
  logic [1:0] copy_hit;
  logic [7:0] copy_session [2];

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Command sequencing
  assign cmd_start = ready && cmd_valid && cmd_phase == CMD_IDLE;
  assign lookups_open = ready && !cmd_start && (cmd_phase == CMD_IDLE || cmd_phase == CMD_WRITE);
  assign owner_match_cmd = owner_valid && owner_station == cmd_station && owner_tid == cmd_tid;
  assign new_byte = cmd_set ? cmd_session : NO_SESSION;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      cmd_phase <= CMD_IDLE;
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= cmd_phase == CMD_MERGE;
      case (cmd_phase)
        CMD_IDLE: begin
          if (cmd_start) begin
            cmd_phase <= CMD_READ;
          end
        end
        CMD_READ: begin
          cmd_phase <= CMD_MERGE;
        end
        CMD_MERGE: begin
          cmd_phase <= CMD_WRITE;
        end
        default: begin
          cmd_phase <= CMD_IDLE;
        end
      endcase
    end
  end

  // Row merge from copy A
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      row_wdata <= '1;
    end else if (cmd_phase == CMD_MERGE) begin
      for (int tid = 0; tid < TIDS; tid++) begin
        row_wdata[8*tid +: 8] <= (tid == int'(cmd_tid)) ? new_byte : sram_rdata[0][8*tid +: 8];
      end
    end
  end

  // Session 255 owner
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      owner_valid <= 1'b0;
    end else if (cmd_phase == CMD_MERGE) begin
      if (cmd_set && cmd_session == NO_SESSION) begin
        owner_valid <= 1'b1;
        owner_station <= cmd_station;
        owner_tid <= cmd_tid;
      end else if (!cmd_set && owner_match_cmd) begin
        owner_valid <= 1'b0;
      end
    end
  end

  // Post-reset clear
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      ready <= 1'b0;
      clear_row <= '0;
    end else if (!ready) begin
      clear_row <= clear_row + 8'd1;
      ready <= clear_row == 8'hFF;
    end
  end

  // One arbiter and read pipeline per copy
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    localparam int FIRST = copy == 0 ? 0 : HALF;
    localparam int COUNT = copy == 0 ? HALF : LANES - HALF;
    localparam int INDEX_BITS = $clog2(COUNT);

    logic [COUNT-1:0] pending;
    logic [COUNT-1:0] eligible;
    logic [INDEX_BITS-1:0] last_grant;
    logic [INDEX_BITS-1:0] grant_index;
    logic grant_any;
    logic grant_valid;
    logic [7:0] grant_station;
    logic [2:0] grant_tid;

    logic ce;
    logic we;
    logic [7:0] addr;
    logic read_valid;
    logic [INDEX_BITS-1:0] read_index;
    logic [2:0] read_tid;
    logic data_valid;
    logic [INDEX_BITS-1:0] data_index;
    logic [2:0] data_tid;
    logic data_owner;
    logic [7:0] data_byte;
    logic [COUNT-1:0] done;
    logic hit;
    logic [7:0] session;

    // Round robin, lowest eligible lane above the last grant first
    always_comb begin
      eligible = lookup_req[FIRST +: COUNT] & ~pending;
      grant_any = |eligible;
      grant_index = '0;
      for (int lane = COUNT - 1; lane >= 0; lane--) begin
        if (eligible[lane]) begin
          grant_index = INDEX_BITS'(lane);
        end
      end
      for (int lane = COUNT - 1; lane >= 0; lane--) begin
        if (eligible[lane] && lane > int'(last_grant)) begin
          grant_index = INDEX_BITS'(lane);
        end
      end
    end

    assign grant_valid = lookups_open && grant_any;
    assign grant_station = lookup_station[8*(FIRST + int'(grant_index)) +: 8];
    assign grant_tid = lookup_tid[3*(FIRST + int'(grant_index)) +: 3];

    // SRAM pins
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else if (!ready) begin
        ce <= 1'b1;
        we <= 1'b1;
        addr <= clear_row;
      end else if (cmd_start) begin
        ce <= copy == 0;
        we <= 1'b0;
        addr <= cmd_station;
      end else if (cmd_phase == CMD_MERGE) begin
        ce <= 1'b1;
        we <= 1'b1;
        addr <= cmd_station;
      end else if (grant_valid) begin
        ce <= 1'b1;
        we <= 1'b0;
        addr <= grant_station;
      end else begin
        ce <= 1'b0;
        we <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        last_grant <= INDEX_BITS'(COUNT - 1);
      end else if (grant_valid) begin
        last_grant <= grant_index;
      end
    end

    // Lookup pipeline
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        read_valid <= 1'b0;
        data_valid <= 1'b0;
      end else begin
        read_valid <= grant_valid;
        data_valid <= read_valid;
      end
    end

    always_ff @(posedge clk) begin
      read_index <= grant_index;
      read_tid <= grant_tid;
      data_index <= read_index;
      data_tid <= read_tid;
      data_owner <= owner_valid && owner_station == addr && owner_tid == read_tid;
    end

    // The read data is valid only in this cycle, so the byte is taken now
    assign data_byte = sram_rdata[copy][8*data_tid +: 8];

    always_ff @(posedge clk) begin
      if (data_valid) begin
        hit <= data_byte != NO_SESSION || data_owner;
        session <= data_byte;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        done <= '0;
        pending <= '0;
      end else begin
        for (int lane = 0; lane < COUNT; lane++) begin
          done[lane] <= data_valid && int'(data_index) == lane;
          pending[lane] <= (pending[lane] && !done[lane]) || (grant_valid && int'(grant_index) == lane);
        end
      end
    end

    assign sram_ce[copy] = ce;
    assign sram_we[copy] = we;
    assign sram_addr[copy] = addr;
    assign copy_hit[copy] = hit;
    assign copy_session[copy] = session;
    assign lookup_done[FIRST +: COUNT] = done;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    assign lookup_hit[lane] = copy_hit[lane >= HALF];
    assign lookup_session[8*lane +: 8] = copy_session[lane >= HALF];
  end

  // SRAM ports
  assign sram_rdata[0] = a_rdata;
  assign sram_rdata[1] = b_rdata;
  assign a_ce = sram_ce[0];
  assign a_we = sram_we[0];
  assign a_addr = sram_addr[0];
  assign a_wdata = row_wdata;
  assign b_ce = sram_ce[1];
  assign b_we = sram_we[1];
  assign b_addr = sram_addr[1];
  assign b_wdata = row_wdata;

endmodule
