// Lane partition: corrects 25 samples per cycle with TAPS sparse reflection taps

module rce_lane
  import rce_pkg::*;
(
  input  logic                     lclk,
  input  logic                     lrst_n,
  input  logic [WORD_W-1:0]        in_sample,
  input  logic                     in_valid,
  output logic [WORD_W-1:0]        out_sample,
  output logic                     out_valid,
  input  logic [DEC_W-1:0]         tent_dec,
  input  logic                     tent_valid,
  input  logic [TAPS*MEM_W-1:0]    mem_rdata,
  output logic [TAPS*ROW_W-1:0]    mem_offset,
  output logic [CAP_W-1:0]         cap_data,
  output logic                     cap_toggle,
  input  logic [TAPS*COEF_W-1:0]   coef_data,
  input  logic [TAG_W-1:0]         coef_tag,
  input  logic                     coef_load,
  input  logic                     fill_clear,
  input  logic                     rclk,
  input  logic                     rrst_n,
  input  logic [RING_W-1:0]        ring_in_data,
  input  logic                     ring_in_valid,
  output logic [RING_W-1:0]        ring_out_data,
  output logic                     ring_out_valid,
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANE_CHAINS-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [LANE_CHAINS-1:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst_n;
  logic rst_d_n;
  logic ring_rst_n;
  logic ring_rst_d_n;

  rce_reset_sync u_lane_reset_sync (
    .clk   (lclk),
    .arst_n(lrst_n),
    .rst_n (rst_n)
  );

  rce_reset_sync u_ring_reset_sync (
    .clk   (rclk),
    .arst_n(rrst_n),
    .rst_n (ring_rst_n)
  );

  // clock gates
  logic [TAPS-1:0] tap_active;
  logic            cfg_changed;
  logic            probe_busy;
  logic            config_copy;
  logic            ring_write;
  logic            xfer_load;
  logic            status_copy;
  logic            setup_load;
  logic            setup_divide;
  logic [DELAY_W-1:0] setup_divisor;
  logic            setup_offset;
  logic            setup_window;
  logic            config_en;
  logic            xfer_en;
  logic            sample_clk;
  logic            history_clk;
  logic [TAPS-1:0] tap_clk;
  logic [(TAPS+1)/2-1:0] pair_clk;
  logic            sum_clk;
  logic            coef_clk;
  logic            coef_use_clk;
  logic            setup_clk;
  logic            config_clk;
  logic            error_clk;
  logic            capture_stage_clk;
  logic            capture_clk;
  logic            probe_clk;
  logic            ring_clk;
  logic            xfer_clk;
  logic            status_clk;

  lane_clocks u_clocks (
    .lclk             (lclk),
    .rclk             (rclk),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .tap_active       (tap_active),
    .cfg_changed      (cfg_changed),
    .coef_load        (coef_load),
    .probe_busy       (probe_busy),
    .config_copy      (config_copy),
    .ring_write       (ring_write),
    .xfer_load        (xfer_load),
    .status_copy      (status_copy),
    .rst_d_n          (rst_d_n),
    .ring_rst_d_n     (ring_rst_d_n),
    .setup_load       (setup_load),
    .setup_divide     (setup_divide),
    .setup_divisor    (setup_divisor),
    .setup_offset     (setup_offset),
    .setup_window     (setup_window),
    .config_en        (config_en),
    .xfer_en          (xfer_en),
    .sample_clk       (sample_clk),
    .history_clk      (history_clk),
    .tap_clk          (tap_clk),
    .pair_clk         (pair_clk),
    .sum_clk          (sum_clk),
    .coef_clk         (coef_clk),
    .coef_use_clk     (coef_use_clk),
    .setup_clk        (setup_clk),
    .config_clk       (config_clk),
    .error_clk        (error_clk),
    .capture_stage_clk(capture_stage_clk),
    .capture_clk      (capture_clk),
    .probe_clk        (probe_clk),
    .ring_clk         (ring_clk),
    .xfer_clk         (xfer_clk),
    .status_clk       (status_clk)
  );

  // west port and sample delay
  logic [WORD_W-1:0] sample_delayed;
  logic              valid_port;
  logic              fill_clear_port;
  logic              valid_delayed;

  lane_input u_input (
    .lclk           (lclk),
    .sample_clk     (sample_clk),
    .rst_n          (rst_n),
    .in_sample      (in_sample),
    .in_valid       (in_valid),
    .fill_clear     (fill_clear),
    .sample_delayed (sample_delayed),
    .valid_port     (valid_port),
    .fill_clear_port(fill_clear_port),
    .valid_delayed  (valid_delayed)
  );

  // fill counter
  logic [FILL_W-1:0] fill;
  logic              fill_full;

  lane_fill u_fill (
    .lclk           (lclk),
    .rst_n          (rst_n),
    .valid_port     (valid_port),
    .fill_clear_port(fill_clear_port),
    .fill           (fill),
    .fill_full_d    (fill_full)
  );

  // tentative history
  logic [(HIST_WORDS-2)*MEM_W-1:0] history;

  tent_history u_history (
    .history_clk(history_clk),
    .tent_dec   (tent_dec),
    .tent_valid (tent_valid),
    .history    (history)
  );

  // configuration
  logic [1:0]              mt;
  logic [3:0]              mf;
  logic [6:0]              level;
  logic [TAPS-1:0]         tap_enable;
  logic [TAPS*DELAY_W-1:0] tap_delay;
  logic                    probe_borrow;
  logic [2:0]              probe_tap;
  logic [3:0]              probe_length;
  logic [DELAY_W-1:0]      probe_delay;
  logic                    probe_start;

  // coefficients
  logic [TAPS*PROD_W-1:0] coef_minus3;
  logic [TAPS*PROD_W-1:0] coef_minus1;
  logic [TAPS*PROD_W-1:0] coef_plus1;
  logic [TAPS*PROD_W-1:0] coef_plus3;
  logic [TAG_W-1:0]       tag;
  logic [TAPS*COEF_W-1:0] coef_in_use;

  lane_coef u_coef (
    .coef_clk    (coef_clk),
    .coef_use_clk(coef_use_clk),
    .rst_n       (rst_d_n),
    .coef_data   (coef_data),
    .coef_tag    (coef_tag),
    .coef_minus3 (coef_minus3),
    .coef_minus1 (coef_minus1),
    .coef_plus1  (coef_plus1),
    .coef_plus3  (coef_plus3),
    .tag         (tag)
  );

  // taps
  logic [TAPS*DEC_W-1:0]       win_dec;
  logic [TAPS*SYMS-1:0]        win_term_usable;
  logic [TAPS-1:0]             win_newer_usable;
  logic [TAPS-1:0]             win_older_usable;
  logic [TAPS*5-1:0]           win_split;
  logic [TAPS-1:0]             win_probe_ok;
  logic [TAPS-1:0]             win_parked;
  logic [TAPS*SYMS*PROD_W-1:0] product;

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    logic                  enabled;
    logic                  borrowed;
    logic                  from_history;
    logic                  from_sram;
    logic [HIST_WORDS-2:0] select;
    logic [4:0]            shift;
    logic [4:0]            symbol;
    logic [7:0]            words;
    logic [7:0]            words_plus;
    logic                  settling;

    assign coef_in_use[j*COEF_W +: COEF_W] = coef_plus1[j*PROD_W +: COEF_W];

    tap_setup #(.INDEX(j)) u_setup (
      .setup_clk     (setup_clk),
      .rst_n         (rst_d_n),
      .setup_load    (setup_load),
      .setup_divide  (setup_divide),
      .setup_divisor (setup_divisor),
      .setup_offset  (setup_offset),
      .setup_window  (setup_window),
      .tap_enable    (tap_enable[j]),
      .tap_delay     (tap_delay[j*DELAY_W +: DELAY_W]),
      .probe_borrow  (probe_borrow),
      .probe_tap     (probe_tap),
      .probe_delay   (probe_delay),
      .mt            (mt),
      .mf            (mf),
      .mem_offset    (mem_offset[j*ROW_W +: ROW_W]),
      .win_enabled   (enabled),
      .win_borrowed  (borrowed),
      .win_history   (from_history),
      .win_sram      (from_sram),
      .win_select    (select),
      .win_shift     (shift),
      .win_symbol    (symbol),
      .win_words     (words),
      .win_words_plus(words_plus),
      .win_settling  (settling),
      .active        (tap_active[j])
    );

    tap_window u_window (
      .tap_clk       (tap_clk[j]),
      .tent_dec      (tent_dec),
      .tent_valid    (tent_valid),
      .history       (history),
      .mem_rdata     (mem_rdata[j*MEM_W +: MEM_W]),
      .fill          (fill),
      .win_enabled   (enabled),
      .win_borrowed  (borrowed),
      .win_history   (from_history),
      .win_sram      (from_sram),
      .win_select    (select),
      .win_shift     (shift),
      .win_symbol    (symbol),
      .win_words     (words),
      .win_words_plus(words_plus),
      .win_settling  (settling),
      .dec           (win_dec[j*DEC_W +: DEC_W]),
      .term_usable   (win_term_usable[j*SYMS +: SYMS]),
      .probe_newer_usable(win_newer_usable[j]),
      .probe_older_usable(win_older_usable[j]),
      .split         (win_split[j*5 +: 5]),
      .probe_ok      (win_probe_ok[j]),
      .parked        (win_parked[j])
    );

    tap_product u_product (
      .dec         (win_dec[j*DEC_W +: DEC_W]),
      .usable      (win_term_usable[j*SYMS +: SYMS]),
      .coef_minus3 (coef_minus3[j*PROD_W +: PROD_W]),
      .coef_minus1 (coef_minus1[j*PROD_W +: PROD_W]),
      .coef_plus1  (coef_plus1[j*PROD_W +: PROD_W]),
      .coef_plus3  (coef_plus3[j*PROD_W +: PROD_W]),
      .product     (product[j*SYMS*PROD_W +: SYMS*PROD_W])
    );
  end

  // term and east output
  logic [SYMS*(SUM_W-COEF_FRAC)-1:0] term;

  term_sum u_sum (
    .pair_clk(pair_clk),
    .sum_clk (sum_clk),
    .product (product),
    .term    (term)
  );

  sample_correct u_correct (
    .lclk      (lclk),
    .sample_clk(sample_clk),
    .rst_n     (rst_n),
    .sample    (sample_delayed),
    .valid     (valid_delayed),
    .term      (term),
    .out_sample(out_sample),
    .out_valid (out_valid)
  );

  // error and capture
  logic [SYMS*ERR_W-1:0] error;
  logic                  error_valid;
  logic [15:0]           cap_count;

  err_capture u_capture (
    .setup_clk        (setup_clk),
    .error_clk        (error_clk),
    .capture_stage_clk(capture_stage_clk),
    .capture_clk      (capture_clk),
    .rst_n            (rst_d_n),
    .toggle_rst_n     (rst_n),
    .level            (level),
    .mt               (mt),
    .tent_dec         (tent_dec),
    .tent_valid       (tent_valid),
    .history          (history[3*MEM_W-1:0]),
    .corrected        (out_sample),
    .corrected_valid  (out_valid),
    .win_dec          (win_dec),
    .win_usable       (win_term_usable),
    .win_parked       (win_parked),
    .tag              (tag),
    .fill_full        (fill_full),
    .error            (error),
    .error_valid      (error_valid),
    .cap_data         (cap_data),
    .cap_toggle       (cap_toggle),
    .cap_count        (cap_count)
  );

  // probe
  logic        probe_running;
  logic        probe_done;
  logic [31:0] probe_result;

  corr_probe u_probe (
    .lclk        (lclk),
    .probe_clk   (probe_clk),
    .rst_n       (rst_n),
    .region_rst_n(rst_d_n),
    .start       (probe_start),
    .length      (probe_length),
    .win_dec     (win_dec),
    .win_newer_usable(win_newer_usable),
    .win_older_usable(win_older_usable),
    .win_split   (win_split),
    .win_probe_ok(win_probe_ok),
    .error       (error),
    .error_valid (error_valid),
    .busy        (probe_busy),
    .running     (probe_running),
    .done        (probe_done),
    .result      (probe_result)
  );

  // registers and ring node
  lane_regs u_regs (
    .rclk          (rclk),
    .ring_rst_n    (ring_rst_n),
    .ring_rst_d_n  (ring_rst_d_n),
    .ring_clk      (ring_clk),
    .xfer_clk      (xfer_clk),
    .status_clk    (status_clk),
    .xfer_en       (xfer_en),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_write    (ring_write),
    .xfer_load     (xfer_load),
    .status_copy   (status_copy),
    .lclk          (lclk),
    .rst_n         (rst_n),
    .rst_d_n       (rst_d_n),
    .config_clk    (config_clk),
    .config_en     (config_en),
    .config_copy   (config_copy),
    .cfg_changed   (cfg_changed),
    .probe_start   (probe_start),
    .mt            (mt),
    .mf            (mf),
    .level         (level),
    .tap_enable    (tap_enable),
    .tap_delay     (tap_delay),
    .probe_borrow  (probe_borrow),
    .probe_tap     (probe_tap),
    .probe_length  (probe_length),
    .probe_delay   (probe_delay),
    .probe_running (probe_running),
    .probe_done    (probe_done),
    .probe_result  (probe_result),
    .cap_count     (cap_count),
    .fill          (fill),
    .coef_tag      (tag),
    .coef          (coef_in_use)
  );

endmodule
