// Stop detector of one lane clock: divide by 16, sample in aclk, time out.
//
// A counter in the lane clock makes a wave that is high and low for 8 cycles.
// aclk samples it through a synchronizer and counts the cycles since its last
// edge, and the lane is alive while that count is below 8. An aclk reset
// leaves the detector running. While the lane is not alive, fill_clear is held
// through a reset synchronizer that the stopped state asserts at once and the
// running lane clock releases.

module lane_watch (
  input  logic lclk,
  input  logic lane_rst_n,
  input  logic aclk,
  input  logic lane_in_reset,
  output logic lane_alive,
  output logic fill_clear
);

  logic [3:0] divider;
  logic       wave_seen;
  logic       wave_last;
  logic       wave_edge;
  logic [3:0] quiet;
  logic       fill_run;

  // divide by 16
  // The divider takes the lane's reset asynchronously, so that it is known
  // even when the lane clock never runs after reset. Its flops have no scan
  // twin, like those of the reset synchronizers.
  always_ff @(posedge lclk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      divider <= '0;
    end else begin
      divider <= divider + 4'd1;
    end
  end

  // sample in aclk
  rce_sync #(.W(1)) u_wave_sync (
    .clk(aclk),
    .d  (divider[3]),
    .q  (wave_seen)
  );

  always_ff @(posedge aclk) begin
    wave_last <= wave_seen;
  end

  assign wave_edge = wave_seen ^ wave_last;

  // cycles since the last edge, saturating at 8
  // The count has no aclk reset, so a lane clock that stops around an aclk
  // reset is seen stopped as it would be without one. The lane's reset at
  // power-up gives it its first value. The divider rests during a lane reset,
  // so the count rests too, or fill_clear would still be held for the first
  // lane cycles after the reset.
  always_ff @(posedge aclk) begin
    if (lane_in_reset || wave_edge) begin
      quiet <= '0;
    end else if (!quiet[3]) begin
      quiet <= quiet + 4'd1;
    end
  end

  assign lane_alive = ~quiet[3];

  // fill clear into the lane clock
  rce_reset_sync u_fill_reset (
    .clk   (lclk),
    .arst_n(lane_alive),
    .rst_n (fill_run)
  );

  assign fill_clear = ~fill_run;

endmodule
