// Stop detector of osorno_rce at 0.888 ns: the latency to see a stopped lane
// clock and a restarted one, and the detector's state right after an aclk
// reset, with a lane clock stopped through the reset (specification, section
// Stop detector). Four-state, from X, on the RTL of the top.

module stop_tb;

  `include "clocks.svh"

  localparam real ARST_NS = 20.0;

  // the specification's figures at 0.888 ns
  localparam real STOP_SEEN_MIN_NS = 13.7;    // 20 ns less 7 lane cycles
  localparam real STOP_SEEN_MAX_NS = 22.0;
  localparam real RUN_SEEN_MAX_NS = 12.3;     // 7 lane cycles, then 4 to 6 ns to see the edge
  localparam int  FILL_RELEASE_MAX_EDGES = 16;
  localparam int  ALIVE_AFTER_ARST_EDGES = 9; // alive after edges 1 to 9 of aclk after arst_n rises
  localparam int  STOPS = 16;

  `include "top_signals.svh"

  bit run [LANES];
  real lane_phase [LANES] = '{0.11, 0.29, 0.47, 0.71};
  realtime last_rise [LANES];
  int rises [LANES];

  // A lane clock stops low and restarts on a half period of its own time base.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_clock
    initial begin
      lclk[lane] = 1'b0;
      lrst_n[lane] = 1'b0;
      run[lane] = 1'b1;
      rises[lane] = 0;
      #(lane_phase[lane]);
      forever begin
        #(LCLK_PERIOD / 2);
        if (lclk[lane]) lclk[lane] = 1'b0;
        else if (run[lane]) lclk[lane] = 1'b1;
      end
    end

    always @(posedge lclk[lane]) begin
      last_rise[lane] = $realtime;
      rises[lane]++;
    end
  end
  initial #0.93 forever #(ACLK_PERIOD / 2) aclk = ~aclk;
  always #(RCLK_PERIOD / 2) rclk = ~rclk;

  `include "top_dut.svh"

  int failures = 0;
  int checks = 0;

  task automatic fail(string what);
    if (failures < 20) $display("FAIL %0t: %s", $realtime, what);
    failures++;
  endtask

  function automatic logic alive(int lane);
    return dut.lane_alive[lane];
  endfunction

  function automatic logic fill_clear(int lane);
    return dut.fill_clear[lane];
  endfunction

  // Lanes that must stay alive with fill_clear low: checked on every aclk negedge.
  bit [LANES-1:0] watched = '0;

  always @(negedge aclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!watched[lane]) continue;
      checks++;
      if (alive(lane) !== 1'b1) fail($sformatf("running lane %0d: lane_alive is %b", lane, alive(lane)));
      if (fill_clear(lane) !== 1'b0) fail($sformatf("running lane %0d: fill_clear is %b", lane, fill_clear(lane)));
    end
  end

  // stop a lane after a whole number of its cycles and return the time of its last edge
  task automatic stop_lane(int lane, int cycles, output realtime last);
    repeat (cycles) @(posedge lclk[lane]);
    run[lane] = 1'b0;
    @(negedge lclk[lane]);
    last = last_rise[lane];
  endtask

  // time until lane_alive has a value, or a limit
  task automatic wait_alive(int lane, logic value, real limit_ns, output real waited_ns);
    realtime start;
    start = $realtime;
    fork
      begin
        wait (alive(lane) === value);
      end
      begin
        #(limit_ns);
      end
    join_any
    disable fork;
    waited_ns = $realtime - start;
  endtask

  // restart a stopped lane and check that the detector sees it running again
  task automatic restart_lane(int lane, string when);
    real waited;
    int first;
    realtime restart;
    first = rises[lane];
    run[lane] = 1'b1;
    @(posedge lclk[lane]);
    restart = $realtime;
    // the fill counter restarts on the words of the first restarted cycles
    if (fill_clear(lane) !== 1'b1) fail($sformatf("lane %0d %s: fill_clear is %b on the first edge after the restart", lane, when, fill_clear(lane)));
    @(posedge lclk[lane]);
    if (fill_clear(lane) !== 1'b1) fail($sformatf("lane %0d %s: fill_clear is %b on the second edge after the restart", lane, when, fill_clear(lane)));
    wait_alive(lane, 1'b1, 40.0, waited);
    waited = $realtime - restart;
    if (alive(lane) !== 1'b1 || waited > RUN_SEEN_MAX_NS) begin
      fail($sformatf("lane %0d %s: seen running %0.2f ns after the restart, at most %0.1f ns allowed", lane, when, waited, RUN_SEEN_MAX_NS));
    end
    fork
      begin
        wait (fill_clear(lane) === 1'b0);
      end
      begin
        #(40.0);
      end
    join_any
    disable fork;
    if (fill_clear(lane) !== 1'b0 || rises[lane] - first > FILL_RELEASE_MAX_EDGES) begin
      fail($sformatf("lane %0d %s: fill_clear released after %0d lane edges, at most %0d allowed", lane, when, rises[lane] - first, FILL_RELEASE_MAX_EDGES));
    end
    $display("lane %0d %s: restarted, seen running after %0.2f ns, fill_clear released after %0d lane edges",
             lane, when, waited, rises[lane] - first);
  endtask

  real stop_min = 1.0e9;
  real stop_max = 0.0;

  // a lane stopped at the given divider phase: seen stopped within the figures
  task automatic stop_and_measure(int lane, int cycles);
    realtime last;
    real waited;
    real latency;
    stop_lane(lane, cycles, last);
    wait_alive(lane, 1'b0, 60.0, waited);
    latency = $realtime - last;
    if (alive(lane) !== 1'b0) begin
      fail($sformatf("lane %0d: not seen stopped %0.2f ns after its last edge", lane, latency));
    end else begin
      if (latency < STOP_SEEN_MIN_NS || latency > STOP_SEEN_MAX_NS) begin
        fail($sformatf("lane %0d: seen stopped %0.2f ns after its last edge, the specification gives %0.1f to %0.1f ns",
                       lane, latency, STOP_SEEN_MIN_NS, STOP_SEEN_MAX_NS));
      end
      #0.001;
      if (fill_clear(lane) !== 1'b1) fail($sformatf("lane %0d: fill_clear is %b once the lane is seen stopped", lane, fill_clear(lane)));
      if (latency < stop_min) stop_min = latency;
      if (latency > stop_max) stop_max = latency;
    end
  endtask

  // An aclk reset while the given lanes' clocks are stopped, the others running:
  // every lane is alive from the first aclk edge in the reset, and a stopped lane is
  // seen stopped again on the tenth aclk edge after arst_n rises.
  task automatic arst_with_stopped(bit [LANES-1:0] stopped, bit [LANES-1:0] stop_in_reset, string name);
    bit [LANES-1:0] clear_before;
    realtime release_time;
    realtime last;
    for (int lane = 0; lane < LANES; lane++) clear_before[lane] = fill_clear(lane) === 1'b1;
    @(posedge aclk);
    #0.3;
    arst_n = 1'b0;
    @(posedge aclk);
    #0.1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (alive(lane) !== 1'b1) fail($sformatf("%s: lane %0d lane_alive is %b on the first aclk edge of the reset", name, lane, alive(lane)));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (stop_in_reset[lane]) begin
        run[lane] = 1'b0;
        if (lclk[lane] === 1'b1) @(negedge lclk[lane]);
      end
    end
    // release 0.7 ns after an aclk edge, so that it meets no edge
    @(posedge aclk);
    #(ARST_NS - ACLK_PERIOD + 0.7);
    for (int lane = 0; lane < LANES; lane++) begin
      if (alive(lane) !== 1'b1) fail($sformatf("%s: lane %0d lane_alive is %b during the reset", name, lane, alive(lane)));
      if (stopped[lane] && clear_before[lane] && fill_clear(lane) !== 1'b1) begin
        fail($sformatf("%s: lane %0d, seen stopped before the reset, has fill_clear %b during it", name, lane, fill_clear(lane)));
      end
    end
    arst_n = 1'b1;
    release_time = $realtime;
    for (int edge_count = 1; edge_count <= ALIVE_AFTER_ARST_EDGES + 3; edge_count++) begin
      @(posedge aclk);
      #0.1;
      for (int lane = 0; lane < LANES; lane++) begin
        logic expected;
        expected = (stopped[lane] || stop_in_reset[lane]) ? (edge_count <= ALIVE_AFTER_ARST_EDGES) : 1'b1;
        checks++;
        if (alive(lane) !== expected) begin
          fail($sformatf("%s: lane %0d lane_alive is %b after aclk edge %0d after the release, %b expected",
                         name, lane, alive(lane), edge_count, expected));
        end
        if ((stopped[lane] || stop_in_reset[lane]) && (clear_before[lane] || edge_count > ALIVE_AFTER_ARST_EDGES)
            && fill_clear(lane) !== 1'b1) begin
          fail($sformatf("%s: stopped lane %0d has fill_clear %b after aclk edge %0d after the release",
                         name, lane, fill_clear(lane), edge_count));
        end
      end
    end
    $display("%s: aclk reset released at %0t; lanes %b checked alive up to aclk edge %0d after it and stopped from edge %0d",
             name, release_time, stopped | stop_in_reset, ALIVE_AFTER_ARST_EDGES, ALIVE_AFTER_ARST_EDGES + 1);
  endtask

  initial begin
    realtime last;
    #(RESET_NS);
    for (int lane = 0; lane < LANES; lane++) lrst_n[lane] = 1'b1;
    arst_n = 1'b1;
    rrst_n = 1'b1;
    #(400.0);
    watched = 4'b1101;

    // lane 1 stopped at every phase of its divider, and restarted
    for (int i = 0; i < STOPS; i++) begin
      stop_and_measure(1, 37 + i);
      #(30.0 + 0.37 * i);
      restart_lane(1, $sformatf("stop %0d", i));
      #(50.0);
    end
    $display("a stopped lane clock is seen stopped %0.2f to %0.2f ns after its last edge (%0d stops)", stop_min, stop_max, STOPS);

    // E9: an aclk reset with lane 1 stopped and seen stopped before it
    stop_and_measure(1, 45);
    #(100.0);
    arst_with_stopped(4'b0010, 4'b0000, "reset with lane 1 stopped");
    #(100.0);
    if (alive(1) !== 1'b0 || fill_clear(1) !== 1'b1) fail("lane 1 not held stopped after the reset");

    // an aclk reset in which lane 2 stops, with lane 1 still stopped
    watched = 4'b1001;
    arst_with_stopped(4'b0010, 4'b0100, "lane 2 stopping in the reset");
    #(100.0);
    restart_lane(1, "after the resets");
    restart_lane(2, "after the resets");
    watched = 4'b1111;
    #(300.0);
    watched = 4'b0000;

    if (failures == 0 && checks > 0) begin
      $display("PASS stop detector: %0d checks; stopped lanes seen after %0.2f to %0.2f ns, and after an aclk reset on the %0dth aclk edge after its release",
               checks, stop_min, stop_max, ALIVE_AFTER_ARST_EDGES + 1);
    end else begin
      $error("FAIL stop detector: %0d failures in %0d checks", failures, checks);
    end
    $finish;
  end

  initial begin
    #(20000.0);
    $error("FAIL stop detector: the run did not finish");
    $finish;
  end

endmodule
