// The clock gate has no function in the Liberty that the other cell models
// come from, so its model is written here: a latch open while CLK is low.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
