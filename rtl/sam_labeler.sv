// Run-length labeler that groups result pixels into objects and sends a record for each closed one.
module sam_labeler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [1:0]  res_kind,
  input  logic [7:0]  res_x,
  input  logic        res_fg,
  input  logic [3:0]  res_vote,
  output logic        lab_idle,
  output logic        lab_overflow,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data
);

  import sam_pkg::*;

  // DESCRIPTOR AND LABEL LAYOUT
  localparam int DESC_PIXELS = 48;
  localparam int DESC_X_MIN = 40;
  localparam int DESC_X_MAX = 32;
  localparam int DESC_FIRST = 16;
  localparam int DESC_LAST = 0;
  localparam int LABEL_VALID = 6;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_READ,
    ST_WAIT,
    ST_RIGHT_LOOKUP,
    ST_DECIDE,
    ST_COMMIT,
    ST_NEW,
    ST_VOTE_READ_A,
    ST_VOTE_READ_B,
    ST_VOTE_FIRST,
    ST_VOTE_SECOND,
    ST_VOTE_WRITE,
    ST_SWEEP,
    ST_PRIME_WAIT,
    ST_PRIME_LOAD,
    ST_DRAIN
  } state_t;

  typedef enum logic [2:0] {
    ACT_BACKGROUND,
    ACT_OVERFLOW,
    ACT_NEW,
    ACT_VOTE,
    ACT_MERGE
  } action_t;

  state_t      state;
  action_t     action;

  // Pixel in progress
  logic [7:0]  pixel_x;
  logic        pixel_fg;
  logic [3:0]  pixel_vote;
  logic        right_in_range;
  logic [6:0]  right_label;
  logic [5:0]  target;              // survivor, new or voted object
  logic [5:0]  merged;              // object merged away
  logic [1:0]  word;
  logic [1:0]  last_word;
  logic        desc_pending;

  // Line state
  logic [15:0] line;
  logic [8:0]  line_pixels;
  logic [8:0]  prev_pixels;
  logic [6:0]  left_label;
  logic [6:0]  above_left_label;
  logic [6:0]  above_label;

  // SRAM ports and capture flops
  logic        label_write_en;
  logic [15:0] label_write_data;
  logic        label_read_en;
  logic [7:0]  label_read_addr;
  logic [15:0] label_read_data;
  logic [6:0]  label_capture;
  logic        vote_en;
  logic        vote_write;
  logic [7:0]  vote_addr;
  logic [63:0] vote_wdata;
  logic [63:0] vote_rdata;
  logic [63:0] vote_capture;
  logic [63:0] vote_acc;
  logic        desc_en;
  logic        desc_write;
  logic [5:0]  desc_addr;
  logic [63:0] desc_wdata;
  logic [63:0] desc_rdata;
  logic [63:0] desc_capture;
  logic [63:0] desc_acc;

  // Object sets and aliases
  logic        free_any;
  logic [5:0]  free_id;
  logic        close_any;
  logic [5:0]  close_next;
  logic        objects_busy;
  logic [5:0]  above_lookup;
  logic [5:0]  alias_lookup;
  logic [5:0]  alias_root;
  logic [5:0]  above_root;
  logic [5:0]  right_root;
  logic        commit;
  logic        commit_new;
  logic        commit_merge;
  logic        commit_touch;
  logic        finish_line;
  logic        finish_flush;

  // Close sweep
  logic        sweep_flush;
  logic        close_active;
  logic [5:0]  close_id;
  logic [1:0]  close_word;
  logic        close_issue;
  logic        close_pick;
  logic        close_room;
  logic        close_slot;
  logic        sweep_done;
  logic [1:0]  in_flight;
  logic [1:0]  record_count;
  logic        token1_valid;
  logic [1:0]  token1_word;
  logic        token2_valid;
  logic [1:0]  token2_word;
  logic        best_valid;
  logic [3:0]  best_class;
  logic [15:0] best_votes;
  logic [43:0] record_fields;

  // MEMORIES

  sam_sram_2p_256x16 u_label_ram (
    .clk        (clk),
    .write_en   (label_write_en),
    .write_addr (pixel_x),
    .write_data (label_write_data),
    .read_en    (label_read_en),
    .read_addr  (label_read_addr),
    .read_data  (label_read_data)
  );

  sam_sram_1p_256x64 u_vote_ram (
    .clk   (clk),
    .en    (vote_en),
    .write (vote_write),
    .addr  (vote_addr),
    .wdata (vote_wdata),
    .wmask ({64{1'b1}}),
    .rdata (vote_rdata)
  );

  sam_sram_1p_64x64 u_descriptor_ram (
    .clk   (clk),
    .en    (desc_en),
    .write (desc_write),
    .addr  (desc_addr),
    .wdata (desc_wdata),
    .wmask ({64{1'b1}}),
    .rdata (desc_rdata)
  );

  always_ff @(posedge clk) begin
    label_capture <= label_read_data[6:0];
    vote_capture <= vote_rdata;
    desc_capture <= desc_rdata;
  end

  // CONTROL

  assign res_ready = state == ST_IDLE;
  assign commit = state == ST_COMMIT;
  assign sweep_done = state == ST_SWEEP && !close_active && !close_any && in_flight == 2'd0;
  assign finish_line = sweep_done && !sweep_flush;
  assign finish_flush = sweep_done && sweep_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      sweep_flush <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (res_valid && res_kind == RES_PIXEL) begin
            state <= ST_READ;
          end else if (res_valid && (res_kind == RES_LINE_END || res_kind == RES_FLUSH)) begin
            state <= ST_SWEEP;
            sweep_flush <= res_kind == RES_FLUSH;
          end
        end
        ST_READ: state <= ST_WAIT;
        ST_WAIT: state <= ST_RIGHT_LOOKUP;
        ST_RIGHT_LOOKUP: state <= ST_DECIDE;
        ST_DECIDE: state <= ST_COMMIT;
        ST_COMMIT: begin
          case (action)
            ACT_NEW: state <= ST_NEW;
            ACT_VOTE: state <= ST_VOTE_READ_A;
            ACT_MERGE: state <= ST_VOTE_READ_A;
            default: state <= ST_IDLE;
          endcase
        end
        ST_NEW: begin
          if (word == 2'd3) begin
            state <= ST_IDLE;
          end
        end
        ST_VOTE_READ_A: state <= ST_VOTE_READ_B;
        ST_VOTE_READ_B: state <= ST_VOTE_FIRST;
        ST_VOTE_FIRST: state <= action == ACT_MERGE ? ST_VOTE_SECOND : ST_VOTE_WRITE;
        ST_VOTE_SECOND: state <= ST_VOTE_WRITE;
        ST_VOTE_WRITE: state <= word == last_word ? ST_IDLE : ST_VOTE_READ_A;
        ST_SWEEP: begin
          if (finish_line) begin
            state <= ST_PRIME_WAIT;
          end else if (finish_flush) begin
            state <= ST_DRAIN;
          end
        end
        ST_PRIME_WAIT: state <= ST_PRIME_LOAD;
        ST_PRIME_LOAD: state <= ST_DRAIN;
        ST_DRAIN: begin
          if (record_count == 2'd0) begin
            state <= ST_IDLE;
          end
        end
        default: state <= ST_IDLE;
      endcase
    end
  end

  // PIXEL

  always_ff @(posedge clk) begin
    if (state == ST_IDLE) begin
      pixel_x <= res_x;
      pixel_fg <= res_fg;
      pixel_vote <= res_vote;
    end
  end

  // Above-right read ahead
  assign label_read_en = state == ST_READ || finish_line;
  assign label_read_addr = finish_line ? 8'd0 : pixel_x + 8'd1;

  always_ff @(posedge clk) begin
    if (state == ST_READ) begin
      right_in_range <= {1'b0, pixel_x} + 9'd1 < prev_pixels;
    end
  end

  // Neighbours
  // Left, above-left and above always belong to one object when labelled, so
  // a merge can only pair that group with above-right. The group is looked up
  // in ST_WAIT and above-right in ST_RIGHT_LOOKUP, each into a register, to
  // keep the table read out of the decision's cycle. The table is written in
  // a pixel's ST_COMMIT, at least six cycles before the next pixel's first
  // lookup, so it needs no bypass.
  assign above_lookup = above_label[LABEL_VALID] ? above_label[5:0] : above_left_label[5:0];
  assign alias_lookup = state == ST_WAIT ? above_lookup : label_capture[5:0];

  sam_label_alias u_alias (
    .clk           (clk),
    .set_en        (commit_new),
    .set_id        (target),
    .redirect_en   (commit_merge),
    .redirect_from (merged),
    .redirect_to   (target),
    .lookup        (alias_lookup),
    .root_of       (alias_root)
  );

  always_ff @(posedge clk) begin
    if (state == ST_WAIT) begin
      above_root <= alias_root;
    end
    if (state == ST_RIGHT_LOOKUP) begin
      right_root <= alias_root;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_label <= '0;
    end else if (state == ST_RIGHT_LOOKUP) begin
      right_label <= {label_capture[LABEL_VALID] && right_in_range, label_capture[5:0]};
    end
  end

  logic       group_valid;
  logic [5:0] group_root;
  logic       right_valid;

  assign group_valid = left_label[LABEL_VALID] || above_label[LABEL_VALID] || above_left_label[LABEL_VALID];
  assign group_root = left_label[LABEL_VALID] ? left_label[5:0] : above_root;
  assign right_valid = right_label[LABEL_VALID];

  action_t    decision;

  always_comb begin
    if (!pixel_fg) begin
      decision = ACT_BACKGROUND;
    end else if (!group_valid && !right_valid) begin
      decision = free_any ? ACT_NEW : ACT_OVERFLOW;
    end else if (group_valid && right_valid && group_root != right_root) begin
      decision = ACT_MERGE;
    end else begin
      decision = ACT_VOTE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      action <= ACT_BACKGROUND;
      target <= '0;
      merged <= '0;
    end else if (state == ST_DECIDE) begin
      action <= decision;
      if (!group_valid && !right_valid) begin
        target <= free_id;
      end else if (group_valid && right_valid) begin
        target <= group_root < right_root ? group_root : right_root;
        merged <= group_root < right_root ? right_root : group_root;
      end else begin
        target <= group_valid ? group_root : right_root;
      end
    end
  end

  // The object-set and alias updates of the commit get their own strobes,
  // because each fans out to every entry of the tables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_new <= 1'b0;
      commit_merge <= 1'b0;
      commit_touch <= 1'b0;
    end else begin
      commit_new <= state == ST_DECIDE && decision == ACT_NEW;
      commit_merge <= state == ST_DECIDE && decision == ACT_MERGE;
      commit_touch <= state == ST_DECIDE && (decision == ACT_VOTE || decision == ACT_MERGE);
    end
  end

  // Window and line registers
  logic [6:0] commit_label;

  assign commit_label = (action == ACT_BACKGROUND || action == ACT_OVERFLOW) ? 7'd0 : {1'b1, target};
  assign label_write_en = commit;
  assign label_write_data = {9'd0, commit_label};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
      line_pixels <= '0;
      prev_pixels <= '0;
      left_label <= '0;
      above_left_label <= '0;
      above_label <= '0;
    end else if (commit) begin
      line_pixels <= {1'b0, pixel_x} + 9'd1;
      left_label <= commit_label;
      above_left_label <= above_label;
      above_label <= right_label;
    end else if (finish_line) begin
      line <= line + 16'd1;
      line_pixels <= '0;
      prev_pixels <= line_pixels;
      left_label <= '0;
      above_left_label <= '0;
    end else if (state == ST_PRIME_LOAD) begin
      above_label <= {label_capture[LABEL_VALID] && prev_pixels != 9'd0, label_capture[5:0]};
    end else if (finish_flush) begin
      line_pixels <= '0;
      prev_pixels <= '0;
      left_label <= '0;
      above_left_label <= '0;
      above_label <= '0;
    end
  end

  assign lab_overflow = commit && action == ACT_OVERFLOW;

  // OBJECT SETS

  sam_label_ids u_ids (
    .clk        (clk),
    .rst_n      (rst_n),
    .alloc_en   (commit_new),
    .alloc_id   (target),
    .touch_en   (commit_touch),
    .touch_id   (target),
    .merge_en   (commit_merge),
    .merge_id   (merged),
    .close_en   (close_pick),
    .close_id   (close_next),
    .untouch    (state == ST_IDLE && res_valid && res_kind == RES_FLUSH),
    .line_end   (finish_line),
    .flush      (finish_flush),
    .free_any   (free_any),
    .free_id    (free_id),
    .close_any  (close_any),
    .close_next (close_next),
    .busy       (objects_busy)
  );

  // VOTE AND DESCRIPTOR UPDATE
  // The accumulators start from the pixel's own contribution, then add the
  // survivor's word and, for a merge, the merged object's word. A merge runs
  // over all four words and the descriptor goes along with the first.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      last_word <= '0;
      desc_pending <= 1'b0;
    end else if (commit) begin
      word <= action == ACT_VOTE ? pixel_vote[3:2] : 2'd0;
      last_word <= action == ACT_VOTE ? pixel_vote[3:2] : 2'd3;
      desc_pending <= 1'b1;
    end else if (state == ST_NEW || state == ST_VOTE_WRITE) begin
      word <= word + 2'd1;
      desc_pending <= 1'b0;
    end
  end

  // Vote counters
  logic        vote_add;
  logic [16:0] lane_sum [4];
  logic [63:0] vote_sum;
  logic [63:0] vote_new;

  assign vote_add = state == ST_VOTE_FIRST || (state == ST_VOTE_SECOND);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lane_sum[c] = {1'b0, vote_acc[16*c +: 16]} + {1'b0, vote_capture[16*c +: 16]};
      vote_sum[16*c +: 16] = lane_sum[c][16] ? 16'hffff : lane_sum[c][15:0];
      vote_new[16*c +: 16] = 16'(word == pixel_vote[3:2] && 2'(c) == pixel_vote[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_VOTE_READ_A) begin
      vote_acc <= vote_new;
    end else if (vote_add) begin
      vote_acc <= vote_sum;
    end
  end

  // Descriptor
  logic [15:0] acc_pixels;
  logic [15:0] capture_pixels;
  logic [16:0] pixel_sum;
  logic [7:0]  acc_x_min;
  logic [7:0]  acc_x_max;
  logic [7:0]  capture_x_min;
  logic [7:0]  capture_x_max;
  logic [15:0] acc_first;
  logic [15:0] capture_first;
  logic        acc_wrapped;
  logic        capture_wrapped;
  logic        capture_older;
  logic [63:0] desc_join;
  logic [63:0] desc_new;

  assign acc_pixels = desc_acc[DESC_PIXELS +: 16];
  assign capture_pixels = desc_capture[DESC_PIXELS +: 16];
  assign pixel_sum = {1'b0, acc_pixels} + {1'b0, capture_pixels};
  assign acc_x_min = desc_acc[DESC_X_MIN +: 8];
  assign acc_x_max = desc_acc[DESC_X_MAX +: 8];
  assign capture_x_min = desc_capture[DESC_X_MIN +: 8];
  assign capture_x_max = desc_capture[DESC_X_MAX +: 8];
  assign acc_first = desc_acc[DESC_FIRST +: 16];
  assign capture_first = desc_capture[DESC_FIRST +: 16];

  // Line numbers wrap, so the earlier first line is the one with the greater
  // age, line - first modulo 2^16. A first line above the current one began
  // before the wrap. The three compares stand side by side, in place of two
  // subtractions and a compare in series.
  assign acc_wrapped = acc_first > line;
  assign capture_wrapped = capture_first > line;
  assign capture_older = (capture_wrapped && !acc_wrapped)
                      || (capture_wrapped == acc_wrapped && capture_first < acc_first);

  always_comb begin
    desc_join[DESC_PIXELS +: 16] = pixel_sum[16] ? 16'hffff : pixel_sum[15:0];
    desc_join[DESC_X_MIN +: 8] = capture_x_min < acc_x_min ? capture_x_min : acc_x_min;
    desc_join[DESC_X_MAX +: 8] = capture_x_max > acc_x_max ? capture_x_max : acc_x_max;
    desc_join[DESC_FIRST +: 16] = capture_older ? capture_first : acc_first;
    desc_join[DESC_LAST +: 16] = line;
  end

  always_comb begin
    desc_new[DESC_PIXELS +: 16] = 16'd1;
    desc_new[DESC_X_MIN +: 8] = pixel_x;
    desc_new[DESC_X_MAX +: 8] = pixel_x;
    desc_new[DESC_FIRST +: 16] = line;
    desc_new[DESC_LAST +: 16] = line;
  end

  // A new object writes its start value straight from the accumulator.
  always_ff @(posedge clk) begin
    if (commit) begin
      desc_acc <= desc_new;
    end else if (desc_pending && vote_add) begin
      desc_acc <= desc_join;
    end
  end

  // CLOSE SWEEP
  // Each close reads the four vote words on consecutive cycles and the
  // descriptor with word 0. A close starts only while fewer than two records
  // are in flight or buffered, so the pipeline never has to stop.

  assign close_slot = !close_active || close_word == 2'd3;
  assign close_room = {1'b0, in_flight} + {1'b0, record_count} < 3'd2;
  assign close_pick = state == ST_SWEEP && close_slot && close_any && close_room;
  assign close_issue = state == ST_SWEEP && close_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_active <= 1'b0;
      close_id <= '0;
      close_word <= '0;
      in_flight <= '0;
      token1_valid <= 1'b0;
      token1_word <= '0;
      token2_valid <= 1'b0;
      token2_word <= '0;
    end else begin
      if (close_pick) begin
        close_active <= 1'b1;
        close_id <= close_next;
        close_word <= 2'd0;
      end else if (close_slot) begin
        close_active <= 1'b0;
      end else begin
        close_word <= close_word + 2'd1;
      end
      in_flight <= in_flight + 2'(close_pick) - 2'(best_valid);
      token1_valid <= close_issue;
      token1_word <= close_word;
      token2_valid <= token1_valid;
      token2_word <= token1_word;
    end
  end

  sam_label_argmax u_argmax (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (token2_valid),
    .word_index (token2_word),
    .word       (vote_capture),
    .best_valid (best_valid),
    .best_class (best_class),
    .best_votes (best_votes)
  );

  // Record fields other than the class
  logic [15:0] close_first;
  logic [15:0] close_last;
  logic [15:0] close_span;
  logic [7:0]  close_height;

  assign close_first = desc_capture[DESC_FIRST +: 16];
  assign close_last = desc_capture[DESC_LAST +: 16];
  assign close_span = close_last - close_first;
  assign close_height = close_span >= 16'd255 ? 8'd255 : close_span[7:0] + 8'd1;

  always_ff @(posedge clk) begin
    if (token2_valid && token2_word == 2'd0) begin
      record_fields <= {desc_capture[DESC_PIXELS +: 16], desc_capture[DESC_X_MIN +: 8],
                        desc_capture[DESC_X_MAX +: 8], close_last[3:0], close_height};
    end
  end

  sam_record_out u_record (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (best_valid),
    .push_data ({best_class, best_votes, record_fields}),
    .count     (record_count),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data)
  );

  // SRAM CONTROLS

  logic vote_read_b;

  assign vote_read_b = state == ST_VOTE_READ_B && action == ACT_MERGE;

  assign vote_en = close_issue || state == ST_VOTE_READ_A || vote_read_b || vote_write;
  assign vote_write = state == ST_VOTE_WRITE || state == ST_NEW;
  assign vote_addr = close_issue ? {close_id, close_word} : {vote_read_b ? merged : target, word};
  assign vote_wdata = state == ST_NEW ? vote_new : vote_acc;

  assign desc_en = (close_issue && close_word == 2'd0)
                || (desc_pending && (state == ST_VOTE_READ_A || vote_read_b || desc_write));
  assign desc_write = state == ST_VOTE_WRITE || state == ST_NEW;
  assign desc_addr = close_issue ? close_id : (vote_read_b ? merged : target);
  assign desc_wdata = desc_acc;

  // STATUS

  assign lab_idle = state == ST_IDLE && !objects_busy && record_count == 2'd0;

endmodule
