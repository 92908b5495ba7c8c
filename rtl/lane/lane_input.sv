// West port registers and the four sample delay registers

module lane_input
  import rce_pkg::*;
(
  input  logic              lclk,
  input  logic              sample_clk,
  input  logic              rst_n,
  input  logic [WORD_W-1:0] in_sample,
  input  logic              in_valid,
  input  logic              fill_clear,
  output logic [WORD_W-1:0] sample_delayed,
  output logic              valid_port,
  output logic              fill_clear_port,
  output logic              valid_delayed
);

  // sample path
  // The first and third delay registers hold the sample inverted. The library
  // flop has only an inverted output, so the chain then needs no inverters.
  logic [WORD_W-1:0] sample_port;
  logic [WORD_W-1:0] sample_d1_n;
  logic [WORD_W-1:0] sample_d2;
  logic [WORD_W-1:0] sample_d3_n;

  always_ff @(posedge sample_clk) begin
    sample_port <= in_sample;
    sample_d1_n <= ~sample_port;
    sample_d2 <= ~sample_d1_n;
    sample_d3_n <= ~sample_d2;
    sample_delayed <= ~sample_d3_n;
  end

  // valid path
  logic valid_d1;
  logic valid_d2;
  logic valid_d3;

  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      valid_port <= 1'b0;
      fill_clear_port <= 1'b0;
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
      valid_d3 <= 1'b0;
      valid_delayed <= 1'b0;
    end else begin
      valid_port <= in_valid;
      fill_clear_port <= fill_clear;
      valid_d1 <= valid_port;
      valid_d2 <= valid_d1;
      valid_d3 <= valid_d2;
      valid_delayed <= valid_d3;
    end
  end

endmodule
