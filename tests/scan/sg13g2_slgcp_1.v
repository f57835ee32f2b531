// Clock gate with test enable
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable_latch;

  // Pass the enable while the clock is low
  always @*
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
