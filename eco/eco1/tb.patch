--- a/tb/osorno_rce_tb.sv
+++ b/tb/osorno_rce_tb.sv
@@ -29,6 +29,26 @@
   // an engine setting reaches aclk within this time after byte 3 of its frame
   localparam real SETTING_NS = 200.0;
 
+  // A clear's last loss comes within about 380 ns of byte 3 of its frame: it lands within
+  // 200 ns, the lane's slot follows within 55 aclk cycles and the last capture measured
+  // with the old set reaches the engine some 33 cycles later.
+  localparam real CLEAR_SETTLE_NS = 340.0;
+
+  // a lane reset long enough for a clear posted at its start to land inside it
+  localparam int CLEAR_RESET_CYCLES = 500;
+
+  // A clear is announced to the lane models this many lane cycles before its frame, and
+  // its window in lane cycles is widened by this margin.
+  localparam int ANNOUNCE_WORDS = 160;
+  localparam real ANNOUNCE_MARGIN_NS = 40.0;
+
+  // a lane's clock stays stopped this long before a clear is posted, and after it lands
+  localparam real STOPPED_CLEAR_NS = 100.0;
+
+  // lane words of invalid input around an RLS_CTRL enable change, and after a restart
+  localparam int ENABLE_GAP = 200;
+  localparam int RESTART_GAP = 100;
+
   // lane registers
   localparam int LANE_ID = 8'h00;
   localparam int LANE_CTRL = 8'h01;
@@ -163,11 +183,14 @@
   logic [WORD_W-1:0] last_out [LANES];
   bit out_moved [LANES];
   rce_lane_model models [LANES];
+  rce_schedule schedule;
   engine_settings_t engine;
 
-  // register mirrors on rclk
+  // register mirrors on rclk, and the lane enables that the models follow, which start
+  // as the run programs them
   lane_config_t held [LANES];
   int rls_ctrl_value;
+  bit model_enable [LANES];
 
   // probe measurements to check
   int probe_lane [$];
@@ -208,6 +231,13 @@
   bit clocks_on;
   real aclk_first_edge;
 
+  // The RLS_CLEAR about to be written, as the schedule numbers it (-1 for none), and what
+  // the clears covered. The lane models learn of a clear before its frame, because they
+  // serve each capture soon after it is taken, and a clear can still take it from the
+  // engine's queue.
+  int announced = -1;
+  bit [2:0] examples_covered;
+
   // Outputs are judged only after every reset has been asserted and released through
   // its synchronizers, because a netlist starts from any state.
   bit ring_judged;
@@ -476,12 +506,39 @@
     if (frame.broadcast) begin
       for (int l = 0; l < LANES; l++) lane_register_write(l, frame.address, frame.data);
     end else if (frame.hop == 0) begin
-      if (frame.address == RLS_CTRL) rls_ctrl_value = frame.data & 16'h0F7F;
-      if (frame.address == RLS_CLEAR) begin
+      if (frame.address == RLS_CTRL) begin
+        for (int l = 0; l < LANES; l++) begin
+          if (frame.data[8 + l] != model_enable[l]) begin
+            models[l].rls_enable(frame.data[8 + l], cycle[l], cycle[l] + int'(SETTING_NS / lane_period[l]));
+            model_enable[l] = frame.data[8 + l];
+          end
+        end
+        rls_ctrl_value = frame.data & 16'h0F7F;
+      end
+      if (frame.address == RLS_CLEAR && frame.data[3:0] != 0) begin
+        int unchecked;
+        int index;
+        unchecked = 0;
+        for (int l = 0; l < LANES; l++) begin
+          if (frame.data[l] && (!lane_run[l] || lrst_n[l] !== 1'b1)) unchecked[l] = 1;
+        end
+        if (announced >= 0) index = announced;
+        else index = schedule.add_clear(frame.data[3:0]);
+        schedule.place_clear(index, $realtime, $realtime + RCLK_PERIOD / 2 + SETTING_NS, unchecked);
+
+        // A stopped lane counts no cycles, so its clear lands before its next cycle.
         for (int l = 0; l < LANES; l++) begin
-          if (frame.data[l]) models[l].rls_clear(cycle[l], cycle[l] + int'(SETTING_NS / lane_period[l]));
-          else if (frame.data[3:0] != 0) models[l].rls_clear_other(cycle[l], cycle[l] + int'(SETTING_NS / lane_period[l]));
+          int last;
+          if (!frame.data[l]) continue;
+          last = lane_run[l] ? cycle[l] + int'(SETTING_NS / lane_period[l]) : cycle[l];
+          if (announced < 0) begin
+            models[l].rls_clear(cycle[l], last, index);
+          end else begin
+            if (!lane_run[l]) models[l].clear_first[models[l].clear_first.size() - 1] = cycle[l];
+            models[l].clear_last[models[l].clear_last.size() - 1] = last;
+          end
         end
+        announced = -1;
       end
     end else if (frame.hop <= LANES) begin
       lane_register_write(frame.hop - 1, frame.address, frame.data);
@@ -688,6 +745,7 @@
     for (int l = 0; l < LANES; l++) begin
       models[l].arst_release[models[l].arst_release.size() - 1] = cycle[l];
     end
+    schedule.engine_reset();
     $display("aclk reset from lane 0 cycle %0d to %0d", assert_cycle[0], cycle[0]);
   endtask
 
@@ -723,6 +781,7 @@
       judge_from[l] = NEVER;
       held[l] = default_config();
       models[l] = new(l, STREAM_SIZE, engine);
+      model_enable[l] = engine.enabled;
       lane_started[l] = 1;
     end
     arst_n = 1'b0;
@@ -735,7 +794,12 @@
     ring_judged = 0;
     clocks_on = 1;
     #(25.0);
-    for (int l = 0; l < LANES; l++) models[l].set_clocks(aclk_first_edge, ACLK_PERIOD, lane_period[l]);
+    schedule = new(aclk_first_edge, ACLK_PERIOD);
+    for (int l = 0; l < LANES; l++) begin
+      models[l].set_clocks(aclk_first_edge, ACLK_PERIOD, lane_period[l]);
+      models[l].schedule = schedule;
+      schedule.lanes[l] = models[l];
+    end
     @(negedge rclk);
     rrst_n = 1'b1;
     arst_n = 1'b1;
@@ -920,8 +984,9 @@
           fail($sformatf("lane %0d updates %0d drops %0d, model %0d and %0d", l, updates, drops,
                c.engine.updates, c.engine.drops));
         end
-        if (updates + drops != captures) begin
-          fail($sformatf("lane %0d: updates %0d + drops %0d differ from %0d captures", l, updates, drops, captures));
+        if (updates + drops != schedule.waiting[l] + schedule.dropped[l]) begin
+          fail($sformatf("lane %0d: updates %0d + drops %0d differ from %0d captures", l, updates, drops,
+                         schedule.waiting[l] + schedule.dropped[l]));
         end
         $display("lane %0d: %0d captures, %0d updates, %0d drops", l, captures, updates, drops);
       end
@@ -1521,12 +1586,191 @@
     finish_lanes(1);
   endtask
 
-  // RLS_CLEAR in adapted traffic, every lane at once, single lanes and pairs. The lanes
-  // start 16 words apart, so no capture waits behind another lane's in the engine.
+  // UPDATES_N and DROPS_N of every lane, read in one burst
+  task automatic read_counts(output int updates [LANES], output int drops [LANES]);
+    int id [2 * LANES];
+    for (int l = 0; l < LANES; l++) begin
+      id[l] = ring_post(0, 0, 0, UPDATES_BASE + l, 0, 0);
+      id[LANES + l] = ring_post(0, 0, 0, DROPS_BASE + l, 0, 0);
+    end
+    for (int i = 0; i < 2 * LANES; i++) wait (ring_done[id[i]]);
+    for (int l = 0; l < LANES; l++) begin
+      updates[l] = ring_result[id[l]];
+      drops[l] = ring_result[id[LANES + l]];
+    end
+  endtask
+
+  task automatic stop_lanes();
+    fork
+      stop_lane_after_capture(0, 58);
+      stop_lane_after_capture(1, 58);
+      stop_lane_after_capture(2, 58);
+      stop_lane_after_capture(3, 58);
+    join
+  endtask
+
+  // A stopped lane runs again with its input invalid for a while, so that its fill starts
+  // at a known word whether or not its output can show where the fill clear ends.
+  task automatic restart_with_gap(int l);
+    gap_first[l] = cycle[l];
+    gap_last[l] = cycle[l] + RESTART_GAP;
+    restart_lane(l);
+  endtask
+
+  // the lanes run again after their delays, which set how their captures meet in the engine
+  task automatic restart_lanes(real delay [LANES]);
+    real start;
+    bit done [LANES];
+    start = $realtime;
+    for (int l = 0; l < LANES; l++) done[l] = 0;
+    repeat (LANES) begin
+      int next;
+      next = -1;
+      for (int l = 0; l < LANES; l++) begin
+        if (!done[l] && (next < 0 || delay[l] < delay[next])) next = l;
+      end
+      wait_until(start + delay[next]);
+      restart_with_gap(next);
+      done[next] = 1;
+    end
+  endtask
+
+  // Once a clear's losses are over, every lane stops so that the counters hold still, and
+  // the counters of every lane must be those of a case of the engine's schedule that also
+  // fits the lanes' outputs. The lanes then run again after their delays, until their
+  // captures are valid again.
+  task automatic check_clear(int index, int reference, real settle, real delay [LANES]);
+    int updates [LANES];
+    int drops [LANES];
+    wait_time(settle);
+    stop_lanes();
+    wait_time(300.0);
+    read_counts(updates, drops);
+    errors += schedule.check_clear(index, updates, drops, reference);
+    examples_covered |= schedule.example;
+    restart_lanes(delay);
+    wait_cycle(0, cycle[0] + RESTART_GAP + 3 * CAP_PERIOD);
+  endtask
+
+  // The lane models learn of a clear whose frame will be posted at the given time.
+  function automatic int announce_clear(int mask, real post);
+    announced = schedule.add_clear(mask);
+    for (int l = 0; l < LANES; l++) begin
+      int first;
+      if (!mask[l]) continue;
+      first = cycle[l] + int'((post - $realtime) / lane_period[l]);
+      models[l].rls_clear(first, first + int'((SETTING_NS + ANNOUNCE_MARGIN_NS) / lane_period[l]), announced);
+    end
+    return announced;
+  endfunction
+
+  // An RLS_CLEAR posted some rclk cycles after lane 0 announces a capture, or before it
+  // for a negative count (down to -6). The capture is the first one that lane 0 takes
+  // after a while, or some captures later. Returns the clear's number and the capture's
+  // word. With idle set, a gap in every lane's input makes the captures before it
+  // invalid, so that no update is in flight when it arrives.
+  task automatic post_clear(int mask, int offset, int later, bit idle, output int index, output int reference);
+    int post;
+    reference = models[0].candidates[0].word0 + CAP_PERIOD - 1;
+    while (reference + CAPTURE_TOGGLE_WORDS < cycle[0] + ANNOUNCE_WORDS) reference += CAP_PERIOD;
+    reference += later * CAP_PERIOD;
+    post = reference + CAPTURE_TOGGLE_WORDS + int'(offset * RCLK_PERIOD / lane_period[0]);
+    if (idle) begin
+      for (int l = 0; l < LANES; l++) begin
+        int word;
+        word = reference - models[0].candidates[0].word0 + models[l].candidates[0].word0;
+        gap_first[l] = word - 2 * CAP_PERIOD - 60;
+        gap_last[l] = word - FILL_OK - 2;
+      end
+    end
+    index = announce_clear(mask, $realtime + (post - cycle[0]) * lane_period[0]);
+    wait_cycle(0, post - 1);
+    void'(ring_post(1, 0, 0, RLS_CLEAR, mask, 0));
+    ring_idle();
+  endtask
+
+  task automatic clear_at(int mask, int offset, real delay [LANES], input int later = 0, input bit idle = 0);
+    int index;
+    int reference;
+    post_clear(mask, offset, later, idle, index, reference);
+    check_clear(index, reference, CLEAR_SETTLE_NS, delay);
+  endtask
+
+  // A clear that lands while lane l is held in reset. The reset starts late in a capture
+  // period, when the last capture has been counted and the next is not yet taken.
+  task automatic clear_in_reset(int mask, int l, real delay [LANES]);
+    int k;
+    int index;
+    k = models[l].candidates[0].word0 + CAP_PERIOD - 12;
+    while (k < cycle[l] + ANNOUNCE_WORDS) k += CAP_PERIOD;
+    index = announce_clear(mask, $realtime + (k - cycle[l]) * lane_period[l]);
+    wait_cycle(l, k);
+    @(negedge lclk[l]);
+    #(lane_period[l] / 4);
+    lrst_n[l] = 1'b0;
+    k = cycle[l] - 1;
+    models[l].lane_reset_assert(k);
+    void'(ring_post(1, 0, 0, RLS_CLEAR, mask, 0));
+    ring_idle();
+    wait_cycle(l, k + CLEAR_RESET_CYCLES);
+    release_lane(l);
+    gap_first[l] = cycle[l] + 4;
+    gap_last[l] = cycle[l] + 100;
+    check_clear(index, -1, CLEAR_SETTLE_NS, delay);
+  endtask
+
+  // a clear that lands while lane l's clock is stopped, some time after its last update
+  task automatic clear_stopped(int mask, int l, real delay [LANES]);
+    int k;
+    int index;
+    k = models[l].candidates[0].word0 + CAP_PERIOD - 7;
+    while (k < cycle[l] + ANNOUNCE_WORDS) k += CAP_PERIOD;
+    index = announce_clear(mask, $realtime + (k - cycle[l]) * lane_period[l] + STOPPED_CLEAR_NS);
+    wait_cycle(l, k - 4);
+    stop_lane_after_capture(l, 58);
+    wait_time(STOPPED_CLEAR_NS);
+    void'(ring_post(1, 0, 0, RLS_CLEAR, mask, 0));
+    ring_idle();
+    wait_time(SETTING_NS + RCLK_PERIOD);
+    restart_with_gap(l);
+    wait_cycle(l, cycle[l] + RESTART_GAP + 3 * CAP_PERIOD);
+    check_clear(index, -1, CLEAR_SETTLE_NS, delay);
+  endtask
+
+  // A clear that lands while RLS_CTRL disables lane l. Valid captures of the lane are
+  // dropped meanwhile, and the enable changes in gaps of the lane's input, so that no
+  // valid capture meets a change.
+  task automatic clear_disabled(int mask, int l, real delay [LANES]);
+    int value;
+    int index;
+    int reference;
+    value = rls_ctrl_value;
+    set_lane_enables(l, value & ~(1 << (8 + l)));
+    post_clear(mask, 0, 0, 0, index, reference);
+    wait_time(SETTING_NS + 50.0);
+    set_lane_enables(l, value);
+    check_clear(index, -1, 0.0, delay);
+  endtask
+
+  // RLS_CTRL written during a gap in lane l's input, until its captures are valid again
+  task automatic set_lane_enables(int l, int value);
+    gap_first[l] = cycle[l] + 1;
+    gap_last[l] = cycle[l] + ENABLE_GAP;
+    wait_cycle(l, cycle[l] + 40);
+    ring_write(0, RLS_CTRL, value);
+    ring_idle();
+    wait_cycle(l, gap_last[l] + 2 * CAP_PERIOD);
+  endtask
+
+  // RLS_CLEAR in adapted traffic with the lanes 16 words apart, so that their captures
+  // seldom wait for each other: every lane, single lanes and pairs, and clears that land
+  // while a named lane is in reset, stopped or disabled. No capture misses its error, so
+  // each drop is a capture lost to a clear, a disabled lane or a restart.
   task automatic run_clears();
     lane_config_t plan [LANES];
-    int clears [6] = '{4'hF, 4'h1, 4'h6, 4'hF, 4'h8, 4'hF};
+    real spaced [LANES] = '{0.0, 15.0, 30.0, 45.0};
     plan_common();
+    for (int l = 0; l < LANES; l++) tent_drop_rate[l] = 0;
     spread_plans(plan);
     alternating_reflections(plan, 64);
     set_neighbors(plan);
@@ -1537,62 +1781,38 @@
     wait_time(100.0);
     fork
       release_lane(0);
-      begin wait_time(15.0); release_lane(1); end
-      begin wait_time(30.0); release_lane(2); end
-      begin wait_time(45.0); release_lane(3); end
+      begin wait_time(spaced[1]); release_lane(1); end
+      begin wait_time(spaced[2]); release_lane(2); end
+      begin wait_time(spaced[3]); release_lane(3); end
     join
     wait_words(0, 900);
 
-    foreach (clears[i]) begin
-      ring_write(0, RLS_CLEAR, clears[i]);
-      ring_idle();
-      wait_time(450.0);
-    end
+    clear_at(4'hF, 0, spaced);
+    clear_at(4'h1, 2, spaced);
+    clear_at(4'h6, 4, spaced);
+    clear_in_reset(4'h5, 2, spaced);
+    clear_stopped(4'hA, 1, spaced);
+    clear_disabled(4'hC, 3, spaced);
+    wait_cycle(0, cycle[0] + 2 * CAP_PERIOD);
     finish_lanes(1);
+    $display("engine cases that fit every clear:%s", schedule.live_text());
   endtask
 
-  // drop counters of every lane, read in one burst
-  task automatic read_drops(output int drops [LANES]);
-    int id [LANES];
-    for (int l = 0; l < LANES; l++) id[l] = ring_post(0, 0, 0, DROPS_BASE + l, 0, 0);
-    for (int l = 0; l < LANES; l++) begin
-      wait (ring_done[id[l]]);
-      drops[l] = ring_result[id[l]];
-    end
-  endtask
-
-  // An RLS_CLEAR posted some rclk cycles after lane 0 announces a capture. A clear costs
-  // each lane it names at most two captures and any other lane at most one.
-  task automatic clear_at(int mask, int offset, ref int drops [LANES]);
-    int word0;
-    int previous [LANES];
-    previous = drops;
-    word0 = models[0].candidates[0].word0;
-    wait_cycle(0, cycle[0] + 1);
-    while ((cycle[0] - word0) % CAP_PERIOD != (CAP_PERIOD - 1 + 11) % CAP_PERIOD) @(negedge lclk[0]);
-    void'(ring_post(1, 0, 0, RLS_CLEAR, mask, rcycle + offset));
-    ring_idle();
-    wait_time(600.0);
-    read_drops(drops);
-    $display("clear %h at rclk offset %0d: drops %0d %0d %0d %0d", mask, offset, drops[0] - previous[0],
-             drops[1] - previous[1], drops[2] - previous[2], drops[3] - previous[3]);
-    for (int l = 0; l < LANES; l++) begin
-      int lost;
-      lost = 16'(drops[l] - previous[l]);
-      if (mask[l] ? lost > 2 : lost > 1) begin
-        fail($sformatf("lane %0d lost %0d captures to clear %h", l, lost, mask));
-      end
-    end
-  endtask
-
-  // Clears in adapted traffic with the four captures on one aclk edge, posted at each
-  // rclk offset across the engine's queue, then again as ppm offsets walk the lanes apart.
-  // Every capture has ok set, so each drop is a capture lost to a clear.
+  // Clears in adapted traffic with the four captures on one aclk edge, posted at offsets
+  // across the engine's queue, then with the lanes restarted apart before each clear so
+  // that their captures queue in other orders. Every capture has ok set. The first three
+  // clears are placed to land as the three Re-initialization examples, which the run
+  // checks at its end; a change in the timing of the settings handshake can move them,
+  // and the run then fails for want of an example rather than passing without it.
   task automatic run_clears_aligned();
     lane_config_t plan [LANES];
-    int drops [LANES];
-    int aligned_masks [6] = '{4'hF, 4'h4, 4'h3, 4'hF, 4'h4, 4'hB};
-    int walk_masks [6] = '{4'hF, 4'h4, 4'hF, 4'h3, 4'hF, 4'h6};
+    real together [LANES] = '{0.0, 0.0, 0.0, 0.0};
+    int aligned_masks [6] = '{4'hF, 4'h3, 4'hF, 4'h7, 4'hD, 4'h3};
+    int aligned_offsets [6] = '{-6, -6, -6, 0, 2, 4};
+    int aligned_later [6] = '{4, 4, 1, 0, 0, 0};
+    int walk_masks [6] = '{4'h2, 4'h4, 4'h8, 4'h9, 4'hB, 4'hE};
+    real walk_delays [6][LANES] = '{'{0.0, 3.0, 6.0, 9.0}, '{6.0, 0.0, 9.0, 3.0}, '{0.0, 10.0, 4.0, 14.0},
+                                   '{12.0, 0.0, 6.0, 2.0}, '{0.0, 20.0, 40.0, 10.0}, '{5.0, 1.0, 0.0, 13.0}};
     real walk_ppm [LANES] = '{0.0, 1100.0, -700.0, 1900.0};
     plan_common();
     spread_plans(plan);
@@ -1612,25 +1832,24 @@
     wait_words(0, 900);
     $display("lane periods %0.5f %0.5f %0.5f %0.5f ns", lane_period[0], lane_period[1], lane_period[2],
              lane_period[3]);
-    read_drops(drops);
-    foreach (aligned_masks[i]) clear_at(aligned_masks[i], i % 6, drops);
+    foreach (aligned_masks[i]) clear_at(aligned_masks[i], aligned_offsets[i], together, aligned_later[i], i == 2);
 
-    // every clock stopped after the same word and restarted at once, at new periods
-    fork
-      stop_lane_after_capture(0, 58);
-      stop_lane_after_capture(1, 58);
-      stop_lane_after_capture(2, 58);
-      stop_lane_after_capture(3, 58);
-    join
+    // new periods, the lanes restarted apart before each clear
+    stop_lanes();
     wait_time(300.0);
     for (int l = 0; l < LANES; l++) lane_period[l] = period_ns * (1.0 + 1e-6 * walk_ppm[l]);
-    for (int l = 0; l < LANES; l++) restart_lane(l);
+    restart_lanes(walk_delays[0]);
     $display("lane periods %0.5f %0.5f %0.5f %0.5f ns", lane_period[0], lane_period[1], lane_period[2],
              lane_period[3]);
-    wait_cycle(0, cycle[0] + 64 * 5);
-    read_drops(drops);
-    foreach (walk_masks[i]) clear_at(walk_masks[i], 0, drops);
+    wait_cycle(0, cycle[0] + RESTART_GAP + 3 * CAP_PERIOD);
+    foreach (walk_masks[i]) clear_at(walk_masks[i], i % 6, walk_delays[(i + 1) % 6]);
+    wait_cycle(0, cycle[0] + 2 * CAP_PERIOD);
     finish_lanes(1);
+
+    for (int e = 0; e < 3; e++) begin
+      if (!examples_covered[e]) fail($sformatf("no clear landed as in Re-initialization example %0d", e + 1));
+    end
+    $display("engine cases that fit every clear:%s", schedule.live_text());
   endtask
 
   // final verdict
@@ -1642,6 +1861,7 @@
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
     void'($urandom(seed));
     errors = 0;
+    examples_covered = '0;
     rcycle = 0;
     ring_next_id = 0;
     clocks_on = 0;
