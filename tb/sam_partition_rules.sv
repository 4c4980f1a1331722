`timescale 1ns/1ps

// SHARED STATE
package sam_partition_rules_pkg;

  // Beats addressed at one edge, summed over the bound instances
  class partition_beats;
    static int instances = 0;
    static realtime edge_time = -1.0;
    static int selected = 0;

    static function int add(realtime now, bit beat);
      if (now != edge_time) begin
        edge_time = now;
        selected = 0;
      end
      selected += beat;
      return selected;
    endfunction
  endclass

endpackage

// PARTITION RULES
// Bound by module type, like the latency probes, so that the rules hold at
// the ports of every instance in the RTL and in the netlists. Each edge is
// judged on the values that the port registers take at it.
module sam_partition_rules
  import sam_pkg::*;
  import sam_tb_pkg::*;
  import sam_partition_rules_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       bc_valid,
  input logic       bc_first,
  input logic [1:0] cfg_op,
  input logic       cfg_sel
);

  localparam int PIXEL_EDGES = 256;                // bc_valid high from edge 0
  localparam int PIXEL_LAST_EDGE = RPT_EDGE + 2;   // last edge with the pixel inside
  localparam int READ_QUIET = 8;                   // edges after a read beat

  string place;
  bit counted = 0;
  int pixel_edge = -1;                             // edge of the latest pixel, -1 once it has left
  int read_edge = 0;                               // edge after the last read beat, 0 when quiet is over
  bit beat;
  bit reset_seen = 0;                              // nothing is judged before the first reset

  initial begin
    place = $sformatf("%m");
    partition_beats::instances++;
  end

  // The bench log gets the message first, because Verilator stops at the first $error.
  function automatic void violation(string message);
    bench_log::fail($realtime, {place, ": ", message});
    $error("%s", message);
  endfunction

  // EDGE CHECKS
  // Gate-level runs start from random or all-ones flops, and the top's reset
  // synchronizer reaches the partitions a few edges after power-up, so the
  // ports are judged only from the first edge with rst_n low on. A reset of
  // the partition also resets the top's broadcast and configuration engine,
  // and it clears the partition's sequencer and read pipeline. So an edge
  // with rst_n low ends any pixel and any quiet cycles of a read, and
  // tracking starts again with no pixel inside.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1;
      pixel_edge = -1;
      read_edge = 0;
    end else if (reset_seen) begin
      if (!counted) begin
        counted = 1;
        if (partition_beats::instances != PARTITIONS)
          violation($sformatf("partition rules bound to %0d instances, expected %0d",
                              partition_beats::instances, PARTITIONS));
      end

      // PIXEL POSITION
      if (bc_first) begin
        if (pixel_edge >= 0 && pixel_edge < PIXEL_EDGES - 1)
          violation($sformatf("bc_first at edge %0d of the pixel before, expected at edge %0d or later",
                              pixel_edge + 1, PIXEL_EDGES));
        pixel_edge = 0;
      end else if (pixel_edge >= 0) begin
        pixel_edge = pixel_edge < PIXEL_LAST_EDGE ? pixel_edge + 1 : -1;
      end

      // BROADCAST
      if (pixel_edge >= 0 && pixel_edge < PIXEL_EDGES) begin
        if (!bc_valid)
          violation($sformatf("bc_valid low at edge %0d of a pixel", pixel_edge));
      end else if (bc_valid && pixel_edge < 0) begin
        violation("bc_valid high with no pixel inside");
      end else if (bc_valid) begin
        violation($sformatf("bc_valid high at edge %0d of a pixel", pixel_edge));
      end

      // CONFIGURATION
      beat = cfg_sel && cfg_op != CFG_IDLE;
      if (beat && bc_valid)
        violation($sformatf("cfg_op %0d with cfg_sel at an edge with bc_valid", cfg_op));
      if (partition_beats::add($realtime, beat) == 2)
        violation($sformatf("cfg_sel of two partitions with cfg_op %0d at one edge", cfg_op));
      if (pixel_edge >= 0 && cfg_op != CFG_IDLE)
        violation($sformatf("cfg_op %0d at edge %0d of a pixel, expected 0 up to edge %0d",
                            cfg_op, pixel_edge, PIXEL_LAST_EDGE));

      // QUIET AFTER A READ
      if (read_edge > 0) begin
        if (cfg_op != CFG_IDLE || bc_valid)
          violation($sformatf("cfg_op %0d and bc_valid %0b at edge %0d after a read beat, expected both 0 up to edge %0d",
                              cfg_op, bc_valid, read_edge, READ_QUIET));
        read_edge = read_edge < READ_QUIET ? read_edge + 1 : 0;
      end
      if (beat && cfg_op == CFG_READ)
        read_edge = 1;
    end
  end

endmodule

bind sam_partition sam_partition_rules u_partition_rules (
  .clk      (clk),
  .rst_n    (rst_n),
  .bc_valid (bc_valid),
  .bc_first (bc_first),
  .cfg_op   (cfg_op),
  .cfg_sel  (cfg_sel)
);
