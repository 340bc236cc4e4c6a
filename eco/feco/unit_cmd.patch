Command engine unit bench of release 3.0: bas_cmd checks a setup through the
bank's frame read port and is refused when the window row is valid. Beyond
the ID value (revision 1) the bench changes as follows.

The new ports are answered by a responder that grants check_req in random
read slots, returns check_valid a cycle after the grant with the valid bit of
the window row named by bank_cmd_row, and drives noise on check_row_valid in
every other cycle. The valid bits follow the bank commands that completed
since the last core reset. New monitors check that only a setup is checked,
between PPDUs, through its own bank, with check_busy high, that check_req is
held until its grant and dropped after it, that a setup runs only after a
check that found its row free and a teardown never is checked, that a
refused setup runs nothing and is still acknowledged, and that SESSION_CMD
reads the outcome of the last setup or teardown (check_req and check_busy are
also checked low in reset). A directed sequence refuses a setup, reads back
1 across other commands, and reads 0 after a teardown and an accepted setup.
Reset injection gains a "setup checked" phase, and half of the random session
commands name sessions 0 to 15, so that setups meet valid rows.

diff -ru a/tests/unit/bas_cmd_tb.sv b/tests/unit/bas_cmd_tb.sv
--- a/tests/unit/bas_cmd_tb.sv
+++ b/tests/unit/bas_cmd_tb.sv
@@ -7,7 +7,7 @@
   import bas_pkg::*;
 
   localparam int LANES = 8;
-  localparam logic [31:0] ID_VALUE = {ID_MAGIC, 8'd0, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {ID_MAGIC, 8'd1, 8'(LANES)};
 
   // reg_clk near 5 ns, each half period drawn anew so the phase wanders
   logic core_clk = 1'b0;
@@ -79,6 +79,11 @@
   logic [7:0] bank_cmd_size_m1;
   logic [3:0] bank_cmd_tid;
   logic [BANKS-1:0] bank_cmd_done;
+  logic [BANKS-1:0] check_req;
+  logic check_busy;
+  logic [BANKS-1:0] check_grant;
+  logic [BANKS-1:0] check_valid;
+  logic [BANKS-1:0] check_row_valid;
   logic [7:0] counter_addr;
   logic [31:0] counter_rdata;
   logic [47:0] ap_addr;
@@ -131,6 +136,11 @@
     .bank_cmd_size_m1(bank_cmd_size_m1),
     .bank_cmd_tid(bank_cmd_tid),
     .bank_cmd_done(bank_cmd_done),
+    .check_req(check_req),
+    .check_busy(check_busy),
+    .check_grant(check_grant),
+    .check_valid(check_valid),
+    .check_row_valid(check_row_valid),
     .counter_addr(counter_addr),
     .counter_rdata(counter_rdata),
     .ap_addr(ap_addr),
@@ -220,6 +230,45 @@
     end
   end
 
+  // Frame read port of each bank for the setup check: a request is granted in a
+  // random read slot, and the window row's valid bit comes with check_valid a
+  // cycle later. Outside that cycle check_row_valid carries noise. The valid
+  // bits follow the bank commands that completed since the last core reset.
+  bit row_valid [256];
+  logic [BANKS-1:0] read_slot;
+  logic [5:0] granted_row [BANKS];
+  logic [BANKS-1:0] row_noise;
+
+  assign check_grant = check_req & read_slot;
+
+  always_comb begin
+    for (int bank = 0; bank < BANKS; bank++) begin
+      check_row_valid[bank] = check_valid[bank] ? row_valid[{bank[1:0], granted_row[bank]}] : row_noise[bank];
+    end
+  end
+
+  always @(posedge core_clk) begin
+    row_noise <= BANKS'($urandom);
+    if (!model_rst_n) begin
+      read_slot <= '0;
+      check_valid <= '0;
+      foreach (row_valid[session]) begin
+        row_valid[session] = 1'b0;
+      end
+    end else begin
+      for (int bank = 0; bank < BANKS; bank++) begin
+        read_slot[bank] <= $urandom_range(2) == 0;
+        if (check_grant[bank]) begin
+          granted_row[bank] <= bank_cmd_row;
+        end
+        if (bank_cmd_done[bank]) begin
+          row_valid[{bank[1:0], bank_cmd_row}] = bank_cmd_setup;
+        end
+      end
+      check_valid <= check_grant;
+    end
+  end
+
   // Counter read port, registered
   always @(posedge core_clk) begin
     counter_rdata <= counter_value(counter_addr);
@@ -261,8 +310,13 @@
     end
   end
 
-  // Session commands run since the last core reset, by (station, TID, session)
+  // Session commands run since the last core reset, by (station, TID, session),
+  // and setups refused by the check
   int runs [int];
+  bit refusals [int];
+  int check_answer = -1;
+  int refused_setups = 0;
+  logic outcome = 1'b0;
   int core_epoch = 0;
   logic [11:0] param_start = '0;
   logic [7:0] param_size_m1 = '0;
@@ -279,6 +333,10 @@
   logic pending_last;
   logic x_ack_last;
   logic [31:0] x_rdata_last;
+  logic [BANKS-1:0] check_req_last;
+  logic check_busy_last;
+  logic [BANKS-1:0] check_grant_last;
+  logic [BANKS-1:0] check_valid_last;
   int core_reset_age = 0;
   int core_reset_held = 0;
 
@@ -287,16 +345,62 @@
       core_reset_age <= 0;
       core_reset_held <= core_reset_held + 1;
       runs.delete();
+      refusals.delete();
+      check_answer = -1;
+      outcome = 1'b0;
     end else begin
       core_reset_age <= core_reset_age + 1;
       core_reset_held <= 0;
     end
 
     if (core_rst_n && core_reset_age > 2) begin
+      if (cmd_pending && !pending_last) begin
+        check_answer = -1;
+      end
+
+      // Only a setup is checked, between PPDUs, through its own bank's read port,
+      // and the request is held until granted
+      if (check_req != '0 && check_req_last == '0) begin
+        check(!ppdu_live && cmd_pending, "setup check while a PPDU is live or with no command pending");
+        check(check_req == BANKS'(1) << map_cmd_session[7:6], "check request of another bank");
+        check(map_cmd_set && bank_cmd_tid[3] == 1'b0 && !map_cmd_valid && bank_cmd_valid == '0,
+              "check request for a command that is not a setup");
+        check(check_busy, "check request without check_busy");
+      end
+      if (check_req_last != '0) begin
+        check(check_req == ((check_grant_last != '0) ? '0 : check_req_last), "check request not held until its grant");
+      end
+      if (check_busy) begin
+        check(!ppdu_live, "setup check while a PPDU is live");
+      end
+      if (check_busy_last && !check_busy) begin
+        check(check_valid_last != '0, "check_busy dropped before the valid bit came");
+      end
+
+      // The answer decides the setup: a valid row refuses it
+      if (check_valid != '0) begin
+        int key;
+        key = int'({map_cmd_set, map_cmd_tid, map_cmd_station, map_cmd_session});
+        check_answer = (check_valid & check_row_valid) != '0;
+        if (check_answer == 1) begin
+          refusals[key] = 1'b1;
+          outcome = 1'b1;
+          refused_setups++;
+        end else begin
+          refusals.delete(key);
+        end
+      end
+
       // A session command starts only between PPDUs, with the fields of its request
       if (map_cmd_valid && !map_valid_last) begin
         int key;
         key = int'({map_cmd_set, map_cmd_tid, map_cmd_station, map_cmd_session});
+        if (map_cmd_set) begin
+          check(check_answer == 0, $sformatf("setup %h ran without a check that found its row free", key));
+        end else begin
+          check(check_answer == -1, $sformatf("teardown %h was checked", key));
+        end
+        outcome = 1'b0;
         check(!ppdu_live, "session command while a PPDU is live");
         check(cmd_pending, "session command without cmd_pending");
         check(bank_cmd_valid == BANKS'(1) << map_cmd_session[7:6], "bank select");
@@ -338,8 +442,8 @@
     end
 
     if (core_reset_held >= 2) begin
-      check(!x_ack && !cmd_pending && !core_ready && !map_cmd_valid && bank_cmd_valid == '0,
-            "core outputs during reset");
+      check(!x_ack && !cmd_pending && !core_ready && !map_cmd_valid && bank_cmd_valid == '0 && check_req == '0 &&
+            !check_busy, "core outputs during reset");
     end
 
     map_valid_last <= map_cmd_valid;
@@ -350,6 +454,10 @@
     pending_last <= cmd_pending;
     x_ack_last <= x_ack;
     x_rdata_last <= x_rdata;
+    check_req_last <= check_req;
+    check_busy_last <= check_busy;
+    check_grant_last <= check_grant;
+    check_valid_last <= check_valid;
   end
 
   // Port-side monitors
@@ -433,6 +541,10 @@
       wdata[15:8] = 8'(requests);
       wdata[19:16] = 4'(requests / 256) ^ ($urandom_range(9) == 0 ? 4'h8 : 4'h0);
       wdata[25:24] = $urandom_range(9) == 0 ? 2'($urandom) : ($urandom_range(1) == 0 ? OP_SETUP : OP_TEARDOWN);
+      // A few sessions often, so that setups meet valid rows
+      if ($urandom_range(1) == 0) begin
+        wdata[7:0] = 8'($urandom_range(15));
+      end
     end else begin
       write = 1'b1;
       addr = 8'($urandom);
@@ -460,6 +572,7 @@
               check(rdata == {8'd0, param_size_m1, 4'd0, param_start}, "SESSION_PARAM read");
             end
           end
+          REG_SESSION_CMD: check(rdata == {31'd0, outcome}, $sformatf("SESSION_CMD reads %h", rdata));
           default: begin
             check(rdata == (addr >= 8'h20 ? counter_value(addr) : 32'd0),
                   $sformatf("read 0x%02h gave %h", addr, rdata));
@@ -478,7 +591,9 @@
         end
         REG_SESSION_CMD: begin
           if (!loose) begin
-            if ((wdata[25:24] == OP_SETUP || wdata[25:24] == OP_TEARDOWN) && !wdata[19]) begin
+            if (wdata[25:24] == OP_SETUP && !wdata[19] && refusals.exists(session_key(wdata))) begin
+              check(!runs.exists(session_key(wdata)), $sformatf("refused setup %h ran", wdata));
+            end else if ((wdata[25:24] == OP_SETUP || wdata[25:24] == OP_TEARDOWN) && !wdata[19]) begin
               check(runs.exists(session_key(wdata)) && runs[session_key(wdata)] == 1,
                     $sformatf("session command %h acknowledged without running once", wdata));
             end else begin
@@ -589,12 +704,13 @@
       3: return map_cmd_valid;
       4: return x_ack && !reg_ack;
       5: return reg_ack;
-      default: return !x_req && x_ack;
+      6: return !x_req && x_ack;
+      default: return check_busy;
     endcase
   endfunction
 
-  string phase_names [7] = '{"host request", "x_req up", "command pending", "command running",
-                             "x_ack up", "reg_ack up", "closing"};
+  string phase_names [8] = '{"host request", "x_req up", "command pending", "command running",
+                             "x_ack up", "reg_ack up", "closing", "setup checked"};
 
   task automatic inject(bit core_side, int phase);
     realtime started;
@@ -673,6 +789,31 @@
     directed(1'b1, REG_SESSION_CMD, {6'd0, OP_TEARDOWN, 4'd0, 4'd3, 8'd200, 8'd255});
     directed(1'b0, REG_SESSION_CMD, '0);
     check(directed_rdata == 32'd0, "SESSION_CMD reads 0");
+
+    // A setup of a valid session is refused with nothing written, and SESSION_CMD
+    // reads 1 until the next setup or teardown runs
+    directed(1'b1, REG_SESSION_CMD, {6'd0, OP_SETUP, 4'd0, 4'd2, 8'd201, 8'd17});
+    check(runs.exists(session_key({6'd0, OP_SETUP, 4'd0, 4'd2, 8'd201, 8'd17})), "setup of free session 17 ran");
+    directed(1'b1, REG_SESSION_CMD, {6'd0, OP_SETUP, 4'd0, 4'd3, 8'd202, 8'd17});
+    check(!runs.exists(session_key({6'd0, OP_SETUP, 4'd0, 4'd3, 8'd202, 8'd17})), "setup of valid session 17 ran");
+    directed(1'b0, REG_SESSION_CMD, '0);
+    check(directed_rdata == 32'd1, "SESSION_CMD after a refused setup");
+    directed(1'b1, REG_DURATION, 32'd0);
+    directed(1'b1, REG_SESSION_CMD, {6'd0, 2'd3, 4'd0, 4'd3, 8'd202, 8'd17});
+    directed(1'b1, REG_SESSION_CMD, {6'd0, OP_SETUP, 4'd0, 4'd11, 8'd202, 8'd17});
+    directed(1'b0, REG_SESSION_CMD, '0);
+    check(directed_rdata == 32'd1, "SESSION_CMD after other commands");
+    directed(1'b1, REG_SESSION_CMD, {6'd0, OP_TEARDOWN, 4'd0, 4'd2, 8'd201, 8'd17});
+    directed(1'b0, REG_SESSION_CMD, '0);
+    check(directed_rdata == 32'd0, "SESSION_CMD after a teardown");
+    directed(1'b1, REG_SESSION_CMD, {6'd0, OP_SETUP, 4'd0, 4'd3, 8'd202, 8'd17});
+    check(runs.exists(session_key({6'd0, OP_SETUP, 4'd0, 4'd3, 8'd202, 8'd17})), "setup of session 17 after its teardown");
+    directed(1'b1, REG_SESSION_CMD, {6'd0, OP_SETUP, 4'd0, 4'd4, 8'd203, 8'd17});
+    directed(1'b0, REG_SESSION_CMD, '0);
+    check(directed_rdata == 32'd1, "SESSION_CMD after a second refused setup");
+    directed(1'b1, REG_SESSION_CMD, {6'd0, OP_SETUP, 4'd0, 4'd4, 8'd203, 8'd18});
+    directed(1'b0, REG_SESSION_CMD, '0);
+    check(directed_rdata == 32'd0, "SESSION_CMD after an accepted setup");
     directed(1'b0, 8'h03, '0);
     check(directed_rdata == 32'd0, "unmapped read");
     directed(1'b0, 8'h61, '0);
@@ -684,7 +825,7 @@
 
     // Each reset alone in each phase, sometimes with an access in the first cycle after it
     for (int round = 0; round < 5; round++) begin
-      for (int phase = 0; phase < 7; phase++) begin
+      for (int phase = 0; phase < 8; phase++) begin
         if (PORT_RESETS) begin
           inject(1'b0, phase);
         end
@@ -702,8 +843,8 @@
     directed(1'b0, REG_STATUS, '0);
     check(directed_rdata == 32'd1, "STATUS after the resets");
 
-    $display("bas_reg_port and bas_cmd, core_clk %0.4f ns: %0d accesses, %0d PPDUs, %0d core resets",
-             CORE_PERIOD, accesses, ppdus, core_epoch);
+    $display("bas_reg_port and bas_cmd, core_clk %0.4f ns: %0d accesses, %0d PPDUs, %0d core resets, %0d setups refused",
+             CORE_PERIOD, accesses, ppdus, core_epoch, refused_setups);
     $display("%0d passed, %0d failed", passed, failed);
     $finish;
   end
