// Two-flop synchronizer for a level.
module sam_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic in,
  output logic out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= in;
      stage2 <= stage1;
    end
  end

  assign out = stage2;

endmodule
