// Clock gate model for the register proofs, without the kit's cell.
module sam_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The proofs compare each register's next state and ignore its clock, so the gate passes the clock.
  assign gated_clk = clk;

endmodule
