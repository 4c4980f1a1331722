// Hardened partition of COLUMNS x 4 templates with its port registers.
module sam_partition
  import sam_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [SAMPLE_BITS-1:0] bc_data,
  input  logic                   bc_valid,
  input  logic                   bc_first,
  input  logic [1:0]             cfg_op,
  input  logic                   cfg_sel,
  output logic [SAMPLE_BITS-1:0] rpt_data,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out
);

  localparam int LANES = 4;                        // 12-bit lanes in an SRAM word
  localparam int REPORT_BITS = SCORE_BITS + 6;

  logic                   rst_n_q;
  logic                   part_rst_n;

  logic [SAMPLE_BITS-1:0] bc_data_q;
  logic                   bc_valid_q;
  logic                   bc_first_q;
  logic [1:0]             cfg_op_q;
  logic                   cfg_sel_q;

  logic                   pixel_read;
  logic [7:0]             pixel_word;
  logic                   sample_load;
  logic [COLUMNS-1:0][SLOTS-1:0] acc_enable;
  logic [COLUMNS-1:0][SLOTS-1:0] acc_select;
  logic                   best_load;
  logic                   best_first;
  logic                   tree_load;
  logic [2:0]             report_beat;

  logic [7:0]             cfg_word;
  logic                   cfg_en_a;
  logic                   cfg_en_b;
  logic                   cfg_write;
  logic [COLUMNS-1:0]     lane_mask;
  logic [SAMPLE_BITS-1:0] read_data;

  logic                   sample_clk;

  logic [7:0]                   sram_addr;
  logic [LANES*SAMPLE_BITS-1:0] sram_wdata;
  logic [LANES*SAMPLE_BITS-1:0] wmask_a;
  logic [LANES*SAMPLE_BITS-1:0] wmask_b;
  logic [LANES*SAMPLE_BITS-1:0] rdata_a;
  logic [LANES*SAMPLE_BITS-1:0] rdata_b;

  logic [COLUMNS-1:0][SAMPLE_BITS-1:0] lane_data;
  logic [COLUMNS-1:0][SCORE_BITS-1:0]  column_best;
  logic [COLUMNS-1:0][1:0]             column_slot;
  logic [COLUMNS-1:0][SCORE_BITS-1:0]  column_last;
  logic [REPORT_BITS-1:0]              best;
  logic [SAMPLE_BITS-1:0]              report_next;

  // RESET PIPELINE
  // A plain flop is enough because the top asserts and releases rst_n on
  // clock edges. It gives the reset flops inside a full cycle of recovery.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign part_rst_n = test_mode ? rst_n : rst_n_q;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    bc_data_q <= bc_data;
  end

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      bc_valid_q <= 1'b0;
      bc_first_q <= 1'b0;
      cfg_op_q <= CFG_IDLE;
      cfg_sel_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      bc_first_q <= bc_first;
      cfg_op_q <= cfg_op;
      cfg_sel_q <= cfg_sel;
    end
  end

  // SEQUENCER
  sam_partition_seq u_seq (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .sample_valid (bc_valid_q),
    .pixel_first  (bc_first_q),
    .pixel_read   (pixel_read),
    .pixel_word   (pixel_word),
    .sample_load  (sample_load),
    .acc_enable   (acc_enable),
    .acc_select   (acc_select),
    .best_load    (best_load),
    .best_first   (best_first),
    .tree_load    (tree_load),
    .report_beat  (report_beat)
  );

  // CONFIGURATION
  sam_partition_cfg u_cfg (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .cfg_op    (cfg_op_q),
    .cfg_sel   (cfg_sel_q),
    .cfg_data  (bc_data_q),
    .lane_data (lane_data),
    .cfg_word  (cfg_word),
    .cfg_en_a  (cfg_en_a),
    .cfg_en_b  (cfg_en_b),
    .cfg_write (cfg_write),
    .lane_mask (lane_mask),
    .read_data (read_data)
  );

  // SAMPLE HOLD
  // Loaded once a band, so it serves the four slots of the band three
  // cycles after the port register. Each column keeps its own copy.
  sam_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  // SRAMS
  assign sram_addr = pixel_read ? pixel_word : cfg_word;
  assign sram_wdata = {LANES{bc_data_q}};

  always_comb begin
    wmask_a = '0;
    wmask_b = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (c < SRAM_COLUMNS) begin
        wmask_a[c*SAMPLE_BITS +: SAMPLE_BITS] = {SAMPLE_BITS{lane_mask[c]}};
      end else begin
        wmask_b[(c-SRAM_COLUMNS)*SAMPLE_BITS +: SAMPLE_BITS] = {SAMPLE_BITS{lane_mask[c]}};
      end
    end
  end

  sam_sram_1p_256x48 u_sram_a (
    .clk   (clk),
    .en    (pixel_read | cfg_en_a),
    .write (cfg_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .wmask (wmask_a),
    .rdata (rdata_a)
  );

  sam_sram_1p_256x48 u_sram_b (
    .clk   (clk),
    .en    (pixel_read | cfg_en_b),
    .write (cfg_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .wmask (wmask_b),
    .rdata (rdata_b)
  );

  // MAC COLUMNS
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [SAMPLE_BITS-1:0] ref_lane;

    if (c < SRAM_COLUMNS) begin : g_lane_a
      assign ref_lane = rdata_a[c*SAMPLE_BITS +: SAMPLE_BITS];
    end else begin : g_lane_b
      assign ref_lane = rdata_b[(c-SRAM_COLUMNS)*SAMPLE_BITS +: SAMPLE_BITS];
    end

    sam_mac_column u_column (
      .clk          (clk),
      .scan_en      (scan_en),
      .ref_lane     (ref_lane),
      .sample_clk   (sample_clk),
      .sample_in    (bc_data_q),
      .acc_enable   (acc_enable[c]),
      .acc_select   (acc_select[c]),
      .best_load    (best_load),
      .best_first   (best_first),
      .ref_lane_q   (lane_data[c]),
      .column_best  (column_best[c]),
      .column_slot  (column_slot[c]),
      .column_last  (column_last[c])
    );
  end

  // BEST TREE
  sam_best_tree u_tree (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (tree_load),
    .column_best  (column_best),
    .column_slot  (column_slot),
    .column_last  (column_last),
    .best         (best)
  );

  // REPORT
  // The tree holds its best until the next pixel, so the three beats are
  // picked from it directly and no shift register is needed.
  always_comb begin
    report_next = read_data;
    report_next |= best[35:24] & {SAMPLE_BITS{report_beat[0]}};
    report_next |= best[23:12] & {SAMPLE_BITS{report_beat[1]}};
    report_next |= best[11:0] & {SAMPLE_BITS{report_beat[2]}};
  end

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      rpt_data <= '0;
    end else begin
      rpt_data <= report_next;
    end
  end

  // SCAN
  // Chains are stitched by the flow.
  assign scan_out = '0;

endmodule
