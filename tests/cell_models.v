// Clock gate model for netlist simulation
`timescale 1ns / 1ps

// The Liberty reader leaves this cell out, since its latch is a state table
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
