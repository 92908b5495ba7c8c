// Four-state reset check of osorno_rce, for the RTL and for the netlists

module top_reset_tb;

  `include "clocks.svh"

  localparam int SETTLE = 4;
  localparam int LANE_CYCLES = 700;
  localparam int AFTER_ALONE = 200;
  localparam real ALONE_NS = 20.0;

  `include "top_signals.svh"

  // The lane clocks come from separate recovery loops: same period, own phase.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_clock
    initial begin
      lclk[lane] = 1'b0;
      lrst_n[lane] = 1'b0;
      #(LCLK_PERIOD * (lane + 1) / 5);
      forever #(LCLK_PERIOD / 2) lclk[lane] = ~lclk[lane];
    end
  end
  always #(ACLK_PERIOD / 2) aclk = ~aclk;
  always #(RCLK_PERIOD / 2) rclk = ~rclk;

  `include "top_dut.svh"

  `include "reset_checks.svh"

  int lane_checks [LANES];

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
    repeat (LANE_CYCLES) @(posedge lclk[0]);
    for (int lane = 0; lane < LANES; lane++) reset_alone(lrst_n[lane], lclk[0]);
    reset_alone(arst_n, lclk[0]);
    reset_alone(rrst_n, lclk[0]);
    finished = 1'b1;
  end

  // lane outputs, read between edges of their own clock
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    initial begin
      lane_checks[lane] = 0;
      wait (released);
      repeat (SETTLE) @(posedge lclk[lane]);
      while (!finished) begin
        @(negedge lclk[lane]);
        lane_checks[lane]++;
        if ($isunknown(out_valid[lane])) fail($sformatf("out%0d_valid is X", lane));
      end
    end
  end

  initial begin
    int least;
    wait (finished);
    @(posedge lclk[0]);
    least = lane_checks[0];
    for (int lane = 0; lane < LANES; lane++) begin
      $display("data outputs at the end: out%0d_sample %s", lane, $isunknown(out_sample[lane]) ? "has X" : "known");
      least = lane_checks[lane] < least ? lane_checks[lane] : least;
    end
    $display("data outputs at the end: ring_out_data %s", $isunknown(ring_out_data) ? "has X" : "known");
    if (failures == 0 && least > 0 && ring_checks > 0) begin
      $display("PASS osorno_rce reset: no X on the control outputs in %0d or more cycles of each lclk and %0d rclk cycles after the first release",
               least, ring_checks);
    end else begin
      $error("FAIL osorno_rce reset: %0d failures, %0d or more cycles of each lclk and %0d rclk cycles after the first release",
             failures, least, ring_checks);
    end
    $finish;
  end

endmodule
