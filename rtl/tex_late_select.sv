// y = base | (late & term), with the late input one cell from the output.
// A decision that the texel_ready input can still change is split into the
// part that holds without it (base) and the part that needs it (term), and
// the two meet here. Synthesis would otherwise restructure the decision
// around the input as if it came from a register, and the input, which
// arrives 360 ps into the cycle, reached the output buffer's clock gates
// through 13 cells (run top-place-05) and missed them by 273 ps before
// repair (run top-cts-07). The cell is instantiated, like the clock gate,
// so that synthesis keeps it whole.
module tex_late_select (
  input  logic late,
  input  logic term,
  input  logic base,
  output logic y
);

  AO21x2_ASAP7_75t_R u_ao21 (
    .A1 (late),
    .A2 (term),
    .B  (base),
    .Y  (y)
  );

endmodule
