// Four-state reset check of rce_lane, for the RTL and for the netlist

module lane_reset_tb;

  `include "clocks.svh"
  `include "ports.svh"

  localparam int SETTLE = 4;
  localparam int LANE_CYCLES = 700;
  localparam int AFTER_ALONE = 300;
  localparam real ALONE_NS = 20.0;

  // Capture 0 leaves at the end of lane cycle 63 + 11 after the lane reset
  // synchronizer releases, so cap_data and cap_toggle hold their reset value of
  // 0 until then. SETTLE covers the synchronizer.
  localparam int FIRST_CAPTURE = 63 + 11;

  logic lclk = 1'b0;
  logic rclk = 1'b0;
  logic lrst_n = 1'b0;
  logic rrst_n = 1'b0;

  logic [WORD_W-1:0]       out_sample;
  logic                    out_valid;
  logic [TAPS*ROW_W-1:0]   mem_offset;
  logic [CAP_W-1:0]        cap_data;
  logic                    cap_toggle;
  logic [RING_W-1:0]       ring_out_data;
  logic                    ring_out_valid;
  logic [LANE_CHAINS-1:0]  scan_out;

  always #(LCLK_PERIOD / 2) lclk = ~lclk;
  always #(RCLK_PERIOD / 2) rclk = ~rclk;

  // Unwritten SRAM rows read as X, so the read data stays X: the fill counter
  // must keep it out of every output.
  rce_lane dut (
    .lclk          (lclk),
    .lrst_n        (lrst_n),
    .in_sample     ('0),
    .in_valid      (1'b0),
    .out_sample    (out_sample),
    .out_valid     (out_valid),
    .tent_dec      ('0),
    .tent_valid    (1'b0),
    .mem_rdata     ('x),
    .mem_offset    (mem_offset),
    .cap_data      (cap_data),
    .cap_toggle    (cap_toggle),
    .coef_data     ('0),
    .coef_tag      ('0),
    .coef_load     (1'b0),
    .fill_clear    (1'b0),
    `RING_SCAN_PORTS(rclk, rrst_n, ring_out_data, ring_out_valid, 1'b0, '0, scan_out)
  );

  `include "reset_checks.svh"

  int lane_checks = 0;

  // both resets with the clocks running, then release
  initial begin
    #(LCLK_PERIOD / 4);
    if (!$isunknown(cap_toggle)) begin
      $error("cap_toggle is %b before any clock edge: the simulation does not start from X", cap_toggle);
    end
    #(RESET_NS - LCLK_PERIOD / 4);
    lrst_n = 1'b1;
    rrst_n = 1'b1;
    released = 1'b1;

    // then each reset alone, the other domain running on
    repeat (LANE_CYCLES) @(posedge lclk);
    reset_alone(lrst_n, lclk);
    reset_alone(rrst_n, lclk);
    finished = 1'b1;
  end

  // lane clock outputs, read between edges
  initial begin
    wait (released);
    repeat (SETTLE) @(posedge lclk);
    for (int cycle = SETTLE; !finished; cycle++) begin
      @(negedge lclk);
      lane_checks++;
      if ($isunknown(out_valid)) fail("out_valid is X");
      if ($isunknown(cap_toggle)) fail("cap_toggle is X");
      if ($isunknown(cap_data)) fail($sformatf("cap_data is %h", cap_data));
      if ($isunknown(mem_offset)) fail($sformatf("mem_offset is %h", mem_offset));
      if (cycle < FIRST_CAPTURE && (cap_toggle !== 1'b0 || cap_data !== '0)) begin
        fail($sformatf("capture %b/%h before the first capture, not its reset value 0", cap_toggle, cap_data));
      end
      // taps are disabled after the ring reset, and a tap that reads no SRAM drives offset 1
      for (int tap = 0; tap < TAPS; tap++) begin
        if (mem_offset[tap*ROW_W +: ROW_W] !== ROW_W'(1)) begin
          fail($sformatf("mem_offset of tap %0d is %h, not 1", tap, mem_offset[tap*ROW_W +: ROW_W]));
        end
      end
    end
  end

  initial begin
    wait (finished);
    @(posedge lclk);
    $display("data outputs at the end: out_sample %s, ring_out_data %s",
             $isunknown(out_sample) ? "has X" : "known", $isunknown(ring_out_data) ? "has X" : "known");
    if (failures == 0 && lane_checks > 0 && ring_checks > 0) begin
      $display("PASS rce_lane reset: no X on the control outputs in %0d lclk and %0d rclk cycles after the first release",
               lane_checks, ring_checks);
    end else begin
      $error("FAIL rce_lane reset: %0d failures in %0d lclk and %0d rclk cycles after the first release",
             failures, lane_checks, ring_checks);
    end
    $finish;
  end

endmodule
