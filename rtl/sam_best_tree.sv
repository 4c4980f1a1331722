// Compare tree from the column bests to the partition best, lowest template on ties.
module sam_best_tree
  import sam_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               load,
  input  logic [COLUMNS-1:0][SCORE_BITS-1:0] column_best,      // running best of slots 0 to 2
  input  logic [COLUMNS-1:0][1:0]            column_slot,
  input  logic [COLUMNS-1:0][SCORE_BITS-1:0] column_last,      // slot 3
  output logic [SCORE_BITS+5:0]              best              // {score, column, slot}
);

  localparam int NODE_BITS = SCORE_BITS + 6;
  localparam int PAIRS = (COLUMNS + 1) / 2;                    // at most 4

  logic [4*PAIRS-1:0][NODE_BITS-1:0] leaf;
  logic                              pair_clk;
  logic [PAIRS-1:0][NODE_BITS-1:0]   pair_q;
  logic [3:0][NODE_BITS-1:0]         node;

  // Four nodes in template order are compared all against all in one level
  // and the winner is selected one-hot. A node wins only over lower nodes
  // with a strictly greater score, so equal scores go to the lowest template,
  // and the path is one comparator and a select instead of two in series.
  function automatic logic [NODE_BITS-1:0] pick4(
    input logic [3:0][NODE_BITS-1:0] candidate
  );
    logic [3:0][3:0] greater;
    logic [3:0]      win;
    logic [NODE_BITS-1:0] chosen;
    greater = '0;
    for (int i = 1; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        greater[i][j] = candidate[i][NODE_BITS-1:6] > candidate[j][NODE_BITS-1:6];
      end
    end
    win[0] = ~greater[1][0] & ~greater[2][0] & ~greater[3][0];
    win[1] = greater[1][0] & ~greater[2][1] & ~greater[3][1];
    win[2] = greater[2][0] & greater[2][1] & ~greater[3][2];
    win[3] = greater[3][0] & greater[3][1] & greater[3][2];
    chosen = '0;
    for (int n = 0; n < 4; n++) begin
      chosen |= candidate[n] & {NODE_BITS{win[n]}};
    end
    return chosen;
  endfunction

  // LEAVES
  // Two a column, the running best before slot 3. A missing column enters
  // with score 0, which never wins.
  for (genvar c = 0; c < 2 * PAIRS; c++) begin : g_leaf
    if (c < COLUMNS) begin : g_column
      assign leaf[2*c] = {column_best[c], 4'(c), column_slot[c]};
      assign leaf[2*c+1] = {column_last[c], 4'(c), 2'd3};
    end else begin : g_empty
      assign leaf[2*c] = '0;
      assign leaf[2*c+1] = '0;
    end
  end

  // LEVEL 1
  // Registered at the edge after the last accumulate. It takes slot 3 of two
  // columns together with their running bests.
  sam_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_q[p] <= pick4(leaf[4*p +: 4]);
    end
  end

  // LEVELS 2 AND 3
  // Held by pair_q until the next pixel, and read by the report register.
  for (genvar n = 0; n < 4; n++) begin : g_node
    if (n < PAIRS) begin : g_pair_node
      assign node[n] = pair_q[n];
    end else begin : g_empty_node
      assign node[n] = '0;
    end
  end

  assign best = pick4(node);

endmodule
