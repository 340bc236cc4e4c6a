Testbench of release 3.2: a new run, +test=delimiters, sends the standard's
delimiter words (IEEE Std 802.11-2020, 9.7.1, A-MPDU format) as constants
typed into the bench, so that a model that builds delimiters the wrong way
cannot hide a lane that reads them the wrong way.

Case A sends 0x4E140000, 0x4E140000 and 0x4E790001 on lane 3 for station 20
and holds the fourth, tlast, beat back until the null frame has gone out,
which only a lane that is done at the EOF padding allows. Case B sends
0x4E660300 and a 48-byte QoS data MPDU of station 33, TID 3, SN 505 for
session 70 (WinStart 500, W = 64), ending at tlast. Case C sends a 4,100-byte
MPDU (SN 506) behind 0x4E350044, whose length needs B2-B3, a 48-byte one
(SN 507) right behind it and EOF padding. Each case checks what it added to
the lane's counters and the frame's single entry against typed-in values,
besides the model's own checks. The lane agent gains a pause before a given
beat, and each PPDU keeps the bytes of its frame. Applies on both steppings.

The bench has twelve runs at most, so +delimiters runs the same cases ahead
of another run (the errors run of the design descriptions) and tears their
two sessions down before that run begins.

diff -ru a/tb/bosham_bas_tb.sv b/tb/bosham_bas_tb.sv
--- a/tb/bosham_bas_tb.sv
+++ b/tb/bosham_bas_tb.sv
@@ -24,6 +24,12 @@
   localparam logic [7:0] REG_FRAMES_SENT = 8'h23;
   localparam logic [7:0] REG_LANE_BASE = 8'h40;
 
+  // Delimiter words of IEEE Std 802.11-2020, 9.7.1, byte 0 in bits 7:0
+  localparam logic [31:0] NULL_DELIMITER = 32'h4E140000;
+  localparam logic [31:0] EOF_PADDING = 32'h4E790001;
+  localparam logic [31:0] DELIMITER_48_BYTES = 32'h4E660300;
+  localparam logic [31:0] DELIMITER_4100_BYTES = 32'h4E350044;
+
   localparam int LATENCY_NONE = 0;
   localparam int LATENCY_FREE = 1;
   localparam int LATENCY_CONTENTION = 2;
@@ -122,6 +128,8 @@
     int latency_kind;
     int latency;
     frame_expect expected;
+    octets_t received;
+    bit received_null;
 
     function new();
       id = 0;
@@ -154,10 +162,12 @@
     int last_mpdu_beat;
     int position;
     bit hold;
+    int pause_at;
 
     function new();
       lane = 0;
       hold = 0;
+      pause_at = -1;
       done_beat = 0;
       last_mpdu_beat = -1;
       position = 0;
@@ -466,7 +476,7 @@
         job = null;
         if (!lane_presenting[l] && lane_jobs[l].size() > 0 && !lane_hold) begin
           job = lane_jobs[l][0];
-          if (job.hold || (lane_gap_percent > 0 && random.chance(lane_gap_percent))) begin
+          if (job.hold || job.position == job.pause_at || (lane_gap_percent > 0 && random.chance(lane_gap_percent))) begin
             job = null;
           end
         end
@@ -767,6 +777,8 @@
     end
     p = inflight.pop_front();
     p.frame_end = now;
+    p.received = bytes;
+    p.received_null = got_null;
 
     for (int l = 0; l < LANES; l++) begin
       if (p.listed[l] && (p.lane_done[l] < 0 || p.lane_done[l] >= now)) begin
@@ -1473,6 +1485,8 @@
     //                 pending setup, an access in the first cycle after it (S2)
     //   backpressure  random ba_tready, lane gaps, lanes stalled by full record queues
     //   random        random stations, sessions, line noise and back-pressure
+    //   delimiters    the standard's null delimiter, EOF padding and delimiters of
+    //                 48 and 4,100-byte MPDUs, typed in, on one lane each
 
     task run_workload();
       int lanes[$];
@@ -2664,6 +2678,152 @@
       lane_gap_percent = 0;
       check_registers();
     endtask
+
+    // Standard delimiters
+
+    task read_lane_counters(int lane, output logic [31:0] counts[4]);
+      for (int k = 0; k < 4; k++) begin
+        register_read(REG_LANE_BASE + 8'(4 * lane + k), counts[k]);
+      end
+    endtask
+
+    // What one PPDU added to a lane's counters, against typed-in counts
+    task expect_lane_counters(string what, int lane, logic [31:0] earlier[4], int mpdus, int delimiter_errors,
+                              int fcs_errors);
+      logic [31:0] later[4];
+      int expected[4];
+      string names[4];
+      names = '{"LANE_MPDUS", "LANE_DELIMITER_ERRORS", "LANE_FCS_ERRORS", "LANE_TA_MISMATCHES"};
+      expected = '{mpdus, delimiter_errors, fcs_errors, 0};
+      read_lane_counters(lane, later);
+      for (int k = 0; k < 4; k++) begin
+        if (later[k] - earlier[k] != 32'(expected[k])) begin
+          fail($sformatf("delimiters %s: %s[%0d] rose by %0d, expected %0d", what, names[k], lane,
+                         later[k] - earlier[k], expected[k]));
+        end
+      end
+    endtask
+
+    // The frame of p must carry one entry, the session's, with a 64-bit bitmap
+    task expect_one_entry(string what, ppdu_record p, int station, int tid, int start, logic [63:0] bitmap);
+      octets_t entry;
+      logic [15:0] info;
+      logic [15:0] ssc;
+      info = {4'(tid), 1'b0, station_aid(station)};
+      ssc = {12'(start), 4'd0};
+      entry = {info[7:0], info[15:8], ssc[7:0], ssc[15:8]};
+      for (int j = 0; j < 8; j++) begin
+        entry.push_back(bitmap[8*j +: 8]);
+      end
+      if (p.frame_end < 0) begin
+        fail($sformatf("delimiters %s: no frame for PPDU %0d", what, p.id));
+      end else if (p.received_null) begin
+        fail($sformatf("delimiters %s: null frame for PPDU %0d, expected the entry %s", what, p.id,
+                       hex_bytes(entry, 0, entry.size())));
+      end else if (p.received.size() != 18 + entry.size()) begin
+        fail($sformatf("delimiters %s: frame of %0d bytes for PPDU %0d, expected one entry in %0d", what,
+                       p.received.size(), p.id, 18 + entry.size()));
+      end else begin
+        for (int i = 0; i < entry.size(); i++) begin
+          if (p.received[18 + i] !== entry[i]) begin
+            fail($sformatf("delimiters %s: entry %s, expected %s", what, hex_bytes(p.received, 18, entry.size()),
+                           hex_bytes(entry, 0, entry.size())));
+            break;
+          end
+        end
+      end
+    endtask
+
+    // QoS data of the given size with FC 0x0088 and the station's own TA
+    function octets_t sized_mpdu(int station, int tid, logic [11:0] sn, int size);
+      octets_t mpdu;
+      mpdu = qos_data_mpdu(random, station_ta(station), sn, 4'(tid), size - 30, 0);
+      mpdu[1] = 8'h00;
+      return refresh_fcs(mpdu);
+    endfunction
+
+    task run_delimiters();
+      psdu_builder psdu;
+      ppdu_record p;
+      lane_job job;
+      octets_t mpdu;
+      logic [31:0] earlier[4];
+      int limit;
+
+      configure(48'h00_00_5E_00_53_20, 16'd60);
+
+      // Null delimiters and EOF padding: the lane is done at the padding, and
+      // its tlast beat is held back until the null frame has gone out
+      setup_session(1, 20, 0, 100, 64);
+      read_lane_counters(3, earlier);
+      psdu = new();
+      psdu.word(NULL_DELIMITER);
+      psdu.word(NULL_DELIMITER);
+      psdu.word(EOF_PADDING);
+      psdu.word(32'h12345678);
+      p = send({3}, {20}, {psdu});
+      job = lane_jobs[3][lane_jobs[3].size() - 1];
+      job.pause_at = 3;
+      limit = cycle + 2000;
+      while (p.lane_done[3] < 0 && cycle < limit) begin
+        @(negedge core_clk);
+      end
+      if (p.lane_done[3] < 0) begin
+        fail("delimiters case A: lane 3 never took the EOF padding");
+      end else begin
+        limit = p.lane_done[3] + 8 * LATENCY_BOUND;
+        while (p.frame_end < 0 && cycle < limit) begin
+          @(negedge core_clk);
+        end
+        if (p.frame_end < 0) begin
+          fail($sformatf("delimiters case A: no frame %0d cycles after the EOF padding with tlast held, lane 3 is not done",
+                         8 * LATENCY_BOUND));
+        end
+      end
+      job.pause_at = -1;
+      wait_quiet();
+      if (!p.received_null) begin
+        fail($sformatf("delimiters case A: PPDU %0d gave %0d bytes, expected a null frame", p.id, p.received.size()));
+      end
+      expect_lane_counters("case A", 3, earlier, 0, 0, 0);
+
+      // A 48-byte MPDU behind 0x4E660300, ending at tlast
+      setup_session(70, 33, 3, 500, 64);
+      mpdu = sized_mpdu(33, 3, 12'd505, 48);
+      read_lane_counters(5, earlier);
+      psdu = new();
+      psdu.word(DELIMITER_48_BYTES);
+      psdu.raw(mpdu);
+      if (mpdu.size() != 48 || psdu.beats() != 13) begin
+        fail($sformatf("delimiters case B: MPDU of %0d bytes in %0d beats", mpdu.size(), psdu.beats()));
+      end
+      p = send({5}, {33}, {psdu});
+      wait_quiet();
+      expect_lane_counters("case B", 5, earlier, 1, 0, 0);
+      expect_one_entry("case B", p, 33, 3, 500, 64'h20);
+
+      // A 4,100-byte MPDU behind 0x4E350044, whose length needs B2-B3, then a
+      // 48-byte one right behind it and EOF padding
+      mpdu = sized_mpdu(33, 3, 12'd506, 4100);
+      read_lane_counters(6, earlier);
+      psdu = new();
+      psdu.word(DELIMITER_4100_BYTES);
+      psdu.raw(mpdu);
+      if (mpdu.size() != 4100) begin
+        fail($sformatf("delimiters case C: MPDU of %0d bytes", mpdu.size()));
+      end
+      psdu.word(DELIMITER_48_BYTES);
+      psdu.raw(sized_mpdu(33, 3, 12'd507, 48));
+      psdu.word(EOF_PADDING);
+      p = send({6}, {33}, {psdu});
+      wait_quiet();
+      expect_lane_counters("case C", 6, earlier, 2, 0, 0);
+      expect_one_entry("case C", p, 33, 3, 500, 64'hE0);
+
+      check_registers();
+      teardown_session(1, 20, 0);
+      teardown_session(70, 33, 3);
+    endtask
   endclass
 
   bench_runs runs;
@@ -2680,6 +2840,13 @@
 
     runs = new();
     runs.initial_reset();
+
+    // The delimiter cases ahead of another run, since the bench has twelve runs at most
+    if ($test$plusargs("delimiters")) begin
+      runs.run_delimiters();
+      runs.wait_quiet();
+    end
+
     case (test_name)
       "workload": runs.run_workload();
       "latency": runs.run_latency();
@@ -2693,6 +2860,7 @@
       "reg_reset": runs.run_reg_reset();
       "backpressure": runs.run_backpressure();
       "random": runs.run_random();
+      "delimiters": runs.run_delimiters();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     runs.wait_quiet();
