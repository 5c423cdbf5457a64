// Integrated clock gate model

// Liberty gives this cell as a latch without a function, so its model is
// written here: the enable latch is open while CLK is low.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;

  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
