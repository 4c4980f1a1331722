// Template and class-table accesses carried out over the partition bus.
module sam_cfg_engine
  import sam_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic        req_class,           // class table, else template window
  input  logic        req_write,
  input  logic [7:0]  req_template,
  input  logic [4:0]  req_pair,
  input  logic [31:0] req_wdata,
  output logic        req_done,
  output logic [31:0] req_rdata,
  output logic        cfg_busy,

  output logic        cfg_beat,
  output logic [11:0] cfg_word,
  output logic [1:0]  cfg_op,
  output logic [3:0]  cfg_sel,
  input  logic [47:0] rpt_data,

  output logic        class_en,
  output logic        class_write,
  output logic [7:0]  class_addr,
  output logic [15:0] class_wdata,
  input  logic [15:0] class_rdata
);

  // Steps of a template read: address and read beat for each band, then
  // the quiet cycles after the read, with the data taken in between.
  localparam logic [4:0] READ_TAKE = 5'(1 + CFG_READ_EDGE + 2 + RPT_INPUT_DELAY);
  localparam logic [4:0] READ_HALF = 5'd10;
  localparam logic [4:0] READ_LAST = 5'(READ_TAKE + READ_HALF + 1);
  localparam logic [4:0] WRITE_LAST = 5'd3;
  localparam logic [4:0] CLASS_LAST = 5'd3;

  logic        busy;
  logic [4:0]  step;
  logic [4:0]  last_step;
  logic [3:0]  half_step;
  logic        upper;
  logic [1:0]  part;
  logic [1:0]  op_next;
  logic [11:0] read_lane;
  logic [11:0] read_low;
  logic [11:0] read_high;

  // The request is held stable by the register bus until it is done.
  assign part = req_template[7:6];
  assign upper = req_write ? step[1] : (step >= READ_HALF);
  assign half_step = req_write ? {3'd0, step[0]} : 4'(step - (upper ? READ_HALF : 5'd0));
  assign last_step = req_class ? CLASS_LAST : (req_write ? WRITE_LAST : READ_LAST);

  // BEATS
  always_comb begin
    op_next = CFG_IDLE;
    cfg_word = '0;
    if (busy && !req_class) begin
      if (half_step == 4'd0) begin
        op_next = CFG_ADDR;
        cfg_word = {req_template[5:0], req_pair, upper};
      end else if (half_step == 4'd1) begin
        op_next = req_write ? CFG_WRITE : CFG_READ;
        cfg_word = upper ? req_wdata[27:16] : req_wdata[11:0];
      end
    end
  end

  assign cfg_beat = (op_next != CFG_IDLE);
  assign cfg_busy = busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_op <= CFG_IDLE;
      cfg_sel <= '0;
    end else begin
      cfg_op <= op_next;
      cfg_sel <= cfg_beat ? (4'd1 << part) : 4'd0;
    end
  end

  // SEQUENCE
  assign req_done = busy && (step == last_step);
  assign read_lane = rpt_data[12*part +: 12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      class_en <= 1'b0;
    end else begin
      class_en <= req_valid && req_class;
      if (req_valid) begin
        busy <= 1'b1;
        step <= '0;
      end else if (req_done) begin
        busy <= 1'b0;
      end else if (busy) begin
        step <= step + 5'd1;
      end
    end
  end

  assign class_write = req_write;
  assign class_addr = req_template;
  assign class_wdata = req_wdata[15:0];

  always_ff @(posedge clk) begin
    if (busy && (step == READ_TAKE)) begin
      read_low <= read_lane;
    end
    if (busy && (step == READ_TAKE + READ_HALF)) begin
      read_high <= read_lane;
    end
  end

  assign req_rdata = req_class ? {16'd0, class_rdata} : {4'd0, read_high, 4'd0, read_low};

endmodule
