// Error of every symbol and the capture for the RLS engine
//
// The corrected word waits four cycles, until the tentative word for the same
// output word has reached history word 3 - Mt, and the error of all 25 symbols
// is registered for the probe and the capture. Capture i takes its regressors
// from the tap windows of output word 64 i + 63 and its error eight cycles later,
// and holds both for 64 cycles.

module err_capture
  import rce_pkg::*;
(
  input  logic                          setup_clk,
  input  logic                          error_clk,
  input  logic                          capture_stage_clk,
  input  logic                          capture_clk,
  input  logic                          rst_n,
  input  logic                          toggle_rst_n,

  // reference level and tentative decisions
  input  logic [6:0]                    level,
  input  logic [1:0]                    mt,
  input  logic [DEC_W-1:0]              tent_dec,
  input  logic                          tent_valid,
  input  logic [3*MEM_W-1:0]            history,

  // corrected word from the output register
  input  logic [WORD_W-1:0]             corrected,
  input  logic                          corrected_valid,

  // tap windows of the captured word
  input  logic [TAPS*DEC_W-1:0]         win_dec,
  input  logic [TAPS*SYMS-1:0]          win_usable,
  input  logic [TAPS-1:0]               win_parked,
  input  logic [TAG_W-1:0]              tag,
  input  logic                          fill_full,

  // error of every symbol
  output logic [SYMS*ERR_W-1:0]         error,
  output logic                          error_valid,

  // held capture
  output logic [CAP_W-1:0]              cap_data,
  output logic                          cap_toggle,
  output logic [15:0]                   cap_count
);

  // reference levels
  logic [6:0] level_1;
  logic [8:0] level_3;

  always_ff @(posedge setup_clk) begin
    level_1 <= level;
    level_3 <= 9'(level) + (9'(level) << 1);
  end

  // corrected word delay, inverted in the first and third register
  // The library flop has only an inverted output, so the chain then needs no inverters.
  logic [WORD_W-1:0] corrected_d1_n;
  logic [WORD_W-1:0] corrected_d2;
  logic [WORD_W-1:0] corrected_d3_n;
  logic [WORD_W-1:0] corrected_d4;
  logic              valid_d1;
  logic              valid_d2;
  logic              valid_d3;
  logic              valid_d4;

  always_ff @(posedge error_clk) begin
    corrected_d1_n <= ~corrected;
    corrected_d2 <= ~corrected_d1_n;
    corrected_d3_n <= ~corrected_d2;
    corrected_d4 <= ~corrected_d3_n;
    valid_d1 <= corrected_valid;
    valid_d2 <= valid_d1;
    valid_d3 <= valid_d2;
    valid_d4 <= valid_d3;
  end

  // tentative word of the same output word, picked a cycle ahead
  logic [MEM_W-1:0]          tentative;
  logic [SYMS*ERR_W-1:0]     error_next;

  always_ff @(posedge error_clk) begin
    case (mt)
      2'd3:    tentative <= {tent_valid, tent_dec};
      2'd2:    tentative <= history[0 +: MEM_W];
      2'd1:    tentative <= history[MEM_W +: MEM_W];
      default: tentative <= history[2*MEM_W +: MEM_W];
    endcase
  end

  // error

  always_comb begin
    for (int p = 0; p < SYMS; p++) begin
      logic [1:0]        d;
      logic [ERR_W-1:0]  reference;
      d = tentative[2*p +: 2];
      reference = (d[1] ^ d[0]) ? ERR_W'(level_1) : ERR_W'(level_3);
      error_next[p*ERR_W +: ERR_W] = ERR_W'(signed'(corrected_d4[p*SAMPLE_W +: SAMPLE_W]))
                                   + (reference ^ {ERR_W{d[1]}})
                                   + ERR_W'(d[1]);
    end
  end

  always_ff @(posedge error_clk) begin
    error <= error_next;
    error_valid <= valid_d4 && tentative[DEC_W];
  end

  // capture symbol
  logic [4:0] symbol;

  // regressors and tag of the captured word
  logic [TAPS*REG_W-1:0] stage_regressor;
  logic [TAPS-1:0]       stage_parked;
  logic [TAG_W-1:0]      stage_tag;
  logic                  stage_fill;

  logic [TAPS*REG_W-1:0] regressor;

  always_comb begin
    regressor = '0;
    for (int j = 0; j < TAPS; j++) begin
      for (int p = 0; p < SYMS; p++) begin
        logic [1:0] d;
        d = win_dec[j*DEC_W + 2*p +: 2];
        if (symbol == 5'(p) && win_usable[j*SYMS + p]) begin
          regressor[j*REG_W +: REG_W] = {!d[1], d[0], 1'b1};
        end
      end
    end
  end

  always_ff @(posedge capture_stage_clk) begin
    stage_regressor <= regressor;
    stage_parked <= win_parked;
    stage_tag <= tag;
    stage_fill <= fill_full;
  end

  // held capture
  logic [ERR_W-1:0] captured_error;

  always_comb begin
    captured_error = '0;
    for (int p = 0; p < SYMS; p++) begin
      if (symbol == 5'(p)) begin
        captured_error = error[p*ERR_W +: ERR_W];
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      cap_data <= '0;
      cap_count <= '0;
      symbol <= '0;
    end else begin
      cap_data <= {error_valid && stage_fill, stage_tag, stage_parked, stage_regressor, captured_error};
      cap_count <= cap_count + 16'd1;
      symbol <= (symbol == 5'(SYMS - 1)) ? 5'd0 : symbol + 5'd1;
    end
  end

  // The toggle also clears as soon as the lane's reset asserts, while aclk
  // still sees the reset. With the lane clock stopped a synchronous clear
  // would wait for the restart, when aclk has already seen the reset end and
  // takes the change for a capture. Like the reset synchronizers, this flop
  // has no scan twin.
  always_ff @(posedge capture_clk or negedge toggle_rst_n) begin
    if (!toggle_rst_n) begin
      cap_toggle <= 1'b0;
    end else begin
      cap_toggle <= rst_n && !cap_toggle;
    end
  end

endmodule
