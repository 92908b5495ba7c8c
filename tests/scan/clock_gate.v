// Simulation model of the kit's integrated clock gate (ICG*), written by hand
// because its Liberty view gives a state table rather than a function

`timescale 1ps/1ps

module rce_sim_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end else if (CLK !== 1'b1) begin
      enable_latched = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
