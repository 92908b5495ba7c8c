// Capture and coefficient crossings between one lane clock and aclk.
//
// The lane holds each capture for 64 cycles and flips cap_toggle, and the aclk
// half copies the capture when it sees the synchronized toggle change. For the
// other direction the engine pulses coef_send, the aclk half flips a toggle
// and the engine copies the set into the lane's held set in the same cycle
// (coef_flip), and the lane half pulses coef_load when it sees the change.
// The lane half returns its copy of the toggle once the lane's load register
// has taken the set, two lane cycles after coef_load, and the held set does
// not change before the return, even if the lane clock stops in between.
// A send that comes before the lane half has taken the last toggle flips it
// again once the lane half has, so the lane always ends on the latest set.
// Each half is held in reset by both resets and keeps following the sender's
// toggle meanwhile, so it takes nothing that was sent before its reset ended.

module lane_bridge
  import rce_pkg::*;
(
  // lane side
  input  logic                   lclk,
  input  logic                   lane_rst_n,
  input  logic                   lrst_n,
  input  logic [CAP_W-1:0]       cap_data,
  input  logic                   cap_toggle,
  output logic [COEF_W*TAPS-1:0] coef_data,
  output logic [TAG_W-1:0]       coef_tag,
  output logic                   coef_load,

  // engine side
  input  logic                   aclk,
  input  logic                   capture_clk,
  input  logic                   aclk_rst_n,
  input  logic                   arst_n,
  output logic                   capture_enable,
  output logic                   cap_valid,
  output logic [CAP_W-1:0]       cap_copy,
  input  logic [COEF_W*TAPS-1:0] coef_set,
  input  logic [TAG_W-1:0]       coef_set_tag,
  input  logic                   coef_send,
  input  logic                   coef_unsent,
  output logic                   coef_flip,
  output logic                   coef_waiting,
  output logic                   lane_in_reset,
  output logic                   lane_clear,
  input  logic                   lane_alive
);

  logic lane_running;
  logic lane_running_last;
  logic aclk_ready;
  logic capture_seen;
  logic capture_late;
  logic capture_reference;
  logic coef_toggle;
  logic coef_taken;
  logic coef_pending;
  logic coef_resend;
  logic lane_alive_last;
  logic lane_started;

  logic aclk_running;
  logic lane_ready;
  logic lane_ready_delay;
  logic lane_ready_late;
  logic coef_seen;
  logic coef_late;
  logic coef_reference;
  logic coef_reference_load;
  logic coef_reference_done;

  // lane reset seen in aclk
  rce_sync #(.W(1)) u_lane_reset_sync (
    .clk(aclk),
    .d  (lrst_n),
    .q  (lane_running)
  );

  assign aclk_ready = aclk_rst_n & lane_running;
  assign lane_in_reset = ~lane_running;

  always_ff @(posedge aclk) begin
    lane_running_last <= lane_running;
    lane_clear <= aclk_rst_n & lane_running & ~lane_running_last;
  end

  // capture toggle into aclk
  rce_sync #(.W(1)) u_capture_sync (
    .clk(aclk),
    .d  (cap_toggle),
    .q  (capture_seen)
  );

  // The change is taken one stage after the synchronizer, so that a toggle
  // flipped by a lane reset always arrives after the reset itself, even when
  // the two synchronizers resolve on different edges.
  always_ff @(posedge aclk) begin
    capture_late <= capture_seen;
    capture_reference <= capture_late;
    capture_enable <= aclk_ready & (capture_late ^ capture_reference);
    cap_valid <= aclk_ready & capture_enable;
  end

  // capture copy
  always_ff @(posedge capture_clk) begin
    cap_copy <= cap_data;
  end

  // coefficient toggle
  // Either reset alone blocks sends but leaves the toggle as it is, so the
  // lane half never sees a change that a reset made, and a load under way
  // across an aclk reset still holds back the zero set. The toggle clears
  // only while both resets are asserted, as at power-up. A send while the last
  // toggle is still on its way is held back and flipped after it, because two
  // quick flips, or two while the lane clock stops, would cancel out, and
  // because the held set must stay as it is until the lane has loaded it. A
  // held-back send waits too while the engine has written a newer set into
  // the lane's bank but not yet sent it (coef_unsent), so the lane never takes
  // a set before it is sent; that send follows within three cycles.
  rce_sync #(.W(1)) u_taken_sync (
    .clk(aclk),
    .d  (coef_reference_done),
    .q  (coef_taken)
  );

  assign coef_pending = coef_toggle ^ coef_taken;
  assign coef_flip = aclk_rst_n & lane_running & ~coef_pending
                   & (coef_send | (coef_resend & ~coef_unsent));
  assign coef_waiting = coef_resend;

  // A lane clock that comes alive, after a stop or at its first start after
  // the power-up reset, gets its latest set sent again. Its lane half may have
  // taken the last flip as its reference without a load.
  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      lane_alive_last <= 1'b1;
    end else begin
      lane_alive_last <= lane_alive;
    end
  end

  assign lane_started = lane_alive & ~lane_alive_last;

  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      if (!lane_running) coef_toggle <= 1'b0;
      coef_resend <= 1'b0;
    end else if (!lane_running) begin
      coef_resend <= 1'b0;
    end else if (coef_pending) begin
      coef_resend <= coef_resend | coef_send | lane_started;
    end else if (coef_flip) begin
      coef_toggle <= ~coef_toggle;
      coef_resend <= 1'b0;
    end else if (lane_started) begin
      coef_resend <= 1'b1;
    end
  end

  // aclk reset seen in the lane clock
  rce_sync #(.W(1)) u_aclk_reset_sync (
    .clk(lclk),
    .d  (arst_n),
    .q  (aclk_running)
  );

  assign lane_ready = lane_rst_n & aclk_running;

  // Loads wait two more lane cycles after either reset, until the change
  // detector holds the synchronized toggle in both registers. A lane clock
  // that first runs after its reset has ended would otherwise compare
  // power-up values. The two registers flush through lane_ready, which the
  // lane's reset holds low on the first two edges.
  always_ff @(posedge lclk) begin
    lane_ready_delay <= lane_ready;
    lane_ready_late <= lane_ready_delay;
  end

  // coefficient toggle into the lane clock
  rce_sync #(.W(1)) u_coef_sync (
    .clk(lclk),
    .d  (coef_toggle),
    .q  (coef_seen)
  );

  // The lane registers coef_load into its gate enable and its load register
  // takes the set on the next edge, so the reference returns to aclk from the
  // register that changes on that same edge.
  always_ff @(posedge lclk) begin
    coef_late <= coef_seen;
    coef_reference <= coef_late;
    coef_load <= lane_ready & lane_ready_late & (coef_late ^ coef_reference);
    coef_reference_load <= coef_reference;
  end

  // The returned copy takes the lane's reset asynchronously, so that the aclk
  // half sees a known value from the power-up reset on, even from a lane clock
  // that is not running yet. A clear while the toggle is at 1 only holds sends
  // back until the running lane clock refills it. Like the stop detector's
  // divider, it has no scan twin.
  always_ff @(posedge lclk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      coef_reference_done <= 1'b0;
    end else begin
      coef_reference_done <= coef_reference_load;
    end
  end

  // set and tag held by the engine for the lane
  assign coef_data = coef_set;
  assign coef_tag = coef_set_tag;

endmodule
