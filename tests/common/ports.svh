// Port connections shared by the benches' instances of rce_lane and osorno_rce

`ifndef TESTS_PORTS_SVH
`define TESTS_PORTS_SVH

// one lane of osorno_rce, its inputs other than clock and reset tied off
`define TOP_LANE_PORTS(n, clock, reset_n, sample, valid) \
    .lclk``n          (clock), \
    .lrst``n``_n      (reset_n), \
    .in``n``_sample   ('0), \
    .in``n``_valid    (1'b0), \
    .out``n``_sample  (sample), \
    .out``n``_valid   (valid), \
    .tent``n``_dec    ('0), \
    .tent``n``_valid  (1'b0), \
    .final``n``_dec   ('0), \
    .final``n``_valid (1'b0)

// ring and scan ports of either level, the ring input tied off
`define RING_SCAN_PORTS(clock, reset_n, out_data, out_valid, enable, chain_in, chain_out) \
    .rclk          (clock), \
    .rrst_n        (reset_n), \
    .ring_in_data  ('0), \
    .ring_in_valid (1'b0), \
    .ring_out_data (out_data), \
    .ring_out_valid(out_valid), \
    .scan_en       (enable), \
    .scan_in       (chain_in), \
    .scan_out      (chain_out)

`endif
