// Bosham-BAS reference model: lanes, sessions, counters and block-ack frames

package bas_ref_model;

  localparam int MAX_LANES = 16;
  localparam int SESSIONS = 256;
  localparam int STATIONS = 256;
  localparam int TIDS = 8;
  localparam int NONE = -1;

  localparam logic [7:0] DELIMITER_SIGNATURE = 8'h4E;
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB20E3;

  typedef logic [7:0] octets_t[$];
  typedef logic [31:0] words_t[$];
  typedef logic [3:0] keeps_t[$];
  typedef logic [255:0] bitmap_t;

  typedef enum int {
    VERDICT_UPDATE,
    VERDICT_FCS_ERROR,
    VERDICT_NOT_QOS,
    VERDICT_TA_MISMATCH,
    VERDICT_NO_SESSION
  } verdict_e;

  // Delimiter CRC-8 (x^8 + x^2 + x + 1), bit 0 of f first
  function automatic logic [7:0] delimiter_crc(logic [15:0] f);
    /* verilator no_inline_task */
    logic [7:0] c;
    logic feedback;
    c = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = c[7] ^ f[i];
      c = {c[6:0], 1'b0};
      if (feedback) begin
        c = c ^ 8'h07;
      end
    end
    return c ^ 8'hFF;
  endfunction

  function automatic logic [31:0] delimiter_word(int length, bit eof);
    /* verilator no_inline_task */
    logic [15:0] f;
    f = {length[13:0], 1'b0, eof};
    return {DELIMITER_SIGNATURE, delimiter_crc(f), f};
  endfunction

  function automatic bit delimiter_valid(logic [31:0] word);
    /* verilator no_inline_task */
    return word[31:24] == DELIMITER_SIGNATURE && word[23:16] == delimiter_crc(word[15:0]);
  endfunction

  // CRC-32 register, reflected 0xEDB88320, no final inversion
  function automatic logic [31:0] crc32_register(octets_t bytes);
    /* verilator no_inline_task */
    logic [31:0] c;
    c = 32'hFFFFFFFF;
    foreach (bytes[n]) begin
      c = c ^ {24'h0, bytes[n]};
      for (int i = 0; i < 8; i++) begin
        c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
      end
    end
    return c;
  endfunction

  // FCS to append, least significant byte first
  function automatic logic [31:0] fcs_value(octets_t bytes);
    /* verilator no_inline_task */
    return ~crc32_register(bytes);
  endfunction

  function automatic bit fcs_good(octets_t bytes);
    /* verilator no_inline_task */
    return crc32_register(bytes) == FCS_RESIDUE;
  endfunction

  // Slide rule
  function automatic int sn_distance(logic [11:0] sn, logic [11:0] start);
    /* verilator no_inline_task */
    logic [11:0] d;
    d = sn - start;
    return int'(d);
  endfunction

  // One MPDU as the lane sees it
  class mpdu_outcome;
    verdict_e verdict;
    int tid;
    logic [11:0] sn;
    int length;
    int last_beat;
  endclass

  // Stimulus random numbers, xorshift32 so that every simulator draws alike
  class prng;
    logic [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E3779B9;
      if (state == 0) begin
        state = 32'h1;
      end
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // Uniform in lo to hi inclusive
    function int range(int lo, int hi);
      return lo + int'(next() % 32'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // MPDU builder: QoS data with the given transmitter, SN and TID
  function automatic octets_t qos_data_mpdu(prng random, logic [47:0] ta, logic [11:0] sn, logic [3:0] tid,
                                            int payload, bit four_address);
    octets_t bytes;
    logic [31:0] fcs;
    logic [15:0] sequence_control;

    bytes = {8'h88, four_address ? 8'h03 : 8'h01, 8'h2C, 8'h00};
    for (int i = 0; i < 6; i++) begin
      bytes.push_back(8'h02 + 8'(i));
    end
    for (int i = 0; i < 6; i++) begin
      bytes.push_back(ta[8*i +: 8]);
    end
    for (int i = 0; i < 6; i++) begin
      bytes.push_back(8'(random.next()));
    end
    sequence_control = {sn, 4'h0};
    bytes.push_back(sequence_control[7:0]);
    bytes.push_back(sequence_control[15:8]);
    if (four_address) begin
      for (int i = 0; i < 6; i++) begin
        bytes.push_back(8'(random.next()));
      end
    end
    bytes.push_back({4'h0, tid});
    bytes.push_back(8'h00);
    for (int i = 0; i < payload; i++) begin
      bytes.push_back(8'(random.next()));
    end
    fcs = fcs_value(bytes);
    for (int i = 0; i < 4; i++) begin
      bytes.push_back(fcs[8*i +: 8]);
    end
    return bytes;
  endfunction

  // Recompute the FCS after a header change
  function automatic octets_t refresh_fcs(octets_t bytes);
    /* verilator no_inline_task */
    octets_t body;
    logic [31:0] fcs;
    body = bytes[0:bytes.size() - 5];
    fcs = fcs_value(body);
    for (int i = 0; i < 4; i++) begin
      body.push_back(fcs[8*i +: 8]);
    end
    return body;
  endfunction

  // PSDU builder, one 32-bit word per beat
  class psdu_builder;
    words_t data;
    keeps_t keep;

    function void word(logic [31:0] value, logic [3:0] enables = 4'hF);
      data.push_back(value);
      keep.push_back(enables);
    endfunction

    function void subframe(octets_t mpdu, bit eof = 0);
      word(delimiter_word(mpdu.size(), eof));
      raw(mpdu);
    endfunction

    // The final subframe may end in its last byte, with no pad
    function void final_subframe(octets_t mpdu, bit eof = 0);
      int rest;
      subframe(mpdu, eof);
      rest = mpdu.size() % 4;
      if (rest != 0) begin
        keep[keep.size() - 1] = 4'((1 << rest) - 1);
      end
    endfunction

    // Bytes as they stand, with no delimiter
    function void raw(octets_t bytes);
      logic [31:0] value;
      for (int i = 0; i < bytes.size(); i += 4) begin
        value = '0;
        for (int b = 0; b < 4 && i + b < bytes.size(); b++) begin
          value[8*b +: 8] = bytes[i + b];
        end
        word(value);
      end
    endfunction

    function void null_delimiter();
      word(delimiter_word(0, 0));
    endfunction

    function void eof_padding(int count);
      for (int i = 0; i < count; i++) begin
        word(delimiter_word(0, 1));
      end
    endfunction

    function void pad_octets(int count, prng random);
      word(random.next() & 32'h00FFFFFF, 4'((1 << count) - 1));
    endfunction

    function void empty();
      word('0, 4'h0);
    endfunction

    function int beats();
      return data.size();
    endfunction
  endclass

  // One PSDU as the lane sees it
  class lane_outcome;
    int mpdus;
    int delimiter_errors;
    int fcs_errors;
    int ta_mismatches;
    int done_beat;
    int last_mpdu_beat;
    mpdu_outcome outcomes[$];

    function new();
      mpdus = 0;
      delimiter_errors = 0;
      fcs_errors = 0;
      ta_mismatches = 0;
      done_beat = 0;
      last_mpdu_beat = NONE;
    endfunction

    function void parse(words_t data, keeps_t keep, logic [47:0] ta);
      mpdu_outcome outcome;
      octets_t bytes;
      int beats;
      int beat;
      bit hunting;
      bit done;
      int length;
      int words;

      beats = data.size();
      beat = 0;
      hunting = 0;
      done = 0;
      while (beat < beats && !done) begin
        // Pad octets or an empty beat where a delimiter is expected
        if (keep[beat] != 4'hF) begin
          beat++;
          continue;
        end

        if (!delimiter_valid(data[beat])) begin
          if (!hunting) begin
            delimiter_errors++;
          end
          hunting = 1;
          beat++;
          continue;
        end
        hunting = 0;

        length = int'(data[beat][15:2]);
        if (length == 0) begin
          if (data[beat][0]) begin
            done = 1;
            done_beat = beat;
          end
          beat++;
          continue;
        end

        mpdus++;
        words = (length + 3) / 4;
        bytes = {};
        for (int w = 1; w <= words && beat + w < beats; w++) begin
          for (int b = 0; b < keep_count(keep[beat + w]) && bytes.size() < length; b++) begin
            bytes.push_back(data[beat + w][8*b +: 8]);
          end
        end

        if (bytes.size() < length) begin
          // Cut short by tlast
          outcome = new();
          outcome.verdict = VERDICT_FCS_ERROR;
          outcome.length = length;
          outcome.tid = 0;
          outcome.sn = '0;
          outcome.last_beat = beats - 1;
          fcs_errors++;
          outcomes.push_back(outcome);
          last_mpdu_beat = beats - 1;
          beat = beats;
          continue;
        end

        outcome = judge_mpdu(bytes, ta);
        outcome.last_beat = beat + words;
        if (outcome.verdict == VERDICT_FCS_ERROR) begin
          fcs_errors++;
        end
        if (outcome.verdict == VERDICT_TA_MISMATCH) begin
          ta_mismatches++;
        end
        outcomes.push_back(outcome);
        last_mpdu_beat = beat + words;
        beat = beat + words + 1;
      end

      if (!done) begin
        done_beat = beats - 1;
      end
    endfunction
  endclass

  function automatic int keep_count(logic [3:0] keep);
    /* verilator no_inline_task */
    case (keep)
      4'h1: return 1;
      4'h3: return 2;
      4'h7: return 3;
      4'hF: return 4;
      default: return 0;
    endcase
  endfunction

  // Verdict of a complete MPDU before the map lookup
  function automatic mpdu_outcome judge_mpdu(octets_t bytes, logic [47:0] ta);
    /* verilator no_inline_task */
    mpdu_outcome outcome;
    logic [15:0] fc;
    int header;
    logic [47:0] a2;

    outcome = new();
    outcome.length = bytes.size();
    outcome.tid = 0;
    outcome.sn = '0;
    if (!fcs_good(bytes)) begin
      outcome.verdict = VERDICT_FCS_ERROR;
      return outcome;
    end

    fc = '0;
    if (bytes.size() >= 2) begin
      fc = {bytes[1], bytes[0]};
    end
    header = (fc[8] && fc[9]) ? 32 : 26;
    if (fc[1:0] != 2'd0 || fc[3:2] != 2'd2 || !fc[7] || bytes.size() < header + 4) begin
      outcome.verdict = VERDICT_NOT_QOS;
      return outcome;
    end

    for (int i = 0; i < 6; i++) begin
      a2[8*i +: 8] = bytes[10 + i];
    end
    if (a2 != ta) begin
      outcome.verdict = VERDICT_TA_MISMATCH;
      return outcome;
    end

    outcome.sn = {bytes[23], bytes[22]} >> 4;
    outcome.tid = int'(bytes[header - 2][3:0]);
    outcome.verdict = VERDICT_UPDATE;
    return outcome;
  endfunction

  // Split a PSDU into delimiters and MPDUs; the final beat carries tlast
  function automatic lane_outcome parse_lane(words_t data, keeps_t keep, logic [47:0] ta);
    lane_outcome lane;
    lane = new();
    lane.parse(data, keep, ta);
    return lane;
  endfunction

  // One station of a PPDU
  class ppdu_user;
    int lane;
    logic [10:0] aid;
    logic [7:0] station;
    logic [47:0] ta;
    lane_outcome outcome;
  endclass

  class frame_entry;
    int session;
    octets_t bytes;
  endclass

  class frame_expect;
    bit null_frame;
    octets_t header;
    frame_entry entries[$];

    function int size();
      int total;
      total = header.size();
      foreach (entries[i]) begin
        total += entries[i].bytes.size();
      end
      return total;
    endfunction

    function octets_t bytes();
      octets_t all;
      all = header;
      foreach (entries[i]) begin
        foreach (entries[i].bytes[j]) begin
          all.push_back(entries[i].bytes[j]);
        end
      end
      return all;
    endfunction

    function int beats();
      return null_frame ? 1 : (size() + 7) / 8;
    endfunction
  endclass

  class bas_model;
    int lanes;

    // Sessions and map
    bit valid[SESSIONS];
    logic [11:0] win_start[SESSIONS];
    int win_size[SESSIONS];
    logic [3:0] session_tid[SESSIONS];
    bitmap_t bitmap[SESSIONS];
    int map[STATIONS][TIDS];

    // Registers
    logic [31:0] ap_addr_lo;
    logic [15:0] ap_addr_hi;
    logic [15:0] duration;
    logic [31:0] session_param;

    // Counters
    logic [31:0] lane_mpdus[MAX_LANES];
    logic [31:0] lane_delimiter_errors[MAX_LANES];
    logic [31:0] lane_fcs_errors[MAX_LANES];
    logic [31:0] lane_ta_mismatches[MAX_LANES];
    logic [31:0] no_session_updates;
    logic [31:0] behind_window_updates;
    logic [31:0] ppdus;
    logic [31:0] frames_sent;

    function new(int lane_count);
      lanes = lane_count;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SESSIONS; s++) begin
        valid[s] = 0;
        win_start[s] = '0;
        win_size[s] = 1;
        session_tid[s] = '0;
        bitmap[s] = '0;
      end
      for (int station = 0; station < STATIONS; station++) begin
        for (int tid = 0; tid < TIDS; tid++) begin
          map[station][tid] = NONE;
        end
      end
      ap_addr_lo = '0;
      ap_addr_hi = '0;
      duration = '0;
      session_param = '0;
      for (int l = 0; l < MAX_LANES; l++) begin
        lane_mpdus[l] = '0;
        lane_delimiter_errors[l] = '0;
        lane_fcs_errors[l] = '0;
        lane_ta_mismatches[l] = '0;
      end
      no_session_updates = '0;
      behind_window_updates = '0;
      ppdus = '0;
      frames_sent = '0;
    endfunction

    // Sessions
    function void setup(int session, int station, int tid, logic [31:0] param);
      map[station][tid] = session;
      valid[session] = 1;
      win_start[session] = param[11:0];
      win_size[session] = int'(param[23:16]) + 1;
      session_tid[session] = tid[3:0];
      bitmap[session] = '0;
    endfunction

    function void teardown(int session, int station, int tid);
      map[station][tid] = NONE;
      valid[session] = 0;
    endfunction

    function int lookup(int station, int tid);
      if (tid >= TIDS) begin
        return NONE;
      end
      return map[station][tid];
    endfunction

    // Returns 1 for an update behind the window
    function bit update(int session, logic [11:0] sn);
      int d;
      int w;
      int shift;
      d = sn_distance(sn, win_start[session]);
      w = win_size[session];
      if (d < w) begin
        bitmap[session][d] = 1'b1;
        return 0;
      end
      if (d < 2048) begin
        shift = d - w + 1;
        win_start[session] = sn - 12'(w - 1);
        bitmap[session] = bitmap[session] >> shift;
        bitmap[session][w - 1] = 1'b1;
        return 0;
      end
      behind_window_updates++;
      return 1;
    endfunction

    // Registers
    function bit is_command(logic [7:0] addr);
      return addr == 8'h04 || addr == 8'h05 || addr == 8'h06 || addr == 8'h09;
    endfunction

    function void write_register(logic [7:0] addr, logic [31:0] data);
      case (addr)
        8'h04: ap_addr_lo = data;
        8'h05: ap_addr_hi = data[15:0];
        8'h06: duration = data[15:0];
        8'h08: session_param = data & 32'h00FF0FFF;
        8'h09: begin
          if (data[25:24] == 2'd1 && data[19:16] < 4'd8) begin
            setup(int'(data[7:0]), int'(data[15:8]), int'(data[19:16]), session_param);
          end else if (data[25:24] == 2'd2 && data[19:16] < 4'd8) begin
            teardown(int'(data[7:0]), int'(data[15:8]), int'(data[19:16]));
          end
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] read_register(logic [7:0] addr);
      int lane;
      if (addr >= 8'h40 && int'(addr) < 8'h40 + 4 * lanes) begin
        lane = (int'(addr) - 8'h40) / 4;
        case (addr[1:0])
          2'd0: return lane_mpdus[lane];
          2'd1: return lane_delimiter_errors[lane];
          2'd2: return lane_fcs_errors[lane];
          default: return lane_ta_mismatches[lane];
        endcase
      end
      case (addr)
        8'h00: return 32'h1;
        8'h01: return {16'hBA5B, 8'h00, 8'(lanes)};
        8'h04: return ap_addr_lo;
        8'h05: return {16'h0, ap_addr_hi};
        8'h06: return {16'h0, duration};
        8'h08: return session_param;
        8'h20: return no_session_updates;
        8'h21: return behind_window_updates;
        8'h22: return ppdus;
        8'h23: return frames_sent;
        default: return '0;
      endcase
    endfunction

    // Frames
    function octets_t header_bytes();
      octets_t bytes;
      bytes = {8'h94, 8'h00, duration[7:0], duration[15:8]};
      for (int i = 0; i < 6; i++) begin
        bytes.push_back(8'hFF);
      end
      for (int i = 0; i < 4; i++) begin
        bytes.push_back(ap_addr_lo[8*i +: 8]);
      end
      bytes.push_back(ap_addr_hi[7:0]);
      bytes.push_back(ap_addr_hi[15:8]);
      bytes.push_back(8'h16);
      bytes.push_back(8'h00);
      return bytes;
    endfunction

    function octets_t entry_bytes(int session, logic [10:0] aid);
      octets_t bytes;
      logic [15:0] info;
      logic [15:0] ssc;
      int bitmap_bytes;
      info = {session_tid[session], 1'b0, aid};
      ssc = {win_start[session], (win_size[session] > 64) ? 4'd4 : 4'd0};
      bitmap_bytes = (win_size[session] > 64) ? 32 : 8;
      bytes = {info[7:0], info[15:8], ssc[7:0], ssc[15:8]};
      for (int j = 0; j < bitmap_bytes; j++) begin
        bytes.push_back(bitmap[session][8*j +: 8]);
      end
      return bytes;
    endfunction

    function frame_expect null_frame();
      frame_expect frame;
      frame = new();
      frame.null_frame = 1;
      return frame;
    endfunction

    // User lists are counted when they arrive, not here
    function frame_expect run_ppdu(ppdu_user users[$]);
      frame_expect frame;
      frame_entry entry;
      int touched[$];
      logic [10:0] touched_aid[$];
      int session;
      bit seen;
      mpdu_outcome outcome;

      foreach (users[u]) begin
        lane_mpdus[users[u].lane] += users[u].outcome.mpdus;
        lane_delimiter_errors[users[u].lane] += users[u].outcome.delimiter_errors;
        lane_fcs_errors[users[u].lane] += users[u].outcome.fcs_errors;
        lane_ta_mismatches[users[u].lane] += users[u].outcome.ta_mismatches;

        foreach (users[u].outcome.outcomes[m]) begin
          outcome = users[u].outcome.outcomes[m];
          if (outcome.verdict != VERDICT_UPDATE) begin
            continue;
          end
          session = lookup(int'(users[u].station), outcome.tid);
          if (session == NONE) begin
            no_session_updates++;
            continue;
          end
          void'(update(session, outcome.sn));
          seen = 0;
          foreach (touched[t]) begin
            if (touched[t] == session) begin
              seen = 1;
            end
          end
          if (!seen) begin
            touched.push_back(session);
            touched_aid.push_back(users[u].aid);
          end
        end
      end

      if (touched.size() == 0) begin
        return null_frame();
      end

      frames_sent++;
      frame = new();
      frame.null_frame = 0;
      frame.header = header_bytes();
      foreach (touched[t]) begin
        entry = new();
        entry.session = touched[t];
        entry.bytes = entry_bytes(touched[t], touched_aid[t]);
        frame.entries.push_back(entry);
      end
      return frame;
    endfunction
  endclass

endpackage
