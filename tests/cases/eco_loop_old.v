// A register fed through two gates that close a loop, for the patch script's bad case
module eco_loop (clk, a, y);
 input clk;
 input a;
 output y;
 wire d;
 wire loop;
 wire q;
 NAND2xp5_ASAP7_75t_R gate0 (.A(a), .B(loop), .Y(d));
 NAND2xp5_ASAP7_75t_R gate1 (.A(d), .B(q), .Y(loop));
 DFFHQNx1_ASAP7_75t_R state (.CLK(clk), .D(d), .QN(q));
 BUFx2_ASAP7_75t_R out (.A(q), .Y(y));
endmodule
