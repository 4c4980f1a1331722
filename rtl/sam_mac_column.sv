// MAC column with four slot accumulators and the running best of its slots.
module sam_mac_column
  import sam_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [SAMPLE_BITS-1:0] ref_lane,
  input  logic                   sample_clk,
  input  logic [SAMPLE_BITS-1:0] sample_in,
  input  logic [SLOTS-1:0]       acc_enable,
  input  logic [SLOTS-1:0]       acc_select,
  input  logic                   best_load,
  input  logic                   best_first,
  output logic [SAMPLE_BITS-1:0] ref_lane_q,
  output logic [SCORE_BITS-1:0]  column_best,
  output logic [1:0]             column_slot,
  output logic [SCORE_BITS-1:0]  column_last
);

  localparam int DIGIT_BITS = SAMPLE_BITS / 3;
  localparam int PARTIAL_BITS = SAMPLE_BITS + DIGIT_BITS;
  localparam int PRODUCT_BITS = 2 * SAMPLE_BITS;

  logic [SAMPLE_BITS-1:0]           sample;
  logic [2:0][PARTIAL_BITS-1:0]     partial;
  logic [PRODUCT_BITS-1:0]          product;

  logic [SLOTS-1:0]                 acc_clk;
  logic [SLOTS-1:0][SCORE_BITS-1:0] acc_q;
  logic [SCORE_BITS-1:0]            acc_feedback;
  logic [SCORE_BITS-1:0]            acc_sum;

  logic                             best_clk;
  logic [SCORE_BITS-1:0]            compare_low;
  logic [SCORE_BITS-1:0]            compare_high;
  logic                             high_greater;
  logic [SCORE_BITS-1:0]            best_score_next;
  logic [1:0]                       best_slot_next;
  logic [SCORE_BITS-1:0]            best_score;
  logic [1:0]                       best_slot;

  // READ CAPTURE
  always_ff @(posedge clk) begin
    ref_lane_q <= ref_lane;
  end

  // SAMPLE COPY
  // One copy a column keeps the sample's fanout inside the column. The keep
  // stops synthesis from merging the copies back into one register.
  (* keep *)
  always_ff @(posedge sample_clk) begin
    sample <= sample_in;
  end

  // MULTIPLIER
  // Three 12x4 partial products, then their sum, to balance the two stages.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 3; d++) begin
      partial[d] <= sample * ref_lane_q[d*DIGIT_BITS +: DIGIT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    product <= PRODUCT_BITS'(partial[0]) + {partial[1], DIGIT_BITS'(0)} + {partial[2], (2*DIGIT_BITS)'(0)};
  end

  // ACCUMULATORS
  // The select is all zero on band 0, which starts each slot from zero.
  always_comb begin
    acc_feedback = '0;
    for (int s = 0; s < SLOTS; s++) begin
      acc_feedback |= acc_q[s] & {SCORE_BITS{acc_select[s]}};
    end
  end

  assign acc_sum = acc_feedback + SCORE_BITS'(product);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    sam_clock_gate u_gate (
      .clk         (clk),
      .enable      (acc_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (acc_clk[s])
    );

    logic [SCORE_BITS-1:0] acc;

    always_ff @(posedge acc_clk[s]) begin
      acc <= acc_sum;
    end

    assign acc_q[s] = acc;
  end

  // RUNNING BEST
  // Slot 1 against slot 0 first, then slot 2 against the best of both. A
  // later slot wins only with a strictly greater score.
  assign compare_low = best_first ? acc_q[0] : best_score;
  assign compare_high = best_first ? acc_q[1] : acc_q[2];
  assign high_greater = compare_high > compare_low;

  always_comb begin
    if (high_greater) begin
      best_score_next = compare_high;
      best_slot_next = best_first ? 2'd1 : 2'd2;
    end else begin
      best_score_next = compare_low;
      best_slot_next = best_first ? 2'd0 : best_slot;
    end
  end

  sam_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_score <= best_score_next;
    best_slot <= best_slot_next;
  end

  // SLOT 3
  // Compared in the tree's first level, not here, to keep one comparator on
  // the path after the last accumulate.
  assign column_best = best_score;
  assign column_slot = best_slot;
  assign column_last = acc_q[3];

endmodule
