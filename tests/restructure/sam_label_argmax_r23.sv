// Vote argmax of build r23, before its compares were made at once.
module sam_label_argmax_r23 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [1:0]  word_index,
  input  logic [63:0] word,
  output logic        best_valid,
  output logic [3:0]  best_class,
  output logic [15:0] best_votes
);

  logic [15:0] count [4];
  logic        pair_low_upper;
  logic        pair_high_upper;
  logic [15:0] pair_low_votes;
  logic [15:0] pair_high_votes;
  logic        word_high;
  logic [1:0]  word_lane;
  logic [15:0] word_votes;

  logic        stage_valid;
  logic [1:0]  stage_index;
  logic [1:0]  stage_lane;
  logic [15:0] stage_votes;
  logic [3:0]  run_class;
  logic [15:0] run_votes;
  logic        stage_wins;

  // BEST LANE OF THE WORD
  // A lane wins only when strictly greater, so ties keep the lower counter.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      count[c] = word[16*c +: 16];
    end
    pair_low_upper = count[1] > count[0];
    pair_high_upper = count[3] > count[2];
    pair_low_votes = pair_low_upper ? count[1] : count[0];
    pair_high_votes = pair_high_upper ? count[3] : count[2];
    word_high = pair_high_votes > pair_low_votes;
    word_lane = word_high ? {1'b1, pair_high_upper} : {1'b0, pair_low_upper};
    word_votes = word_high ? pair_high_votes : pair_low_votes;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      stage_index <= word_index;
      stage_lane <= word_lane;
      stage_votes <= word_votes;
    end
  end

  // RUNNING BEST
  // Words arrive in ascending order, so word 0 restarts the search.
  assign stage_wins = stage_index == 2'd0 || stage_votes > run_votes;

  always_ff @(posedge clk) begin
    if (stage_valid && stage_wins) begin
      run_class <= {stage_index, stage_lane};
      run_votes <= stage_votes;
    end
  end

  assign best_valid = stage_valid && stage_index == 2'd3;
  assign best_class = stage_wins ? {stage_index, stage_lane} : run_class;
  assign best_votes = stage_wins ? stage_votes : run_votes;

endmodule
