// Multi-STA BlockAck assembler
//
// We open the frame of the current PPDU with its header as soon as a lane has
// touched a session, and from then on pick one (lane, TID) pair of a drained
// lane per cycle, read that session's row from its bank and queue the entry
// for the packer, one read at a time and at most two entries ahead of it. Once
// every listed lane is drained and every row has been read we pulse rows_done,
// and the packer ends the frame when its queue runs dry. A PPDU whose lanes
// touched nothing gets the one-beat null frame instead.

module bas_ba_asm
  import bas_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic cur_list_valid,
  input  logic [LANES-1:0] cur_listed,
  input  logic [11*LANES-1:0] cur_aid,
  input  logic [LANES-1:0] cur_done,
  input  logic [LANES-1:0] cur_pending,
  input  logic [8*LANES-1:0] cur_touch_mask,
  input  logic [64*LANES-1:0] cur_touch_session,
  input  logic [LANES-1:0] lane_idle,

  input  logic [47:0] ap_addr,
  input  logic [15:0] duration,

  output logic [BANKS-1:0] rd_req,
  output logic [6*BANKS-1:0] rd_row,
  input  logic [BANKS-1:0] rd_grant,
  input  logic [BANKS-1:0] rd_valid,
  input  logic [12*BANKS-1:0] rd_start,
  input  logic [8*BANKS-1:0] rd_size_m1,
  input  logic [4*BANKS-1:0] rd_tid,
  input  logic [256*BANKS-1:0] rd_bitmap,

  output logic rows_done,
  output logic frame_done,
  output logic ev_frame,

  output logic ba_tvalid,
  input  logic ba_tready,
  output logic [63:0] ba_tdata,
  output logic [7:0] ba_tkeep,
  output logic ba_tlast
);

  localparam int PAIRS = TIDS * LANES;
  localparam int DEPTH = 2;

  // The lanes and the user list show the next PPDU a few edges after
  // rows_done, so we ignore them until this many edges have passed.
  localparam logic [2:0] SETTLE_EDGES = 3'd4;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_OPEN,
    FRAME_CLOSING
  } frame_state_t;

  // Local reset
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // State
  frame_state_t frame_state;
  logic [2:0] settle_count;
  logic [LANES-1:0] drained_q;
  logic [LANES-1:0] listed_q;
  logic list_valid_q;
  logic touch_any_q;
  logic [PAIRS-1:0] issued_q;
  logic [PAIRS-1:0] pick_q;
  logic pick_valid;
  logic [5:0] req_row;
  logic [10:0] req_aid;
  logic wait_valid;
  logic [10:0] wait_aid;

  // Packer and output buffer
  logic [1:0] queue_count;
  logic queue_pop;
  logic frame_end;
  logic beat_ready;
  logic beat_send;
  logic [63:0] beat_data;
  logic [7:0] beat_keep;
  logic beat_last;

  // Clock gate
  logic gate_enable;
  logic gated_clk;
  logic touch_now;

  assign touch_now = cur_touch_mask != '0;

  assign gate_enable = !rst_local_n
                     | cur_list_valid
                     | touch_now
                     | list_valid_q
                     | touch_any_q
                     | (frame_state != FRAME_IDLE)
                     | (settle_count != '0)
                     | ba_tvalid
                     | !beat_ready
                     | rows_done
                     | frame_done;

  bas_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Lane view
  logic [LANES-1:0] drained_now;
  logic [LANES-1:0] eligible;
  logic all_drained;
  logic clear_view;
  logic rows_done_now;

  assign drained_now = cur_done & ~cur_pending & lane_idle;
  assign clear_view = rows_done_now || settle_count != '0;
  assign eligible = drained_q & listed_q & {LANES{list_valid_q}};
  assign all_drained = list_valid_q && (drained_q | ~listed_q) == '1;

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n || clear_view) begin
      drained_q <= '0;
      listed_q <= '0;
      list_valid_q <= 1'b0;
      touch_any_q <= 1'b0;
    end else begin
      drained_q <= drained_q | drained_now;
      listed_q <= cur_listed;
      list_valid_q <= cur_list_valid;
      touch_any_q <= touch_now;
    end
  end

  // Pairs still to read
  logic [PAIRS-1:0] pending;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pending[pair] = eligible[pair / TIDS] & cur_touch_mask[pair] & !issued_q[pair];
    end
  end

  // Pick the lowest pending pair, one cycle ahead of its request
  function automatic logic [PAIRS-1:0] lowest_set(input logic [PAIRS-1:0] value);
    logic [PAIRS-1:0] at_or_below;
    at_or_below = value;
    for (int span = 1; span < PAIRS; span = span * 2) begin
      at_or_below = at_or_below | (at_or_below << span);
    end
    return value & ~(at_or_below << 1);
  endfunction

  logic [PAIRS-1:0] next_pick;
  logic issue;

  assign next_pick = lowest_set(pending & ~pick_q);

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n || clear_view) begin
      pick_q <= '0;
      pick_valid <= 1'b0;
      issued_q <= '0;
    end else begin
      if (issue || !pick_valid) begin
        pick_q <= next_pick;
        pick_valid <= next_pick != '0;
      end
      if (issue) begin
        issued_q <= issued_q | pick_q;
      end
    end
  end

  // Session and AID of the pick
  logic [SESSION_BITS-1:0] pick_session;
  logic [10:0] pick_aid;

  always_comb begin
    pick_session = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pick_session = pick_session | ({SESSION_BITS{pick_q[pair]}} & cur_touch_session[SESSION_BITS*pair +: SESSION_BITS]);
    end
  end

  always_comb begin
    pick_aid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pick_aid = pick_aid | ({11{pick_q[TIDS*lane +: TIDS] != '0}} & cur_aid[11*lane +: 11]);
    end
  end

  // Read request, held until granted
  logic req_busy;
  logic granted;
  logic [2:0] tokens_kept;

  assign req_busy = rd_req != '0;
  assign granted = (rd_req & rd_grant) != '0;

  // Requests, their data and the queue share DEPTH places, so every read
  // that the bank answers finds room in the queue.
  assign tokens_kept = 3'(req_busy) + 3'(wait_valid) + 3'(queue_count) - 3'(queue_pop);
  assign issue = frame_state == FRAME_OPEN
              && pick_valid
              && (!req_busy || granted)
              && tokens_kept < 3'(DEPTH);

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      rd_req <= '0;
    end else if (issue) begin
      rd_req <= BANKS'(1) << pick_session[7:6];
    end else if (granted) begin
      rd_req <= '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      req_row <= pick_session[ROW_BITS-1:0];
      req_aid <= pick_aid;
    end
  end

  assign rd_row = {BANKS{req_row}};

  // Read data of the granted request
  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= granted;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (granted) begin
      wait_aid <= req_aid;
    end
  end

  // Bank read data, straight from the SRAM outputs
  logic land;
  logic [3:0] land_tid;
  logic [11:0] land_start;
  logic land_wide;
  logic [255:0] land_bitmap;

  assign land = rd_valid != '0;

  always_comb begin
    land_tid = '0;
    land_start = '0;
    land_wide = 1'b0;
    land_bitmap = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      land_tid = land_tid | ({4{rd_valid[bank]}} & rd_tid[4*bank +: 4]);
      land_start = land_start | ({12{rd_valid[bank]}} & rd_start[12*bank +: 12]);
      land_wide = land_wide | (rd_valid[bank] & (rd_size_m1[8*bank + 6 +: 2] != 2'b00));
      land_bitmap = land_bitmap | ({256{rd_valid[bank]}} & rd_bitmap[256*bank +: 256]);
    end
  end

  // Frame sequence
  logic start_frame;
  logic send_null;
  logic view_ready;

  assign view_ready = frame_state == FRAME_IDLE && settle_count == '0;
  assign start_frame = view_ready && touch_any_q;
  assign send_null = view_ready && !touch_any_q && all_drained && beat_ready;
  assign rows_done_now = send_null
                      || (frame_state == FRAME_OPEN
                          && all_drained
                          && pending == '0
                          && !pick_valid
                          && !req_busy);

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      frame_state <= FRAME_IDLE;
    end else begin
      case (frame_state)
        FRAME_IDLE: begin
          if (start_frame) begin
            frame_state <= FRAME_OPEN;
          end
        end
        FRAME_OPEN: begin
          if (rows_done_now) begin
            frame_state <= FRAME_CLOSING;
          end
        end
        default: begin
          if (frame_end) begin
            frame_state <= FRAME_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      settle_count <= '0;
    end else if (rows_done_now) begin
      settle_count <= SETTLE_EDGES;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  // Packer
  bas_ba_packer #(
    .DEPTH(DEPTH)
  ) u_packer (
    .clk(gated_clk),
    .rst_n(rst_local_n),
    .push(land),
    .push_aid(wait_aid),
    .push_tid(land_tid),
    .push_start(land_start),
    .push_wide(land_wide),
    .push_bitmap(land_bitmap),
    .count(queue_count),
    .pop(queue_pop),
    .header_load(start_frame),
    .ap_addr(ap_addr),
    .duration(duration),
    .finish(frame_state == FRAME_CLOSING && !wait_valid),
    .frame_end(frame_end),
    .beat_ready(beat_ready),
    .beat_send(beat_send),
    .beat_data(beat_data),
    .beat_keep(beat_keep),
    .beat_last(beat_last)
  );

  // Output buffer, the null beat merged in
  bas_ba_skid u_skid (
    .clk(gated_clk),
    .rst_n(rst_local_n),
    .in_valid(beat_send || send_null),
    .in_ready(beat_ready),
    .in_data({64{beat_send}} & beat_data),
    .in_keep({8{beat_send}} & beat_keep),
    .in_last(beat_last || send_null),
    .out_valid(ba_tvalid),
    .out_ready(ba_tready),
    .out_data(ba_tdata),
    .out_keep(ba_tkeep),
    .out_last(ba_tlast)
  );

  // Pulses
  logic last_accepted;

  assign last_accepted = ba_tvalid && ba_tready && ba_tlast;

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      rows_done <= 1'b0;
      frame_done <= 1'b0;
      ev_frame <= 1'b0;
    end else begin
      rows_done <= rows_done_now;
      frame_done <= last_accepted;
      ev_frame <= last_accepted && ba_tkeep != '0;
    end
  end

endmodule
