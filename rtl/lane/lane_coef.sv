// Coefficient set: loaded behind coef_load, then expanded to the four products in use

module lane_coef
  import rce_pkg::*;
(
  input  logic                      coef_clk,
  input  logic                      coef_use_clk,
  input  logic                      rst_n,
  input  logic [COEF_W*TAPS-1:0]    coef_data,
  input  logic [TAG_W-1:0]          coef_tag,
  output logic [PROD_W*TAPS-1:0]    coef_minus3,
  output logic [PROD_W*TAPS-1:0]    coef_minus1,
  output logic [PROD_W*TAPS-1:0]    coef_plus1,
  output logic [PROD_W*TAPS-1:0]    coef_plus3,
  output logic [TAG_W-1:0]          tag
);

  // loaded set
  logic [COEF_W*TAPS-1:0] loaded;
  logic [TAG_W-1:0]       loaded_tag;

  always_ff @(posedge coef_clk) begin
    if (!rst_n) begin
      loaded <= '0;
      loaded_tag <= '0;
    end else begin
      loaded <= coef_data;
      loaded_tag <= coef_tag;
    end
  end

  // set in use
  always_ff @(posedge coef_use_clk) begin
    if (!rst_n) begin
      coef_minus3 <= '0;
      coef_minus1 <= '0;
      coef_plus1 <= '0;
      coef_plus3 <= '0;
      tag <= '0;
    end else begin
      for (int j = 0; j < TAPS; j++) begin
        coef_plus1[j*PROD_W +: PROD_W] <= PROD_W'(signed'(loaded[j*COEF_W +: COEF_W]));
        coef_minus1[j*PROD_W +: PROD_W] <= PROD_W'(0) - PROD_W'(signed'(loaded[j*COEF_W +: COEF_W]));
        coef_plus3[j*PROD_W +: PROD_W] <= PROD_W'(signed'(loaded[j*COEF_W +: COEF_W]))
                                        + (PROD_W'(signed'(loaded[j*COEF_W +: COEF_W])) << 1);
        coef_minus3[j*PROD_W +: PROD_W] <= PROD_W'(0)
                                         - PROD_W'(signed'(loaded[j*COEF_W +: COEF_W]))
                                         - (PROD_W'(signed'(loaded[j*COEF_W +: COEF_W])) << 1);
      end
      tag <= loaded_tag;
    end
  end

endmodule
