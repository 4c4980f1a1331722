module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;

  wire next = SCE ? SCD : D;

  // An unknown clear or clock edge gives an unknown state unless both outcomes agree.
  always @(posedge CLK or negedge RESET_B)
    if (RESET_B === 1'b0)
      Q <= 1'b0;
    else if (RESET_B === 1'b1 && CLK === 1'b1)
      Q <= next;
    else if (RESET_B === 1'b1)
      Q <= Q === next ? Q : 1'bx;
    else
      Q <= Q === 1'b0 && next === 1'b0 ? 1'b0 : 1'bx;

endmodule
