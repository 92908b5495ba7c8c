--- a/rtl/top/rls_engine.sv
+++ b/rtl/top/rls_engine.sv
@@ -7,7 +7,7 @@
 // written back in groups as the results come out. Captures wait in per-lane
 // pending flags and are served oldest first among the lanes with no update in
 // flight. A lane clear runs through the same slots with its results forced to
-// the initial values.
+// the initial values, in a slot that no waiting capture can take.
 
 module rls_engine
   import rce_pkg::*;
@@ -164,9 +164,11 @@
   logic [LANES-1:0] eligible;
   logic [LANES-1:0] pick;
 
+  // Waiting captures go ahead of re-initializations, so a clear never delays
+  // the capture of a lane that it does not name.
   assign busy = ({LANES{age_valid[0]}} & lane0) | ({LANES{age_valid[1]}} & lane1);
-  assign clear_ready = {LANES{phase[5]}} & clear_request & ~busy;
-  assign eligible = {LANES{phase[5] & ~(|clear_ready)}} & pending & ~busy & ~cap_valid;
+  assign eligible = {LANES{phase[5]}} & pending & ~busy & ~cap_valid;
+  assign clear_ready = {LANES{phase[5] & ~(|eligible)}} & clear_request & ~busy;
 
   always_comb begin
     for (int n = 0; n < LANES; n++) begin
