// User list. Lists fill the two buffers in turn, one beat per station, and
// each lane is shown its entry in the oldest buffer that lists it and that it
// has not yet released. A buffer is freed once the assembler has read its rows,
// its frame has been sent and every lane that it lists has released it. While
// a command is pending, PPDUs that no lane has started are held off, unless
// the PPDU after them has started.
module bas_user_list
  import bas_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic core_ready,

  input  logic ul_valid,
  output logic ul_ready,
  input  logic [3:0] ul_lane,
  input  logic [10:0] ul_aid,
  input  logic [7:0] ul_station,
  input  logic [47:0] ul_ta,
  input  logic ul_last,

  output logic [LANES-1:0] entry_valid,
  output logic [LANES-1:0] entry_tag,
  output logic [8*LANES-1:0] entry_station,
  output logic [48*LANES-1:0] entry_ta,
  output logic [LANES-1:0] entry_start_ok,
  input  logic [LANES-1:0] lane_started,
  input  logic [LANES-1:0] lane_released,

  input  logic cmd_pending,
  output logic ppdu_active,

  output logic cur_tag,
  output logic cur_list_valid,
  output logic [LANES-1:0] cur_listed,
  output logic [11*LANES-1:0] cur_aid,
  input  logic rows_done,
  input  logic frame_done,

  output logic ev_ppdu
);

  // A start granted just before the hold-off passes three registers before
  // it is recorded here: entry_start_ok, the lane's s_tready and the lane's
  // lane_started. ppdu_active therefore stays high for three cycles after
  // cmd_pending rises, and also whenever no command is pending.
  localparam logic [1:0] HOLD_OFF_CYCLES = 2'd3;

  // Local reset
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Buffer state
  logic fill_buffer;
  logic frame_tag;
  logic [1:0] complete;
  logic [1:0] started;
  logic [1:0] rows_seen;
  logic [1:0] frame_seen;
  logic [LANES-1:0] listed [2];
  logic [LANES-1:0] released [2];
  logic [10:0] aid [2][LANES];
  logic [7:0] station [2][LANES];
  logic [47:0] ta [2][LANES];
  logic [1:0] free;
  logic [1:0] complete_next;
  logic [1:0] started_set;
  logic [1:0] frame_set;
  logic older;

  // Input register at the pins
  logic accept;
  logic in_valid;
  logic in_buffer;
  logic [3:0] in_lane;
  logic [10:0] in_aid;
  logic [7:0] in_station;
  logic [47:0] in_ta;
  logic in_last;
  logic fill_buffer_next;

  assign accept = ul_valid && ul_ready;
  assign fill_buffer_next = fill_buffer ^ (accept && ul_last);

  always_ff @(posedge clk) begin
    in_lane <= ul_lane;
    in_aid <= ul_aid;
    in_station <= ul_station;
    in_ta <= ul_ta;
    in_last <= ul_last;
    in_buffer <= fill_buffer;
  end

  // Lists alternate between the buffers, so that cur_tag and the frame order
  // can simply toggle. The next list waits for its own buffer.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      in_valid <= 1'b0;
      fill_buffer <= 1'b0;
      ul_ready <= 1'b0;
      ev_ppdu <= 1'b0;
    end else begin
      in_valid <= accept;
      fill_buffer <= fill_buffer_next;
      ul_ready <= core_ready && !complete_next[fill_buffer_next];
      ev_ppdu <= accept && ul_last;
    end
  end

  // Freeing and the hand-shakes that set each buffer's flags
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      free[b] = complete[b] && rows_seen[b] && frame_seen[b] && ((listed[b] & ~released[b]) == '0);
      complete_next[b] = (complete[b] || (in_valid && in_last && (in_buffer == 1'(b)))) && !free[b];
      started_set[b] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_started[lane] && (entry_tag[lane] == 1'(b))) begin
          started_set[b] = 1'b1;
        end
      end
      frame_set[b] = frame_done && (frame_tag == 1'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      complete <= '0;
      started <= '0;
      rows_seen <= '0;
      frame_seen <= '0;
      listed[0] <= '0;
      listed[1] <= '0;
      released[0] <= '0;
      released[1] <= '0;
      cur_tag <= 1'b0;
      frame_tag <= 1'b0;
    end else begin
      complete <= complete_next;
      if (rows_done) begin
        cur_tag <= !cur_tag;
      end
      if (frame_done) begin
        frame_tag <= !frame_tag;
      end

      for (int b = 0; b < 2; b++) begin
        if (free[b]) begin
          started[b] <= 1'b0;
          rows_seen[b] <= 1'b0;
          frame_seen[b] <= 1'b0;
          listed[b] <= '0;
          released[b] <= '0;
        end else begin
          if (started_set[b]) begin
            started[b] <= 1'b1;
          end
          if (rows_done && (cur_tag == 1'(b))) begin
            rows_seen[b] <= 1'b1;
          end
          if (frame_set[b]) begin
            frame_seen[b] <= 1'b1;
          end
          for (int lane = 0; lane < LANES; lane++) begin
            if (in_valid && (in_buffer == 1'(b)) && (in_lane == 4'(lane))) begin
              listed[b][lane] <= 1'b1;
            end
            if (lane_released[lane] && (entry_tag[lane] == 1'(b))) begin
              released[b][lane] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Station data; a lane number of LANES or more matches no lane and is dropped
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_valid && (in_lane == 4'(lane))) begin
        aid[in_buffer][lane] <= in_aid;
        station[in_buffer][lane] <= in_station;
        ta[in_buffer][lane] <= in_ta;
      end
    end
  end

  // The buffer being filled is the newest, unless it still holds a complete
  // list from two PPDUs back. A held-off PPDU may still start once the PPDU
  // after it has started, because that one's frame waits for its own.
  assign older = complete[fill_buffer] ? fill_buffer : !fill_buffer;

  // Entries towards the lanes
  logic [LANES-1:0] pick;
  logic [LANES-1:0] pick_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (listed[older][lane] && !released[older][lane]) begin
        pick[lane] = older;
        pick_valid[lane] = 1'b1;
      end else begin
        pick[lane] = !older;
        pick_valid[lane] = listed[!older][lane] && !released[!older][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      entry_valid <= '0;
      entry_tag <= '0;
      entry_start_ok <= '0;
    end else begin
      entry_valid <= pick_valid;
      entry_tag <= pick;
      for (int lane = 0; lane < LANES; lane++) begin
        entry_start_ok[lane] <= !cmd_pending || started[pick[lane]] || (pick[lane] == older && started[!older]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry_station[8*lane +: 8] <= station[pick[lane]][lane];
      entry_ta[48*lane +: 48] <= ta[pick[lane]][lane];
    end
  end

  // PPDU for the assembler; blank for the cycle in which cur_tag moves
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      cur_list_valid <= 1'b0;
      cur_listed <= '0;
    end else begin
      cur_list_valid <= !rows_done && complete[cur_tag] && !rows_seen[cur_tag];
      cur_listed <= listed[cur_tag];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      cur_aid[11*lane +: 11] <= aid[cur_tag][lane];
    end
  end

  // Started PPDUs without a frame, and the hold-off guard
  logic [1:0] guard_count;
  logic [1:0] guard_count_next;
  logic active_next;

  assign guard_count_next = !cmd_pending ? HOLD_OFF_CYCLES : ((guard_count != 2'd0) ? guard_count - 2'd1 : 2'd0);
  assign active_next = ((started[0] || started_set[0]) && !(frame_seen[0] || frame_set[0])) || ((started[1] || started_set[1]) && !(frame_seen[1] || frame_set[1]));

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      guard_count <= HOLD_OFF_CYCLES;
      ppdu_active <= 1'b1;
    end else begin
      guard_count <= guard_count_next;
      ppdu_active <= active_next || (guard_count_next != 2'd0);
    end
  end

endmodule
