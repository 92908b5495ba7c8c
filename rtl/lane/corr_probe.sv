// Correlation probe: sum of error times regressor at the probe delay
//
// The probe reads the window of the borrowed tap, delays it by eight words to
// meet the error of the same output word, and adds e x over all 25 symbols in an
// adder tree. A start marker follows the configuration through the tap setting
// and the window, so the measurement begins with the first settled word after it
// and then runs for 2^L consecutive words with a saturating 32-bit sum.

module corr_probe
  import rce_pkg::*;
(
  input  logic                     lclk,
  input  logic                     probe_clk,
  input  logic                     rst_n,
  input  logic                     region_rst_n,
  input  logic                     start,
  input  logic [3:0]               length,

  // tap windows
  input  logic [TAPS*DEC_W-1:0]    win_dec,
  input  logic [TAPS-1:0]          win_newer_usable,
  input  logic [TAPS-1:0]          win_older_usable,
  input  logic [TAPS*5-1:0]        win_split,
  input  logic [TAPS-1:0]          win_probe_ok,

  // error of the same word, eight cycles later
  input  logic [SYMS*ERR_W-1:0]    error,
  input  logic                     error_valid,

  output logic                     busy,
  output logic                     running,
  output logic                     done,
  output logic [31:0]              result
);

  localparam int LINE = 8;
  localparam int MARK_DELAY = 12;
  localparam int PRODUCT_W = ERR_W + 2;
  localparam int GROUPS = (SYMS + 2) / 3;
  localparam int GROUP_W = PRODUCT_W + 2;
  localparam int PAIRS = (GROUPS + 2) / 3;
  localparam int PAIR_W = GROUP_W + 2;
  localparam int TOTAL_W = PAIR_W + 2;

  // start marker
  // The marker waits as long as a configuration change takes to reach the
  // window, so it never passes a word formed under the old probe setting.
  logic                  mark_first;
  logic [MARK_DELAY-1:0] mark_delay;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      mark_first <= 1'b0;
    end else begin
      mark_first <= start;
    end
  end

  always_ff @(posedge probe_clk) begin
    if (!region_rst_n) begin
      mark_delay <= '0;
    end else begin
      mark_delay <= {mark_delay[MARK_DELAY-2:0], mark_first};
    end
  end

  // borrowed window
  logic [DEC_W-1:0] borrowed_dec;
  logic [6:0]       borrowed_flags;
  logic             borrowed_ok;

  always_comb begin
    borrowed_dec = '0;
    borrowed_flags = '0;
    for (int j = 0; j < TAPS; j++) begin
      borrowed_dec = borrowed_dec | (win_dec[j*DEC_W +: DEC_W] & {DEC_W{win_probe_ok[j]}});
      borrowed_flags = borrowed_flags
                     | ({win_split[j*5 +: 5], win_newer_usable[j], win_older_usable[j]} & {7{win_probe_ok[j]}});
    end
  end

  assign borrowed_ok = |win_probe_ok;

  // regressor delay line
  // Odd stages hold the regressor inverted. The library flop has only an
  // inverted output, so the line then needs no inverters.
  logic [DEC_W-1:0] line_dec [LINE];
  logic [6:0]       line_flags [LINE];
  logic [LINE-1:0]  line_ok;
  logic [LINE-1:0]  line_mark;

  always_ff @(posedge probe_clk) begin
    line_dec[0] <= borrowed_dec;
    line_flags[0] <= borrowed_flags;
    for (int s = 1; s < LINE; s++) begin
      line_dec[s] <= ~line_dec[s-1];
      line_flags[s] <= ~line_flags[s-1];
    end
  end

  always_ff @(posedge probe_clk) begin
    if (!region_rst_n) begin
      line_ok <= '0;
      line_mark <= '0;
    end else begin
      line_ok <= {line_ok[LINE-2:0], borrowed_ok};
      line_mark <= {line_mark[LINE-2:0], mark_delay[MARK_DELAY-1]};
    end
  end

  // last stage of the line in true polarity
  logic [DEC_W-1:0] regressor_dec;
  logic [6:0]       regressor_flags;
  logic [4:0]       split;
  logic [SYMS-1:0]  regressor_usable;

  assign regressor_dec = (LINE % 2 == 0) ? ~line_dec[LINE-1] : line_dec[LINE-1];
  assign regressor_flags = (LINE % 2 == 0) ? ~line_flags[LINE-1] : line_flags[LINE-1];
  assign split = regressor_flags[6:2];

  always_comb begin
    for (int p = 0; p < SYMS; p++) begin
      regressor_usable[p] = (5'(p) >= split) ? regressor_flags[1] : regressor_flags[0];
    end
  end

  // magnitude of e x and its sign
  // The sign is applied in the adder tree, which leaves one add in this stage.
  logic [SYMS*PRODUCT_W-1:0] magnitude;
  logic [SYMS-1:0]           negative;
  logic                      product_ok;
  logic                      product_mark;

  always_ff @(posedge probe_clk) begin
    for (int p = 0; p < SYMS; p++) begin
      logic [1:0]           d;
      logic [PRODUCT_W-1:0] single;
      d = regressor_dec[2*p +: 2];
      single = PRODUCT_W'(signed'(error[p*ERR_W +: ERR_W]));
      if (!error_valid || !regressor_usable[p]) begin
        magnitude[p*PRODUCT_W +: PRODUCT_W] <= '0;
        negative[p] <= 1'b0;
      end else begin
        magnitude[p*PRODUCT_W +: PRODUCT_W] <= (d[1] == d[0]) ? single + (single << 1) : single;
        negative[p] <= !d[1];
      end
    end
  end

  always_ff @(posedge probe_clk) begin
    if (!region_rst_n) begin
      product_ok <= 1'b0;
      product_mark <= 1'b0;
    end else begin
      product_ok <= line_ok[LINE-1];
      product_mark <= line_mark[LINE-1];
    end
  end

  // adder tree, three addends per stage
  logic [GROUPS*GROUP_W-1:0] group_sum;
  logic [PAIRS*PAIR_W-1:0]   pair_sum;
  logic [TOTAL_W-1:0]        total;
  logic [2:0]                tree_ok;
  logic [2:0]                tree_mark;

  always_ff @(posedge probe_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP_W-1:0] sum;
      sum = '0;
      for (int k = 0; k < 3; k++) begin
        if (3*g + k < SYMS) begin
          sum = sum
              + (GROUP_W'(signed'(magnitude[(3*g+k)*PRODUCT_W +: PRODUCT_W])) ^ {GROUP_W{negative[3*g+k]}})
              + GROUP_W'(negative[3*g+k]);
        end
      end
      group_sum[g*GROUP_W +: GROUP_W] <= sum;
    end
  end

  always_ff @(posedge probe_clk) begin
    for (int g = 0; g < PAIRS; g++) begin
      logic [PAIR_W-1:0] sum;
      sum = '0;
      for (int k = 0; k < 3; k++) begin
        if (3*g + k < GROUPS) begin
          sum = sum + PAIR_W'(signed'(group_sum[(3*g+k)*GROUP_W +: GROUP_W]));
        end
      end
      pair_sum[g*PAIR_W +: PAIR_W] <= sum;
    end
  end

  always_ff @(posedge probe_clk) begin
    logic [TOTAL_W-1:0] sum;
    sum = '0;
    for (int k = 0; k < PAIRS; k++) begin
      sum = sum + TOTAL_W'(signed'(pair_sum[k*PAIR_W +: PAIR_W]));
    end
    total <= sum;
  end

  always_ff @(posedge probe_clk) begin
    if (!region_rst_n) begin
      tree_ok <= '0;
      tree_mark <= '0;
    end else begin
      tree_ok <= {tree_ok[1:0], product_ok};
      tree_mark <= {tree_mark[1:0], product_mark};
    end
  end

  // measurement state
  typedef enum logic [1:0] {IDLE, WAIT, RUN, DONE} state_t;

  state_t      state;
  logic        pending;
  logic [15:0] remaining;
  logic [15:0] last;
  logic        word_ok;
  logic        word_mark;
  logic        accumulate;
  logic        finish;

  assign word_ok = tree_ok[2];
  assign word_mark = tree_mark[2];
  assign last = (length < 4'd4) ? 16'd15 : (16'd1 << length) - 16'd1;

  // words left after the first
  assign accumulate = !word_mark && (state == RUN || (state == WAIT && word_ok));
  assign finish = accumulate && state == RUN && remaining == 16'd0;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= 1'b0;
      remaining <= '0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (word_mark) begin
        pending <= 1'b0;
      end
      if (word_mark) begin
        state <= WAIT;
        remaining <= last - 16'd1;
      end else if (finish) begin
        state <= DONE;
      end else if (accumulate && state == RUN) begin
        remaining <= remaining - 16'd1;
      end else if (accumulate) begin
        state <= RUN;
      end
    end
  end

  assign busy = start || pending || state == WAIT || state == RUN;
  assign running = pending || state == WAIT || state == RUN;
  assign done = state == DONE && !pending;

  // saturating sum
  logic [32:0] extended;

  assign extended = {result[31], result} + 33'(signed'(total));

  always_ff @(posedge probe_clk) begin
    if (!region_rst_n) begin
      result <= '0;
    end else if (word_mark) begin
      result <= '0;
    end else if (accumulate) begin
      if (extended[32] != extended[31]) begin
        result <= extended[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
      end else begin
        result <= extended[31:0];
      end
    end
  end

endmodule
