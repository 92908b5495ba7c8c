// Two-stage 18 by 18 signed multiplier, half products and then their sum

module rls_mult (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  logic signed [9:0]  b_low;
  logic signed [8:0]  b_high;
  logic signed [27:0] low_part;
  logic signed [26:0] high_part;
  logic signed [35:0] low_wide;
  logic signed [35:0] high_wide;

  // low half of b is unsigned, so it gets a zero sign bit
  assign b_low = $signed({1'b0, b[8:0]});
  assign b_high = b[17:9];

  always_ff @(posedge clk) begin
    low_part <= a * b_low;
    high_part <= a * b_high;
  end

  assign low_wide = 36'(low_part);
  assign high_wide = 36'(high_part) <<< 9;

  always_ff @(posedge clk) begin
    product <= high_wide + low_wide;
  end

endmodule
