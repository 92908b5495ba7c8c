// Regional clock gates of the lane and the registers that drive their enables
//
// Every gate enable pin is driven by a register of this module (or by the reset
// synchronizer output, for the regions that simply run while the lane is out of
// reset). A region whose registers take a synchronous reset gets its enable
// forced on while the reset is asserted, and those registers reset on the
// delayed reset (rst_d_n) so the edge just after release is still a reset edge.

module lane_clocks
  import rce_pkg::*;
#(
  parameter int PAIRS = (TAPS + 1) / 2
) (
  input  logic            lclk,
  input  logic            rclk,
  input  logic            scan_en,
  input  logic            rst_n,
  input  logic            ring_rst_n,

  // enable conditions
  input  logic [TAPS-1:0] tap_active,
  input  logic            cfg_changed,
  input  logic            coef_load,
  input  logic            probe_busy,
  input  logic            config_copy,
  input  logic            ring_write,
  input  logic            xfer_load,
  input  logic            status_copy,

  // delayed resets and counters
  output logic            rst_d_n,
  output logic            ring_rst_d_n,
  output logic            setup_load,
  output logic            setup_divide,
  output logic [DELAY_W-1:0] setup_divisor,
  output logic            setup_offset,
  output logic            setup_window,

  // enable registers seen as data
  output logic            config_en,
  output logic            xfer_en,

  // gated clocks
  output logic            sample_clk,
  output logic            history_clk,
  output logic [TAPS-1:0] tap_clk,
  output logic [PAIRS-1:0] pair_clk,
  output logic            sum_clk,
  output logic            coef_clk,
  output logic            coef_use_clk,
  output logic            setup_clk,
  output logic            config_clk,
  output logic            error_clk,
  output logic            capture_stage_clk,
  output logic            capture_clk,
  output logic            probe_clk,
  output logic            ring_clk,
  output logic            xfer_clk,
  output logic            status_clk
);

  localparam logic [3:0] SETUP_LAST = 4'd15;

  // reset tail
  logic rst_dd_n;
  logic reset_hold;

  always_ff @(posedge lclk) begin
    rst_d_n <= rst_n;
    rst_dd_n <= rst_d_n;
  end

  assign reset_hold = !rst_n || !rst_d_n || !rst_dd_n;

  always_ff @(posedge rclk) begin
    ring_rst_d_n <= ring_rst_n;
  end

  // cycle counter, 0 in the first cycle after release
  logic [5:0] cycle;
  logic       armed;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      cycle <= '0;
      armed <= 1'b0;
    end else begin
      cycle <= cycle + 6'd1;
      if (cycle == 6'd63) begin
        armed <= 1'b1;
      end
    end
  end

  // setup sequencer: load, eight divide steps, offset, window, settle
  logic [3:0] setup_phase;
  logic [3:0] setup_phase_next;

  always_comb begin
    if (cfg_changed) begin
      setup_phase_next = 4'd1;
    end else if (setup_phase == SETUP_LAST || setup_phase == 4'd0) begin
      setup_phase_next = 4'd0;
    end else begin
      setup_phase_next = setup_phase + 4'd1;
    end
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      setup_phase <= '0;
      setup_load <= 1'b0;
      setup_divide <= 1'b0;
      setup_divisor <= '0;
      setup_offset <= 1'b0;
      setup_window <= 1'b0;
    end else begin
      setup_phase <= setup_phase_next;
      setup_load <= setup_phase_next == 4'd1;
      setup_divide <= setup_phase_next >= 4'd2 && setup_phase_next <= 4'd9;
      setup_offset <= setup_phase_next == 4'd10;
      setup_window <= setup_phase_next == 4'd11;
      if (setup_phase_next == 4'd2) begin
        setup_divisor <= DELAY_W'(25 * 128);
      end else begin
        setup_divisor <= setup_divisor >> 1;
      end
    end
  end

  // lclk enable registers
  logic [TAPS-1:0] tap_active_d;
  logic [TAPS-1:0] tap_en;
  logic [PAIRS-1:0] pair_en;
  logic            sum_en;
  logic            coef_en;
  logic            coef_use_en;
  logic            setup_en;
  logic            error_en;
  logic            capture_stage_en;
  logic            capture_en;
  logic            probe_en;
  logic            capture_window;

  // Word 64 i + 63 is in the window register in cycle 2 of the count and its
  // error is registered at the end of cycle 9, so the error registers run from
  // cycle 5 and the two capture regions clock once in cycles 2 and 10.
  assign capture_window = cycle >= 6'd4 && cycle <= 6'd8;

  always_ff @(posedge lclk) begin
    tap_active_d <= tap_active;
    tap_en <= tap_active | tap_active_d | {TAPS{reset_hold}};
    for (int k = 0; k < PAIRS; k++) begin
      pair_en[k] <= tap_en[2*k] || (2*k + 1 < TAPS && tap_en[(2*k+1) % TAPS]) || reset_hold;
    end
    sum_en <= (|pair_en) || reset_hold;
    coef_en <= coef_load || !rst_n;
    coef_use_en <= (coef_en && rst_d_n) || !rst_n;
    setup_en <= setup_phase_next != 4'd0 || reset_hold;
    config_en <= config_copy || !rst_n;
    error_en <= capture_window || probe_busy;
    capture_stage_en <= armed && cycle == 6'd1;
    capture_en <= (armed && cycle == 6'd9) || !rst_n;
    probe_en <= probe_busy || !rst_n;

    // The error and capture staging registers take no reset, and their enables
    // would otherwise keep the value set in the cycle the reset lands in.
    if (!rst_n) begin
      error_en <= 1'b0;
      capture_stage_en <= 1'b0;
    end
  end

  // rclk enable registers
  logic ring_en;
  logic status_en;

  always_ff @(posedge rclk) begin
    ring_en <= ring_write || !ring_rst_n;
    xfer_en <= xfer_load;
    status_en <= status_copy || !ring_rst_n;
  end

  // lclk gates
  // The sample and history regions hold only data, so their gates take the
  // reset synchronizer output as enable and run whenever the lane is out of reset.
  rce_clock_gate u_cg_sample (
    .clk        (lclk),
    .enable     (rst_n),
    .test_enable(scan_en),
    .gclk       (sample_clk)
  );

  rce_clock_gate u_cg_history (
    .clk        (lclk),
    .enable     (rst_n),
    .test_enable(scan_en),
    .gclk       (history_clk)
  );

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    rce_clock_gate u_cg_tap (
      .clk        (lclk),
      .enable     (tap_en[j]),
      .test_enable(scan_en),
      .gclk       (tap_clk[j])
    );
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    rce_clock_gate u_cg_pair (
      .clk        (lclk),
      .enable     (pair_en[k]),
      .test_enable(scan_en),
      .gclk       (pair_clk[k])
    );
  end

  rce_clock_gate u_cg_sum (
    .clk        (lclk),
    .enable     (sum_en),
    .test_enable(scan_en),
    .gclk       (sum_clk)
  );

  rce_clock_gate u_cg_coef (
    .clk        (lclk),
    .enable     (coef_en),
    .test_enable(scan_en),
    .gclk       (coef_clk)
  );

  rce_clock_gate u_cg_coef_use (
    .clk        (lclk),
    .enable     (coef_use_en),
    .test_enable(scan_en),
    .gclk       (coef_use_clk)
  );

  rce_clock_gate u_cg_setup (
    .clk        (lclk),
    .enable     (setup_en),
    .test_enable(scan_en),
    .gclk       (setup_clk)
  );

  rce_clock_gate u_cg_config (
    .clk        (lclk),
    .enable     (config_en),
    .test_enable(scan_en),
    .gclk       (config_clk)
  );

  rce_clock_gate u_cg_error (
    .clk        (lclk),
    .enable     (error_en),
    .test_enable(scan_en),
    .gclk       (error_clk)
  );

  rce_clock_gate u_cg_capture_stage (
    .clk        (lclk),
    .enable     (capture_stage_en),
    .test_enable(scan_en),
    .gclk       (capture_stage_clk)
  );

  rce_clock_gate u_cg_capture (
    .clk        (lclk),
    .enable     (capture_en),
    .test_enable(scan_en),
    .gclk       (capture_clk)
  );

  rce_clock_gate u_cg_probe (
    .clk        (lclk),
    .enable     (probe_en),
    .test_enable(scan_en),
    .gclk       (probe_clk)
  );

  // rclk gates
  rce_clock_gate u_cg_ring (
    .clk        (rclk),
    .enable     (ring_en),
    .test_enable(scan_en),
    .gclk       (ring_clk)
  );

  rce_clock_gate u_cg_xfer (
    .clk        (rclk),
    .enable     (xfer_en),
    .test_enable(scan_en),
    .gclk       (xfer_clk)
  );

  rce_clock_gate u_cg_status (
    .clk        (rclk),
    .enable     (status_en),
    .test_enable(scan_en),
    .gclk       (status_clk)
  );

endmodule
