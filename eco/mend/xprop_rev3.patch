Four-state reset bench of revision 3: ID reads revision 3 in bits 15:8.
Applied after eco/feco/xprop.patch.

diff -ru a/tests/xprop/xprop_reset_tb.sv b/tests/xprop/xprop_reset_tb.sv
--- a/tests/xprop/xprop_reset_tb.sv
+++ b/tests/xprop/xprop_reset_tb.sv
@@ -14,7 +14,7 @@
 
   localparam logic [7:0] STATUS = 8'h00;
   localparam logic [7:0] ID = 8'h01;
-  localparam logic [31:0] ID_VALUE = {16'hBA5B, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'hBA5B, 8'h03, 8'(LANES)};
 
   logic core_clk = 1'b0;
   logic reg_clk = 1'b0;
