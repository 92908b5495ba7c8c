// Osorno-RCE top: four lane partitions, their SRAMs and crossings, the RLS
// engine and ring node 0.
//
// Each lane's final decisions go into its lane_mem, which feeds the lane's SRAM
// taps. Captures and coefficient sets cross between each lane clock and aclk in
// lane_bridge, lane_watch tells the engine which lane clocks run, and the ring
// enters at ring_top and passes the four lanes in order.

// Each raw reset also feeds the synchronizers that carry it into the other
// clocks, which is the intended use of both kinds of flop.
/* verilator lint_off SYNCASYNCNET */

module osorno_rce
  import rce_pkg::*;
(
  // lane 0
  input  logic                lclk0,
  input  logic                lrst0_n,
  input  logic [WORD_W-1:0]   in0_sample,
  input  logic                in0_valid,
  output logic [WORD_W-1:0]   out0_sample,
  output logic                out0_valid,
  input  logic [DEC_W-1:0]    tent0_dec,
  input  logic                tent0_valid,
  input  logic [DEC_W-1:0]    final0_dec,
  input  logic                final0_valid,

  // lane 1
  input  logic                lclk1,
  input  logic                lrst1_n,
  input  logic [WORD_W-1:0]   in1_sample,
  input  logic                in1_valid,
  output logic [WORD_W-1:0]   out1_sample,
  output logic                out1_valid,
  input  logic [DEC_W-1:0]    tent1_dec,
  input  logic                tent1_valid,
  input  logic [DEC_W-1:0]    final1_dec,
  input  logic                final1_valid,

  // lane 2
  input  logic                lclk2,
  input  logic                lrst2_n,
  input  logic [WORD_W-1:0]   in2_sample,
  input  logic                in2_valid,
  output logic [WORD_W-1:0]   out2_sample,
  output logic                out2_valid,
  input  logic [DEC_W-1:0]    tent2_dec,
  input  logic                tent2_valid,
  input  logic [DEC_W-1:0]    final2_dec,
  input  logic                final2_valid,

  // lane 3
  input  logic                lclk3,
  input  logic                lrst3_n,
  input  logic [WORD_W-1:0]   in3_sample,
  input  logic                in3_valid,
  output logic [WORD_W-1:0]   out3_sample,
  output logic                out3_valid,
  input  logic [DEC_W-1:0]    tent3_dec,
  input  logic                tent3_valid,
  input  logic [DEC_W-1:0]    final3_dec,
  input  logic                final3_valid,

  // engine and ring
  input  logic                aclk,
  input  logic                arst_n,
  input  logic                rclk,
  input  logic                rrst_n,
  input  logic [RING_W-1:0]   ring_in_data,
  input  logic                ring_in_valid,
  output logic [RING_W-1:0]   ring_out_data,
  output logic                ring_out_valid,

  // scan
  input  logic                scan_en,
  input  logic [CHAINS-1:0]   scan_in,
  output logic [CHAINS-1:0]   scan_out
);

  // clocks and resets
  logic [LANES-1:0]                   lclk;
  logic [LANES-1:0]                   lane_rst_n;
  logic                               aclk_rst_n;
  logic                               rclk_rst_n;

  // regional clocks and their enables
  logic [LANES-1:0]                   mem_clk;
  logic [LANES-1:0]                   mem_enable;
  logic [LANES-1:0]                   capture_clk;
  logic [LANES-1:0]                   capture_enable;
  logic                               copy_clk;
  logic                               copy_enable;
  logic                               held_clk;
  logic                               held_load;
  logic                               status_clk;
  logic                               status_load;

  // lane to top
  logic [LANES-1:0][ROW_W*TAPS-1:0]   mem_offset;
  logic [LANES-1:0][MEM_W*TAPS-1:0]   mem_rdata;
  logic [LANES-1:0][CAP_W-1:0]        cap_data;
  logic [LANES-1:0]                   cap_toggle;
  logic [LANES-1:0][COEF_W*TAPS-1:0]  coef_data;
  logic [LANES-1:0][TAG_W-1:0]        coef_tag;
  logic [LANES-1:0]                   coef_load;
  logic [LANES-1:0]                   fill_clear;

  // engine
  logic [LANES-1:0]                   cap_valid;
  logic [LANES-1:0][CAP_W-1:0]        cap_copy;
  logic [LANES-1:0]                   lane_alive;
  logic [LANES-1:0]                   lane_in_reset;
  logic [LANES-1:0]                   lane_enable;
  logic [LANES-1:0]                   reset_clear;
  logic [LANES-1:0]                   ring_clear;
  logic [LANES-1:0]                   lane_clear;
  logic [3:0]                         rls_k;
  logic [2:0]                         rls_p;
  logic [LANES-1:0]                   coef_send;
  logic [LANES-1:0]                   coef_unsent;
  logic [LANES-1:0]                   coef_flip;
  logic [LANES-1:0]                   coef_waiting;
  logic [LANES-1:0][COEF_W*TAPS-1:0]  coef_set;
  logic [LANES-1:0][TAG_W-1:0]        coef_set_tag;
  logic [LANES-1:0][15:0]             update_count;
  logic [LANES-1:0][15:0]             drop_count;

  // ring links, node N to node N + 1
  logic [LANES:0][RING_W-1:0]         ring_data;
  logic [LANES:0]                     ring_valid;

  // top chains stay open until they are stitched
  logic                               unused_scan;

  assign lclk[0] = lclk0;
  assign lclk[1] = lclk1;
  assign lclk[2] = lclk2;
  assign lclk[3] = lclk3;

  // reset synchronizers
  rce_reset_sync u_lane0_reset (
    .clk   (lclk0),
    .arst_n(lrst0_n),
    .rst_n (lane_rst_n[0])
  );

  rce_reset_sync u_lane1_reset (
    .clk   (lclk1),
    .arst_n(lrst1_n),
    .rst_n (lane_rst_n[1])
  );

  rce_reset_sync u_lane2_reset (
    .clk   (lclk2),
    .arst_n(lrst2_n),
    .rst_n (lane_rst_n[2])
  );

  rce_reset_sync u_lane3_reset (
    .clk   (lclk3),
    .arst_n(lrst3_n),
    .rst_n (lane_rst_n[3])
  );

  rce_reset_sync u_aclk_reset (
    .clk   (aclk),
    .arst_n(arst_n),
    .rst_n (aclk_rst_n)
  );

  rce_reset_sync u_rclk_reset (
    .clk   (rclk),
    .arst_n(rrst_n),
    .rst_n (rclk_rst_n)
  );

  // regional gates
  top_clocks u_clocks (
    .scan_en       (scan_en),
    .lclk          (lclk),
    .mem_enable    (mem_enable),
    .mem_clk       (mem_clk),
    .aclk          (aclk),
    .capture_enable(capture_enable),
    .capture_clk   (capture_clk),
    .copy_enable   (copy_enable),
    .copy_clk      (copy_clk),
    .rclk          (rclk),
    .held_load     (held_load),
    .held_clk      (held_clk),
    .status_load   (status_load),
    .status_clk    (status_clk)
  );

  // lane 0
  rce_lane u_lane0 (
    .lclk          (lclk0),
    .lrst_n        (lrst0_n),
    .in_sample     (in0_sample),
    .in_valid      (in0_valid),
    .out_sample    (out0_sample),
    .out_valid     (out0_valid),
    .tent_dec      (tent0_dec),
    .tent_valid    (tent0_valid),
    .mem_rdata     (mem_rdata[0]),
    .mem_offset    (mem_offset[0]),
    .cap_data      (cap_data[0]),
    .cap_toggle    (cap_toggle[0]),
    .coef_data     (coef_data[0]),
    .coef_tag      (coef_tag[0]),
    .coef_load     (coef_load[0]),
    .fill_clear    (fill_clear[0]),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .ring_in_data  (ring_data[0]),
    .ring_in_valid (ring_valid[0]),
    .ring_out_data (ring_data[1]),
    .ring_out_valid(ring_valid[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS +: LANE_CHAINS])
  );

  lane_mem u_mem0 (
    .lclk       (lclk0),
    .mem_clk    (mem_clk[0]),
    .rst_n      (lane_rst_n[0]),
    .mem_enable (mem_enable[0]),
    .final_dec  (final0_dec),
    .final_valid(final0_valid),
    .mem_offset (mem_offset[0]),
    .mem_rdata  (mem_rdata[0])
  );

  lane_bridge u_bridge0 (
    .lclk          (lclk0),
    .lane_rst_n    (lane_rst_n[0]),
    .lrst_n        (lrst0_n),
    .cap_data      (cap_data[0]),
    .cap_toggle    (cap_toggle[0]),
    .coef_data     (coef_data[0]),
    .coef_tag      (coef_tag[0]),
    .coef_load     (coef_load[0]),
    .aclk          (aclk),
    .capture_clk   (capture_clk[0]),
    .aclk_rst_n    (aclk_rst_n),
    .arst_n        (arst_n),
    .capture_enable(capture_enable[0]),
    .cap_valid     (cap_valid[0]),
    .cap_copy      (cap_copy[0]),
    .coef_set      (coef_set[0]),
    .coef_set_tag  (coef_set_tag[0]),
    .coef_send     (coef_send[0]),
    .coef_unsent   (coef_unsent[0]),
    .coef_flip     (coef_flip[0]),
    .coef_waiting  (coef_waiting[0]),
    .lane_in_reset (lane_in_reset[0]),
    .lane_clear    (reset_clear[0]),
    .lane_alive    (lane_alive[0])
  );

  lane_watch u_watch0 (
    .lclk         (lclk0),
    .lane_rst_n   (lane_rst_n[0]),
    .aclk         (aclk),
    .lane_in_reset(lane_in_reset[0]),
    .lane_alive   (lane_alive[0]),
    .fill_clear   (fill_clear[0])
  );

  // lane 1
  rce_lane u_lane1 (
    .lclk          (lclk1),
    .lrst_n        (lrst1_n),
    .in_sample     (in1_sample),
    .in_valid      (in1_valid),
    .out_sample    (out1_sample),
    .out_valid     (out1_valid),
    .tent_dec      (tent1_dec),
    .tent_valid    (tent1_valid),
    .mem_rdata     (mem_rdata[1]),
    .mem_offset    (mem_offset[1]),
    .cap_data      (cap_data[1]),
    .cap_toggle    (cap_toggle[1]),
    .coef_data     (coef_data[1]),
    .coef_tag      (coef_tag[1]),
    .coef_load     (coef_load[1]),
    .fill_clear    (fill_clear[1]),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .ring_in_data  (ring_data[1]),
    .ring_in_valid (ring_valid[1]),
    .ring_out_data (ring_data[2]),
    .ring_out_valid(ring_valid[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS + 1 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 1 * LANE_CHAINS +: LANE_CHAINS])
  );

  lane_mem u_mem1 (
    .lclk       (lclk1),
    .mem_clk    (mem_clk[1]),
    .rst_n      (lane_rst_n[1]),
    .mem_enable (mem_enable[1]),
    .final_dec  (final1_dec),
    .final_valid(final1_valid),
    .mem_offset (mem_offset[1]),
    .mem_rdata  (mem_rdata[1])
  );

  lane_bridge u_bridge1 (
    .lclk          (lclk1),
    .lane_rst_n    (lane_rst_n[1]),
    .lrst_n        (lrst1_n),
    .cap_data      (cap_data[1]),
    .cap_toggle    (cap_toggle[1]),
    .coef_data     (coef_data[1]),
    .coef_tag      (coef_tag[1]),
    .coef_load     (coef_load[1]),
    .aclk          (aclk),
    .capture_clk   (capture_clk[1]),
    .aclk_rst_n    (aclk_rst_n),
    .arst_n        (arst_n),
    .capture_enable(capture_enable[1]),
    .cap_valid     (cap_valid[1]),
    .cap_copy      (cap_copy[1]),
    .coef_set      (coef_set[1]),
    .coef_set_tag  (coef_set_tag[1]),
    .coef_send     (coef_send[1]),
    .coef_unsent   (coef_unsent[1]),
    .coef_flip     (coef_flip[1]),
    .coef_waiting  (coef_waiting[1]),
    .lane_in_reset (lane_in_reset[1]),
    .lane_clear    (reset_clear[1]),
    .lane_alive    (lane_alive[1])
  );

  lane_watch u_watch1 (
    .lclk         (lclk1),
    .lane_rst_n   (lane_rst_n[1]),
    .aclk         (aclk),
    .lane_in_reset(lane_in_reset[1]),
    .lane_alive   (lane_alive[1]),
    .fill_clear   (fill_clear[1])
  );

  // lane 2
  rce_lane u_lane2 (
    .lclk          (lclk2),
    .lrst_n        (lrst2_n),
    .in_sample     (in2_sample),
    .in_valid      (in2_valid),
    .out_sample    (out2_sample),
    .out_valid     (out2_valid),
    .tent_dec      (tent2_dec),
    .tent_valid    (tent2_valid),
    .mem_rdata     (mem_rdata[2]),
    .mem_offset    (mem_offset[2]),
    .cap_data      (cap_data[2]),
    .cap_toggle    (cap_toggle[2]),
    .coef_data     (coef_data[2]),
    .coef_tag      (coef_tag[2]),
    .coef_load     (coef_load[2]),
    .fill_clear    (fill_clear[2]),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .ring_in_data  (ring_data[2]),
    .ring_in_valid (ring_valid[2]),
    .ring_out_data (ring_data[3]),
    .ring_out_valid(ring_valid[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS + 2 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 2 * LANE_CHAINS +: LANE_CHAINS])
  );

  lane_mem u_mem2 (
    .lclk       (lclk2),
    .mem_clk    (mem_clk[2]),
    .rst_n      (lane_rst_n[2]),
    .mem_enable (mem_enable[2]),
    .final_dec  (final2_dec),
    .final_valid(final2_valid),
    .mem_offset (mem_offset[2]),
    .mem_rdata  (mem_rdata[2])
  );

  lane_bridge u_bridge2 (
    .lclk          (lclk2),
    .lane_rst_n    (lane_rst_n[2]),
    .lrst_n        (lrst2_n),
    .cap_data      (cap_data[2]),
    .cap_toggle    (cap_toggle[2]),
    .coef_data     (coef_data[2]),
    .coef_tag      (coef_tag[2]),
    .coef_load     (coef_load[2]),
    .aclk          (aclk),
    .capture_clk   (capture_clk[2]),
    .aclk_rst_n    (aclk_rst_n),
    .arst_n        (arst_n),
    .capture_enable(capture_enable[2]),
    .cap_valid     (cap_valid[2]),
    .cap_copy      (cap_copy[2]),
    .coef_set      (coef_set[2]),
    .coef_set_tag  (coef_set_tag[2]),
    .coef_send     (coef_send[2]),
    .coef_unsent   (coef_unsent[2]),
    .coef_flip     (coef_flip[2]),
    .coef_waiting  (coef_waiting[2]),
    .lane_in_reset (lane_in_reset[2]),
    .lane_clear    (reset_clear[2]),
    .lane_alive    (lane_alive[2])
  );

  lane_watch u_watch2 (
    .lclk         (lclk2),
    .lane_rst_n   (lane_rst_n[2]),
    .aclk         (aclk),
    .lane_in_reset(lane_in_reset[2]),
    .lane_alive   (lane_alive[2]),
    .fill_clear   (fill_clear[2])
  );

  // lane 3
  rce_lane u_lane3 (
    .lclk          (lclk3),
    .lrst_n        (lrst3_n),
    .in_sample     (in3_sample),
    .in_valid      (in3_valid),
    .out_sample    (out3_sample),
    .out_valid     (out3_valid),
    .tent_dec      (tent3_dec),
    .tent_valid    (tent3_valid),
    .mem_rdata     (mem_rdata[3]),
    .mem_offset    (mem_offset[3]),
    .cap_data      (cap_data[3]),
    .cap_toggle    (cap_toggle[3]),
    .coef_data     (coef_data[3]),
    .coef_tag      (coef_tag[3]),
    .coef_load     (coef_load[3]),
    .fill_clear    (fill_clear[3]),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .ring_in_data  (ring_data[3]),
    .ring_in_valid (ring_valid[3]),
    .ring_out_data (ring_data[4]),
    .ring_out_valid(ring_valid[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_CHAINS + 3 * LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 3 * LANE_CHAINS +: LANE_CHAINS])
  );

  lane_mem u_mem3 (
    .lclk       (lclk3),
    .mem_clk    (mem_clk[3]),
    .rst_n      (lane_rst_n[3]),
    .mem_enable (mem_enable[3]),
    .final_dec  (final3_dec),
    .final_valid(final3_valid),
    .mem_offset (mem_offset[3]),
    .mem_rdata  (mem_rdata[3])
  );

  lane_bridge u_bridge3 (
    .lclk          (lclk3),
    .lane_rst_n    (lane_rst_n[3]),
    .lrst_n        (lrst3_n),
    .cap_data      (cap_data[3]),
    .cap_toggle    (cap_toggle[3]),
    .coef_data     (coef_data[3]),
    .coef_tag      (coef_tag[3]),
    .coef_load     (coef_load[3]),
    .aclk          (aclk),
    .capture_clk   (capture_clk[3]),
    .aclk_rst_n    (aclk_rst_n),
    .arst_n        (arst_n),
    .capture_enable(capture_enable[3]),
    .cap_valid     (cap_valid[3]),
    .cap_copy      (cap_copy[3]),
    .coef_set      (coef_set[3]),
    .coef_set_tag  (coef_set_tag[3]),
    .coef_send     (coef_send[3]),
    .coef_unsent   (coef_unsent[3]),
    .coef_flip     (coef_flip[3]),
    .coef_waiting  (coef_waiting[3]),
    .lane_in_reset (lane_in_reset[3]),
    .lane_clear    (reset_clear[3]),
    .lane_alive    (lane_alive[3])
  );

  lane_watch u_watch3 (
    .lclk         (lclk3),
    .lane_rst_n   (lane_rst_n[3]),
    .aclk         (aclk),
    .lane_in_reset(lane_in_reset[3]),
    .lane_alive   (lane_alive[3]),
    .fill_clear   (fill_clear[3])
  );

  // register ring
  ring_top u_ring (
    .rclk          (rclk),
    .rclk_rst_n    (rclk_rst_n),
    .rrst_n        (rrst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_data[0]),
    .ring_out_valid(ring_valid[0]),
    .held_clk      (held_clk),
    .held_load     (held_load),
    .status_clk    (status_clk),
    .status_load   (status_load),
    .aclk          (aclk),
    .aclk_rst_n    (aclk_rst_n),
    .arst_n        (arst_n),
    .copy_clk      (copy_clk),
    .copy_enable   (copy_enable),
    .rls_k         (rls_k),
    .rls_p         (rls_p),
    .lane_enable   (lane_enable),
    .lane_clear    (ring_clear),
    .lane_alive    (lane_alive),
    .lane_in_reset (lane_in_reset),
    .update_count  (update_count),
    .drop_count    (drop_count)
  );

  assign ring_out_data = ring_data[LANES];
  assign ring_out_valid = ring_valid[LANES];

  // RLS engine
  assign lane_clear = reset_clear | ring_clear;

  rls_engine u_engine (
    .clk          (aclk),
    .rst_n        (aclk_rst_n),
    .scan_en      (scan_en),
    .cap_valid    (cap_valid),
    .cap_data     (cap_copy),
    .lane_alive   (lane_alive),
    .lane_in_reset(lane_in_reset),
    .lane_enable  (lane_enable),
    .lane_clear   (lane_clear),
    .lane_release (reset_clear),
    .k            (rls_k),
    .p_shift      (rls_p),
    .coef_send    (coef_send),
    .coef_unsent  (coef_unsent),
    .coef_flip    (coef_flip),
    .coef_waiting (coef_waiting),
    .coef_set     (coef_set),
    .coef_tag     (coef_set_tag),
    .update_count (update_count),
    .drop_count   (drop_count)
  );

  // top scan chains
  assign scan_out[TOP_CHAINS-1:0] = '0;
  assign unused_scan = ^scan_in[TOP_CHAINS-1:0];

endmodule
