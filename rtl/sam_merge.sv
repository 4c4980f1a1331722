// Best match over the four partitions, digit by digit as the reports arrive.
module sam_merge
  import sam_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [47:0] rpt_data,
  input  logic        report_due,

  output logic        best_valid,
  output logic [29:0] best_score,
  output logic [7:0]  best_template,
  output logic        merge_idle
);

  logic [11:0] digit [PARTITIONS];
  logic [3:0]  tied;
  logic [3:0]  keep;
  logic [3:0]  candidates;
  logic [11:0] keep_value;
  logic [1:0]  winner;
  logic        second;
  logic        third;
  logic [11:0] high_digit;
  logic [11:0] middle_digit;
  logic [5:0]  low_digit;
  logic        best_clk;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_digit
    assign digit[p] = third ? {6'd0, rpt_data[12*p+11:12*p+6]} : rpt_data[12*p+11:12*p];
  end

  // TIE SET
  // A partition stays if it is a candidate and no other candidate beats it,
  // so every comparator works in parallel straight off the ports.
  assign candidates = report_due ? 4'hF : tied;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      keep[p] = candidates[p];
      for (int q = 0; q < PARTITIONS; q++) begin
        if ((q != p) && candidates[q] && (digit[q] > digit[p])) begin
          keep[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    keep_value = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      keep_value = keep_value | (keep[p] ? digit[p] : 12'd0);
    end
  end

  always_comb begin
    winner = 2'd3;
    for (int p = PARTITIONS - 1; p >= 0; p--) begin
      if (keep[p]) begin
        winner = 2'(p);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      third <= 1'b0;
      best_valid <= 1'b0;
      tied <= '0;
    end else begin
      second <= report_due;
      third <= second;
      best_valid <= third;
      if (report_due || second) begin
        tied <= keep;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_due) begin
      high_digit <= keep_value;
    end
    if (second) begin
      middle_digit <= keep_value;
    end
  end

  // MERGED BEST
  sam_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (third),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  // The upper digits stay in their own registers until the next report.
  always_ff @(posedge best_clk) begin
    low_digit <= keep_value[5:0];
    best_template <= {winner, rpt_data[12*winner+5 -: 6]};
  end

  assign best_score = {high_digit, middle_digit, low_digit};

  assign merge_idle = !second && !third && !best_valid;

endmodule
