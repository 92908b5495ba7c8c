// One property of the regional gating rule, with its counts

module gating_rule #(
  parameter string REGION = "",
  parameter string PROPERTY = "",
  parameter int REPORTED = 5
) (
  input logic clk,
  input logic scan_en,
  input logic enable,
  input logic exempt,
  input logic allowed
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned enabled_cycles = 0;
  int unsigned failures = 0;
  realtime first_failure = 0;

  a_rule: assert property (@(posedge clk) disable iff (scan_en !== 1'b0) enable && !exempt |-> allowed)
    else begin
      failures++;
      if (failures == 1) first_failure = $realtime;
      if (failures <= REPORTED) begin
        $error("GATING FAIL %s %s: enable high at %0.3f ns outside its periods", REGION, PROPERTY, $realtime);
      end
    end

  always @(posedge clk) begin
    if ($sampled(scan_en) === 1'b0 && $sampled(enable) === 1'b1 && $sampled(exempt) === 1'b0) begin
      enabled_cycles++;
    end
  end

  final begin
    $display("GATING region=%s property=%s scope=%m enabled=%0d failures=%0d first_failure=%0.3f",
             REGION, PROPERTY, enabled_cycles, failures, first_failure);
  end

endmodule
