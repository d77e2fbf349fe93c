// Netlist with too many SLVT cells

module ceiba_tnr (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_R u3 (.A(n2), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u4 (.CLK(clk), .D(n3), .QN(n4));
  INVx2_ASAP7_75t_R u5 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  FILLER_ASAP7_75t_R fill1 ();
  DECAPx2_ASAP7_75t_R decap1 ();
endmodule
