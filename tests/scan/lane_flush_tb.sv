// Scan flush of the rce_lane netlist

module lane_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real PERIOD = 10.0;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  rce_lane dut (
    .lclk          (shift_clock),
    .lrst_n        (1'b0),
    .in_sample     ('0),
    .in_valid      (1'b0),
    .out_sample    (),
    .out_valid     (),
    .tent_dec      ('0),
    .tent_valid    (1'b0),
    .mem_rdata     ('0),
    .mem_offset    (),
    .cap_data      (),
    .cap_toggle    (),
    .coef_data     ('0),
    .coef_tag      ('0),
    .coef_load     (1'b0),
    .fill_clear    (1'b0),
    .rclk          (shift_clock),
    .rrst_n        (1'b0),
    .ring_in_data  ('0),
    .ring_in_valid (1'b0),
    .ring_out_data (),
    .ring_out_valid(),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "flush.svh"

endmodule
