// East output register: sample minus term, saturated to 8 bits

module sample_correct
  import rce_pkg::*;
(
  input  logic                       lclk,
  input  logic                       sample_clk,
  input  logic                       rst_n,
  input  logic [WORD_W-1:0]          sample,
  input  logic                       valid,
  input  logic [SYMS*(SUM_W-COEF_FRAC)-1:0]  term,
  output logic [WORD_W-1:0]          out_sample,
  output logic                       out_valid
);

  localparam int TERM_W = SUM_W - COEF_FRAC;
  localparam int DIFF_W = TERM_W + 1;

  logic [WORD_W-1:0] corrected;

  always_comb begin
    for (int p = 0; p < SYMS; p++) begin
      logic [DIFF_W-1:0] difference;
      difference = DIFF_W'(signed'(sample[p*SAMPLE_W +: SAMPLE_W]))
                 - DIFF_W'(signed'(term[p*TERM_W +: TERM_W]));
      if (!difference[DIFF_W-1] && difference[DIFF_W-2:SAMPLE_W-1] != '0) begin
        corrected[p*SAMPLE_W +: SAMPLE_W] = 8'h7F;
      end else if (difference[DIFF_W-1] && difference[DIFF_W-2:SAMPLE_W-1] != '1) begin
        corrected[p*SAMPLE_W +: SAMPLE_W] = 8'h80;
      end else begin
        corrected[p*SAMPLE_W +: SAMPLE_W] = difference[SAMPLE_W-1:0];
      end
    end
  end

  always_ff @(posedge sample_clk) begin
    out_sample <= corrected;
  end

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid;
    end
  end

endmodule
