`timescale 1ns/1ps

// Self-checking bench of the partition at its own ports, written from the
// Tropea-SAM interface specification, section Partition sam_partition.
//
// It drives configuration beats and pixel broadcasts as the section allows
// them, keeps its own copy of the templates, and checks rpt_data in every
// cycle after reset: the read return in the single cycle after edge
// CFG_READ_EDGE of a read, the three report beats after edges RPT_EDGE to
// RPT_EDGE + 2 of a pixel, and 0 in every other cycle.
//
// Runs:
//   +test=range   full-scale references and samples, so that every score bit
//                 up to bit 29 is used, with small pixels after large ones,
//                 back-to-back pixels and ties between columns, slots and
//                 SRAMs
//   +test=config  every word written and read back, lane writes that keep the
//                 other lanes, beats with cfg_sel low, targets of column 6 and
//                 above, a reset between pixels that keeps the templates, and
//                 pixels of unit length against unit-length references
module sam_partition_tb;

  import sam_pkg::*;
  import sam_tb_pkg::*;

  localparam real DRIVE_DELAY = 1.0;
  localparam int READ_QUIET = 8;                    // no beat in the 8 cycles after a read
  localparam int PIXEL_CYCLES = 4 * BANDS;
  localparam int WORDS = SLOTS * BANDS;
  localparam longint MAX_CYCLES = 400_000;

  // RUN STATE
  string test_name = "range";
  int seed = 1;
  real clk_period = 7.299;
  int pixels = 0;
  int reads = 0;

  // PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [SAMPLE_BITS-1:0] bc_data = '0;
  logic                   bc_valid = 1'b0;
  logic                   bc_first = 1'b0;
  logic [1:0]             cfg_op = CFG_IDLE;
  logic                   cfg_sel = 1'b0;
  logic [SAMPLE_BITS-1:0] rpt_data;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [1:0]             scan_in = '0;
  logic [1:0]             scan_out;

  sam_partition dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bc_data   (bc_data),
    .bc_valid  (bc_valid),
    .bc_first  (bc_first),
    .cfg_op    (cfg_op),
    .cfg_sel   (cfg_sel),
    .rpt_data  (rpt_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCK AND EDGES
  // edge_count is the number of the last rising edge. A value driven
  // DRIVE_DELAY after edge n is taken by the port registers at edge n + 1.
  longint edge_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;
  end

  // TEMPLATE COPY
  // ref_copy[c][{slot, band}] is what lane c of that word should hold.
  logic [SAMPLE_BITS-1:0] ref_copy [COLUMNS][WORDS];

  // EXPECTED rpt_data
  // expect_data[n] is the value in the cycle after edge n; every other cycle
  // after reset expects 0.
  logic [SAMPLE_BITS-1:0] expect_data [longint];
  string expect_what [longint];
  bit monitor_on = 1'b0;

  always @(negedge clk) begin
    if (monitor_on) begin
      logic [SAMPLE_BITS-1:0] want;
      want = expect_data.exists(edge_count) ? expect_data[edge_count] : '0;
      bench_log::checks++;
      if (rpt_data !== want) begin
        bench_log::fail($realtime, $sformatf("rpt_data after edge %0d is 0x%03h, expected 0x%03h (%s)", edge_count, rpt_data, want,
                       expect_what.exists(edge_count) ? expect_what[edge_count] : "idle"));
      end
      if (expect_data.exists(edge_count)) begin
        expect_data.delete(edge_count);
        expect_what.delete(edge_count);
      end
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      @(posedge clk);
      if (edge_count > MAX_CYCLES) begin
        bench_log::fail($realtime, "watchdog: the run did not finish in time");
        finish_run();
      end
    end
  end

  // DRIVERS
  // Each task starts DRIVE_DELAY after a rising edge and returns at the same
  // point of a later cycle.
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic idle(int cycles);
    bc_valid = 1'b0;
    bc_first = 1'b0;
    cfg_op = CFG_IDLE;
    cfg_sel = 1'b0;
    bc_data = SAMPLE_BITS'(bench_random::next32());
    for (int i = 0; i < cycles; i++) begin
      next_cycle();
      bc_data = SAMPLE_BITS'(bench_random::next32());
    end
  endtask

  function automatic logic [SAMPLE_BITS-1:0] target(int column, int slot, int band);
    return {4'(column), 2'(slot), 6'(band)};
  endfunction

  // One beat a cycle. A beat with sel = 0 belongs to another partition.
  task automatic beat(logic [1:0] op, logic [SAMPLE_BITS-1:0] data, bit sel = 1'b1);
    bc_valid = 1'b0;
    bc_first = 1'b0;
    cfg_op = op;
    cfg_sel = sel;
    bc_data = data;
    next_cycle();
    cfg_op = CFG_IDLE;
    cfg_sel = 1'b0;
  endtask

  task automatic write_word(int column, int slot, int band, logic [SAMPLE_BITS-1:0] value, bit sel = 1'b1);
    beat(CFG_ADDR, target(column, slot, band), sel);
    beat(CFG_WRITE, value, sel);
    if (sel && column < COLUMNS) begin
      ref_copy[column][{2'(slot), 6'(band)}] = value;
    end
  endtask

  // The read beat is taken at edge n and its lane leaves after edge
  // n + CFG_READ_EDGE; no beat follows in the next READ_QUIET cycles.
  task automatic read_word(int column, int slot, int band, bit sel = 1'b1);
    longint taken;
    beat(CFG_ADDR, target(column, slot, band), sel);
    taken = edge_count + 1;
    if (sel) begin
      expect_data[taken + CFG_READ_EDGE] = column < COLUMNS ? ref_copy[column][{2'(slot), 6'(band)}] : '0;
      expect_what[taken + CFG_READ_EDGE] = $sformatf("read of column %0d slot %0d band %0d", column, slot, band);
      reads++;
    end
    beat(CFG_READ, SAMPLE_BITS'(bench_random::next32()), sel);
    idle(READ_QUIET);
  endtask

  // MODEL
  function automatic logic [35:0] best_of(logic [SAMPLE_BITS-1:0] sample [BANDS]);
    logic [35:0] best;
    longint best_score;
    best = '0;
    best_score = -1;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        longint score;
        score = 0;
        for (int b = 0; b < BANDS; b++) begin
          score += longint'(sample[b]) * longint'(ref_copy[c][{2'(s), 6'(b)}]);
        end
        if (score >= (longint'(1) << SCORE_BITS)) begin
          bench_log::fail($realtime, $sformatf("bench: score %0d of column %0d slot %0d does not fit", score, c, s));
        end
        if (score > best_score) begin
          best_score = score;
          best = {SCORE_BITS'(score), 4'(c), 2'(s)};
        end
      end
    end
    return best;
  endfunction

  // A pixel: band b on bc_data for the four cycles taken at edges 4b to
  // 4b + 3 after edge 0, which takes bc_first. The report beats leave after
  // edges RPT_EDGE to RPT_EDGE + 2. Returns DRIVE_DELAY after edge 255, with
  // bc_valid still high, so that the next pixel can start at edge 256.
  task automatic pixel(logic [SAMPLE_BITS-1:0] sample [BANDS], string what);
    longint first;
    logic [35:0] best;
    best = best_of(sample);
    first = edge_count + 1;
    expect_data[first + RPT_EDGE] = best[35:24];
    expect_data[first + RPT_EDGE + 1] = best[23:12];
    expect_data[first + RPT_EDGE + 2] = best[11:0];
    for (int k = 0; k < 3; k++) begin
      expect_what[first + RPT_EDGE + k] = $sformatf("report beat %0d of pixel %0d (%s): score %0d, column %0d, slot %0d",
                                                    k, pixels, what, best[35:6], best[5:2], best[1:0]);
    end
    pixels++;
    cfg_op = CFG_IDLE;
    cfg_sel = 1'b0;
    for (int i = 0; i < PIXEL_CYCLES; i++) begin
      bc_valid = 1'b1;
      bc_first = (i == 0);
      bc_data = sample[i / 4];
      next_cycle();
    end
  endtask

  // After the last pixel: no beat until its report has left.
  task automatic drain();
    idle(RPT_EDGE - PIXEL_CYCLES + 4);
  endtask

  // PIXEL KINDS
  typedef logic [SAMPLE_BITS-1:0] pixel_t [BANDS];

  function automatic pixel_t full_pixel();
    pixel_t p;
    for (int b = 0; b < BANDS; b++) p[b] = 12'hFFF;
    return p;
  endfunction

  function automatic pixel_t random_pixel(int low, int high);
    pixel_t p;
    for (int b = 0; b < BANDS; b++) p[b] = SAMPLE_BITS'(bench_random::range(low, high));
    return p;
  endfunction

  function automatic pixel_t sparse_pixel(int bands, int high);
    pixel_t p;
    for (int b = 0; b < BANDS; b++) p[b] = '0;
    for (int k = 0; k < bands; k++) p[bench_random::range(0, BANDS - 1)] = SAMPLE_BITS'(bench_random::range(1, high));
    return p;
  endfunction

  // About unit length: the squares add up to about 4096^2.
  function automatic pixel_t unit_pixel();
    pixel_t p;
    longint energy;
    real scale;
    energy = 0;
    for (int b = 0; b < BANDS; b++) begin
      p[b] = SAMPLE_BITS'(bench_random::range(0, 4095));
      energy += longint'(p[b]) * longint'(p[b]);
    end
    scale = (energy == 0) ? 0.0 : 4096.0 / $sqrt(real'(energy));
    for (int b = 0; b < BANDS; b++) begin
      int v;
      v = int'(real'(p[b]) * scale);
      p[b] = SAMPLE_BITS'(v > 4095 ? 4095 : v);
    end
    return p;
  endfunction

  // TEMPLATE LOADS
  task automatic load_template(int column, int slot, pixel_t refs);
    for (int b = 0; b < BANDS; b++) begin
      write_word(column, slot, b, refs[b]);
    end
  endtask

  task automatic load_all(bit unit_length);
    for (int c = 0; c < COLUMNS; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        load_template(c, s, unit_length ? unit_pixel() : random_pixel(0, 4095));
      end
    end
  endtask

  // RESET
  // rst_n is taken on clock edges, as the top drives it; rpt_data stays 0.
  task automatic reset(int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
    idle(4);
  endtask

  // RUN range
  task automatic run_range();
    pixel_t p;
    int gap;
    load_all(1'b0);
    idle(2);
    // Large and small pixels in turn, with gaps of 0 to 5 cycles: a stale
    // upper bit from a large score would win a small pixel.
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: p = full_pixel();
        1: p = sparse_pixel(3, 15);
        2: p = random_pixel(0, 4095);
        default: p = random_pixel(0, 3);
      endcase
      pixel(p, i % 4 == 0 ? "full scale" : i % 4 == 2 ? "random" : "small");
      gap = bench_random::range(0, 5);
      if (i % 3 == 0) gap = 0;
      if (gap > 0) idle(gap);
    end
    drain();
    // The largest score: every reference and sample 4095, in three templates
    // across both SRAMs, so the lowest of the three wins at 64 x 4095^2.
    load_template(1, 1, full_pixel());
    load_template(4, 1, full_pixel());
    load_template(5, 2, full_pixel());
    idle(2);
    pixel(full_pixel(), "tie of three at full scale");
    pixel(random_pixel(0, 2), "small");
    drain();
    // One band lower in the lowest of the three hands the win to the next.
    write_word(1, 1, bench_random::range(0, BANDS - 1), 12'hFFE);
    idle(2);
    pixel(full_pixel(), "tie of two at full scale");
    pixel(sparse_pixel(1, 4095), "single band");
    pixel(full_pixel(), "tie of two at full scale");
    pixel('{default: '0}, "all zero, tie of all");
    drain();
    // Ties between the slots of a column and between columns of one SRAM.
    for (int k = 0; k < 6; k++) begin
      int c0, c1, s0, s1;
      pixel_t refs;
      c0 = bench_random::range(0, COLUMNS - 1);
      c1 = bench_random::range(0, COLUMNS - 1);
      s0 = bench_random::range(0, SLOTS - 1);
      s1 = bench_random::range(0, SLOTS - 1);
      refs = random_pixel(3000, 4095);
      load_template(c0, s0, refs);
      load_template(c1, s1, refs);
      idle(2);
      pixel(random_pixel(2048, 4095), $sformatf("tie of column %0d slot %0d and column %0d slot %0d", c0, s0, c1, s1));
      pixel(random_pixel(0, 1), "small");
      drain();
    end
  endtask

  // RUN config
  task automatic run_config();
    pixel_t p;
    load_all(1'b1);
    // Every word of every existing column read back.
    for (int c = 0; c < COLUMNS; c++) begin
      for (int w = 0; w < WORDS; w++) begin
        read_word(c, w / BANDS, w % BANDS);
      end
    end
    // A lane write leaves the other lanes of the word as they were (kind 0),
    // beats for another partition change nothing and return nothing (kind 1),
    // and for columns 6 and above a write has no effect and a read returns 0
    // (kind 2). Each write is followed by a read of its target and of every
    // lane of its word.
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 16; k++) begin
        int c, s, b;
        bit sel;
        c = kind == 2 ? bench_random::range(COLUMNS, 15) : bench_random::range(0, COLUMNS - 1);
        s = bench_random::range(0, SLOTS - 1);
        b = bench_random::range(0, BANDS - 1);
        sel = (kind != 1);
        write_word(c, s, b, SAMPLE_BITS'(bench_random::next32()), sel);
        read_word(c, s, b, sel);
        for (int other = 0; other < COLUMNS; other++) begin
          read_word(other, s, b);
        end
      end
    end
    // Pixels of unit length, back to back and with gaps.
    for (int i = 0; i < 8; i++) begin
      pixel(unit_pixel(), "unit length");
      if (i % 2 == 1) idle(bench_random::range(1, 9));
    end
    drain();
    // A reset between pixels keeps the templates.
    reset(3);
    for (int i = 0; i < 3; i++) begin
      pixel(unit_pixel(), "unit length after reset");
    end
    drain();
    for (int k = 0; k < 24; k++) begin
      read_word(bench_random::range(0, COLUMNS - 1), bench_random::range(0, SLOTS - 1), bench_random::range(0, BANDS - 1));
    end
  endtask

  // FINISH
  function automatic void finish_run();
    if (expect_data.num() != 0) begin
      bench_log::fail($realtime, $sformatf("%0d expected rpt_data values were never checked", expect_data.num()));
    end
    $display("SUMMARY test %s seed %0d: %0d checks, %0d failed, %0d pixels, %0d reads, %0d clk cycles",
             test_name, seed, bench_log::checks, bench_log::errors, pixels, reads, edge_count);
    if (bench_log::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", bench_log::errors);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bench_random::seed(64'h5DEE_CE66_D1CE_4E5B, seed);
    bench_log::test_name = test_name;
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
    // Power-on: inputs idle and rst_n low for 8 cycles; rpt_data is judged
    // from the fourth cycle of reset on.
    idle(4);
    monitor_on = 1'b1;
    idle(4);
    rst_n = 1'b1;
    idle(4);
    case (test_name)
      "range": run_range();
      "config": run_config();
      default: bench_log::fail($realtime, $sformatf("unknown test %s", test_name));
    endcase
    idle(8);
    finish_run();
  end

endmodule
