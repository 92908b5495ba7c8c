// Term: tap products added in pairs, then summed and rounded half up per symbol
//
// The product register holds the sum of two taps for each symbol, so the sum
// stage adds at most three pairs and the rounding constant. Each pair register
// runs on the clock of its two taps, one cycle behind their windows.

module term_sum
  import rce_pkg::*;
#(
  parameter int PAIRS = (TAPS + 1) / 2
) (
  input  logic [PAIRS-1:0]                pair_clk,
  input  logic                            sum_clk,
  input  logic [TAPS*SYMS*PROD_W-1:0]     product,
  output logic [SYMS*(SUM_W-COEF_FRAC)-1:0] term
);

  localparam int PAIR_W = PROD_W + 1;
  localparam int TERM_W = SUM_W - COEF_FRAC;

  // product register, two taps per symbol
  logic [PAIRS*SYMS*PAIR_W-1:0] pair_sum;

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    logic [SYMS*PAIR_W-1:0] sum;

    always_ff @(posedge pair_clk[k]) begin
      for (int p = 0; p < SYMS; p++) begin
        if (2*k + 1 < TAPS) begin
          sum[p*PAIR_W +: PAIR_W] <= PAIR_W'(signed'(product[(2*k*SYMS+p)*PROD_W +: PROD_W]))
                                   + PAIR_W'(signed'(product[((2*k+1)*SYMS+p)*PROD_W +: PROD_W]));
        end else begin
          sum[p*PAIR_W +: PAIR_W] <= PAIR_W'(signed'(product[(2*k*SYMS+p)*PROD_W +: PROD_W]));
        end
      end
    end

    assign pair_sum[k*SYMS*PAIR_W +: SYMS*PAIR_W] = sum;
  end

  // sum register, rounded term only
  logic [SYMS*SUM_W-1:0] rounded;

  always_comb begin
    for (int p = 0; p < SYMS; p++) begin
      rounded[p*SUM_W +: SUM_W] = SUM_W'(8);
      for (int k = 0; k < PAIRS; k++) begin
        rounded[p*SUM_W +: SUM_W] = rounded[p*SUM_W +: SUM_W]
                                  + SUM_W'(signed'(pair_sum[(k*SYMS+p)*PAIR_W +: PAIR_W]));
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    for (int p = 0; p < SYMS; p++) begin
      term[p*TERM_W +: TERM_W] <= rounded[p*SUM_W+COEF_FRAC +: TERM_W];
    end
  end

endmodule
