--- a/model/rce_model_pkg.sv
+++ b/model/rce_model_pkg.sv
@@ -42,15 +42,23 @@
   // the engine holds each set at least 8 lane cycles, so two loads are that far apart
   localparam int LOAD_GAP = 8;
 
+  localparam int UNKNOWN_WORD = 32'h3fff_ffff;
+
   // An RLS_CLEAR lands in aclk at some point of a window that the bench gives in lane
   // cycles. A capture still waiting for its slot when the clear lands is lost, and one
-  // can wait up to a capture interval behind re-initializations and the other lanes,
-  // which opens the window this many words early.
+  // can wait up to 24 aclk cycles for the other lanes, which opens the window this many
+  // words early.
   localparam int CLEAR_EARLY = 80;
 
   // words after the window in which a capture may still fall to the re-initialization
   localparam int CLEAR_SPAN = 74;
 
+  // A capture announced in cycle t reaches the engine about 14 lane cycles later, so an
+  // RLS_CTRL change landing in a window of lane cycles may meet captures announced from
+  // this many cycles before the window to this many after it.
+  localparam int ENABLE_BEFORE = 24;
+  localparam int ENABLE_AFTER = 4;
+
   // set to keep a short history of each candidate's choices for mismatch reports
   bit trace = 0;
 
@@ -94,6 +102,7 @@
     bit optional;
     bit skippable;
     bit restart;
+    int clear_index;
   } pending_set_t;
 
   typedef struct {
@@ -534,7 +543,6 @@
     int arst_seen;
     int arst_marked;
     int clears_done;
-    int others_done;
     int last_load;
     int last_config;
     int config_delay_max;
@@ -543,6 +551,16 @@
     rce_engine engine;
     string history;
 
+    // The last clear whose zero set this state loaded, and the words in which it may have,
+    // a range once states that differ only there merge
+    int clear_loaded;
+    int clear_low;
+    int clear_high;
+
+    // the last capture taken, and whether it waits for a slot at the engine
+    int capture_word;
+    bit capture_waits;
+
     function new();
       setup = default_config();
       for (int i = 0; i < TAPS; i++) settle[i] = 0;
@@ -556,7 +574,11 @@
       arst_seen = 0;
       arst_marked = 0;
       clears_done = 0;
-      others_done = 0;
+      clear_loaded = -1;
+      clear_low = -1;
+      clear_high = -1;
+      capture_word = -1;
+      capture_waits = 0;
       last_load = -1000;
       last_config = -1000;
       config_delay_max = 0;
@@ -583,7 +605,11 @@
       other.arst_seen = arst_seen;
       other.arst_marked = arst_marked;
       other.clears_done = clears_done;
-      other.others_done = others_done;
+      other.clear_loaded = clear_loaded;
+      other.clear_low = clear_low;
+      other.clear_high = clear_high;
+      other.capture_word = capture_word;
+      other.capture_waits = capture_waits;
       other.last_load = last_load;
       other.last_config = last_config;
       other.config_delay_max = config_delay_max;
@@ -605,7 +631,8 @@
       if (fill != other.fill || clearing != other.clearing || clear_last != other.clear_last) return 0;
       if (in_reset != other.in_reset || reset_last != other.reset_last) return 0;
       if (word0 != other.word0 || arst_seen != other.arst_seen || arst_marked != other.arst_marked) return 0;
-      if (clears_done != other.clears_done || others_done != other.others_done) return 0;
+      if (clears_done != other.clears_done) return 0;
+      if (clear_loaded != other.clear_loaded) return 0;
       for (int i = 0; i < TAPS; i++) begin
         if (settle[i] != other.settle[i]) return 0;
       end
@@ -623,6 +650,7 @@
         if (set_queue[i].optional != other.set_queue[i].optional) return 0;
         if (set_queue[i].skippable != other.set_queue[i].skippable) return 0;
         if (set_queue[i].restart != other.set_queue[i].restart) return 0;
+        if (set_queue[i].clear_index != other.set_queue[i].clear_index) return 0;
       end
       return engine.same_outside(other.engine);
     endfunction
@@ -656,6 +684,7 @@
       entry.optional = 0;
       entry.skippable = 0;
       entry.restart = 0;
+      entry.clear_index = -1;
       set_queue.push_back(entry);
     endfunction
 
@@ -676,6 +705,8 @@
     capture_t capture;
   } word_result_t;
 
+  typedef class rce_schedule;
+
   // Scoreboard of one lane: follows every state the lane may be in and keeps those
   // whose output words match what the design sent
   class rce_lane_model;
@@ -689,8 +720,15 @@
     int arst_release [$];
     int clear_first [$];
     int clear_last [$];
-    int other_first [$];
-    int other_last [$];
+    int clear_index [$];
+
+    // RLS_CTRL lane enable as it changes, each change landing between two lane cycles
+    bit enable_value [$];
+    int enable_first [$];
+    int enable_last [$];
+
+    // shared with the other lanes, for the engine's schedule
+    rce_schedule schedule;
 
     int coef_seen [coef_set_t];
 
@@ -778,6 +816,10 @@
 
     function void release_state(rce_lane_state c, int k_release, lane_config_t held);
       pending_config_t entry;
+
+      // a clear that landed during the reset re-initialized the lane before it ended
+      while (c.clears_done < clear_first.size() && clear_last[c.clears_done] < k_release) apply_clear(c);
+
       c.word0 = k_release + 2;
       c.reset_last = k_release + 4;
       c.setup = default_config();
@@ -821,16 +863,31 @@
       arst_release.push_back(k_release);
     endfunction
 
-    // RLS_CLEAR of this lane, landing in aclk between the two lane cycles given
-    function void rls_clear(int first, int last);
+    // RLS_CLEAR of this lane, landing in aclk between the two lane cycles given; index
+    // numbers the clears of every lane
+    function void rls_clear(int first, int last, int index);
       clear_first.push_back(first);
       clear_last.push_back(last);
+      clear_index.push_back(index);
     endfunction
 
-    // RLS_CLEAR of other lanes only
-    function void rls_clear_other(int first, int last);
-      other_first.push_back(first);
-      other_last.push_back(last);
+    function void rls_enable(bit value, int first, int last);
+      enable_value.push_back(value);
+      enable_first.push_back(first);
+      enable_last.push_back(last);
+    endfunction
+
+    // Enable that a capture announced in the given cycle finds at the engine. A capture
+    // announced while a change may be landing could find either, and known is then 0.
+    function bit enabled_at(int toggle, output bit known);
+      bit value;
+      value = settings.enabled;
+      known = 1;
+      foreach (enable_value[i]) begin
+        if (toggle > enable_last[i] + ENABLE_AFTER) value = enable_value[i];
+        else if (toggle >= enable_first[i] - ENABLE_BEFORE) known = 0;
+      end
+      return value;
     endfunction
 
     // The clear re-initializes the engine's state of the lane. Sets sent before it may
@@ -843,6 +900,7 @@
         c.set_queue[j].skippable = 1;
       end
       c.push_restart(c.engine.reinit(settings, 0), clear_first[a], clear_last[a] + RESET_SET_LATEST);
+      c.set_queue[c.set_queue.size() - 1].clear_index = clear_index[a];
       if (trace) c.history = $sformatf("%s clear%0d", c.history, a);
       c.clears_done++;
     endfunction
@@ -976,6 +1034,12 @@
             loaded = s.copy();
             loaded.coef = s.set_queue[j].set;
             loaded.last_load = n;
+            // the word of a zero set that changes no coefficient is not seen
+            if (s.set_queue[j].clear_index >= 0) begin
+              loaded.clear_loaded = s.set_queue[j].clear_index;
+              loaded.clear_low = (s.coef.coef == s.set_queue[j].set.coef) ? 0 : n;
+              loaded.clear_high = (s.coef.coef == s.set_queue[j].set.coef) ? UNKNOWN_WORD : n;
+            end
             if (!s.set_queue[j].optional) begin
               int delay;
               delay = n - s.set_queue[j].earliest;
@@ -1101,23 +1165,11 @@
     endfunction
 
     // A capture near a pending clear is taken before the clear lands, dropped by it, or
-    // taken after its re-initialization. One near a clear of other lanes may wait behind
-    // their re-initializations until the lane's next capture replaces it.
+    // taken after its re-initialization. A clear of other lanes changes nothing here.
     function void serve_capture(rce_lane_state c, capture_t capture, int toggle,
                                 ref rce_lane_state out [$]);
       int a;
-      int b;
       rce_lane_state cleared;
-      b = c.others_done;
-      if (b < other_first.size() && toggle >= other_first[b] - CLEAR_EARLY
-          && toggle <= other_last[b] + CLEAR_SPAN) begin
-        rce_lane_state replaced;
-        replaced = c.copy();
-        replaced.others_done++;
-        replaced.engine.drops++;
-        if (trace) replaced.history = $sformatf("%s replaced@%0d", replaced.history, toggle);
-        out.push_back(replaced);
-      end
       a = c.clears_done;
       if (a >= clear_first.size() || toggle < clear_first[a] - CLEAR_EARLY) begin
         serve_engine(c, capture, toggle, out);
@@ -1143,6 +1195,14 @@
                                ref rce_lane_state out [$]);
       bit may_take;
       bit may_skip;
+      bit enabled;
+      bit known;
+      enabled = enabled_at(toggle, known);
+      if (!known && capture.ok) begin
+        errors++;
+        $display("MISMATCH lane %0d: a valid capture announced in cycle %0d meets a change of its RLS_CTRL enable",
+                 lane, toggle);
+      end
       may_take = 1;
       may_skip = 0;
       foreach (arst_assert[a]) begin
@@ -1159,7 +1219,7 @@
       if (may_skip) out.push_back(c.copy());
       if (!may_take) return;
       apply_arst(c, toggle);
-      if (!capture.ok || !settings.enabled || !c.engine.takes(capture)) begin
+      if (!capture.ok || !enabled || !c.engine.takes(capture)) begin
         c.engine.drops++;
       end else begin
         coef_set_t set;
@@ -1202,6 +1262,7 @@
       rce_lane_state served [$];
       word_result_t first_result;
       bit have_first;
+      bit registered;
       int toggle;
 
       // resets and stops that begin at this word
@@ -1240,14 +1301,11 @@
                && n > clear_last[candidates[i].clears_done] + CLEAR_SPAN) begin
           apply_clear(candidates[i]);
         end
-        while (candidates[i].others_done < other_first.size()
-               && n > other_last[candidates[i].others_done] + CLEAR_SPAN) begin
-          candidates[i].others_done++;
-        end
         expand(candidates[i], n, expanded);
       end
 
       have_first = 0;
+      registered = 0;
       fill_before = expanded[0].fill;
       settle_before = expanded[0].settle;
       foreach (expanded[i]) begin
@@ -1265,6 +1323,18 @@
         if (result.capture_taken) begin
           toggle = n + 6 + int'(expanded[i].setup.mt) + 2;
           set_first_word = set_earliest(n + CAPTURE_TOGGLE_WORDS);
+          begin
+            bit enabled;
+            bit known;
+            enabled = enabled_at(toggle, known);
+            expanded[i].capture_word = n;
+            expanded[i].capture_waits = result.capture.ok && enabled;
+          end
+          if (!registered) begin
+            settle_capture(1);
+            capture_pending = n;
+            registered = 1;
+          end
           serve_capture(expanded[i], result.capture, toggle, served);
           foreach (served[s]) survivors.push_back(served[s]);
           served.delete();
@@ -1303,6 +1373,8 @@
             // the earlier load leaves the next load more room
             if (survivors[i].last_load < candidates[j].last_load) candidates[j].last_load = survivors[i].last_load;
             if (survivors[i].last_config < candidates[j].last_config) candidates[j].last_config = survivors[i].last_config;
+            if (survivors[i].clear_low < candidates[j].clear_low) candidates[j].clear_low = survivors[i].clear_low;
+            if (survivors[i].clear_high > candidates[j].clear_high) candidates[j].clear_high = survivors[i].clear_high;
             duplicate = 1;
             break;
           end
@@ -1328,6 +1400,7 @@
         while (candidates.size() > MAX_CANDIDATES) void'(candidates.pop_back());
       end
 
+      settle_capture(0);
       stream.fill[n] = candidates[0].fill;
       stream.setup[n] = candidates[0].setup;
       stream.coef[n] = candidates[0].coef;
@@ -1391,6 +1464,83 @@
       return 0;
     endfunction
 
+    // the counts of the states, for reports
+    function string counts_text();
+      string text;
+      text = "";
+      foreach (candidates[i]) begin
+        string entry;
+        entry = $sformatf("%0d and %0d", candidates[i].engine.updates, candidates[i].engine.drops);
+        if (i == 0) text = entry;
+        else if (i < 4) text = {text, ", ", entry};
+      end
+      if (candidates.size() > 4) text = $sformatf("%s and %0d more", text, candidates.size() - 4);
+      return text;
+    endfunction
+
+    // Words in which the states with these counts may have loaded the zero set of the
+    // clear, as ranges; -1 stands for a state that has not loaded it
+    function void clear_words(int updates, int drops, int index, ref int lows [$], ref int highs [$]);
+      lows.delete();
+      highs.delete();
+      foreach (candidates[i]) begin
+        if (candidates[i].engine.updates != updates || candidates[i].engine.drops != drops) continue;
+        lows.push_back(candidates[i].clear_loaded == index ? candidates[i].clear_low : -1);
+        highs.push_back(candidates[i].clear_loaded == index ? candidates[i].clear_high : -1);
+      end
+    endfunction
+
+    // Keep the states whose counts were read back and, where windows are given, that loaded
+    // the zero set of the clear in one of them, and let them merge again. Nothing is
+    // dropped when no state qualifies.
+    function bit keep_counts(int updates, int drops, int index, int lows [$], int highs [$]);
+      rce_lane_state kept [$];
+      foreach (candidates[i]) begin
+        rce_lane_state c;
+        bit fits;
+        c = candidates[i];
+        if (c.engine.updates != updates || c.engine.drops != drops) continue;
+        fits = lows.size() == 0;
+        foreach (lows[w]) begin
+          if (c.clear_loaded == index && c.clear_low <= highs[w] && c.clear_high >= lows[w]) fits = 1;
+        end
+        if (fits) kept.push_back(c);
+      end
+      if (kept.size() == 0) return 0;
+      foreach (kept[i]) begin
+        kept[i].clear_loaded = -1;
+        kept[i].clear_low = -1;
+        kept[i].clear_high = -1;
+      end
+      candidates = kept;
+      return 1;
+    endfunction
+
+    // The engine's schedule takes each capture once the states agree on whether it waits
+    // for a slot, or when it must
+    int capture_pending = -1;
+
+    function void settle_capture(bit now);
+      bit waits;
+      bit found;
+      bit split;
+      if (capture_pending < 0 || schedule == null) return;
+      found = 0;
+      split = 0;
+      foreach (candidates[i]) begin
+        if (candidates[i].capture_word != capture_pending) continue;
+        if (!found) waits = candidates[i].capture_waits;
+        else if (candidates[i].capture_waits != waits) split = 1;
+        found = 1;
+      end
+      if (split && !now) return;
+      if (split) $display("NOTE lane %0d: states differ on whether the capture of word %0d waits for a slot", lane,
+                          capture_pending);
+      schedule.add_capture(lane, capture_pending, stream.rise_time[capture_pending + CAPTURE_TOGGLE_WORDS],
+                           found && waits);
+      capture_pending = -1;
+    endfunction
+
     // probe results possible for a window starting at any word from first to last
     function bit probe_possible(int delay, int length, int first, int last, longint value,
                                 output longint nearest);
@@ -1425,4 +1575,607 @@
     endfunction
   endclass
 
+  // A capture as the engine sees it: pending from the sixth aclk edge after its toggle,
+  // counting the first edge after the toggle as edge 1
+  typedef struct {
+    int word;
+    int pending;
+    bit on_edge;
+    bit waits;
+  } slot_capture_t;
+
+  // The engine's slots from some cycle on, for one landing cycle of a clear
+  class rce_slot_run;
+    int next [LANES];
+    int wait_count [LANES];
+    int wait_pending [LANES][4];
+    bit wait_old [LANES][4];
+    int free_from [LANES];
+    bit clearing [LANES];
+    int reinit [LANES];
+    int served_after [LANES];
+    int word_low [LANES];
+    int word_high [LANES];
+    int lost [LANES];
+    int unsure [LANES];
+    int replaced [LANES];
+
+    function new(int start);
+      for (int l = 0; l < LANES; l++) begin
+        next[l] = 0;
+        wait_count[l] = 0;
+        free_from[l] = start;
+        clearing[l] = 0;
+        reinit[l] = -1;
+        served_after[l] = -1;
+        word_low[l] = 0;
+        word_high[l] = 0;
+        lost[l] = 0;
+        unsure[l] = 0;
+        replaced[l] = 0;
+      end
+    endfunction
+
+    function rce_slot_run copy();
+      rce_slot_run other;
+      other = new(0);
+      other.next = next;
+      other.wait_count = wait_count;
+      other.wait_pending = wait_pending;
+      other.wait_old = wait_old;
+      other.free_from = free_from;
+      other.clearing = clearing;
+      other.reinit = reinit;
+      other.served_after = served_after;
+      other.word_low = word_low;
+      other.word_high = word_high;
+      other.lost = lost;
+      other.unsure = unsure;
+      other.replaced = replaced;
+      return other;
+    endfunction
+
+    function void add_waiting(int l, int pending, bit old);
+      if (!old) begin
+        int kept;
+        kept = 0;
+        for (int i = 0; i < wait_count[l]; i++) begin
+          if (wait_old[l][i]) begin
+            wait_pending[l][kept] = wait_pending[l][i];
+            wait_old[l][kept] = 1;
+            kept++;
+          end else begin
+            replaced[l]++;
+          end
+        end
+        wait_count[l] = kept;
+      end
+      if (wait_count[l] < 4) begin
+        wait_pending[l][wait_count[l]] = pending;
+        wait_old[l][wait_count[l]] = old;
+        wait_count[l]++;
+      end
+    endfunction
+
+    function void take_first(int l);
+      for (int i = 1; i < wait_count[l]; i++) begin
+        wait_pending[l][i - 1] = wait_pending[l][i];
+        wait_old[l][i - 1] = wait_old[l][i];
+      end
+      wait_count[l]--;
+    endfunction
+  endclass
+
+  // Cycles of warm-up before a clear's earliest landing, in which the slots of the
+  // captures settle to those of the design whatever the queue held before
+  localparam int SLOT_WARMUP = 240;
+
+  // Captures measured with the old set reach the engine up to about 33 cycles after the
+  // re-initialization's slot is chosen.
+  localparam int SLOT_TAIL = 40;
+  localparam int SLOT_LIMIT = 600;
+
+  // The engine's schedule across the lanes. Each lane model reports its captures; a
+  // clear is then worked through for every cycle in which it may land and every phase of
+  // the six-cycle count, and only the cases that agree with the counters read back, and
+  // with the word in which each lane it names took its zero set, are kept.
+  class rce_schedule;
+    real aclk_first_edge;
+    real aclk_period;
+    rce_lane_model lanes [LANES];
+    slot_capture_t captures [LANES][$];
+
+    // Cases still open: the phase of aclk cycle 0 in the six-cycle count, whether a toggle
+    // that meets an aclk edge is seen on that edge, and whether a capture whose tag is from
+    // before a re-initialization waits for a slot before it is dropped
+    bit live [6][2][2];
+
+    // captures that wait for a slot, captures dropped on arrival, captures lost to clears
+    int waiting [LANES];
+    int dropped [LANES];
+    int lost [LANES];
+
+    int clear_mask [$];
+    real clear_first [$];
+    real clear_last [$];
+    int clear_unchecked [$];
+
+    // which of the Re-initialization examples the last clear checked was
+    bit [2:0] example;
+
+    // per lane, the words in which the states with the counts read back took the zero set,
+    // and the windows that the cases of the schedule which fit allow for it
+    int word_lows [LANES][$];
+    int word_highs [LANES][$];
+    int fit_lows [LANES][$];
+    int fit_highs [LANES][$];
+
+    function new(real aclk_first_edge, real aclk_period);
+      this.aclk_first_edge = aclk_first_edge;
+      this.aclk_period = aclk_period;
+      engine_reset();
+    endfunction
+
+    function void engine_reset();
+      for (int p = 0; p < 6; p++) begin
+        for (int e = 0; e < 2; e++) begin
+          for (int o = 0; o < 2; o++) live[p][e][o] = 1;
+        end
+      end
+      for (int l = 0; l < LANES; l++) begin
+        waiting[l] = 0;
+        dropped[l] = 0;
+        lost[l] = 0;
+      end
+    endfunction
+
+    function longint picoseconds(real t);
+      return longint'(t * 1000.0);
+    endfunction
+
+    function real edge_time(int k);
+      return aclk_first_edge + k * aclk_period;
+    endfunction
+
+    // aclk cycle in which a time falls
+    function int cycle_of(real t);
+      return int'((picoseconds(t) - picoseconds(aclk_first_edge)) / picoseconds(aclk_period));
+    endfunction
+
+    function void add_capture(int lane, int word, real toggle, bit waits);
+      slot_capture_t entry;
+      longint delta;
+      delta = picoseconds(toggle) - picoseconds(aclk_first_edge);
+      entry.word = word;
+      entry.waits = waits;
+      entry.on_edge = delta % picoseconds(aclk_period) == 0;
+      entry.pending = int'(delta / picoseconds(aclk_period)) + 6;
+      captures[lane].push_back(entry);
+      if (waits) waiting[lane]++;
+      else dropped[lane]++;
+    endfunction
+
+    // An RLS_CLEAR, numbered before its frame is written
+    function int add_clear(int mask);
+      clear_mask.push_back(mask);
+      clear_first.push_back(0.0);
+      clear_last.push_back(0.0);
+      clear_unchecked.push_back(0);
+      return clear_mask.size() - 1;
+    endfunction
+
+    // The clear lands in aclk between two times. Lanes in unchecked are not held to the
+    // word of their zero set (a lane in reset or with its clock stopped).
+    function void place_clear(int index, real first, real last, int unchecked);
+      clear_first[index] = first;
+      clear_last[index] = last;
+      clear_unchecked[index] = unchecked;
+    endfunction
+
+    // first lane cycle that ends on an edge at (or strictly after) a time; -1 if not run yet
+    function int lane_cycle_at(int lane, real t, bit strictly);
+      rce_lane_stream stream;
+      longint target;
+      int low;
+      int high;
+      stream = lanes[lane].stream;
+      target = picoseconds(t);
+      low = 0;
+      high = stream.size - 1;
+      while (low < high) begin
+        int middle;
+        longint rise;
+        middle = (low + high) / 2;
+        rise = picoseconds(stream.rise_time[middle]);
+        if (stream.rise_time[middle] == 0.0 || (strictly ? rise > target : rise >= target)) high = middle;
+        else low = middle + 1;
+      end
+      if (stream.rise_time[low] == 0.0) return -1;
+      return low;
+    endfunction
+
+    // words from which a lane may use a zero set whose slot was chosen in cycle k
+    function void zero_set_words(int lane, int k, output int low, output int high);
+      real sent;
+      int first;
+      int last;
+      sent = edge_time(k + 1 + 17);
+      first = lane_cycle_at(lane, sent, 0);
+      last = lane_cycle_at(lane, sent, 1);
+      if (first < 0 || last < 0) begin
+        low = UNKNOWN_WORD;
+        high = UNKNOWN_WORD;
+      end else begin
+        low = first + SET_USE_WORDS;
+        high = last + SET_USE_WORDS + 1;
+      end
+    endfunction
+
+    function int pending_of(slot_capture_t capture, bit seen);
+      return capture.pending - ((seen && capture.on_edge) ? 1 : 0);
+    endfunction
+
+    // one aclk cycle of the engine's slots
+    function void step_run(rce_slot_run r, int k, int offset, bit seen, bit old_waits, int mask, int landing);
+      int best;
+
+      // captures that the engine sees pending from this cycle
+      for (int l = 0; l < LANES; l++) begin
+        while (r.next[l] < captures[l].size()) begin
+          slot_capture_t capture;
+          int pending;
+          capture = captures[l][r.next[l]];
+          pending = pending_of(capture, seen);
+          if (pending > k) break;
+          r.next[l]++;
+          if (!capture.waits) continue;
+          if (mask[l] && k >= landing) begin
+            if (r.reinit[l] < 0 || k <= r.reinit[l] + 6) begin
+              r.lost[l]++;
+              continue;
+            end
+            if (capture.word < r.word_high[l]) begin
+              if (capture.word < r.word_low[l]) r.lost[l]++;
+              else r.unsure[l]++;
+              if (old_waits) r.add_waiting(l, pending, 1);
+              continue;
+            end
+          end
+          r.add_waiting(l, pending, 0);
+        end
+      end
+
+      // the clear lands and takes the waiting captures of the lanes it names
+      if (k == landing) begin
+        for (int l = 0; l < LANES; l++) begin
+          if (!mask[l]) continue;
+          for (int i = 0; i < r.wait_count[l]; i++) begin
+            if (!r.wait_old[l][i]) r.lost[l]++;
+          end
+          r.wait_count[l] = 0;
+          r.clearing[l] = 1;
+        end
+      end
+
+      if ((k + offset) % 6 != 5) return;
+
+      // oldest capture first, the lower lane on a tie, passing over lanes still writing back
+      best = -1;
+      for (int l = 0; l < LANES; l++) begin
+        if (r.wait_count[l] == 0 || k < r.free_from[l]) continue;
+        if (best < 0 || r.wait_pending[l][0] < r.wait_pending[best][0]) best = l;
+      end
+      if (best >= 0) begin
+        r.take_first(best);
+        r.free_from[best] = k + 18;
+        if (k >= landing && r.served_after[best] < 0) r.served_after[best] = k;
+        return;
+      end
+
+      // a phase 5 that no waiting capture can use, shared by every lane ready to re-initialize
+      for (int l = 0; l < LANES; l++) begin
+        if (!r.clearing[l] || k < r.free_from[l]) continue;
+        r.clearing[l] = 0;
+        r.reinit[l] = k;
+        r.free_from[l] = k + 18;
+        zero_set_words(l, k, r.word_low[l], r.word_high[l]);
+      end
+    endfunction
+
+    // runs the slots from cycle k until the old set's captures of every named lane are in
+    function bit finish_run(rce_slot_run r, int k, int offset, bit seen, bit old_waits, int mask,
+                            int landing);
+      for (; k <= landing + SLOT_LIMIT; k++) begin
+        bit done;
+        int last;
+        step_run(r, k, offset, seen, old_waits, mask, landing);
+        done = 1;
+        last = landing;
+        for (int l = 0; l < LANES; l++) begin
+          if (!mask[l]) continue;
+          if (r.reinit[l] < 0) done = 0;
+          else if (r.reinit[l] > last) last = r.reinit[l];
+        end
+        if (done && k >= last + SLOT_TAIL) return 1;
+      end
+      return 0;
+    endfunction
+
+    function bit agrees(rce_slot_run r, int mask, int observed [LANES], bit checked [LANES]);
+      for (int l = 0; l < LANES; l++) begin
+        if (!mask[l]) begin
+          if (observed[l] != r.replaced[l]) return 0;
+          continue;
+        end
+        if (observed[l] < r.lost[l] + r.replaced[l]) return 0;
+        if (observed[l] > r.lost[l] + r.replaced[l] + r.unsure[l]) return 0;
+        if (checked[l]) begin
+          bit any;
+          any = 0;
+          for (int i = 0; i < word_lows[l].size(); i++) begin
+            if (word_lows[l][i] >= 0 && word_lows[l][i] <= r.word_high[l] && word_highs[l][i] >= r.word_low[l]) any = 1;
+          end
+          if (!any) return 0;
+        end
+      end
+      for (int l = 0; l < LANES; l++) begin
+        bit known;
+        if (!checked[l]) continue;
+        known = 0;
+        for (int i = 0; i < fit_lows[l].size(); i++) begin
+          if (fit_lows[l][i] == r.word_low[l] && fit_highs[l][i] == r.word_high[l]) known = 1;
+        end
+        if (!known) begin
+          fit_lows[l].push_back(r.word_low[l]);
+          fit_highs[l].push_back(r.word_high[l]);
+        end
+      end
+      return 1;
+    endfunction
+
+    // Which of the Re-initialization examples a clear is, for the captures of all lanes
+    // pending in cycle e and P the phase 5 that follows: 1 for a clear of every lane
+    // landing before P whose lanes share slot P, 2 for a clear of every lane landing while
+    // lane 2 waits, 3 for a clear of lanes 0 and 1 landing after lane 1's update has
+    // started, until lane 3's starts, after which they share slot P + 24. The landings of
+    // example 3 from P + 7 to P + 24 show alike, and those up to P + 12 are checked
+    // against the slots that the example gives.
+    function int example_of(rce_slot_run r, int mask, int landing, int e, int offset, ref int errors);
+      int p;
+      p = e;
+      while ((p + offset) % 6 != 5) p++;
+      if (mask == 4'hF && landing >= p - 5 && landing <= p) begin
+        for (int l = 0; l < LANES; l++) begin
+          if (r.reinit[l] != p) return 0;
+        end
+        return 1;
+      end
+      if (mask == 4'hF && landing >= p + 7 && landing <= p + 12) begin
+        if (r.reinit[2] != p + 12 || r.reinit[3] != p + 12 || r.reinit[0] != p + 18 || r.reinit[1] != p + 24) begin
+          errors++;
+          $display("MISMATCH schedule: a clear of every lane landing while lane 2 waits re-initializes the lanes %0d %0d %0d %0d cycles after P",
+                   r.reinit[0] - p, r.reinit[1] - p, r.reinit[2] - p, r.reinit[3] - p);
+        end
+        return 2;
+      end
+      if (mask == 4'h3 && landing >= p + 7 && landing <= p + 24) begin
+        if (landing <= p + 12 && (r.served_after[2] != p + 12 || r.served_after[3] != p + 18)) begin
+          errors++;
+          $display("MISMATCH schedule: a clear of lanes 0 and 1 landing while lane 2 waits serves lanes 2 and 3 %0d and %0d cycles after P",
+                   r.served_after[2] - p, r.served_after[3] - p);
+        end
+        if (r.reinit[0] != p + 24 || r.reinit[1] != p + 24 || r.lost[2] != 0 || r.lost[3] != 0) return 0;
+        return 3;
+      end
+      return 0;
+    endfunction
+
+    // Checks the counters read back after a clear, with every lane stopped. Reference is the
+    // word of a capture of lane 0 near the clear, for the examples, or -1. Returns the
+    // number of errors.
+    function int check_clear(int index, int updates [LANES], int drops [LANES], int reference);
+      int mask;
+      int errors;
+      int first;
+      int last;
+      int start;
+      int observed [LANES];
+      bit checked [LANES];
+      bit next_live [6][2][2];
+      int fits;
+      int low_landing;
+      int high_landing;
+      int reinit_low [LANES];
+      int reinit_high [LANES];
+      int lost_low [LANES];
+      int lost_high [LANES];
+      int examples_seen;
+      int example_kind;
+      int queue_low;
+      int queue_high;
+      string text;
+
+      mask = clear_mask[index];
+      errors = 0;
+      first = cycle_of(clear_first[index]) + 1;
+      last = cycle_of(clear_last[index]) + 1;
+      start = first - SLOT_WARMUP;
+      for (int l = 0; l < LANES; l++) begin
+        observed[l] = drops[l] - dropped[l] - lost[l];
+        checked[l] = mask[l] && !clear_unchecked[index][l];
+        lanes[l].settle_capture(1);
+      end
+      for (int l = 0; l < LANES; l++) begin
+        lanes[l].clear_words(updates[l], drops[l], index, word_lows[l], word_highs[l]);
+        if (word_lows[l].size() == 0) begin
+          errors++;
+          $display("MISMATCH lane %0d: no state of the model has UPDATES_N %0d and DROPS_N %0d after clear %0d (%s)",
+                   l, updates[l], drops[l], index, lanes[l].counts_text());
+        end
+        fit_lows[l].delete();
+        fit_highs[l].delete();
+        reinit_low[l] = UNKNOWN_WORD;
+        reinit_high[l] = -1;
+        lost_low[l] = UNKNOWN_WORD;
+        lost_high[l] = -1;
+      end
+      for (int p = 0; p < 6; p++) begin
+        for (int e = 0; e < 2; e++) begin
+          for (int o = 0; o < 2; o++) next_live[p][e][o] = 0;
+        end
+      end
+      fits = 0;
+      low_landing = UNKNOWN_WORD;
+      high_landing = -1;
+      examples_seen = 0;
+      example_kind = 0;
+      queue_low = UNKNOWN_WORD;
+      queue_high = -UNKNOWN_WORD;
+
+      for (int offset = 0; offset < 6; offset++) begin
+        for (int seen = 0; seen < 2; seen++) begin
+          rce_slot_run base;
+          int aligned;
+          if (!live[offset][seen][0] && !live[offset][seen][1]) continue;
+          base = new(start);
+          for (int l = 0; l < LANES; l++) begin
+            while (base.next[l] < captures[l].size() && pending_of(captures[l][base.next[l]], seen) < start) base.next[l]++;
+          end
+          for (int k = start; k < first; k++) step_run(base, k, offset, seen, 0, mask, UNKNOWN_WORD);
+
+          // the cycle in which the captures of every lane are pending together, if they are
+          aligned = -1;
+          if (reference >= 0) begin
+            for (int i = 0; i < captures[0].size(); i++) begin
+              if (captures[0][i].word == reference) aligned = pending_of(captures[0][i], seen);
+            end
+            for (int l = 1; l < LANES; l++) begin
+              bit found;
+              found = 0;
+              for (int i = 0; i < captures[l].size(); i++) begin
+                if (pending_of(captures[l][i], seen) == aligned) found = 1;
+              end
+              if (!found) aligned = -1;
+            end
+          end
+
+          for (int landing = first; landing <= last; landing++) begin
+            for (int old_waits = 0; old_waits < 2; old_waits++) begin
+              rce_slot_run r;
+              if (!live[offset][seen][old_waits]) continue;
+              r = base.copy();
+              if (!finish_run(r, landing, offset, seen, old_waits, mask, landing)) continue;
+              for (int l = 0; l < LANES; l++) begin
+                if (r.lost[l] < lost_low[l]) lost_low[l] = r.lost[l];
+                if (r.lost[l] + r.unsure[l] > lost_high[l]) lost_high[l] = r.lost[l] + r.unsure[l];
+              end
+              if (!agrees(r, mask, observed, checked)) continue;
+              fits++;
+              next_live[offset][seen][old_waits] = 1;
+              if (landing < low_landing) low_landing = landing;
+              if (landing > high_landing) high_landing = landing;
+              for (int l = 0; l < LANES; l++) begin
+                if (!mask[l]) continue;
+                if (r.reinit[l] < reinit_low[l]) reinit_low[l] = r.reinit[l];
+                if (r.reinit[l] > reinit_high[l]) reinit_high[l] = r.reinit[l];
+              end
+              if (aligned >= 0) begin
+                int kind;
+                int p;
+                p = aligned;
+                while ((p + offset) % 6 != 5) p++;
+                if (landing - p < queue_low) queue_low = landing - p;
+                if (landing - p > queue_high) queue_high = landing - p;
+                kind = example_of(r, mask, landing, aligned, offset, errors);
+                if (examples_seen == 0) example_kind = kind;
+                else if (kind != example_kind) example_kind = 0;
+                examples_seen++;
+              end
+            end
+            step_run(base, landing, offset, seen, 0, mask, UNKNOWN_WORD);
+          end
+        end
+      end
+
+      text = "";
+      for (int l = 0; l < LANES; l++) text = $sformatf("%s %0d", text, observed[l]);
+      if (fits == 0) begin
+        errors++;
+        for (int l = 0; l < LANES; l++) begin
+          if (!mask[l] && observed[l] != 0) begin
+            $display("MISMATCH lane %0d: DROPS_N rose by %0d at the RLS_CLEAR of mask %h, which does not name the lane; expected no loss",
+                     l, observed[l], mask);
+          end else if (mask[l] && (observed[l] < lost_low[l] || observed[l] > lost_high[l])) begin
+            $display("MISMATCH lane %0d: lost %0d captures to the RLS_CLEAR of mask %h; the engine's schedule allows %0d to %0d",
+                     l, observed[l], mask, lost_low[l], lost_high[l]);
+          end
+        end
+        $display("MISMATCH clear %0d of mask %h: losses%s fit no landing cycle and phase of the engine's schedule (zero sets in words %s)",
+                 index, mask, text, words_text(mask));
+      end else begin
+        live = next_live;
+        example = '0;
+        if (example_kind > 0) example[example_kind - 1] = 1;
+        if (examples_seen > 0) text = $sformatf("%s; with the four captures pending together, lands %0d to %0d cycles after P",
+                                                text, queue_low, queue_high);
+        $display("clear %0d of mask %h: losses%s; lands in aclk cycles %0d to %0d, %0d to %0d after byte 3 (%0d cases), re-initializes%s",
+                 index, mask, text, low_landing, high_landing, low_landing - first + 1, high_landing - first + 1, fits,
+                 reinit_text(mask, reinit_low, reinit_high));
+        if (example_kind > 0) $display("clear %0d is Re-initialization example %0d", index, example_kind);
+      end
+
+      // the other counters follow, and the model keeps only the states that agree
+      for (int l = 0; l < LANES; l++) begin
+        int none [$];
+        lost[l] += observed[l];
+        if (updates[l] != waiting[l] - lost[l]) begin
+          errors++;
+          $display("MISMATCH lane %0d: UPDATES_N read %0d after clear %0d, expected %0d (%0d captures waited, %0d lost)",
+                   l, updates[l], index, waiting[l] - lost[l], waiting[l], lost[l]);
+        end
+        if (checked[l] && fits > 0) void'(lanes[l].keep_counts(updates[l], drops[l], index, fit_lows[l], fit_highs[l]));
+        else void'(lanes[l].keep_counts(updates[l], drops[l], index, none, none));
+      end
+      return errors;
+    endfunction
+
+    // the cases of the engine still open, for reports
+    function string live_text();
+      string text;
+      text = "";
+      for (int p = 0; p < 6; p++) begin
+        for (int e = 0; e < 2; e++) begin
+          for (int o = 0; o < 2; o++) begin
+            if (!live[p][e][o]) continue;
+            text = $sformatf("%s%s cycle 0 in phase %0d, a toggle on an aclk edge seen %s, a capture with an old tag %s",
+                             text, text == "" ? "" : ";", p, e ? "on it" : "on the next", o ? "waits" : "does not wait");
+          end
+        end
+      end
+      return text;
+    endfunction
+
+    function string words_text(int mask);
+      string text;
+      text = "";
+      for (int l = 0; l < LANES; l++) begin
+        if (!mask[l]) continue;
+        text = $sformatf("%s lane %0d:", text, l);
+        for (int i = 0; i < word_lows[l].size(); i++) text = $sformatf("%s %0d-%0d", text, word_lows[l][i], word_highs[l][i]);
+      end
+      return text;
+    endfunction
+
+    function string reinit_text(int mask, int low [LANES], int high [LANES]);
+      string text;
+      text = "";
+      for (int l = 0; l < LANES; l++) begin
+        if (!mask[l]) continue;
+        if (low[l] == high[l]) text = $sformatf("%s lane %0d in %0d,", text, l, low[l]);
+        else text = $sformatf("%s lane %0d in %0d to %0d,", text, l, low[l], high[l]);
+      end
+      return text.substr(0, text.len() - 2);
+    endfunction
+  endclass
+
 endpackage
