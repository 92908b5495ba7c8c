// Scan flush of the osorno_rce netlist with the lane netlist in each lane

module top_flush_tb;

  `include "shift.svh"
  `include "ports.svh"

  osorno_rce dut (
    `TOP_LANE_PORTS(0, shift_clock, 1'b0, , ),
    `TOP_LANE_PORTS(1, shift_clock, 1'b0, , ),
    `TOP_LANE_PORTS(2, shift_clock, 1'b0, , ),
    `TOP_LANE_PORTS(3, shift_clock, 1'b0, , ),
    .aclk          (shift_clock),
    .arst_n        (1'b0),
    `RING_SCAN_PORTS(shift_clock, 1'b0, , , scan_en, scan_in, scan_out)
  );

  `include "flush.svh"

endmodule
