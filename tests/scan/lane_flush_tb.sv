// Scan flush of the rce_lane netlist

module lane_flush_tb;

  `include "shift.svh"
  `include "ports.svh"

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
    `RING_SCAN_PORTS(shift_clock, 1'b0, , , scan_en, scan_in, scan_out)
  );

  `include "flush.svh"

endmodule
