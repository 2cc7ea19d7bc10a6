// Functional model of the kit's AO21x2 cell, for simulation and the own
// equivalence check; the kit's Liberty gives its timing.
module AO21x2_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B
);

  assign Y = (A1 & A2) | B;

endmodule
