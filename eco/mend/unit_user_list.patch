User list unit bench of release 3.2: the PSDUs of its lanes carry delimiters
as IEEE Std 802.11-2020 defines them (9.7.1, A-MPDU format), with c7 of the
CRC in bit 0 of byte 2 and the MPDU Length split into B2-B3 (high) and
B4-B15 (low). The EOF padding word follows from the CRC.

diff -ru a/tests/unit/bas_user_list_tb.sv b/tests/unit/bas_user_list_tb.sv
--- a/tests/unit/bas_user_list_tb.sv
+++ b/tests/unit/bas_user_list_tb.sv
@@ -178,8 +178,10 @@
   endfunction
 
   // Frame builders
+  // HT-SIG CRC of the delimiter, c7 (sent first) in bit 0
   function automatic logic [7:0] delimiter_crc(input logic [15:0] field);
     logic [7:0] c;
+    logic [7:0] sent;
     logic feedback;
     c = 8'hFF;
     for (int i = 0; i < 16; i++) begin
@@ -189,7 +191,11 @@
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
 
   function automatic logic [31:0] fcs_register(ref logic [7:0] bytes[$]);
@@ -208,6 +214,7 @@
     logic [7:0] mpdu [$];
     logic [31:0] fcs;
     logic [15:0] field;
+    logic [13:0] length;
     mpdu.push_back(8'h88);
     mpdu.push_back(8'h01);
     mpdu.push_back(8'h00);
@@ -232,7 +239,9 @@
     for (int i = 0; i < 4; i++) begin
       mpdu.push_back(fcs[8*i +: 8]);
     end
-    field = {14'(mpdu.size()), 2'b00};
+    // MPDU Length: B2-B3 high, B4-B15 low
+    length = 14'(mpdu.size());
+    field = {length[11:0], length[13:12], 2'b00};
     psdu.push_back(field[7:0]);
     psdu.push_back(field[15:8]);
     psdu.push_back(delimiter_crc(field));
