// Reset synchronizer that asserts and releases on clock edges.
module sam_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Both edges are synchronized so that SRAM-driving flops never clear
  // inside a macro's setup or hold window; scan takes the pin directly.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n_sync = test_mode ? rst_n_async : stage2;

endmodule
