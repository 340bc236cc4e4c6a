Reference model self-test of revision 3: the model's ID reads revision 3 in
bits 15:8. Applied after eco/feco/model_test.patch and model_test.patch.

diff -ru a/tests/model/bas_ref_model_test.sv b/tests/model/bas_ref_model_test.sv
--- a/tests/model/bas_ref_model_test.sv
+++ b/tests/model/bas_ref_model_test.sv
@@ -260,7 +260,7 @@
     expect_equal("no session", model.read_register(8'h20), 1);
 
     // Registers
-    expect_equal("id", model.read_register(8'h01), 32'hBA5B0108);
+    expect_equal("id", model.read_register(8'h01), 32'hBA5B0308);
     expect_equal("session param", model.read_register(8'h08), {8'h0, 8'd255, 4'h0, 12'd100});
     expect_equal("session cmd reads 0", model.read_register(8'h09), 0);
     expect_equal("unused number", model.read_register(8'h60), 0);
