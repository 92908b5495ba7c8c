// Self-checking testbench of osorno_rce with the reference model as scoreboard

module osorno_rce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rce_pkg::*;
  import rce_model_pkg::*;

  localparam int STREAM_SIZE = 40960;
  localparam int LAG = 12;
  localparam int MAX_REFLECTIONS = 6;
  localparam real ACLK_PERIOD = 2.0;
  localparam real RCLK_PERIOD = 10.0;
  localparam real WATCHDOG_NS = 50000.0;

  // lane cycles from a reset release until its synchronizer has passed it on
  localparam int SYNC_CYCLES = 3;
  localparam int NEVER = 32'h3fff_ffff;

  // lane words by which a status read may lag the lane before its clock stops
  localparam int STATUS_LAG = 120;

  // resets of the status run, and the time after each release for new sets to arrive
  localparam int STATUS_ROUNDS = 10;
  localparam real STATUS_RECOVER_NS = 480.0;

  // an engine setting reaches aclk within this time after byte 3 of its frame
  localparam real SETTING_NS = 200.0;

  // A clear's last loss comes within about 380 ns of byte 3 of its frame: it lands within
  // 200 ns, the lane's slot follows within 55 aclk cycles and the last capture measured
  // with the old set reaches the engine some 33 cycles later.
  localparam real CLEAR_SETTLE_NS = 340.0;

  // Lane 3 is stopped for this many capture periods around the load of a set, long enough
  // for the engine to write and send its next set meanwhile.
  localparam int LOAD_STOP_PERIODS = 3;

  // Every sample of the capture word after the stopped load is raised by this much, so
  // that the set the engine sends during the stop differs from the one before.
  localparam int RAISED_BY = 40;

  // An aclk reset of the resets run with a lane clock stopped through it: the reset's
  // length, how long before arst_n rises the clock runs again, and the words that the
  // lane then runs before its FILL is read
  localparam real ARST_STOP_NS = 40.0;
  localparam real ARST_RESTART_LEAD_NS = 2.0;
  localparam int FILL_RUN_WORDS = 250;

  // tries of the idle clear of every lane before the run gives up on example 1
  localparam int IDLE_CLEAR_TRIES = 16;

  // a lane reset long enough for a clear posted at its start to land inside it
  localparam int CLEAR_RESET_CYCLES = 500;

  // lane resets with an update in flight, each long enough for the bound on the
  // configuration copy to hold
  localparam int UPDATE_RESETS = 4;
  localparam real UPDATE_RESET_NS = 38.0;

  // A configuration copy on the edge that ends lane cycle c forms output word c + 14 and
  // later. The words checked after a reset must all show the taps.
  localparam int COPY_TO_WORD = 14;
  localparam int TAPS_SHOWN_WORDS = 12;

  // A clear is announced to the lane models this many lane cycles before its frame, and
  // its window in lane cycles is widened by this margin.
  localparam int ANNOUNCE_WORDS = 160;
  localparam real ANNOUNCE_MARGIN_NS = 40.0;

  // a lane's clock stays stopped this long before a clear is posted, and after it lands
  localparam real STOPPED_CLEAR_NS = 100.0;

  // Design review T1 as filed: a lane reset 4 ns after the phase 0 of an update whose set
  // takes tag 1, 10 ns long, and an aclk reset 33 ns after its release, 35 ns long. The
  // update is looked for over this many capture periods.
  localparam real TAG_RESET_DELAY_NS = 4.0;
  localparam real TAG_RESET_NS = 10.0;
  localparam real TAG_ARST_DELAY_NS = 33.0;
  localparam real TAG_ARST_NS = 35.0;
  localparam int TAG_TRIES = 40;

  // words that lane 0 runs after the aclk reset of the tag check before its counts are read
  localparam int TAG_RUN_WORDS = 330;

  // The power-up order: the engine reset of 20 ns, and the lane's release this many aclk
  // edges after the phase 5 that starts the engine's re-initialization, before its zero
  // set is written or between the write and the send.
  localparam real POWERUP_ARST_NS = 20.0;
  localparam int POWERUP_BEFORE_WRITE_EDGES = 6;
  localparam int POWERUP_BEFORE_SEND_EDGES = 14;

  // The lane's own zero set is in use by about word 120 after the release, and a status
  // read can lag the lane by STATUS_LAG words, so the clock stops at word 240. That is
  // still before the toggle of the first capture with ok set, about word 268 after the
  // input gap.
  localparam int POWERUP_RUN_WORDS = 240;

  // captures of lane 3 looked at for one that the re-initialization of lane 0 can push
  // past the arrival of its next one
  localparam int SLOT_TRIES = 40;
  localparam real SLOT_RESET_NS = 10.0;

  // lane words of invalid input around an RLS_CTRL enable change, and after a restart
  localparam int ENABLE_GAP = 200;
  localparam int RESTART_GAP = 100;

  // lane registers
  localparam int LANE_ID = 8'h00;
  localparam int LANE_CTRL = 8'h01;
  localparam int LEVEL = 8'h02;
  localparam int TAP_BASE = 8'h04;
  localparam int PROBE_CTRL = 8'h0C;
  localparam int PROBE_DELAY = 8'h0D;
  localparam int PROBE_STATUS = 8'h0E;
  localparam int PROBE_HI = 8'h0F;
  localparam int PROBE_LO = 8'h10;
  localparam int CAP_COUNT = 8'h11;
  localparam int FILL = 8'h12;
  localparam int COEF_TAG = 8'h13;
  localparam int COEF_BASE = 8'h14;

  // top registers
  localparam int TOP_ID = 8'h00;
  localparam int RLS_CTRL = 8'h01;
  localparam int RLS_CLEAR = 8'h02;
  localparam int LANE_STATUS = 8'h03;
  localparam int UPDATES_BASE = 8'h04;
  localparam int DROPS_BASE = 8'h08;

  // design ports
  logic lclk [LANES];
  logic lrst_n [LANES];
  logic [WORD_W-1:0] in_sample [LANES];
  logic in_valid [LANES];
  logic [WORD_W-1:0] out_sample [LANES];
  logic out_valid [LANES];
  logic [DEC_W-1:0] tent_dec [LANES];
  logic tent_valid [LANES];
  logic [DEC_W-1:0] final_dec [LANES];
  logic final_valid [LANES];
  logic aclk;
  logic arst_n;
  logic rclk;
  logic rrst_n;
  logic [RING_W-1:0] ring_in_data;
  logic ring_in_valid;
  logic [RING_W-1:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  osorno_rce dut (
    .lclk0       (lclk[0]),
    .lrst0_n     (lrst_n[0]),
    .in0_sample  (in_sample[0]),
    .in0_valid   (in_valid[0]),
    .out0_sample (out_sample[0]),
    .out0_valid  (out_valid[0]),
    .tent0_dec   (tent_dec[0]),
    .tent0_valid (tent_valid[0]),
    .final0_dec  (final_dec[0]),
    .final0_valid(final_valid[0]),
    .lclk1       (lclk[1]),
    .lrst1_n     (lrst_n[1]),
    .in1_sample  (in_sample[1]),
    .in1_valid   (in_valid[1]),
    .out1_sample (out_sample[1]),
    .out1_valid  (out_valid[1]),
    .tent1_dec   (tent_dec[1]),
    .tent1_valid (tent_valid[1]),
    .final1_dec  (final_dec[1]),
    .final1_valid(final_valid[1]),
    .lclk2       (lclk[2]),
    .lrst2_n     (lrst_n[2]),
    .in2_sample  (in_sample[2]),
    .in2_valid   (in_valid[2]),
    .out2_sample (out_sample[2]),
    .out2_valid  (out_valid[2]),
    .tent2_dec   (tent_dec[2]),
    .tent2_valid (tent_valid[2]),
    .final2_dec  (final_dec[2]),
    .final2_valid(final_valid[2]),
    .lclk3       (lclk[3]),
    .lrst3_n     (lrst_n[3]),
    .in3_sample  (in_sample[3]),
    .in3_valid   (in_valid[3]),
    .out3_sample (out_sample[3]),
    .out3_valid  (out_valid[3]),
    .tent3_dec   (tent_dec[3]),
    .tent3_valid (tent_valid[3]),
    .final3_dec  (final_dec[3]),
    .final3_valid(final_valid[3]),
    .aclk        (aclk),
    .arst_n      (arst_n),
    .rclk        (rclk),
    .rrst_n      (rrst_n),
    .ring_in_data (ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int errors;

  // channel and neighbors of each lane
  real lane_period [LANES];
  real lane_phase [LANES];
  int lane_mt [LANES];
  int lane_mf [LANES];
  int tx_level [LANES];
  int reflection_count [LANES];
  int reflection_delay [LANES][MAX_REFLECTIONS];
  int reflection_rho [LANES][MAX_REFLECTIONS];
  int noise_span [LANES];
  int tent_error_rate [LANES];
  int tent_drop_rate [LANES];
  int final_drop_rate [LANES];
  int gap_first [LANES];
  int gap_last [LANES];
  int gap_rate [LANES];
  int raised_word [LANES];

  logic [DEC_W-1:0] tx_word [LANES][STREAM_SIZE];

  // lane state seen by the bench
  bit lane_run [LANES];
  bit lane_started [LANES];
  int judge_from [LANES];
  int cycle [LANES];
  int stop_at [LANES];
  logic [WORD_W-1:0] last_out [LANES];
  bit out_moved [LANES];
  rce_lane_model models [LANES];
  rce_schedule schedule;
  engine_settings_t engine;

  // register mirrors on rclk, and the lane enables that the models follow, which start
  // as the run programs them
  lane_config_t held [LANES];
  int rls_ctrl_value;
  bit model_enable [LANES];

  // probe measurements to check
  int probe_lane [$];
  int probe_cycle [$];
  int probe_delay_used [$];
  int probe_length [$];
  longint probe_result [int];

  // ring
  typedef struct {
    logic [7:0] data;
    bit first;
    bit last;
    int id;
    int not_before;
  } ring_byte_t;

  typedef struct {
    int id;
    bit write;
    int hop;
    bit broadcast;
    int address;
    int data;
    int sent;
  } ring_frame_t;

  ring_byte_t ring_queue [$];
  ring_frame_t ring_expect [$];
  ring_frame_t ring_pending [int];
  logic [7:0] ring_collect [$];
  int ring_collect_start;
  int ring_result [int];
  bit ring_done [int];
  int ring_next_id;
  int rcycle;

  bit clocks_on;
  real aclk_first_edge;

  // the last rise of arst_n, from which the engine's six-cycle count runs
  real arst_rise;

  // The RLS_CLEAR about to be written, as the schedule numbers it (-1 for none), and what
  // the clears covered. The lane models learn of a clear before its frame, because they
  // serve each capture soon after it is taken, and a clear can still take it from the
  // engine's queue.
  int announced = -1;
  bit [2:0] examples_covered;

  // Outputs are judged only after every reset has been asserted and released through
  // its synchronizers, because a netlist starts from any state.
  bit ring_judged;

  // clocks

  task automatic wait_until(real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  for (genvar l = 0; l < LANES; l++) begin : lane_clock
    initial begin
      real base;
      longint count;
      lclk[l] = 1'b0;
      wait (clocks_on);
      #(lane_phase[l]);
      base = $realtime;
      count = 0;
      forever begin
        wait_until(base + count * lane_period[l]);
        if (!lane_run[l]) begin
          wait (lane_run[l]);
          base = $realtime;
          count = 0;
        end
        lclk[l] = 1'b1;
        wait_until(base + (count + 0.5) * lane_period[l]);
        lclk[l] = 1'b0;
        count++;
      end
    end

    always @(negedge lclk[l]) begin
      if (lane_started[l]) lane_cycle(l);
    end

    always @(posedge lclk[l]) begin
      if (lane_started[l] && cycle[l] > 0 && cycle[l] <= STREAM_SIZE) models[l].stream.rise_time[cycle[l] - 1] = $realtime;
    end
  end

  initial begin
    aclk = 1'b0;
    wait (clocks_on);
    #0.37;
    aclk_first_edge = $realtime;
    forever begin
      aclk = 1'b1;
      #(ACLK_PERIOD / 2);
      aclk = 1'b0;
      #(ACLK_PERIOD / 2);
    end
  end

  initial begin
    rclk = 1'b0;
    wait (clocks_on);
    #1.3;
    forever begin
      rclk = 1'b1;
      #(RCLK_PERIOD / 2);
      rclk = 1'b0;
      #(RCLK_PERIOD / 2);
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("lane cycles %0d %0d %0d %0d, rclk cycles %0d, ring queue %0d, frames out %0d",
             cycle[0], cycle[1], cycle[2], cycle[3], rcycle, ring_queue.size(), ring_expect.size());
    $display("BENCH FAIL");
    $error("watchdog: %s did not finish within %0.0f ns", test_name, WATCHDOG_NS);
    $finish;
  end

  // west equalizer: PAM4 symbols at a level, reflections and a little noise

  function automatic int tx_symbol(int l, longint index);
    int word;
    if (index < 0) return 0;
    word = int'(index / SYMS);
    return decision_value(tx_word[l][word][2 * (index % SYMS) +: 2]);
  endfunction

  function automatic bit input_valid(int l, int k);
    if (k >= gap_first[l] && k <= gap_last[l]) return 0;
    if (gap_rate[l] > 0 && $urandom_range(0, 1023) < gap_rate[l]) return 0;
    return 1;
  endfunction

  function automatic logic [WORD_W-1:0] west_word(int l, int k);
    logic [WORD_W-1:0] word;
    for (int p = 0; p < SYMS; p++) begin
      longint index;
      int echo;
      int value;
      index = longint'(k) * SYMS + p;
      echo = 0;
      for (int r = 0; r < reflection_count[l]; r++) begin
        echo += reflection_rho[l][r] * tx_symbol(l, index - reflection_delay[l][r]);
      end
      value = tx_level[l] * tx_symbol(l, index) + ((echo + 8) >>> 4);
      if (k == raised_word[l]) value += RAISED_BY;
      if (noise_span[l] > 0) value += $urandom_range(0, 2 * noise_span[l]) - noise_span[l];
      if (value > 127) value = 127;
      if (value < -128) value = -128;
      word[8 * p +: 8] = 8'(value);
    end
    return word;
  endfunction

  // east MLSE: transmitted symbols as decisions, with some tentative errors and drops
  function automatic logic [DEC_W-1:0] tentative_word(int l, int m);
    logic [DEC_W-1:0] word;
    word = tx_word[l][m];
    for (int p = 0; p < SYMS; p++) begin
      if (tent_error_rate[l] > 0 && $urandom_range(0, 1023) < tent_error_rate[l]) begin
        word[2 * p +: 2] = 2'($urandom_range(0, 3));
      end
    end
    return word;
  endfunction

  function automatic void lane_cycle(int l);
    int k;
    int n;
    int m;
    rce_lane_stream stream;
    k = cycle[l];
    stream = models[l].stream;
    if (k >= STREAM_SIZE - 1) return;

    // A lane reset stops the sample path, so the east word must hold while lrst_n is
    // low. Only resets after the first release count, as a netlist starts from any state.
    if (lrst_n[l] === 1'b0 && judge_from[l] != NEVER && out_sample[l] !== last_out[l]
        && !out_moved[l]) begin
      fail($sformatf("lane %0d: out_sample changed in cycle %0d while the lane was in reset", l, k));
      out_moved[l] = 1;
    end
    if (lrst_n[l] === 1'b1) out_moved[l] = 0;
    last_out[l] = out_sample[l];

    // east output of word k - 6
    n = k - 6;
    if (n >= 0) begin
      stream.judged[n] = k >= judge_from[l];
      stream.out_sample[n] = out_sample[l];
      stream.out_valid[n] = stream.judged[n] && out_valid[l] === 1'b1;
      stream.out_seen[n] = 1;
      if (stream.judged[n] && out_valid[l] !== 1'b0 && out_valid[l] !== 1'b1) begin
        fail($sformatf("lane %0d: out_valid unknown in cycle %0d", l, k));
      end
    end

    // decisions
    m = k - 6 - lane_mt[l];
    if (m >= 0) begin
      tent_dec[l] = tentative_word(l, m);
      tent_valid[l] = stream.out_valid[m] && $urandom_range(0, 1023) >= tent_drop_rate[l];
    end else begin
      tent_dec[l] = '0;
      tent_valid[l] = 1'b0;
    end
    stream.tent[k] = tent_dec[l];
    stream.tent_valid[k] = tent_valid[l];
    m = k - 6 - lane_mf[l];
    if (m >= 0) begin
      final_dec[l] = tx_word[l][m];
      final_valid[l] = stream.out_valid[m] && $urandom_range(0, 1023) >= final_drop_rate[l];
    end else begin
      final_dec[l] = '0;
      final_valid[l] = 1'b0;
    end
    stream.final_dec[k] = final_dec[l];
    stream.final_valid[k] = final_valid[l];

    // west input word k
    for (int p = 0; p < SYMS; p++) tx_word[l][k][2 * p +: 2] = 2'($urandom_range(0, 3));
    in_sample[l] = west_word(l, k);
    in_valid[l] = input_valid(l, k);
    stream.sample[k] = in_sample[l];
    stream.in_valid[k] = in_valid[l];

    if (k - LAG >= 0) models[l].step(k - LAG);

    cycle[l] = k + 1;
    if (stop_at[l] == k) lane_run[l] = 0;
  endfunction

  // register ring

  always @(negedge rclk) begin
    if (clocks_on) ring_cycle();
  end

  function automatic void ring_cycle();
    rcycle++;

    // frames leaving the last node
    if (!ring_judged) begin
      ring_collect.delete();
    end else if (ring_out_valid === 1'b1) begin
      if (ring_collect.size() == 0) ring_collect_start = rcycle;
      ring_collect.push_back(ring_out_data);
      if (ring_collect.size() == 4) begin
        ring_check_frame();
        ring_collect.delete();
      end
    end else if (ring_collect.size() != 0) begin
      fail($sformatf("ring: frame of %0d bytes left the ring", ring_collect.size()));
      ring_collect.delete();
    end

    // next byte
    if (ring_queue.size() > 0 && ring_queue[0].not_before <= rcycle) begin
      ring_byte_t entry;
      entry = ring_queue.pop_front();
      ring_in_data = entry.data;
      ring_in_valid = 1'b1;
      if (entry.first) begin
        ring_frame_t frame;
        frame = ring_pending[entry.id];
        frame.sent = rcycle;
        ring_expect.push_back(frame);
      end
      if (entry.last) ring_frame_sent(ring_pending[entry.id]);
    end else begin
      ring_in_data = '0;
      ring_in_valid = 1'b0;
    end
  endfunction

  function automatic void ring_check_frame();
    ring_frame_t frame;
    logic [7:0] head;
    if (ring_expect.size() == 0) begin
      fail($sformatf("ring: unexpected frame %p", ring_collect));
      return;
    end
    frame = ring_expect.pop_front();
    head = {frame.write, 3'((frame.hop - 5) & 7), frame.broadcast, 3'b000};
    if (ring_collect_start != frame.sent + 5) begin
      fail($sformatf("ring: frame %0d left %0d cycles after it entered, expected 5", frame.id,
           ring_collect_start - frame.sent));
    end
    if (ring_collect[0] !== head || ring_collect[1] !== 8'(frame.address)) begin
      fail($sformatf("ring: frame %0d header %h %h, expected %h %h", frame.id, ring_collect[0],
           ring_collect[1], head, 8'(frame.address)));
    end
    if (frame.write && {ring_collect[2], ring_collect[3]} !== 16'(frame.data)) begin
      fail($sformatf("ring: write frame %0d data changed to %h%h", frame.id, ring_collect[2], ring_collect[3]));
    end
    ring_result[frame.id] = int'({ring_collect[2], ring_collect[3]});
    ring_done[frame.id] = 1;
  endfunction

  // a write is kept on rclk as it passes its node; the lanes copy it later
  function automatic void ring_frame_sent(ring_frame_t frame);
    if (!frame.write) return;
    if (frame.broadcast) begin
      for (int l = 0; l < LANES; l++) lane_register_write(l, frame.address, frame.data);
    end else if (frame.hop == 0) begin
      if (frame.address == RLS_CTRL) begin
        for (int l = 0; l < LANES; l++) begin
          if (frame.data[8 + l] != model_enable[l]) begin
            models[l].rls_enable(frame.data[8 + l], cycle[l], cycle[l] + int'(SETTING_NS / lane_period[l]));
            model_enable[l] = frame.data[8 + l];
          end
        end
        rls_ctrl_value = frame.data & 16'h0F7F;
      end
      if (frame.address == RLS_CLEAR && frame.data[3:0] != 0) begin
        int unchecked;
        int index;
        unchecked = 0;
        for (int l = 0; l < LANES; l++) begin
          if (frame.data[l] && (!lane_run[l] || lrst_n[l] !== 1'b1)) unchecked[l] = 1;
        end
        if (announced >= 0) index = announced;
        else index = schedule.add_clear(frame.data[3:0]);
        schedule.place_clear(index, $realtime, $realtime + RCLK_PERIOD / 2 + SETTING_NS, unchecked);

        // A stopped lane counts no cycles, so its clear lands before its next cycle.
        for (int l = 0; l < LANES; l++) begin
          int last;
          if (!frame.data[l]) continue;
          last = lane_run[l] ? cycle[l] + int'(SETTING_NS / lane_period[l]) : cycle[l];
          if (announced < 0) begin
            models[l].rls_clear(cycle[l], last, index);
          end else begin
            if (!lane_run[l]) models[l].clear_first[models[l].clear_first.size() - 1] = cycle[l];
            models[l].clear_last[models[l].clear_last.size() - 1] = last;
          end
        end
        announced = -1;
      end
    end else if (frame.hop <= LANES) begin
      lane_register_write(frame.hop - 1, frame.address, frame.data);
    end
  endfunction

  function automatic void lane_register_write(int l, int address, int data);
    lane_config_t next;
    bit start;
    next = held[l];
    start = 0;
    if (address == LANE_CTRL) begin
      next.mt = 2'(data);
      next.mf = 4'(data >> 2);
    end else if (address == LEVEL) begin
      next.level = 7'(data);
    end else if (address >= TAP_BASE && address < TAP_BASE + TAPS) begin
      next.enable[address - TAP_BASE] = data[15];
      next.delay[address - TAP_BASE] = 12'(data);
    end else if (address == PROBE_CTRL) begin
      next.borrow = data[15];
      next.probe_tap = 3'(data >> 8);
      next.probe_len = 4'(data);
      start = data[14];
    end else if (address == PROBE_DELAY) begin
      next.probe_delay = 12'(data);
    end
    if (next != held[l]) begin
      held[l] = next;
      models[l].push_config(next, cycle[l]);
    end
    if (start) begin
      probe_lane.push_back(l);
      probe_cycle.push_back(cycle[l]);
      probe_delay_used.push_back(int'(next.probe_delay));
      probe_length.push_back(probe_words(next));
    end
  endfunction

  task automatic ring_access(bit write, int hop, bit broadcast, int address, int data,
                             output int value, input int not_before = 0);
    int id;
    id = ring_post(write, hop, broadcast, address, data, not_before);
    wait (ring_done[id]);
    value = ring_result[id];
  endtask

  // queue a frame and return at once; writes need not wait for their frame to come back
  function automatic int ring_post(bit write, int hop, bit broadcast, int address, int data,
                                   int not_before);
    ring_frame_t frame;
    ring_byte_t entry;
    int id;
    id = ring_next_id++;
    frame.id = id;
    frame.write = write;
    frame.hop = hop;
    frame.broadcast = broadcast;
    frame.address = address;
    frame.data = data;
    frame.sent = 0;
    ring_pending[id] = frame;
    ring_done[id] = 0;
    entry.id = id;
    entry.not_before = not_before;
    entry.first = 1;
    entry.last = 0;
    entry.data = {write, 3'(hop), broadcast, 3'b000};
    ring_queue.push_back(entry);
    entry.first = 0;
    entry.data = 8'(address);
    ring_queue.push_back(entry);
    entry.data = 8'(data >> 8);
    ring_queue.push_back(entry);
    entry.last = 1;
    entry.data = 8'(data);
    ring_queue.push_back(entry);
    return id;
  endfunction

  task automatic ring_write(int node, int address, int data);
    void'(ring_post(1, node, 0, address, data, 0));
  endtask

  task automatic ring_broadcast(int address, int data);
    void'(ring_post(1, 0, 1, address, data, 0));
  endtask

  task automatic ring_read(int node, int address, output int value);
    ring_access(0, node, 0, address, 0, value);
  endtask

  task automatic expect_read(int node, int address, int expected, string what);
    int value;
    ring_read(node, address, value);
    if (value != (expected & 16'hFFFF)) begin
      fail($sformatf("%s: node %0d register %h read %h, expected %h", what, node, address, value,
           expected & 16'hFFFF));
    end
  endtask

  // the expected value is taken when the read returns, after every write queued before it
  task automatic expect_lane_register(int l, int address, string what);
    int value;
    ring_read(l + 1, address, value);
    if (value != lane_register_value(l, address)) begin
      fail($sformatf("%s: lane %0d register %h read %h, expected %h", what, l, address, value,
           lane_register_value(l, address)));
    end
  endtask

  function automatic int lane_register_value(int l, int address);
    lane_config_t c;
    c = held[l];
    if (address == LANE_ID) return 16'h4C00 + TAPS;
    if (address == LANE_CTRL) return {26'd0, c.mf, c.mt};
    if (address == LEVEL) return int'(c.level);
    if (address >= TAP_BASE && address < TAP_BASE + TAPS) begin
      return {16'd0, c.enable[address - TAP_BASE], 3'd0, c.delay[address - TAP_BASE]};
    end
    if (address == PROBE_CTRL) return {16'd0, c.borrow, 4'd0, c.probe_tap, 4'd0, c.probe_len};
    if (address == PROBE_DELAY) return int'(c.probe_delay);
    return 0;
  endfunction

  task automatic ring_idle();
    wait (ring_queue.size() == 0 && ring_expect.size() == 0);
    @(negedge rclk);
  endtask

  // lane cycles

  task automatic wait_cycle(int l, int k);
    wait (cycle[l] > k);
  endtask

  task automatic wait_words(int l, int words);
    wait_cycle(l, models[l].candidates[0].word0 + words);
  endtask

  task automatic wait_time(real nanoseconds);
    #(nanoseconds);
  endtask

  task automatic release_lane(int l);
    @(negedge lclk[l]);
    #(lane_period[l] / 4);
    lrst_n[l] = 1'b1;
    models[l].lane_reset_release(cycle[l] - 1, held[l]);
    lane_released(l);
  endtask

  // every lane out of reset on one edge, for runs whose captures must stay aligned
  task automatic release_lanes_together();
    @(negedge lclk[0]);
    #(0.2);
    for (int l = 0; l < LANES; l++) lrst_n[l] = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      models[l].lane_reset_release(cycle[l] - 1, held[l]);
      lane_released(l);
    end
  endtask

  // the first release of a lane, after the engine and ring resets, starts the judging
  function automatic void lane_released(int l);
    if (judge_from[l] == NEVER) judge_from[l] = cycle[l] + SYNC_CYCLES;
  endfunction

  task automatic reset_lane(int l, int length);
    int k;
    @(negedge lclk[l]);
    #(lane_period[l] / 4);
    lrst_n[l] = 1'b0;
    k = cycle[l] - 1;
    models[l].lane_reset_assert(k);
    $display("lane %0d reset after cycle %0d (capture %0d since the last reset)", l, k,
             (k - models[l].candidates[0].word0 + 1) / CAP_PERIOD);
    wait_cycle(l, k + length);
    release_lane(l);

    // The first words after the release are valid, then in_valid drops for a while so
    // that no capture is used before the configuration has been copied in again.
    gap_first[l] = cycle[l] + 4;
    gap_last[l] = cycle[l] + 100;
  endtask

  // in_valid low on every lane for the given words, from the next cycle on
  task automatic input_gap(int words);
    for (int l = 0; l < LANES; l++) begin
      gap_first[l] = cycle[l] + 1;
      gap_last[l] = cycle[l] + words;
    end
  endtask

  task automatic pulse_arst(real length);
    int assert_cycle [LANES];
    arst_n = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      assert_cycle[l] = cycle[l];
      models[l].arst(cycle[l], cycle[l] + int'(length / lane_period[l]));
    end
    #(length);
    arst_n = 1'b1;
    arst_rise = $realtime;
    for (int l = 0; l < LANES; l++) begin
      models[l].arst_release[models[l].arst_release.size() - 1] = cycle[l];
    end
    schedule.engine_reset();
    $display("aclk reset from lane 0 cycle %0d to %0d", assert_cycle[0], cycle[0]);
  endtask

  // ring reset, then a write in the first rclk cycle after the synchronizer releases
  task automatic pulse_rrst(int first_hop, int first_address, int first_data, bit broadcast);
    int ignored;
    ring_idle();
    rrst_n = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      held[l] = default_config();
      models[l].push_config(held[l], cycle[l]);
    end
    rls_ctrl_value = 16'h0F28;
    repeat (3) @(negedge rclk);
    rrst_n = 1'b1;
    #(1.0);
    $display("ring reset released in rclk cycle %0d", rcycle);
    ring_access(1, first_hop, broadcast, first_address, first_data, ignored, rcycle + 2);
  endtask

  // the design out of reset and programmed; lanes stay in reset
  task automatic start_design();
    for (int l = 0; l < LANES; l++) begin
      lrst_n[l] = 1'b0;
      in_sample[l] = '0;
      in_valid[l] = 1'b0;
      tent_dec[l] = '0;
      tent_valid[l] = 1'b0;
      final_dec[l] = '0;
      final_valid[l] = 1'b0;
      lane_run[l] = 1;
      cycle[l] = 0;
      judge_from[l] = NEVER;
      held[l] = default_config();
      models[l] = new(l, STREAM_SIZE, engine);
      model_enable[l] = engine.enabled;
      lane_started[l] = 1;
    end
    arst_n = 1'b0;
    rrst_n = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rls_ctrl_value = 16'h0F28;
    ring_judged = 0;
    clocks_on = 1;
    #(25.0);
    schedule = new(aclk_first_edge, ACLK_PERIOD);
    for (int l = 0; l < LANES; l++) begin
      models[l].set_clocks(aclk_first_edge, ACLK_PERIOD, lane_period[l]);
      models[l].schedule = schedule;
      schedule.lanes[l] = models[l];
    end
    @(negedge rclk);
    rrst_n = 1'b1;
    arst_n = 1'b1;
    arst_rise = $realtime;
    repeat (3) @(negedge rclk);
    ring_judged = 1;
  endtask

  task automatic program_engine();
    int value;
    value = (engine.enabled ? 16'h0F00 : 16'h0000) | (engine.p0_shift << 4) | engine.forget;
    ring_write(0, RLS_CTRL, value);
  endtask

  // lane registers from the plan, by broadcast where every lane agrees
  task automatic program_lanes(lane_config_t plan [LANES]);
    for (int address = LANE_CTRL; address <= PROBE_DELAY; address++) begin
      int value [LANES];
      bit same;
      bit needed;
      lane_config_t saved [LANES];
      if (address == 8'h03 || (address >= TAP_BASE + TAPS && address < PROBE_CTRL)) continue;
      saved = held;
      for (int l = 0; l < LANES; l++) begin
        held[l] = plan[l];
        value[l] = lane_register_value(l, address);
      end
      held = saved;
      same = 1;
      needed = 0;
      for (int l = 0; l < LANES; l++) begin
        if (value[l] != value[0]) same = 0;
        if (value[l] != lane_register_value(l, address)) needed = 1;
      end
      if (!needed) continue;
      if (same) begin
        ring_broadcast(address, value[0]);
      end else begin
        for (int l = 0; l < LANES; l++) begin
          if (value[l] != lane_register_value(l, address)) ring_write(l + 1, address, value[l]);
        end
      end
    end
  endtask

  // lane l's clock stops after its cycle k, and its model learns of it
  task automatic stop_lane_at(int l, int k);
    stop_at[l] = k;
    wait_cycle(l, k);
    models[l].clock_stop(k);
  endtask

  // stop a lane at the given phase of its capture period, some words after a capture
  task automatic stop_lane_after_capture(int l, int words_after);
    int word0;
    int k;
    word0 = models[l].candidates[0].word0;
    k = cycle[l] + 2;
    while ((k - word0) % CAP_PERIOD != (CAP_PERIOD - 1 + words_after) % CAP_PERIOD) k++;
    stop_lane_at(l, k);
  endtask

  task automatic restart_lane(int l);
    stop_at[l] = -1;
    lane_run[l] = 1;
  endtask

  // plan helpers

  function automatic void add_reflection(int l, int delay, int rho16);
    reflection_delay[l][reflection_count[l]] = delay;
    reflection_rho[l][reflection_count[l]] = rho16;
    reflection_count[l]++;
  endfunction

  function automatic lane_config_t lane_plan(int mt, int mf, int level, int d0, int d1, int d2, int d3);
    lane_config_t c;
    int delays [4];
    c = default_config();
    c.mt = 2'(mt);
    c.mf = 4'(mf);
    c.level = 7'(level);
    delays = '{d0, d1, d2, d3};
    for (int j = 0; j < TAPS; j++) begin
      c.enable[j] = (j < 4 && delays[j] > 0);
      c.delay[j] = (j < 4 && delays[j] > 0) ? 12'(delays[j]) : 12'd0;
    end
    return c;
  endfunction

  // the usual taps of the four lanes, on both sources
  function automatic void spread_plans(output lane_config_t plan [LANES]);
    plan[0] = lane_plan(2, 2, 24, 237, 510, 1333, 2900);
    plan[1] = lane_plan(2, 2, 24, 213, 333, 777, 3200);
    plan[2] = lane_plan(2, 2, 24, 250, 460, 1900, 2501);
    plan[3] = lane_plan(2, 2, 24, 201, 575, 1000, 3100);
  endfunction

  // reflections on every tap, alternating in sign
  function automatic void alternating_reflections(lane_config_t plan [LANES], int even_rho16);
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < 4; j++) add_reflection(l, int'(plan[l].delay[j]), (j % 2 == 0) ? even_rho16 : -40);
    end
  endfunction

  function automatic void set_neighbors(lane_config_t plan [LANES]);
    for (int l = 0; l < LANES; l++) begin
      lane_mt[l] = int'(plan[l].mt);
      lane_mf[l] = int'(plan[l].mf);
      tx_level[l] = int'(plan[l].level);
    end
  endfunction

  // checks at the end of a run

  task automatic check_probes();
    while (probe_lane.size() > 0) begin
      int l;
      int k;
      int delay;
      int length;
      int high;
      int low;
      int status;
      longint value;
      longint nearest;
      l = probe_lane.pop_front();
      k = probe_cycle.pop_front();
      delay = probe_delay_used.pop_front();
      length = probe_length.pop_front();
      ring_read(l + 1, PROBE_STATUS, status);
      ring_read(l + 1, PROBE_HI, high);
      ring_read(l + 1, PROBE_LO, low);
      value = longint'($signed(32'({high[15:0], low[15:0]})));
      if (status[0] !== 1'b1) begin
        fail($sformatf("lane %0d probe at %0d: not done (status %h)", l, delay, status));
      end else if (!models[l].probe_possible(delay, length, k - CONFIG_EARLY,
                                             k + CONFIG_LATEST + SETTLE_WORDS + 2, value, nearest)) begin
        fail($sformatf("lane %0d probe at %0d: result %0d, the model allows none such (nearest %0d)", l,
                       delay, value, nearest));
      end else begin
        $display("lane %0d probe delay %0d result %0d", l, delay, value);
      end
      probe_result[delay] = value;
    end
  endtask

  // the set in use that lane l reports through the ring (COEF_j and COEF_TAG)
  task automatic read_set_in_use(int l, output coef_set_t status);
    int value;
    for (int j = 0; j < TAPS; j++) begin
      ring_read(l + 1, COEF_BASE + j, value);
      status.coef[j] = COEF_W'(value);
    end
    ring_read(l + 1, COEF_TAG, value);
    status.tag = 2'(value);
  endtask

  // stop every lane after its last capture and compare the registers with the model
  task automatic finish_lanes(bit check_counts);
    int value;
    int updates;
    int drops;
    int captures;
    fork
      stop_lane_after_capture(0, 58);
      stop_lane_after_capture(1, 58);
      stop_lane_after_capture(2, 58);
      stop_lane_after_capture(3, 58);
    join
    wait_time(300.0);
    expect_read(0, LANE_STATUS, 16'h0000, "stopped lanes");
    for (int l = 0; l < LANES; l++) begin
      rce_lane_state c;
      coef_set_t status;
      int stopped;
      c = models[l].candidates[0];
      stopped = cycle[l] - 1;
      read_set_in_use(l, status);
      if (!models[l].status_set_possible(status, stopped - STATUS_LAG)) begin
        fail($sformatf("lane %0d: COEF_j and COEF_TAG read %s, the lane used none such in its last %0d words (last %s)",
             l, coef_text(status), STATUS_LAG, coef_text(c.coef)));
      end
      expect_read(l + 1, FILL, c.fill, "fill before the stop");
      captures = (stopped - c.word0 + 1) / CAP_PERIOD;
      ring_read(l + 1, CAP_COUNT, value);
      if (value != captures && value != (stopped - STATUS_LAG - c.word0 + 1) / CAP_PERIOD) begin
        fail($sformatf("lane %0d: CAP_COUNT read %0d, expected %0d", l, value, captures));
      end
      if (check_counts) begin
        ring_read(0, UPDATES_BASE + l, updates);
        ring_read(0, DROPS_BASE + l, drops);
        if (!models[l].count_possible(updates, drops)) begin
          fail($sformatf("lane %0d updates %0d drops %0d, model %0d and %0d", l, updates, drops,
               c.engine.updates, c.engine.drops));
        end
        if (updates + drops != schedule.waiting[l] + schedule.dropped[l]) begin
          fail($sformatf("lane %0d: updates %0d + drops %0d differ from %0d captures", l, updates, drops,
                         schedule.waiting[l] + schedule.dropped[l]));
        end
        $display("lane %0d: %0d captures, %0d updates, %0d drops", l, captures, updates, drops);
      end
    end
  endtask

  function automatic real symbols_per_cycle(int l);
    rce_lane_stream stream;
    int first;
    int last;
    int valid;
    stream = models[l].stream;
    first = -1;
    last = -1;
    valid = 0;
    for (int n = 0; n < cycle[l] - LAG; n++) begin
      if (stream.out_seen[n] && stream.out_valid[n]) begin
        if (first < 0) first = n;
        last = n;
        valid++;
      end
    end
    if (first < 0 || models[l].errors != 0) return 0.0;
    return 25.0 * valid / (last - first + 1);
  endfunction

  // tests

  task automatic plan_common();
    for (int l = 0; l < LANES; l++) begin
      reflection_count[l] = 0;
      noise_span[l] = 1;
      tent_error_rate[l] = 16;
      tent_drop_rate[l] = 4;
      final_drop_rate[l] = 4;
      gap_first[l] = -1;
      gap_last[l] = -1;
      gap_rate[l] = 0;
      raised_word[l] = -1;
      stop_at[l] = -1;
      lane_phase[l] = 0.1 + 0.173 * l;
    end
    engine.forget = 8;
    engine.p0_shift = 2;
    engine.enabled = 1;
  endtask

  task automatic run_workload();
    lane_config_t plan [LANES];
    real lowest;
    plan_common();
    spread_plans(plan);
    add_reflection(0, 237, 80);
    add_reflection(0, 510, -56);
    add_reflection(0, 1333, 36);
    add_reflection(0, 2900, -24);
    add_reflection(1, 213, -64);
    add_reflection(1, 333, 48);
    add_reflection(1, 777, 40);
    add_reflection(1, 3200, -32);
    add_reflection(2, 250, 72);
    add_reflection(2, 460, -40);
    add_reflection(2, 1900, 28);
    add_reflection(2, 2501, 20);
    add_reflection(3, 201, -48);
    add_reflection(3, 575, 60);
    add_reflection(3, 1000, -36);
    add_reflection(3, 3100, 24);
    for (int l = 0; l < LANES; l++) tent_error_rate[l] = 0;
    set_neighbors(plan);
    start_design();
    program_engine();
    program_lanes(plan);
    ring_idle();
    wait_time(100.0);
    fork
      release_lane(0);
      begin wait_time(37.0); release_lane(1); end
      begin wait_time(74.0); release_lane(2); end
      begin wait_time(111.0); release_lane(3); end
    join
    wait_words(0, 2500);
    finish_lanes(1);
    lowest = 25.0;
    for (int l = 0; l < LANES; l++) begin
      real figure;
      figure = symbols_per_cycle(l);
      $display("lane %0d: %0.2f corrected symbols per cycle", l, figure);
      if (figure < lowest) lowest = figure;
    end
    $display("FIGURE symbols_per_cycle %0.2f", lowest);
  endtask

  task automatic run_latency();
    lane_config_t plan [LANES];
    plan_common();
    // tap at 200 with Mt 3 reads history word 0, the tentative port register
    plan[0] = lane_plan(3, 4, 24, 200, 226, 420, 3000);
    plan[1] = lane_plan(3, 4, 24, 200, 201, 640, 1100);
    plan[2] = lane_plan(0, 0, 24, 200, 224, 475, 2000);
    plan[3] = lane_plan(1, 13, 24, 200, 350, 525, 2600);
    for (int l = 0; l < LANES; l++) begin
      add_reflection(l, 200, (l % 2 == 0) ? 96 : -96);
      add_reflection(l, int'(plan[l].delay[1]), 40);
      add_reflection(l, int'(plan[l].delay[2]), -32);
      add_reflection(l, int'(plan[l].delay[3]), 24);
      tent_error_rate[l] = 128;
    end
    gap_first[1] = 700;
    gap_last[1] = 703;
    gap_rate[2] = 2;
    gap_first[3] = 900;
    gap_last[3] = 900;
    engine.p0_shift = 0;
    set_neighbors(plan);
    start_design();
    program_engine();
    program_lanes(plan);
    ring_idle();
    wait_time(100.0);
    fork
      release_lane(0);
      release_lane(1);
      release_lane(2);
      release_lane(3);
    join
    wait_words(0, 1600);
    $display("latency: every word checked at 6 cycles west to east, tentative taps at 200 with Mt %0d and %0d",
             lane_mt[0], lane_mt[2]);
  endtask

  // With +exact_sends lane 0 is the only lane enabled in RLS_CTRL, so each of its updates
  // starts on the first phase 0 that it can take, and its model holds every set to the
  // two words that a send on edge 17 of the update allows.
  task automatic run_taps();
    lane_config_t plan [LANES];
    bit exact_sends;
    exact_sends = $test$plusargs("exact_sends");
    plan_common();
    // history up to q = 19 + Mt, SRAM from q = 8 + Mf, and the gap between when Mf > Mt + 12
    plan[0] = lane_plan(3, 15, 24, 200, 550, 575, 3200);
    plan[1] = lane_plan(0, 15, 24, 499, 500, 574, 575);
    plan[2] = lane_plan(2, 2, 24, 201, 274, 1337, 3199);
    plan[3] = lane_plan(1, 0, 24, 520, 525, 208, 3200);
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < 4; j++) begin
        add_reflection(l, int'(plan[l].delay[j]), (j % 2 == 0) ? 64 - 8 * j : -48 + 8 * j);
      end
      tent_error_rate[l] = 64;
    end
    engine.p0_shift = 1;
    engine.forget = 10;
    set_neighbors(plan);
    start_design();
    if (exact_sends) begin
      ring_write(0, RLS_CTRL, 16'h0100 | (engine.p0_shift << 4) | engine.forget);
      models[0].send_phase_zero = aclk_edge_at(arst_rise) + 1;
    end else begin
      program_engine();
    end
    program_lanes(plan);
    ring_idle();
    wait_time(100.0);
    fork
      release_lane(0);
      begin wait_time(3.0); release_lane(1); end
      begin wait_time(5.0); release_lane(2); end
      begin wait_time(8.0); release_lane(3); end
    join
    wait_words(0, 2200);
    finish_lanes(1);
  endtask

  task automatic run_resets();
    lane_config_t plan [LANES];
    int value;
    plan_common();
    for (int l = 0; l < LANES; l++) begin
      plan[l] = lane_plan(2, 2, 32, 240, 515, 1200, 3200);
      add_reflection(l, 240, 64 - 24 * l);
      add_reflection(l, 515, -40 + 8 * l);
      add_reflection(l, 1200, 32);
      add_reflection(l, 3200, -24 + 12 * l);
    end
    set_neighbors(plan);
    for (int l = 0; l < LANES; l++) tx_level[l] = 24;
    start_design();
    program_engine();
    program_lanes(plan);
    ring_idle();
    wait_time(100.0);
    fork
      release_lane(0);
      release_lane(1);
      release_lane(2);
      release_lane(3);
    join

    // lane 0 reset while its update is in flight, its configuration back within the bound
    for (int round = 0; round < UPDATE_RESETS; round++) begin
      wait_words(0, 64 * 5);
      reset_in_update(0);
    end

    // each lane reset alone, after an odd and an even number of captures
    wait_words(0, 64 * 9 + 40);
    reset_lane(0, 40);
    wait_words(1, 64 * 10 + 20);
    reset_lane(1, 40);
    wait_words(2, 64 * 11 + 50);
    reset_lane(2, 40);
    wait_words(3, 64 * 12 + 10);
    reset_lane(3, 40);

    // engine reset released as a capture of lane 1 is announced
    wait_cycle(1, models[1].candidates[0].word0 + 64 * 5 + 63 + 10 - 24);
    pulse_arst(20.0);
    wait_cycle(1, models[1].candidates[0].word0 + 64 * 10 + 63 + 10 - 24);
    pulse_arst(20.0);

    // an aclk reset with lane 2's clock stopped through it
    wait_cycle(2, cycle[2] + 2 * CAP_PERIOD);
    arst_with_stopped_lane(2);

    // Ring resets, each followed at once by a frame. The taps come back during a gap in
    // in_valid, so that no capture is used while their copy into the lane is pending.
    wait_time(200.0);
    pulse_rrst(0, LEVEL, 32, 1);
    expect_read(0, RLS_CTRL, 16'h0F28, "ring reset defaults");
    expect_read(1, TAP_BASE, 16'h0000, "ring reset defaults");
    expect_read(2, PROBE_DELAY, 16'h0000, "ring reset defaults");
    expect_read(3, LANE_CTRL, 16'h000A, "ring reset defaults");
    wait_time(100.0);
    input_gap(300);
    program_lanes(plan);
    wait_time(500.0);
    pulse_rrst(0, RLS_CTRL, 16'h0F28, 0);
    expect_read(4, LEVEL, 32, "ring reset defaults");
    expect_read(4, PROBE_CTRL, 0, "ring reset defaults");
    wait_time(150.0);
    input_gap(300);
    program_lanes(plan);
    wait_time(500.0);
    ring_read(0, TOP_ID, value);
    if (value != 16'h5200 + TAPS) begin
      fail($sformatf("TOP_ID read %h", value));
    end

    // The tag of the zero set after a lane reset, with a set sent since the release. A
    // reset with lane 0's input invalid first leaves no set on its way, so every state of
    // the model starts again at tag 1 and the states agree on the tags that follow.
    gap_first[0] = cycle[0] + 1;
    gap_last[0] = cycle[0] + 3 * CAP_PERIOD;
    wait_cycle(0, cycle[0] + 2 * CAP_PERIOD);
    reset_lane(0, 40);
    tag_after_reset(0);
    wait_time(300.0);
    powerup_order(0, POWERUP_BEFORE_WRITE_EDGES);
    wait_time(300.0);
    powerup_order(0, POWERUP_BEFORE_SEND_EDGES);
  endtask

  // tag of the set that every state of the lane has waiting as its last, or -1
  function automatic int in_flight_tag(int l);
    int tag;
    tag = -1;
    foreach (models[l].candidates[i]) begin
      rce_lane_state c;
      int last;
      c = models[l].candidates[i];
      last = c.set_queue.size() - 1;
      if (last < 0 || c.set_queue[last].restart) return -1;
      if (i > 0 && int'(c.set_queue[last].set.tag) != tag) return -1;
      tag = int'(c.set_queue[last].set.tag);
    end
    return tag;
  endfunction

  // Counters and the set in use of a stopped lane, which must be those of one state of
  // the model
  task automatic expect_exact_status(int l, string what);
    int updates;
    int drops;
    coef_set_t status;
    bit found;
    ring_read(0, UPDATES_BASE + l, updates);
    ring_read(0, DROPS_BASE + l, drops);
    read_set_in_use(l, status);
    found = 0;
    foreach (models[l].candidates[i]) begin
      rce_lane_state c;
      c = models[l].candidates[i];
      if (c.engine.updates == updates && c.engine.drops == drops && c.coef == status) found = 1;
    end
    if (!found) begin
      fail($sformatf("%s: lane %0d UPDATES %0d, DROPS %0d and set in use %s, the model has %s with %s", what, l,
                     updates, drops, coef_text(status), models[l].counts_text(), coef_text(models[l].candidates[0].coef)));
    end else begin
      $display("%s: lane %0d UPDATES %0d, DROPS %0d, set in use %s", what, l, updates, drops, coef_text(status));
    end
  endtask

  // Design review T1. Lane l's capture is served alone at the first phase 0 that it can
  // take, and the lane reset starts 4 ns after that edge, so the update's set is sent
  // after the release. The aclk reset then stops the lane's own re-initialization, which
  // cannot write its bank before the update has left its first two slots (edge 32 of the
  // update). The zero set must take the tag after the one in flight, and the captures
  // measured with the set in flight, which carries tag 1, must be dropped.
  task automatic tag_after_reset(int l);
    int n;
    int tries;
    int reinit_after;
    real toggle;
    real send;
    real start;
    real fall;
    real rise;
    n = models[l].candidates[0].word0 + CAP_PERIOD - 1;
    while (n < cycle[l] + 80) n += CAP_PERIOD;
    for (tries = 0; tries < TAG_TRIES; tries++) begin
      for (int o = 0; o < LANES; o++) begin
        if (o == l) continue;
        gap_first[o] = cycle[o] + n - cycle[l] - 70;
        gap_last[o] = cycle[o] + n - cycle[l] + 30;
      end
      wait_cycle(l, n + CAPTURE_TOGGLE_WORDS + 1);
      if (in_flight_tag(l) == 1) break;
      n += CAP_PERIOD;
    end
    if (tries == TAG_TRIES) begin
      fail($sformatf("lane %0d: no update with tag 1 in %0d capture periods", l, TAG_TRIES));
      return;
    end
    toggle = models[l].stream.rise_time[n + CAPTURE_TOGGLE_WORDS];
    send = send_time(toggle, 0);
    start = send - 17 * ACLK_PERIOD;

    at_lane_quarter(l, start + TAG_RESET_DELAY_NS);
    lrst_n[l] = 1'b0;
    fall = $realtime;
    models[l].lane_reset_assert(cycle[l] - 1);
    at_lane_quarter(l, fall + TAG_RESET_NS);
    lrst_n[l] = 1'b1;
    rise = $realtime;
    reinit_after = cycle[l] - 1 + int'($floor((start + 32 * ACLK_PERIOD - rise) / lane_period[l]));
    models[l].lane_reset_release(cycle[l] - 1, held[l], 1, reinit_after);
    if (rise > send - 2 * ACLK_PERIOD - 0.2) begin
      fail($sformatf("lane %0d: reset released at %0.3f ns, too late for the send at %0.3f ns", l, rise, send));
    end
    $display("lane %0d reset from %0.1f to %0.1f ns after phase 0 of the update of capture word %0d (tag 1), send %0.1f ns after it",
             l, fall - start, rise - start, n, send - start);

    wait_until(rise + TAG_ARST_DELAY_NS);
    pulse_arst(TAG_ARST_NS);
    wait_cycle(l, cycle[l] + TAG_RUN_WORDS);
    stop_lane_after_capture(l, 58);
    wait_time(300.0);
    expect_exact_status(l, "zero set after a lane reset with a set in flight");
    restart_with_gap(l);
  endtask

  // Design review T1, power-up order: lane l and the engine reset together, the engine
  // released first and the lane once the engine's re-initialization of every lane has
  // taken its phase 5. Released before that zero set is written, the lane is fresh until
  // the write, and released between the write and the send, until the send. Either way
  // a set has reached the lane since its reset ended, so the zero set of the lane's own
  // re-initialization must take tag 2.
  task automatic powerup_order(int l, int release_edges);
    int phase_zero;
    int value;
    int expected;
    at_lane_quarter(l, $realtime);
    lrst_n[l] = 1'b0;
    models[l].lane_reset_assert(cycle[l] - 1);
    pulse_arst(POWERUP_ARST_NS);
    phase_zero = aclk_edge_at(arst_rise) + 1;
    at_lane_quarter(l, aclk_first_edge + (phase_zero + 5 + release_edges) * ACLK_PERIOD);
    lrst_n[l] = 1'b1;
    models[l].lane_reset_release(cycle[l] - 1, held[l], 1);
    lane_released(l);
    $display("lane %0d released %0.1f ns after arst_n, %0d aclk edges after the phase 5 of the engine's zero set",
             l, $realtime - arst_rise, release_edges);
    gap_first[l] = cycle[l] + 4;
    gap_last[l] = cycle[l] + 100;
    stop_lane_at(l, cycle[l] + POWERUP_RUN_WORDS);
    wait_time(300.0);
    expected = models[l].candidates[0].release_tag;
    foreach (models[l].candidates[i]) begin
      if (models[l].candidates[i].release_tag != expected) expected = -1;
    end
    ring_read(l + 1, COEF_TAG, value);
    if (expected < 0) begin
      fail($sformatf("lane %0d after the power-up order, %0d edges: the model's states differ on the zero set's tag",
                     l, release_edges));
    end else if (value != expected) begin
      fail($sformatf("lane %0d after the power-up order, %0d edges: COEF_TAG read %0d, expected %0d",
                     l, release_edges, value, expected));
    end else begin
      $display("lane %0d after the power-up order, %0d edges: COEF_TAG read %0d", l, release_edges, value);
    end
    restart_with_gap(l);
  endtask

  // The configuration is back in the lane at most 50 ns and 8 lane cycles after lrst_n
  // rises, for a reset of 38 ns or more (Osorno-RCE interfaces, Configuration after a
  // lane reset).
  function automatic real config_back_ns(int l);
    return 50.0 + 8 * lane_period[l];
  endfunction

  // time of the lane clock edge that ends cycle c, for a running clock
  function automatic real lane_edge_time(int l, int c);
    int known;
    known = cycle[l] - 2;
    return models[l].stream.rise_time[known] + (c - known) * lane_period[l];
  endfunction

  // first point at or after time t that lies a quarter cycle after a falling lane edge
  task automatic at_lane_quarter(int l, real t);
    wait_until(t - lane_period[l] / 4);
    @(negedge lclk[l]);
    #(lane_period[l] / 4);
  endtask

  // A lane reset while the lane's update is in flight. The reset starts once the capture
  // has reached the engine and ends before the update's send, so the lane loads that set
  // after its release. An aclk reset from just after the send holds back the zero set of
  // the lane's re-initialization, and the set stays in use. The lane comes out of reset
  // with its taps disabled, so the output words show when the configuration is back.
  task automatic reset_in_update(int l);
    int n;
    int arrival;
    int start;
    int k;
    int first;
    int last;
    int shown;
    int from;
    real toggle;
    real send;
    real fall;
    real rise;

    // The capture arrives in the cycle that begins on aclk edge 5 after its toggle, and
    // its update starts 17 edges before the send. A 38 ns reset fits between the two only
    // where the update starts six or seven cycles after the arrival.
    n = models[l].candidates[0].word0 + CAP_PERIOD - 1;
    while (n < cycle[l] + 80) n += CAP_PERIOD;
    forever begin
      toggle = lane_edge_time(l, n + CAPTURE_TOGGLE_WORDS);
      arrival = aclk_edge_at(toggle) + 4;
      send = send_time(toggle, 0);
      start = aclk_edge_at(send) - 17;
      if (start - arrival >= 6) break;
      n += CAP_PERIOD;
    end

    // The other lanes' captures around this one are invalid, so that none waits ahead of
    // it and the update starts on the first phase 0 that it can take.
    for (int o = 0; o < LANES; o++) begin
      if (o == l) continue;
      gap_first[o] = cycle[o] + n - cycle[l] - 70;
      gap_last[o] = cycle[o] + n - cycle[l] + 30;
    end

    wait_cycle(l, n + CAPTURE_TOGGLE_WORDS + 1);
    toggle = models[l].stream.rise_time[n + CAPTURE_TOGGLE_WORDS];
    arrival = aclk_edge_at(toggle) + 4;
    send = send_time(toggle, 0);
    at_lane_quarter(l, aclk_first_edge + arrival * ACLK_PERIOD + 0.3);
    lrst_n[l] = 1'b0;
    fall = $realtime;
    models[l].lane_reset_assert(cycle[l] - 1);
    at_lane_quarter(l, fall + UPDATE_RESET_NS);
    lrst_n[l] = 1'b1;
    rise = $realtime;
    // the set in flight is sent after the release
    models[l].lane_reset_release(cycle[l] - 1, held[l], 1);
    if (rise > send - 2 * ACLK_PERIOD - 0.2) begin
      fail($sformatf("lane %0d: reset released at %0.3f ns, too late for the send at %0.3f ns", l, rise, send));
    end

    // words that a copy at the latest allowed edge forms
    k = cycle[l] - 2;
    first = k + int'($floor((rise + config_back_ns(l) - models[l].stream.rise_time[k]) / lane_period[l] + 1.0e-6));
    first += COPY_TO_WORD;
    last = first + TAPS_SHOWN_WORDS - 1;

    // The lane loads a set only while it sees aclk out of reset, so the aclk reset starts
    // once the set is taken, well before the zero set's send 18 cycles later.
    wait_until(send + 10.0);
    pulse_arst(lane_edge_time(l, last + 1) - $realtime);

    // a word that the taps reach differs from its input word
    wait_cycle(l, last + 6);
    shown = 0;
    for (int w = first; w <= last; w++) begin
      if (models[l].stream.out_sample[w] != models[l].stream.sample[w]) shown++;
    end
    if (shown < TAPS_SHOWN_WORDS) begin
      fail($sformatf("lane %0d: %0d of output words %0d to %0d show the taps, so the configuration was not back %0.1f ns after lrst_n rose at %0.3f ns",
                     l, shown, first, last, config_back_ns(l), rise));
    end else begin
      from = first;
      while (models[l].stream.out_sample[from - 1] != models[l].stream.sample[from - 1]) from--;
      $display("lane %0d reset for %0.1f ns during the update of capture word %0d: taps from word %0d, %0d words before the last that the bound allows (copy %0.1f ns after the release)",
               l, rise - fall, n, from, first - from, lane_edge_time(l, from - COPY_TO_WORD) - rise);
    end
  endtask

  // An aclk reset with lane l's clock stopped from its start to just before its end. The
  // stop is long enough for the stop detector to see it, so the lane's fill counter must
  // restart when the clock runs again. The output words cannot show it, because the
  // model accepts a fill clear that ends on the first word after a stop, so the lane
  // stops again after some words and its FILL register must count from the restart.
  // Its status lags the lane by up to 200 ns, which those words outlast.
  task automatic arst_with_stopped_lane(int l);
    real start;
    int k;
    int value;
    start = $realtime;
    k = cycle[l] + 1;
    fork
      pulse_arst(ARST_STOP_NS);
      begin
        stop_lane_at(l, k);
        wait_until(start + ARST_STOP_NS - ARST_RESTART_LEAD_NS);
        restart_lane(l);
      end
    join
    $display("lane %0d clock stopped after cycle %0d through the aclk reset, running again %0.1f ns before its end",
             l, k, ARST_RESTART_LEAD_NS);
    k += FILL_RUN_WORDS;
    stop_lane_at(l, k);
    wait_time(300.0);
    ring_read(l + 1, FILL, value);
    if (value > FILL_RUN_WORDS - 2) begin
      fail($sformatf("lane %0d: FILL read %0d %0d words after a stop through an aclk reset, which the fill counter did not restart after",
                     l, value, FILL_RUN_WORDS));
    end else begin
      $display("lane %0d: FILL read %0d %0d words after a stop through an aclk reset", l, value, FILL_RUN_WORDS);
    end
    restart_with_gap(l);
  endtask

  // Status read while a lane is held in reset. A lane reset also restarts the
  // configuration handshake, so each round asserts the next reset one rclk cycle
  // later after the release, and the rounds meet every phase of a handshake round.
  task automatic status_in_reset(int l, int round);
    coef_set_t status;
    int k;
    @(negedge lclk[l]);
    #(lane_period[l] / 4);
    lrst_n[l] = 1'b0;
    k = cycle[l] - 1;
    models[l].lane_reset_assert(k);
    read_set_in_use(l, status);
    if (!models[l].status_set_possible(status, k - STATUS_LAG)) begin
      fail($sformatf("lane %0d reset %0d: COEF_j and COEF_TAG read %s during the reset, a set the lane did not use",
                     l, round, coef_text(status)));
    end
    release_lane(l);
    gap_first[l] = cycle[l] + 4;
    gap_last[l] = cycle[l] + 100;
  endtask

  task automatic run_status();
    lane_config_t plan [LANES];
    plan_common();
    spread_plans(plan);
    alternating_reflections(plan, 56);
    set_neighbors(plan);
    start_design();
    program_engine();
    program_lanes(plan);
    ring_idle();
    wait_time(100.0);
    fork
      release_lane(0);
      release_lane(1);
      release_lane(2);
      release_lane(3);
    join
    wait_words(2, 64 * 7);

    // lanes 2 and 0 side by side, with the lane sets refreshed in between
    fork
      for (int round = 0; round < STATUS_ROUNDS; round++) begin
        status_in_reset(2, round);
        wait_time(STATUS_RECOVER_NS + RCLK_PERIOD * round);
      end
      begin
        wait_time(3.0 * RCLK_PERIOD + 0.4);
        for (int round = 0; round < STATUS_ROUNDS; round++) begin
          status_in_reset(0, round);
          wait_time(STATUS_RECOVER_NS + RCLK_PERIOD * round);
        end
      end
    join
  endtask

  task automatic run_clockstop();
    lane_config_t plan [LANES];
    int value;
    plan_common();
    spread_plans(plan);
    alternating_reflections(plan, 56);
    set_neighbors(plan);
    start_design();
    program_engine();
    program_lanes(plan);
    ring_idle();
    wait_time(100.0);
    fork
      release_lane(0);
      release_lane(1);
      release_lane(2);
      release_lane(3);
    join
    wait_words(1, 64 * 14);
    stop_lane_after_capture(1, 58);
    $display("lane 1 clock stopped after cycle %0d", cycle[1] - 1);
    wait_time(200.0);
    expect_read(0, LANE_STATUS, 16'h000D, "lane 1 stopped");
    expect_read(2, FILL, 255, "fill of the stopped lane");
    wait_time(800.0);
    restart_lane(1);
    $display("lane 1 clock restarted");
    wait_time(200.0);
    expect_read(0, LANE_STATUS, 16'h000F, "lane 1 running again");
    wait_cycle(1, cycle[1] + 900);
    ring_read(2, FILL, value);
    if (value != 255) begin
      fail($sformatf("lane 1 fill %0d after the restart, expected 255", value));
    end
    finish_lanes(1);
  endtask

  task automatic run_aligned();
    lane_config_t plan [LANES];
    plan_common();
    for (int l = 0; l < LANES; l++) begin
      lane_phase[l] = 0.1;
      plan[l] = lane_plan(2, 2, 24, 222 + l, 480, 1500 + 100 * l, 3000);
      add_reflection(l, 222 + l, 72);
      add_reflection(l, 480, -48);
      add_reflection(l, 1500 + 100 * l, 32);
      add_reflection(l, 3000, -24);
    end
    engine.forget = 6;
    engine.p0_shift = 3;
    set_neighbors(plan);
    start_design();
    program_engine();
    program_lanes(plan);
    ring_idle();
    wait_time(100.0);
    release_lanes_together();
    wait_words(0, 2500);
    reset_before_turn(0, 3);
    wait_cycle(0, cycle[0] + 8 * CAP_PERIOD);
    finish_lanes(1);
  endtask

  // aclk cycle in which a capture of lane l whose toggle ends cycle t arrives
  function automatic int arrival_cycle(int l, int t);
    return aclk_edge_at(lane_edge_time(l, t)) + 4;
  endfunction

  // A short reset of lane r, seen in aclk before the turn of lane t, whose capture arrived
  // with those of the other lanes and waits behind them. The re-initialization at the end
  // of the reset must not take lane t's slot. The reset is placed in a capture period in
  // which that slot would end after lane t's next capture has arrived, so lane t loses a
  // capture if it does, which its DROPS and output words show.
  task automatic reset_before_turn(int r, int t);
    int i;
    int tries;
    int chosen;
    int phase_zero;
    int next;
    int arrivals [LANES];
    real fall;
    phase_zero = aclk_edge_at(arst_rise) + 1;
    i = (cycle[t] - models[t].candidates[0].word0) / CAP_PERIOD + 2;
    for (tries = 0; tries < SLOT_TRIES; tries++, i++) begin
      bit order;
      for (int l = 0; l < LANES; l++) begin
        arrivals[l] = arrival_cycle(l, models[l].candidates[0].word0 + CAP_PERIOD * i + CAP_PERIOD - 1
                                       + CAPTURE_TOGGLE_WORDS);
      end
      next = arrival_cycle(t, models[t].candidates[0].word0 + CAP_PERIOD * (i + 1) + CAP_PERIOD - 1
                              + CAPTURE_TOGGLE_WORDS);
      chosen = arrivals[r] + 1;
      while ((chosen - phase_zero) % 6 != 5) chosen++;
      order = 1;
      for (int l = 0; l < LANES; l++) begin
        if (l != r && arrivals[l] < arrivals[r]) order = 0;
        if (l != t && arrivals[l] > arrivals[t]) order = 0;
        if (arrivals[l] >= chosen) order = 0;
      end
      if (order && next <= chosen + 24) break;
    end
    if (tries == SLOT_TRIES) begin
      fail($sformatf("no capture period in %0d in which lane %0d's slot would end after its next capture", SLOT_TRIES, t));
      return;
    end
    fall = aclk_first_edge + (chosen + 7) * ACLK_PERIOD + 0.5;
    at_lane_quarter(r, fall);
    lrst_n[r] = 1'b0;
    fall = $realtime;
    models[r].lane_reset_assert(cycle[r] - 1);
    at_lane_quarter(r, fall + SLOT_RESET_NS);
    lrst_n[r] = 1'b1;
    // the update of lane r chosen in that phase 5 is sent after the release
    models[r].lane_reset_release(cycle[r] - 1, held[r], 1);
    gap_first[r] = cycle[r] + 4;
    gap_last[r] = cycle[r] + 100;
    $display("lane %0d reset %0.1f ns after lane %0d's capture arrived in aclk cycle %0d, for %0.1f ns; the lanes' captures arrived in %0d %0d %0d %0d, the first served in %0d, lane %0d's next arrives in %0d",
             r, fall - (aclk_first_edge + arrivals[t] * ACLK_PERIOD), t, arrivals[t], $realtime - fall,
             arrivals[0], arrivals[1], arrivals[2], arrivals[3], chosen, t, next);
  endtask

  task automatic run_probe();
    lane_config_t plan [LANES];
    int value;
    int peak;
    longint peak_size;
    plan_common();
    for (int l = 0; l < LANES; l++) begin
      plan[l] = lane_plan(2, 2, 24, 300, 250, 1200, 2000);
      add_reflection(l, 300, 64);
      add_reflection(l, 306, 72);
      add_reflection(l, 250, -40);
      add_reflection(l, 1200, -40);
      add_reflection(l, 2000, 32);
    end
    set_neighbors(plan);
    start_design();
    program_engine();
    program_lanes(plan);
    ring_idle();
    wait_time(100.0);
    fork
      release_lane(0);
      release_lane(1);
      release_lane(2);
      release_lane(3);
    join
    wait_words(0, 700);

    // park tap 1 on every lane and sweep 298 to 309, three delays per lane
    for (int round = 0; round < 3; round++) begin
      for (int l = 0; l < LANES; l++) begin
        ring_write(l + 1, PROBE_DELAY, 298 + l + 4 * round);
        ring_write(l + 1, PROBE_CTRL, 16'hC000 | (1 << 8) | 4);
      end
      ring_idle();
      wait_time(300.0);
      check_probes();
      if (round == 1) begin
        for (int l = 0; l < LANES; l++) expect_read(l + 1, COEF_BASE + 1, 0, "borrowed tap coefficient");
      end
    end

    // the peak must be the uncovered reflection, not the live tap at 300
    peak = -1;
    foreach (probe_result[delay]) begin
      longint size;
      size = probe_result[delay] < 0 ? -probe_result[delay] : probe_result[delay];
      if (peak < 0 || size > peak_size) begin
        peak = delay;
        peak_size = size;
      end
    end
    if (peak != 306) fail($sformatf("probe sweep peaked at %0d, the reflection is at 306", peak));
    $display("probe sweep peak at %0d", peak);

    // Return tap 1 at the peak, where it starts from 0. Its coefficient is 0 until the
    // next update, so the copy is not seen in the output; a gap in in_valid keeps
    // captures out of that time.
    input_gap(260);
    for (int l = 0; l < LANES; l++) ring_write(l + 1, PROBE_CTRL, 16'h0000);
    for (int l = 0; l < LANES; l++) ring_write(l + 1, TAP_BASE + 1, 16'h8000 | peak);
    wait_cycle(0, cycle[0] + 600);
    ring_read(1, COEF_BASE + 1, value);
    $display("lane 0 tap 1 at %0d after the sweep: coefficient %0d", peak, $signed(16'(value)));
    finish_lanes(1);
  endtask

  task automatic run_ring();
    lane_config_t plan [LANES];
    int value;
    plan_common();
    for (int l = 0; l < LANES; l++) begin
      plan[l] = default_config();
      add_reflection(l, 200, 40);
    end
    engine.enabled = 0;
    set_neighbors(plan);
    start_design();
    program_engine();
    wait_time(50.0);
    fork
      release_lane(0);
      release_lane(1);
      release_lane(2);
      release_lane(3);
    join

    // identities and unused addresses
    expect_read(0, TOP_ID, 16'h5200 + TAPS, "TOP_ID");
    for (int l = 0; l < LANES; l++) expect_read(l + 1, LANE_ID, 16'h4C00 + TAPS, "LANE_ID");
    ring_write(0, 8'h0C, 16'h1234);
    expect_read(0, 8'h0C, 0, "unused top address");
    ring_write(3, 8'h03, 16'h5A5A);
    expect_read(3, 8'h03, 0, "unused lane address");
    expect_read(4, 8'hFF, 0, "unused lane address");
    ring_read(7, LANE_ID, value);
    if (value != 0) begin
      fail($sformatf("read addressed to no node returned %h", value));
    end

    // every writable register by broadcast, then by lane
    ring_broadcast(LANE_CTRL, 16'h0007);
    ring_broadcast(LEVEL, 16'h0045);
    for (int j = 0; j < TAPS; j++) ring_broadcast(TAP_BASE + j, 16'h0000 | (300 + 100 * j));
    ring_broadcast(PROBE_CTRL, 16'h0005 | (2 << 8));
    ring_broadcast(PROBE_DELAY, 16'h0123);
    for (int l = 0; l < LANES; l++) begin
      for (int address = LANE_CTRL; address <= PROBE_DELAY; address++) begin
        if (address == 8'h03 || (address >= TAP_BASE + TAPS && address < PROBE_CTRL)) continue;
        expect_lane_register(l, address, "broadcast write");
      end
    end
    ring_write(1, LANE_CTRL, 16'h0036);
    ring_write(2, LEVEL, 16'h007F);
    ring_write(3, TAP_BASE, 16'h0C80);
    ring_write(4, TAP_BASE + 1, 16'h0FFF);
    ring_write(1, TAP_BASE + 2, 16'h00C8);
    ring_write(2, TAP_BASE + 3, 16'h0ABC);
    ring_write(3, PROBE_CTRL, 16'h000F | (3 << 8));
    ring_write(4, PROBE_DELAY, 16'h0FFF);
    for (int l = 0; l < LANES; l++) begin
      for (int address = LANE_CTRL; address <= PROBE_DELAY; address++) begin
        if (address == 8'h03 || (address >= TAP_BASE + TAPS && address < PROBE_CTRL)) continue;
        expect_lane_register(l, address, "lane write");
      end
    end

    // engine registers
    ring_write(0, RLS_CTRL, 16'h0075);
    expect_read(0, RLS_CTRL, 16'h0075, "RLS_CTRL");
    ring_write(0, RLS_CLEAR, 16'h000F);
    expect_read(0, UPDATES_BASE + 2, 0, "updates with the lanes disabled");

    // status of running lanes
    for (int l = 0; l < LANES; l++) begin
      int captures;
      expect_read(l + 1, PROBE_STATUS, 0, "probe never started");
      expect_read(l + 1, PROBE_HI, 0, "probe never started");
      expect_read(l + 1, PROBE_LO, 0, "probe never started");
      expect_read(l + 1, FILL, 255, "fill of a running lane");
      for (int j = 0; j < TAPS; j++) expect_read(l + 1, COEF_BASE + j, 0, "coefficient with no update");
      ring_read(l + 1, CAP_COUNT, captures);
      ring_read(0, DROPS_BASE + l, value);
      if (captures < (cycle[l] - 300 - models[l].candidates[0].word0) / CAP_PERIOD
          || captures > (cycle[l] - models[l].candidates[0].word0) / CAP_PERIOD
          || value > captures + 1 || value + 4 < captures) begin
            fail($sformatf("lane %0d: CAP_COUNT %0d and DROPS %0d do not follow the lane", l, captures, value));
      end
    end

    // writes to a stopped lane are held and reach it when the clock runs again
    ring_broadcast(TAP_BASE, 16'h0000);
    ring_broadcast(PROBE_CTRL, 16'h0000);
    stop_lane_after_capture(2, 10);
    ring_write(3, LEVEL, 16'h0028);
    ring_write(3, LANE_CTRL, 16'h000A);
    ring_write(3, LEVEL, 16'h0030);
    ring_write(3, PROBE_DELAY, 16'd200);
    ring_write(3, PROBE_CTRL, 16'hC008);
    wait_time(150.0);
    expect_read(0, LANE_STATUS, 16'h000B, "lane 2 stopped");
    expect_read(3, PROBE_STATUS, 0, "probe of a stopped lane");
    expect_read(3, LEVEL, 16'h0030, "write held for a stopped lane");
    // hold in_valid low after the restart so the fill restarts at a known word
    gap_first[2] = cycle[2];
    gap_last[2] = cycle[2] + 70;
    restart_lane(2);
    wait_time(600.0);
    check_probes();
    expect_read(0, LANE_STATUS, 16'h000F, "lane 2 running again");
  endtask

  // Settings changed in adapted traffic, with short gaps in in_valid so that the fill
  // masks decisions from before each gap while the taps are set up again.
  task automatic run_retune();
    lane_config_t plan [LANES];
    int rho [4] = '{64, -48, 40, -32};
    int probe_delay [LANES] = '{337, 787, 290, 1213};
    plan_common();
    plan[0] = lane_plan(2, 2, 24, 613, 1333, 2112, 2913);
    plan[1] = lane_plan(2, 2, 24, 213, 777, 460, 3111);
    plan[2] = lane_plan(2, 2, 24, 1913, 262, 301, 2501);
    plan[3] = lane_plan(2, 2, 24, 3200, 575, 201, 420);
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < 4; j++) add_reflection(l, int'(plan[l].delay[j]), rho[j]);
    end
    set_neighbors(plan);
    start_design();
    program_engine();
    program_lanes(plan);
    ring_idle();
    wait_time(100.0);
    fork
      release_lane(0);
      release_lane(1);
      release_lane(2);
      release_lane(3);
    join
    wait_words(0, 1300);

    // offset-only change of four SRAM taps, a new delay, clamps at both ends
    // The neighbor's final latency follows Mf, so the SRAM taps go on reading the words
    // of their delays.
    lane_mf[0] = 6;
    ring_write(1, LANE_CTRL, (6 << 2) | 2);
    ring_write(2, TAP_BASE, 16'h8000 | 238);
    ring_write(3, TAP_BASE + 3, 16'h8000 | 4000);
    ring_write(4, TAP_BASE + 3, 16'h8000 | 100);
    ring_idle();
    wait_cycle(0, cycle[0] + 300);

    // The gaps start only now, because between two gaps the fill seldom reaches the
    // long SRAM taps, and their settling would not be seen.
    for (int l = 0; l < LANES; l++) gap_rate[l] = 12;

    // SRAM to history, a disabled tap, and a delay that clamps to the one in use
    ring_write(1, TAP_BASE + 2, 16'h8000 | 333);
    ring_write(1, TAP_BASE + 3, 16'h8000 | 150);
    ring_write(2, TAP_BASE + 3, 3111);
    ring_write(2, TAP_BASE + 2, 16'h8000 | 50);
    ring_write(3, TAP_BASE, 16'h8000 | 120);
    ring_write(4, TAP_BASE, 16'h8000 | 3213);
    ring_idle();
    wait_cycle(0, cycle[0] + 300);

    // Every write sets the taps up again, even one that changes nothing the taps use.
    for (int round = 0; round < 3; round++) begin
      for (int l = 0; l < LANES; l++) ring_write(l + 1, PROBE_DELAY, probe_delay[l] + round);
      ring_idle();
      wait_cycle(0, cycle[0] + 40);
    end

    // each lane borrows its own tap for a probe across the gaps
    for (int l = 0; l < LANES; l++) ring_write(l + 1, PROBE_CTRL, 16'hC000 | (l << 8) | 7);
    ring_idle();
    wait_time(520.0);
    check_probes();

    // taps returned, traffic without gaps
    for (int l = 0; l < LANES; l++) begin
      ring_write(l + 1, PROBE_CTRL, 16'h0000);
      gap_rate[l] = 0;
    end
    ring_idle();
    wait_cycle(0, cycle[0] + 200);
    finish_lanes(1);
  endtask

  // UPDATES_N and DROPS_N of every lane, read in one burst
  task automatic read_counts(output int updates [LANES], output int drops [LANES]);
    int id [2 * LANES];
    for (int l = 0; l < LANES; l++) begin
      id[l] = ring_post(0, 0, 0, UPDATES_BASE + l, 0, 0);
      id[LANES + l] = ring_post(0, 0, 0, DROPS_BASE + l, 0, 0);
    end
    for (int i = 0; i < 2 * LANES; i++) wait (ring_done[id[i]]);
    for (int l = 0; l < LANES; l++) begin
      updates[l] = ring_result[id[l]];
      drops[l] = ring_result[id[LANES + l]];
    end
  endtask

  task automatic stop_lanes();
    fork
      stop_lane_after_capture(0, 58);
      stop_lane_after_capture(1, 58);
      stop_lane_after_capture(2, 58);
      stop_lane_after_capture(3, 58);
    join
  endtask

  // A stopped lane runs again with its input invalid for a while, so that its fill starts
  // at a known word whether or not its output can show where the fill clear ends.
  task automatic restart_with_gap(int l);
    gap_first[l] = cycle[l];
    gap_last[l] = cycle[l] + RESTART_GAP;
    restart_lane(l);
  endtask

  // the lanes run again after their delays, which set how their captures meet in the engine
  task automatic restart_lanes(real delay [LANES]);
    real start;
    bit done [LANES];
    start = $realtime;
    for (int l = 0; l < LANES; l++) done[l] = 0;
    repeat (LANES) begin
      int next;
      next = -1;
      for (int l = 0; l < LANES; l++) begin
        if (!done[l] && (next < 0 || delay[l] < delay[next])) next = l;
      end
      wait_until(start + delay[next]);
      restart_with_gap(next);
      done[next] = 1;
    end
  endtask

  // Once a clear's losses are over, every lane stops so that the counters hold still, and
  // the counters of every lane must be those of a case of the engine's schedule that also
  // fits the lanes' outputs. The lanes then run again after their delays, until their
  // captures are valid again.
  task automatic check_clear(int index, int reference, real settle, real delay [LANES]);
    int updates [LANES];
    int drops [LANES];
    wait_time(settle);
    stop_lanes();
    wait_time(300.0);
    read_counts(updates, drops);
    errors += schedule.check_clear(index, updates, drops, reference);
    examples_covered |= schedule.example;
    restart_lanes(delay);
    wait_cycle(0, cycle[0] + RESTART_GAP + 3 * CAP_PERIOD);
  endtask

  // The lane models learn of a clear whose frame will be posted at the given time.
  function automatic int announce_clear(int mask, real post);
    announced = schedule.add_clear(mask);
    for (int l = 0; l < LANES; l++) begin
      int first;
      if (!mask[l]) continue;
      first = cycle[l] + int'((post - $realtime) / lane_period[l]);
      models[l].rls_clear(first, first + int'((SETTING_NS + ANNOUNCE_MARGIN_NS) / lane_period[l]), announced);
    end
    return announced;
  endfunction

  // An RLS_CLEAR posted some rclk cycles after lane 0 announces a capture, or before it
  // for a negative count (down to -6). The capture is the first one that lane 0 takes
  // after a while, or some captures later. Returns the clear's number and the capture's
  // word. With idle set, a gap in every lane's input makes the captures before it
  // invalid, so that no update is in flight when it arrives.
  task automatic post_clear(int mask, int offset, int later, bit idle, output int index, output int reference);
    int post;
    reference = models[0].candidates[0].word0 + CAP_PERIOD - 1;
    while (reference + CAPTURE_TOGGLE_WORDS < cycle[0] + ANNOUNCE_WORDS) reference += CAP_PERIOD;
    reference += later * CAP_PERIOD;
    post = reference + CAPTURE_TOGGLE_WORDS + int'(offset * RCLK_PERIOD / lane_period[0]);
    if (idle) begin
      for (int l = 0; l < LANES; l++) begin
        int word;
        word = reference - models[0].candidates[0].word0 + models[l].candidates[0].word0;
        gap_first[l] = word - 2 * CAP_PERIOD - 60;
        gap_last[l] = word - FILL_OK - 2;
      end
    end
    index = announce_clear(mask, $realtime + (post - cycle[0]) * lane_period[0]);
    wait_cycle(0, post - 1);
    void'(ring_post(1, 0, 0, RLS_CLEAR, mask, 0));
    ring_idle();
  endtask

  task automatic clear_at(int mask, int offset, real delay [LANES], input int later = 0, input bit idle = 0);
    int index;
    int reference;
    post_clear(mask, offset, later, idle, index, reference);
    check_clear(index, reference, CLEAR_SETTLE_NS, delay);
  endtask

  // A clear that lands while lane l is held in reset. The reset starts late in a capture
  // period, when the last capture has been counted and the next is not yet taken.
  task automatic clear_in_reset(int mask, int l, real delay [LANES]);
    int k;
    int index;
    k = models[l].candidates[0].word0 + CAP_PERIOD - 12;
    while (k < cycle[l] + ANNOUNCE_WORDS) k += CAP_PERIOD;
    index = announce_clear(mask, $realtime + (k - cycle[l]) * lane_period[l]);
    wait_cycle(l, k);
    @(negedge lclk[l]);
    #(lane_period[l] / 4);
    lrst_n[l] = 1'b0;
    k = cycle[l] - 1;
    models[l].lane_reset_assert(k);
    void'(ring_post(1, 0, 0, RLS_CLEAR, mask, 0));
    ring_idle();
    wait_cycle(l, k + CLEAR_RESET_CYCLES);
    release_lane(l);
    gap_first[l] = cycle[l] + 4;
    gap_last[l] = cycle[l] + 100;
    check_clear(index, -1, CLEAR_SETTLE_NS, delay);
  endtask

  // a clear that lands while lane l's clock is stopped, some time after its last update
  task automatic clear_stopped(int mask, int l, real delay [LANES]);
    int k;
    int index;
    k = models[l].candidates[0].word0 + CAP_PERIOD - 7;
    while (k < cycle[l] + ANNOUNCE_WORDS) k += CAP_PERIOD;
    index = announce_clear(mask, $realtime + (k - cycle[l]) * lane_period[l] + STOPPED_CLEAR_NS);
    wait_cycle(l, k - 4);
    stop_lane_after_capture(l, 58);
    wait_time(STOPPED_CLEAR_NS);
    void'(ring_post(1, 0, 0, RLS_CLEAR, mask, 0));
    ring_idle();
    wait_time(SETTING_NS + RCLK_PERIOD);
    restart_with_gap(l);
    wait_cycle(l, cycle[l] + RESTART_GAP + 3 * CAP_PERIOD);
    check_clear(index, -1, CLEAR_SETTLE_NS, delay);
  endtask

  // A clear that lands while RLS_CTRL disables lane l. Valid captures of the lane are
  // dropped meanwhile, and the enable changes in gaps of the lane's input, so that no
  // valid capture meets a change.
  task automatic clear_disabled(int mask, int l, real delay [LANES]);
    int value;
    int index;
    int reference;
    value = rls_ctrl_value;
    set_lane_enables(l, value & ~(1 << (8 + l)));
    post_clear(mask, 0, 0, 0, index, reference);
    wait_time(SETTING_NS + 50.0);
    set_lane_enables(l, value);
    check_clear(index, -1, 0.0, delay);
  endtask

  // RLS_CTRL written during a gap in lane l's input, until its captures are valid again
  task automatic set_lane_enables(int l, int value);
    gap_first[l] = cycle[l] + 1;
    gap_last[l] = cycle[l] + ENABLE_GAP;
    wait_cycle(l, cycle[l] + 40);
    ring_write(0, RLS_CTRL, value);
    ring_idle();
    wait_cycle(l, gap_last[l] + 2 * CAP_PERIOD);
  endtask

  // RLS_CLEAR in adapted traffic with the lanes 16 words apart, so that their captures
  // seldom wait for each other: every lane, single lanes and pairs, and clears that land
  // while a named lane is in reset, stopped or disabled. No capture misses its error, so
  // each drop is a capture lost to a clear, a disabled lane or a restart.
  task automatic run_clears();
    lane_config_t plan [LANES];
    real spaced [LANES] = '{0.0, 15.0, 30.0, 45.0};
    plan_common();
    for (int l = 0; l < LANES; l++) tent_drop_rate[l] = 0;
    spread_plans(plan);
    alternating_reflections(plan, 64);
    set_neighbors(plan);
    start_design();
    program_engine();
    program_lanes(plan);
    ring_idle();
    wait_time(100.0);
    fork
      release_lane(0);
      begin wait_time(spaced[1]); release_lane(1); end
      begin wait_time(spaced[2]); release_lane(2); end
      begin wait_time(spaced[3]); release_lane(3); end
    join
    wait_words(0, 900);

    clear_at(4'hF, 0, spaced);
    clear_at(4'h1, 2, spaced);
    clear_at(4'h6, 4, spaced);
    clear_in_reset(4'h5, 2, spaced);
    clear_stopped(4'hA, 1, spaced);
    clear_disabled(4'hC, 3, spaced);
    wait_cycle(0, cycle[0] + 2 * CAP_PERIOD);
    finish_lanes(1);
    $display("engine cases that fit every clear:%s", schedule.live_text());
  endtask

  // first aclk edge at or after a time, counting the first edge of the run as 0
  function automatic int aclk_edge_at(real t);
    return int'($ceil((t - aclk_first_edge) / ACLK_PERIOD - 1.0e-6));
  endfunction

  // Time of the send of the set of a capture whose toggle changed at the given time, with
  // the captures of the lanes below pending in the same cycle and served first. The
  // six-cycle count is at phase 0 in the cycle that begins as the aclk reset
  // synchronizer releases, on the second edge after arst_n rises.
  function automatic real send_time(real toggle, int lanes_ahead);
    int phase_zero;
    int chosen;
    phase_zero = aclk_edge_at(arst_rise) + 1;
    chosen = aclk_edge_at(toggle) + 5;
    while ((chosen - phase_zero) % 6 != 5) chosen++;
    return aclk_first_edge + (chosen + 6 * lanes_ahead + 1 + 17) * ACLK_PERIOD;
  endfunction

  // Stop lane l around the load of the set of its next capture. Its last edge comes the
  // given count of edges after edge 0, the first at or after the send: edge 3 registers
  // coef_load and edge 5 is the load register's. The engine writes and sends the lane's
  // next set while the clock is stopped. The clock runs again on its own grid some
  // capture periods later, which keeps its captures aligned with the other lanes'.
  task automatic stop_at_load(int l, int edge_count);
    int n;
    int toggle_cycle;
    real toggle;
    real send;
    int c;
    int k;
    n = models[l].candidates[0].word0 + CAP_PERIOD - 1;
    while (n + CAPTURE_TOGGLE_WORDS < cycle[l] + 2) n += CAP_PERIOD;
    toggle_cycle = n + CAPTURE_TOGGLE_WORDS;
    raised_word[l] = n + CAP_PERIOD;
    wait_cycle(l, toggle_cycle + 1);
    toggle = models[l].stream.rise_time[toggle_cycle];
    send = send_time(toggle, l);
    c = toggle_cycle + int'($ceil((send - toggle) / lane_period[l] - 1.0e-6));
    k = c + edge_count + 1;
    stop_lane_at(l, k);
    $display("lane %0d stopped after cycle %0d, edge %0d of the send of capture word %0d's set (%0.3f ns, cycle %0d)",
             l, k, edge_count, n, send, c);
    wait_until(models[l].stream.rise_time[k - 1] + lane_period[l] * (1 + LOAD_STOP_PERIODS * CAP_PERIOD));
    restart_lane(l);
  endtask

  // The idle clear of every lane, posted again until it lands before P as in
  // Re-initialization example 1. A clear lands only on a settings copy, once every
  // handshake round of 70 ns. Each try is posted one capture period later after the
  // lanes' restart than the one before, which moves P by 13.2 ns against the round at
  // 0.888 ns. The restart that ends each check moves it too, so the tries sample the
  // round rather than step through it.
  task automatic idle_clear_until_example(int mask, int offset, real delay [LANES], int later);
    for (int attempt = 0; attempt < IDLE_CLEAR_TRIES; attempt++) begin
      int index;
      int reference;
      post_clear(mask, offset, later + attempt, 1, index, reference);
      check_clear(index, reference, CLEAR_SETTLE_NS, delay);
      if (schedule.example[0]) begin
        $display("idle clear of mask %h, try %0d of %0d: clear %0d, example 1", mask, attempt + 1, IDLE_CLEAR_TRIES, index);
        return;
      end
      $display("idle clear of mask %h, try %0d of %0d: clear %0d, not example 1", mask, attempt + 1, IDLE_CLEAR_TRIES,
               index);
    end
    fail($sformatf("the idle clear of mask %h did not land as Re-initialization example 1 in %0d tries", mask,
                   IDLE_CLEAR_TRIES));
  endtask

  // Clears in adapted traffic with the four captures on one aclk edge, posted at offsets
  // across the engine's queue, then with the lanes restarted apart before each clear so
  // that their captures queue in other orders. Every capture has ok set. The first three
  // clears are placed to land as the three Re-initialization examples, the third posted
  // again in later capture periods until it does. The run checks at its end that every
  // example was met, so a change in the timing of the settings handshake that moves
  // them fails the run rather than passing without an example.
  task automatic run_clears_aligned();
    lane_config_t plan [LANES];
    real together [LANES] = '{0.0, 0.0, 0.0, 0.0};
    int aligned_masks [6] = '{4'hF, 4'h3, 4'hF, 4'h7, 4'hD, 4'h3};
    int aligned_offsets [6] = '{-6, -6, -6, 0, 2, 4};
    int aligned_later [6] = '{4, 4, 1, 0, 0, 0};
    int walk_masks [6] = '{4'h2, 4'h4, 4'h8, 4'h9, 4'hB, 4'hE};
    real walk_delays [6][LANES] = '{'{0.0, 3.0, 6.0, 9.0}, '{6.0, 0.0, 9.0, 3.0}, '{0.0, 10.0, 4.0, 14.0},
                                   '{12.0, 0.0, 6.0, 2.0}, '{0.0, 20.0, 40.0, 10.0}, '{5.0, 1.0, 0.0, 13.0}};
    real walk_ppm [LANES] = '{0.0, 1100.0, -700.0, 1900.0};
    plan_common();
    spread_plans(plan);
    alternating_reflections(plan, 64);
    for (int l = 0; l < LANES; l++) begin
      lane_phase[l] = 0.1;
      lane_period[l] = period_ns * (1.0 + 7e-6 * l);
      tent_drop_rate[l] = 0;
    end
    set_neighbors(plan);
    start_design();
    program_engine();
    program_lanes(plan);
    ring_idle();
    wait_time(100.0);
    release_lanes_together();
    wait_words(0, 900);
    $display("lane periods %0.5f %0.5f %0.5f %0.5f ns", lane_period[0], lane_period[1], lane_period[2],
             lane_period[3]);
    foreach (aligned_masks[i]) begin
      if (i == 2) idle_clear_until_example(aligned_masks[i], aligned_offsets[i], together, aligned_later[i]);
      else clear_at(aligned_masks[i], aligned_offsets[i], together, aligned_later[i]);
    end

    // Lane 3, served last, stopped in each cycle around the load of a set and in those on
    // either side, each time once its captures are valid again. A set taken too early
    // shows in the output words only after a stop at edge 4, in the word formed across
    // the stop, because the fill counter restarts with the clock and hides the others.
    for (int edge_count = -1; edge_count <= 6; edge_count++) begin
      wait_cycle(3, cycle[3] + 3 * CAP_PERIOD);
      stop_at_load(3, edge_count);
    end

    // new periods, the lanes restarted apart before each clear
    stop_lanes();
    wait_time(300.0);
    // The models take the new periods too, because they place the earliest word of each
    // set by counting lane periods from the capture toggle to the send.
    for (int l = 0; l < LANES; l++) begin
      lane_period[l] = period_ns * (1.0 + 1e-6 * walk_ppm[l]);
      models[l].set_clocks(aclk_first_edge, ACLK_PERIOD, lane_period[l]);
    end
    restart_lanes(walk_delays[0]);
    $display("lane periods %0.5f %0.5f %0.5f %0.5f ns", lane_period[0], lane_period[1], lane_period[2],
             lane_period[3]);
    wait_cycle(0, cycle[0] + RESTART_GAP + 3 * CAP_PERIOD);
    foreach (walk_masks[i]) clear_at(walk_masks[i], i % 6, walk_delays[(i + 1) % 6]);
    wait_cycle(0, cycle[0] + 2 * CAP_PERIOD);
    finish_lanes(1);

    for (int e = 0; e < 3; e++) begin
      if (!examples_covered[e]) fail($sformatf("no clear landed as in Re-initialization example %0d", e + 1));
    end
    $display("engine cases that fit every clear:%s", schedule.live_text());
  endtask

  // final verdict

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    void'($urandom(seed));
    errors = 0;
    examples_covered = '0;
    rcycle = 0;
    ring_next_id = 0;
    clocks_on = 0;
    ring_judged = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_started[l] = 0;
      judge_from[l] = NEVER;
    end

    // four lane clocks a few hundred ppm apart around the nominal period
    lane_period[0] = period_ns;
    lane_period[1] = period_ns * (1.0 + 319e-6);
    lane_period[2] = period_ns * (1.0 - 213e-6);
    lane_period[3] = period_ns * (1.0 + 531e-6);

    $display("test %s, seed %0d, lane periods %0.4f %0.4f %0.4f %0.4f ns", test_name, seed,
             lane_period[0], lane_period[1], lane_period[2], lane_period[3]);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "taps": run_taps();
      "resets": run_resets();
      "clockstop": run_clockstop();
      "aligned": run_aligned();
      "probe": run_probe();
      "ring": run_ring();
      "retune": run_retune();
      "clears": run_clears();
      "clears_aligned": run_clears_aligned();
      "status": run_status();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    for (int l = 0; l < LANES; l++) begin
      if (models[l] == null) continue;
      errors += models[l].errors;
      $display("lane %0d: %0d words checked, %0d valid, %0d mismatches, at most %0d candidate states, %0d engine variants dropped",
               l, models[l].words_checked, models[l].valid_words, models[l].errors,
               models[l].max_candidates, models[l].variants_dropped);
      $display("lane %0d: coefficients in use %s, configuration loaded up to %0d words after the write, sets used %0d to %0d words after the earliest word allowed",
               l, coef_text(models[l].candidates[0].coef), models[l].candidates[0].config_delay_max,
               models[l].candidates[0].set_delay_min, models[l].candidates[0].set_delay_max);
      if (models[l].words_checked < 200) begin
        fail($sformatf("lane %0d: only %0d words checked", l, models[l].words_checked));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
