// Tap setting: splits the tap delay into words and symbols and picks the source
//
// A tap runs at its own delay, or at the probe delay while the probe borrows it.
// After a configuration change the delay is clamped and divided by 25 with one
// restoring step per cycle, then the SRAM offset is driven, and one cycle later
// the window setting changes. Any change of the window setting, also one that
// comes from Mt or Mf, starts three words of settling, which hide the window
// word read under the old setting.

module tap_setup
  import rce_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                setup_clk,
  input  logic                rst_n,
  input  logic                setup_load,
  input  logic                setup_divide,
  input  logic [DELAY_W-1:0]  setup_divisor,
  input  logic                setup_offset,
  input  logic                setup_window,

  // configuration
  input  logic                tap_enable,
  input  logic [DELAY_W-1:0]  tap_delay,
  input  logic                probe_borrow,
  input  logic [2:0]          probe_tap,
  input  logic [DELAY_W-1:0]  probe_delay,
  input  logic [1:0]          mt,
  input  logic [3:0]          mf,

  // SRAM read offset port register
  output logic [ROW_W-1:0]    mem_offset,

  // window setting
  output logic                win_enabled,
  output logic                win_borrowed,
  output logic                win_history,
  output logic                win_sram,
  output logic [HIST_WORDS-2:0] win_select,
  output logic [4:0]          win_shift,
  output logic [4:0]          win_symbol,
  output logic [7:0]          win_words,
  output logic [7:0]          win_words_plus,
  output logic                win_settling,
  output logic                active
);

  localparam logic [DELAY_W-1:0] MIN_DELAY = DELAY_W'(DELAY_MIN);
  localparam logic [DELAY_W-1:0] MAX_DELAY = DELAY_W'(DELAY_MAX);

  // effective delay
  logic                borrowed;
  logic [DELAY_W-1:0]  raw_delay;
  logic [DELAY_W-1:0]  clamped;

  assign borrowed = probe_borrow && probe_tap == 3'(INDEX);
  assign raw_delay = borrowed ? probe_delay : tap_delay;
  assign active = tap_enable || borrowed || win_enabled || win_borrowed;

  always_comb begin
    if (raw_delay < MIN_DELAY) begin
      clamped = MIN_DELAY;
    end else if (raw_delay > MAX_DELAY) begin
      clamped = MAX_DELAY;
    end else begin
      clamped = raw_delay;
    end
  end

  // divide by 25, one quotient bit per step from bit 7 down
  logic [DELAY_W-1:0]  remainder;
  logic [7:0]          words;
  logic [DELAY_W:0]    difference;
  logic                fits;

  assign difference = {1'b0, remainder} - {1'b0, setup_divisor};
  assign fits = !difference[DELAY_W];

  always_ff @(posedge setup_clk) begin
    if (!rst_n) begin
      remainder <= '0;
      words <= '0;
    end else if (setup_load) begin
      remainder <= clamped;
      words <= '0;
    end else if (setup_divide) begin
      if (fits) begin
        remainder <= difference[DELAY_W-1:0];
      end
      words <= {words[6:0], fits};
    end
  end

  // derived setting
  logic                history_ok;
  logic                sram_ok;
  logic [3:0]          history_index;
  logic [ROW_W-1:0]    sram_offset;
  logic [ROW_W-1:0]    offset_next;
  logic [HIST_WORDS-2:0] select_next;
  logic [4:0]          shift_next;
  logic                changed;
  logic                offset_changed;

  assign history_ok = words <= 8'd19 + 8'(mt);
  assign sram_ok = !history_ok && words >= 8'd8 + 8'(mf);
  assign history_index = 4'(words - 8'd5 - 8'(mt));
  assign sram_offset = ROW_W'(words - 8'd7 - 8'(mf));
  assign offset_next = sram_ok ? sram_offset : ROW_W'(1);
  assign shift_next = 5'd25 - remainder[4:0];

  always_comb begin
    select_next = '0;
    if (history_ok) begin
      select_next[history_index] = 1'b1;
    end
  end

  assign changed = offset_changed
                || win_enabled != tap_enable
                || win_borrowed != borrowed
                || win_history != history_ok
                || win_sram != sram_ok
                || win_select != select_next
                || win_symbol != remainder[4:0]
                || win_words != words;

  // offset first, window setting one cycle later
  logic [1:0] settle;

  always_ff @(posedge setup_clk) begin
    if (!rst_n) begin
      mem_offset <= ROW_W'(1);
      offset_changed <= 1'b0;
      win_enabled <= 1'b0;
      win_borrowed <= 1'b0;
      win_history <= 1'b0;
      win_sram <= 1'b0;
      win_select <= '0;
      win_shift <= 5'd25;
      win_symbol <= '0;
      win_words <= '0;
      win_words_plus <= 8'd1;
      settle <= '0;
    end else if (setup_offset) begin
      mem_offset <= offset_next;
      offset_changed <= offset_next != mem_offset;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end else if (setup_window) begin
      win_enabled <= tap_enable;
      win_borrowed <= borrowed;
      win_history <= history_ok;
      win_sram <= sram_ok;
      win_select <= select_next;
      win_shift <= shift_next;
      win_symbol <= remainder[4:0];
      win_words <= words;
      win_words_plus <= words + 8'd1;
      if (changed) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  assign win_settling = settle != 2'd0;

endmodule
