// Scan flush of the osorno_rce netlist with the lane netlist in each lane

module top_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real PERIOD = 10.0;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  osorno_rce dut (
    .lclk0         (shift_clock),
    .lrst0_n       (1'b0),
    .in0_sample    ('0),
    .in0_valid     (1'b0),
    .out0_sample   (),
    .out0_valid    (),
    .tent0_dec     ('0),
    .tent0_valid   (1'b0),
    .final0_dec    ('0),
    .final0_valid  (1'b0),
    .lclk1         (shift_clock),
    .lrst1_n       (1'b0),
    .in1_sample    ('0),
    .in1_valid     (1'b0),
    .out1_sample   (),
    .out1_valid    (),
    .tent1_dec     ('0),
    .tent1_valid   (1'b0),
    .final1_dec    ('0),
    .final1_valid  (1'b0),
    .lclk2         (shift_clock),
    .lrst2_n       (1'b0),
    .in2_sample    ('0),
    .in2_valid     (1'b0),
    .out2_sample   (),
    .out2_valid    (),
    .tent2_dec     ('0),
    .tent2_valid   (1'b0),
    .final2_dec    ('0),
    .final2_valid  (1'b0),
    .lclk3         (shift_clock),
    .lrst3_n       (1'b0),
    .in3_sample    ('0),
    .in3_valid     (1'b0),
    .out3_sample   (),
    .out3_valid    (),
    .tent3_dec     ('0),
    .tent3_valid   (1'b0),
    .final3_dec    ('0),
    .final3_valid  (1'b0),
    .aclk          (shift_clock),
    .arst_n        (1'b0),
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
