// Normalization of s and the seed of its reciprocal

module rls_recip (
  input  logic [42:0]        s,
  output logic [5:0]         exponent,
  output logic signed [17:0] neg_mantissa,
  output logic [15:0]        seed
);

  logic [42:29] lead;
  logic [16:0]  mantissa;
  logic [15:0]  table_value [64];

  // s is at least 2^29, so its leading one lies in bits 29 to 42
  always_comb begin
    for (int b = 29; b <= 42; b++) begin
      lead[b] = s[b];
      for (int c = b + 1; c <= 42; c++) begin
        lead[b] = lead[b] & ~s[c];
      end
    end
  end

  always_comb begin
    exponent = '0;
    mantissa = '0;
    for (int b = 29; b <= 42; b++) begin
      exponent = exponent | ({6{lead[b]}} & 6'(b));
      mantissa = mantissa | ({17{lead[b]}} & s[b -: 17]);
    end
  end

  // seed table, floor(2^23 / (129 + 2 i))
  for (genvar i = 0; i < 64; i++) begin : g_table
    assign table_value[i] = 16'((1 << 23) / (129 + 2 * i));
  end

  assign seed = table_value[mantissa[15:10]];
  assign neg_mantissa = -$signed({1'b0, mantissa});

endmodule
