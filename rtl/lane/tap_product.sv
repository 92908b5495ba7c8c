// Tap product: +/-c or +/-3c per symbol, zero where the decision is not used

module tap_product
  import rce_pkg::*;
(
  input  logic [DEC_W-1:0]        dec,
  input  logic [SYMS-1:0]         usable,
  input  logic [PROD_W-1:0]       coef_minus3,
  input  logic [PROD_W-1:0]       coef_minus1,
  input  logic [PROD_W-1:0]       coef_plus1,
  input  logic [PROD_W-1:0]       coef_plus3,
  output logic [SYMS*PROD_W-1:0]  product
);

  always_comb begin
    for (int p = 0; p < SYMS; p++) begin
      if (!usable[p]) begin
        product[p*PROD_W +: PROD_W] = '0;
      end else begin
        case (dec[2*p +: 2])
          2'b00:   product[p*PROD_W +: PROD_W] = coef_minus3;
          2'b01:   product[p*PROD_W +: PROD_W] = coef_minus1;
          2'b10:   product[p*PROD_W +: PROD_W] = coef_plus1;
          default: product[p*PROD_W +: PROD_W] = coef_plus3;
        endcase
      end
    end
  end

endmodule
