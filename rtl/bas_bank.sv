// Scoreboard bank: window and bitmap read-modify-write
//
// Each update reads the window entry and bitmap row on one edge, registers the
// read data with the offset, slide amount and bit to set on the next, and writes
// both rows on the third, with the bitmap write data taken straight from the
// shifter. The edge in the middle of an update, and every edge while no update
// or command runs, is free for an assembler read, which we grant in the cycle we
// see it and steer onto the SRAM pins through the address mux. Setup and
// teardown take one write edge each, and after reset the bank zeroes every
// window entry before it raises ready.

module bas_bank
  import bas_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [ROW_BITS-1:0] in_row,
  input  logic [SN_BITS-1:0] in_sn,
  input  logic [LANE_BITS-1:0] in_lane,
  output logic retire,
  output logic [LANE_BITS-1:0] retire_lane,
  output logic ev_behind_window,
  output logic ev_no_session,

  input  logic rd_req,
  input  logic [ROW_BITS-1:0] rd_row,
  output logic rd_grant,
  output logic rd_valid,
  output logic [SN_BITS-1:0] rd_start,
  output logic [7:0] rd_size_m1,
  output logic [3:0] rd_tid,
  output logic [BITMAP_BITS-1:0] rd_bitmap,

  input  logic cmd_valid,
  input  logic cmd_setup,
  input  logic [ROW_BITS-1:0] cmd_row,
  input  logic [SN_BITS-1:0] cmd_start,
  input  logic [7:0] cmd_size_m1,
  input  logic [3:0] cmd_tid,
  output logic cmd_done,
  output logic ready,

  output logic win_ce,
  output logic win_we,
  output logic [ROW_BITS-1:0] win_addr,
  output logic [WINDOW_BITS-1:0] win_wdata,
  input  logic [WINDOW_BITS-1:0] win_rdata,
  output logic bmp_ce,
  output logic bmp_we,
  output logic [ROW_BITS-1:0] bmp_addr,
  output logic [BITMAP_BITS-1:0] bmp_wdata,
  input  logic [BITMAP_BITS-1:0] bmp_rdata
);

  // Local reset
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Pipeline state
  logic clearing;
  logic ready_q;
  logic in_ready_q;
  logic phase_read;
  logic phase_middle;
  logic read_slot;
  logic rd_valid_q;
  logic cmd_done_q;
  logic retire_q;
  logic ev_behind_q;
  logic ev_no_session_q;

  logic [ROW_BITS-1:0] row_q;
  logic [SN_BITS-1:0] sn_q;
  logic [LANE_BITS-1:0] lane_q;

  // SRAM pins and write-edge operands
  logic [ROW_BITS-1:0] addr_q;
  logic win_ce_q;
  logic win_we_q;
  logic bmp_ce_q;
  logic bmp_we_q;
  logic [WINDOW_BITS-1:0] win_wdata_q;
  logic [BITMAP_BITS-1:0] bitmap_q;
  logic [7:0] shift_q;
  logic clear_q;
  logic [7:0] bit_q;
  logic set_q;

  // Clock gates
  logic gate_enable;
  logic gated_clk;
  logic bitmap_enable;
  logic bitmap_clk;

  assign gate_enable = !rst_local_n
                     | clearing
                     | in_valid
                     | rd_req
                     | cmd_valid
                     | phase_read
                     | phase_middle
                     | retire_q
                     | cmd_done_q
                     | rd_valid_q;

  // The read data register has a gate of its own, open on middle edges. Like the
  // main gate it also opens in reset and during the clear.
  assign bitmap_enable = !rst_local_n
                       | clearing
                       | phase_middle;

  bas_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  bas_clock_gate u_bitmap_gate (
    .clk(clk),
    .enable(bitmap_enable),
    .test_enable(scan_en),
    .gated_clk(bitmap_clk)
  );

  // Window classification on the middle cycle
  logic [SN_BITS-1:0] read_start;
  logic [7:0] read_size_m1;
  logic read_valid;
  logic [SN_BITS-1:0] offset;
  logic [10:0] slide_amount;
  logic [SN_BITS-1:0] new_start;
  logic in_window;
  logic behind;
  logic slide;

  assign read_start = win_rdata[WIN_START_LSB +: SN_BITS];
  assign read_size_m1 = win_rdata[WIN_SIZE_LSB +: 8];
  assign read_valid = win_rdata[WIN_VALID_BIT];

  assign offset = sn_q - read_start;
  // A slide has d below 2048, so its amount fits in 11 bits
  assign slide_amount = offset[10:0] - {3'd0, read_size_m1};
  assign new_start = sn_q - {4'd0, read_size_m1};
  assign in_window = (offset[11:8] == 4'd0) && (offset[7:0] <= read_size_m1);
  assign behind = offset[11];
  assign slide = !behind && !in_window;

  // Edge scheduling
  logic take_update;
  logic pipeline_free;
  logic start_command;
  logic next_free;
  logic grant_read;
  logic clear_last;
  logic ready_next;

  assign clear_last = clearing && win_ce_q && (addr_q == ROW_BITS'(ROWS - 1));
  assign ready_next = ready_q || clear_last;

  assign take_update = in_valid && in_ready_q;
  assign pipeline_free = !phase_read && !phase_middle;
  assign start_command = cmd_valid && !cmd_done_q && ready_q && pipeline_free && !take_update;
  assign next_free = pipeline_free && !take_update && !start_command;

  // The read slot flag marks a cycle whose edge leaves both SRAM ports free. It
  // is registered, so the grant is one gate from rd_req and the address mux
  // select never waits on the request.
  assign grant_read = rd_req && read_slot;

  // Control registers
  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      clearing <= 1'b1;
      ready_q <= 1'b0;
      in_ready_q <= 1'b0;
      phase_read <= 1'b0;
      phase_middle <= 1'b0;
      read_slot <= 1'b0;
      rd_valid_q <= 1'b0;
      cmd_done_q <= 1'b0;
      retire_q <= 1'b0;
      ev_behind_q <= 1'b0;
      ev_no_session_q <= 1'b0;
      addr_q <= '0;
      win_ce_q <= 1'b0;
      win_we_q <= 1'b0;
      bmp_ce_q <= 1'b0;
      bmp_we_q <= 1'b0;
    end else begin
      clearing <= clearing && !clear_last;
      ready_q <= ready_next;
      in_ready_q <= ready_next
                 && !(cmd_valid && !cmd_done_q)
                 && (phase_middle || next_free);
      phase_read <= take_update;
      phase_middle <= phase_read;
      read_slot <= ready_next && !take_update && !phase_middle && !start_command;
      rd_valid_q <= grant_read;
      cmd_done_q <= start_command;
      retire_q <= phase_middle;
      ev_behind_q <= phase_middle && read_valid && behind;
      ev_no_session_q <= phase_middle && !read_valid;

      if (clearing) begin
        addr_q <= addr_q + ROW_BITS'(win_ce_q);
      end else if (take_update) begin
        addr_q <= in_row;
      end else if (start_command) begin
        addr_q <= cmd_row;
      end else if (phase_middle) begin
        addr_q <= row_q;
      end

      win_ce_q <= (clearing && !clear_last)
               || take_update
               || start_command
               || (phase_middle && read_valid && slide);
      win_we_q <= (clearing && !clear_last)
               || start_command
               || (phase_middle && read_valid && slide);
      bmp_ce_q <= take_update
               || (start_command && cmd_setup)
               || (phase_middle && read_valid && !behind);
      bmp_we_q <= (start_command && cmd_setup)
               || (phase_middle && read_valid && !behind);
    end
  end

  // Record under update
  always_ff @(posedge gated_clk) begin
    if (in_ready_q) begin
      row_q <= in_row;
      sn_q <= in_sn;
      lane_q <= in_lane;
    end
  end

  // Write-edge operands, loaded on every edge and used only on a write edge
  always_ff @(posedge gated_clk) begin
    if (start_command) begin
      shift_q <= 8'd0;
      clear_q <= 1'b1;
      bit_q <= 8'd0;
      set_q <= 1'b0;
    end else begin
      shift_q <= slide ? slide_amount[7:0] : 8'd0;
      clear_q <= slide && (slide_amount[10:8] != 3'd0);
      bit_q <= in_window ? offset[7:0] : read_size_m1;
      set_q <= 1'b1;
    end

    if (start_command && cmd_setup) begin
      win_wdata_q <= '0;
      win_wdata_q[WIN_START_LSB +: SN_BITS] <= cmd_start;
      win_wdata_q[WIN_SIZE_LSB +: 8] <= cmd_size_m1;
      win_wdata_q[WIN_VALID_BIT] <= 1'b1;
      win_wdata_q[WIN_TID_LSB +: 4] <= cmd_tid;
    end else if (start_command || clearing) begin
      win_wdata_q <= '0;
    end else begin
      win_wdata_q <= {win_rdata[WINDOW_BITS-1:WIN_SIZE_LSB], new_start};
    end
  end

  // Bitmap read data, registered on the middle edge
  always_ff @(posedge bitmap_clk) begin
    bitmap_q <= bmp_rdata;
  end

  // Slide and bit set, straight into the bitmap write data
  logic [BITMAP_BITS-1:0] shifted;
  logic [BITMAP_BITS-1:0] set_mask;

  assign shifted = clear_q ? '0 : (bitmap_q >> shift_q);
  assign set_mask = BITMAP_BITS'(set_q) << bit_q;
  assign bmp_wdata = shifted | set_mask;

  // Outputs
  assign in_ready = in_ready_q;
  assign retire = retire_q;
  assign retire_lane = lane_q;
  assign ev_behind_window = ev_behind_q;
  assign ev_no_session = ev_no_session_q;
  assign rd_grant = grant_read;
  assign rd_valid = rd_valid_q;
  assign rd_start = win_rdata[WIN_START_LSB +: SN_BITS];
  assign rd_size_m1 = win_rdata[WIN_SIZE_LSB +: 8];
  assign rd_tid = win_rdata[WIN_TID_LSB +: 4];
  assign rd_bitmap = bmp_rdata;
  assign cmd_done = cmd_done_q;
  assign ready = ready_q;

  // SRAM pins, the assembler read merged in. No registered access shares a
  // cycle with the read slot, so the write enables need no gating.
  assign win_ce = win_ce_q || grant_read;
  assign win_we = win_we_q;
  assign win_addr = read_slot ? rd_row : addr_q;
  assign win_wdata = win_wdata_q;
  assign bmp_ce = bmp_ce_q || grant_read;
  assign bmp_we = bmp_we_q;
  assign bmp_addr = read_slot ? rd_row : addr_q;

endmodule
