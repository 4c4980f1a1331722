// Partition sequencer for the SRAM schedule, the accumulators and the report.
module sam_partition_seq
  import sam_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sample_valid,
  input  logic             pixel_first,
  output logic             pixel_read,
  output logic [7:0]       pixel_word,
  output logic             sample_load,
  output logic [COLUMNS-1:0][SLOTS-1:0] acc_enable,
  output logic [COLUMNS-1:0][SLOTS-1:0] acc_select,
  output logic             best_load,
  output logic             best_first,
  output logic             tree_load,
  output logic [2:0]       report_beat
);

  localparam int TAG_BITS = 5;
  localparam int TAG_DELAY = 3;                    // read address to decode
  localparam int REPORT_DELAY = RPT_EDGE - 260;    // tree load to last beat

  logic [7:0]                          step;       // {band, slot}
  logic [TAG_BITS-1:0]                 tag;
  logic [TAG_DELAY-1:0][TAG_BITS-1:0]  tag_q;

  logic                                tag_valid;
  logic [1:0]                          tag_slot;
  logic                                tag_first;
  logic                                tag_last;
  logic [REPORT_DELAY-1:0]             report_q;

  // READ SCHEDULE
  // Word {slot, band} is read in the cycle after the step register holds
  // it, and captured in the columns three edges after the port register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_read <= 1'b0;
      step <= '0;
    end else begin
      pixel_read <= sample_valid;
      if (pixel_first) begin
        step <= '0;
      end else begin
        step <= step + 8'd1;
      end
    end
  end

  assign pixel_word = {step[1:0], step[7:2]};
  assign sample_load = pixel_read & (step[1:0] == 2'd1);

  // TAG PIPELINE
  // Each pixel carries its own tags to the accumulators, so a pixel that
  // starts a few cycles after the previous one ended leaves its tail intact.
  assign tag = {pixel_read, step[1:0], step[7:2] == 6'd0, step[7:2] == 6'd63};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else begin
      tag_q <= {tag_q[TAG_DELAY-2:0], tag};
    end
  end

  assign {tag_valid, tag_slot, tag_first, tag_last} = tag_q[TAG_DELAY-1];

  // COLUMN CONTROLS
  // Decoded one cycle ahead, so that the selects and clock-gate enables of
  // all columns leave flops and the 30-bit accumulate keeps its cycle.
  // The running best compares slots 0 and 1 while slot 2 finishes, then
  // slot 2 while slot 3 finishes.
  // Each column gets its own copy, placed beside it, because one register
  // could not drive all columns' 30-bit selects within the cycle. The keep
  // stops synthesis from merging the copies.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_controls
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_enable[c] <= '0;
        acc_select[c] <= '0;
      end else begin
        for (int s = 0; s < SLOTS; s++) begin
          acc_enable[c][s] <= tag_valid & (tag_slot == 2'(s));
          acc_select[c][s] <= ~tag_first & (tag_slot == 2'(s));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_load <= 1'b0;
      best_first <= 1'b0;
    end else begin
      best_load <= tag_valid & tag_last & tag_slot[1];
      best_first <= ~tag_slot[0];
    end
  end

  // TREE AND REPORT
  // The tree loads at edge 262 and holds, so RPT_EDGE can be 263 or later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_load <= 1'b0;
      report_q <= '0;
    end else begin
      tree_load <= best_load & ~best_first;
      report_q <= {report_q[REPORT_DELAY-2:0], tree_load};
    end
  end

  assign report_beat = report_q[REPORT_DELAY-1:REPORT_DELAY-3];

endmodule
