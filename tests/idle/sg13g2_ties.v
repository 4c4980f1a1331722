// Behavioural models of the two tie cells that sam_revision instantiates, for the RTL benches in this
// folder. The clock gate's model is tests/scan/sg13g2_slgcp_1.v.
module sg13g2_tiehi (output L_HI);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (output L_LO);
  assign L_LO = 1'b0;
endmodule
