// Model of the kit's clock gate, from its Liberty statetable (Yosys's read_liberty leaves it out)
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always_latch
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
