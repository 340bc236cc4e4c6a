Testbench of release 3.0 (850 MHz revision only): a setup of a valid session
is refused, the teardown is guarded, SESSION_CMD reads back the outcome and
ID carries revision 1.

ID is expected with revision 1, or with the released values when the run is
given +revision=0, which also sets the model to the released SESSION_CMD
behaviour. Every frame is now checked against the sequence numbers that its
entries' stations actually sent on each TID, whatever the model expects, so
that a stale map byte shared by the model and the block is still caught. The
stale setup case (a setup over a valid session with no teardown first, then
MPDUs of the earlier pair) runs alone with +test=stale_setup and in the
sessions run; on the released RTL with +revision=0 it fails on that check.
The sessions run adds the read-back and the revision, guarded teardowns and
session 255's owner. The core_reset and reg_reset runs add a reset of their
domain at each cycle of a setup check, with an access right after it, and
read SESSION_CMD after the resets. The pending-command races of the commands
run tear session 5 down first, with sessions 6 and 7 standing in for it on
its pair, so that the racing setup is accepted.

diff -ru a/tb/bosham_bas_tb.sv b/tb/bosham_bas_tb.sv
--- a/tb/bosham_bas_tb.sv
+++ b/tb/bosham_bas_tb.sv
@@ -10,6 +10,7 @@
   localparam int LATENCY_BOUND = 64;
   localparam int CLEAR_CYCLES = 256;
   localparam int MAX_ERRORS = 30;
+  localparam int CHECK_OFFSETS = 10;
 
   localparam logic [7:0] REG_STATUS = 8'h00;
   localparam logic [7:0] REG_ID = 8'h01;
@@ -219,6 +220,7 @@
   prng random;
   string test_name = "workload";
   int seed = 1;
+  int revision = 1;
   real core_period_ns = 1.2195;
   int errors = 0;
   int cycle = 0;
@@ -290,6 +292,10 @@
 
   // Reporting
 
+  function automatic logic [31:0] id_value();
+    return {16'hBA5B, 8'(revision), 8'(LANES)};
+  endfunction
+
   function automatic void fail(string message);
     errors++;
     $display("BENCH FAIL [cycle %0d, %0t] %s", cycle, $realtime, message);
@@ -569,6 +575,10 @@
     model.write_register(op.addr, op.wdata);
     model.session_param = saved;
     op.resolved = 1;
+    if (op.addr == REG_SESSION_CMD && op.wdata[25:24] == 2'd1 && op.wdata[19:16] < 4'd8 && model.refused) begin
+      $display("setup of session %0d on station %0d TID %0d refused, the session is still valid", op.wdata[7:0],
+               op.wdata[15:8], op.wdata[19:16]);
+    end
   endfunction
 
   // A command runs in the gap between the frame of the last started PPDU and the
@@ -756,6 +766,65 @@
     end
   endfunction
 
+  // Every sequence number that a frame acknowledges must have come from the
+  // entry's own station and TID. This holds whatever the model says, so it
+  // also catches a stale map byte that the model shares with the block. The
+  // record is never cleared, which can only let a stale bit pass.
+  bit [4095:0] sent_sn[256][8];
+
+  function automatic void note_sent(ppdu_record p);
+    mpdu_outcome outcome;
+    foreach (p.users[u]) begin
+      foreach (p.users[u].outcome.outcomes[m]) begin
+        outcome = p.users[u].outcome.outcomes[m];
+        if (outcome.verdict == VERDICT_UPDATE && outcome.tid < TIDS) begin
+          sent_sn[p.users[u].station][outcome.tid][outcome.sn] = 1'b1;
+        end
+      end
+    end
+  endfunction
+
+  function automatic void check_acknowledged(ppdu_record p, octets_t bytes);
+    int position;
+    int length;
+    int station;
+    int tid;
+    int unsent;
+    logic [15:0] info;
+    logic [15:0] ssc;
+    logic [11:0] sn;
+    logic [11:0] first_unsent;
+    position = 18;
+    while (position + 4 <= bytes.size()) begin
+      info = {bytes[position + 1], bytes[position]};
+      ssc = {bytes[position + 3], bytes[position + 2]};
+      length = ssc[3:0] == 4'd4 ? 32 : 8;
+      if (position + 4 + length > bytes.size()) begin
+        break;
+      end
+      station = int'(info[10:0]) - 1;
+      tid = int'(info[15:12]);
+      unsent = 0;
+      first_unsent = '0;
+      if (station >= 0 && station < 256 && tid < TIDS) begin
+        for (int k = 0; k < 8 * length; k++) begin
+          sn = ssc[15:4] + 12'(k);
+          if (bytes[position + 4 + k / 8][k % 8] && !sent_sn[station][tid][sn]) begin
+            if (unsent == 0) begin
+              first_unsent = sn;
+            end
+            unsent++;
+          end
+        end
+      end
+      if (unsent > 0) begin
+        fail($sformatf("PPDU %0d acknowledges SN %0d (and %0d more) for station %0d TID %0d, which never arrived from that station",
+                       p.id, first_unsent, unsent - 1, station, tid));
+      end
+      position += 4 + length;
+    end
+  endfunction
+
   function automatic void frame_done(octets_t bytes, bit got_null, int beats);
     ppdu_record p;
     int t0;
@@ -779,6 +848,10 @@
 
     p.expected = model.run_ppdu(p.users);
     check_frame(p, bytes, got_null, beats);
+    note_sent(p);
+    if (!got_null) begin
+      check_acknowledged(p, bytes);
+    end
     last_frame_end = now;
 
     // Latency from the last MPDU on the latest lane to be done
@@ -1314,7 +1387,7 @@
       repeat (8) @(negedge core_clk);
       core_rst_n = 1'b1;
       wait_core_ready();
-      expect_read(REG_ID, {16'hBA5B, 8'h00, 8'(LANES)}, "ID");
+      expect_read(REG_ID, id_value(), "ID");
       expect_read(REG_STATUS, 32'h1, "STATUS");
     endtask
 
@@ -1339,7 +1412,7 @@
     task check_registers();
       settle_commands();
       expect_read(REG_STATUS, 32'h1, "STATUS");
-      expect_read(REG_ID, {16'hBA5B, 8'h00, 8'(LANES)}, "ID");
+      expect_read(REG_ID, id_value(), "ID");
       for (int r = 4; r <= 9; r++) begin
         expect_read(8'(r), model.read_register(8'(r)), $sformatf("register 0x%02x", r));
       end
@@ -1446,6 +1519,90 @@
       end
     endtask
 
+    // Session commands of the 3.0 revision
+
+    // SESSION_CMD reads 1 after a refused setup, and 0 after a teardown, an
+    // accepted setup or a core reset; the released block always reads 0
+    task expect_outcome(bit refused, string what);
+      expect_read(REG_SESSION_CMD, {31'h0, refused && revision != 0}, $sformatf("SESSION_CMD after %s", what));
+    endtask
+
+    task setup_command(int session, int station, int tid, int start, int size);
+      register_write(REG_SESSION_PARAM, {8'h0, 8'(size - 1), 4'h0, 12'(start)});
+      register_write(REG_SESSION_CMD, {6'h0, 2'd1, 4'h0, 4'(tid), 8'(station), 8'(session)});
+    endtask
+
+    // One PPDU with a few MPDUs of each (station, TID) pair in turn, one lane per
+    // station, and wait for its frame
+    task pair_traffic(int stations[$], int tids[$], int count = 3);
+      int lanes[$];
+      int users[$];
+      psdu_builder psdus[$];
+      psdu_builder psdu;
+      foreach (stations[i]) begin
+        if (!(stations[i] inside {users})) begin
+          users.push_back(stations[i]);
+        end
+      end
+      foreach (users[u]) begin
+        psdu = new();
+        repeat (count) begin
+          foreach (stations[i]) begin
+            if (stations[i] == users[u]) begin
+              psdu.subframe(source.station_mpdu(users[u], tids[i], random.range(0, 40), 0));
+            end
+          end
+        end
+        lanes.push_back(u);
+        psdus.push_back(psdu);
+      end
+      void'(send(lanes, users, psdus));
+      wait_quiet();
+    endtask
+
+    // A command cut from the host by a reset is resolved here rather than at the
+    // next PPDU: ran says whether its effect is kept
+    function void resolve_command(reg_op op, bit ran);
+      foreach (commands[i]) begin
+        if (commands[i] == op) begin
+          if (i != 0) begin
+            fail("an earlier command is still unresolved");
+          end
+          if (ran) begin
+            apply_command(op);
+          end
+          commands.delete(i);
+          return;
+        end
+      end
+    endfunction
+
+    // A setup over a valid session with no teardown first, while the map byte of
+    // the session's earlier pair still points at it. Revision 1 refuses it. In
+    // the released block the earlier pair's MPDUs then set bits that the new
+    // pair's entry acknowledges, which check_acknowledged reports. The session
+    // must be invalid at the start.
+    task stale_setup_case(int session, int old_station, int old_tid, int new_station, int new_tid);
+      setup_session(session, old_station, old_tid, 500, 64);
+      expect_outcome(0, $sformatf("the setup of session %0d", session));
+      pair_traffic({old_station}, {old_tid});
+
+      // Same window, so that the earlier pair's SNs fall in the new pair's window too
+      setup_command(session, new_station, new_tid, 500, 64);
+      expect_outcome(1, $sformatf("a setup of session %0d over its valid row", session));
+      source.next_sn[new_station][new_tid] = 12'd540;
+      pair_traffic({old_station}, {old_tid});
+      pair_traffic({new_station}, {new_tid});
+
+      // Torn down first, the new pair takes the session cleanly
+      teardown_session(session, old_station, old_tid);
+      expect_outcome(0, $sformatf("the teardown of session %0d", session));
+      setup_session(session, new_station, new_tid, 520, 64);
+      expect_outcome(0, $sformatf("the setup of session %0d after its teardown", session));
+      pair_traffic({old_station, new_station}, {old_tid, new_tid});
+      teardown_session(session, new_station, new_tid);
+    endtask
+
     // Runs
     //
     // The cases of the table in Bosham-BAS design review that each run covers:
@@ -1463,14 +1620,18 @@
     //   lists         five stations then lanes 5 to 7, uneven back-to-back PPDUs, a
     //                 lane in N+1 while another is in N, list buffers (4, 5)
     //   sessions      all 256 sessions, four TIDs a station, session 255, teardown
-    //                 and reuse (8)
+    //                 and reuse, refused setups and the SESSION_CMD read-back, the
+    //                 revision in ID, guarded teardowns, session 255's owner, a
+    //                 setup over a valid session (8, F3)
     //   commands      commands in back-to-back traffic, the pending setup of a
-    //                 session in use, a held-off PPDU whose successor has started
+    //                 pair in use, a held-off PPDU whose successor has started
     //                 (4, 14, S1, M1)
-    //   core_reset    core reset mid-PPDU and mid-frame, a transfer and an access in
-    //                 the first cycle after the clear, every register read (6, 7)
-    //   reg_reset     register-port reset mid-traffic, mid-handshake and during a
-    //                 pending setup, an access in the first cycle after it (S2)
+    //   core_reset    core reset mid-PPDU, mid-frame and during a setup check, a
+    //                 transfer and an access in the first cycle after the clear,
+    //                 every register read (6, 7)
+    //   reg_reset     register-port reset mid-traffic, mid-handshake, during a
+    //                 pending setup and during a setup check, an access in the
+    //                 first cycle after it (S2)
     //   backpressure  random ba_tready, lane gaps, lanes stalled by full record queues
     //   random        random stations, sessions, line noise and back-pressure
 
@@ -2119,6 +2280,118 @@
       wait_quiet();
     endtask
 
+    // Table sessions set free for the cases below, torn down on their own pairs
+    task free_table_sessions(int sessions[$]);
+      foreach (sessions[i]) begin
+        teardown_session(sessions[i], table_station(sessions[i]), table_tid(sessions[i]));
+      end
+    endtask
+
+    // SESSION_CMD reads back the outcome of the last setup or teardown, and ID
+    // carries the revision
+    task readback_cases();
+      expect_read(REG_ID, id_value(), $sformatf("ID with revision %0d", revision));
+
+      // Session 12 is still valid for its table pair, so this setup is refused and
+      // writes nothing
+      setup_session(12, 210, 0, 2000, 32);
+      expect_outcome(1, "a setup of valid session 12");
+      expect_outcome(1, "a second read");
+      register_write(REG_SESSION_PARAM, 32'h00100456);
+      register_write(REG_DURATION, 32'd52);
+      expect_outcome(1, "SESSION_PARAM and DURATION writes");
+      register_write(REG_SESSION_CMD, {6'h0, 2'd0, 4'h0, 4'd0, 8'd210, 8'd12});
+      register_write(REG_SESSION_CMD, {6'h0, 2'd3, 4'h0, 4'd0, 8'd210, 8'd12});
+      register_write(REG_SESSION_CMD, {6'h0, 2'd1, 4'h0, 4'd9, 8'd210, 8'd12});
+      register_write(REG_SESSION_CMD, {6'h0, 2'd2, 4'h0, 4'd13, 8'd210, 8'd12});
+      expect_outcome(1, "operation codes 0 and 3 and TIDs 9 and 13");
+      pair_traffic({table_station(12), 210}, {table_tid(12), 0});
+
+      teardown_session(12, table_station(12), table_tid(12));
+      expect_outcome(0, "the teardown of session 12");
+      setup_session(13, 210, 1, 2100, 64);
+      expect_outcome(1, "a setup of valid session 13");
+      setup_session(12, 210, 0, 2000, 32);
+      expect_outcome(0, "the setup of session 12 after its teardown");
+      pair_traffic({table_station(12), 210, 210, table_station(13)}, {table_tid(12), 0, 1, table_tid(13)});
+    endtask
+
+    // A teardown clears a map byte only when the byte holds the session named
+    task guarded_teardown_cases();
+      free_table_sessions({10, 20});
+
+      // Session 10 torn down and 20 set up on the same pair; a second teardown of
+      // 10 naming the pair must leave 20 alone
+      setup_session(10, 211, 2, 300, 64);
+      pair_traffic({211}, {2});
+      teardown_session(10, 211, 2);
+      setup_session(20, 211, 2, 310, 128);
+      pair_traffic({211}, {2});
+      teardown_session(10, 211, 2);
+      expect_outcome(0, "a teardown of session 10 naming a pair that holds 20");
+      pair_traffic({211}, {2});
+      teardown_session(20, 211, 2);
+
+      // Session 10 left valid and unreachable when 20 takes its pair, then torn down
+      // naming that pair: 20 keeps its map byte and the bits it has acknowledged
+      setup_session(10, 211, 2, 600, 64);
+      pair_traffic({211}, {2});
+      setup_session(20, 211, 2, 620, 64);
+      expect_outcome(0, "a setup of session 20 on the pair of session 10");
+      pair_traffic({211}, {2});
+      teardown_session(10, 211, 2);
+      pair_traffic({211}, {2}, 2);
+
+      // The teardown cleared the valid state of 10, so it can be set up again
+      setup_session(10, 212, 0, 700, 16);
+      expect_outcome(0, "a setup of session 10 after its teardown elsewhere");
+      pair_traffic({212, 211}, {0, 2});
+    endtask
+
+    // Session 255 has no byte of its own: the owner register names its pair
+    task owner_cases();
+      int owner_station;
+      int owner_tid;
+      owner_station = table_station(255);
+      owner_tid = table_tid(255);
+      free_table_sessions({45});
+
+      // Refused while valid: the owner stays, the new pair gets nothing
+      pair_traffic({owner_station}, {owner_tid});
+      setup_session(255, 213, 1, 100, 256);
+      expect_outcome(1, "a setup of valid session 255");
+      pair_traffic({owner_station, 213}, {owner_tid, 1});
+
+      // A teardown of 255 naming another pair leaves that pair's byte alone. Session
+      // 255 is invalid from here but its owner still leads to it, so no MPDU of the
+      // owner is sent until it is set up again.
+      teardown_session(255, table_station(44), table_tid(44));
+      pair_traffic({table_station(44)}, {table_tid(44)});
+      setup_session(255, owner_station, owner_tid, 3000, 200);
+      expect_outcome(0, "the setup of session 255 after its teardown");
+      pair_traffic({owner_station}, {owner_tid});
+
+      // A byte on the owner's pair wins the lookup, and a teardown of 255 naming the
+      // owner clears that byte and the owner
+      setup_session(45, owner_station, owner_tid, 40, 32);
+      pair_traffic({owner_station}, {owner_tid});
+      teardown_session(255, owner_station, owner_tid);
+      pair_traffic({owner_station}, {owner_tid});
+
+      // Any teardown naming the owner's pair clears the owner. Session 45 is valid
+      // but unreachable here, and its byte is not on the owner's pair.
+      setup_session(255, 213, 1, 100, 256);
+      expect_outcome(0, "the setup of session 255 on a new pair");
+      pair_traffic({213}, {1});
+      teardown_session(45, 213, 1);
+      pair_traffic({213, owner_station}, {1, owner_tid});
+
+      // Back to the table pair
+      teardown_session(255, 213, 1);
+      setup_session(255, owner_station, owner_tid, 4000, 256);
+      pair_traffic({owner_station, 213}, {owner_tid, 1});
+    endtask
+
     task run_sessions();
       psdu_builder psdu;
 
@@ -2192,6 +2465,18 @@
       register_write(REG_STATUS, 32'h0);
       register_write(REG_ID, 32'h0);
 
+      readback_cases();
+      guarded_teardown_cases();
+      owner_cases();
+      free_table_sessions({50});
+      stale_setup_case(50, 214, 1, 215, 3);
+
+      check_registers();
+    endtask
+
+    task run_stale_setup();
+      configure(48'h00_00_5E_00_53_0C, 16'd52);
+      stale_setup_case(10, 230, 1, 231, 3);
       check_registers();
     endtask
 
@@ -2247,8 +2532,12 @@
       wait_traffic();
       wait_quiet();
 
-      // Lane 0 already in N+1 with session 5 while lane 1 is in N, then the setup of
-      // session 5 becomes pending; N+1's frame must still report lane 0's MPDUs
+      // Lane 0 already in N+1 with station 80 TID 2 while lane 1 is in N, then the setup
+      // of session 5 for that pair becomes pending; N+1's frame must still report lane
+      // 0's MPDUs. Session 5 is torn down first, so that the racing setup is accepted,
+      // and session 6 stands in for it until then.
+      teardown_session(5, 80, 2);
+      setup_session(6, 80, 2, 1000, 256);
       ppdu_before = send({0, 1}, {80, 81}, '{source.traffic_psdu(80, {0}, 40, 0), source.traffic_psdu(81, {0, 1}, 200, 0)});
       ppdu_n = send({0, 1}, {80, 81}, '{source.traffic_psdu(80, {0}, 30, 0), source.traffic_psdu(81, {0, 1}, 500, 0)});
       ppdu_next = send({0, 1}, {80, 81}, '{source.even_psdu(80, 2, 12, 20), source.traffic_psdu(81, {1}, 100, 0)});
@@ -2274,7 +2563,9 @@
 
       // Lane 1 alone in N has not begun when lane 0 alone has finished N+1 and a setup
       // becomes pending: N may still start, the setup waits for both frames, and N+2
-      // is held off
+      // is held off. Session 7 stands in for session 5 as above.
+      teardown_session(5, 80, 2);
+      setup_session(7, 80, 2, 1010, 64);
       ppdu_before = send({1}, {81}, {source.traffic_psdu(81, {0}, 300, 0)});
       ppdu_n = send({1}, {81}, {source.traffic_psdu(81, {0, 1}, 60, 0)});
       lane_jobs[1][lane_jobs[1].size() - 1].hold = 1;
@@ -2309,6 +2600,61 @@
       check_registers();
     endtask
 
+    // Core reset while a setup held behind a PPDU is checked, which happens in the
+    // first cycles after the frame, so each attempt resets one core cycle later
+    // than the one before. A setup whose acknowledge the host has not seen runs
+    // again on the cleared state once the core is ready.
+    task core_reset_in_check();
+      ppdu_record p;
+      reg_op setup;
+      reg_op read;
+      int station;
+      bit refuse;
+      bit ran;
+      string outcome;
+      for (int attempt = 0; attempt < 2 * CHECK_OFFSETS; attempt++) begin
+        refuse = attempt % 2 == 0;
+        station = 40 + attempt;
+        setup_session(1, station, 0, 100, 64);
+        register_write(REG_SESSION_PARAM, {8'h0, 8'd15, 4'h0, 12'd900});
+        p = send({attempt % LANES}, {station}, {source.even_psdu(station, 0, 8, 16)});
+        while (p.start < 0 || cycle < p.start + 10) begin
+          @(negedge core_clk);
+        end
+        setup = issue(1, REG_SESSION_CMD, {6'h0, 2'd1, 4'h0, 4'd1, 8'(station), refuse ? 8'd1 : 8'd2});
+        while (p.frame_end < 0) begin
+          @(negedge core_clk);
+        end
+        if (setup.done || setup.t_req < 0 || setup.t_req + 20 > p.frame_end) begin
+          fail("the setup was not held by the PPDU before it");
+        end
+        repeat (attempt / 2) @(negedge core_clk);
+        core_reset_begin();
+        wait_cycles(4);
+        core_reset_end();
+        read = issue(0, REG_SESSION_CMD, '0);
+        wait_core_ready();
+        wait_op(setup);
+        wait_op(read);
+
+        // An acknowledge before the core was ready again comes from the run that the
+        // reset wiped
+        ran = setup.t_ack >= core_ready_cycle;
+        resolve_command(setup, ran);
+        outcome = ran ? "ran again after the reset" : "was acknowledged before the reset";
+        $display("core reset %0d cycles after the frame: setup of session %0d %s", attempt / 2, refuse ? 1 : 2,
+                 outcome);
+        if (ran && setup.t_ack > core_ready_cycle + 60) begin
+          fail($sformatf("setup held through the reset answered at %0d, core ready at %0d", setup.t_ack,
+                         core_ready_cycle));
+        end
+        if (read.rdata !== 32'h0) begin
+          fail($sformatf("SESSION_CMD read 0x%08x in the first access after a core reset", read.rdata));
+        end
+        pair_traffic({station, station}, {0, 1});
+      end
+    endtask
+
     task run_core_reset();
       int lanes[$];
       int stations[$];
@@ -2322,6 +2668,8 @@
 
       configure(48'h00_00_5E_00_53_10, 16'd64);
       setup_crowd(30, 2);
+      setup_command(session_number(1, 4), 39, 3, 100, 16);
+      expect_outcome(1, "a setup of a valid crowd session");
 
       // Reset in the middle of a PPDU
       fork
@@ -2350,6 +2698,7 @@
       read = issue(0, REG_PPDUS, '0);
       wait_core_ready();
       expect_read(REG_FRAMES_SENT, 32'h0, "FRAMES_SENT after core reset");
+      expect_outcome(0, "a core reset");
       wait_op(pending);
       wait_op(held);
       wait_op(read);
@@ -2419,6 +2768,8 @@
         fail($sformatf("lane 4 took its first beat at %0d, list entry at %0d", p.lane_first[4], p.list_last));
       end
 
+      core_reset_in_check();
+
       // Traffic again
       configure(48'h00_00_5E_00_53_14, 16'd70);
       setup_crowd(30, 2);
@@ -2427,6 +2778,91 @@
       check_registers();
     endtask
 
+    // Register-port reset while a setup held behind a PPDU is checked. The core
+    // finishes the setup, and the first access after the reset reads its outcome.
+    // The reset reaches the core about ten core cycles after reg_rst_n falls, so
+    // the PPDU ends in a null frame that the sink takes only after the reset has
+    // begun, one core cycle later in each attempt.
+    task reg_reset_in_check();
+      ppdu_record p;
+      reg_op setup;
+      reg_op read;
+      psdu_builder psdu;
+      int stations[$];
+      int tids[$];
+      int session;
+      int station;
+      int tid;
+      int last_station;
+      int last_tid;
+      bit refuse;
+      string kind;
+      for (int attempt = 0; attempt < 2 * CHECK_OFFSETS; attempt++) begin
+        refuse = attempt % 2 == 1;
+        station = crowd_station[attempt % 8];
+        if (!refuse) begin
+          session = session_number((attempt / 2) % 4, 3 + 4 * (attempt / 8));
+        end
+        tid = refuse ? 7 : (attempt < 8 ? 6 : 4);
+        register_write(REG_SESSION_PARAM, {8'h0, 8'(16 * attempt), 4'h0, 12'(300 * attempt)});
+
+        // Station 250 has no session
+        psdu = new();
+        repeat (6) begin
+          psdu.subframe(source.station_mpdu(250, 0, 40, 0));
+        end
+        ready_mode = READY_HOLD;
+        p = send({attempt % LANES}, {250}, {psdu});
+        while (p.start < 0 || cycle < p.start + 10) begin
+          @(negedge core_clk);
+        end
+        setup = issue(1, REG_SESSION_CMD, {6'h0, 2'd1, 4'h0, 4'(tid), 8'(station), 8'(session)});
+        while (!ba_tvalid || setup.t_req < 0 || cycle < setup.t_req + 40) begin
+          @(negedge core_clk);
+        end
+        if (setup.done || p.frame_end >= 0) begin
+          fail("the setup was not held by the PPDU before it");
+        end
+
+        @(posedge reg_clk);
+        #(1.0);
+        reg_rst_n = 1'b0;
+        repeat (attempt / 2) @(negedge core_clk);
+        ready_mode = READY_HIGH;
+        repeat (3) @(posedge reg_clk);
+        read = issue(0, REG_SESSION_CMD, '0);
+        #(1.0);
+        reg_rst_n = 1'b1;
+        wait_op(read);
+        resolve_command(setup, 1);
+        kind = refuse ? "over its valid row" : "of a free session";
+        $display("register-port reset %0d cycles before the frame was released: setup of session %0d %s, acknowledge %s",
+                 attempt / 2, session, kind, setup.done ? "seen" : "dropped");
+        if (read.rdata !== {31'h0, refuse && revision != 0}) begin
+          fail($sformatf("SESSION_CMD read 0x%08x in the first access after a register-port reset, setup of session %0d %s",
+                         read.rdata, session, kind));
+        end
+        wait_quiet();
+
+        // The new session takes MPDUs, and a refused setup leaves the earlier pair's
+        // window and bits as they were
+        if (refuse) begin
+          pair_traffic({last_station, station}, {last_tid, tid});
+        end else begin
+          pair_traffic({station}, {tid});
+        end
+        last_station = station;
+        last_tid = tid;
+      end
+      stations = {};
+      tids = {};
+      for (int k = 0; k < 8; k++) begin
+        stations = {stations, crowd_station[k], crowd_station[k], crowd_station[k]};
+        tids = {tids, 4, 6, 7};
+      end
+      pair_traffic(stations, tids, 1);
+    endtask
+
     task run_reg_reset();
       reg_op read;
       reg_op setup;
@@ -2459,7 +2895,7 @@
       #(1.0);
       reg_rst_n = 1'b1;
       wait_op(after);
-      if (after.rdata !== {16'hBA5B, 8'h00, 8'(LANES)}) begin
+      if (after.rdata !== id_value()) begin
         fail($sformatf("ID read 0x%08x in the first access after the register-port reset", after.rdata));
       end
       if (!read.aborted) begin
@@ -2505,6 +2941,7 @@
         fail($sformatf("SESSION_PARAM read 0x%08x after the reset", read.rdata));
       end
       wait_op(duration);
+      expect_outcome(0, "the setup cut by the register-port reset");
       wait_traffic();
       wait_quiet();
       if (frames_checked <= ppdus_before) begin
@@ -2526,6 +2963,7 @@
         end
       end
       wait_quiet();
+      reg_reset_in_check();
       check_registers();
     endtask
 
@@ -2675,8 +3113,10 @@
     void'($value$plusargs("seed=%d", seed));
     random = new(seed);
     source = new(random);
+    void'($value$plusargs("revision=%d", revision));
     model = new(LANES);
-    $display("run %s seed %0d, core clock %0.4f ns", test_name, seed, core_period_ns);
+    model.revision = revision;
+    $display("run %s seed %0d, core clock %0.4f ns, revision %0d expected", test_name, seed, core_period_ns, revision);
 
     runs = new();
     runs.initial_reset();
@@ -2688,6 +3128,7 @@
       "errors": runs.run_errors();
       "lists": runs.run_lists();
       "sessions": runs.run_sessions();
+      "stale_setup": runs.run_stale_setup();
       "commands": runs.run_commands();
       "core_reset": runs.run_core_reset();
       "reg_reset": runs.run_reg_reset();
