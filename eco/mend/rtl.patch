Lanes read the A-MPDU delimiter as IEEE Std 802.11-2020 defines it (9.7.1,
A-MPDU format), in every configuration of release 3.2.

The delimiter holds EOF in B0, a reserved bit in B1, the MPDU Length in
B2-B15 with its two high-order bits in B2-B3 and its low twelve bits in
B4-B15, the CRC in B16-B23 and the signature 0x4E in B24-B31. The CRC is the
HT-SIG CRC (19.3.9.4.4, CRC calculation for HT-SIG) over B0-B15 with c7 sent
first, in B16. The lane compared byte 2 with c7 in bit 7 and read the length
as B2-B15 in one field, so it refused nearly every standard delimiter and cut
every MPDU at about four times its length. The zero-length test covers the
same bits in either layout and is unchanged.

--- a/rtl/bas_lane_rx.sv
+++ b/rtl/bas_lane_rx.sv
@@ -64,9 +64,11 @@
     MODE_DROP
   } mode_t;
 
-  // Delimiter CRC-8, x^8 + x^2 + x + 1 over f[0] first
+  // Delimiter CRC-8, the HT-SIG CRC: x^8 + x^2 + x + 1 over B0 to B15, B0
+  // first, returned as the delimiter carries it, c7 (sent first) in bit 0
   function automatic logic [7:0] delimiter_crc(input logic [15:0] field);
     logic [7:0] crc;
+    logic [7:0] sent;
     logic feedback;
     crc = 8'hFF;
     for (int i = 0; i < 16; i++) begin
@@ -76,7 +78,11 @@
         crc = crc ^ 8'h07;
       end
     end
-    return ~crc;
+    crc = ~crc;
+    for (int i = 0; i < 8; i++) begin
+      sent[i] = crc[7 - i];
+    end
+    return sent;
   endfunction
 
   // FCS register after one word, byte 0 first
@@ -282,7 +288,8 @@
   logic [31:0] fcs_start;
   logic ends_run;
 
-  assign b_length = b_data[15:2];
+  // MPDU Length: its two high-order bits in B2-B3, its low twelve in B4-B15
+  assign b_length = {b_data[3:2], b_data[15:4]};
   assign expect_delimiter = (mode == MODE_DELIMITER) || (mode == MODE_HUNT);
   assign in_mpdu = (mode == MODE_MPDU);
   assign mpdu_start = expect_delimiter && !b_short && b_delimiter_ok && !b_length_zero;
