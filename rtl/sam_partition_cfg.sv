// Configuration beats of the partition: template address, lane writes and reads.
module sam_partition_cfg
  import sam_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [1:0]                          cfg_op,
  input  logic                                cfg_sel,
  input  logic [SAMPLE_BITS-1:0]              cfg_data,
  input  logic [COLUMNS-1:0][SAMPLE_BITS-1:0] lane_data,
  output logic [7:0]                          cfg_word,
  output logic                                cfg_en_a,
  output logic                                cfg_en_b,
  output logic                                cfg_write,
  output logic [COLUMNS-1:0]                  lane_mask,
  output logic [SAMPLE_BITS-1:0]              read_data
);

  localparam int READ_DELAY = CFG_READ_EDGE - 1;   // read beat to return cycle

  logic                   addr_beat;
  logic                   write_beat;
  logic                   read_beat;

  logic [SAMPLE_BITS-1:0] target;                  // {column, slot, band}
  logic [3:0]             column;
  logic                   in_sram_a;
  logic                   in_sram_b;
  logic                   access;
  logic [SAMPLE_BITS-1:0] read_next;
  logic [READ_DELAY-2:0]  read_q;

  // BEAT DECODE
  assign addr_beat = cfg_sel & (cfg_op == CFG_ADDR);
  assign write_beat = cfg_sel & (cfg_op == CFG_WRITE);
  assign read_beat = cfg_sel & (cfg_op == CFG_READ);

  // TARGET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
    end else if (addr_beat) begin
      target <= cfg_data;
    end
  end

  assign column = target[11:8];
  assign cfg_word = target[7:0];
  assign in_sram_a = (column < 4'(SRAM_COLUMNS));
  assign in_sram_b = (column >= 4'(SRAM_COLUMNS)) & (column < 4'(COLUMNS));

  // SRAM ACCESS
  // A write goes to the SRAM straight from the port registers. A read is
  // delayed so that its data reaches rpt_data after edge CFG_READ_EDGE,
  // which must be 5 or more.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= {read_q[READ_DELAY-3:0], read_beat};
    end
  end

  assign access = write_beat | read_q[READ_DELAY-4];
  assign cfg_en_a = access & in_sram_a;
  assign cfg_en_b = access & in_sram_b;
  assign cfg_write = write_beat;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_lane
    assign lane_mask[c] = (column == 4'(c));
  end

  // READ RETURN
  // The lane is picked into a register, so that the lane multiplexer stays
  // beside the columns and off the report path into rpt_data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_next;
    end
  end

  always_comb begin
    read_next = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      read_next |= lane_data[c] & {SAMPLE_BITS{read_q[READ_DELAY-2] & (column == 4'(c))}};
    end
  end

endmodule
