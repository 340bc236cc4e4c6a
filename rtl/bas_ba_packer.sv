// Block-ack packer: entry queue, frame shift register and beat merge
//
// Every field of the frame is a whole number of 16-bit halfwords: the header
// takes 9 and every entry 6 or 18. Entries therefore start at halfword 1 or 3
// of a beat, alternately, and we store each entry pre-shifted to its start
// position, so that a beat is the low four halfwords of the frame register,
// ORed with the first halfwords of the queue head where one entry ends and
// the next begins. No other shift than the fixed 64-bit step is needed.

module bas_ba_packer #(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  logic [10:0] push_aid,
  input  logic [3:0] push_tid,
  input  logic [11:0] push_start,
  input  logic push_wide,
  input  logic [255:0] push_bitmap,
  output logic [1:0] count,
  output logic pop,

  input  logic header_load,
  input  logic [47:0] ap_addr,
  input  logic [15:0] duration,
  input  logic finish,
  output logic frame_end,

  input  logic beat_ready,
  output logic beat_send,
  output logic [63:0] beat_data,
  output logic [7:0] beat_keep,
  output logic beat_last
);

  localparam int SLOT_BITS = 284;
  localparam int ENTRY_BITS = 288;
  localparam int FRAME_BITS = 272;

  // Entry queue
  logic [SLOT_BITS-1:0] slot [DEPTH];
  logic [SLOT_BITS-1:0] push_entry;
  logic [1:0] write_index;

  assign push_entry = {push_bitmap, push_start, push_wide, push_tid, push_aid};
  assign write_index = count - {1'b0, pop};

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && write_index == 2'(index)) begin
        slot[index] <= push_entry;
      end else if (pop && index < DEPTH - 1) begin
        slot[index] <= slot[index + 1];
      end
    end
  end

  // Queue occupancy, with its non-empty flag kept in a register of its own
  logic [1:0] count_next;
  logic head_valid;

  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != '0;
    end
  end

  // Queue head as halfwords: TID info, sequence control, bitmap
  logic [10:0] head_aid;
  logic [3:0] head_tid;
  logic head_wide;
  logic [11:0] head_start;
  logic [255:0] head_bitmap;
  logic [ENTRY_BITS-1:0] head;

  assign {head_bitmap, head_start, head_wide, head_tid, head_aid} = slot[0];

  // A narrow entry ends after halfword 5, so its upper bitmap is cleared.
  assign head = {head_bitmap[255:64] & {192{head_wide}},
                 head_bitmap[63:0],
                 head_start, 1'b0, head_wide, 2'b00,
                 head_tid, 1'b0, head_aid};

  // Frame register
  logic [FRAME_BITS-1:0] frame;
  logic [2:0] beats_left;
  logic more_beats;
  logic last_beat;
  logic start_three;

  // Header
  logic [143:0] header;

  assign header = {16'h0016, ap_addr, 48'hFFFF_FFFF_FFFF, duration, 16'h0094};

  // Head aligned to halfword 1 or 3
  logic [63:0] head_low;
  logic [FRAME_BITS-1:0] head_rest;
  logic [2:0] head_beats;

  assign head_low = start_three ? {head[15:0], 48'd0} : {head[47:0], 16'd0};
  assign head_rest = start_three ? head[ENTRY_BITS-1:16] : {32'd0, head[ENTRY_BITS-1:48]};

  always_comb begin
    case ({start_three, head_wide})
      2'b00: head_beats = 3'd1;
      2'b01: head_beats = 3'd4;
      2'b10: head_beats = 3'd2;
      default: head_beats = 3'd5;
    endcase
  end

  // Beat selection
  logic merge;
  logic ending;

  assign merge = last_beat && head_valid;
  assign ending = last_beat && !head_valid;

  assign beat_send = beat_ready && (more_beats || merge || (ending && finish));
  assign pop = beat_ready && merge;
  assign frame_end = beat_ready && ending && finish;

  assign beat_data = frame[63:0] | (merge ? head_low : 64'd0);
  assign beat_last = ending;

  // The last beat holds 1 halfword after an even number of entries, 3 after an odd one.
  assign beat_keep = !ending ? 8'hFF : (start_three ? 8'h3F : 8'h03);

  // Beats left in the frame register, decoded ahead into two flags
  logic [2:0] beats_next;

  always_comb begin
    if (header_load) begin
      beats_next = 3'd3;
    end else if (pop) begin
      beats_next = head_beats;
    end else if (beat_send) begin
      beats_next = beats_left - 3'd1;
    end else begin
      beats_next = beats_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
      more_beats <= 1'b0;
      last_beat <= 1'b0;
      start_three <= 1'b0;
    end else begin
      beats_left <= beats_next;
      more_beats <= beats_next > 3'd1;
      last_beat <= beats_next == 3'd1;
      if (header_load) begin
        start_three <= 1'b0;
      end else if (pop) begin
        start_three <= !start_three;
      end
    end
  end

  // The last beat leaves the register unchanged, since nothing reads it after.
  always_ff @(posedge clk) begin
    if (header_load) begin
      frame <= {128'd0, header};
    end else if (pop) begin
      frame <= head_rest;
    end else if (beat_ready && more_beats) begin
      frame <= {64'd0, frame[FRAME_BITS-1:64]};
    end
  end

endmodule
