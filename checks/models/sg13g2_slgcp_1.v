// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v
// Clock gate cell for two-state simulation
// ----------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable;

  // transparent while the clock is low
  always_latch begin
    if (!CLK) enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
