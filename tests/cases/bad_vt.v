module bad_vt (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  INVx1_ASAP7_75t_R u4 (.A(a), .Y());
endmodule
