// Shift clock and scan signals of a flush testbench, included ahead of its dut

timeunit 1ns;
timeprecision 1ps;

`include "chains.svh"

localparam real PERIOD = 10.0;

logic shift_clock = 1'b0;
logic scan_en = 1'b1;
logic [CHAIN_COUNT-1:0] scan_in;
logic [CHAIN_COUNT-1:0] scan_out;

always #(PERIOD / 2) shift_clock = ~shift_clock;
