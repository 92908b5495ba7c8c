// Checkers of the coefficient hand-over, bound into every lane's coefficient
// registers and every bridge

package handover_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // the crossing's delay bound, one lane period
  localparam real CROSSING_NS = 0.888;

  string case_name = "start";
  int failures = 0;
  int load_checks = 0;
  int change_checks = 0;

  // the closest a load edge came after a change of the held set, and its case
  real closest_ns = 1.0e9;
  string closest_case = "";

  function automatic void fail(string where, string what);
    if (failures < 40) $display("FAIL %0t: %s: %s: %s", $realtime, case_name, where, what);
    failures++;
  endfunction

endpackage

// A load edge of the lane's load register must come at least one crossing
// bound after the last change of the held set at its input, or the register
// can take a mix of the old and the new set. What it loads must have been
// sent: the held set has no reset, so its power-up value does not count.
module handover_load_check
  import rce_pkg::*;
(
  input logic                   coef_clk,
  input logic                   rst_n,
  input logic [COEF_W*TAPS-1:0] coef_data,
  input logic [TAG_W-1:0]       coef_tag
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime changed = 0.0;
  bit sent = 1'b0;
  int loads = 0;

  always @(coef_data or coef_tag) begin
    changed = $realtime;
    if ($realtime > 1.0 && !$isunknown({coef_data, coef_tag})) sent = 1'b1;
  end

  always @(posedge coef_clk) begin
    if (rst_n === 1'b1) begin
      loads++;
      handover_pkg::load_checks++;
      if ($realtime - changed < handover_pkg::closest_ns) begin
        handover_pkg::closest_ns = $realtime - changed;
        handover_pkg::closest_case = handover_pkg::case_name;
      end
      if ($realtime - changed < handover_pkg::CROSSING_NS) begin
        handover_pkg::fail($sformatf("%m"), $sformatf("load edge %0.3f ns after the held set changed (tag %0d)",
                           $realtime - changed, coef_tag));
      end
      if (!sent) begin
        handover_pkg::fail($sformatf("%m"), $sformatf("load of a held set that was never sent (tag %0d)", coef_tag));
      end
    end
  end

endmodule

// The held set may change only while the lane half has no load under way:
// its synchronizer, change detector and return registers all agree. A lane
// half held in reset issues no load, and the load check covers its release.
module handover_change_check
  import rce_pkg::*;
(
  input logic [COEF_W*TAPS-1:0] coef_set,
  input logic [TAG_W-1:0]       coef_set_tag,
  input logic                   stage1,
  input logic                   stage2,
  input logic                   coef_late,
  input logic                   coef_reference,
  input logic                   coef_reference_load,
  input logic                   coef_reference_done,
  input logic                   lane_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [5:0] chain;
  int changes = 0;

  assign chain = {stage1, stage2, coef_late, coef_reference, coef_reference_load, coef_reference_done};

  always @(coef_set or coef_set_tag) begin
    if ($realtime > 1.0 && lane_ready === 1'b1 && !$isunknown(chain) && !$isunknown({coef_set, coef_set_tag})) begin
      changes++;
      handover_pkg::change_checks++;
      if (chain != '0 && chain != '1) begin
        handover_pkg::fail($sformatf("%m"), $sformatf("held set changed to tag %0d with a load under way in the lane half (chain %b)",
                           coef_set_tag, chain));
      end
    end
  end

endmodule

bind lane_coef handover_load_check u_load_check (
  .coef_clk (coef_clk),
  .rst_n    (rst_n),
  .coef_data(coef_data),
  .coef_tag (coef_tag)
);

bind lane_bridge handover_change_check u_change_check (
  .coef_set           (coef_set),
  .coef_set_tag       (coef_set_tag),
  .stage1             (u_coef_sync.stage1),
  .stage2             (u_coef_sync.stage2),
  .coef_late          (coef_late),
  .coef_reference     (coef_reference),
  .coef_reference_load(coef_reference_load),
  .coef_reference_done(coef_reference_done),
  .lane_ready         (lane_ready)
);
