// Receive lane. Beats pass a two-beat pin buffer and a beat register that
// checks every word as a delimiter, so the parser only reads ready-made flags.
// Inside an MPDU the parser runs the FCS one word per beat, captures the header
// and asks the map for the session as soon as the TID is in. A one-MPDU verdict
// slot checks the FCS residue a cycle later, waits for the lookup if one was
// made, then counts the MPDU and queues its update record.
module bas_lane_rx
  import bas_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic s_tvalid,
  output logic s_tready,
  input  logic [31:0] s_tdata,
  input  logic [3:0] s_tkeep,
  input  logic s_tlast,

  input  logic entry_valid,
  input  logic entry_tag,
  input  logic [7:0] entry_station,
  input  logic [47:0] entry_ta,
  input  logic entry_start_ok,
  output logic lane_started,
  output logic lane_released,

  output logic lookup_req,
  output logic [7:0] lookup_station,
  output logic [2:0] lookup_tid,
  input  logic lookup_done,
  input  logic lookup_hit,
  input  logic [7:0] lookup_session,

  output logic rec_valid,
  output logic rec_tag,
  output logic [7:0] rec_session,
  output logic [11:0] rec_sn,
  input  logic rec_pop,

  input  logic cur_tag,
  input  logic rows_done,
  output logic cur_done,
  output logic cur_pending,
  output logic [7:0] cur_touch_mask,
  output logic [63:0] cur_touch_session,

  output logic ev_mpdu,
  output logic ev_delimiter_error,
  output logic ev_fcs_error,
  output logic ev_ta_mismatch,
  output logic ev_no_session
);

  localparam logic [7:0] DELIMITER_SIGNATURE = 8'h4E;
  localparam logic [31:0] FCS_POLY = 32'hEDB88320;
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB20E3;
  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    MODE_DELIMITER,
    MODE_HUNT,
    MODE_MPDU,
    MODE_DROP
  } mode_t;

  // Delimiter CRC-8, x^8 + x^2 + x + 1 over f[0] first
  function automatic logic [7:0] delimiter_crc(input logic [15:0] field);
    logic [7:0] crc;
    logic feedback;
    crc = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = crc[7] ^ field[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return ~crc;
  endfunction

  // FCS register after one word, byte 0 first
  function automatic logic [31:0] fcs_step(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] state;
    state = crc ^ word;
    for (int i = 0; i < 32; i++) begin
      state = state[0] ? ({1'b0, state[31:1]} ^ FCS_POLY) : {1'b0, state[31:1]};
    end
    return state;
  endfunction

  // Runs the FCS register backwards over zero bytes from all ones
  function automatic logic [31:0] fcs_seed(input int zero_bytes);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < 8 * zero_bytes; i++) begin
      state = state[31] ? {state[30:0] ^ FCS_POLY[30:0], 1'b1} : {state[30:0], 1'b0};
    end
    return state;
  endfunction

  // Local reset and clock gate
  logic rst_local_n;
  logic clock_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  bas_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Used ahead of their stage
  logic b_valid;
  logic b_take;
  logic v_busy;
  logic run_ended;
  logic queue_full_next;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic lookup_have;
  logic ev_any;

  // Pin buffer
  logic tready_q;
  logic pin_idle;
  logic pin_idle_next;
  logic [1:0] ignore_count;
  logic [31:0] pin_data [2];
  logic [3:0] pin_keep [2];
  logic [1:0] pin_last;
  logic pin_wptr;
  logic pin_rptr;
  logic [1:0] pin_count;
  logic [1:0] pin_count_next;
  logic pin_pop;
  logic accept;
  logic quiet;
  logic start_allowed;
  logic tready_next;
  logic run_tag;
  logic [7:0] run_station;
  logic [47:0] run_ta;

  assign s_tready = tready_q;
  assign accept = s_tvalid && tready_q;
  assign pin_idle_next = accept ? s_tlast : pin_idle;
  assign pin_count_next = pin_count + {1'b0, accept} - {1'b0, pin_pop};

  // A new PPDU starts only once the previous one has left every stage, so
  // the entry registers below serve one PPDU at a time.
  assign quiet = pin_idle && (pin_count == 2'd0) && !b_valid && !v_busy && !run_ended && (ignore_count == 2'd0);
  assign start_allowed = quiet && !accept && entry_valid && entry_start_ok;
  assign tready_next = !queue_full_next && (pin_count_next != 2'd2) && (!pin_idle_next || start_allowed);

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      tready_q <= 1'b0;
      pin_idle <= 1'b1;
      ignore_count <= 2'd0;
      pin_wptr <= 1'b0;
      pin_rptr <= 1'b0;
      pin_count <= 2'd0;
      lane_started <= 1'b0;
      lane_released <= 1'b0;
    end else begin
      tready_q <= tready_next;
      pin_idle <= pin_idle_next;
      pin_count <= pin_count_next;
      lane_started <= accept && pin_idle;
      lane_released <= accept && s_tlast;
      if (accept) begin
        pin_wptr <= !pin_wptr;
      end
      if (pin_pop) begin
        pin_rptr <= !pin_rptr;
      end

      // Ignore the entry from the release until the user list shows the next
      if (accept && s_tlast) begin
        ignore_count <= 2'd3;
      end else if (ignore_count != 2'd0) begin
        ignore_count <= ignore_count - 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      pin_data[pin_wptr] <= s_tdata;
      pin_keep[pin_wptr] <= s_tkeep;
      pin_last[pin_wptr] <= s_tlast;
    end
    if (accept && pin_idle) begin
      run_tag <= entry_tag;
      run_station <= entry_station;
      run_ta <= entry_ta;
    end
  end

  // Beat register with the delimiter check
  logic [31:0] head_data;
  logic [3:0] head_keep;
  logic b_load;
  logic [31:0] b_data;
  logic [3:0] b_keep;
  logic b_last;
  logic b_delimiter_ok;
  logic b_length_zero;
  logic b_short;

  assign head_data = pin_data[pin_rptr];
  assign head_keep = pin_keep[pin_rptr];
  assign b_load = (pin_count != 2'd0) && (!b_valid || b_take);
  assign pin_pop = b_load;

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      b_valid <= 1'b0;
    end else if (b_load) begin
      b_valid <= 1'b1;
    end else if (b_take) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (b_load) begin
      b_data <= head_data;
      b_keep <= head_keep;
      b_last <= pin_last[pin_rptr];
      b_delimiter_ok <= (head_keep == 4'hF) && (head_data[31:24] == DELIMITER_SIGNATURE) && (head_data[23:16] == delimiter_crc(head_data[15:0]));
      b_length_zero <= (head_data[15:2] == 14'd0);
      b_short <= (head_keep != 4'hF);
    end
  end

  // Parser state
  mode_t mode;
  logic [11:0] words_left;
  logic mpdu_last;
  logic [7:0] word_index;
  logic [1:0] pad_bytes;
  logic [31:0] fcs;
  logic [23:0] fcs_prev;
  logic mpdu_cut;
  logic mpdu_qos;
  logic mpdu_four_address;
  logic mpdu_under_30;
  logic mpdu_under_36;
  logic mpdu_ta_ok;
  logic mpdu_issued;
  logic [11:0] mpdu_sn;

  // Parser decisions
  logic [13:0] b_length;
  logic expect_delimiter;
  logic in_mpdu;
  logic mpdu_start;
  logic eof_padding;
  logic delimiter_bad;
  logic mpdu_end;
  logic start_cut;
  logic to_verdict;
  logic [3:0] need_keep;
  logic keep_bad;
  logic mpdu_short;
  logic qos_word;
  logic [3:0] qos_tid;
  logic qos_kept;
  logic wants_lookup;
  logic lookup_busy;
  logic verdict_free;
  logic v_fire;
  logic stall;
  logic [1:0] start_pad;
  logic [31:0] fcs_word;
  logic [31:0] fcs_start;
  logic ends_run;

  assign b_length = b_data[15:2];
  assign expect_delimiter = (mode == MODE_DELIMITER) || (mode == MODE_HUNT);
  assign in_mpdu = (mode == MODE_MPDU);
  assign mpdu_start = expect_delimiter && !b_short && b_delimiter_ok && !b_length_zero;
  assign eof_padding = expect_delimiter && !b_short && b_delimiter_ok && b_length_zero && b_data[0];
  assign delimiter_bad = expect_delimiter && !b_short && !b_delimiter_ok;
  assign mpdu_end = in_mpdu && (mpdu_last || b_last);
  assign start_cut = mpdu_start && b_last;
  assign to_verdict = mpdu_end || start_cut;
  assign ends_run = eof_padding || (b_last && (mode != MODE_DROP));

  // Bytes of the last word that belong to the MPDU
  always_comb begin
    need_keep = 4'hF;
    if (mpdu_last) begin
      case (pad_bytes)
        2'd1: need_keep = 4'h7;
        2'd2: need_keep = 4'h3;
        2'd3: need_keep = 4'h1;
        default: need_keep = 4'hF;
      endcase
    end
  end

  assign keep_bad = (b_keep & need_keep) != need_keep;
  assign mpdu_short = mpdu_four_address ? mpdu_under_36 : mpdu_under_30;

  // QoS control at byte 24, or 30 with a fourth address
  assign qos_word = in_mpdu && (mpdu_four_address ? word_index[7] : word_index[6]);
  assign qos_tid = mpdu_four_address ? b_data[19:16] : b_data[3:0];
  assign qos_kept = mpdu_four_address ? b_keep[2] : b_keep[0];
  assign wants_lookup = qos_word && mpdu_qos && !mpdu_short && mpdu_ta_ok && !qos_tid[3] && qos_kept && !b_last;

  // One lookup is out or held at a time, and one MPDU waits for its verdict
  assign lookup_busy = lookup_req || lookup_have;
  assign verdict_free = !v_busy || v_fire;
  assign stall = (to_verdict && !verdict_free) || (wants_lookup && lookup_busy);
  assign b_take = b_valid && !stall;

  // The FCS runs as if (-length mod 4) zero bytes came first, so that the
  // MPDU's last byte always ends a word. The start value is chosen to reach
  // all ones after those zero bytes.
  assign start_pad = 2'd0 - b_length[1:0];

  always_comb begin
    case (start_pad)
      2'd1: fcs_start = fcs_seed(1);
      2'd2: fcs_start = fcs_seed(2);
      2'd3: fcs_start = fcs_seed(3);
      default: fcs_start = 32'hFFFFFFFF;
    endcase
  end

  always_comb begin
    case (pad_bytes)
      2'd1: fcs_word = {b_data[23:0], fcs_prev[23:16]};
      2'd2: fcs_word = {b_data[15:0], fcs_prev[23:8]};
      2'd3: fcs_word = {b_data[7:0], fcs_prev};
      default: fcs_word = b_data;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      mode <= MODE_DELIMITER;
      run_ended <= 1'b0;
      ev_delimiter_error <= 1'b0;
    end else begin
      ev_delimiter_error <= b_take && delimiter_bad && (mode == MODE_DELIMITER);
      if (b_take && ends_run) begin
        run_ended <= 1'b1;
      end else if (run_ended && verdict_free) begin
        run_ended <= 1'b0;
      end

      if (b_take) begin
        if (b_last) begin
          mode <= MODE_DELIMITER;
        end else if (expect_delimiter && !b_short) begin
          if (!b_delimiter_ok) begin
            mode <= MODE_HUNT;
          end else if (!b_length_zero) begin
            mode <= MODE_MPDU;
          end else if (b_data[0]) begin
            mode <= MODE_DROP;
          end else begin
            mode <= MODE_DELIMITER;
          end
        end else if (in_mpdu && mpdu_last) begin
          mode <= MODE_DELIMITER;
        end
      end
    end
  end

  // MPDU words, FCS and header fields
  always_ff @(posedge gated_clk) begin
    if (b_take && mpdu_start) begin
      words_left <= 12'((b_length - 14'd1) >> 2);
      mpdu_last <= (b_length <= 14'd4);
      word_index <= 8'd1;
      pad_bytes <= start_pad;
      fcs <= fcs_start;
      fcs_prev <= '0;
      mpdu_cut <= 1'b0;
      mpdu_qos <= 1'b0;
      mpdu_four_address <= 1'b0;
      mpdu_under_30 <= (b_length < 14'd30);
      mpdu_under_36 <= (b_length < 14'd36);
      mpdu_ta_ok <= 1'b0;
      mpdu_issued <= 1'b0;
    end

    if (b_take && in_mpdu) begin
      fcs <= fcs_step(fcs, fcs_word);
      fcs_prev <= b_data[31:8];
      words_left <= words_left - 12'd1;
      mpdu_last <= (words_left == 12'd1);
      word_index <= {word_index[6:0], 1'b0};
      if (keep_bad) begin
        mpdu_cut <= 1'b1;
      end

      // Frame control: version 0, data type, QoS subtype bit
      if (word_index[0]) begin
        mpdu_qos <= (b_data[1:0] == 2'b00) && (b_data[3:2] == 2'b10) && b_data[7];
        mpdu_four_address <= b_data[8] && b_data[9];
      end

      // Transmitter address at bytes 10 to 15
      if (word_index[2]) begin
        mpdu_ta_ok <= (b_data[31:16] == run_ta[15:0]);
      end
      if (word_index[3]) begin
        mpdu_ta_ok <= mpdu_ta_ok && (b_data == run_ta[47:16]);
      end

      // Sequence number, bits 15:4 of the sequence control at byte 22
      if (word_index[5]) begin
        mpdu_sn <= {b_data[31:24], b_data[23:20]};
      end

      if (wants_lookup) begin
        mpdu_issued <= 1'b1;
      end
    end
  end

  // Verdict slot
  logic v_check;
  logic v_fcs_bad;
  logic v_not_qos;
  logic v_ta_bad;
  logic v_issued;
  logic [11:0] v_sn;
  logic v_update;
  logic v_load;
  logic record_push;
  logic lookup_hit_q;
  logic [7:0] lookup_session_q;
  logic queue_full;

  assign v_load = b_take && to_verdict;
  assign v_update = !v_fcs_bad && !v_not_qos && !v_ta_bad && v_issued && lookup_hit_q;
  assign v_fire = v_busy && !v_check && (!v_issued || lookup_have) && (!v_update || !queue_full);
  assign record_push = v_fire && v_update;

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      v_busy <= 1'b0;
      v_check <= 1'b0;
      ev_mpdu <= 1'b0;
      ev_fcs_error <= 1'b0;
      ev_ta_mismatch <= 1'b0;
      ev_no_session <= 1'b0;
    end else begin
      ev_mpdu <= v_fire;
      ev_fcs_error <= v_fire && v_fcs_bad;
      ev_ta_mismatch <= v_fire && !v_fcs_bad && !v_not_qos && v_ta_bad;
      ev_no_session <= v_fire && !v_fcs_bad && !v_not_qos && !v_ta_bad && !(v_issued && lookup_hit_q);
      if (v_load) begin
        v_busy <= 1'b1;
        v_check <= !start_cut && !mpdu_cut && !keep_bad && !(b_last && !mpdu_last);
      end else begin
        if (v_fire) begin
          v_busy <= 1'b0;
        end
        v_check <= 1'b0;
      end
    end
  end

  // A cut at the delimiter leaves the header flags of the previous MPDU, so
  // its lookup flag is forced clear.
  always_ff @(posedge gated_clk) begin
    if (v_load) begin
      v_fcs_bad <= start_cut || mpdu_cut || keep_bad || (b_last && !mpdu_last);
      v_not_qos <= !mpdu_qos || mpdu_short;
      v_ta_bad <= !mpdu_ta_ok;
      v_issued <= !start_cut && mpdu_issued;
      v_sn <= mpdu_sn;
    end else if (v_check) begin
      v_fcs_bad <= (fcs != FCS_RESIDUE);
    end
  end

  // Map lookup
  logic [2:0] lookup_tid_q;

  assign lookup_station = run_station;
  assign lookup_tid = lookup_tid_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      lookup_req <= 1'b0;
      lookup_have <= 1'b0;
    end else begin
      if (b_take && wants_lookup) begin
        lookup_req <= 1'b1;
      end else if (lookup_done) begin
        lookup_req <= 1'b0;
      end
      if (lookup_req && lookup_done) begin
        lookup_have <= 1'b1;
      end else if (v_fire && v_issued) begin
        lookup_have <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (b_take && wants_lookup) begin
      lookup_tid_q <= qos_tid[2:0];
    end
    if (lookup_req && lookup_done) begin
      lookup_hit_q <= lookup_hit;
      lookup_session_q <= lookup_session;
    end
  end

  // Record queue, head in slot 0
  logic queue_tag [QUEUE_DEPTH];
  logic [7:0] queue_session [QUEUE_DEPTH];
  logic [11:0] queue_sn [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid_next;
  logic queue_tag_next [QUEUE_DEPTH];
  logic [7:0] queue_session_next [QUEUE_DEPTH];
  logic [11:0] queue_sn_next [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] shifted_valid;
  logic queue_pop;

  assign queue_pop = rec_pop && queue_valid[0];
  assign queue_full = queue_valid[QUEUE_DEPTH-1];
  assign queue_full_next = queue_valid_next[QUEUE_DEPTH-1];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_pop && (i < QUEUE_DEPTH - 1)) begin
        shifted_valid[i] = queue_valid[i+1];
        queue_tag_next[i] = queue_tag[i+1];
        queue_session_next[i] = queue_session[i+1];
        queue_sn_next[i] = queue_sn[i+1];
      end else begin
        shifted_valid[i] = queue_valid[i] && !queue_pop;
        queue_tag_next[i] = queue_tag[i];
        queue_session_next[i] = queue_session[i];
        queue_sn_next[i] = queue_sn[i];
      end
    end

    queue_valid_next = shifted_valid;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (record_push && !shifted_valid[i] && ((i == 0) || shifted_valid[i-1])) begin
        queue_valid_next[i] = 1'b1;
        queue_tag_next[i] = run_tag;
        queue_session_next[i] = lookup_session_q;
        queue_sn_next[i] = v_sn;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_tag[i] <= queue_tag_next[i];
      queue_session[i] <= queue_session_next[i];
      queue_sn[i] <= queue_sn_next[i];
    end
  end

  assign rec_valid = queue_valid[0];
  assign rec_tag = queue_tag[0];
  assign rec_session = queue_session[0];
  assign rec_sn = queue_sn[0];

  // State per tag for the assembler
  logic [1:0] done;
  logic [7:0] touch_mask [2];
  logic [63:0] touch_session [2];
  logic [1:0] done_next;
  logic [7:0] touch_mask_next [2];
  logic [63:0] touch_session_next [2];
  logic done_set;
  logic view_tag;
  logic pending_next;

  assign done_set = run_ended && verdict_free;

  always_comb begin
    done_next = done;
    touch_mask_next = touch_mask;
    touch_session_next = touch_session;
    if (rows_done) begin
      done_next[cur_tag] = 1'b0;
      touch_mask_next[cur_tag] = '0;
    end
    if (done_set) begin
      done_next[run_tag] = 1'b1;
    end
    // Session byte by TID compare: a variable part-select on the left-hand
    // side comes out of Yosys as a negative-offset shift that Verilator misreads
    // in the written netlist, so the mutant runs would model a different lane.
    if (record_push) begin
      touch_mask_next[run_tag][lookup_tid_q] = 1'b1;
      for (int tid = 0; tid < 8; tid++) begin
        if (lookup_tid_q == 3'(tid)) begin
          touch_session_next[run_tag][8*tid +: 8] = lookup_session_q;
        end
      end
    end
  end

  // The outputs follow the next state and the next cur_tag, so that a record,
  // the done flag and a rows_done move show up on the same edge.
  assign view_tag = cur_tag ^ rows_done;

  always_comb begin
    pending_next = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_valid_next[i] && (queue_tag_next[i] == view_tag)) begin
        pending_next = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_local_n) begin
      done <= '0;
      touch_mask[0] <= '0;
      touch_mask[1] <= '0;
      cur_done <= 1'b0;
      cur_pending <= 1'b0;
      cur_touch_mask <= '0;
    end else begin
      done <= done_next;
      touch_mask <= touch_mask_next;
      cur_done <= done_next[view_tag];
      cur_pending <= pending_next;
      cur_touch_mask <= touch_mask_next[view_tag];
    end
  end

  always_ff @(posedge gated_clk) begin
    touch_session <= touch_session_next;
    cur_touch_session <= touch_session_next[view_tag];
  end

  // Clock enable
  assign ev_any = ev_mpdu || ev_delimiter_error || lane_started || lane_released;
  assign clock_enable = !rst_local_n || entry_valid || tready_q || rows_done || (pin_count != 2'd0) || b_valid || v_busy || run_ended || lookup_req || lookup_have || queue_valid[0] || (ignore_count != 2'd0) || ev_any;

endmodule
