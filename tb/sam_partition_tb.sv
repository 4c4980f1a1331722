`timescale 1ns/1ps

// Self-checking bench of the partition at its own ports, written from the
// Tropea-SAM interface specification, section Partition sam_partition. It
// checks rpt_data after every edge once reset has acted.
module sam_partition_tb;

  import sam_pkg::*;
  import sam_tb_pkg::*;

  localparam real DRIVE_DELAY = 1.0;
  localparam int READ_QUIET = 8;                    // no beat in the 8 cycles after a read
  localparam int PIXEL_CYCLES = 4 * BANDS;
  localparam int WORDS = SLOTS * BANDS;
  localparam int TEMPLATES_HERE = COLUMNS * SLOTS;
  localparam int WORKLOAD_PIXELS = 256;             // one line
  localparam longint MAX_CYCLES = 400_000;

  // RUN STATE
  string test_name = "range";
  int seed = 1;
  real clk_period = 7.299;
  int pixels = 0;
  int reads = 0;
  int resets = 0;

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
  logic [SAMPLE_BITS-1:0] target_copy = '0;         // the partition's address register

  function automatic void store(logic [SAMPLE_BITS-1:0] where, logic [SAMPLE_BITS-1:0] value);
    if (where[11:8] < COLUMNS) begin
      ref_copy[where[11:8]][where[7:0]] = value;
    end
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] lane_of(logic [SAMPLE_BITS-1:0] where);
    return where[11:8] < COLUMNS ? ref_copy[where[11:8]][where[7:0]] : '0;
  endfunction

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

  function automatic void expect_at(longint edge_number, logic [SAMPLE_BITS-1:0] value, string what);
    expect_data[edge_number] = value;
    expect_what[edge_number] = what;
  endfunction

  // A reset drops every value due after the first edge that samples rst_n low.
  function automatic void drop_from(longint edge_number);
    longint keys [$];
    foreach (expect_data[key]) begin
      if (key >= edge_number) keys.push_back(key);
    end
    foreach (keys[i]) begin
      expect_data.delete(keys[i]);
      expect_what.delete(keys[i]);
    end
  endfunction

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
    if (sel && op == CFG_ADDR) target_copy = data;
    if (sel && op == CFG_WRITE) store(target_copy, data);
    next_cycle();
    cfg_op = CFG_IDLE;
    cfg_sel = 1'b0;
  endtask

  // A beat that the partition does not take, so the template copy stays
  task automatic lost_beat(logic [1:0] op, logic [SAMPLE_BITS-1:0] data);
    bc_valid = 1'b0;
    bc_first = 1'b0;
    cfg_op = op;
    cfg_sel = 1'b1;
    bc_data = data;
    next_cycle();
    cfg_op = CFG_IDLE;
    cfg_sel = 1'b0;
  endtask

  function automatic logic [SAMPLE_BITS-1:0] random_target(int low_column = 0, int high_column = COLUMNS - 1);
    int column, slot, band;
    column = bench_random::range(low_column, high_column);
    slot = bench_random::range(0, SLOTS - 1);
    band = bench_random::range(0, BANDS - 1);
    return target(column, slot, band);
  endfunction

  task automatic write_word(int column, int slot, int band, logic [SAMPLE_BITS-1:0] value, bit sel = 1'b1);
    beat(CFG_ADDR, target(column, slot, band), sel);
    beat(CFG_WRITE, value, sel);
  endtask

  // The read beat is taken at edge n and returns the addressed lane after
  // edge n + CFG_READ_EDGE. Returns with nothing sent after the read beat.
  task automatic read_beat(output longint taken, input bit sel = 1'b1);
    taken = edge_count + 1;
    if (sel) begin
      expect_at(taken + CFG_READ_EDGE, lane_of(target_copy),
                $sformatf("read of column %0d slot %0d band %0d", target_copy[11:8], target_copy[7:6], target_copy[5:0]));
      reads++;
    end
    beat(CFG_READ, SAMPLE_BITS'(bench_random::next32()), sel);
  endtask

  task automatic read_at(logic [SAMPLE_BITS-1:0] where, bit sel = 1'b1);
    longint taken;
    beat(CFG_ADDR, where, sel);
    read_beat(taken, sel);
    idle(READ_QUIET);
  endtask

  task automatic read_word(int column, int slot, int band, bit sel = 1'b1);
    read_at(target(column, slot, band), sel);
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
  // bc_valid still high, so that the next pixel can start at edge 256. A pixel
  // cut short by cycles is followed by a reset, which drops its report.
  task automatic pixel(logic [SAMPLE_BITS-1:0] sample [BANDS], string what, int cycles = PIXEL_CYCLES);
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
    for (int i = 0; i < cycles; i++) begin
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
  function automatic pixel_t unit_scale(pixel_t p);
    longint energy;
    real scale;
    energy = 0;
    for (int b = 0; b < BANDS; b++) energy += longint'(p[b]) * longint'(p[b]);
    scale = (energy == 0) ? 0.0 : 4096.0 / $sqrt(real'(energy));
    for (int b = 0; b < BANDS; b++) begin
      int v;
      v = int'(real'(p[b]) * scale);
      p[b] = SAMPLE_BITS'(v > 4095 ? 4095 : v);
    end
    return p;
  endfunction

  function automatic pixel_t unit_pixel();
    return unit_scale(random_pixel(0, 4095));
  endfunction

  // A unit-length pixel near a given spectrum, so that its template mostly wins
  function automatic pixel_t near_pixel(pixel_t spectrum);
    pixel_t p;
    for (int b = 0; b < BANDS; b++) begin
      int v;
      v = int'(spectrum[b]) + bench_random::range(-400, 400);
      p[b] = SAMPLE_BITS'(v < 0 ? 0 : v > 4095 ? 4095 : v);
    end
    return unit_scale(p);
  endfunction

  function automatic pixel_t shifted(pixel_t p, int shift);
    for (int b = 0; b < BANDS; b++) p[b] = p[b] >> shift;
    return p;
  endfunction

  // TEMPLATE LOADS
  task automatic load_template(int column, int slot, pixel_t refs);
    for (int b = 0; b < BANDS; b++) begin
      write_word(column, slot, b, refs[b]);
    end
  endtask

  pixel_t spectra [TEMPLATES_HERE];                 // as loaded by load_all

  task automatic load_all(bit unit_length);
    for (int c = 0; c < COLUMNS; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        spectra[c * SLOTS + s] = unit_length ? unit_pixel() : random_pixel(0, 4095);
        load_template(c, s, spectra[c * SLOTS + s]);
      end
    end
  endtask

  // RESET
  // rst_n is driven on clock edges, as the top drives it. The partition takes
  // no input at the edges that sample rst_n low, nor at the first edge that
  // samples it high again (edge j), so the task returns where the next beat
  // is taken at edge j + 1. A reset clears the address register and drops
  // every rpt_data value due after its first low edge. A write beat at the
  // first low edge is lost, and an address beat at edge j is not taken.
  task automatic reset(int cycles, bit write_at_first_edge = 1'b0, bit address_at_release = 1'b0);
    drop_from(edge_count + 1);
    target_copy = '0;
    resets++;
    rst_n = 1'b0;
    if (write_at_first_edge) begin
      lost_beat(CFG_WRITE, SAMPLE_BITS'(bench_random::next32()));
      cycles--;
    end
    idle(cycles);
    rst_n = 1'b1;
    if (address_at_release) begin
      lost_beat(CFG_ADDR, random_target(1));
    end else begin
      idle(1);
    end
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

  // RUN workload
  // A line of unit-length pixels back to back against unit-length templates,
  // each pixel near one template in turn. The stream's window gives the
  // partition's activity for power.
  task automatic run_workload();
    longint first_edge;
    load_all(1'b1);
    idle(2);
    first_edge = edge_count + 1;
    $display("FIGURE stream_start_ns %0.0f", $realtime);
    for (int i = 0; i < WORKLOAD_PIXELS; i++) begin
      pixel(near_pixel(spectra[i % TEMPLATES_HERE]), "workload");
    end
    $display("FIGURE stream_end_ns %0.0f", $realtime);
    $display("FIGURE cycles_per_pixel %0d", (edge_count + 1 - first_edge) / WORKLOAD_PIXELS);
    drain();
  endtask

  // RUN winners
  // Every template against its own full-scale spectrum at four scales, so
  // that its score sets bits 23 to 28 in turn. Then a copy of it in another
  // template, in the same column half of the time: first a tie, which the
  // lower number wins, then a lead of one point for the copy.
  task automatic run_winners();
    load_all(1'b0);
    idle(2);
    for (int t = 0; t < TEMPLATES_HERE; t++) begin
      int other, band;
      pixel_t p;
      for (int shift = 0; shift < 4; shift++) begin
        pixel(shifted(spectra[t], shift), $sformatf("template %0d at scale 1/%0d", t, 1 << shift));
      end
      drain();
      if (bench_random::range(0, 1) == 1) begin
        other = (t / SLOTS) * SLOTS + (t % SLOTS + bench_random::range(1, SLOTS - 1)) % SLOTS;
      end else begin
        other = (t + SLOTS * bench_random::range(1, COLUMNS - 1)) % TEMPLATES_HERE;
      end
      load_template(other / SLOTS, other % SLOTS, spectra[t]);
      idle(2);
      pixel(spectra[t], $sformatf("tie of templates %0d and %0d", t, other));
      drain();
      band = bench_random::range(0, BANDS - 1);
      while (spectra[t][band] == 12'hFFF) band = (band + 1) % BANDS;
      write_word(other / SLOTS, other % SLOTS, band, spectra[t][band] + 12'd1);
      p = spectra[t];
      p[band] = 12'd1;
      idle(2);
      pixel(p, $sformatf("template %0d one point ahead of %0d", other, t));
      drain();
      load_template(other / SLOTS, other % SLOTS, spectra[other]);
    end
    idle(2);
  endtask

  // RUN resets
  // Resets of one to three cycles in every kind of traffic. After each one
  // the next beat or pixel comes in the first cycle after the reset ends.
  function automatic int reset_length();
    return bench_random::range(0, 2) == 0 ? 1 : bench_random::range(1, 3);
  endfunction

  task automatic check_some_words(int count);
    for (int k = 0; k < count; k++) begin
      read_at(random_target());
    end
  endtask

  task automatic run_resets();
    int cuts [] = '{1, 2, 3, 4, 5, 100, 255, 256, 260, RPT_EDGE, RPT_EDGE + 1, RPT_EDGE + 2, RPT_EDGE + 3};
    longint taken;
    load_all(1'b1);

    // Inside a pixel, during its broadcast and between its report beats
    foreach (cuts[i]) begin
      pixel(unit_pixel(), $sformatf("cut after %0d cycles", cuts[i]), cuts[i] < PIXEL_CYCLES ? cuts[i] : PIXEL_CYCLES);
      if (cuts[i] > PIXEL_CYCLES) idle(cuts[i] - PIXEL_CYCLES);
      reset(reset_length());
      pixel(unit_pixel(), "first cycle after a reset");
      drain();
    end

    // Between a read beat and its return, and one cycle after the return
    for (int k = 1; k <= CFG_READ_EDGE + 1; k++) begin
      beat(CFG_ADDR, random_target());
      read_beat(taken);
      idle(k - 1);
      reset(reset_length());
      check_some_words(2);
    end

    // Between the address and write beats: the write goes to the cleared
    // address, column 0, slot 0, band 0
    for (int k = 0; k < 4; k++) begin
      beat(CFG_ADDR, random_target());
      idle(k);
      reset(reset_length());
      beat(CFG_WRITE, SAMPLE_BITS'(bench_random::next32()));
      read_word(0, 0, 0);
      check_some_words(2);
    end

    // A write beat in the cycle before the reset is kept, one taken at the
    // first edge of the reset is lost, and an address beat at the edge that
    // ends it is not taken
    for (int k = 0; k < 4; k++) begin
      logic [SAMPLE_BITS-1:0] where;
      where = random_target(1);
      beat(CFG_ADDR, where);
      beat(CFG_WRITE, SAMPLE_BITS'(bench_random::next32()));
      reset(reset_length());
      read_at(where);
      beat(CFG_ADDR, where);
      reset(bench_random::range(1, 3), 1'b1);
      read_at(where);
      reset(reset_length(), 1'b0, 1'b1);
      beat(CFG_WRITE, SAMPLE_BITS'(bench_random::next32()));
      read_word(0, 0, 0);
      read_at(where);
    end

    // From random states: legal traffic cut by a reset at a random point.
    // A beat waits until the last pixel's report has left.
    for (int k = 0; k < 24; k++) begin
      int kind;
      bit pixel_inside;
      kind = bench_random::range(0, 3);
      pixel_inside = 1'b0;
      for (int n = bench_random::range(0, 3); n > 0; n--) begin
        if (bench_random::range(0, 1) == 1) begin
          pixel(unit_pixel(), "before a random reset");
          pixel_inside = 1'b1;
        end else begin
          if (pixel_inside) drain();
          pixel_inside = 1'b0;
          beat(CFG_ADDR, random_target());
          beat(CFG_WRITE, SAMPLE_BITS'(bench_random::next32()));
        end
      end
      if (pixel_inside && (kind == 1 || kind == 2)) drain();
      case (kind)
        0: pixel(unit_pixel(), "cut at a random cycle", bench_random::range(1, PIXEL_CYCLES));
        1: begin
          beat(CFG_ADDR, random_target());
          read_beat(taken);
          idle(bench_random::range(0, READ_QUIET));
        end
        2: beat(CFG_ADDR, random_target());
        default: idle(bench_random::range(0, 300));
      endcase
      reset(reset_length());
      if (bench_random::range(0, 1) == 1) begin
        pixel(unit_pixel(), "first cycle after a random reset");
        drain();
      end
      check_some_words(3);
    end
  endtask

  // RUN overlap
  // Beats and pixels inside a read's quiet cycles, where the interface
  // specification states the outcome. A read beat is taken at edge n and the
  // other beat or first pixel beat at edge n + k.
  task automatic addressed_read(output longint taken);
    beat(CFG_ADDR, random_target(0, 7));
    read_beat(taken);
  endtask

  task automatic run_overlap();
    longint taken;
    logic [SAMPLE_BITS-1:0] first_target;
    load_all(1'b1);
    for (int round = 0; round < 4; round++) begin
      // A second read: both return
      for (int k = 1; k <= READ_QUIET; k++) begin
        addressed_read(taken);
        idle(k - 1);
        read_beat(taken);
        idle(READ_QUIET);
      end

      // An address beat at k = 1 moves the read to the new address, and one
      // at k = 4 or later leaves it
      for (int k = 1; k <= READ_QUIET; k++) begin
        if (k == 2 || k == 3) continue;
        addressed_read(taken);
        idle(k - 1);
        beat(CFG_ADDR, random_target(0, 7));
        if (k == 1) expect_at(taken + CFG_READ_EDGE, lane_of(target_copy), "read moved by an address beat at n + 1");
        idle(READ_QUIET);
      end

      // A write beat at k = 1 is read back, and one at k = 3 or later is
      // written after the read
      for (int k = 1; k <= READ_QUIET; k++) begin
        logic [SAMPLE_BITS-1:0] value;
        if (k == 2) continue;
        addressed_read(taken);
        idle(k - 1);
        value = SAMPLE_BITS'(bench_random::next32());
        beat(CFG_WRITE, value);
        if (k == 1) expect_at(taken + CFG_READ_EDGE, lane_of(target_copy), "read after a write beat at n + 1");
        idle(READ_QUIET);
        read_beat(taken);
        idle(READ_QUIET);
      end

      // A pixel at k = 1 makes the read return its column's lane of word 0
      // (slot 0, band 0), and one at k = 2 or later leaves it
      for (int k = 1; k <= READ_QUIET; k++) begin
        addressed_read(taken);
        first_target = target_copy;
        idle(k - 1);
        if (k == 1) expect_at(taken + CFG_READ_EDGE, lane_of({first_target[11:8], 8'd0}), "read with a pixel at n + 1");
        pixel(unit_pixel(), $sformatf("pixel at n + %0d of a read", k));
        drain();
      end
    end
  endtask

  // FINISH
  function automatic void finish_run();
    if (expect_data.num() != 0) begin
      bench_log::fail($realtime, $sformatf("%0d expected rpt_data values were never checked", expect_data.num()));
    end
    $display("SUMMARY test %s seed %0d: %0d checks, %0d failed, %0d pixels, %0d reads, %0d resets, %0d clk cycles",
             test_name, seed, bench_log::checks, bench_log::errors, pixels, reads, resets, edge_count);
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
      "workload": run_workload();
      "range": run_range();
      "config": run_config();
      "winners": run_winners();
      "resets": run_resets();
      "overlap": run_overlap();
      default: bench_log::fail($realtime, $sformatf("unknown test %s", test_name));
    endcase
    idle(8);
    finish_run();
  end

endmodule
