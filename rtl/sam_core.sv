// Core logic of the top: input, normalization, broadcast, classification and labeling.
module sam_core
  import sam_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_enable,
  input  logic        core_enable_known,

  input  logic        creg_valid,
  input  logic        creg_write,
  input  logic [15:0] creg_addr,
  input  logic [31:0] creg_wdata,
  output logic        creg_done,
  output logic [31:0] creg_rdata,
  output logic        creg_error,

  output logic        core_idle,
  output logic        core_overflow,
  output logic        core_framing,

  input  logic        pix_valid,
  input  logic [11:0] pix_data,
  input  logic        pix_sol,
  output logic        pix_ready,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,

  output logic [11:0] bc_data,
  output logic        bc_valid,
  output logic        bc_first,
  output logic [1:0]  cfg_op,
  output logic [3:0]  cfg_sel,
  input  logic [47:0] rpt_data
);

  // INPUT AND BUFFER
  logic        buf_write_en;
  logic [7:0]  buf_write_addr;
  logic [15:0] buf_write_data;
  logic        buf_read_en;
  logic [7:0]  buf_read_addr;
  logic [15:0] buf_read_data;
  logic        sum_valid;
  logic [29:0] sum;
  logic        event_valid;
  logic        event_pixel;
  logic        event_line_end;
  logic        event_pop;
  logic        slot_release;
  logic        flush_done;
  logic        frame_error;
  logic        input_idle;

  // NORMALIZATION AND BROADCAST
  logic [29:0] dark_floor;
  logic        recip_valid;
  logic [16:0] recip;
  logic [3:0]  recip_shift;
  logic        recip_dark;
  logic        rsqrt_busy;
  logic        report_due;
  logic        broadcast_idle;

  // CONFIGURATION
  logic        cfg_req_valid;
  logic        cfg_req_class;
  logic [7:0]  cfg_req_template;
  logic [4:0]  cfg_req_pair;
  logic        cfg_req_done;
  logic [31:0] cfg_req_rdata;
  logic        cfg_busy;
  logic        cfg_beat;
  logic [11:0] cfg_word;
  logic        class_en;
  logic        class_write;
  logic [7:0]  class_addr;
  logic [15:0] class_wdata;
  logic [15:0] class_rdata;

  // RESULTS
  logic        best_valid;
  logic [29:0] best_score;
  logic [7:0]  best_template;
  logic        merge_idle;
  logic        fifo_space;
  logic        alloc_valid;
  logic [1:0]  alloc_kind;
  logic [7:0]  alloc_x;
  logic        alloc_dark;
  logic        pending_dark;
  logic        fill_valid;
  logic        fill_fg;
  logic [3:0]  fill_vote;
  logic [29:0] last_score;
  logic [13:0] last_result;
  logic        classify_idle;
  logic        fifo_empty;
  logic        res_valid;
  logic        res_ready;
  logic [1:0]  res_kind;
  logic [7:0]  res_x;
  logic        res_fg;
  logic [3:0]  res_vote;
  logic        lab_idle;
  logic        lab_overflow;
  logic        pipe_empty;
  logic [47:0] rpt_q;

  sam_pixel_in u_pixel_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_enable    (core_enable),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_sol        (pix_sol),
    .pix_ready      (pix_ready),
    .buf_write_en   (buf_write_en),
    .buf_write_addr (buf_write_addr),
    .buf_write_data (buf_write_data),
    .sum_valid      (sum_valid),
    .sum            (sum),
    .event_valid    (event_valid),
    .event_pixel    (event_pixel),
    .event_line_end (event_line_end),
    .event_pop      (event_pop),
    .slot_release   (slot_release),
    .flush_done     (flush_done),
    .frame_error    (frame_error),
    .input_idle     (input_idle)
  );

  sam_sram_2p_256x16 u_pixel_buffer (
    .clk        (clk),
    .write_en   (buf_write_en),
    .write_addr (buf_write_addr),
    .write_data (buf_write_data),
    .read_en    (buf_read_en),
    .read_addr  (buf_read_addr),
    .read_data  (buf_read_data)
  );

  sam_rsqrt u_rsqrt (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (sum_valid),
    .load_sum     (sum),
    .dark_floor   (dark_floor),
    .result_valid (recip_valid),
    .result_recip (recip),
    .result_shift (recip_shift),
    .result_dark  (recip_dark),
    .busy         (rsqrt_busy)
  );

  sam_broadcast u_broadcast (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .event_valid    (event_valid),
    .event_pixel    (event_pixel),
    .event_line_end (event_line_end),
    .event_pop      (event_pop),
    .slot_release   (slot_release),
    .recip_valid    (recip_valid),
    .recip          (recip),
    .recip_shift    (recip_shift),
    .recip_dark     (recip_dark),
    .buf_read_en    (buf_read_en),
    .buf_read_addr  (buf_read_addr),
    .buf_read_data  (buf_read_data),
    .fifo_space     (fifo_space),
    .alloc_valid    (alloc_valid),
    .alloc_kind     (alloc_kind),
    .alloc_x        (alloc_x),
    .alloc_dark     (alloc_dark),
    .cfg_busy       (cfg_busy),
    .cfg_beat       (cfg_beat),
    .cfg_word       (cfg_word),
    .bc_data        (bc_data),
    .bc_valid       (bc_valid),
    .bc_first       (bc_first),
    .report_due     (report_due),
    .broadcast_idle (broadcast_idle)
  );

  // REPORT INPUT
  // The far pair's reports cross the spine in a cycle of their own, so the
  // compare starts from registers at the mouth.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_q <= '0;
    end else begin
      rpt_q <= rpt_data;
    end
  end

  sam_cfg_engine u_cfg_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (cfg_req_valid),
    .req_class    (cfg_req_class),
    .req_write    (creg_write),
    .req_template (cfg_req_template),
    .req_pair     (cfg_req_pair),
    .req_wdata    (creg_wdata),
    .req_done     (cfg_req_done),
    .req_rdata    (cfg_req_rdata),
    .cfg_busy     (cfg_busy),
    .cfg_beat     (cfg_beat),
    .cfg_word     (cfg_word),
    .cfg_op       (cfg_op),
    .cfg_sel      (cfg_sel),
    .rpt_data     (rpt_q),
    .class_en     (class_en),
    .class_write  (class_write),
    .class_addr   (class_addr),
    .class_wdata  (class_wdata),
    .class_rdata  (class_rdata)
  );

  sam_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rpt_data      (rpt_q),
    .report_due    (report_due),
    .best_valid    (best_valid),
    .best_score    (best_score),
    .best_template (best_template),
    .merge_idle    (merge_idle)
  );

  sam_classify u_classify (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .best_valid    (best_valid),
    .best_score    (best_score),
    .best_template (best_template),
    .pixel_dark    (pending_dark),
    .fill_valid    (fill_valid),
    .fill_fg       (fill_fg),
    .fill_vote     (fill_vote),
    .class_en      (class_en),
    .class_write   (class_write),
    .class_addr    (class_addr),
    .class_wdata   (class_wdata),
    .class_rdata   (class_rdata),
    .last_score    (last_score),
    .last_result   (last_result),
    .classify_idle (classify_idle)
  );

  sam_result_fifo u_result_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .space        (fifo_space),
    .alloc_valid  (alloc_valid),
    .alloc_kind   (alloc_kind),
    .alloc_x      (alloc_x),
    .alloc_dark   (alloc_dark),
    .pending_dark (pending_dark),
    .fill_valid   (fill_valid),
    .fill_fg      (fill_fg),
    .fill_vote    (fill_vote),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_kind     (res_kind),
    .res_x        (res_x),
    .res_fg       (res_fg),
    .res_vote     (res_vote),
    .empty        (fifo_empty)
  );

  sam_labeler u_labeler (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_kind     (res_kind),
    .res_x        (res_x),
    .res_fg       (res_fg),
    .res_vote     (res_vote),
    .lab_idle     (lab_idle),
    .lab_overflow (lab_overflow),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data)
  );

  // FLUSH AND IDLE
  // The flush ends when its marker reaches the labeler. The closing of the
  // objects that follows is covered by lab_idle.
  assign flush_done = res_valid && res_ready && (res_kind == RES_FLUSH);
  assign pipe_empty = input_idle && !rsqrt_busy && broadcast_idle && merge_idle
                      && classify_idle && fifo_empty;

  sam_core_regs u_core_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .creg_valid       (creg_valid),
    .creg_write       (creg_write),
    .creg_addr        (creg_addr),
    .creg_wdata       (creg_wdata),
    .creg_done        (creg_done),
    .creg_rdata       (creg_rdata),
    .creg_error       (creg_error),
    .core_enable      (core_enable),
    .core_enable_known (core_enable_known),
    .pipe_empty       (pipe_empty),
    .lab_idle         (lab_idle),
    .frame_error      (frame_error),
    .lab_overflow     (lab_overflow),
    .line_end_taken   (res_valid && res_ready && (res_kind == RES_LINE_END)),
    .last_score       (last_score),
    .last_result      (last_result),
    .dark_floor       (dark_floor),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_class    (cfg_req_class),
    .cfg_req_template (cfg_req_template),
    .cfg_req_pair     (cfg_req_pair),
    .cfg_req_done     (cfg_req_done),
    .cfg_req_rdata    (cfg_req_rdata),
    .core_idle        (core_idle),
    .core_overflow    (core_overflow),
    .core_framing     (core_framing)
  );

endmodule
