Testbench of revision 2: ID is expected with revision 2 in bits 15:8, or
with the released value when the run is given +revision=0, which lets the
failing case run the bench against the released RTL. The model's revision
follows the plusarg. Applied after tb.patch to the frozen bench.

diff -ru a/tb/bosham_bas_tb.sv b/tb/bosham_bas_tb.sv
--- a/tb/bosham_bas_tb.sv
+++ b/tb/bosham_bas_tb.sv
@@ -229,6 +229,7 @@
   prng random;
   string test_name = "workload";
   int seed = 1;
+  int revision = 2;
   real core_period_ns = 1.2195;
   int errors = 0;
   int cycle = 0;
@@ -300,6 +301,10 @@
 
   // Reporting
 
+  function automatic logic [31:0] id_value();
+    return {16'hBA5B, 8'(revision), 8'(LANES)};
+  endfunction
+
   function automatic void fail(string message);
     errors++;
     $display("BENCH FAIL [cycle %0d, %0t] %s", cycle, $realtime, message);
@@ -1326,7 +1331,7 @@
       repeat (8) @(negedge core_clk);
       core_rst_n = 1'b1;
       wait_core_ready();
-      expect_read(REG_ID, {16'hBA5B, 8'h00, 8'(LANES)}, "ID");
+      expect_read(REG_ID, id_value(), "ID");
       expect_read(REG_STATUS, 32'h1, "STATUS");
     endtask
 
@@ -1351,7 +1356,7 @@
     task check_registers();
       settle_commands();
       expect_read(REG_STATUS, 32'h1, "STATUS");
-      expect_read(REG_ID, {16'hBA5B, 8'h00, 8'(LANES)}, "ID");
+      expect_read(REG_ID, id_value(), "ID");
       for (int r = 4; r <= 9; r++) begin
         expect_read(8'(r), model.read_register(8'(r)), $sformatf("register 0x%02x", r));
       end
@@ -2473,7 +2478,7 @@
       #(1.0);
       reg_rst_n = 1'b1;
       wait_op(after);
-      if (after.rdata !== {16'hBA5B, 8'h00, 8'(LANES)}) begin
+      if (after.rdata !== id_value()) begin
         fail($sformatf("ID read 0x%08x in the first access after the register-port reset", after.rdata));
       end
       if (!read.aborted) begin
@@ -2833,8 +2838,10 @@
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
