Receive lane unit bench of release 3.2: delimiters are built and parsed as
IEEE Std 802.11-2020 defines them (9.7.1, A-MPDU format).

The CRC goes into byte 2 with c7 in bit 0, and the MPDU Length keeps its two
high-order bits in B2-B3 and its low twelve bits in B4-B15. A new phase
checks that the builder gives the standard's words (0x4E140000, 0x4E790001,
0x4E660300 at 48 bytes, 0x4E350044 at 4,100 bytes), then sends those words
typed in as directed beats with a 48-byte and a 4,100-byte MPDU: both must
give updates, with no delimiter error, and the lane must be done at the EOF
padding before tlast.

diff -ru a/tests/unit/bas_lane_rx_tb.sv b/tests/unit/bas_lane_rx_tb.sv
--- a/tests/unit/bas_lane_rx_tb.sv
+++ b/tests/unit/bas_lane_rx_tb.sv
@@ -131,9 +131,11 @@
     return int'(random_state % limit);
   endfunction
 
-  // Delimiter CRC-8, as the interface gives it
+  // Delimiter CRC-8, the HT-SIG CRC, as byte 2 carries it: c7 is sent first,
+  // so it lands in bit 0
   function automatic logic [7:0] delimiter_crc(input logic [15:0] field);
     logic [7:0] c;
+    logic [7:0] sent;
     logic feedback;
     c = 8'hFF;
     for (int i = 0; i < 16; i++) begin
@@ -143,7 +145,32 @@
         c = c ^ 8'h07;
       end
     end
-    return c ^ 8'hFF;
+    c = c ^ 8'hFF;
+    for (int i = 0; i < 8; i++) begin
+      sent[i] = c[7 - i];
+    end
+    return sent;
+  endfunction
+
+  // MPDU Length: its two high-order bits in B2-B3, its low twelve in B4-B15
+  function automatic logic [15:0] delimiter_field(input int length, input bit eof);
+    logic [13:0] bits;
+    bits = 14'(length);
+    return {bits[11:0], bits[13:12], 1'b0, eof};
+  endfunction
+
+  function automatic int delimiter_length(input logic [15:0] field);
+    return int'({field[3:2], field[15:4]});
+  endfunction
+
+  function automatic void push_word(ref logic [7:0] psdu[$], input logic [31:0] word);
+    for (int i = 0; i < 4; i++) begin
+      psdu.push_back(word[8*i +: 8]);
+    end
+  endfunction
+
+  function automatic logic [31:0] word_at(ref logic [7:0] psdu[$], input int index);
+    return {psdu[4*index + 3], psdu[4*index + 2], psdu[4*index + 1], psdu[4*index]};
   endfunction
 
   // CRC-32 register over bytes, one bit at a time
@@ -263,7 +290,7 @@
                                        input bit eof, input bit bad_crc, input bit bad_signature, input bit pad);
     logic [15:0] field;
     logic [7:0] crc;
-    field = {14'(length_field), 1'b0, eof};
+    field = delimiter_field(length_field, eof);
     crc = delimiter_crc(field);
     psdu.push_back(field[7:0]);
     psdu.push_back(field[15:8]);
@@ -379,7 +406,7 @@
         end
       end else begin
         mpdu.delete();
-        remaining = int'(field[15:2]);
+        remaining = delimiter_length(field);
         cut = 1'b0;
         mode = 2;
         if (beats[b].last) begin
@@ -893,6 +920,50 @@
     wait_idle("four addresses");
     check_phase("four addresses", 0, 2, 0, 1, 0, 1);
 
+    // The standard's delimiter words, typed in
+    start_phase();
+    psdu.delete();
+    add_plain(psdu, 0, 1'b0);
+    add_plain(psdu, 0, 1'b1);
+    add_plain(psdu, 48, 1'b0);
+    add_plain(psdu, 4100, 1'b0);
+    check(word_at(psdu, 0) == 32'h4E140000, $sformatf("null delimiter built as 0x%08x", word_at(psdu, 0)));
+    check(word_at(psdu, 1) == 32'h4E790001, $sformatf("EOF padding built as 0x%08x", word_at(psdu, 1)));
+    check(word_at(psdu, 2) == 32'h4E660300, $sformatf("48-byte delimiter built as 0x%08x", word_at(psdu, 2)));
+    check(word_at(psdu, 3) == 32'h4E350044, $sformatf("4100-byte delimiter built as 0x%08x", word_at(psdu, 3)));
+    check(delimiter_length(16'h0300) == 48, "0x4E660300 gives 48 bytes");
+    check(delimiter_length(16'h0044) == 4100, "0x4E350044 gives 4100 bytes");
+
+    // Directed beats: the lane takes both lengths and is done at the EOF padding
+    k = new_ppdu(1'b1, 8'd30, TA_A);
+    psdu.delete();
+    push_word(psdu, 32'h4E140000);
+    push_word(psdu, 32'h4E660300);
+    build_mpdu(mpdu, FC_QOS, TA_A, 12'd400, 4'd2, 18, 1'b0);
+    check(mpdu.size() == 48, "48-byte MPDU");
+    foreach (mpdu[i]) begin
+      psdu.push_back(mpdu[i]);
+    end
+    push_word(psdu, 32'h4E350044);
+    build_mpdu(mpdu, FC_QOS, TA_A, 12'd401, 4'd3, 4070, 1'b0);
+    check(mpdu.size() == 4100, "4100-byte MPDU");
+    foreach (mpdu[i]) begin
+      psdu.push_back(mpdu[i]);
+    end
+    push_word(psdu, 32'h4E790001);
+    repeat (4) begin
+      push_word(psdu, 32'h12345678);
+    end
+    add_psdu(k, psdu, -1);
+    tail_hold = k;
+    tail_hold_cycles = 30;
+    done_at_hold = 0;
+    wait_idle("standard words");
+    check_phase("standard words", 0, 2, 0, 0, 0, 0);
+    check(seen_delimiter_errors[k] == 0, $sformatf("standard words: %0d delimiter errors from the lane", seen_delimiter_errors[k]));
+    check(seen_mpdus[k] == 2 && seen_records[k] == 2, $sformatf("standard words: %0d MPDUs and %0d records from the lane, expected 2 and 2", seen_mpdus[k], seen_records[k]));
+    check(done_at_hold > 0, "standard words: done at the EOF padding, before tlast");
+
     // Back-pressure: no record taken while twelve updates arrive
     start_phase();
     pops_stopped = 1'b1;
