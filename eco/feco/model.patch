Refuse a setup of a valid session, guard the teardown, read the outcome
back in SESSION_CMD and report revision 1 in ID, as the patched block does
(release 3.0, 850 MHz revision only).

A SESSION_CMD setup of a session whose valid bit is set now changes nothing
and sets the read-back bit, and a teardown clears the map byte only when it
holds the session, or for session 255 when the owner names the pair. Session
255 keeps its pair in an owner register, as in the block, so that a byte of
another session on the owner's pair wins the lookup and is cleared by a
teardown of 255 naming that pair. The new revision field, 1 by default, lets
the bench expect the released block instead: revision 0 accepts every setup,
clears the byte at every teardown, reads SESSION_CMD as 0 and has 0 in ID
bits 15:8. setup() stays unchecked for direct callers.

diff -ru a/model/bas_ref_model.sv b/model/bas_ref_model.sv
--- a/model/bas_ref_model.sv
+++ b/model/bas_ref_model.sv
@@ -7,6 +7,7 @@
   localparam int STATIONS = 256;
   localparam int TIDS = 8;
   localparam int NONE = -1;
+  localparam int OWNED_SESSION = 255;
 
   localparam logic [7:0] DELIMITER_SIGNATURE = 8'h4E;
   localparam logic [31:0] FCS_RESIDUE = 32'hDEBB20E3;
@@ -451,6 +452,17 @@
     bitmap_t bitmap[SESSIONS];
     int map[STATIONS][TIDS];
 
+    // Session 255 has no map byte of its own (0xFF means none), so its pair is
+    // kept in an owner register, and a byte of another session wins the lookup
+    bit owner_valid;
+    int owner_station;
+    int owner_tid;
+
+    // Revision 1 refuses a setup of a valid session, guards the teardown and
+    // reads the outcome back in SESSION_CMD; revision 0 is the released block
+    int revision;
+    bit refused;
+
     // Registers
     logic [31:0] ap_addr_lo;
     logic [15:0] ap_addr_hi;
@@ -469,6 +481,7 @@
 
     function new(int lane_count);
       lanes = lane_count;
+      revision = 1;
       reset();
     endfunction
 
@@ -485,6 +498,10 @@
           map[station][tid] = NONE;
         end
       end
+      owner_valid = 0;
+      owner_station = 0;
+      owner_tid = 0;
+      refused = 0;
       ap_addr_lo = '0;
       ap_addr_hi = '0;
       duration = '0;
@@ -503,7 +520,14 @@
 
     // Sessions
     function void setup(int session, int station, int tid, logic [31:0] param);
-      map[station][tid] = session;
+      if (session == OWNED_SESSION) begin
+        map[station][tid] = NONE;
+        owner_valid = 1;
+        owner_station = station;
+        owner_tid = tid;
+      end else begin
+        map[station][tid] = session;
+      end
       valid[session] = 1;
       win_start[session] = param[11:0];
       win_size[session] = int'(param[23:16]) + 1;
@@ -511,8 +535,20 @@
       bitmap[session] = '0;
     endfunction
 
+    // The byte is cleared only when it holds the session, or for session 255
+    // when the owner names the pair. Any teardown of the owner's pair clears
+    // the owner, as in the released block.
     function void teardown(int session, int station, int tid);
-      map[station][tid] = NONE;
+      bit owner_named;
+      bit holds;
+      owner_named = owner_valid && owner_station == station && owner_tid == tid;
+      holds = session == OWNED_SESSION ? owner_named : map[station][tid] == session;
+      if (revision == 0 || holds) begin
+        map[station][tid] = NONE;
+      end
+      if (owner_named) begin
+        owner_valid = 0;
+      end
       valid[session] = 0;
     endfunction
 
@@ -520,7 +556,13 @@
       if (tid >= TIDS) begin
         return NONE;
       end
-      return map[station][tid];
+      if (map[station][tid] != NONE) begin
+        return map[station][tid];
+      end
+      if (owner_valid && owner_station == station && owner_tid == tid) begin
+        return OWNED_SESSION;
+      end
+      return NONE;
     endfunction
 
     // Returns 1 for an update behind the window
@@ -558,8 +600,12 @@
         8'h08: session_param = data & 32'h00FF0FFF;
         8'h09: begin
           if (data[25:24] == 2'd1 && data[19:16] < 4'd8) begin
-            setup(int'(data[7:0]), int'(data[15:8]), int'(data[19:16]), session_param);
+            refused = revision != 0 && valid[int'(data[7:0])];
+            if (!refused) begin
+              setup(int'(data[7:0]), int'(data[15:8]), int'(data[19:16]), session_param);
+            end
           end else if (data[25:24] == 2'd2 && data[19:16] < 4'd8) begin
+            refused = 0;
             teardown(int'(data[7:0]), int'(data[15:8]), int'(data[19:16]));
           end
         end
@@ -580,11 +626,12 @@
       end
       case (addr)
         8'h00: return 32'h1;
-        8'h01: return {16'hBA5B, 8'h00, 8'(lanes)};
+        8'h01: return {16'hBA5B, 8'(revision), 8'(lanes)};
         8'h04: return ap_addr_lo;
         8'h05: return {16'h0, ap_addr_hi};
         8'h06: return {16'h0, duration};
         8'h08: return session_param;
+        8'h09: return {31'h0, refused};
         8'h20: return no_session_updates;
         8'h21: return behind_window_updates;
         8'h22: return ppdus;
