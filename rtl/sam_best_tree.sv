// Compare tree from the column bests to the partition best, lowest template on ties.
module sam_best_tree
  import sam_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               load,
  input  logic [COLUMNS-1:0][SCORE_BITS-1:0] column_score,
  input  logic [COLUMNS-1:0][1:0]            column_slot,
  output logic [SCORE_BITS+5:0]              best     // {score, column, slot}
);

  localparam int NODE_BITS = SCORE_BITS + 6;
  localparam int PAIRS = (COLUMNS + 1) / 2;        // at most 4

  logic [2*PAIRS-1:0][NODE_BITS-1:0] leaf;
  logic                              pair_clk;
  logic [PAIRS-1:0][NODE_BITS-1:0]   pair_q;
  logic [3:0][NODE_BITS-1:0]         node;

  // The node on the right, which holds the higher template numbers, wins
  // only with a strictly greater score.
  function automatic logic [NODE_BITS-1:0] pick(
    input logic [NODE_BITS-1:0] left,
    input logic [NODE_BITS-1:0] right
  );
    if (right[NODE_BITS-1:6] > left[NODE_BITS-1:6]) begin
      return right;
    end
    return left;
  endfunction

  // LEAVES
  // A missing column enters with score 0, which never wins.
  for (genvar c = 0; c < 2 * PAIRS; c++) begin : g_leaf
    if (c < COLUMNS) begin : g_column
      assign leaf[c] = {column_score[c], 4'(c), column_slot[c]};
    end else begin : g_empty
      assign leaf[c] = '0;
    end
  end

  // LEVEL 1
  // Registered at the edge after the last accumulate together with the
  // slot 3 compare of each column.
  sam_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_q[p] <= pick(leaf[2*p], leaf[2*p+1]);
    end
  end

  // LEVELS 2 AND 3
  // Held by pair_q until the next pixel, and read by the report register.
  // The four pair winners are compared all against all in one level, so the
  // report register sees one comparator and a one-hot select, not two
  // compare-and-select levels in series.
  for (genvar n = 0; n < 4; n++) begin : g_node
    if (n < PAIRS) begin : g_pair_node
      assign node[n] = pair_q[n];
    end else begin : g_empty_node
      assign node[n] = '0;
    end
  end

  logic [3:0][3:0] greater;                        // greater[i][j]: node i beats node j, i > j
  logic [3:0]      win;

  always_comb begin
    greater = '0;
    for (int i = 1; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        greater[i][j] = node[i][NODE_BITS-1:6] > node[j][NODE_BITS-1:6];
      end
    end
  end

  assign win[0] = ~greater[1][0] & ~greater[2][0] & ~greater[3][0];
  assign win[1] = greater[1][0] & ~greater[2][1] & ~greater[3][1];
  assign win[2] = greater[2][0] & greater[2][1] & ~greater[3][2];
  assign win[3] = greater[3][0] & greater[3][1] & greater[3][2];

  always_comb begin
    best = '0;
    for (int n = 0; n < 4; n++) begin
      best |= node[n] & {NODE_BITS{win[n]}};
    end
  end

endmodule
