// Single-port 256x48 SRAM with bit-masked writes.
module sam_sram_1p_256x48 (
  input  logic        clk,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  input  logic [47:0] wmask,
  output logic [47:0] rdata
);

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

endmodule
