// Clock gate wrapper

module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire reset,
  input  wire test_enable,
  output wire gclk
);

  // open the gate during reset so that gated registers see it
  wire gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
