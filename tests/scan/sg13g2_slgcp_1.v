// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v : clock gate model for scan simulation
// ----------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) enable_latch <= GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
