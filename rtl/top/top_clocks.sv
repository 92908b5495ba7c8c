// Regional clock gates of the top, one bank per clock

module top_clocks
  import rce_pkg::*;
(
  input  logic             scan_en,

  // lane clock banks
  input  logic [LANES-1:0] lclk,
  input  logic [LANES-1:0] mem_enable,
  output logic [LANES-1:0] mem_clk,

  // aclk bank
  input  logic             aclk,
  input  logic [LANES-1:0] capture_enable,
  output logic [LANES-1:0] capture_clk,
  input  logic             copy_enable,
  output logic             copy_clk,

  // rclk bank
  input  logic             rclk,
  input  logic             held_load,
  output logic             held_clk,
  input  logic             status_load,
  output logic             status_clk
);

  // lane clocks
  rce_clock_gate u_cg_mem0 (
    .clk        (lclk[0]),
    .enable     (mem_enable[0]),
    .test_enable(scan_en),
    .gclk       (mem_clk[0])
  );

  rce_clock_gate u_cg_mem1 (
    .clk        (lclk[1]),
    .enable     (mem_enable[1]),
    .test_enable(scan_en),
    .gclk       (mem_clk[1])
  );

  rce_clock_gate u_cg_mem2 (
    .clk        (lclk[2]),
    .enable     (mem_enable[2]),
    .test_enable(scan_en),
    .gclk       (mem_clk[2])
  );

  rce_clock_gate u_cg_mem3 (
    .clk        (lclk[3]),
    .enable     (mem_enable[3]),
    .test_enable(scan_en),
    .gclk       (mem_clk[3])
  );

  // aclk
  rce_clock_gate u_cg_capture0 (
    .clk        (aclk),
    .enable     (capture_enable[0]),
    .test_enable(scan_en),
    .gclk       (capture_clk[0])
  );

  rce_clock_gate u_cg_capture1 (
    .clk        (aclk),
    .enable     (capture_enable[1]),
    .test_enable(scan_en),
    .gclk       (capture_clk[1])
  );

  rce_clock_gate u_cg_capture2 (
    .clk        (aclk),
    .enable     (capture_enable[2]),
    .test_enable(scan_en),
    .gclk       (capture_clk[2])
  );

  rce_clock_gate u_cg_capture3 (
    .clk        (aclk),
    .enable     (capture_enable[3]),
    .test_enable(scan_en),
    .gclk       (capture_clk[3])
  );

  rce_clock_gate u_cg_ring_copy (
    .clk        (aclk),
    .enable     (copy_enable),
    .test_enable(scan_en),
    .gclk       (copy_clk)
  );

  // rclk
  rce_clock_gate u_cg_ring_held (
    .clk        (rclk),
    .enable     (held_load),
    .test_enable(scan_en),
    .gclk       (held_clk)
  );

  rce_clock_gate u_cg_ring_status (
    .clk        (rclk),
    .enable     (status_load),
    .test_enable(scan_en),
    .gclk       (status_clk)
  );

endmodule
