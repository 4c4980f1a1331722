// Core-side registers, counters and status levels.
module sam_core_regs
  import sam_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        creg_valid,
  input  logic        creg_write,
  input  logic [15:0] creg_addr,
  input  logic [31:0] creg_wdata,
  output logic        creg_done,
  output logic [31:0] creg_rdata,
  output logic        creg_error,

  input  logic        core_enable,
  input  logic        core_enable_known,   // core_enable holds a sample taken after the reset
  input  logic        pipe_empty,
  input  logic        lab_idle,
  input  logic        frame_error,
  input  logic        lab_overflow,
  input  logic        line_end_taken,
  input  logic [29:0] last_score,
  input  logic [13:0] last_result,
  output logic [29:0] dark_floor,

  output logic        cfg_req_valid,
  output logic        cfg_req_class,
  output logic [7:0]  cfg_req_template,
  output logic [4:0]  cfg_req_pair,
  input  logic        cfg_req_done,
  input  logic [31:0] cfg_req_rdata,

  output logic        core_idle,
  output logic        core_overflow,
  output logic        core_framing
);

  localparam logic [13:0] WORD_DARK_FLOOR = 14'h0040;
  localparam logic [13:0] WORD_TEMPLATE_ADDR = 14'h0041;
  localparam logic [13:0] WORD_TEMPLATE_DATA = 14'h0042;
  localparam logic [13:0] WORD_LAST_SCORE = 14'h0043;
  localparam logic [13:0] WORD_LAST_RESULT = 14'h0044;
  localparam logic [13:0] WORD_FRAME_ERRORS = 14'h0045;
  localparam logic [13:0] WORD_OVERFLOWS = 14'h0046;
  localparam logic [13:0] WORD_LINES = 14'h0047;
  localparam logic [5:0]  LAST_COLUMN_SLOT = 6'(COLUMNS * SLOTS - 1);

  logic [13:0] word;
  logic        sel_dark_floor;
  logic        sel_template_addr;
  logic        sel_template_data;
  logic        sel_last_score;
  logic        sel_last_result;
  logic        sel_frame_errors;
  logic        sel_overflows;
  logic        sel_lines;
  logic        sel_class;
  logic        known;
  logic        may_configure;
  logic        error;
  logic        to_engine;
  logic [31:0] read_value;

  logic [7:0]  pointer_template;
  logic [4:0]  pointer_pair;
  logic [7:0]  following_template;
  logic [15:0] frame_errors;
  logic [15:0] overflows;
  logic [15:0] lines;
  logic [15:0] frame_errors_next;
  logic [15:0] overflows_next;
  logic        clear_frame_errors;
  logic        clear_overflows;
  logic        write_dark_floor;

  // DECODE
  assign word = creg_addr[15:2];
  assign sel_dark_floor = (word == WORD_DARK_FLOOR);
  assign sel_template_addr = (word == WORD_TEMPLATE_ADDR);
  assign sel_template_data = (word == WORD_TEMPLATE_DATA);
  assign sel_last_score = (word == WORD_LAST_SCORE);
  assign sel_last_result = (word == WORD_LAST_RESULT);
  assign sel_frame_errors = (word == WORD_FRAME_ERRORS);
  assign sel_overflows = (word == WORD_OVERFLOWS);
  assign sel_lines = (word == WORD_LINES);
  assign sel_class = (creg_addr[15:10] == 6'b000001);
  assign known = sel_dark_floor || sel_template_addr || sel_template_data || sel_last_score
                 || sel_last_result || sel_frame_errors || sel_overflows || sel_lines || sel_class;

  // Template and class accesses need the core stopped and empty at the
  // moment they are carried out.
  assign may_configure = !core_enable && core_idle;

  always_comb begin
    error = !known;
    if (creg_write && (sel_last_score || sel_last_result || sel_lines)) begin
      error = 1'b1;
    end
    if (creg_write && sel_template_addr && (creg_wdata[11:8] >= 4'(COLUMNS))) begin
      error = 1'b1;
    end
    if ((sel_template_data || sel_class) && !may_configure) begin
      error = 1'b1;
    end
    if (sel_class && (creg_addr[7:4] >= 4'(COLUMNS))) begin
      error = 1'b1;
    end
  end

  assign to_engine = creg_valid && !error && (sel_template_data || sel_class);
  assign cfg_req_valid = to_engine;
  assign cfg_req_class = sel_class;
  assign cfg_req_template = sel_class ? creg_addr[9:2] : pointer_template;
  assign cfg_req_pair = pointer_pair;

  always_comb begin
    read_value = '0;
    case (1'b1)
      sel_dark_floor: read_value = {2'd0, dark_floor};
      sel_template_addr: read_value = {18'd0, pointer_template, pointer_pair, 1'b0};
      sel_last_score: read_value = {2'd0, last_score};
      sel_last_result: read_value = {18'd0, last_result};
      sel_frame_errors: read_value = {16'd0, frame_errors};
      sel_overflows: read_value = {16'd0, overflows};
      sel_lines: read_value = {16'd0, lines};
      default: read_value = '0;
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      creg_done <= 1'b0;
      creg_error <= 1'b0;
      creg_rdata <= '0;
    end else begin
      creg_done <= (creg_valid && !to_engine) || cfg_req_done;
      if (creg_valid && !to_engine) begin
        creg_error <= error;
        creg_rdata <= read_value;
      end else if (cfg_req_done) begin
        creg_error <= 1'b0;
        creg_rdata <= cfg_req_rdata;
      end
    end
  end

  // TEMPLATE POINTER
  // The pointer steps over templates whose column does not exist.
  assign following_template = (pointer_template[5:0] == LAST_COLUMN_SLOT)
                              ? {pointer_template[7:6] + 2'd1, 6'd0}
                              : pointer_template + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_template <= '0;
      pointer_pair <= '0;
    end else begin
      if (creg_valid && creg_write && sel_template_addr && !error) begin
        pointer_template <= creg_wdata[13:6];
        pointer_pair <= creg_wdata[5:1];
      end else if (cfg_req_done && !cfg_req_class) begin
        pointer_pair <= pointer_pair + 5'd1;
        if (pointer_pair == 5'd31) begin
          pointer_template <= following_template;
        end
      end
    end
  end

  // DARK FLOOR
  assign write_dark_floor = creg_valid && creg_write && sel_dark_floor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dark_floor <= 30'h1000;
    end else if (write_dark_floor) begin
      dark_floor <= creg_wdata[29:0];
    end
  end

  // COUNTERS
  // A clear and an event in the same cycle leave a count of one.
  assign clear_frame_errors = creg_valid && creg_write && sel_frame_errors;
  assign clear_overflows = creg_valid && creg_write && sel_overflows;

  always_comb begin
    frame_errors_next = frame_errors;
    if (clear_frame_errors) begin
      frame_errors_next = {15'd0, frame_error};
    end else if (frame_error && (frame_errors != 16'hFFFF)) begin
      frame_errors_next = frame_errors + 16'd1;
    end
    overflows_next = overflows;
    if (clear_overflows) begin
      overflows_next = {15'd0, lab_overflow};
    end else if (lab_overflow && (overflows != 16'hFFFF)) begin
      overflows_next = overflows + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= '0;
      overflows <= '0;
      lines <= '0;
      core_framing <= 1'b0;
      core_overflow <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      frame_errors <= frame_errors_next;
      overflows <= overflows_next;
      if (line_end_taken) begin
        lines <= lines + 16'd1;
      end
      core_framing <= (frame_errors_next != 16'd0);
      core_overflow <= (overflows_next != 16'd0);
      core_idle <= core_enable_known && !core_enable && pipe_empty && lab_idle;
    end
  end

endmodule
