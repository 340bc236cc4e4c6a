Command engine unit bench of revision 3: ID reads revision 3 in bits 15:8.
Applied after eco/feco/unit_cmd.patch, whose setup check revision 3 keeps.

diff -ru a/tests/unit/bas_cmd_tb.sv b/tests/unit/bas_cmd_tb.sv
--- a/tests/unit/bas_cmd_tb.sv
+++ b/tests/unit/bas_cmd_tb.sv
@@ -7,7 +7,7 @@
   import bas_pkg::*;
 
   localparam int LANES = 8;
-  localparam logic [31:0] ID_VALUE = {ID_MAGIC, 8'd1, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {ID_MAGIC, 8'd3, 8'(LANES)};
 
   // reg_clk near 5 ns, each half period drawn anew so the phase wanders
   logic core_clk = 1'b0;
