// ============================================================================
// ICGx1_ASAP7_75t_R.v : simulation model of the clock gate cell
// ============================================================================

// For the project's own simulations only. The latch is open while the clock
// is low, so the enable is taken at the rising edge without a glitch.

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
