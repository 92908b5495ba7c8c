// The same register without the loop
module eco_loop (clk, a, y);
 input clk;
 input a;
 output y;
 wire d;
 wire q;
 NAND2xp5_ASAP7_75t_R gate0 (.A(a), .B(q), .Y(d));
 DFFHQNx1_ASAP7_75t_R state (.CLK(clk), .D(d), .QN(q));
 BUFx2_ASAP7_75t_R out (.A(q), .Y(y));
endmodule
