Testbench of revision 3: ID is expected with revision 3 in bits 15:8 unless
+revision gives another. Revision 3 keeps the setup check of revision 1, so
every other expectation of eco/feco/tb.patch stands. Applied after
eco/feco/tb.patch and tb.patch.

diff -ru a/tb/bosham_bas_tb.sv b/tb/bosham_bas_tb.sv
--- a/tb/bosham_bas_tb.sv
+++ b/tb/bosham_bas_tb.sv
@@ -230,7 +230,7 @@
   prng random;
   string test_name = "workload";
   int seed = 1;
-  int revision = 1;
+  int revision = 3;
   real core_period_ns = 1.2195;
   int errors = 0;
   int cycle = 0;
