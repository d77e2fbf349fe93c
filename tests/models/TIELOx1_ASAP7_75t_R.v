// Tie-low cell, simulation model

module TIELOx1_ASAP7_75t_R (
  output wire L
);

  assign L = 1'b0;

endmodule
