// Four-state reset check of osorno_rce, for the RTL and for the netlists

module top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rce_pkg::*;

  localparam real LCLK_PERIOD = 0.888;
  localparam real ACLK_PERIOD = 2.0;
  localparam real RCLK_PERIOD = 10.0;
  localparam real RESET_NS = 100.0;
  localparam int SETTLE = 4;
  localparam int LANE_CYCLES = 700;
  localparam int AFTER_ALONE = 200;
  localparam real ALONE_NS = 20.0;

  logic lclk [LANES];
  logic aclk = 1'b0;
  logic rclk = 1'b0;
  logic lrst_n [LANES];
  logic arst_n = 1'b0;
  logic rrst_n = 1'b0;

  logic [WORD_W-1:0]      out_sample [LANES];
  logic                   out_valid [LANES];
  logic [RING_W-1:0]      ring_out_data;
  logic                   ring_out_valid;
  logic [CHAINS-1:0]      scan_out;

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

  osorno_rce dut (
    .lclk0         (lclk[0]),
    .lrst0_n       (lrst_n[0]),
    .in0_sample    ('0),
    .in0_valid     (1'b0),
    .out0_sample   (out_sample[0]),
    .out0_valid    (out_valid[0]),
    .tent0_dec     ('0),
    .tent0_valid   (1'b0),
    .final0_dec    ('0),
    .final0_valid  (1'b0),
    .lclk1         (lclk[1]),
    .lrst1_n       (lrst_n[1]),
    .in1_sample    ('0),
    .in1_valid     (1'b0),
    .out1_sample   (out_sample[1]),
    .out1_valid    (out_valid[1]),
    .tent1_dec     ('0),
    .tent1_valid   (1'b0),
    .final1_dec    ('0),
    .final1_valid  (1'b0),
    .lclk2         (lclk[2]),
    .lrst2_n       (lrst_n[2]),
    .in2_sample    ('0),
    .in2_valid     (1'b0),
    .out2_sample   (out_sample[2]),
    .out2_valid    (out_valid[2]),
    .tent2_dec     ('0),
    .tent2_valid   (1'b0),
    .final2_dec    ('0),
    .final2_valid  (1'b0),
    .lclk3         (lclk[3]),
    .lrst3_n       (lrst_n[3]),
    .in3_sample    ('0),
    .in3_valid     (1'b0),
    .out3_sample   (out_sample[3]),
    .out3_valid    (out_valid[3]),
    .tent3_dec     ('0),
    .tent3_valid   (1'b0),
    .final3_dec    ('0),
    .final3_valid  (1'b0),
    .aclk          (aclk),
    .arst_n        (arst_n),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .ring_in_data  ('0),
    .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int failures = 0;
  int lane_checks [LANES];
  int ring_checks = 0;
  bit released = 1'b0;
  bit finished = 1'b0;

  task automatic fail(string what);
    if (failures < 10) begin
      $display("%t: %s", $realtime, what);
    end
    failures++;
  endtask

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
    for (int lane = 0; lane < LANES; lane++) begin
      lrst_n[lane] = 1'b0;
      #(ALONE_NS);
      lrst_n[lane] = 1'b1;
      repeat (AFTER_ALONE) @(posedge lclk[0]);
    end
    arst_n = 1'b0;
    #(ALONE_NS);
    arst_n = 1'b1;
    repeat (AFTER_ALONE) @(posedge lclk[0]);
    rrst_n = 1'b0;
    #(ALONE_NS);
    rrst_n = 1'b1;
    repeat (AFTER_ALONE) @(posedge lclk[0]);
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

  // ring outputs
  initial begin
    wait (released);
    repeat (SETTLE) @(posedge rclk);
    while (!finished) begin
      @(negedge rclk);
      ring_checks++;
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is X");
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
