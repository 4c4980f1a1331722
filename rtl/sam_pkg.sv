// Sizes and fixed latencies shared by the top and the partition.
package sam_pkg;

  // SIZING
  localparam int COLUMNS = 6;                      // MAC columns per partition
  localparam int SRAM_COLUMNS = (COLUMNS + 1) / 2; // columns over each SRAM
  localparam int PARTITIONS = 4;
  localparam int SLOTS = 4;                        // templates per column
  localparam int BANDS = 64;
  localparam int PIXELS_PER_LINE = 256;
  localparam int SAMPLE_BITS = 12;
  localparam int SCORE_BITS = 30;
  localparam int TEMPLATES = COLUMNS * SLOTS * PARTITIONS;

  // PARTITION TIMING
  // Edges after the one that registers bc_first at the partition port
  localparam int RPT_EDGE = 263;                   // first report beat leaves
  localparam int CFG_READ_EDGE = 6;                // read data leaves
  localparam int RPT_INPUT_DELAY = 1;              // top register on rpt_data

  // BROADCAST CONFIGURATION OPS
  localparam logic [1:0] CFG_IDLE = 2'd0;
  localparam logic [1:0] CFG_ADDR = 2'd1;
  localparam logic [1:0] CFG_WRITE = 2'd2;
  localparam logic [1:0] CFG_READ = 2'd3;

  // RESULT STREAM KINDS
  localparam logic [1:0] RES_PIXEL = 2'd0;
  localparam logic [1:0] RES_LINE_END = 2'd1;
  localparam logic [1:0] RES_FLUSH = 2'd2;

endpackage
