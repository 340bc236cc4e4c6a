Four-state reset bench of revision 2: ID reads revision 2 in bits 15:8.
Nothing else changes, since no delimiter reaches the lanes in this bench.

diff -ru a/tests/xprop/xprop_reset_tb.sv b/tests/xprop/xprop_reset_tb.sv
--- a/tests/xprop/xprop_reset_tb.sv
+++ b/tests/xprop/xprop_reset_tb.sv
@@ -14,7 +14,7 @@
 
   localparam logic [7:0] STATUS = 8'h00;
   localparam logic [7:0] ID = 8'h01;
-  localparam logic [31:0] ID_VALUE = {16'hBA5B, 8'h00, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'hBA5B, 8'h02, 8'(LANES)};
 
   logic core_clk = 1'b0;
   logic reg_clk = 1'b0;
