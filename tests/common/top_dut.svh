// osorno_rce on the bench's clocks, resets and outputs, scan off

`include "ports.svh"

osorno_rce dut (
  `TOP_LANE_PORTS(0, lclk[0], lrst_n[0], out_sample[0], out_valid[0]),
  `TOP_LANE_PORTS(1, lclk[1], lrst_n[1], out_sample[1], out_valid[1]),
  `TOP_LANE_PORTS(2, lclk[2], lrst_n[2], out_sample[2], out_valid[2]),
  `TOP_LANE_PORTS(3, lclk[3], lrst_n[3], out_sample[3], out_valid[3]),
  .aclk          (aclk),
  .arst_n        (arst_n),
  `RING_SCAN_PORTS(rclk, rrst_n, ring_out_data, ring_out_valid, 1'b0, '0, scan_out)
);
