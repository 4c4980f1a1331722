module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input GATE;
  input SCE;
  input CLK;

  reg enable;

  // An unknown clock level leaves the latch unknown unless its input agrees.
  always @(CLK or GATE or SCE)
    if (CLK === 1'b0)
      enable = GATE | SCE;
    else if (CLK !== 1'b1 && enable !== (GATE | SCE))
      enable = 1'bx;

  assign GCLK = CLK & enable;

endmodule
