The reference model reads and builds the A-MPDU delimiter as IEEE Std
802.11-2020 defines it (9.7.1, A-MPDU format), as the lanes of release 3.2 do.

The delimiter CRC is the HT-SIG CRC (19.3.9.4.4) over B0-B15, and c7 is sent
first, so delimiter_crc returns it with c7 in bit 0, as byte 2 of the word
carries it. The MPDU Length keeps its two high-order bits in B2-B3 and its low
twelve bits in B4-B15, and delimiter_length reads it back for the lane parser.
delimiter_valid follows from the CRC. The null delimiter is now 0x4E140000 and
EOF padding 0x4E790001. Nothing else changes, and the patch applies on both
steppings.

diff -ru a/model/bas_ref_model.sv b/model/bas_ref_model.sv
--- a/model/bas_ref_model.sv
+++ b/model/bas_ref_model.sv
@@ -24,10 +24,13 @@
     VERDICT_NO_SESSION
   } verdict_e;
 
-  // Delimiter CRC-8 (x^8 + x^2 + x + 1), bit 0 of f first
+  // Delimiter CRC-8, the HT-SIG CRC (x^8 + x^2 + x + 1) over B0 to B15, bit 0
+  // of f first. It is returned as byte 2 of the delimiter carries it: c7 is
+  // sent first, so it lands in bit 0.
   function automatic logic [7:0] delimiter_crc(logic [15:0] f);
     /* verilator no_inline_task */
     logic [7:0] c;
+    logic [7:0] sent;
     logic feedback;
     c = 8'hFF;
     for (int i = 0; i < 16; i++) begin
@@ -37,16 +40,26 @@
         c = c ^ 8'h07;
       end
     end
-    return c ^ 8'hFF;
+    c = c ^ 8'hFF;
+    for (int i = 0; i < 8; i++) begin
+      sent[i] = c[7 - i];
+    end
+    return sent;
   endfunction
 
+  // MPDU Length: its two high-order bits in B2-B3, its low twelve in B4-B15
   function automatic logic [31:0] delimiter_word(int length, bit eof);
     /* verilator no_inline_task */
     logic [15:0] f;
-    f = {length[13:0], 1'b0, eof};
+    f = {length[11:0], length[13:12], 1'b0, eof};
     return {DELIMITER_SIGNATURE, delimiter_crc(f), f};
   endfunction
 
+  function automatic int delimiter_length(logic [31:0] word);
+    /* verilator no_inline_task */
+    return int'({word[3:2], word[15:4]});
+  endfunction
+
   function automatic bit delimiter_valid(logic [31:0] word);
     /* verilator no_inline_task */
     return word[31:24] == DELIMITER_SIGNATURE && word[23:16] == delimiter_crc(word[15:0]);
@@ -283,7 +296,7 @@
         end
         hunting = 0;
 
-        length = int'(data[beat][15:2]);
+        length = delimiter_length(data[beat]);
         if (length == 0) begin
           if (data[beat][0]) begin
             done = 1;
