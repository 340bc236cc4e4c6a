Reference model self-test of release 3.2: the delimiter follows IEEE Std
802.11-2020 (9.7.1, A-MPDU format).

The CRC expectations now give byte 2 as the delimiter carries it, c7 in
bit 0, and the standard's words are typed in rather than computed: the null
delimiter 0x4E140000, EOF padding 0x4E790001, 0x4E660300 for a 48-byte MPDU
and 0x4E350044 for a 4,100-byte MPDU, whose length needs B2-B3. A PSDU of
those words is parsed for both lengths, no delimiter error and the end at
the EOF padding. Applies on both steppings.

diff -ru a/tests/model/bas_ref_model_test.sv b/tests/model/bas_ref_model_test.sv
--- a/tests/model/bas_ref_model_test.sv
+++ b/tests/model/bas_ref_model_test.sv
@@ -36,14 +36,27 @@
     random = new(1);
     ta = 48'h665544332211;
 
-    // Delimiter CRC against the Python of the interface
-    expect_equal("crc8 0x0000", delimiter_crc(16'h0000), 8'h28);
-    expect_equal("crc8 0x0001", delimiter_crc(16'h0001), 8'h9E);
-    expect_equal("crc8 0x0078", delimiter_crc(16'h0078), 8'hA9);
-    expect_equal("crc8 0x0079", delimiter_crc(16'h0079), 8'h1F);
-    expect_equal("crc8 0x1900", delimiter_crc(16'h1900), 8'hE9);
-    expect_equal("crc8 0xFFFF", delimiter_crc(16'hFFFF), 8'h0C);
-    expect_equal("EOF padding word", delimiter_word(0, 1), 32'h4E9E0001);
+    // Delimiter CRC as byte 2 carries it, c7 in bit 0
+    expect_equal("crc8 0x0000", delimiter_crc(16'h0000), 8'h14);
+    expect_equal("crc8 0x0001", delimiter_crc(16'h0001), 8'h79);
+    expect_equal("crc8 0x0078", delimiter_crc(16'h0078), 8'h95);
+    expect_equal("crc8 0x0079", delimiter_crc(16'h0079), 8'hF8);
+    expect_equal("crc8 0x1900", delimiter_crc(16'h1900), 8'h97);
+    expect_equal("crc8 0xFFFF", delimiter_crc(16'hFFFF), 8'h30);
+
+    // Delimiter words of IEEE Std 802.11-2020, 9.7.1
+    expect_equal("null delimiter word", delimiter_word(0, 0), 32'h4E140000);
+    expect_equal("EOF padding word", delimiter_word(0, 1), 32'h4E790001);
+    expect_equal("48-byte delimiter word", delimiter_word(48, 0), 32'h4E660300);
+    expect_equal("4100-byte delimiter word", delimiter_word(4100, 0), 32'h4E350044);
+    expect_equal("null delimiter valid", delimiter_valid(32'h4E140000), 1);
+    expect_equal("EOF padding valid", delimiter_valid(32'h4E790001), 1);
+    expect_equal("48-byte delimiter valid", delimiter_valid(32'h4E660300), 1);
+    expect_equal("4100-byte delimiter valid", delimiter_valid(32'h4E350044), 1);
+    expect_equal("CRC with c7 in bit 7 refused", delimiter_valid(32'h4E280000), 0);
+    expect_equal("48-byte length", delimiter_length(32'h4E660300), 48);
+    expect_equal("4100-byte length", delimiter_length(32'h4E350044), 4100);
+    expect_equal("largest length", delimiter_length(delimiter_word(16383, 0)), 16383);
 
     // CRC-32 check value and residue
     bytes = {8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
@@ -168,6 +181,35 @@
     lane = parse_lane(psdu.data, psdu.keep, ta);
     expect_equal("final subframe without pad", lane.outcomes[0].verdict, VERDICT_UPDATE);
 
+    // MPDUs of 48 and 4,100 bytes behind the typed-in delimiters, then EOF padding
+    psdu = new();
+    mpdu = qos_data_mpdu(random, ta, 12'd30, 4'd5, 18, 0);
+    expect_equal("48-byte MPDU", mpdu.size(), 48);
+    psdu.word(32'h4E660300);
+    psdu.raw(mpdu);
+    mpdu = qos_data_mpdu(random, ta, 12'd31, 4'd6, 4070, 0);
+    expect_equal("4100-byte MPDU", mpdu.size(), 4100);
+    psdu.word(32'h4E350044);
+    psdu.raw(mpdu);
+    psdu.word(32'h4E140000);
+    psdu.word(32'h4E790001);
+    psdu.word(32'h12345678);
+    lane = parse_lane(psdu.data, psdu.keep, ta);
+    expect_equal("standard words mpdus", lane.mpdus, 2);
+    expect_equal("standard words delimiter errors", lane.delimiter_errors, 0);
+    expect_equal("standard words fcs errors", lane.fcs_errors, 0);
+    expect_equal("standard words outcomes", lane.outcomes.size(), 2);
+    if (lane.outcomes.size() == 2) begin
+      expect_equal("48-byte outcome length", lane.outcomes[0].length, 48);
+      expect_equal("48-byte outcome", lane.outcomes[0].verdict, VERDICT_UPDATE);
+      expect_equal("48-byte outcome sn", lane.outcomes[0].sn, 30);
+      expect_equal("4100-byte outcome length", lane.outcomes[1].length, 4100);
+      expect_equal("4100-byte outcome", lane.outcomes[1].verdict, VERDICT_UPDATE);
+      expect_equal("4100-byte outcome sn", lane.outcomes[1].sn, 31);
+      expect_equal("4100-byte last beat", lane.outcomes[1].last_beat, 1 + 12 + 1025);
+    end
+    expect_equal("done at the typed EOF padding", lane.done_beat, 1 + 12 + 1 + 1025 + 1);
+
     // A PPDU of eight W 256 sessions: 306 bytes in 39 beats
     model.reset();
     model.write_register(8'h04, 32'h44332211);
