// Small block for the constraint reading check
module ceiba_tnr (clock, data_in, data_out);
  input clock;
  input data_in;
  output data_out;

  BUFx2_ASAP7_75t_R u_buffer (.A(data_in), .Y(data_out));
endmodule
