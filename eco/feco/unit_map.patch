Station/TID map unit bench of release 3.0: a teardown writes the row only
when the named byte holds the session, or for session 255 when the owner
names the pair. Beyond ID values, which this bench does not read, the bench
changes as follows.

The reference map clears a byte at a teardown only under that rule, and any
teardown of the owner's pair still clears the owner. The released teardown
of session 0 on station 77 TID 3 now leaves that byte (session 53) alone, and
a teardown naming 53 follows, so the clearing is still checked. New directed
commands cover a teardown of 255 naming another pair, one naming the owner
while the owner's byte holds another session, and a teardown of another
session naming the owner's pair. Half of the random teardowns name the
session that the byte holds.

diff -ru a/tests/unit/bas_map_tb.sv b/tests/unit/bas_map_tb.sv
--- a/tests/unit/bas_map_tb.sv
+++ b/tests/unit/bas_map_tb.sv
@@ -114,8 +114,15 @@
     owner_valid = 1'b0;
   endfunction
 
+  // A teardown clears the byte only when it holds the session, or for session
+  // 255 when the owner names the pair; any teardown of the owner's pair clears
+  // the owner
   function automatic void model_command(bit set, logic [7:0] station, logic [2:0] tid, logic [7:0] session);
-    model[station][tid] = set ? session : 8'hFF;
+    bit owner_named;
+    owner_named = owner_valid && owner_station == station && owner_tid == tid;
+    if (set || (session == 8'hFF ? owner_named : model[station][tid] == session)) begin
+      model[station][tid] = set ? session : 8'hFF;
+    end
     if (set && session == 8'hFF) begin
       owner_valid = 1'b1;
       owner_station = station;
@@ -139,6 +146,10 @@
     check(u_map_b.u_ram.mem[station] === model_row(station), $sformatf("copy B row %0d", station));
   endfunction
 
+  function automatic logic [7:0] stored_byte(logic [7:0] station, int tid);
+    return u_map_a.u_ram.mem[station][8*tid +: 8];
+  endfunction
+
   // Lane agents: 0 idle, 1 random lookups, 2 one burst of lookups
   int lane_mode = 0;
   bit focus_only = 1'b0;
@@ -320,6 +331,10 @@
     traffic(100);
     command(1'b0, 8'd77, 3'd3, 8'd0, cycles);
     check_rows(8'd77);
+    check(stored_byte(77, 3) === 8'd53, "teardown naming another session cleared the byte");
+    command(1'b0, 8'd77, 3'd3, 8'd53, cycles);
+    check_rows(8'd77);
+    check(stored_byte(77, 3) === 8'hFF, "teardown of the byte's own session kept it");
     command(1'b1, 8'd77, 3'd5, 8'd200, cycles);
     check_rows(8'd77);
     check_rows(8'd78);
@@ -338,12 +353,47 @@
     traffic(100);
     check(!dut.owner_valid, "owner kept after its clear");
 
-    // Random commands between bursts of lookups
+    // Session 255 guarded by its owner: a teardown of 255 naming another pair
+    // keeps that pair's byte and the owner, one naming the owner clears the
+    // owner and the byte, even when the byte holds another session
+    command(1'b1, 8'd82, 3'd1, 8'hFF, cycles);
+    command(1'b1, 8'd82, 3'd4, 8'd33, cycles);
+    command(1'b0, 8'd82, 3'd4, 8'hFF, cycles);
+    check_rows(8'd82);
+    check(stored_byte(82, 4) === 8'd33 && dut.owner_valid, "teardown of 255 naming another pair");
+    traffic(100);
+    command(1'b1, 8'd82, 3'd1, 8'd34, cycles);
+    traffic(100);
+    command(1'b0, 8'd82, 3'd1, 8'hFF, cycles);
+    check_rows(8'd82);
+    check(stored_byte(82, 1) === 8'hFF && !dut.owner_valid, "teardown of 255 naming its owner");
+    traffic(100);
+
+    // A teardown of another session naming the owner's pair clears the owner
+    // but not the pair's byte
+    command(1'b1, 8'd83, 3'd0, 8'hFF, cycles);
+    command(1'b1, 8'd83, 3'd0, 8'd35, cycles);
+    traffic(100);
+    command(1'b0, 8'd83, 3'd0, 8'd36, cycles);
+    check_rows(8'd83);
+    check(stored_byte(83, 0) === 8'd35 && !dut.owner_valid, "teardown of another session naming the owner's pair");
+    traffic(100);
+
+    // Random commands between bursts of lookups. Half the teardowns name the
+    // session that the byte holds.
     for (int i = 0; i < 300; i++) begin
       logic [7:0] station;
+      logic [2:0] tid;
+      logic [7:0] session;
+      bit set;
       station = focus[$urandom_range(FOCUS - 1)];
-      command(1'($urandom_range(2) != 0), station, 3'($urandom),
-              $urandom_range(9) == 0 ? 8'hFF : 8'($urandom), cycles);
+      tid = 3'($urandom);
+      set = $urandom_range(2) != 0;
+      session = $urandom_range(9) == 0 ? 8'hFF : 8'($urandom);
+      if (!set && $urandom_range(1) == 0) begin
+        session = model[station][tid];
+      end
+      command(set, station, tid, session, cycles);
       check(cycles == 3, $sformatf("command took %0d cycles", cycles));
       check_rows(station);
       traffic(12);
