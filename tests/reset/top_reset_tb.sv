// Four-state reset check of osorno_rce, for the RTL and for the netlists

module top_reset_tb;

  `include "clocks.svh"

  localparam int SETTLE = 4;
  localparam int LANE_CYCLES = 700;
  localparam int AFTER_ALONE = 200;
  localparam real ALONE_NS = 20.0;

  // the stop detector's latest figure, 22 ns, with a margin
  localparam real STOP_SEEN_NS = 30.0;

  `include "top_signals.svh"

  // +idle_lane=N: lane N's clock never runs, from the start
  int idle_lane = -1;
  initial void'($value$plusargs("idle_lane=%d", idle_lane));

  // The lane clocks come from separate recovery loops: same period, own phase.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_clock
    initial begin
      lclk[lane] = 1'b0;
      lrst_n[lane] = 1'b0;
      #(LCLK_PERIOD * (lane + 1) / 5);
      forever #(LCLK_PERIOD / 2) if (lane != idle_lane) lclk[lane] = ~lclk[lane];
    end
  end
  always #(ACLK_PERIOD / 2) aclk = ~aclk;
  always #(RCLK_PERIOD / 2) rclk = ~rclk;

  // a running lane clock paces the sequence
  logic pace;
  assign pace = lclk[idle_lane == 0 ? 1 : 0];

  `include "top_dut.svh"

  `include "reset_checks.svh"

  // the stop detector's fill clear at each lane's pin
  logic [LANES-1:0] fill_clear;
  assign fill_clear = {dut.u_lane3.fill_clear, dut.u_lane2.fill_clear, dut.u_lane1.fill_clear, dut.u_lane0.fill_clear};

  int lane_checks [LANES];
  int idle_checks = 0;

  // every reset with the clocks running, then release
  initial begin
    #(LCLK_PERIOD / 8);
    if (!$isunknown(ring_out_valid)) begin
      $error("ring_out_valid is %b before any clock edge: the simulation does not start from X", ring_out_valid);
    end
    #(RESET_NS - LCLK_PERIOD / 8);
    for (int lane = 0; lane < LANES; lane++) begin
      lrst_n[lane] = 1'b1;
    end
    arst_n = 1'b1;
    rrst_n = 1'b1;
    released = 1'b1;

    // then each reset alone, the other domains running on
    repeat (LANE_CYCLES) @(posedge pace);
    for (int lane = 0; lane < LANES; lane++) reset_alone(lrst_n[lane], pace);
    reset_alone(arst_n, pace);
    reset_alone(rrst_n, pace);
    finished = 1'b1;
  end

  // lane outputs and fill clear, read between edges of their own clock
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    initial begin
      lane_checks[lane] = 0;
      wait (released);
      if (lane != idle_lane) begin
        repeat (SETTLE) @(posedge lclk[lane]);
        while (!finished) begin
          @(negedge lclk[lane]);
          lane_checks[lane]++;
          if ($isunknown(out_valid[lane])) fail($sformatf("out%0d_valid is X", lane));
          if ($isunknown(fill_clear[lane])) fail($sformatf("lane %0d: fill_clear is X", lane));
        end
      end
    end
  end

  // A lane whose clock never runs has no edges to read its outputs by. Its
  // detector runs on aclk and must see it stopped, with fill_clear high.
  real idle_seen_ns = -1.0;
  initial begin
    wait (released);
    if (idle_lane >= 0) begin
      fork
        begin
          wait (fill_clear[idle_lane] === 1'b1);
          idle_seen_ns = $realtime - RESET_NS;
        end
        #(STOP_SEEN_NS);
      join_any
      disable fork;
      #(RESET_NS + STOP_SEEN_NS - $realtime);
      @(posedge aclk);
      while (!finished) begin
        @(negedge aclk);
        idle_checks++;
        if (fill_clear[idle_lane] !== 1'b1) fail($sformatf("lane %0d, whose clock never runs: fill_clear is %b", idle_lane, fill_clear[idle_lane]));
      end
    end
  end

  initial begin
    int least;
    wait (finished);
    @(posedge pace);
    least = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("data outputs at the end: out%0d_sample %s", lane, $isunknown(out_sample[lane]) ? "has X" : "known");
      if (lane != idle_lane) least = least < 0 || lane_checks[lane] < least ? lane_checks[lane] : least;
    end
    $display("data outputs at the end: ring_out_data %s", $isunknown(ring_out_data) ? "has X" : "known");
    if (idle_lane >= 0) begin
      if (idle_seen_ns < 0.0) $display("idle lane %0d: fill_clear not high within %0.1f ns of the release", idle_lane, STOP_SEEN_NS);
      else $display("idle lane %0d: fill_clear high %0.2f ns after the release", idle_lane, idle_seen_ns);
      $display("idle lane %0d: fill_clear checked on %0d aclk cycles from %0.1f ns after the release", idle_lane, idle_checks, STOP_SEEN_NS);
    end
    if (failures == 0 && least > 0 && ring_checks > 0 && (idle_lane < 0 || idle_checks > 0)) begin
      $display("PASS osorno_rce reset: no X on the control outputs in %0d or more cycles of each running lclk and %0d rclk cycles after the first release",
               least, ring_checks);
    end else begin
      $error("FAIL osorno_rce reset: %0d failures, %0d or more cycles of each running lclk and %0d rclk cycles after the first release",
             failures, least, ring_checks);
    end
    $finish;
  end

endmodule
