// Metal revision field of the ID register, one pair of kit tie cells a bit.
module sam_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  // A metal revision moves a bit's wire from one cell of its pair to the
  // other, so both cells are kept whether their output is used or not.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *)
    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
