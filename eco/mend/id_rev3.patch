ID bits 15:8 read revision 3: revision 1 with standard delimiters
(release 3.2). Applied after the patches of eco/feco and rtl.patch.

--- a/rtl/bas_pkg.sv
+++ b/rtl/bas_pkg.sv
@@ -40,6 +40,6 @@
   localparam logic [1:0] OP_TEARDOWN = 2'd2;
 
   localparam logic [15:0] ID_MAGIC = 16'hBA5B;
-  localparam logic [7:0] ID_REVISION = 8'd1;
+  localparam logic [7:0] ID_REVISION = 8'd3;
 
 endpackage
