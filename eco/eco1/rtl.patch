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
@@ -159,14 +159,22 @@
   end
 
   // choice of the next update, in phase 5
+  logic [LANES-1:0] fresh;
   logic [LANES-1:0] busy;
   logic [LANES-1:0] clear_ready;
   logic [LANES-1:0] eligible;
   logic [LANES-1:0] pick;
 
+  // Waiting captures go ahead of re-initializations, so a clear never delays
+  // the capture of a lane that it does not name. The re-initialization at the
+  // end of a lane's own reset still goes first: the zero set must be in use
+  // before the lane's first capture with ok set.
+  logic [LANES-1:0] reset_ready;
+
   assign busy = ({LANES{age_valid[0]}} & lane0) | ({LANES{age_valid[1]}} & lane1);
-  assign clear_ready = {LANES{phase[5]}} & clear_request & ~busy;
-  assign eligible = {LANES{phase[5] & ~(|clear_ready)}} & pending & ~busy & ~cap_valid;
+  assign reset_ready = {LANES{phase[5]}} & clear_request & fresh & ~lane_in_reset & ~busy;
+  assign eligible = {LANES{phase[5] & ~(|reset_ready)}} & pending & ~busy & ~cap_valid;
+  assign clear_ready = {LANES{phase[5] & ~(|eligible)}} & clear_request & ~busy;
 
   always_comb begin
     for (int n = 0; n < LANES; n++) begin
@@ -352,8 +360,6 @@
   // A lane is fresh from its own reset until its clear is written, and that
   // clear restarts the tags at 1. An aclk reset alone leaves the flag, and the
   // tag count, as they were.
-  logic [LANES-1:0] fresh;
-
   for (genvar n = 0; n < LANES; n++) begin : g_fresh
     always_ff @(posedge clk) begin
       fresh[n] <= lane_in_reset[n] | (fresh[n] & ~(clear2 & bank_enable[n][W_GROUP]));
