Refuse a setup of a session that is still valid, guard the teardown, read
back the outcome and carry the revision in ID (release 3.0, 850 MHz
revision only).

A setup of a valid session used to rewrite the window row and clear the
bitmap while the map byte of the session's earlier (station, TID) pair still
pointed at it, so MPDUs of the old pair were acknowledged for the new one.
The command engine now reads the valid bit through the bank's frame read
port before it writes anything, the assembler takes only the reads that it asked for, the map skips the row write of a teardown
whose byte holds another session, SESSION_CMD reads back the refusal and ID
bits 15:8 carry revision 1. bas_bank is untouched, since its SRAM enable,
address and write-operand registers are shared by the command and the
update and changing them would replace most of each bank's logic.

diff -ru a/rtl/bas_ba_asm.sv b/rtl/bas_ba_asm.sv
--- a/rtl/bas_ba_asm.sv
+++ b/rtl/bas_ba_asm.sv
@@ -261,7 +261,8 @@
   logic land_wide;
   logic [255:0] land_bitmap;
 
-  assign land = rd_valid != '0;
+  // A read that was not ours (the command engine's setup check) is not taken
+  assign land = rd_valid != '0 && wait_valid;
 
   always_comb begin
     land_tid = '0;
diff -ru a/rtl/bas_cmd.sv b/rtl/bas_cmd.sv
--- a/rtl/bas_cmd.sv
+++ b/rtl/bas_cmd.sv
@@ -4,7 +4,9 @@
 // and its address and data are copied at that moment. Reads and SESSION_PARAM
 // writes finish at once, while a command raises cmd_pending and runs only when
 // no started PPDU is left, with SESSION_CMD driving the map and one bank
-// together. The result goes on x_rdata a cycle before x_ack rises, and x_ack
+// together. A setup first reads the session's window row through the bank's
+// frame read port and is refused, with nothing written, when the row is still
+// valid. The result goes on x_rdata a cycle before x_ack rises, and x_ack
 // falls once the request is seen low.
 
 module bas_cmd
@@ -40,6 +42,12 @@
   output logic [3:0] bank_cmd_tid,
   input  logic [BANKS-1:0] bank_cmd_done,
 
+  output logic [BANKS-1:0] check_req,
+  output logic check_busy,
+  input  logic [BANKS-1:0] check_grant,
+  input  logic [BANKS-1:0] check_valid,
+  input  logic [BANKS-1:0] check_row_valid,
+
   output logic [7:0] counter_addr,
   input  logic [31:0] counter_rdata,
 
@@ -54,7 +62,8 @@
     ST_RUN,
     ST_FINISH,
     ST_RESPOND,
-    ST_ACKED
+    ST_ACKED,
+    ST_CHECK
   } state_t;
 
   logic rst_local_n;
@@ -75,6 +84,9 @@
   logic [11:0] param_start;
   logic [7:0] param_size_m1;
   logic [31:0] read_value;
+  logic is_setup;
+  logic check_seen;
+  logic refused;
 
   always_ff @(posedge clk) begin
     rst_local_n <= rst_n;
@@ -110,6 +122,9 @@
     end
   end
 
+  assign is_setup = access_wdata[25:24] == OP_SETUP;
+  assign check_seen = (check_valid & bank_select) != '0;
+
   assign map_busy_next = map_cmd_valid && !map_cmd_done;
   assign bank_busy_next = bank_cmd_valid & ~bank_cmd_done;
 
@@ -123,6 +138,7 @@
       REG_AP_ADDR_HI: read_value = {16'd0, ap_addr[47:32]};
       REG_DURATION: read_value = {16'd0, duration};
       REG_SESSION_PARAM: read_value = {8'd0, param_size_m1, 4'd0, param_start};
+      REG_SESSION_CMD: read_value = {31'd0, refused};
       default: read_value = access_addr >= REG_NO_SESSION_UPDATES ? counter_rdata : 32'd0;
     endcase
   end
@@ -136,6 +152,9 @@
       cmd_pending <= 1'b0;
       map_cmd_valid <= 1'b0;
       bank_cmd_valid <= '0;
+      check_req <= '0;
+      check_busy <= 1'b0;
+      refused <= 1'b0;
     end else begin
       if (state != ST_IDLE && state != ST_ACKED) begin
         abandon <= abandon_next;
@@ -160,7 +179,12 @@
 
         ST_HOLD: begin
           if (!ppdu_active) begin
-            if (access_addr == REG_SESSION_CMD && session_op_valid) begin
+            if (access_addr == REG_SESSION_CMD && session_op_valid && is_setup) begin
+              check_req <= bank_select;
+              check_busy <= 1'b1;
+              state <= ST_CHECK;
+            end else if (access_addr == REG_SESSION_CMD && session_op_valid) begin
+              refused <= 1'b0;
               map_cmd_valid <= 1'b1;
               bank_cmd_valid <= bank_select;
               state <= ST_RUN;
@@ -170,6 +194,27 @@
             end
           end
         end
+
+        // The read request is held until the bank grants it, and the valid
+        // bit arrives with rd_valid a cycle later
+        ST_CHECK: begin
+          if ((check_req & check_grant) != '0) begin
+            check_req <= '0;
+          end
+          if (check_seen) begin
+            check_busy <= 1'b0;
+            if ((check_valid & bank_select & check_row_valid) != '0) begin
+              refused <= 1'b1;
+              cmd_pending <= 1'b0;
+              state <= ST_FINISH;
+            end else begin
+              refused <= 1'b0;
+              map_cmd_valid <= 1'b1;
+              bank_cmd_valid <= bank_select;
+              state <= ST_RUN;
+            end
+          end
+        end
 
         ST_RUN: begin
           map_cmd_valid <= map_busy_next;
diff -ru a/rtl/bas_map.sv b/rtl/bas_map.sv
--- a/rtl/bas_map.sv
+++ b/rtl/bas_map.sv
@@ -5,6 +5,8 @@
 // through a round-robin arbiter that loads the SRAM pins, and lookup_done
 // follows two cycles after the read. A command reads the row from copy A,
 // replaces one byte and writes the row into both copies while lookups wait.
+// A teardown writes the row only when the named byte holds the session being
+// torn down, or for session 255 when the owner register names the pair.
 // After reset we write 0xFF into every row of both copies before raising ready.
 
 module bas_map
@@ -62,6 +64,8 @@
   logic owner_match_cmd;
   logic [7:0] new_byte;
   logic [63:0] row_wdata;
+  logic [7:0] cmd_byte;
+  logic row_write;
 
   logic [1:0] sram_ce;
   logic [1:0] sram_we;
@@ -80,6 +84,10 @@
   assign owner_match_cmd = owner_valid && owner_station == cmd_station && owner_tid == cmd_tid;
   assign new_byte = cmd_set ? cmd_session : NO_SESSION;
 
+  // Teardown guard, on the row read for the merge
+  assign cmd_byte = sram_rdata[0][8*cmd_tid +: 8];
+  assign row_write = cmd_set || (cmd_session == NO_SESSION ? owner_match_cmd : cmd_byte == cmd_session);
+
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
       cmd_phase <= CMD_IDLE;
@@ -207,8 +215,8 @@
         we <= 1'b0;
         addr <= cmd_station;
       end else if (cmd_phase == CMD_MERGE) begin
-        ce <= 1'b1;
-        we <= 1'b1;
+        ce <= row_write;
+        we <= row_write;
         addr <= cmd_station;
       end else if (grant_valid) begin
         ce <= 1'b1;
diff -ru a/rtl/bas_pkg.sv b/rtl/bas_pkg.sv
--- a/rtl/bas_pkg.sv
+++ b/rtl/bas_pkg.sv
@@ -40,5 +40,6 @@
   localparam logic [1:0] OP_TEARDOWN = 2'd2;
 
   localparam logic [15:0] ID_MAGIC = 16'hBA5B;
+  localparam logic [7:0] ID_REVISION = 8'd1;
 
 endpackage
diff -ru a/rtl/bas_reg_port.sv b/rtl/bas_reg_port.sv
--- a/rtl/bas_reg_port.sv
+++ b/rtl/bas_reg_port.sv
@@ -103,7 +103,7 @@
 
   // STATUS and ID
   assign local_access = addr_pin == REG_STATUS || addr_pin == REG_ID;
-  assign local_value = addr_pin == REG_STATUS ? {31'd0, ready_sync} : {ID_MAGIC, 8'd0, 8'(LANES)};
+  assign local_value = addr_pin == REG_STATUS ? {31'd0, ready_sync} : {ID_MAGIC, ID_REVISION, 8'(LANES)};
 
   assign cross_start = state == PORT_IDLE && req_pin && !local_access && settled && !ack_sync;
 
diff -ru a/rtl/bosham_bas.sv b/rtl/bosham_bas.sv
--- a/rtl/bosham_bas.sv
+++ b/rtl/bosham_bas.sv
@@ -101,6 +101,11 @@
   logic [8*BANKS-1:0] bank_rd_size_m1;
   logic [4*BANKS-1:0] bank_rd_tid;
   logic [256*BANKS-1:0] bank_rd_bitmap;
+  logic [BANKS-1:0] asm_rd_req;
+  logic [6*BANKS-1:0] asm_rd_row;
+  logic [BANKS-1:0] check_req;
+  logic check_busy;
+  logic [BANKS-1:0] bank_row_valid;
 
   // Commands
   logic cmd_pending;
@@ -356,6 +361,8 @@
       .bmp_rdata(bmp_rdata)
     );
 
+    assign bank_row_valid[bank] = win_rdata[WIN_VALID_BIT];
+
     bas_sram_64x28 u_window (
       .clk(core_clk),
       .ce(win_ce),
@@ -375,6 +382,12 @@
     );
   end
 
+  // Frame read port, shared with the setup check of the command engine, which
+  // runs only while no PPDU is active. The assembler takes only the reads
+  // that it asked for, so the check's read never reaches it.
+  assign bank_rd_req = asm_rd_req | check_req;
+  assign bank_rd_row = check_busy ? {BANKS{bank_cmd_row}} : asm_rd_row;
+
   // Block-ack assembler
   bas_ba_asm #(
     .LANES(LANES)
@@ -392,8 +405,8 @@
     .lane_idle(lane_idle),
     .ap_addr(ap_addr),
     .duration(duration),
-    .rd_req(bank_rd_req),
-    .rd_row(bank_rd_row),
+    .rd_req(asm_rd_req),
+    .rd_row(asm_rd_row),
     .rd_grant(bank_rd_grant),
     .rd_valid(bank_rd_valid),
     .rd_start(bank_rd_start),
@@ -459,6 +472,11 @@
     .bank_cmd_size_m1(bank_cmd_size_m1),
     .bank_cmd_tid(bank_cmd_tid),
     .bank_cmd_done(bank_cmd_done),
+    .check_req(check_req),
+    .check_busy(check_busy),
+    .check_grant(bank_rd_grant),
+    .check_valid(bank_rd_valid),
+    .check_row_valid(bank_row_valid),
     .counter_addr(counter_addr),
     .counter_rdata(counter_rdata),
     .ap_addr(ap_addr),
