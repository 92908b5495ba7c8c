// Bit-exact reference model of the lane and the RLS engine, used as the testbench scoreboard

package rce_model_pkg;

  import rce_pkg::*;

  localparam int SETTLE_WORDS = 3;
  localparam int FILL_MAX = 255;
  localparam int FILL_OK = 128;

  // Lane word windows for events whose lane cycle is not fixed by the specification,
  // counted from the capture toggle. A set crosses into aclk, waits under 30 aclk
  // cycles for the engine, takes an update of 17 and crosses back, so it is loaded
  // by 140 words after the toggle.
  localparam int SET_LATEST = 140;

  // Earliest use of a set, from the specification's coefficient timing. The toggle of
  // capture word n changes at the end of cycle n + 11, the engine sends the set on the
  // 24th aclk edge after the toggle at the earliest, and the lane uses it from output
  // word c + 4 on, where cycle c ends at the first lane clock edge at or after the send.
  localparam int CAPTURE_TOGGLE_WORDS = 11;
  localparam int SEND_ACLK_EDGES = 24;
  localparam int SET_USE_WORDS = 4;
  localparam int RESET_SET_LATEST = 180;
  localparam int CONFIG_EARLY = -6;
  localparam int CONFIG_LATEST = 180;

  // the lane copies its configuration at request rises, one handshake round apart
  localparam int CONFIG_GAP = 30;
  localparam int FILL_CLEAR_WORDS = 64;
  localparam int ARST_MARGIN = 16;

  // A capture announced up to 30 aclk cycles after the engine reset may find its lane's
  // re-initialization still pending, and is then dropped; either outcome is accepted.
  localparam int ARST_ACCEPT = 64;

  // A set is sent at most this many words after the earliest word that may use it, about
  // 60 for an update and 130 for a zero set, counted from its aclk reset's release.
  localparam int SET_SENT_WORDS = 60;
  localparam int ZERO_SET_SENT_WORDS = 130;

  // The re-initialization at the end of a lane's reset writes its bank from about 32 ns
  // after the release (two synchronizer edges, a phase 5, and 15 edges to the write) to
  // about 120 ns after it, behind an update in flight and the slots that others take.
  // An aclk reset asserted before the write stops it, and its own zero set takes the tag
  // that the lost one would have had.
  localparam real REINIT_WRITE_EARLIEST_NS = 32.0;
  localparam real REINIT_WRITE_LATEST_NS = 120.0;
  localparam int MAX_CANDIDATES = 3000;

  // Lane states that show the same sets but differ inside the engine (a capture whose tag
  // could not be told) are kept up to this many; the rest are dropped and counted.
  localparam int ENGINE_VARIANTS = 16;

  // the engine holds each set at least 8 lane cycles, so two loads are that far apart
  localparam int LOAD_GAP = 8;

  localparam int UNKNOWN_WORD = 32'h3fff_ffff;

  // An RLS_CLEAR lands in aclk at some point of a window that the bench gives in lane
  // cycles. A capture still waiting for its slot when the clear lands is lost, and one
  // can wait up to 24 aclk cycles for the other lanes, which opens the window this many
  // words early.
  localparam int CLEAR_EARLY = 80;

  // words after the window in which a capture may still fall to the re-initialization
  localparam int CLEAR_SPAN = 74;

  // A capture announced in cycle t reaches the engine about 14 lane cycles later, so an
  // RLS_CTRL change landing in a window of lane cycles may meet captures announced from
  // this many cycles before the window to this many after it.
  localparam int ENABLE_BEFORE = 24;
  localparam int ENABLE_AFTER = 4;

  // set to keep a short history of each candidate's choices for mismatch reports
  bit trace = 0;

  typedef enum int {
    SOURCE_HISTORY,
    SOURCE_SRAM,
    SOURCE_NONE
  } tap_source_e;

  // lane configuration as copied into lclk
  typedef struct packed {
    logic [1:0] mt;
    logic [3:0] mf;
    logic [6:0] level;
    logic [TAPS-1:0] enable;
    logic [TAPS-1:0][11:0] delay;
    logic borrow;
    logic [2:0] probe_tap;
    logic [3:0] probe_len;
    logic [11:0] probe_delay;
  } lane_config_t;

  typedef struct packed {
    logic [TAPS-1:0][COEF_W-1:0] coef;
    logic [1:0] tag;
  } coef_set_t;

  // same field order as cap_data
  typedef struct packed {
    logic ok;
    logic [1:0] tag;
    logic [TAPS-1:0] parked;
    logic [TAPS-1:0][REG_W-1:0] x;
    logic [ERR_W-1:0] e;
  } capture_t;

  typedef struct {
    coef_set_t set;
    int earliest;
    int latest;
    bit optional;
    bit skippable;
    bit restart;
    int clear_index;
  } pending_set_t;

  typedef struct {
    lane_config_t setup;
    int earliest;
    int latest;
  } pending_config_t;

  typedef struct {
    int forget;
    int p0_shift;
    bit enabled;
  } engine_settings_t;

  // arithmetic helpers

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int leading_one(longint value);
    for (int i = 62; i >= 0; i--) begin
      if (value[i]) return i;
    end
    return 0;
  endfunction

  function automatic longint shift(longint value, int amount);
    if (amount >= 0) return value <<< amount;
    return value >>> (-amount);
  endfunction

  function automatic longint recip_table(int index);
    return (longint'(1) <<< 23) / (129 + 2 * index);
  endfunction

  function automatic int decision_value(logic [1:0] bits);
    return 2 * int'(bits) - 3;
  endfunction

  function automatic lane_config_t default_config();
    lane_config_t setup;
    setup = '0;
    setup.mt = 2'd2;
    setup.mf = 4'd2;
    setup.level = 7'd32;
    return setup;
  endfunction

  // the probe delay and length change nothing that the lane model can see
  function automatic bit same_effect(lane_config_t a, lane_config_t b);
    a.probe_delay = '0;
    b.probe_delay = '0;
    a.probe_len = '0;
    b.probe_len = '0;
    if (!a.borrow) a.probe_tap = '0;
    if (!b.borrow) b.probe_tap = '0;
    return a == b;
  endfunction

  function automatic int clamp_delay(int delay);
    if (delay < DELAY_MIN) return DELAY_MIN;
    if (delay > DELAY_MAX) return DELAY_MAX;
    return delay;
  endfunction

  function automatic tap_source_e tap_source(int delay, int mt, int mf);
    int q;
    q = clamp_delay(delay) / SYMS;
    if (q <= 19 + mt) return SOURCE_HISTORY;
    if (q >= 8 + mf) return SOURCE_SRAM;
    return SOURCE_NONE;
  endfunction

  function automatic bit tap_borrowed(lane_config_t setup, int tap);
    return setup.borrow && int'(setup.probe_tap) == tap;
  endfunction

  function automatic bit tap_parked(lane_config_t setup, int tap);
    return !setup.enable[tap] || tap_borrowed(setup, tap);
  endfunction

  function automatic int probe_words(lane_config_t setup);
    int len;
    len = int'(setup.probe_len);
    if (len < 4) len = 4;
    return 1 << len;
  endfunction

  function automatic int coef_value(coef_set_t set, int tap);
    return int'($signed(set.coef[tap]));
  endfunction

  function automatic string coef_text(coef_set_t set);
    string text;
    text = "";
    for (int j = 0; j < TAPS; j++) text = $sformatf("%s%s%0d", text, (j == 0) ? "" : " ", coef_value(set, j));
    return $sformatf("{%s} tag %0d", text, set.tag);
  endfunction

  function automatic coef_set_t zero_set(int tag);
    coef_set_t set;
    set = '0;
    set.tag = 2'(tag);
    return set;
  endfunction

  // Recorded traffic of one lane, indexed by lane cycle: input word n at the west port
  // in cycle n, output word n seen in cycle n + 6, decisions by the cycle they arrive.
  class rce_lane_stream;
    int size;
    logic [WORD_W-1:0] sample [];
    bit in_valid [];
    logic [DEC_W-1:0] tent [];
    bit tent_valid [];
    logic [DEC_W-1:0] final_dec [];
    bit final_valid [];
    logic [WORD_W-1:0] out_sample [];
    bit out_valid [];
    bit out_seen [];
    bit judged [];

    // time of the lane clock edge that ends each cycle
    real rise_time [];

    // per word, as formed by the first surviving candidate
    int fill [];
    lane_config_t setup [];
    coef_set_t coef [];

    function new(int size);
      this.size = size;
      sample = new[size];
      in_valid = new[size];
      tent = new[size];
      tent_valid = new[size];
      final_dec = new[size];
      final_valid = new[size];
      out_sample = new[size];
      out_valid = new[size];
      out_seen = new[size];
      judged = new[size];
      rise_time = new[size];
      fill = new[size];
      setup = new[size];
      coef = new[size];
      foreach (in_valid[i]) begin
        in_valid[i] = 0;
        tent_valid[i] = 0;
        final_valid[i] = 0;
        out_seen[i] = 0;
        judged[i] = 0;
        rise_time[i] = 0.0;
        fill[i] = 0;
      end
    endfunction

    function int input_sample(int word, int symbol);
      return int'($signed(sample[word][8 * symbol +: 8]));
    endfunction

    function int output_sample(int word, int symbol);
      return int'($signed(out_sample[word][8 * symbol +: 8]));
    endfunction

    // decision of symbol p of word m as read by a tap in output word n
    function bit decision(tap_source_e source, int mt, int mf, int n, int m, int symbol,
                          int fill_n, output int value);
      int cycle;
      value = 0;
      if (m < 0) return 0;
      if (n - m >= fill_n) return 0;
      if (source == SOURCE_HISTORY) begin
        cycle = m + 6 + mt;
        if (cycle >= size || !tent_valid[cycle]) return 0;
        value = decision_value(tent[cycle][2 * symbol +: 2]);
        return 1;
      end
      if (source == SOURCE_SRAM) begin
        cycle = m + 6 + mf;
        if (cycle >= size || !final_valid[cycle]) return 0;
        value = decision_value(final_dec[cycle][2 * symbol +: 2]);
        return 1;
      end
      return 0;
    endfunction

    // regressor of symbol p of word n at a delay, 0 where unusable
    function int regressor(int delay, int mt, int mf, int n, int symbol, int fill_n);
      int d;
      int q;
      int r;
      int m;
      int position;
      int value;
      tap_source_e source;
      d = clamp_delay(delay);
      q = d / SYMS;
      r = d % SYMS;
      source = tap_source(d, mt, mf);
      if (symbol >= r) begin
        m = n - q;
        position = symbol - r;
      end else begin
        m = n - q - 1;
        position = symbol - r + SYMS;
      end
      if (!decision(source, mt, mf, n, m, position, fill_n, value)) return 0;
      return value;
    endfunction

    // error of symbol p of output word n against the corrected value given
    function bit error_of(int n, int symbol, int corrected, int mt, int level, output int e);
      int cycle;
      cycle = n + 6 + mt;
      e = 0;
      if (!in_valid[n]) return 0;
      if (cycle >= size || !tent_valid[cycle]) return 0;
      e = corrected - decision_value(tent[cycle][2 * symbol +: 2]) * level;
      return 1;
    endfunction
  endclass

  // RLS state of one lane in the engine
  class rce_engine;
    longint p [TAPS][TAPS];
    longint w [TAPS];
    int sent [TAPS];
    int stored [4][TAPS];
    bit known [4];
    int tag;
    int updates;
    int drops;

    function new();
      for (int i = 0; i < TAPS; i++) begin
        w[i] = 0;
        sent[i] = 0;
        for (int j = 0; j < TAPS; j++) p[i][j] = 0;
      end
      for (int t = 0; t < 4; t++) known[t] = 0;
      tag = 0;
      updates = 0;
      drops = 0;
    endfunction

    function rce_engine copy();
      rce_engine other;
      other = new();
      other.p = p;
      other.w = w;
      other.sent = sent;
      other.stored = stored;
      other.known = known;
      other.tag = tag;
      other.updates = updates;
      other.drops = drops;
      return other;
    endfunction

    // same sets sent and same counts, whatever the state of w and P
    function bit same_outside(rce_engine other);
      if (tag != other.tag || known != other.known) return 0;
      if (updates != other.updates || drops != other.drops) return 0;
      for (int i = 0; i < TAPS; i++) begin
        if (sent[i] != other.sent[i]) return 0;
        for (int t = 0; t < 4; t++) begin
          if (stored[t][i] != other.stored[t][i]) return 0;
        end
      end
      return 1;
    endfunction

    function bit same(rce_engine other);
      if (tag != other.tag || known != other.known) return 0;
      if (updates != other.updates || drops != other.drops) return 0;
      for (int i = 0; i < TAPS; i++) begin
        if (w[i] != other.w[i] || sent[i] != other.sent[i]) return 0;
        for (int j = 0; j < TAPS; j++) begin
          if (p[i][j] != other.p[i][j]) return 0;
        end
        for (int t = 0; t < 4; t++) begin
          if (stored[t][i] != other.stored[t][i]) return 0;
        end
      end
      return 1;
    endfunction

    // P = P0 I, w = 0, sets cleared, then the all-zero set with the next tag, or with
    // tag 1 after the lane's own reset when no set has reached its bank since the release
    function coef_set_t reinit(engine_settings_t settings, bit restart);
      longint p0;
      p0 = longint'(1) <<< (30 - settings.p0_shift);
      for (int i = 0; i < TAPS; i++) begin
        w[i] = 0;
        sent[i] = 0;
        for (int j = 0; j < TAPS; j++) p[i][j] = (i == j) ? p0 : 0;
        for (int t = 0; t < 4; t++) stored[t][i] = 0;
      end
      tag = restart ? 1 : (tag + 1) % 4;
      for (int t = 0; t < 4; t++) known[t] = (t == tag);
      return zero_set(tag);
    endfunction

    // A capture whose tag names no set sent since the re-initialization was measured
    // with a set from before it.
    function bit takes(capture_t capture);
      return known[capture.tag];
    endfunction

    function coef_set_t update(capture_t capture, engine_settings_t settings);
      longint x [TAPS];
      longint u [TAPS];
      longint um [TAPS];
      longint gm [TAPS];
      longint e_adj;
      longint s;
      longint lambda;
      longint m;
      longint r0;
      longint t;
      longint d;
      longint r1;
      longint q;
      longint u_or;
      longint p0;
      int k;
      int exponent;
      int lead;
      int su;
      coef_set_t set;

      k = settings.forget;
      if (k < 4) k = 4;
      if (k > 14) k = 14;
      p0 = longint'(1) <<< (30 - settings.p0_shift);

      // regressors
      for (int i = 0; i < TAPS; i++) begin
        x[i] = capture.parked[i] ? 0 : longint'($signed(capture.x[i]));
      end

      // adjusted error
      e_adj = 16 * longint'($signed(capture.e));
      for (int i = 0; i < TAPS; i++) begin
        e_adj -= longint'(sent[i] - stored[capture.tag][i]) * x[i];
      end
      e_adj = saturate(e_adj, EADJ_W);

      // u = P x and s
      lambda = (longint'(1) <<< 30) - (longint'(1) <<< (30 - k));
      s = lambda;
      u_or = 0;
      for (int i = 0; i < TAPS; i++) begin
        u[i] = 0;
        for (int j = 0; j < TAPS; j++) u[i] += p[i][j] * x[j];
        s += x[i] * u[i];
        u_or |= (u[i] < 0) ? -u[i] : u[i];
      end
      if (s < (longint'(1) <<< 29)) s = longint'(1) <<< 29;

      // reciprocal
      exponent = leading_one(s);
      m = s >>> (exponent - 16);
      r0 = recip_table(int'(m[15:10]));
      t = m * r0;
      d = ((longint'(1) <<< 33) - t) >>> 16;
      r1 = (r0 * d) >>> 16;

      // gain mantissas
      lead = (u_or == 0) ? 0 : leading_one(u_or);
      su = lead - 16;
      if (su < 0) su = 0;
      for (int i = 0; i < TAPS; i++) begin
        um[i] = u[i] >>> su;
        gm[i] = (r1 * um[i]) >>> 17;
      end

      // coefficients
      for (int i = 0; i < TAPS; i++) begin
        w[i] = saturate(w[i] + shift(gm[i] * e_adj, su - exponent + 15), W_W);
      end

      // P, upper triangle mirrored
      for (int i = 0; i < TAPS; i++) begin
        for (int j = i; j < TAPS; j++) begin
          q = p[i][j] - shift(gm[i] * um[j], 2 * su - exponent + 1);
          p[i][j] = saturate(q + (q >>> k), P_W);
          p[j][i] = p[i][j];
        end
      end

      // parked taps
      for (int i = 0; i < TAPS; i++) begin
        if (capture.parked[i]) begin
          w[i] = 0;
          for (int j = 0; j < TAPS; j++) begin
            p[i][j] = (i == j) ? p0 : 0;
            p[j][i] = (i == j) ? p0 : 0;
          end
        end
      end

      // send
      tag = (tag + 1) % 4;
      set = '0;
      set.tag = 2'(tag);
      for (int i = 0; i < TAPS; i++) begin
        sent[i] = int'(saturate((w[i] + (longint'(1) <<< 13)) >>> 14, COEF_W));
        stored[tag][i] = sent[i];
        set.coef[i] = COEF_W'(sent[i]);
      end
      known[tag] = 1;
      updates++;
      return set;
    endfunction
  endclass

  // One possible state of a lane: what the lane uses now and what it has still to load
  class rce_lane_state;
    lane_config_t setup;
    int settle [TAPS];
    pending_config_t config_queue [$];
    coef_set_t coef;
    pending_set_t set_queue [$];
    int fill;
    bit clearing;
    int clear_last;
    bit in_reset;
    int reset_last;
    int word0;
    int arst_seen;
    int arst_marked;
    int clears_done;
    int last_load;
    int last_config;
    int config_delay_max;
    int set_delay_min;
    int set_delay_max;
    rce_engine engine;
    string history;

    // The last clear whose zero set this state loaded, and the words in which it may have,
    // a range once states that differ only there merge
    int clear_loaded;
    int clear_low;
    int clear_high;

    // the last capture taken, and whether it waits for a slot at the engine
    int capture_word;
    bit capture_waits;

    // The last release of the lane's reset, the tag of its zero set, the lane cycles in
    // which that re-initialization may write its bank, and whether it did (1), was lost
    // to an aclk reset (2) or is not known yet (0)
    int release_cycle;
    int release_tag;
    int reinit_earliest;
    int reinit_latest;
    int reinit_state;

    function new();
      setup = default_config();
      for (int i = 0; i < TAPS; i++) settle[i] = 0;
      coef = '0;
      fill = 0;
      clearing = 0;
      clear_last = 0;
      in_reset = 1;
      reset_last = 0;
      word0 = 0;
      arst_seen = 0;
      arst_marked = 0;
      clears_done = 0;
      clear_loaded = -1;
      clear_low = -1;
      clear_high = -1;
      capture_word = -1;
      capture_waits = 0;
      release_cycle = -1;
      release_tag = 0;
      reinit_earliest = 0;
      reinit_latest = 0;
      reinit_state = 1;
      last_load = -1000;
      last_config = -1000;
      config_delay_max = 0;
      set_delay_min = 1000;
      set_delay_max = 0;
      engine = new();
      history = "";
    endfunction

    function rce_lane_state copy();
      rce_lane_state other;
      other = new();
      other.setup = setup;
      other.settle = settle;
      other.config_queue = config_queue;
      other.coef = coef;
      other.set_queue = set_queue;
      other.fill = fill;
      other.clearing = clearing;
      other.clear_last = clear_last;
      other.in_reset = in_reset;
      other.reset_last = reset_last;
      other.word0 = word0;
      other.arst_seen = arst_seen;
      other.arst_marked = arst_marked;
      other.clears_done = clears_done;
      other.clear_loaded = clear_loaded;
      other.clear_low = clear_low;
      other.clear_high = clear_high;
      other.capture_word = capture_word;
      other.capture_waits = capture_waits;
      other.release_cycle = release_cycle;
      other.release_tag = release_tag;
      other.reinit_earliest = reinit_earliest;
      other.reinit_latest = reinit_latest;
      other.reinit_state = reinit_state;
      other.last_load = last_load;
      other.last_config = last_config;
      other.config_delay_max = config_delay_max;
      other.set_delay_min = set_delay_min;
      other.set_delay_max = set_delay_max;
      other.engine = engine.copy();
      other.history = (history.len() > 240) ? history.substr(history.len() - 200, history.len() - 1) : history;
      return other;
    endfunction

    function bit same(rce_lane_state other);
      if (!same_outside(other)) return 0;
      return engine.same(other.engine);
    endfunction

    // equal in all that the lane shows, though w and P may differ
    function bit same_outside(rce_lane_state other);
      if (setup != other.setup || coef != other.coef) return 0;
      if (fill != other.fill || clearing != other.clearing || clear_last != other.clear_last) return 0;
      if (in_reset != other.in_reset || reset_last != other.reset_last) return 0;
      if (word0 != other.word0 || arst_seen != other.arst_seen || arst_marked != other.arst_marked) return 0;
      if (clears_done != other.clears_done) return 0;
      if (clear_loaded != other.clear_loaded) return 0;
      if (reinit_state != other.reinit_state || release_tag != other.release_tag) return 0;
      for (int i = 0; i < TAPS; i++) begin
        if (settle[i] != other.settle[i]) return 0;
      end
      if (config_queue.size() != other.config_queue.size()) return 0;
      foreach (config_queue[i]) begin
        if (config_queue[i].setup != other.config_queue[i].setup) return 0;
        if (config_queue[i].earliest != other.config_queue[i].earliest) return 0;
        if (config_queue[i].latest != other.config_queue[i].latest) return 0;
      end
      if (set_queue.size() != other.set_queue.size()) return 0;
      foreach (set_queue[i]) begin
        if (set_queue[i].set != other.set_queue[i].set) return 0;
        if (set_queue[i].earliest != other.set_queue[i].earliest) return 0;
        if (set_queue[i].latest != other.set_queue[i].latest) return 0;
        if (set_queue[i].optional != other.set_queue[i].optional) return 0;
        if (set_queue[i].skippable != other.set_queue[i].skippable) return 0;
        if (set_queue[i].restart != other.set_queue[i].restart) return 0;
        if (set_queue[i].clear_index != other.set_queue[i].clear_index) return 0;
      end
      return engine.same_outside(other.engine);
    endfunction

    // Settle a tap whose enable, delay, source or borrow changes. An Mt change also
    // settles a history tap, and an Mf change an SRAM tap, because it moves the word
    // that the tap reads. The other latency leaves such a tap alone.
    function void load_config(lane_config_t next);
      for (int j = 0; j < TAPS; j++) begin
        bit changed;
        tap_source_e source_before;
        tap_source_e source_after;
        source_before = tap_source(int'(setup.delay[j]), int'(setup.mt), int'(setup.mf));
        source_after = tap_source(int'(next.delay[j]), int'(next.mt), int'(next.mf));
        changed = setup.enable[j] != next.enable[j];
        changed |= clamp_delay(int'(setup.delay[j])) != clamp_delay(int'(next.delay[j]));
        changed |= source_before != source_after;
        changed |= source_after == SOURCE_HISTORY && setup.mt != next.mt;
        changed |= source_after == SOURCE_SRAM && setup.mf != next.mf;
        changed |= tap_borrowed(setup, j) != tap_borrowed(next, j);
        if (changed) settle[j] = SETTLE_WORDS;
      end
      setup = next;
    endfunction

    function void push_set(coef_set_t set, int earliest, int latest);
      pending_set_t entry;
      entry.set = set;
      entry.earliest = earliest;
      entry.latest = latest;
      entry.optional = 0;
      entry.skippable = 0;
      entry.restart = 0;
      entry.clear_index = -1;
      set_queue.push_back(entry);
    endfunction

    // The zero set of a re-initialization, whose tag alone tells later captures from
    // those measured with the sets before it
    function void push_restart(coef_set_t set, int earliest, int latest);
      push_set(set, earliest, latest);
      set_queue[set_queue.size() - 1].restart = 1;
    endfunction
  endclass

  // Result of one output word under one candidate
  typedef struct {
    logic [WORD_W-1:0] sample;
    bit valid;
    bit check_sample;
    bit capture_taken;
    capture_t capture;
  } word_result_t;

  typedef class rce_schedule;

  // Scoreboard of one lane: follows every state the lane may be in and keeps those
  // whose output words match what the design sent
  class rce_lane_model;
    int lane;
    rce_lane_stream stream;
    rce_lane_state candidates [$];
    engine_settings_t settings;

    // events in lane cycles
    int arst_assert [$];
    int arst_release [$];
    int clear_first [$];
    int clear_last [$];
    int clear_index [$];

    // RLS_CTRL lane enable as it changes, each change landing between two lane cycles
    bit enable_value [$];
    int enable_first [$];
    int enable_last [$];

    // shared with the other lanes, for the engine's schedule
    rce_schedule schedule;

    int coef_seen [coef_set_t];

    // clocks as the bench drives them, and the earliest word of the set being served
    real aclk_first_edge;
    real aclk_period;
    real lane_period;
    int set_first_word;

    // With a single lane enabled the engine serves each capture on the first phase 5 that
    // can take it, and the bench may give the aclk edge of a phase 0 (-1 for none). The
    // set of each update must then be in use within the two words that its send on edge
    // 17 of the update allows.
    int send_phase_zero;
    int set_last_word;

    int variants_dropped;
    int errors;
    int fill_before;
    int settle_before [TAPS];
    int last_word;
    int words_checked;
    int valid_words;
    int max_candidates;
    string report;

    function new(int lane, int size, engine_settings_t settings);
      rce_lane_state first;
      this.lane = lane;
      this.settings = settings;
      stream = new(size);
      first = new();
      first.word0 = 32'h3fff_ffff;
      first.reset_last = 32'h3fff_ffff;
      candidates.push_back(first);
      aclk_first_edge = 0.0;
      aclk_period = 2.0;
      lane_period = 0.888;
      set_first_word = 0;
      send_phase_zero = -1;
      set_last_word = 0;
      errors = 0;
      words_checked = 0;
      valid_words = 0;
      max_candidates = 1;
      report = "";
    endfunction

    function void set_clocks(real aclk_first_edge, real aclk_period, real lane_period);
      this.aclk_first_edge = aclk_first_edge;
      this.aclk_period = aclk_period;
      this.lane_period = lane_period;
    endfunction

    // First output word that may use the set of a capture whose toggle changed at the
    // end of the given cycle. Edges that meet count as seen, which keeps the bound early.
    function int set_earliest(int toggle_cycle);
      real changed;
      real sent;
      int first_aclk;
      int seen;
      changed = stream.rise_time[toggle_cycle];
      first_aclk = int'($ceil((changed - aclk_first_edge) / aclk_period - 1.0e-6));
      sent = aclk_first_edge + (first_aclk + SEND_ACLK_EDGES - 1) * aclk_period;
      seen = toggle_cycle + int'($ceil((sent - changed) / lane_period - 1.0e-6));
      return seen + SET_USE_WORDS;
    endfunction

    // words that may first use the set of a capture whose toggle changed at the end of
    // the given cycle, for a send on edge 17 of the update that the next phase 5 starts
    function void exact_window(int toggle_cycle, output int first, output int last);
      real changed;
      real sent;
      int chosen;
      changed = stream.rise_time[toggle_cycle];
      chosen = int'($ceil((changed - aclk_first_edge) / aclk_period - 1.0e-6)) + 5;
      while ((chosen - send_phase_zero) % 6 != 5) chosen++;
      sent = aclk_first_edge + (chosen + 18) * aclk_period;
      first = toggle_cycle + int'($ceil((sent - changed) / lane_period - 1.0e-3)) + SET_USE_WORDS;
      last = toggle_cycle + int'($ceil((sent - changed) / lane_period + 1.0e-3)) + SET_USE_WORDS + 1;
    endfunction

    // lane reset: asserted after the word of cycle k_assert, released after the word of
    // cycle k_release; word 0 follows the lane's synchronizer, two to four cycles later
    int reset_word [$];
    int reset_release [$];
    lane_config_t reset_config [$];
    int reset_sent [$];
    int reset_reinit [$];
    int pending_stop [$];

    function void lane_reset_assert(int k_assert);
      reset_word.push_back(k_assert - 5);
      reset_release.push_back(-1);
      reset_config.push_back(default_config());
      reset_sent.push_back(-1);
      reset_reinit.push_back(-1);
    endfunction

    // sent_after: 1 when a set reaches the lane's bank or is sent to the lane after the
    // release, 0 when none does, -1 when the bench cannot tell, which follows both ways
    // if a set is still on its way. reinit_after: a lane cycle before which the lane's
    // own re-initialization cannot write its bank, or -1.
    function void lane_reset_release(int k_release, lane_config_t held, int sent_after = -1,
                                     int reinit_after = -1);
      int last;
      rce_lane_state released [$];
      // a reset still waiting for its word takes the release along
      last = reset_release.size() - 1;
      if (last >= 0) begin
        reset_release[last] = k_release;
        reset_config[last] = held;
        reset_sent[last] = sent_after;
        reset_reinit[last] = reinit_after;
      end
      foreach (candidates[i]) begin
        if (candidates[i].in_reset) release_ways(candidates[i], k_release, held, sent_after, reinit_after, released);
        else released.push_back(candidates[i]);
      end
      candidates = released;
    endfunction

    function void release_ways(rce_lane_state c, int k_release, lane_config_t held, int sent_after,
                               int reinit_after, ref rce_lane_state out [$]);
      if (sent_after < 0) begin
        sent_after = 0;
        foreach (c.set_queue[i]) begin
          if (c.set_queue[i].earliest + (c.set_queue[i].restart ? ZERO_SET_SENT_WORDS : SET_SENT_WORDS) >= k_release) begin
            sent_after = -1;
          end
        end
      end
      if (sent_after != 0) begin
        rce_lane_state kept;
        kept = c.copy();
        release_state(kept, k_release, held, 1, reinit_after);
        out.push_back(kept);
      end
      if (sent_after == 0 || (sent_after < 0)) begin
        release_state(c, k_release, held, 0, reinit_after);
        out.push_back(c);
      end
    endfunction

    function void release_state(rce_lane_state c, int k_release, lane_config_t held, bit continued,
                                int reinit_after);
      pending_config_t entry;

      // a clear that landed during the reset re-initialized the lane before it ended
      while (c.clears_done < clear_first.size() && clear_last[c.clears_done] < k_release) apply_clear(c);

      c.word0 = k_release + 2;
      c.reset_last = k_release + 4;
      c.setup = default_config();
      c.last_config = -1000;
      for (int j = 0; j < TAPS; j++) c.settle[j] = 0;
      c.config_queue.delete();
      entry.setup = held;
      entry.earliest = c.word0;
      entry.latest = c.word0 + CONFIG_LATEST;
      c.config_queue.push_back(entry);

      // A set the engine had in flight at the reset may still reach the lane after the
      // release, ahead of the all-zero set that follows the re-initialization.
      foreach (c.set_queue[i]) begin
        c.set_queue[i].optional = 1;
        c.set_queue[i].skippable = 1;
        if (c.set_queue[i].earliest < c.word0) c.set_queue[i].earliest = c.word0;
        c.set_queue[i].latest = c.word0 + RESET_SET_LATEST;
      end
      c.push_restart(c.engine.reinit(settings, !continued), c.word0, c.word0 + RESET_SET_LATEST);
      c.release_cycle = k_release;
      c.release_tag = c.engine.tag;
      c.reinit_earliest = k_release + int'($ceil(REINIT_WRITE_EARLIEST_NS / lane_period));
      if (reinit_after > c.reinit_earliest) c.reinit_earliest = reinit_after;
      c.reinit_latest = k_release + int'($ceil(REINIT_WRITE_LATEST_NS / lane_period));
      if (c.reinit_latest < c.reinit_earliest) c.reinit_latest = c.reinit_earliest;
      c.reinit_state = 0;
    endfunction

    function void push_config(lane_config_t setup, int cycle);
      if (trace) $display("lane %0d: configuration pushed in cycle %0d", lane, cycle);
      foreach (candidates[i]) begin
        pending_config_t entry;
        entry.setup = setup;
        entry.earliest = cycle - CONFIG_EARLY;
        entry.latest = cycle + CONFIG_LATEST;
        candidates[i].config_queue.push_back(entry);
      end
    endfunction

    // the clock stopped after the word of cycle k
    function void clock_stop(int k);
      pending_stop.push_back(k);
    endfunction

    function void arst(int k_assert, int k_release);
      arst_assert.push_back(k_assert);
      arst_release.push_back(k_release);
    endfunction

    // RLS_CLEAR of this lane, landing in aclk between the two lane cycles given; index
    // numbers the clears of every lane
    function void rls_clear(int first, int last, int index);
      clear_first.push_back(first);
      clear_last.push_back(last);
      clear_index.push_back(index);
    endfunction

    function void rls_enable(bit value, int first, int last);
      enable_value.push_back(value);
      enable_first.push_back(first);
      enable_last.push_back(last);
    endfunction

    // Enable that a capture announced in the given cycle finds at the engine. A capture
    // announced while a change may be landing could find either, and known is then 0.
    function bit enabled_at(int toggle, output bit known);
      bit value;
      value = settings.enabled;
      known = 1;
      foreach (enable_value[i]) begin
        if (toggle > enable_last[i] + ENABLE_AFTER) value = enable_value[i];
        else if (toggle >= enable_first[i] - ENABLE_BEFORE) known = 0;
      end
      return value;
    endfunction

    // The clear re-initializes the engine's state of the lane. Sets sent before it may
    // be passed over for the all-zero set that follows.
    function void apply_clear(rce_lane_state c);
      int a;
      a = c.clears_done;
      foreach (c.set_queue[j]) begin
        c.set_queue[j].optional = 1;
        c.set_queue[j].skippable = 1;
      end
      c.push_restart(c.engine.reinit(settings, 0), clear_first[a], clear_last[a] + RESET_SET_LATEST);
      c.set_queue[c.set_queue.size() - 1].clear_index = clear_index[a];
      if (trace) c.history = $sformatf("%s clear%0d", c.history, a);
      c.clears_done++;
    endfunction

    // every way the lane may enter word n
    function void expand(rce_lane_state c, int n, ref rce_lane_state out [$]);
      rce_lane_state stage [$];
      rce_lane_state next [$];

      // a lane in reset loads nothing, and otherwise nothing may be due at this word
      if (c.in_reset && n < c.word0) begin
        out.push_back(c);
        return;
      end
      if (!c.in_reset && !c.clearing
          && (c.config_queue.size() == 0 || c.config_queue[0].earliest > n)
          && (c.set_queue.size() == 0 || c.set_queue[0].earliest > n || n - c.last_load < LOAD_GAP)) begin
        out.push_back(c);
        return;
      end

      stage.push_back(c);

      // reset release
      next.delete();
      foreach (stage[i]) begin
        rce_lane_state s;
        s = stage[i];
        if (s.in_reset && n >= s.word0 && n <= s.reset_last) begin
          rce_lane_state released;
          released = s.copy();
          released.in_reset = 0;
          released.word0 = n;
          released.fill = 0;
          if (trace) released.history = $sformatf("%s word0=%0d", s.history, n);
          next.push_back(released);
          if (n < s.reset_last) next.push_back(s);
        end else begin
          next.push_back(s);
        end
      end
      stage = next;

      // fill clear after a clock stop
      next.delete();
      foreach (stage[i]) begin
        rce_lane_state s;
        s = stage[i];
        if (s.clearing) begin
          rce_lane_state ended;
          ended = s.copy();
          ended.clearing = 0;
          if (trace) ended.history = $sformatf("%s fill_from=%0d", s.history, n);
          next.push_back(ended);
          if (n < s.clear_last) next.push_back(s);
        end else begin
          next.push_back(s);
        end
      end
      stage = next;

      // configuration snapshots, of which the lane may skip all but the latest; one that
      // changes nothing is taken at once rather than followed both ways
      next.delete();
      foreach (stage[i]) begin
        rce_lane_state s;
        int must;
        int eligible;
        s = stage[i];
        while (s.config_queue.size() > 0 && s.config_queue[0].earliest <= n
               && same_effect(s.config_queue[0].setup, s.setup)) begin
          s.setup = s.config_queue[0].setup;
          void'(s.config_queue.pop_front());
        end
        must = -1;
        eligible = -1;
        foreach (s.config_queue[j]) begin
          if (s.config_queue[j].latest < n) must = j;
          if (s.config_queue[j].earliest <= n) eligible = j;
        end
        if (must < 0 && n - s.last_config < CONFIG_GAP) eligible = -1;
        for (int j = (must < 0 ? 0 : must); j <= eligible; j++) begin
          rce_lane_state loaded;
          loaded = s.copy();
          loaded.last_config = n;
          loaded.load_config(s.config_queue[j].setup);
          if (!s.in_reset && n - s.config_queue[j].earliest - CONFIG_EARLY > loaded.config_delay_max) begin
            loaded.config_delay_max = n - s.config_queue[j].earliest - CONFIG_EARLY;
          end
          for (int drop = 0; drop <= j; drop++) void'(loaded.config_queue.pop_front());
          if (trace) loaded.history = $sformatf("%s cfg@%0d", s.history, n);
          next.push_back(loaded);
        end
        if (must < 0) next.push_back(s);
      end
      stage = next;

      // coefficient sets, loaded in order between two words
      next.delete();
      foreach (stage[i]) begin
        rce_lane_state s;
        s = stage[i];
        while (s.set_queue.size() > 0 && s.set_queue[0].latest < n && s.set_queue[0].optional) begin
          void'(s.set_queue.pop_front());
        end

        // A set with the values already in use differs only in its tag, and the engine
        // looks the tag up to the same values, so it is loaded at once. The zero set of a
        // re-initialization is not, because its tag decides which captures are taken.
        if (s.set_queue.size() > 0 && s.set_queue[0].earliest <= n && n - s.last_load >= LOAD_GAP
            && s.set_queue[0].set.coef == s.coef.coef && !s.set_queue[0].optional
            && !s.set_queue[0].restart) begin
          s.coef = s.set_queue[0].set;
          s.last_load = n;
          void'(s.set_queue.pop_front());
          next.push_back(s);
          continue;
        end
        if (s.set_queue.size() == 0 || s.set_queue[0].earliest > n || n - s.last_load < LOAD_GAP) begin
          next.push_back(s);
        end else begin
          int last;
          last = 0;
          while (last + 1 < s.set_queue.size() && s.set_queue[last].skippable
                 && s.set_queue[last + 1].earliest <= n) begin
            last++;
          end
          for (int j = 0; j <= last; j++) begin
            rce_lane_state loaded;
            if (j > 0 && !s.set_queue[j - 1].skippable) break;
            loaded = s.copy();
            loaded.coef = s.set_queue[j].set;
            loaded.last_load = n;
            // the word of a zero set that changes no coefficient is not seen
            if (s.set_queue[j].clear_index >= 0) begin
              loaded.clear_loaded = s.set_queue[j].clear_index;
              loaded.clear_low = (s.coef.coef == s.set_queue[j].set.coef) ? 0 : n;
              loaded.clear_high = (s.coef.coef == s.set_queue[j].set.coef) ? UNKNOWN_WORD : n;
            end
            if (!s.set_queue[j].optional) begin
              int delay;
              delay = n - s.set_queue[j].earliest;
              if (delay > loaded.set_delay_max) loaded.set_delay_max = delay;
              if (delay < loaded.set_delay_min) loaded.set_delay_min = delay;
            end
            for (int drop = 0; drop <= j; drop++) void'(loaded.set_queue.pop_front());
            if (trace) loaded.history = $sformatf("%s set%0d@%0d", s.history, int'(s.set_queue[j].set.tag), n);
            next.push_back(loaded);
          end
          if (s.set_queue[0].latest >= n || s.set_queue[0].optional) next.push_back(s);
        end
      end
      foreach (next[i]) out.push_back(next[i]);
    endfunction

    // output word n and its capture under one state; advances the state's fill and settle
    function word_result_t form_word(rce_lane_state c, int n);
      word_result_t result;
      int fill_n;
      int x [SYMS][TAPS];
      bit active [TAPS];
      int tap_q [TAPS];
      int tap_r [TAPS];
      int tap_coef [TAPS];
      int arrival [TAPS];
      tap_source_e source [TAPS];
      int capture_index;
      int capture_symbol;

      result.sample = '0;
      result.valid = 0;
      result.check_sample = 0;
      result.capture_taken = 0;
      result.capture = '0;

      if (c.in_reset || n < c.word0) begin
        c.fill = 0;
        for (int j = 0; j < TAPS; j++) c.settle[j] = 0;
        return result;
      end

      // fill counter including word n
      if (c.clearing || !stream.in_valid[n]) fill_n = 0;
      else fill_n = (c.fill >= FILL_MAX) ? FILL_MAX : c.fill + 1;
      c.fill = fill_n;

      result.valid = stream.in_valid[n];
      result.check_sample = 1;

      // tap geometry for this word
      for (int j = 0; j < TAPS; j++) begin
        int delay;
        active[j] = !tap_parked(c.setup, j) && c.settle[j] == 0;
        delay = clamp_delay(int'(c.setup.delay[j]));
        tap_q[j] = delay / SYMS;
        tap_r[j] = delay % SYMS;
        source[j] = tap_source(delay, int'(c.setup.mt), int'(c.setup.mf));
        if (source[j] == SOURCE_NONE) active[j] = 0;
        tap_coef[j] = coef_value(c.coef, j);
        arrival[j] = (source[j] == SOURCE_HISTORY) ? 6 + int'(c.setup.mt) : 6 + int'(c.setup.mf);
      end

      for (int p = 0; p < SYMS; p++) begin
        int sum;
        int term;
        int corrected;
        sum = 0;
        for (int j = 0; j < TAPS; j++) begin
          int m;
          int position;
          int cycle;
          x[p][j] = 0;
          if (!active[j]) continue;
          if (p >= tap_r[j]) begin
            m = n - tap_q[j];
            position = p - tap_r[j];
          end else begin
            m = n - tap_q[j] - 1;
            position = p - tap_r[j] + SYMS;
          end
          if (m < 0 || n - m >= fill_n) continue;
          cycle = m + arrival[j];
          if (source[j] == SOURCE_HISTORY) begin
            if (!stream.tent_valid[cycle]) continue;
            x[p][j] = 2 * int'(stream.tent[cycle][2 * position +: 2]) - 3;
          end else begin
            if (!stream.final_valid[cycle]) continue;
            x[p][j] = 2 * int'(stream.final_dec[cycle][2 * position +: 2]) - 3;
          end
          sum += tap_coef[j] * x[p][j];
        end
        term = (sum + 8) >>> 4;
        corrected = int'($signed(stream.sample[n][8 * p +: 8])) - term;
        if (corrected > 127) corrected = 127;
        if (corrected < -128) corrected = -128;
        result.sample[8 * p +: 8] = 8'(corrected);
      end

      // capture
      if ((n - c.word0) % CAP_PERIOD == CAP_PERIOD - 1) begin
        int e;
        bit e_valid;
        capture_index = (n - c.word0) / CAP_PERIOD;
        capture_symbol = capture_index % SYMS;
        e_valid = stream.error_of(n, capture_symbol,
                                  int'($signed(result.sample[8 * capture_symbol +: 8])),
                                  int'(c.setup.mt), int'(c.setup.level), e);
        result.capture_taken = 1;
        result.capture.ok = e_valid && fill_n >= FILL_OK;
        result.capture.tag = c.coef.tag;
        for (int j = 0; j < TAPS; j++) begin
          result.capture.parked[j] = tap_parked(c.setup, j);
          result.capture.x[j] = REG_W'(x[capture_symbol][j]);
        end
        result.capture.e = ERR_W'(e);
      end

      for (int j = 0; j < TAPS; j++) begin
        if (c.settle[j] > 0) c.settle[j]--;
      end
      return result;
    endfunction

    // A capture near a pending clear is taken before the clear lands, dropped by it, or
    // taken after its re-initialization. A clear of other lanes changes nothing here.
    function void serve_capture(rce_lane_state c, capture_t capture, int toggle,
                                ref rce_lane_state out [$]);
      int a;
      rce_lane_state cleared;
      a = c.clears_done;
      if (a >= clear_first.size() || toggle < clear_first[a] - CLEAR_EARLY) begin
        serve_engine(c, capture, toggle, out);
        return;
      end
      if (toggle <= clear_last[a] + CLEAR_SPAN) begin
        cleared = c.copy();
        apply_clear(cleared);
        cleared.engine.drops++;
        if (trace) cleared.history = $sformatf("%s dropped@%0d", cleared.history, toggle);
        out.push_back(cleared);
      end
      if (toggle >= clear_first[a]) begin
        cleared = c.copy();
        apply_clear(cleared);
        serve_engine(cleared, capture, toggle, out);
      end
      if (toggle <= clear_last[a]) serve_engine(c, capture, toggle, out);
    endfunction

    // engine side of a capture; near an engine reset it may or may not be taken
    function void serve_engine(rce_lane_state c, capture_t capture, int toggle,
                               ref rce_lane_state out [$]);
      bit may_take;
      bit may_skip;
      bit enabled;
      bit known;
      enabled = enabled_at(toggle, known);
      if (!known && capture.ok) begin
        errors++;
        $display("MISMATCH lane %0d: a valid capture announced in cycle %0d meets a change of its RLS_CTRL enable",
                 lane, toggle);
      end
      may_take = 1;
      may_skip = 0;
      foreach (arst_assert[a]) begin
        if (toggle >= arst_assert[a] - ARST_MARGIN && toggle <= arst_assert[a] + ARST_MARGIN) begin
          may_skip = 1;
        end else if (toggle > arst_assert[a] + ARST_MARGIN && toggle < arst_release[a] - ARST_MARGIN) begin
          may_take = 0;
          may_skip = 1;
        end else if (toggle >= arst_release[a] - ARST_MARGIN
                     && toggle <= arst_release[a] + ARST_ACCEPT) begin
          may_skip = 1;
        end
      end
      if (may_skip) out.push_back(c.copy());
      if (!may_take) return;
      apply_arst(c, toggle);
      if (!capture.ok || !enabled || !c.engine.takes(capture)) begin
        c.engine.drops++;
      end else begin
        coef_set_t set;
        set = c.engine.update(capture, settings);
        c.push_set(set, set_first_word, send_phase_zero >= 0 ? set_last_word : toggle + SET_LATEST);
      end
      out.push_back(c);
    endfunction

    // Sets still in flight when the engine reset asserts may be lost. At the release the
    // engine re-initializes the lane and sends the all-zero set.
    function void apply_arst(rce_lane_state c, int cycle);
      while (c.arst_marked < arst_assert.size() && arst_assert[c.arst_marked] - ARST_MARGIN <= cycle) begin
        int a;
        a = c.arst_marked;
        foreach (c.set_queue[j]) begin
          c.set_queue[j].optional = 1;
          c.set_queue[j].skippable = 1;
          if (c.set_queue[j].latest > arst_assert[a] + ARST_MARGIN) begin
            c.set_queue[j].latest = arst_assert[a] + ARST_MARGIN;
          end
        end
        c.arst_marked++;
      end
      while (c.arst_seen < arst_assert.size() && arst_release[c.arst_seen] - ARST_MARGIN <= cycle) begin
        int a;
        a = c.arst_seen;
        if (!c.in_reset && c.reinit_state == 2) c.engine.tag = (c.release_tag + 3) % 4;
        c.push_restart(c.engine.reinit(settings, c.in_reset), arst_release[a] - ARST_MARGIN,
                       arst_release[a] + RESET_SET_LATEST);
        c.reinit_state = 1;
        c.engine.updates = 0;
        c.engine.drops = 0;
        c.arst_seen++;
      end
    endfunction

    // check output word n (seen in cycle n + 6) against every candidate
    function void step(int n);
      rce_lane_state expanded [$];
      rce_lane_state survivors [$];
      rce_lane_state served [$];
      word_result_t first_result;
      bit have_first;
      bit registered;
      int toggle;

      // resets and stops that begin at this word
      while (reset_word.size() > 0 && reset_word[0] <= n) begin
        int k_release;
        int sent_after;
        int reinit_after;
        lane_config_t held;
        rce_lane_state released [$];
        void'(reset_word.pop_front());
        k_release = reset_release.pop_front();
        held = reset_config.pop_front();
        sent_after = reset_sent.pop_front();
        reinit_after = reset_reinit.pop_front();
        foreach (candidates[i]) begin
          rce_lane_state c;
          c = candidates[i];
          c.in_reset = 1;
          c.fill = 0;
          c.clearing = 0;
          c.coef = '0;
          c.setup = default_config();
          c.word0 = 32'h3fff_ffff;
          c.reset_last = 32'h3fff_ffff;
          if (k_release >= 0) release_ways(c, k_release, held, sent_after, reinit_after, released);
          else released.push_back(c);
        end
        candidates = released;
      end

      // whether the lane's own re-initialization wrote its bank before the next aclk reset
      begin
        rce_lane_state written [$];
        foreach (candidates[i]) begin
          rce_lane_state c;
          int a;
          c = candidates[i];
          a = c.arst_seen;
          if (c.reinit_state != 0 || a >= arst_assert.size()) continue;
          if (arst_assert[a] - ARST_MARGIN - CAPTURE_TOGGLE_WORDS > n) continue;
          if (arst_assert[a] < c.release_cycle || arst_assert[a] > c.reinit_latest) begin
            c.reinit_state = 1;
          end else if (arst_assert[a] < c.reinit_earliest) begin
            c.reinit_state = 2;
          end else begin
            rce_lane_state other;
            other = c.copy();
            other.reinit_state = 1;
            written.push_back(other);
            c.reinit_state = 2;
          end
        end
        foreach (written[i]) candidates.push_back(written[i]);
      end
      // A set sent while the clock is stopped is used from word k + 4 on, because the
      // cycle that ends on the first edge after the restart is cycle k; the earliest
      // words taken from the send's time assumed a running clock.
      while (pending_stop.size() > 0 && pending_stop[0] <= n) begin
        int k;
        k = pending_stop.pop_front();
        foreach (candidates[i]) begin
          candidates[i].clearing = 1;
          candidates[i].clear_last = k + FILL_CLEAR_WORDS;
          foreach (candidates[i].set_queue[j]) begin
            candidates[i].set_queue[j].skippable = 1;
            if (candidates[i].set_queue[j].earliest > k + SET_USE_WORDS) begin
              candidates[i].set_queue[j].earliest = k + SET_USE_WORDS;
            end
          end
        end
      end

      foreach (candidates[i]) begin
        apply_arst(candidates[i], n);
        while (candidates[i].clears_done < clear_first.size()
               && n > clear_last[candidates[i].clears_done] + CLEAR_SPAN) begin
          apply_clear(candidates[i]);
        end
        expand(candidates[i], n, expanded);
      end

      have_first = 0;
      registered = 0;
      fill_before = expanded[0].fill;
      settle_before = expanded[0].settle;
      foreach (expanded[i]) begin
        word_result_t result;
        bit match;
        result = form_word(expanded[i], n);
        if (!have_first) begin
          first_result = result;
          have_first = 1;
        end
        match = stream.out_seen[n] && (stream.out_valid[n] == result.valid);
        if (match && result.check_sample) match = stream.out_sample[n] == result.sample;
        if (!stream.judged[n]) match = 1;
        if (!match) continue;
        if (result.capture_taken) begin
          toggle = n + 6 + int'(expanded[i].setup.mt) + 2;
          set_first_word = set_earliest(n + CAPTURE_TOGGLE_WORDS);
          if (send_phase_zero >= 0) exact_window(n + CAPTURE_TOGGLE_WORDS, set_first_word, set_last_word);
          begin
            bit enabled;
            bit known;
            enabled = enabled_at(toggle, known);
            expanded[i].capture_word = n;
            expanded[i].capture_waits = result.capture.ok && enabled;
          end
          if (!registered) begin
            settle_capture(1);
            capture_pending = n;
            registered = 1;
          end
          serve_capture(expanded[i], result.capture, toggle, served);
          foreach (served[s]) survivors.push_back(served[s]);
          served.delete();
        end else begin
          survivors.push_back(expanded[i]);
        end
      end

      words_checked++;
      if (stream.out_valid[n]) valid_words++;

      if (survivors.size() == 0) begin
        errors++;
        if (errors <= 8) begin
          report = describe_mismatch(n, first_result, expanded[0]);
          $display("MISMATCH lane %0d word %0d: %s", lane, n, report);
          if (trace) begin
            foreach (expanded[i]) begin
              $display("  candidate %0d: coef %s queue %0d last_load %0d setup enable %b fill %0d", i,
                       coef_text(expanded[i].coef), expanded[i].set_queue.size(), expanded[i].last_load,
                       expanded[i].setup.enable, expanded[i].fill);
            end
          end
        end
        // go on from the first candidate so one fault does not hide later ones
        survivors.push_back(expanded[0]);
      end

      // merge states that can no longer be told apart
      candidates.delete();
      foreach (survivors[i]) begin
        bit duplicate;
        duplicate = 0;
        foreach (candidates[j]) begin
          if (candidates[j].same(survivors[i])) begin
            // the earlier load leaves the next load more room
            if (survivors[i].last_load < candidates[j].last_load) candidates[j].last_load = survivors[i].last_load;
            if (survivors[i].last_config < candidates[j].last_config) candidates[j].last_config = survivors[i].last_config;
            if (survivors[i].clear_low < candidates[j].clear_low) candidates[j].clear_low = survivors[i].clear_low;
            if (survivors[i].clear_high > candidates[j].clear_high) candidates[j].clear_high = survivors[i].clear_high;
            duplicate = 1;
            break;
          end
        end
        if (!duplicate) begin
          int variants;
          variants = 0;
          foreach (candidates[j]) begin
            if (candidates[j].same_outside(survivors[i])) variants++;
          end
          if (variants < ENGINE_VARIANTS) candidates.push_back(survivors[i]);
          else variants_dropped++;
        end
      end
      if (candidates.size() > max_candidates) max_candidates = candidates.size();
      if (trace && candidates.size() > 50 && n % 20 == 0) begin
        $display("lane %0d word %0d: %0d candidate states", lane, n, candidates.size());
      end
      if (candidates.size() > MAX_CANDIDATES) begin
        errors++;
        $display("MISMATCH lane %0d word %0d: %0d candidate states, too ambiguous to check",
                 lane, n, candidates.size());
        while (candidates.size() > MAX_CANDIDATES) void'(candidates.pop_back());
      end

      settle_capture(0);
      stream.fill[n] = candidates[0].fill;
      stream.setup[n] = candidates[0].setup;
      stream.coef[n] = candidates[0].coef;
      foreach (candidates[i]) coef_seen[candidates[i].coef] = n;
      last_word = n;
    endfunction

    function string describe_mismatch(int n, word_result_t expected, rce_lane_state c);
      string text;
      if (!stream.out_seen[n]) return "no output seen";
      if (stream.out_valid[n] != expected.valid) begin
        return $sformatf("out_valid expected %0d got %0d (%0d candidates; %s)",
                         expected.valid, stream.out_valid[n], candidates.size(), c.history);
      end
      text = "";
      for (int p = 0; p < SYMS; p++) begin
        if (stream.out_sample[n][8 * p +: 8] != expected.sample[8 * p +: 8]) begin
          text = $sformatf("%s sym%0d exp %0d got %0d;", text, p,
                           $signed(expected.sample[8 * p +: 8]), $signed(stream.out_sample[n][8 * p +: 8]));
        end
      end
      text = $sformatf("%s coef %s fill %0d word0 %0d (%0d candidates; %s)", text, coef_text(c.coef),
                       c.fill, c.word0, candidates.size(), c.history);
      foreach (c.set_queue[i]) begin
        text = $sformatf("%s pending %s [%0d, %0d]%s", text, coef_text(c.set_queue[i].set),
                         c.set_queue[i].earliest, c.set_queue[i].latest, c.set_queue[i].optional ? " optional" : "");
      end
      text = $sformatf("%s updates %0d drops %0d", text, c.engine.updates, c.engine.drops);
      if (trace) begin
        foreach (c.set_queue[i]) begin
          rce_lane_state probe;
          word_result_t trial;
          probe = c.copy();
          probe.fill = fill_before;
          probe.settle = settle_before;
          probe.coef = c.set_queue[i].set;
          trial = form_word(probe, n);
          if (trial.sample == stream.out_sample[n]) text = $sformatf("%s; pending set %0d would match", text, i);
        end
      end
      return text;
    endfunction

    // A status read shows the lane as it was some words ago: any set in use from the
    // given word on, or one the lane may have loaded since the last checked word.
    function bit status_set_possible(coef_set_t value, int first_word);
      if (coef_seen.exists(value) && coef_seen[value] >= first_word) return 1;
      foreach (candidates[i]) begin
        if (candidates[i].coef == value) return 1;
        foreach (candidates[i].set_queue[j]) begin
          if (candidates[i].set_queue[j].set == value) return 1;
        end
      end
      return 0;
    endfunction

    function bit count_possible(int updates, int drops);
      foreach (candidates[i]) begin
        if (candidates[i].engine.updates == updates && candidates[i].engine.drops == drops) return 1;
      end
      return 0;
    endfunction

    // the counts of the states, for reports
    function string counts_text();
      string text;
      text = "";
      foreach (candidates[i]) begin
        string entry;
        entry = $sformatf("%0d and %0d", candidates[i].engine.updates, candidates[i].engine.drops);
        if (i == 0) text = entry;
        else if (i < 4) text = {text, ", ", entry};
      end
      if (candidates.size() > 4) text = $sformatf("%s and %0d more", text, candidates.size() - 4);
      return text;
    endfunction

    // Words in which the states with these counts may have loaded the zero set of the
    // clear, as ranges; -1 stands for a state that has not loaded it
    function void clear_words(int updates, int drops, int index, ref int lows [$], ref int highs [$]);
      lows.delete();
      highs.delete();
      foreach (candidates[i]) begin
        if (candidates[i].engine.updates != updates || candidates[i].engine.drops != drops) continue;
        lows.push_back(candidates[i].clear_loaded == index ? candidates[i].clear_low : -1);
        highs.push_back(candidates[i].clear_loaded == index ? candidates[i].clear_high : -1);
      end
    endfunction

    // Keep the states whose counts were read back and, where windows are given, that loaded
    // the zero set of the clear in one of them, and let them merge again. Nothing is
    // dropped when no state qualifies.
    function bit keep_counts(int updates, int drops, int index, int lows [$], int highs [$]);
      rce_lane_state kept [$];
      foreach (candidates[i]) begin
        rce_lane_state c;
        bit fits;
        c = candidates[i];
        if (c.engine.updates != updates || c.engine.drops != drops) continue;
        fits = lows.size() == 0;
        foreach (lows[w]) begin
          if (c.clear_loaded == index && c.clear_low <= highs[w] && c.clear_high >= lows[w]) fits = 1;
        end
        if (fits) kept.push_back(c);
      end
      if (kept.size() == 0) return 0;
      foreach (kept[i]) begin
        kept[i].clear_loaded = -1;
        kept[i].clear_low = -1;
        kept[i].clear_high = -1;
      end
      candidates = kept;
      return 1;
    endfunction

    // The engine's schedule takes each capture once the states agree on whether it waits
    // for a slot, or when it must
    int capture_pending = -1;

    function void settle_capture(bit now);
      bit waits;
      bit found;
      bit split;
      if (capture_pending < 0 || schedule == null) return;
      found = 0;
      split = 0;
      foreach (candidates[i]) begin
        if (candidates[i].capture_word != capture_pending) continue;
        if (!found) waits = candidates[i].capture_waits;
        else if (candidates[i].capture_waits != waits) split = 1;
        found = 1;
      end
      if (split && !now) return;
      if (split) $display("NOTE lane %0d: states differ on whether the capture of word %0d waits for a slot", lane,
                          capture_pending);
      schedule.add_capture(lane, capture_pending, stream.rise_time[capture_pending + CAPTURE_TOGGLE_WORDS],
                           found && waits);
      capture_pending = -1;
    endfunction

    // probe results possible for a window starting at any word from first to last
    function bit probe_possible(int delay, int length, int first, int last, longint value,
                                output longint nearest);
      longint best_distance;
      nearest = 0;
      best_distance = -1;
      for (int start = first; start <= last; start++) begin
        longint sum;
        longint distance;
        if (start < 0 || start + length >= stream.size) continue;
        sum = 0;
        for (int n = start; n < start + length; n++) begin
          lane_config_t setup;
          setup = stream.setup[n];
          for (int p = 0; p < SYMS; p++) begin
            int e;
            int x;
            if (!stream.error_of(n, p, stream.output_sample(n, p), int'(setup.mt), int'(setup.level), e)) continue;
            x = stream.regressor(delay, int'(setup.mt), int'(setup.mf), n, p, stream.fill[n]);
            sum += longint'(e) * x;
          end
        end
        sum = saturate(sum, 32);
        distance = (sum > value) ? sum - value : value - sum;
        if (best_distance < 0 || distance < best_distance) begin
          best_distance = distance;
          nearest = sum;
        end
        if (sum == value) return 1;
      end
      return 0;
    endfunction
  endclass

  // A capture as the engine sees it: pending from the sixth aclk edge after its toggle,
  // counting the first edge after the toggle as edge 1
  typedef struct {
    int word;
    int pending;
    bit on_edge;
    bit waits;
  } slot_capture_t;

  // The engine's slots from some cycle on, for one landing cycle of a clear
  class rce_slot_run;
    int next [LANES];
    int wait_count [LANES];
    int wait_pending [LANES][4];
    bit wait_old [LANES][4];
    int free_from [LANES];
    bit clearing [LANES];
    int reinit [LANES];
    int served_after [LANES];
    int word_low [LANES];
    int word_high [LANES];
    int lost [LANES];
    int unsure [LANES];
    int replaced [LANES];

    function new(int start);
      for (int l = 0; l < LANES; l++) begin
        next[l] = 0;
        wait_count[l] = 0;
        free_from[l] = start;
        clearing[l] = 0;
        reinit[l] = -1;
        served_after[l] = -1;
        word_low[l] = 0;
        word_high[l] = 0;
        lost[l] = 0;
        unsure[l] = 0;
        replaced[l] = 0;
      end
    endfunction

    function rce_slot_run copy();
      rce_slot_run other;
      other = new(0);
      other.next = next;
      other.wait_count = wait_count;
      other.wait_pending = wait_pending;
      other.wait_old = wait_old;
      other.free_from = free_from;
      other.clearing = clearing;
      other.reinit = reinit;
      other.served_after = served_after;
      other.word_low = word_low;
      other.word_high = word_high;
      other.lost = lost;
      other.unsure = unsure;
      other.replaced = replaced;
      return other;
    endfunction

    function void add_waiting(int l, int pending, bit old);
      if (!old) begin
        int kept;
        kept = 0;
        for (int i = 0; i < wait_count[l]; i++) begin
          if (wait_old[l][i]) begin
            wait_pending[l][kept] = wait_pending[l][i];
            wait_old[l][kept] = 1;
            kept++;
          end else begin
            replaced[l]++;
          end
        end
        wait_count[l] = kept;
      end
      if (wait_count[l] < 4) begin
        wait_pending[l][wait_count[l]] = pending;
        wait_old[l][wait_count[l]] = old;
        wait_count[l]++;
      end
    endfunction

    function void take_first(int l);
      for (int i = 1; i < wait_count[l]; i++) begin
        wait_pending[l][i - 1] = wait_pending[l][i];
        wait_old[l][i - 1] = wait_old[l][i];
      end
      wait_count[l]--;
    endfunction
  endclass

  // Cycles of warm-up before a clear's earliest landing, in which the slots of the
  // captures settle to those of the design whatever the queue held before
  localparam int SLOT_WARMUP = 240;

  // Captures measured with the old set reach the engine up to about 33 cycles after the
  // re-initialization's slot is chosen.
  localparam int SLOT_TAIL = 40;
  localparam int SLOT_LIMIT = 600;

  // The engine's schedule across the lanes. Each lane model reports its captures; a
  // clear is then worked through for every cycle in which it may land and every phase of
  // the six-cycle count, and only the cases that agree with the counters read back, and
  // with the word in which each lane it names took its zero set, are kept.
  class rce_schedule;
    real aclk_first_edge;
    real aclk_period;
    rce_lane_model lanes [LANES];
    slot_capture_t captures [LANES][$];

    // Cases still open: the phase of aclk cycle 0 in the six-cycle count, whether a toggle
    // that meets an aclk edge is seen on that edge, and whether a capture whose tag is from
    // before a re-initialization waits for a slot before it is dropped
    bit live [6][2][2];

    // captures that wait for a slot, captures dropped on arrival, captures lost to clears
    int waiting [LANES];
    int dropped [LANES];
    int lost [LANES];

    int clear_mask [$];
    real clear_first [$];
    real clear_last [$];
    int clear_unchecked [$];

    // which of the Re-initialization examples the last clear checked was
    bit [2:0] example;

    // per lane, the words in which the states with the counts read back took the zero set,
    // and the windows that the cases of the schedule which fit allow for it
    int word_lows [LANES][$];
    int word_highs [LANES][$];
    int fit_lows [LANES][$];
    int fit_highs [LANES][$];

    function new(real aclk_first_edge, real aclk_period);
      this.aclk_first_edge = aclk_first_edge;
      this.aclk_period = aclk_period;
      engine_reset();
    endfunction

    function void engine_reset();
      for (int p = 0; p < 6; p++) begin
        for (int e = 0; e < 2; e++) begin
          for (int o = 0; o < 2; o++) live[p][e][o] = 1;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        waiting[l] = 0;
        dropped[l] = 0;
        lost[l] = 0;
      end
    endfunction

    function longint picoseconds(real t);
      return longint'(t * 1000.0);
    endfunction

    function real edge_time(int k);
      return aclk_first_edge + k * aclk_period;
    endfunction

    // aclk cycle in which a time falls
    function int cycle_of(real t);
      return int'((picoseconds(t) - picoseconds(aclk_first_edge)) / picoseconds(aclk_period));
    endfunction

    function void add_capture(int lane, int word, real toggle, bit waits);
      slot_capture_t entry;
      longint delta;
      delta = picoseconds(toggle) - picoseconds(aclk_first_edge);
      entry.word = word;
      entry.waits = waits;
      entry.on_edge = delta % picoseconds(aclk_period) == 0;
      entry.pending = int'(delta / picoseconds(aclk_period)) + 6;
      captures[lane].push_back(entry);
      if (waits) waiting[lane]++;
      else dropped[lane]++;
    endfunction

    // An RLS_CLEAR, numbered before its frame is written
    function int add_clear(int mask);
      clear_mask.push_back(mask);
      clear_first.push_back(0.0);
      clear_last.push_back(0.0);
      clear_unchecked.push_back(0);
      return clear_mask.size() - 1;
    endfunction

    // The clear lands in aclk between two times. Lanes in unchecked are not held to the
    // word of their zero set (a lane in reset or with its clock stopped).
    function void place_clear(int index, real first, real last, int unchecked);
      clear_first[index] = first;
      clear_last[index] = last;
      clear_unchecked[index] = unchecked;
    endfunction

    // first lane cycle that ends on an edge at (or strictly after) a time; -1 if not run yet
    function int lane_cycle_at(int lane, real t, bit strictly);
      rce_lane_stream stream;
      longint target;
      int low;
      int high;
      stream = lanes[lane].stream;
      target = picoseconds(t);
      low = 0;
      high = stream.size - 1;
      while (low < high) begin
        int middle;
        longint rise;
        middle = (low + high) / 2;
        rise = picoseconds(stream.rise_time[middle]);
        if (stream.rise_time[middle] == 0.0 || (strictly ? rise > target : rise >= target)) high = middle;
        else low = middle + 1;
      end
      if (stream.rise_time[low] == 0.0) return -1;
      return low;
    endfunction

    // words from which a lane may use a zero set whose slot was chosen in cycle k
    function void zero_set_words(int lane, int k, output int low, output int high);
      real sent;
      int first;
      int last;
      sent = edge_time(k + 1 + 17);
      first = lane_cycle_at(lane, sent, 0);
      last = lane_cycle_at(lane, sent, 1);
      if (first < 0 || last < 0) begin
        low = UNKNOWN_WORD;
        high = UNKNOWN_WORD;
      end else begin
        low = first + SET_USE_WORDS;
        high = last + SET_USE_WORDS + 1;
      end
    endfunction

    function int pending_of(slot_capture_t capture, bit seen);
      return capture.pending - ((seen && capture.on_edge) ? 1 : 0);
    endfunction

    // one aclk cycle of the engine's slots
    function void step_run(rce_slot_run r, int k, int offset, bit seen, bit old_waits, int mask, int landing);
      int best;

      // captures that the engine sees pending from this cycle
      for (int l = 0; l < LANES; l++) begin
        while (r.next[l] < captures[l].size()) begin
          slot_capture_t capture;
          int pending;
          capture = captures[l][r.next[l]];
          pending = pending_of(capture, seen);
          if (pending > k) break;
          r.next[l]++;
          if (!capture.waits) continue;
          if (mask[l] && k >= landing) begin
            if (r.reinit[l] < 0 || k <= r.reinit[l] + 6) begin
              r.lost[l]++;
              continue;
            end
            if (capture.word < r.word_high[l]) begin
              if (capture.word < r.word_low[l]) r.lost[l]++;
              else r.unsure[l]++;
              if (old_waits) r.add_waiting(l, pending, 1);
              continue;
            end
          end
          r.add_waiting(l, pending, 0);
        end
      end

      // the clear lands and takes the waiting captures of the lanes it names
      if (k == landing) begin
        for (int l = 0; l < LANES; l++) begin
          if (!mask[l]) continue;
          for (int i = 0; i < r.wait_count[l]; i++) begin
            if (!r.wait_old[l][i]) r.lost[l]++;
          end
          r.wait_count[l] = 0;
          r.clearing[l] = 1;
        end
      end

      if ((k + offset) % 6 != 5) return;

      // oldest capture first, the lower lane on a tie, passing over lanes still writing back
      best = -1;
      for (int l = 0; l < LANES; l++) begin
        if (r.wait_count[l] == 0 || k < r.free_from[l]) continue;
        if (best < 0 || r.wait_pending[l][0] < r.wait_pending[best][0]) best = l;
      end
      if (best >= 0) begin
        r.take_first(best);
        r.free_from[best] = k + 18;
        if (k >= landing && r.served_after[best] < 0) r.served_after[best] = k;
        return;
      end

      // a phase 5 that no waiting capture can use, shared by every lane ready to re-initialize
      for (int l = 0; l < LANES; l++) begin
        if (!r.clearing[l] || k < r.free_from[l]) continue;
        r.clearing[l] = 0;
        r.reinit[l] = k;
        r.free_from[l] = k + 18;
        zero_set_words(l, k, r.word_low[l], r.word_high[l]);
      end
    endfunction

    // runs the slots from cycle k until the old set's captures of every named lane are in
    function bit finish_run(rce_slot_run r, int k, int offset, bit seen, bit old_waits, int mask,
                            int landing);
      for (; k <= landing + SLOT_LIMIT; k++) begin
        bit done;
        int last;
        step_run(r, k, offset, seen, old_waits, mask, landing);
        done = 1;
        last = landing;
        for (int l = 0; l < LANES; l++) begin
          if (!mask[l]) continue;
          if (r.reinit[l] < 0) done = 0;
          else if (r.reinit[l] > last) last = r.reinit[l];
        end
        if (done && k >= last + SLOT_TAIL) return 1;
      end
      return 0;
    endfunction

    function bit agrees(rce_slot_run r, int mask, int observed [LANES], bit checked [LANES]);
      for (int l = 0; l < LANES; l++) begin
        if (!mask[l]) begin
          if (observed[l] != r.replaced[l]) return 0;
          continue;
        end
        if (observed[l] < r.lost[l] + r.replaced[l]) return 0;
        if (observed[l] > r.lost[l] + r.replaced[l] + r.unsure[l]) return 0;
        if (checked[l]) begin
          bit any;
          any = 0;
          for (int i = 0; i < word_lows[l].size(); i++) begin
            if (word_lows[l][i] >= 0 && word_lows[l][i] <= r.word_high[l] && word_highs[l][i] >= r.word_low[l]) any = 1;
          end
          if (!any) return 0;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        bit known;
        if (!checked[l]) continue;
        known = 0;
        for (int i = 0; i < fit_lows[l].size(); i++) begin
          if (fit_lows[l][i] == r.word_low[l] && fit_highs[l][i] == r.word_high[l]) known = 1;
        end
        if (!known) begin
          fit_lows[l].push_back(r.word_low[l]);
          fit_highs[l].push_back(r.word_high[l]);
        end
      end
      return 1;
    endfunction

    // Which of the Re-initialization examples a clear is, for the captures of all lanes
    // pending in cycle e and P the phase 5 that follows: 1 for a clear of every lane
    // landing before P whose lanes share slot P, 2 for a clear of every lane landing while
    // lane 2 waits, 3 for a clear of lanes 0 and 1 landing after lane 1's update has
    // started, until lane 3's starts, after which they share slot P + 24. The landings of
    // example 3 from P + 7 to P + 24 show alike, and those up to P + 12 are checked
    // against the slots that the example gives.
    function int example_of(rce_slot_run r, int mask, int landing, int e, int offset, ref int errors);
      int p;
      p = e;
      while ((p + offset) % 6 != 5) p++;
      if (mask == 4'hF && landing >= p - 5 && landing <= p) begin
        for (int l = 0; l < LANES; l++) begin
          if (r.reinit[l] != p) return 0;
        end
        return 1;
      end
      if (mask == 4'hF && landing >= p + 7 && landing <= p + 12) begin
        if (r.reinit[2] != p + 12 || r.reinit[3] != p + 12 || r.reinit[0] != p + 18 || r.reinit[1] != p + 24) begin
          errors++;
          $display("MISMATCH schedule: a clear of every lane landing while lane 2 waits re-initializes the lanes %0d %0d %0d %0d cycles after P",
                   r.reinit[0] - p, r.reinit[1] - p, r.reinit[2] - p, r.reinit[3] - p);
        end
        return 2;
      end
      if (mask == 4'h3 && landing >= p + 7 && landing <= p + 24) begin
        if (landing <= p + 12 && (r.served_after[2] != p + 12 || r.served_after[3] != p + 18)) begin
          errors++;
          $display("MISMATCH schedule: a clear of lanes 0 and 1 landing while lane 2 waits serves lanes 2 and 3 %0d and %0d cycles after P",
                   r.served_after[2] - p, r.served_after[3] - p);
        end
        if (r.reinit[0] != p + 24 || r.reinit[1] != p + 24 || r.lost[2] != 0 || r.lost[3] != 0) return 0;
        return 3;
      end
      return 0;
    endfunction

    // Checks the counters read back after a clear, with every lane stopped. Reference is the
    // word of a capture of lane 0 near the clear, for the examples, or -1. Returns the
    // number of errors.
    function int check_clear(int index, int updates [LANES], int drops [LANES], int reference);
      int mask;
      int errors;
      int first;
      int last;
      int start;
      int observed [LANES];
      bit checked [LANES];
      bit next_live [6][2][2];
      int fits;
      int low_landing;
      int high_landing;
      int reinit_low [LANES];
      int reinit_high [LANES];
      int lost_low [LANES];
      int lost_high [LANES];
      int examples_seen;
      int example_kind;
      int queue_low;
      int queue_high;
      string text;

      mask = clear_mask[index];
      errors = 0;
      first = cycle_of(clear_first[index]) + 1;
      last = cycle_of(clear_last[index]) + 1;
      start = first - SLOT_WARMUP;
      for (int l = 0; l < LANES; l++) begin
        observed[l] = drops[l] - dropped[l] - lost[l];
        checked[l] = mask[l] && !clear_unchecked[index][l];
        lanes[l].settle_capture(1);
      end
      for (int l = 0; l < LANES; l++) begin
        lanes[l].clear_words(updates[l], drops[l], index, word_lows[l], word_highs[l]);
        if (word_lows[l].size() == 0) begin
          errors++;
          $display("MISMATCH lane %0d: no state of the model has UPDATES_N %0d and DROPS_N %0d after clear %0d (%s)",
                   l, updates[l], drops[l], index, lanes[l].counts_text());
        end
        fit_lows[l].delete();
        fit_highs[l].delete();
        reinit_low[l] = UNKNOWN_WORD;
        reinit_high[l] = -1;
        lost_low[l] = UNKNOWN_WORD;
        lost_high[l] = -1;
      end
      for (int p = 0; p < 6; p++) begin
        for (int e = 0; e < 2; e++) begin
          for (int o = 0; o < 2; o++) next_live[p][e][o] = 0;
        end
      end
      fits = 0;
      low_landing = UNKNOWN_WORD;
      high_landing = -1;
      examples_seen = 0;
      example_kind = 0;
      queue_low = UNKNOWN_WORD;
      queue_high = -UNKNOWN_WORD;

      for (int offset = 0; offset < 6; offset++) begin
        for (int seen = 0; seen < 2; seen++) begin
          rce_slot_run base;
          int aligned;
          if (!live[offset][seen][0] && !live[offset][seen][1]) continue;
          base = new(start);
          for (int l = 0; l < LANES; l++) begin
            while (base.next[l] < captures[l].size() && pending_of(captures[l][base.next[l]], seen) < start) base.next[l]++;
          end
          for (int k = start; k < first; k++) step_run(base, k, offset, seen, 0, mask, UNKNOWN_WORD);

          // the cycle in which the captures of every lane are pending together, if they are
          aligned = -1;
          if (reference >= 0) begin
            for (int i = 0; i < captures[0].size(); i++) begin
              if (captures[0][i].word == reference) aligned = pending_of(captures[0][i], seen);
            end
            for (int l = 1; l < LANES; l++) begin
              bit found;
              found = 0;
              for (int i = 0; i < captures[l].size(); i++) begin
                if (pending_of(captures[l][i], seen) == aligned) found = 1;
              end
              if (!found) aligned = -1;
            end
          end

          for (int landing = first; landing <= last; landing++) begin
            for (int old_waits = 0; old_waits < 2; old_waits++) begin
              rce_slot_run r;
              if (!live[offset][seen][old_waits]) continue;
              r = base.copy();
              if (!finish_run(r, landing, offset, seen, old_waits, mask, landing)) continue;
              for (int l = 0; l < LANES; l++) begin
                if (r.lost[l] < lost_low[l]) lost_low[l] = r.lost[l];
                if (r.lost[l] + r.unsure[l] > lost_high[l]) lost_high[l] = r.lost[l] + r.unsure[l];
              end
              if (!agrees(r, mask, observed, checked)) continue;
              fits++;
              next_live[offset][seen][old_waits] = 1;
              if (landing < low_landing) low_landing = landing;
              if (landing > high_landing) high_landing = landing;
              for (int l = 0; l < LANES; l++) begin
                if (!mask[l]) continue;
                if (r.reinit[l] < reinit_low[l]) reinit_low[l] = r.reinit[l];
                if (r.reinit[l] > reinit_high[l]) reinit_high[l] = r.reinit[l];
              end
              if (aligned >= 0) begin
                int kind;
                int p;
                p = aligned;
                while ((p + offset) % 6 != 5) p++;
                if (landing - p < queue_low) queue_low = landing - p;
                if (landing - p > queue_high) queue_high = landing - p;
                kind = example_of(r, mask, landing, aligned, offset, errors);
                if (examples_seen == 0) example_kind = kind;
                else if (kind != example_kind) example_kind = 0;
                examples_seen++;
              end
            end
            step_run(base, landing, offset, seen, 0, mask, UNKNOWN_WORD);
          end
        end
      end

      text = "";
      for (int l = 0; l < LANES; l++) text = $sformatf("%s %0d", text, observed[l]);
      if (fits == 0) begin
        errors++;
        for (int l = 0; l < LANES; l++) begin
          if (!mask[l] && observed[l] != 0) begin
            $display("MISMATCH lane %0d: DROPS_N rose by %0d at the RLS_CLEAR of mask %h, which does not name the lane; expected no loss",
                     l, observed[l], mask);
          end else if (mask[l] && (observed[l] < lost_low[l] || observed[l] > lost_high[l])) begin
            $display("MISMATCH lane %0d: lost %0d captures to the RLS_CLEAR of mask %h; the engine's schedule allows %0d to %0d",
                     l, observed[l], mask, lost_low[l], lost_high[l]);
          end
        end
        $display("MISMATCH clear %0d of mask %h: losses%s fit no landing cycle and phase of the engine's schedule (zero sets in words %s)",
                 index, mask, text, words_text(mask));
      end else begin
        live = next_live;
        example = '0;
        if (example_kind > 0) example[example_kind - 1] = 1;
        if (examples_seen > 0) text = $sformatf("%s; with the four captures pending together, lands %0d to %0d cycles after P",
                                                text, queue_low, queue_high);
        $display("clear %0d of mask %h: losses%s; lands in aclk cycles %0d to %0d, %0d to %0d after byte 3 (%0d cases), re-initializes%s",
                 index, mask, text, low_landing, high_landing, low_landing - first + 1, high_landing - first + 1, fits,
                 reinit_text(mask, reinit_low, reinit_high));
        if (example_kind > 0) $display("clear %0d is Re-initialization example %0d", index, example_kind);
      end

      // the other counters follow, and the model keeps only the states that agree
      for (int l = 0; l < LANES; l++) begin
        int none [$];
        lost[l] += observed[l];
        if (updates[l] != waiting[l] - lost[l]) begin
          errors++;
          $display("MISMATCH lane %0d: UPDATES_N read %0d after clear %0d, expected %0d (%0d captures waited, %0d lost)",
                   l, updates[l], index, waiting[l] - lost[l], waiting[l], lost[l]);
        end
        if (checked[l] && fits > 0) void'(lanes[l].keep_counts(updates[l], drops[l], index, fit_lows[l], fit_highs[l]));
        else void'(lanes[l].keep_counts(updates[l], drops[l], index, none, none));
      end
      return errors;
    endfunction

    // the cases of the engine still open, for reports
    function string live_text();
      string text;
      text = "";
      for (int p = 0; p < 6; p++) begin
        for (int e = 0; e < 2; e++) begin
          for (int o = 0; o < 2; o++) begin
            if (!live[p][e][o]) continue;
            text = $sformatf("%s%s cycle 0 in phase %0d, a toggle on an aclk edge seen %s, a capture with an old tag %s",
                             text, text == "" ? "" : ";", p, e ? "on it" : "on the next", o ? "waits" : "does not wait");
          end
        end
      end
      return text;
    endfunction

    function string words_text(int mask);
      string text;
      text = "";
      for (int l = 0; l < LANES; l++) begin
        if (!mask[l]) continue;
        text = $sformatf("%s lane %0d:", text, l);
        for (int i = 0; i < word_lows[l].size(); i++) text = $sformatf("%s %0d-%0d", text, word_lows[l][i], word_highs[l][i]);
      end
      return text;
    endfunction

    function string reinit_text(int mask, int low [LANES], int high [LANES]);
      string text;
      text = "";
      for (int l = 0; l < LANES; l++) begin
        if (!mask[l]) continue;
        if (low[l] == high[l]) text = $sformatf("%s lane %0d in %0d,", text, l, low[l]);
        else text = $sformatf("%s lane %0d in %0d to %0d,", text, l, low[l], high[l]);
      end
      return text.substr(0, text.len() - 2);
    endfunction
  endclass

endpackage
