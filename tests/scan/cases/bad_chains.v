// Four faults for the chain trace: chain 0 mixes two clocks, chain 1 ends
// on a synchronizer's first stage, chain 2 has a lockup latch on another
// clock, and the clock gate's test enable is tied low

module bad_chains (clk_a, clk_b, scan_en, scan_in, scan_out);
  input clk_a;
  input clk_b;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire gated_a;
  wire low;
  wire a0_q;
  wire b0_q;
  wire a1_q;
  wire s1_q;
  wire s2_q;
  wire a2_q;
  wire lockup_q;
  wire a3_q;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx2_ASAP7_75t_L \u_gate.u_icg  (.CLK(clk_a), .ENA(low), .SE(low), .GCLK(gated_a));

  SDFHx1_ASAP7_75t_R \a0_reg  (.CLK(gated_a), .D(b0_q), .SE(scan_en), .SI(scan_in[0]), .QN(a0_q));
  SDFHx1_ASAP7_75t_R \b0_reg  (.CLK(clk_b), .D(s2_q), .SE(scan_en), .SI(a0_q), .QN(b0_q));
  BUFx2_ASAP7_75t_R out0 (.A(b0_q), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R \a1_reg  (.CLK(clk_b), .D(a1_q), .SE(scan_en), .SI(scan_in[1]), .QN(a1_q));
  SDFHx1_ASAP7_75t_R \u_sync.stage2  (.CLK(clk_b), .D(s1_q), .SE(scan_en), .SI(a1_q), .QN(s2_q));
  SDFHx1_ASAP7_75t_R \u_sync.stage1  (.CLK(clk_b), .D(a0_q), .SE(scan_en), .SI(s2_q), .QN(s1_q));
  BUFx2_ASAP7_75t_R out1 (.A(s1_q), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R \a2_reg  (.CLK(clk_a), .D(a3_q), .SE(scan_en), .SI(scan_in[2]), .QN(a2_q));
  DLLx1_ASAP7_75t_L lockup (.CLK(clk_b), .D(a2_q), .Q(lockup_q));
  SDFHx1_ASAP7_75t_R \a3_reg  (.CLK(clk_a), .D(a2_q), .SE(scan_en), .SI(lockup_q), .QN(a3_q));
  BUFx2_ASAP7_75t_R out2 (.A(a3_q), .Y(scan_out[2]));
endmodule
