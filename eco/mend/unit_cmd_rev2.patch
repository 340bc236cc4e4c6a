Command engine unit bench of revision 2: ID reads revision 2 in bits 15:8.
The command engine is otherwise that of the 1.x revisions.

diff -ru a/tests/unit/bas_cmd_tb.sv b/tests/unit/bas_cmd_tb.sv
--- a/tests/unit/bas_cmd_tb.sv
+++ b/tests/unit/bas_cmd_tb.sv
@@ -7,7 +7,7 @@
   import bas_pkg::*;
 
   localparam int LANES = 8;
-  localparam logic [31:0] ID_VALUE = {ID_MAGIC, 8'd0, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {ID_MAGIC, 8'd2, 8'(LANES)};
 
   // reg_clk near 5 ns, each half period drawn anew so the phase wanders
   logic core_clk = 1'b0;
