module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;

  reg enable;

  // An unknown clock level leaves the latch unknown unless its input agrees.
  always @(CLK or GATE)
    if (CLK === 1'b0)
      enable = GATE;
    else if (CLK !== 1'b1 && enable !== GATE)
      enable = 1'bx;

  assign GCLK = CLK & enable;

endmodule
