Reference model of revision 3 (release 3.2 on revision 1): ID reads
revision 3 in bits 15:8 by default.

Revision 3 keeps the setup check, the guarded teardown and the SESSION_CMD
read-back of revision 1, which the model applies to every revision but 0.
Applied after eco/feco/model.patch and model.patch.

diff -ru a/model/bas_ref_model.sv b/model/bas_ref_model.sv
--- a/model/bas_ref_model.sv
+++ b/model/bas_ref_model.sv
@@ -471,8 +471,8 @@
     int owner_station;
     int owner_tid;
 
-    // Revision 1 refuses a setup of a valid session, guards the teardown and
-    // reads the outcome back in SESSION_CMD; revision 0 is the released block
+    // Revisions 1 and 3 refuse a setup of a valid session, guard the teardown
+    // and read the outcome back in SESSION_CMD; revision 0 is the released block
     int revision;
     bit refused;
 
@@ -494,7 +494,7 @@
 
     function new(int lane_count);
       lanes = lane_count;
-      revision = 1;
+      revision = 3;
       reset();
     endfunction
 
