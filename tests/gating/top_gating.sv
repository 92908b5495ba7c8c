// Gating rule of the top regions, bound into osorno_rce
//
// The periods of each region are rebuilt from the events the specification
// names: the lane resets at the ports, the capture toggles seen in aclk, the
// settings handshake's request, and the engine's phase, pending work and update
// starts. An update's offsets count from the phase 0 that follows its start, and
// the stage and write-back offsets are those of the engine's schedule.

module top_gating
  import rce_pkg::*;
  import rls_pkg::*;
(
  input logic [LANES-1:0]              lclk,
  input logic                          aclk, rclk, scan_en,
  input logic [LANES-1:0]              lrst_n,

  // lane memories and capture copies
  input logic [LANES-1:0]              mem_enable, capture_enable, cap_toggle,

  // settings handshake
  input logic                          copy_enable, held_load, status_load,
  input logic                          request, request_seen, aclk_ready, rclk_ready,

  // engine
  input logic [PHASES-1:0]             phase,
  input logic [LANES-1:0]              start_lanes, pending, clear_request, lane_clear, cap_valid,
  input logic                          slot_enable, pipe_enable,
  input logic                          offset0_enable, offset1_enable, offset2_enable, offset8_enable, offset9_enable,
  input logic [LANES-1:0][GROUPS-1:0]  bank_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LAST_OFFSET = group_write(GROUPS - 1);
  localparam int HISTORY = LAST_OFFSET + 2;

  // The memory's enable is the lane's reset synchronizer output one register
  // later, so the period is taken from the reset port.
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    bit lrst_d1;
    bit lrst_d2;

    always @(posedge lclk[n]) begin
      lrst_d1 <= $sampled(lrst_n[n]) === 1'b1;
      lrst_d2 <= lrst_d1;
    end

    gating_rule #(.REGION($sformatf("top.lane_memory%0d", n)), .PROPERTY("out_of_reset")) u_memory (
      .clk(lclk[n]), .scan_en(scan_en), .enable(mem_enable[n]), .exempt(1'b0),
      .allowed(lrst_d1 && lrst_d2)
    );

    // Edge 1 of the update timing is the first aclk edge at or after the lane
    // clock edge that changes the toggle. The sampled toggle shows the change
    // one edge later when the two edges coincide, so the time of the change
    // tells the two cases apart. The copy is on edge 5, or on edge 6 when the
    // synchronizer resolves late.
    realtime toggle_time;
    realtime aclk_time;
    bit toggle_d1;
    bit [4:0] changed_between;
    bit [4:0] changed_on_edge;

    always @(cap_toggle[n]) begin
      toggle_time = $realtime;
    end

    always @(posedge aclk) begin
      toggle_d1 <= $sampled(cap_toggle[n]) === 1'b1;
      changed_between <= {changed_between[3:0],
                          (($sampled(cap_toggle[n]) === 1'b1) != toggle_d1) && toggle_time != aclk_time};
      changed_on_edge <= {changed_on_edge[3:0],
                          (($sampled(cap_toggle[n]) === 1'b1) != toggle_d1) && toggle_time == aclk_time};
      aclk_time = $realtime;
    end

    gating_rule #(.REGION($sformatf("top.capture_copy%0d", n)), .PROPERTY("edge_5_or_6")) u_capture_copy (
      .clk(aclk), .scan_en(scan_en), .enable(capture_enable[n]), .exempt(1'b0),
      .allowed(changed_between[3] || changed_between[4] || changed_on_edge[2] || changed_on_edge[3])
    );
  end

  // settings handshake rounds, from one request rise to the next
  bit request_d1;
  bit held_in_round;
  bit status_in_round;
  bit rclk_ready_d1;
  logic status_reset;

  assign status_reset = rclk_ready !== 1'b1 || !rclk_ready_d1;

  always @(posedge rclk) begin
    request_d1 <= $sampled(request) === 1'b1;
    rclk_ready_d1 <= $sampled(rclk_ready) === 1'b1;
    if ($sampled(rclk_ready) !== 1'b1 || ($sampled(request) === 1'b1 && !request_d1)) begin
      held_in_round <= 1'b0;
      status_in_round <= 1'b0;
    end else begin
      if ($sampled(held_load) === 1'b1) held_in_round <= 1'b1;
      if ($sampled(status_load) === 1'b1 && !$sampled(status_reset)) status_in_round <= 1'b1;
    end
  end

  gating_rule #(.REGION("top.held_settings"), .PROPERTY("once_per_round")) u_held_settings (
    .clk(rclk), .scan_en(scan_en), .enable(held_load), .exempt(1'b0),
    .allowed(!held_in_round)
  );

  gating_rule #(.REGION("top.status"), .PROPERTY("once_per_round")) u_status (
    .clk(rclk), .scan_en(scan_en), .enable(status_load), .exempt(status_reset),
    .allowed(!status_in_round)
  );

  bit request_seen_d1;
  bit copied_in_round;
  bit aclk_ready_d1;
  logic copy_reset;

  assign copy_reset = aclk_ready !== 1'b1 || !aclk_ready_d1;

  always @(posedge aclk) begin
    request_seen_d1 <= $sampled(request_seen) === 1'b1;
    aclk_ready_d1 <= $sampled(aclk_ready) === 1'b1;
    if ($sampled(aclk_ready) !== 1'b1 || ($sampled(request_seen) === 1'b1 && !request_seen_d1)) begin
      copied_in_round <= 1'b0;
    end else if ($sampled(copy_enable) === 1'b1 && !$sampled(copy_reset)) begin
      copied_in_round <= 1'b1;
    end
  end

  gating_rule #(.REGION("top.settings_copy"), .PROPERTY("once_per_round")) u_settings_copy (
    .clk(aclk), .scan_en(scan_en), .enable(copy_enable), .exempt(copy_reset),
    .allowed(!copied_in_round)
  );

  // update starts of each lane, bit i set for offset i
  bit [LANES-1:0][HISTORY-1:0] started;
  bit [HISTORY-1:0] started_any;
  bit waiting_d1;
  logic waiting;

  always_comb begin
    started_any = '0;
    for (int n = 0; n < LANES; n++) started_any |= started[n];
  end

  assign waiting = pending !== '0 || clear_request !== '0 || lane_clear !== '0 || cap_valid !== '0
                || started_any[2*PHASES-1:0] != '0;

  always @(posedge aclk) begin
    for (int n = 0; n < LANES; n++) begin
      started[n] <= {started[n][HISTORY-2:0], $sampled(start_lanes[n]) === 1'b1};
    end
    waiting_d1 <= $sampled(waiting);
  end

  gating_rule #(.REGION("top.engine_slot"), .PROPERTY("phase_5_with_work")) u_engine_slot (
    .clk(aclk), .scan_en(scan_en), .enable(slot_enable), .exempt(1'b0),
    .allowed(phase[5] === 1'b1 && (waiting || waiting_d1))
  );

  gating_rule #(.REGION("top.engine_pipeline"), .PROPERTY("start_to_last_write")) u_engine_pipeline (
    .clk(aclk), .scan_en(scan_en), .enable(pipe_enable), .exempt(1'b0),
    .allowed(started_any[LAST_OFFSET:0] != '0)
  );

  // stage registers of offsets 0, 1, 2, 8 and 9 in the engine's schedule
  gating_rule #(.REGION("top.engine_offset0"), .PROPERTY("offset_0")) u_engine_offset0 (
    .clk(aclk), .scan_en(scan_en), .enable(offset0_enable), .exempt(1'b0),
    .allowed(started_any[0])
  );

  gating_rule #(.REGION("top.engine_offset1"), .PROPERTY("offset_1")) u_engine_offset1 (
    .clk(aclk), .scan_en(scan_en), .enable(offset1_enable), .exempt(1'b0),
    .allowed(started_any[1])
  );

  gating_rule #(.REGION("top.engine_offset2"), .PROPERTY("offset_2")) u_engine_offset2 (
    .clk(aclk), .scan_en(scan_en), .enable(offset2_enable), .exempt(1'b0),
    .allowed(started_any[2])
  );

  gating_rule #(.REGION("top.engine_offset8"), .PROPERTY("offset_8")) u_engine_offset8 (
    .clk(aclk), .scan_en(scan_en), .enable(offset8_enable), .exempt(1'b0),
    .allowed(started_any[8])
  );

  gating_rule #(.REGION("top.engine_offset9"), .PROPERTY("offset_9")) u_engine_offset9 (
    .clk(aclk), .scan_en(scan_en), .enable(offset9_enable), .exempt(1'b0),
    .allowed(started_any[9])
  );

  for (genvar n = 0; n < LANES; n++) begin : g_bank
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      gating_rule #(.REGION($sformatf("top.bank%0d_group%0d", n, g)), .PROPERTY("write_offset"))
      u_bank (
        .clk(aclk), .scan_en(scan_en), .enable(bank_enable[n][g]), .exempt(1'b0),
        .allowed(started[n][group_write(g)])
      );
    end
  end

endmodule
