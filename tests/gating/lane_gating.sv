// Gating rule of the lane regions, bound into rce_lane
//
// Each region's enable is compared with the periods in which the specification
// lets it run, which are rebuilt here from the events it names: the lane's count
// cycles, coef_load, ring frames addressed to the lane, the handshake's request
// and acknowledge, the tap settings and the probe's state. A gate enable is a
// register, so a period given as "while" a condition holds also covers the cycle
// after the condition.

module lane_gating
  import rce_pkg::*;
#(
  parameter int PAIRS = (TAPS + 1) / 2
) (
  input logic                lclk,
  input logic                rclk,
  input logic                scan_en,
  input logic                lrst_n,
  input logic                rst_n,
  input logic                ring_rst_n,

  // gate enables
  input logic                sample_en,
  input logic                history_en,
  input logic [TAPS-1:0]     tap_en,
  input logic [PAIRS-1:0]    pair_en,
  input logic                sum_en,
  input logic                coef_en,
  input logic                coef_use_en,
  input logic                setup_en,
  input logic                config_en,
  input logic                error_en,
  input logic                capture_stage_en,
  input logic                capture_en,
  input logic                probe_en,
  input logic                ring_en,
  input logic                xfer_en,
  input logic                status_en,

  // events
  input logic                coef_load,
  input logic                request,
  input logic                request_sync,
  input logic                acknowledge_sync,
  input logic [RING_W-1:0]   ring_in_data,
  input logic                ring_in_valid,
  input logic                probe_start,
  input logic                probe_running,

  // tap settings, new and in use
  input logic [TAPS-1:0]     tap_enable,
  input logic                probe_borrow,
  input logic [2:0]          probe_tap,
  input logic [TAPS-1:0]     win_enabled,
  input logic [TAPS-1:0]     win_borrowed
);

  timeunit 1ns;
  timeprecision 1ps;

  // the bind lists the windows of four taps
  if (TAPS != 4) begin : g_taps_check
    $error("lane_gating: the bind connects 4 taps, TAPS is %0d", TAPS);
  end

  localparam int unsigned COUNT_LIMIT = 32'hffff_fff0;
  localparam int unsigned SETUP_CYCLES = 15;

  // count cycles since the lane's reset synchronizer released
  int unsigned count = 0;

  always @(posedge lclk) begin
    if ($sampled(rst_n) !== 1'b1) begin
      count <= 0;
    end else if (count < COUNT_LIMIT) begin
      count <= count + 1;
    end
  end

  // Registers of a region reset on the lane's delayed resets, so its enable
  // may be held on from the reset until count cycle 2.
  logic lane_reset;
  assign lane_reset = rst_n !== 1'b1 || count <= 2;

  // The reset asserts asynchronously, so the count cycle in which it lands
  // still counts: its enable was set before the reset came.
  bit rst_d1;
  logic counting;

  always @(posedge lclk) begin
    rst_d1 <= $sampled(rst_n) === 1'b1;
  end

  assign counting = rst_n === 1'b1 || rst_d1;

  // rclk cycles since the lane's ring reset synchronizer released
  int unsigned ring_count = 0;

  always @(posedge rclk) begin
    if ($sampled(ring_rst_n) !== 1'b1) begin
      ring_count <= 0;
    end else if (ring_count < COUNT_LIMIT) begin
      ring_count <= ring_count + 1;
    end
  end

  logic ring_reset;
  assign ring_reset = ring_rst_n !== 1'b1 || ring_count == 0;

  // lclk history
  bit lrst_d1;
  bit coef_load_d1;
  bit coef_en_d1;
  bit request_d1;
  bit request_d2;
  bit probe_active_d1;
  bit [TAPS-1:0] tap_active_d1;
  bit [TAPS-1:0] tap_active_d2;
  bit [TAPS-1:0] tap_en_d1;
  bit [PAIRS-1:0] pair_en_d1;
  logic probe_active;
  logic [TAPS-1:0] tap_active;

  assign probe_active = probe_start === 1'b1 || probe_running === 1'b1;

  for (genvar j = 0; j < TAPS; j++) begin : g_tap_active
    assign tap_active[j] = tap_enable[j] === 1'b1 || (probe_borrow === 1'b1 && probe_tap === 3'(j))
                        || win_enabled[j] === 1'b1 || win_borrowed[j] === 1'b1;
  end

  always @(posedge lclk) begin
    lrst_d1 <= $sampled(lrst_n) === 1'b1;
    coef_load_d1 <= $sampled(coef_load) === 1'b1;
    coef_en_d1 <= $sampled(coef_en) === 1'b1;
    request_d1 <= $sampled(request_sync) === 1'b1;
    request_d2 <= request_d1;
    probe_active_d1 <= $sampled(probe_active);
    tap_active_d1 <= $sampled(tap_active);
    tap_active_d2 <= tap_active_d1;
    tap_en_d1 <= $sampled(tap_en);
    pair_en_d1 <= $sampled(pair_en);
  end

  // ring frames addressed to this lane, decoded from the bytes it receives
  logic [1:0] position = '0;
  bit frame_write;
  bit frame_to_lane;
  logic write_to_lane;

  assign write_to_lane = ring_rst_n === 1'b1 && ring_in_valid === 1'b1 && position == 2'd3
                      && frame_write && frame_to_lane;

  always @(posedge rclk) begin
    if ($sampled(ring_rst_n) !== 1'b1 || $sampled(ring_in_valid) !== 1'b1) begin
      position <= '0;
    end else begin
      position <= position + 2'd1;
    end
    if ($sampled(ring_in_valid) === 1'b1 && position == 2'd0) begin
      frame_write <= $sampled(ring_in_data[7]) === 1'b1;
      frame_to_lane <= $sampled(ring_in_data[6:4]) == 3'd0 || $sampled(ring_in_data[3]) === 1'b1;
    end
  end

  // Written settings wait for the transfer copy from the cycle after the
  // register took them, which is two cycles after byte 3. After a ring reset
  // the defaults wait in the same way.
  bit write_d1;
  bit written = 1'b1;
  bit written_token;
  bit copied_in_round;
  bit request_ring_d1;
  bit acknowledge_d1;
  bit acknowledge_d2;

  always @(posedge rclk) begin
    write_d1 <= $sampled(write_to_lane);
    request_ring_d1 <= $sampled(request) === 1'b1;
    acknowledge_d1 <= $sampled(acknowledge_sync) === 1'b1;
    acknowledge_d2 <= acknowledge_d1;
    if ($sampled(ring_rst_n) !== 1'b1) begin
      written <= 1'b1;
    end else if ($sampled(xfer_en) === 1'b1) begin
      written <= write_d1;
      if (written) begin
        written_token <= !written_token;
      end
    end else if (write_d1) begin
      written <= 1'b1;
    end
    if ($sampled(ring_rst_n) !== 1'b1 || $sampled(rst_n) !== 1'b1
        || ($sampled(request) === 1'b1 && !request_ring_d1)) begin
      copied_in_round <= 1'b0;
    end else if ($sampled(xfer_en) === 1'b1) begin
      copied_in_round <= 1'b1;
    end
  end

  // Tap setup after a copy that changed a setting. A copy counts when it carries
  // a transfer copy of written settings, which is seen through the transfer
  // copy region's enable, or when it is the first copy after a reset of either
  // domain, since the lane's settings are then at their defaults. A ring write
  // of a register counts as a change even where it writes the same value.
  bit first_copy_due = 1'b1;
  bit token_at_copy;
  int unsigned since_change = COUNT_LIMIT;
  logic copy;

  assign copy = config_en === 1'b1 && rst_n === 1'b1 && count >= 1;

  always @(posedge lclk) begin
    if ($sampled(rst_n) !== 1'b1 || $sampled(ring_rst_n) !== 1'b1) begin
      first_copy_due <= 1'b1;
    end else if ($sampled(copy)) begin
      first_copy_due <= 1'b0;
    end
    if ($sampled(copy)) begin
      token_at_copy <= $sampled(written_token);
    end
    if ($sampled(copy) && (first_copy_due || $sampled(written_token) != token_at_copy)) begin
      since_change <= 1;
    end else if (since_change < COUNT_LIMIT) begin
      since_change <= since_change + 1;
    end
  end

  // The lane is out of reset once its synchronizer has released, and the
  // synchronizer's output is the enable of these two regions, so the period is
  // taken from the reset port instead: high in this cycle and the one before.
  gating_rule #(.REGION("lane.sample"), .PROPERTY("out_of_reset")) u_sample (
    .clk(lclk), .scan_en(scan_en), .enable(sample_en), .exempt(1'b0),
    .allowed(lrst_n === 1'b1 && lrst_d1)
  );

  gating_rule #(.REGION("lane.history"), .PROPERTY("out_of_reset")) u_history (
    .clk(lclk), .scan_en(scan_en), .enable(history_en), .exempt(1'b0),
    .allowed(lrst_n === 1'b1 && lrst_d1)
  );

  // taps
  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    gating_rule #(.REGION($sformatf("lane.tap%0d", j)), .PROPERTY("enabled_or_borrowed")) u_tap (
      .clk(lclk), .scan_en(scan_en), .enable(tap_en[j]), .exempt(lane_reset),
      .allowed(tap_active[j] || tap_active_d1[j] || tap_active_d2[j])
    );
  end

  // A tap or pair runs while its own enable is high, so the pairs and the sum
  // are judged by the enables of the regions they follow.
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    localparam int SECOND = (2 * k + 1 < TAPS) ? 2 * k + 1 : 2 * k;

    gating_rule #(.REGION($sformatf("lane.pair%0d", k)), .PROPERTY("tap_of_pair_runs")) u_pair (
      .clk(lclk), .scan_en(scan_en), .enable(pair_en[k]), .exempt(lane_reset),
      .allowed(tap_en[2*k] === 1'b1 || tap_en[SECOND] === 1'b1 || tap_en_d1[2*k] || tap_en_d1[SECOND])
    );
  end

  gating_rule #(.REGION("lane.term_sum"), .PROPERTY("any_pair_runs")) u_term_sum (
    .clk(lclk), .scan_en(scan_en), .enable(sum_en), .exempt(lane_reset),
    .allowed(pair_en !== '0 || pair_en_d1 != '0)
  );

  // coefficients
  gating_rule #(.REGION("lane.coef_load"), .PROPERTY("after_coef_load")) u_coef_load (
    .clk(lclk), .scan_en(scan_en), .enable(coef_en), .exempt(lane_reset),
    .allowed(coef_load_d1)
  );

  // observed through the enable of the coefficient load region
  gating_rule #(.REGION("lane.coef_in_use"), .PROPERTY("after_coef_load_region")) u_coef_in_use (
    .clk(lclk), .scan_en(scan_en), .enable(coef_use_en), .exempt(lane_reset),
    .allowed(coef_en_d1)
  );

  // tap setup and configuration copy
  gating_rule #(.REGION("lane.tap_setup"), .PROPERTY("sequence_after_change")) u_tap_setup (
    .clk(lclk), .scan_en(scan_en), .enable(setup_en), .exempt(lane_reset),
    .allowed(since_change >= 2 && since_change <= SETUP_CYCLES + 1)
  );

  gating_rule #(.REGION("lane.config_copy"), .PROPERTY("after_request_rise")) u_config_copy (
    .clk(lclk), .scan_en(scan_en), .enable(config_en), .exempt(lane_reset),
    .allowed(request_d1 && !request_d2)
  );

  // error, capture and probe
  gating_rule #(.REGION("lane.error"), .PROPERTY("count_5_to_9_or_probe")) u_error (
    .clk(lclk), .scan_en(scan_en), .enable(error_en), .exempt(1'b0),
    .allowed((counting && count % 64 >= 5 && count % 64 <= 9) || probe_active || probe_active_d1)
  );

  // capture 0 is taken from word 63, so no capture is staged in the first count
  gating_rule #(.REGION("lane.capture_stage"), .PROPERTY("count_2")) u_capture_stage (
    .clk(lclk), .scan_en(scan_en), .enable(capture_stage_en), .exempt(1'b0),
    .allowed(counting && count >= 64 && count % 64 == 2)
  );

  gating_rule #(.REGION("lane.held_capture"), .PROPERTY("count_10")) u_held_capture (
    .clk(lclk), .scan_en(scan_en), .enable(capture_en), .exempt(lane_reset),
    .allowed(counting && count >= 64 && count % 64 == 10)
  );

  gating_rule #(.REGION("lane.probe"), .PROPERTY("waits_or_measures")) u_probe (
    .clk(lclk), .scan_en(scan_en), .enable(probe_en), .exempt(lane_reset),
    .allowed(probe_active || probe_active_d1)
  );

  // ring side
  gating_rule #(.REGION("lane.ring_registers"), .PROPERTY("after_ring_write")) u_ring_registers (
    .clk(rclk), .scan_en(scan_en), .enable(ring_en), .exempt(ring_reset),
    .allowed(write_d1)
  );

  gating_rule #(.REGION("lane.transfer_copy"), .PROPERTY("follows_ring_write")) u_transfer_copy (
    .clk(rclk), .scan_en(scan_en), .enable(xfer_en), .exempt(1'b0),
    .allowed(written)
  );

  gating_rule #(.REGION("lane.transfer_copy"), .PROPERTY("once_per_round")) u_transfer_copy_round (
    .clk(rclk), .scan_en(scan_en), .enable(xfer_en), .exempt(1'b0),
    .allowed(!copied_in_round)
  );

  gating_rule #(.REGION("lane.status_copy"), .PROPERTY("after_acknowledge_rise")) u_status_copy (
    .clk(rclk), .scan_en(scan_en), .enable(status_en), .exempt(ring_reset),
    .allowed(acknowledge_d1 && !acknowledge_d2)
  );

endmodule
