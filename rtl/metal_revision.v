// Metal revision field

module metal_revision #(
  parameter WIDTH = 4,
  parameter VALUE = 0
) (
  output wire [WIDTH-1:0] value
);

  genvar index;

  // Each bit has a tie cell of either value in the base layers, so a
  // metal-only change can move the bit to the other one.
  generate
    for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
      wire high;
      wire low;

      TIEHIx1_ASAP7_75t_R u_high (
        .H (high)
      );

      TIELOx1_ASAP7_75t_R u_low (
        .L (low)
      );

      assign value[index] = VALUE[index] ? high : low;
    end
  endgenerate

endmodule
