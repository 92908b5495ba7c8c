// Stop detector of osorno_rce at 0.888 ns: the latency to see a stopped lane
// clock and a restarted one, and aclk resets with lane clocks stopped before
// or during them (specification, section Stop detector). Four-state, from X,
// on the RTL of the top.

module stop_tb;

  `include "clocks.svh"

  // aclk resets, short and long: arst_n falls 0.3 ns after an aclk edge and
  // rises 0.7 ns after one
  localparam real ARST_NS = 20.4;
  localparam real LONG_ARST_NS = 200.4;

  // the specification's figures at 0.888 ns
  localparam real STOP_SEEN_MIN_NS = 13.7;    // 20 ns less 7 lane cycles
  localparam real STOP_SEEN_MAX_NS = 22.0;
  localparam real RUN_SEEN_MAX_NS = 12.3;     // 7 lane cycles, then 4 to 6 ns to see the edge
  localparam int  FILL_RELEASE_MAX_EDGES = 16;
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

  // the first 20 failures, and every failure of a case's outcome
  task automatic fail(string what, bit outcome = 1'b0);
    if (failures < 20 || outcome) $display("FAIL %0t: %s", $realtime, what);
    failures++;
  endtask

  function automatic logic alive(int lane);
    return dut.lane_alive[lane];
  endfunction

  function automatic logic fill_clear(int lane);
    return dut.fill_clear[lane];
  endfunction

  // Running lanes must stay alive with fill_clear low, and lanes seen stopped
  // must stay so with fill_clear high: both checked on every aclk negedge.
  bit [LANES-1:0] watched = '0;
  bit [LANES-1:0] held = '0;

  always @(negedge aclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (watched[lane]) begin
        checks++;
        if (alive(lane) !== 1'b1) fail($sformatf("running lane %0d: lane_alive is %b", lane, alive(lane)));
        if (fill_clear(lane) !== 1'b0) fail($sformatf("running lane %0d: fill_clear is %b", lane, fill_clear(lane)));
      end
      if (held[lane]) begin
        checks++;
        if (alive(lane) !== 1'b0) fail($sformatf("lane %0d, seen stopped: lane_alive is %b", lane, alive(lane)));
        if (fill_clear(lane) !== 1'b1) fail($sformatf("lane %0d, seen stopped: fill_clear is %b", lane, fill_clear(lane)));
      end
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
    if (fill_clear(lane) !== 1'b1) fail($sformatf("lane %0d %s: fill_clear is %b on the first edge after the restart", lane, when, fill_clear(lane)), 1'b1);
    @(posedge lclk[lane]);
    if (fill_clear(lane) !== 1'b1) fail($sformatf("lane %0d %s: fill_clear is %b on the second edge after the restart", lane, when, fill_clear(lane)), 1'b1);
    wait_alive(lane, 1'b1, 40.0, waited);
    waited = $realtime - restart;
    if (alive(lane) !== 1'b1 || waited > RUN_SEEN_MAX_NS) begin
      fail($sformatf("lane %0d %s: seen running %0.2f ns after the restart, at most %0.1f ns allowed", lane, when, waited, RUN_SEEN_MAX_NS), 1'b1);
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
      fail($sformatf("lane %0d %s: fill_clear released after %0d lane edges, at most %0d allowed", lane, when, rises[lane] - first, FILL_RELEASE_MAX_EDGES), 1'b1);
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

  // an aclk reset of the given length, from 0.3 ns after an aclk edge
  task automatic aclk_reset(real length_ns);
    @(posedge aclk);
    #0.3;
    arst_n = 1'b0;
    #(length_ns);
    arst_n = 1'b1;
  endtask

  real e9_min = 1.0e9;
  real e9_max = 0.0;

  // E9: a lane clock that stops shortly before an aclk reset or during it and
  // runs again the given time after arst_n rises. It must be seen stopped with
  // the usual latency, and its restart must restart the fill counter.
  task automatic arst_stopping(int lane, real stop_ns, real length_ns, real restart_ns);
    realtime last;
    realtime fall;
    realtime seen;
    real latency;
    string name;
    seen = 0.0;
    if (stop_ns < 0.0) begin
      name = $sformatf("aclk reset of %0.1f ns, lane %0d stopped before it", length_ns, lane);
      stop_lane(lane, 1, last);
      #(-stop_ns - ACLK_PERIOD);
    end else begin
      name = $sformatf("aclk reset of %0.1f ns, lane %0d stopping %0.1f ns into it", length_ns, lane, stop_ns);
    end

    fork
      begin
        wait (alive(lane) === 1'b0);
        seen = $realtime;
        #0.001;
        if (fill_clear(lane) !== 1'b1) fail($sformatf("%s: fill_clear is %b once the lane is seen stopped", name, fill_clear(lane)), 1'b1);
      end
    join_none
    @(posedge aclk);
    #0.3;
    arst_n = 1'b0;
    fall = $realtime;
    fork
      begin
        #(length_ns);
        arst_n = 1'b1;
      end
      begin
        if (stop_ns >= 0.0) begin
          #(stop_ns);
          stop_lane(lane, 1, last);
        end
      end
    join
    #(fall + length_ns + restart_ns - $realtime);
    disable fork;

    if (seen == 0.0) begin
      fail($sformatf("%s: not seen stopped before its restart %0.1f ns after arst_n rises, %0.2f ns after its last edge",
                     name, restart_ns, $realtime - last), 1'b1);
    end else if (seen < last) begin
      fail($sformatf("%s: seen stopped %0.2f ns before its last edge", name, last - seen), 1'b1);
    end else begin
      latency = seen - last;
      if (latency < STOP_SEEN_MIN_NS || latency > STOP_SEEN_MAX_NS) begin
        fail($sformatf("%s: seen stopped %0.2f ns after its last edge, the specification gives %0.1f to %0.1f ns",
                       name, latency, STOP_SEEN_MIN_NS, STOP_SEEN_MAX_NS), 1'b1);
      end
      if (latency < e9_min) e9_min = latency;
      if (latency > e9_max) e9_max = latency;
      $display("%s: seen stopped %0.2f ns after its last edge, %0.2f ns after arst_n %s",
               name, latency, seen > fall + length_ns ? seen - fall - length_ns : seen - fall,
               seen > fall + length_ns ? "rises" : "falls");
    end
    restart_lane(lane, $sformatf("after an aclk reset, %0.1f ns after arst_n rises", restart_ns));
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

    // aclk resets, short and long, with lane 1 stopped and seen stopped before them
    stop_and_measure(1, 45);
    held = 4'b0010;
    #(100.0);
    aclk_reset(ARST_NS);
    #(100.0);
    aclk_reset(LONG_ARST_NS);
    #(100.0);
    $display("aclk reset with lane 1 stopped: lane 1 held stopped, lanes 0, 2 and 3 alive with fill_clear low, through resets of %0.1f and %0.1f ns",
             ARST_NS, LONG_ARST_NS);

    // E9: lane 2 stopping before or during an aclk reset, restarted within
    // 16 ns of the release, with lane 1 still stopped
    watched = 4'b1001;
    arst_stopping(2, -4.0, ARST_NS, 8.0);
    #(100.0);
    arst_stopping(2, 1.0, ARST_NS, 12.0);
    #(100.0);
    arst_stopping(2, 8.0, ARST_NS, 15.5);
    #(100.0);
    arst_stopping(2, 50.0, LONG_ARST_NS, 6.0);
    #(100.0);
    held = 4'b0000;
    restart_lane(1, "after the resets");
    watched = 4'b1111;
    #(300.0);
    watched = 4'b0000;

    if (failures == 0 && checks > 0) begin
      $display("PASS stop detector: %0d checks; stopped lanes seen after %0.2f to %0.2f ns, and %0.2f to %0.2f ns when they stop around an aclk reset",
               checks, stop_min, stop_max, e9_min, e9_max);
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
