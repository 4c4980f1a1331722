// Class lookup, threshold test and vote of the winning template.
module sam_classify (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        best_valid,
  input  logic [29:0] best_score,
  input  logic [7:0]  best_template,
  input  logic        pixel_dark,

  output logic        fill_valid,
  output logic        fill_fg,
  output logic [3:0]  fill_vote,

  input  logic        class_en,
  input  logic        class_write,
  input  logic [7:0]  class_addr,
  input  logic [15:0] class_wdata,
  output logic [15:0] class_rdata,

  output logic [29:0] last_score,
  output logic [13:0] last_result,
  output logic        classify_idle
);

  logic [15:0] table_rdata;
  logic [15:0] entry;
  logic        lookup;
  logic        decide;
  logic        hit;
  logic [3:0]  class_id;
  logic        last_clk;

  // CLASS TABLE
  // Configuration only runs while no pixel is in flight, so the two users
  // never meet on the port.
  sam_sram_1p_256x16 u_class_table (
    .clk   (clk),
    .en    (best_valid || class_en),
    .write (class_en && class_write),
    .addr  (class_en ? class_addr : best_template),
    .wdata (class_wdata),
    .wmask (16'hFFFF),
    .rdata (table_rdata)
  );

  always_ff @(posedge clk) begin
    entry <= table_rdata;
  end

  assign class_rdata = entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup <= 1'b0;
      decide <= 1'b0;
    end else begin
      lookup <= best_valid;
      decide <= lookup;
    end
  end

  // DECISION
  assign class_id = entry[15:12];
  assign hit = (best_score[29:12] >= {6'd0, entry[11:0]});
  assign fill_valid = decide;
  assign fill_fg = !pixel_dark && !(hit && (class_id == 4'd0));
  assign fill_vote = hit ? class_id : 4'd0;

  // LAST RESULT
  // The gate opens during reset, so that the snapshot clears even where the
  // reset was already low when the clock started.
  sam_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (decide | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_score <= '0;
      last_result <= '0;
    end else begin
      last_score <= best_score;
      last_result <= {pixel_dark, hit, class_id, best_template};
    end
  end

  assign classify_idle = !lookup && !decide;

endmodule
