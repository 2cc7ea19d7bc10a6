// The clock gate as GCLK = CLK & (ENA | SE) for make late-select-equiv. The
// enable latch is a timing device; with it, the equivalence passes cannot
// match the latch states (they stay unproven even in the unchanged issue
// gate), so the check compares the gated clocks as logic instead.
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
