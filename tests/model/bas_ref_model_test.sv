// Self-test of the reference model against the worked examples of the interface

module bas_ref_model_test;
  import bas_ref_model::*;

  int failures = 0;

  task automatic expect_equal(string what, longint actual, longint expected);
    if (actual !== expected) begin
      $display("MODEL FAIL %s: got 0x%0h, expected 0x%0h", what, actual, expected);
      failures++;
    end
  endtask

  // Fresh session at start 4000 with window size w
  function automatic void fresh(bas_model model, int session, int w);
    model.setup(session, session, 0, {8'h0, 8'(w - 1), 4'h0, 12'd4000});
  endfunction

  initial begin
    bas_model model;
    prng random;
    octets_t bytes;
    octets_t mpdu;
    psdu_builder psdu;
    lane_outcome lane;
    ppdu_user user;
    ppdu_user users[$];
    frame_expect frame;
    int sizes[3];
    int d_values[4];
    int expected_start;
    logic [47:0] ta;

    model = new(8);
    random = new(1);
    ta = 48'h665544332211;

    // Delimiter CRC against the Python of the interface
    expect_equal("crc8 0x0000", delimiter_crc(16'h0000), 8'h28);
    expect_equal("crc8 0x0001", delimiter_crc(16'h0001), 8'h9E);
    expect_equal("crc8 0x0078", delimiter_crc(16'h0078), 8'hA9);
    expect_equal("crc8 0x0079", delimiter_crc(16'h0079), 8'h1F);
    expect_equal("crc8 0x1900", delimiter_crc(16'h1900), 8'hE9);
    expect_equal("crc8 0xFFFF", delimiter_crc(16'hFFFF), 8'h0C);
    expect_equal("EOF padding word", delimiter_word(0, 1), 32'h4E9E0001);

    // CRC-32 check value and residue
    bytes = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    expect_equal("crc32 check", fcs_value(bytes), 32'hCBF43926);
    bytes.push_back(8'h26);
    bytes.push_back(8'h39);
    bytes.push_back(8'hF4);
    bytes.push_back(8'hCB);
    expect_equal("crc32 residue", fcs_good(bytes), 1);

    // Slide rule, worked example
    fresh(model, 1, 256);
    expect_equal("SN 1952 behind", model.update(1, 12'd1952), 1);
    expect_equal("SN 1952 start", model.win_start[1], 4000);
    expect_equal("SN 1952 bitmap", model.bitmap[1] != 0, 0);
    expect_equal("SN 4001 behind", model.update(1, 12'd4001), 0);
    expect_equal("SN 4001 bitmap", model.bitmap[1] == 256'h2, 1);

    // d at W-1, W, 2047 and 2048 for W of 1, 64 and 256
    sizes = '{1, 64, 256};
    foreach (sizes[i]) begin
      d_values = '{sizes[i] - 1, sizes[i], 2047, 2048};
      foreach (d_values[j]) begin
        fresh(model, 2, sizes[i]);
        void'(model.update(2, 12'((4000 + d_values[j]) % 4096)));
        if (d_values[j] == 2048) begin
          expected_start = 4000;
        end else if (d_values[j] < sizes[i]) begin
          expected_start = 4000;
        end else begin
          expected_start = (4000 + d_values[j] - sizes[i] + 1) % 4096;
        end
        expect_equal($sformatf("W %0d d %0d start", sizes[i], d_values[j]), model.win_start[2], expected_start);
        expect_equal($sformatf("W %0d d %0d bitmap", sizes[i], d_values[j]), model.bitmap[2],
                     d_values[j] == 2048 ? 256'h0 : (256'h1 << (sizes[i] - 1)));
      end
    end
    fresh(model, 2, 256);
    void'(model.update(2, 12'((4000 + 2047) % 4096)));
    expect_equal("W 256 d 2047 start", model.win_start[2], 1696);

    // Slide across the wrap keeps the bits still inside
    fresh(model, 3, 64);
    model.win_start[3] = 12'd4090;
    void'(model.update(3, 12'd4092));
    void'(model.update(3, 12'd4095));
    void'(model.update(3, 12'd0));
    void'(model.update(3, 12'd3));
    expect_equal("wrap bits", model.bitmap[3], 256'h264);
    void'(model.update(3, 12'd60));
    expect_equal("wrap slide start", model.win_start[3], 4093);
    expect_equal("wrap slide bits", model.bitmap[3], (256'h1 << 63) | 256'h4C);

    // Entry sizes at W 64 and 65, frame sizes at 8 and 10 stations
    fresh(model, 4, 64);
    fresh(model, 5, 65);
    bytes = model.entry_bytes(4, 11'd5);
    expect_equal("W 64 entry bytes", bytes.size(), 12);
    expect_equal("W 64 fragment code", bytes[2][3:0], 0);
    bytes = model.entry_bytes(5, 11'd5);
    expect_equal("W 65 entry bytes", bytes.size(), 36);
    expect_equal("W 65 fragment code", bytes[2][3:0], 4);
    expect_equal("W 65 start", {bytes[3], bytes[2]} >> 4, 4000);

    // PSDU with every delimiter case
    psdu = new();
    mpdu = qos_data_mpdu(random, ta, 12'd10, 4'd0, 60, 0);
    psdu.subframe(mpdu);
    psdu.null_delimiter();
    psdu.word(delimiter_word(mpdu.size(), 0) ^ 32'h00010000);
    psdu.subframe(qos_data_mpdu(random, ta, 12'd11, 4'd1, 40, 0));
    psdu.subframe(qos_data_mpdu(random, ta, 12'd12, 4'd2, 40, 1));
    psdu.word(delimiter_word(12, 0) ^ 32'h01000000);
    psdu.word(32'h12345678);
    mpdu = qos_data_mpdu(random, ta ^ 48'h1, 12'd13, 4'd3, 7, 0);
    psdu.subframe(mpdu);
    mpdu = qos_data_mpdu(random, ta, 12'd14, 4'd0, 9, 0);
    mpdu[30] = mpdu[30] ^ 8'h80;
    psdu.subframe(mpdu);
    mpdu = qos_data_mpdu(random, ta, 12'd15, 4'd0, 9, 0);
    mpdu[0] = 8'h08;
    psdu.subframe(refresh_fcs(mpdu));
    psdu.subframe(qos_data_mpdu(random, ta, 12'd16, 4'd9, 3, 0), 1);
    psdu.eof_padding(3);
    psdu.word(32'hDEADBEEF);
    psdu.pad_octets(2, random);
    lane = parse_lane(psdu.data, psdu.keep, ta);
    expect_equal("parse mpdus", lane.mpdus, 7);
    expect_equal("parse delimiter errors", lane.delimiter_errors, 2);
    expect_equal("parse fcs errors", lane.fcs_errors, 1);
    expect_equal("parse ta mismatches", lane.ta_mismatches, 1);
    expect_equal("parse outcomes", lane.outcomes.size(), 7);
    if (lane.outcomes.size() == 7) begin
      expect_equal("outcome 0", lane.outcomes[0].verdict, VERDICT_UPDATE);
      expect_equal("outcome 0 sn", lane.outcomes[0].sn, 10);
      expect_equal("outcome 1 hunted", lane.outcomes[1].verdict, VERDICT_UPDATE);
      expect_equal("outcome 1 tid", lane.outcomes[1].tid, 1);
      expect_equal("outcome 2 four address tid", lane.outcomes[2].tid, 2);
      expect_equal("outcome 3", lane.outcomes[3].verdict, VERDICT_TA_MISMATCH);
      expect_equal("outcome 4", lane.outcomes[4].verdict, VERDICT_FCS_ERROR);
      expect_equal("outcome 5", lane.outcomes[5].verdict, VERDICT_NOT_QOS);
      expect_equal("outcome 6 tid", lane.outcomes[6].tid, 9);
    end
    expect_equal("done at EOF padding", lane.done_beat, lane.last_mpdu_beat + 1);

    // Cut by tlast and pad octets
    psdu = new();
    psdu.subframe(qos_data_mpdu(random, ta, 12'd20, 4'd0, 50, 0));
    psdu.pad_octets(3, random);
    lane = parse_lane(psdu.data, psdu.keep, ta);
    expect_equal("pad octets errors", lane.delimiter_errors + lane.fcs_errors, 0);
    expect_equal("pad octets done", lane.done_beat, psdu.beats() - 1);
    psdu = new();
    psdu.subframe(qos_data_mpdu(random, ta, 12'd20, 4'd0, 50, 0));
    void'(psdu.data.pop_back());
    void'(psdu.keep.pop_back());
    lane = parse_lane(psdu.data, psdu.keep, ta);
    expect_equal("cut mpdus", lane.mpdus, 1);
    expect_equal("cut fcs errors", lane.fcs_errors, 1);
    psdu = new();
    psdu.final_subframe(qos_data_mpdu(random, ta, 12'd21, 4'd0, 51, 0));
    lane = parse_lane(psdu.data, psdu.keep, ta);
    expect_equal("final subframe without pad", lane.outcomes[0].verdict, VERDICT_UPDATE);

    // A PPDU of eight W 256 sessions: 306 bytes in 39 beats
    model.reset();
    model.write_register(8'h04, 32'h44332211);
    model.write_register(8'h05, 32'h6655);
    model.write_register(8'h06, 32'h1234);
    model.write_register(8'h08, {8'h0, 8'd255, 4'h0, 12'd100});
    users = {};
    for (int l = 0; l < 8; l++) begin
      model.write_register(8'h09, {6'h0, 2'd1, 4'h0, 4'(l), 8'(10 + l), 8'(l << 2)});
      psdu = new();
      psdu.subframe(qos_data_mpdu(random, ta + 48'(l), 12'(100 + l), 4'(l), 20, 0));
      user = new();
      user.lane = l;
      user.aid = 11'(300 + l);
      user.station = 8'(10 + l);
      user.ta = ta + 48'(l);
      user.outcome = parse_lane(psdu.data, psdu.keep, user.ta);
      users.push_back(user);
    end
    frame = model.run_ppdu(users);
    expect_equal("frame bytes", frame.size(), 306);
    expect_equal("frame beats", frame.beats(), 39);
    expect_equal("header", frame.header.size(), 18);
    bytes = frame.bytes();
    expect_equal("frame control", {bytes[1], bytes[0]}, 16'h0094);
    expect_equal("duration", {bytes[3], bytes[2]}, 16'h1234);
    expect_equal("ta", {bytes[15], bytes[14], bytes[13], bytes[12], bytes[11], bytes[10]}, 48'h665544332211);
    expect_equal("ba control", {bytes[17], bytes[16]}, 16'h0016);
    expect_equal("entry 3 info", {frame.entries[3].bytes[1], frame.entries[3].bytes[0]}, {4'd3, 1'b0, 11'd303});
    expect_equal("entry 3 bit", frame.entries[3].bytes[4 + 3 / 8][3 % 8], 1);
    expect_equal("frames sent", model.read_register(8'h23), 1);
    expect_equal("lane mpdus", model.read_register(8'h44), 1);

    // No update gives a null frame, an old MPDU still gives its entry
    users = {users[0]};
    users[0].outcome.outcomes[0].verdict = VERDICT_FCS_ERROR;
    frame = model.run_ppdu(users);
    expect_equal("null frame", frame.null_frame, 1);
    expect_equal("null frame beats", frame.beats(), 1);
    users[0].outcome.outcomes[0].verdict = VERDICT_UPDATE;
    users[0].outcome.outcomes[0].sn = 12'((100 + 2048) % 4096);
    frame = model.run_ppdu(users);
    expect_equal("old update frame", frame.null_frame, 0);
    expect_equal("old update entries", frame.entries.size(), 1);
    expect_equal("behind window", model.read_register(8'h21), 1);
    users[0].station = 8'd200;
    void'(model.run_ppdu(users));
    expect_equal("no session", model.read_register(8'h20), 1);

    // Registers
    expect_equal("id", model.read_register(8'h01), 32'hBA5B0008);
    expect_equal("session param", model.read_register(8'h08), {8'h0, 8'd255, 4'h0, 12'd100});
    expect_equal("session cmd reads 0", model.read_register(8'h09), 0);
    expect_equal("unused number", model.read_register(8'h60), 0);

    if (failures == 0) begin
      $display("MODEL TEST PASS");
    end else begin
      $display("MODEL TEST FAIL (%0d)", failures);
    end
    $finish;
  end

endmodule
