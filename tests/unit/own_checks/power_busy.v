// Small design for the idle power check

module power_busy (core_clk, enable, data_in, data_out);
  input core_clk;
  input enable;
  input data_in;
  output data_out;
  wire gclk;
  wire n1;
  wire n2;
  wire n3;
  wire q1;
  wire q2;
  wire q3;
  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(enable), .SE(1'b0), .GCLK(gclk));
  INVx1_ASAP7_75t_R u_inv (.A(data_in), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(gclk), .D(n1), .QN(q1));
  XOR2xp5_ASAP7_75t_R u_xor (.A(q1), .B(data_in), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(gclk), .D(n2), .QN(q2));
  NAND2xp5_ASAP7_75t_R u_nand (.A(q1), .B(q2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(gclk), .D(n3), .QN(q3));
  BUFx2_ASAP7_75t_R u_buf (.A(q3), .Y(data_out));
endmodule
