// Self-checking testbench of osorno_rce with the reference model as scoreboard

module osorno_rce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rce_pkg::*;
  import rce_model_pkg::*;

  localparam int STREAM_SIZE = 16384;
  localparam int LAG = 12;
  localparam int MAX_REFLECTIONS = 6;
  localparam real ACLK_PERIOD = 2.0;
  localparam real RCLK_PERIOD = 10.0;
  localparam real WATCHDOG_NS = 30000.0;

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
  engine_settings_t engine;

  // register mirrors on rclk
  lane_config_t held [LANES];
  int rls_ctrl_value;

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
      if (frame.address == RLS_CTRL) rls_ctrl_value = frame.data & 16'h0F7F;
      if (frame.address == RLS_CLEAR) begin
        for (int l = 0; l < LANES; l++) begin
          if (frame.data[l]) models[l].rls_clear(cycle[l], cycle[l] + int'(SETTING_NS / lane_period[l]));
          else if (frame.data[3:0] != 0) models[l].rls_clear_other(cycle[l], cycle[l] + int'(SETTING_NS / lane_period[l]));
        end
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
    for (int l = 0; l < LANES; l++) begin
      models[l].arst_release[models[l].arst_release.size() - 1] = cycle[l];
    end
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
    for (int l = 0; l < LANES; l++) models[l].set_clocks(aclk_first_edge, ACLK_PERIOD, lane_period[l]);
    @(negedge rclk);
    rrst_n = 1'b1;
    arst_n = 1'b1;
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

  // stop a lane at the given phase of its capture period, some words after a capture
  task automatic stop_lane_after_capture(int l, int words_after);
    int word0;
    int k;
    word0 = models[l].candidates[0].word0;
    k = cycle[l] + 2;
    while ((k - word0) % CAP_PERIOD != (CAP_PERIOD - 1 + words_after) % CAP_PERIOD) k++;
    stop_at[l] = k;
    wait_cycle(l, k);
    models[l].clock_stop(k);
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
      for (int j = 0; j < TAPS; j++) begin
        ring_read(l + 1, COEF_BASE + j, value);
        status.coef[j] = COEF_W'(value);
      end
      ring_read(l + 1, COEF_TAG, value);
      status.tag = 2'(value);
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
        if (updates + drops != captures) begin
          fail($sformatf("lane %0d: updates %0d + drops %0d differ from %0d captures", l, updates, drops, captures));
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

  task automatic run_taps();
    lane_config_t plan [LANES];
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
    program_engine();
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
  endtask

  // Status read while a lane is held in reset. A lane reset also restarts the
  // configuration handshake, so each round asserts the next reset one rclk cycle
  // later after the release, and the rounds meet every phase of a handshake round.
  task automatic status_in_reset(int l, int round);
    coef_set_t status;
    int value;
    int k;
    @(negedge lclk[l]);
    #(lane_period[l] / 4);
    lrst_n[l] = 1'b0;
    k = cycle[l] - 1;
    models[l].lane_reset_assert(k);
    for (int j = 0; j < TAPS; j++) begin
      ring_read(l + 1, COEF_BASE + j, value);
      status.coef[j] = COEF_W'(value);
    end
    ring_read(l + 1, COEF_TAG, value);
    status.tag = 2'(value);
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
    @(negedge lclk[0]);
    #(0.2);
    for (int l = 0; l < LANES; l++) lrst_n[l] = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      models[l].lane_reset_release(cycle[l] - 1, held[l]);
      lane_released(l);
    end
    wait_words(0, 2500);
    finish_lanes(1);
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

  // RLS_CLEAR in adapted traffic, every lane at once, single lanes and pairs. The lanes
  // start 16 words apart, so no capture waits behind another lane's in the engine.
  task automatic run_clears();
    lane_config_t plan [LANES];
    int clears [6] = '{4'hF, 4'h1, 4'h6, 4'hF, 4'h8, 4'hF};
    plan_common();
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
      begin wait_time(15.0); release_lane(1); end
      begin wait_time(30.0); release_lane(2); end
      begin wait_time(45.0); release_lane(3); end
    join
    wait_words(0, 900);

    foreach (clears[i]) begin
      ring_write(0, RLS_CLEAR, clears[i]);
      ring_idle();
      wait_time(450.0);
    end
    finish_lanes(1);
  endtask

  // drop counters of every lane, read in one burst
  task automatic read_drops(output int drops [LANES]);
    int id [LANES];
    for (int l = 0; l < LANES; l++) id[l] = ring_post(0, 0, 0, DROPS_BASE + l, 0, 0);
    for (int l = 0; l < LANES; l++) begin
      wait (ring_done[id[l]]);
      drops[l] = ring_result[id[l]];
    end
  endtask

  // An RLS_CLEAR posted some rclk cycles after lane 0 announces a capture. A clear costs
  // each lane it names at most two captures and any other lane at most one.
  task automatic clear_at(int mask, int offset, ref int drops [LANES]);
    int word0;
    int previous [LANES];
    previous = drops;
    word0 = models[0].candidates[0].word0;
    wait_cycle(0, cycle[0] + 1);
    while ((cycle[0] - word0) % CAP_PERIOD != (CAP_PERIOD - 1 + 11) % CAP_PERIOD) @(negedge lclk[0]);
    void'(ring_post(1, 0, 0, RLS_CLEAR, mask, rcycle + offset));
    ring_idle();
    wait_time(600.0);
    read_drops(drops);
    $display("clear %h at rclk offset %0d: drops %0d %0d %0d %0d", mask, offset, drops[0] - previous[0],
             drops[1] - previous[1], drops[2] - previous[2], drops[3] - previous[3]);
    for (int l = 0; l < LANES; l++) begin
      int lost;
      lost = 16'(drops[l] - previous[l]);
      if (mask[l] ? lost > 2 : lost > 1) begin
        fail($sformatf("lane %0d lost %0d captures to clear %h", l, lost, mask));
      end
    end
  endtask

  // Clears in adapted traffic with the four captures on one aclk edge, posted at each
  // rclk offset across the engine's queue, then again as ppm offsets walk the lanes apart.
  // Every capture has ok set, so each drop is a capture lost to a clear.
  task automatic run_clears_aligned();
    lane_config_t plan [LANES];
    int drops [LANES];
    int aligned_masks [6] = '{4'hF, 4'h4, 4'h3, 4'hF, 4'h4, 4'hB};
    int walk_masks [6] = '{4'hF, 4'h4, 4'hF, 4'h3, 4'hF, 4'h6};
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
    @(negedge lclk[0]);
    #(0.2);
    for (int l = 0; l < LANES; l++) lrst_n[l] = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      models[l].lane_reset_release(cycle[l] - 1, held[l]);
      lane_released(l);
    end
    wait_words(0, 900);
    $display("lane periods %0.5f %0.5f %0.5f %0.5f ns", lane_period[0], lane_period[1], lane_period[2],
             lane_period[3]);
    read_drops(drops);
    foreach (aligned_masks[i]) clear_at(aligned_masks[i], i % 6, drops);

    // every clock stopped after the same word and restarted at once, at new periods
    fork
      stop_lane_after_capture(0, 58);
      stop_lane_after_capture(1, 58);
      stop_lane_after_capture(2, 58);
      stop_lane_after_capture(3, 58);
    join
    wait_time(300.0);
    for (int l = 0; l < LANES; l++) lane_period[l] = period_ns * (1.0 + 1e-6 * walk_ppm[l]);
    for (int l = 0; l < LANES; l++) restart_lane(l);
    $display("lane periods %0.5f %0.5f %0.5f %0.5f ns", lane_period[0], lane_period[1], lane_period[2],
             lane_period[3]);
    wait_cycle(0, cycle[0] + 64 * 5);
    read_drops(drops);
    foreach (walk_masks[i]) clear_at(walk_masks[i], 0, drops);
    finish_lanes(1);
  endtask

  // final verdict

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    void'($urandom(seed));
    errors = 0;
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
