// Capture count of a lane reset while the lane clock is stopped, on the top's RTL at 0.888 ns

module stopped_reset_tb;

  `include "clocks.svh"
  `include "top_signals.svh"
  `include "ports.svh"

  localparam int LANE = 0;
  localparam real SETTLE_NS = 500.0;
  localparam int DROPS_ADDRESS = 8'h08 + LANE;
  localparam int UPDATES_ADDRESS = 8'h04 + LANE;

  // The first capture after a reset leaves on lane edge 64 + 11 after the
  // reset synchronizer releases. A toggle change before edge 64 is the reset
  // clearing the toggle, never a capture.
  localparam int FIRST_CAPTURE_EDGE = 64;

  logic [RING_W-1:0] ring_in_data = '0;
  logic              ring_in_valid = 1'b0;

  logic [WORD_W-1:0] in_sample = '0;
  logic              in_valid = 1'b0;
  logic [DEC_W-1:0]  tent_dec = '0;
  logic              tent_valid = 1'b0;
  logic [DEC_W-1:0]  final_dec = '0;
  logic              final_valid = 1'b0;

  // Each lane clock runs while run is set, stops low after its current cycle
  // and restarts with a rising edge the moment run is set again. Lane 0 is
  // idle at power-up.
  bit run [LANES];
  real lane_phase [LANES] = '{0.137, 0.293, 0.471, 0.713};
  realtime last_rise [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_clock
    initial begin
      lclk[lane] = 1'b0;
      run[lane] = lane != LANE;
      #(lane_phase[lane]);
      forever begin
        if (!run[lane]) wait (run[lane]);
        lclk[lane] = 1'b1;
        last_rise[lane] = $realtime;
        #(LCLK_PERIOD / 2);
        lclk[lane] = 1'b0;
        #(LCLK_PERIOD / 2);
      end
    end
  end

  initial #0.93 forever #(ACLK_PERIOD / 2) aclk = ~aclk;
  initial #1.3 forever #(RCLK_PERIOD / 2) rclk = ~rclk;

  osorno_rce dut (
    .lclk0         (lclk[0]),
    .lrst0_n       (lrst_n[0]),
    .in0_sample    (in_sample),
    .in0_valid     (in_valid),
    .out0_sample   (out_sample[0]),
    .out0_valid    (out_valid[0]),
    .tent0_dec     (tent_dec),
    .tent0_valid   (tent_valid),
    .final0_dec    (final_dec),
    .final0_valid  (final_valid),
    `TOP_LANE_PORTS(1, lclk[1], lrst_n[1], out_sample[1], out_valid[1]),
    `TOP_LANE_PORTS(2, lclk[2], lrst_n[2], out_sample[2], out_valid[2]),
    `TOP_LANE_PORTS(3, lclk[3], lrst_n[3], out_sample[3], out_valid[3]),
    .aclk          (aclk),
    .arst_n        (arst_n),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // lane 0 traffic: PAM4 words at the reset level (32), decisions right and valid
  localparam int DELAY_WORDS = 8;
  logic [DEC_W-1:0] sent [DELAY_WORDS];
  int word = 0;

  always @(negedge lclk[LANE]) begin
    logic [DEC_W-1:0] symbols;
    for (int p = 0; p < SYMS; p++) begin
      symbols[2 * p +: 2] = 2'($urandom_range(0, 3));
      in_sample[8 * p +: 8] = 8'(32 * (2 * int'(symbols[2 * p +: 2]) - 3));
    end
    in_valid = 1'b1;
    tent_dec = sent[word % DELAY_WORDS];
    final_dec = sent[word % DELAY_WORDS];
    tent_valid = word >= DELAY_WORDS;
    final_valid = word >= DELAY_WORDS;
    sent[word % DELAY_WORDS] = symbols;
    word++;
  end

  // captures of lane 0 from its cap_toggle port, read between lane edges
  int edges_since_release = 0;
  int captures = 0;
  int since_reset = 0;
  int toggle_clears = 0;
  logic last_toggle;

  always @(posedge lclk[LANE]) begin
    if (lrst_n[LANE] !== 1'b1) edges_since_release = 0;
    else edges_since_release++;
  end

  always @(negedge lclk[LANE]) begin
    if (dut.u_lane0.cap_toggle !== last_toggle && last_toggle !== 1'bx) begin
      if (edges_since_release >= FIRST_CAPTURE_EDGE) begin
        captures++;
        since_reset++;
      end else begin
        toggle_clears++;
      end
    end
    last_toggle = dut.u_lane0.cap_toggle;
  end

  always @(negedge lrst_n[LANE]) begin
    edges_since_release = 0;
    since_reset = 0;
  end

  // power-up: lane 0's toggle comes up at 1 before the resets assert
  initial begin
    for (int lane = 0; lane < LANES; lane++) lrst_n[lane] = 1'b1;
    force dut.u_lane0.u_capture.cap_toggle = 1'b1;
    #0.05;
    release dut.u_lane0.u_capture.cap_toggle;
    #0.05;
    for (int lane = 0; lane < LANES; lane++) lrst_n[lane] = 1'b0;
    last_toggle = 1'b1;
  end

  // ring frames through node 0, ring_top
  task automatic ring_read(int address, output int value);
    logic [7:0] frame [4];
    logic [7:0] back [4];
    frame = '{8'h00, 8'(address), 8'h00, 8'h00};
    fork
      begin
        @(negedge rclk iff ring_out_valid === 1'b1);
        foreach (back[i]) begin
          back[i] = ring_out_data;
          @(negedge rclk);
        end
      end
      begin
        foreach (frame[i]) begin
          @(negedge rclk);
          ring_in_data = frame[i];
          ring_in_valid = 1'b1;
        end
        @(negedge rclk);
        ring_in_data = '0;
        ring_in_valid = 1'b0;
      end
    join
    value = {back[2], back[3]};
  endtask

  int failures = 0;
  int checks = 0;
  int counted = 0;
  int arrived = 0;

  // Every lane clock stops, the engine finishes, and the counters are read.
  // The sum must have grown by the captures that arrived since the last read.
  task automatic check_counts(string name);
    int drops;
    int updates;
    int grown;
    for (int lane = 0; lane < LANES; lane++) run[lane] = 1'b0;
    #(SETTLE_NS);
    ring_read(DROPS_ADDRESS, drops);
    ring_read(UPDATES_ADDRESS, updates);
    grown = 16'(drops + updates - counted);
    checks++;
    if (grown != captures - arrived) begin
      failures++;
      $display("FAIL %s: DROPS_0 + UPDATES_0 grew by %0d, %0d captures arrived (DROPS_0 %0d, UPDATES_0 %0d)",
               name, grown, captures - arrived, drops, updates);
    end else begin
      $display("%s: DROPS_0 + UPDATES_0 grew by %0d, as many as the captures (DROPS_0 %0d, UPDATES_0 %0d)",
               name, grown, drops, updates);
    end
    counted = drops + updates;
    arrived = captures;
    for (int lane = 0; lane < LANES; lane++) run[lane] = 1'b1;
  endtask

  // run lane 0 until a new capture leaves its count since the reset at the
  // given parity, then stop its clock the given number of edges later
  task automatic stop_at_parity(bit odd, int edges);
    int start;
    start = since_reset;
    do @(negedge lclk[LANE]);
    while (since_reset == start || since_reset % 2 != int'(odd));
    repeat (edges) @(posedge lclk[LANE]);
    run[LANE] = 1'b0;
  endtask

  // Lane 0 stops after an odd or even count, its reset comes gap_ns after
  // the last edge and lasts length_ns, and the clock runs again restart_ns
  // after the release. With running set the clock runs through the reset.
  task automatic stopped_reset(bit odd, int edges, real gap_ns, real length_ns, real restart_ns, bit running = 1'b0);
    string name;
    int count;
    name = $sformatf("lclk0 stopped on edge %0d after an %s count, lane 0 reset for %0.0f ns from %0.0f ns later, restart %0.0f ns after the release",
                     edges, odd ? "odd" : "even", length_ns, gap_ns, restart_ns);
    if (running) name = $sformatf("lclk0 running through a lane 0 reset of %0.0f ns after an %s count", length_ns,
                                  odd ? "odd" : "even");
    stop_at_parity(odd, edges);
    count = since_reset;
    if (running) run[LANE] = 1'b1;
    else @(negedge lclk[LANE]);
    #(last_rise[LANE] + gap_ns - $realtime);
    lrst_n[LANE] = 1'b0;
    #(length_ns);
    lrst_n[LANE] = 1'b1;
    #(restart_ns);
    run[LANE] = 1'b1;
    wait (since_reset == 3);
    repeat (9) @(posedge lclk[LANE]);
    check_counts($sformatf("%s (count %0d)", name, count));
  endtask

  initial begin
    #(RESET_NS);
    for (int lane = 0; lane < LANES; lane++) lrst_n[lane] = 1'b1;
    arst_n = 1'b1;
    rrst_n = 1'b1;

    // lane 0 idle at power-up, first clocked after the resets
    #(200.0);
    run[LANE] = 1'b1;
    wait (since_reset == 3);
    repeat (9) @(posedge lclk[LANE]);
    check_counts("lclk0 first running 200 ns after the resets, cap_toggle up at 1");

    // stops after an odd count, across the filed ranges
    stopped_reset(1'b1, 1, 30.0, 40.0, 20.0);
    stopped_reset(1'b1, 40, 150.0, 100.0, 200.0);
    stopped_reset(1'b1, 17, 90.0, 70.0, 110.0);
    stopped_reset(1'b1, 62, 30.0, 100.0, 200.0);
    stopped_reset(1'b1, 5, 150.0, 40.0, 20.0);
    stopped_reset(1'b1, 29, 55.0, 85.0, 45.0);

    // an even count, and the clock running through the reset
    stopped_reset(1'b0, 23, 60.0, 60.0, 60.0);
    stopped_reset(1'b1, 11, 60.0, 60.0, 0.0, 1'b1);

    if (failures == 0 && checks > 0) begin
      $display("PASS stopped lane reset: %0d counts read, %0d captures of lane 0, %0d toggle clears by its reset",
               checks, captures, toggle_clears);
    end else begin
      $error("FAIL stopped lane reset: %0d of %0d counts wrong", failures, checks);
    end
    $finish;
  end

  initial begin
    #(40000.0);
    $error("FAIL stopped lane reset: the run did not finish");
    $finish;
  end

endmodule
