ID bits 15:8 read revision 2: the 1.x revisions and D1 with standard
delimiters (release 3.2). Applied after rtl.patch to the frozen RTL only.

--- a/rtl/bas_pkg.sv
+++ b/rtl/bas_pkg.sv
@@ -40,5 +40,6 @@
   localparam logic [1:0] OP_TEARDOWN = 2'd2;
 
   localparam logic [15:0] ID_MAGIC = 16'hBA5B;
+  localparam logic [7:0] ID_REVISION = 8'd2;
 
 endpackage
--- a/rtl/bas_reg_port.sv
+++ b/rtl/bas_reg_port.sv
@@ -103,7 +103,7 @@
 
   // STATUS and ID
   assign local_access = addr_pin == REG_STATUS || addr_pin == REG_ID;
-  assign local_value = addr_pin == REG_STATUS ? {31'd0, ready_sync} : {ID_MAGIC, 8'd0, 8'(LANES)};
+  assign local_value = addr_pin == REG_STATUS ? {31'd0, ready_sync} : {ID_MAGIC, ID_REVISION, 8'(LANES)};
 
   assign cross_start = state == PORT_IDLE && req_pin && !local_access && settled && !ack_sync;
 
