Reference model of revision 2 (release 3.2 on the 1.x RTL): ID reads
revision 2 in bits 15:8.

The new revision field, 2 by default, only sets those bits, so that the
bench can expect the released block with revision 0. Applied after
model.patch to the frozen model.

diff -ru a/model/bas_ref_model.sv b/model/bas_ref_model.sv
--- a/model/bas_ref_model.sv
+++ b/model/bas_ref_model.sv
@@ -480,8 +480,12 @@
     logic [31:0] ppdus;
     logic [31:0] frames_sent;
 
+    // ID bits 15:8, where 0 stands for the released block
+    int revision;
+
     function new(int lane_count);
       lanes = lane_count;
+      revision = 2;
       reset();
     endfunction
 
@@ -593,7 +597,7 @@
       end
       case (addr)
         8'h00: return 32'h1;
-        8'h01: return {16'hBA5B, 8'h00, 8'(lanes)};
+        8'h01: return {16'hBA5B, 8'(revision), 8'(lanes)};
         8'h04: return ap_addr_lo;
         8'h05: return {16'h0, ap_addr_hi};
         8'h06: return {16'h0, duration};
