// P, w and the last four sent sets of one lane, each group on its own gated
// clock, and the set held for the lane's crossing

module rls_lane_state
  import rce_pkg::*;
  import rls_pkg::*;
(
  input  logic [GROUPS-1:0]                  group_clk,
  input  logic [TAPS-1:0][P_W-1:0]           result,
  input  logic [TAPS-1:0][COEF_W-1:0]        coef,
  input  logic                               clear,
  input  logic                               restart,
  input  logic                               hold_clk,
  input  logic                               hold,
  output logic [P_ENTRIES-1:0][P_W-1:0]      p,
  output logic [TAPS-1:0][W_W-1:0]           w,
  output logic [3:0][TAPS*COEF_W-1:0]        sets,
  output logic [TAG_W-1:0]                   tag,
  output logic [3:0]                         known,
  output logic [TAPS*COEF_W-1:0]             sets_held,
  output logic [TAG_W-1:0]                   tag_held
);

  // P entries, each written by the multiplier of its slot
  for (genvar e = 0; e < P_ENTRIES; e++) begin : g_entry
    localparam int GROUP = slot_group(entry_slot(e));
    localparam int MULT = entry_mult(e);

    logic [P_W-1:0] entry;

    always_ff @(posedge group_clk[GROUP]) begin
      entry <= result[MULT];
    end

    assign p[e] = entry;
  end

  // w and the sent sets, sets[0] sent last
  always_ff @(posedge group_clk[W_GROUP]) begin
    for (int i = 0; i < TAPS; i++) begin
      w[i] <= result[i][W_W-1:0];
    end
    sets[0] <= coef;
    sets[1] <= sets[0];
    sets[2] <= sets[1];
    sets[3] <= sets[2];
  end

  // A clear leaves only the zero set known. It takes the tag after the bank's,
  // so that no set still in use at the lane carries it, or tag 1 after the
  // lane's reset if no set has been written or sent since the reset ended.
  always_ff @(posedge group_clk[W_GROUP]) begin
    if (clear) begin
      tag <= restart ? TAG_W'(1) : tag + TAG_W'(1);
      known <= 4'b0001;
    end else begin
      tag <= tag + TAG_W'(1);
      known <= {known[2:0], 1'b1};
    end
  end

  // The set and tag that the lane loads: the last set sent, copied when the
  // crossing's toggle flips, and kept until the lane has taken it, because a
  // lane clock can stop between the toggle and the lane's load register.
  always_ff @(posedge hold_clk) begin
    if (hold) begin
      sets_held <= sets[0];
      tag_held <= tag;
    end
  end

endmodule
