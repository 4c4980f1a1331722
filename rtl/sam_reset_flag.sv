// Flag that a foreign reset sets at once and this clock clears two edges later.
module sam_reset_flag (
  input  logic clk,
  input  logic foreign_rst_n,
  input  logic test_mode,
  output logic in_reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge foreign_rst_n) begin
    if (!foreign_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign in_reset = test_mode ? ~foreign_rst_n : ~stage2;

endmodule
