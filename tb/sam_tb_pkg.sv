package sam_tb_pkg;

  import sam_pkg::*;

  localparam int BEATS_PER_LINE = BANDS * PIXELS_PER_LINE;
  localparam int OBJECTS = 64;
  localparam int VOTE_COUNTERS = 16;

  typedef logic [SAMPLE_BITS-1:0] pixel_t [BANDS];

  typedef struct packed {
    logic [29:0] score;
    logic [7:0] template_number;
    logic [3:0] class_number;
    logic hit;
    logic dark;
    logic fg;
    logic [3:0] vote;
  } result_t;

  function automatic bit template_exists(int number);
    return ((number >> 2) & 15) < COLUMNS;
  endfunction

  // Template number of the i-th existing template
  function automatic int template_number(int index);
    return (index / (COLUMNS * SLOTS)) * 64 + index % (COLUMNS * SLOTS);
  endfunction

  function automatic longint unsigned isqrt(longint unsigned value);
    longint unsigned root = 0;
    for (int b = 15; b >= 0; b--) begin
      longint unsigned trial = root | (64'd1 << b);
      if (trial * trial <= value)
        root = trial;
    end
    return root;
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("%016h (class %0d votes %0d pixels %0d x %0d-%0d last_line %0d height %0d)",
                     record, record[63:60], record[59:44], record[43:28], record[27:20],
                     record[19:12], record[11:8], record[7:0]);
  endfunction

  // PIXEL BEATS
  localparam int ZERO_PIXEL = 8'hFE;               // line code of an all-zero pixel

  typedef struct packed {
    logic sol;
    logic [11:0] data;
  } beat_t;

  // Beats waiting for the pixel driver, built from palette codes or raw pixels
  class beat_source;
    logic [11:0] palette [64 * BANDS];
    beat_t beats [$];

    function pixel_t palette_pixel(int code);
      pixel_t pixel;
      for (int b = 0; b < BANDS; b++)
        pixel[b] = code == ZERO_PIXEL ? 12'd0 : palette[code * BANDS + b];
      return pixel;
    endfunction

    function void push_beat(bit sol, logic [11:0] data);
      beat_t item;
      item.sol = sol;
      item.data = data;
      beats.push_back(item);
    endfunction

    function void push_pixel(pixel_t pixel, bit sol, int count = BANDS);
      for (int b = 0; b < count; b++)
        push_beat(sol && b == 0, pixel[b]);
    endfunction

    // Pixels first to last of a line in codes, the first with pix_sol if it starts the line
    function void push_codes(int codes [], int first, int last);
      for (int x = first; x <= last; x++)
        push_pixel(palette_pixel(codes[x]), x == 0);
    endfunction
  endclass

  // RANDOM NUMBERS
  // One xorshift64 stream a run, seeded from the run's +seed.
  class bench_random;
    static logic [63:0] state = 64'h2545_F491_4F6C_DD1D;

    static function void seed(logic [63:0] base, int value);
      state = base ^ (64'(value) * 64'h9E37_79B9_7F4A_7C15);
    endfunction

    static function int unsigned next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0];
    endfunction

    static function int range(int low, int high);
      return low + int'(next32() % (high - low + 1));
    endfunction
  endclass

  // CHECK COUNTS
  // Kept in a class, so that the many call sites of the bench do not each get a copy.
  class bench_log;
    static int errors = 0;
    static int checks = 0;
    static string test_name = "";

    static function void fail(realtime now, string message);
      errors++;
      $display("BENCH FAIL [%0.3f ns] %s: %s", now, test_name, message);
    endfunction

    static function void check(realtime now, bit condition, string message);
      checks++;
      if (!condition)
        fail(now, message);
    endfunction

    static function void check_value(realtime now, string what, longint got, longint expected);
      checks++;
      if (got != expected)
        fail(now, $sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected));
    endfunction
  endclass

  // LATENCY MONITOR
  // Fed by probes bound to the pixel buffer, the class table and the partition
  // ports, which keep their names in the netlists. The last accumulate is not
  // visible at a port and is placed at RPT_EDGE - 2 after bc_first.
  localparam int BROADCAST_LIMIT = 5;              // buffer read to partition port
  localparam int MERGE_LIMIT = 6;                  // last accumulate to merged best
  localparam int LAST_ACCUMULATE_EDGE = RPT_EDGE - 2;

  typedef enum int {SRAM_OTHER, SRAM_PIXEL_BUFFER, SRAM_CLASS_TABLE} sram_role_t;

  typedef struct packed {
    logic rst_n;
    logic valid;
    logic first;
    logic [SAMPLE_BITS-1:0] data;
  } port_sample_t;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic sram_role_t sram_role(string path);
    if (path_has(path, "u_pixel_buffer"))
      return SRAM_PIXEL_BUFFER;
    if (path_has(path, "u_class_table"))
      return SRAM_CLASS_TABLE;
    return SRAM_OTHER;
  endfunction

  function automatic int partition_index(string path);
    for (int p = 0; p < PARTITIONS; p++)
      if (path_has(path, $sformatf("u_part%0d", p)))
        return p;
    return -1;
  endfunction

  class latency_monitor;
    static int buffer_probes = 0;
    static int class_probes = 0;
    static int port_probes [PARTITIONS] = '{default: 0};
    static int stray_probes = 0;

    static realtime port_time [PARTITIONS] = '{default: -1.0};
    static port_sample_t port_value [PARTITIONS];
    static realtime last_edge = -1.0;
    static bit armed = 0;                          // reset seen at the ports
    static int band_cycle = 0;

    static realtime buffer_reads [$];
    static realtime class_reads [$];
    static realtime pixel_starts [$];

    static int worst_broadcast = -1;
    static int worst_merge = -1;
    static longint samples = 0;
    static longint pixels = 0;
    static longint merges = 0;
    static int failures [string];

    // A broken path fails on every pixel, so only the first few of a kind are printed.
    static function void complain(string kind, realtime now, string message);
      if (!failures.exists(kind))
        failures[kind] = 0;
      failures[kind]++;
      if (failures[kind] <= 5)
        bench_log::fail(now, message);
      else
        bench_log::errors++;
    endfunction

    // PROBE ENTRIES
    static function void add_sram(sram_role_t role);
      if (role == SRAM_PIXEL_BUFFER)
        buffer_probes++;
      else if (role == SRAM_CLASS_TABLE)
        class_probes++;
    endfunction

    static function void add_port(int index);
      if (index < 0)
        stray_probes++;
      else
        port_probes[index]++;
    endfunction

    static function void sram_read(sram_role_t role, realtime now);
      if (role == SRAM_PIXEL_BUFFER)
        buffer_reads.push_back(now);
      else if (role == SRAM_CLASS_TABLE)
        class_reads.push_back(now);
    endfunction

    static function void port_sample(int index, realtime now, port_sample_t value);
      port_time[index] = now;
      port_value[index] = value;
    endfunction

    static function int cycles(realtime later, realtime earlier, real period);
      return int'((later - earlier) / period);
    endfunction

    // EDGE CHECK
    // Called once a cycle between rising edges, it judges the edge before.
    static function void step(real period);
      realtime clock_edge = port_time[0];
      port_sample_t value = port_value[0];

      if (clock_edge < 0.0 || clock_edge == last_edge)
        return;
      last_edge = clock_edge;

      if (armed) begin
        for (int p = 1; p < PARTITIONS; p++)
          if (port_time[p] != clock_edge || port_value[p] != value)
            complain("skew", clock_edge, $sformatf(
              "u_part%0d took rst_n/bc_valid/bc_first/bc_data %0b/%0b/%0b/%03h at %0.3f ns, u_part0 %0b/%0b/%0b/%03h at %0.3f ns",
              p, port_value[p].rst_n, port_value[p].valid, port_value[p].first, port_value[p].data, port_time[p],
              value.rst_n, value.valid, value.first, value.data, clock_edge));
      end

      // Reads that reset cuts off never reach the ports.
      if (!value.rst_n) begin
        armed = 1;
        band_cycle = 0;
        buffer_reads.delete();
        class_reads.delete();
        pixel_starts.delete();
        return;
      end
      if (!armed) begin
        buffer_reads.delete();
        class_reads.delete();
        return;
      end

      // BROADCAST
      // A band is held for four cycles, and its first cycle takes the oldest read.
      if (value.valid) begin
        if (value.first) begin
          band_cycle = 0;
          pixel_starts.push_back(clock_edge);
          pixels++;
        end
        if (band_cycle % 4 == 0) begin
          if (buffer_reads.size() == 0) begin
            complain("no read", clock_edge, "partitions took a band with no pixel-buffer read before it");
          end else begin
            int latency = cycles(clock_edge, buffer_reads.pop_front(), period);
            samples++;
            if (latency > worst_broadcast)
              worst_broadcast = latency;
            if (latency > BROADCAST_LIMIT)
              complain("broadcast", clock_edge, $sformatf("broadcast latency %0d cycles from pixel-buffer read to partition port, limit %0d",
                                              latency, BROADCAST_LIMIT));
          end
        end
        band_cycle++;
      end
      while (buffer_reads.size() > 0 && cycles(clock_edge, buffer_reads[0], period) > BROADCAST_LIMIT + 4) begin
        complain("lost read", clock_edge, $sformatf("pixel-buffer read at %0.3f ns never reached the partition ports", buffer_reads[0]));
        void'(buffer_reads.pop_front());
      end

      // MERGE
      // The class table takes the merged template one edge after the merge
      // register. Reads before the last accumulate are configuration.
      while (class_reads.size() > 0) begin
        realtime lookup = class_reads.pop_front();
        if (pixel_starts.size() > 0 && cycles(lookup, pixel_starts[0], period) > LAST_ACCUMULATE_EDGE) begin
          int latency = cycles(lookup, pixel_starts.pop_front(), period) - 1 - LAST_ACCUMULATE_EDGE;
          merges++;
          if (latency > worst_merge)
            worst_merge = latency;
          if (latency > MERGE_LIMIT)
            complain("merge", lookup, $sformatf("merge latency %0d cycles from last accumulate to merged best, limit %0d",
                                            latency, MERGE_LIMIT));
        end
      end
      while (pixel_starts.size() > 0 && cycles(clock_edge, pixel_starts[0], period) > LAST_ACCUMULATE_EDGE + 1 + MERGE_LIMIT + 4) begin
        complain("no merge", clock_edge, $sformatf("pixel with bc_first at %0.3f ns has no class-table read", pixel_starts[0]));
        void'(pixel_starts.pop_front());
      end
    endfunction

    // RUN END
    static function bit bound();
      return buffer_probes + class_probes + stray_probes + port_probes.sum() > 0;
    endfunction

    // The probes are compiled in only for the latency runs, because the
    // sign-off bench may not bind into the design. +latency makes them required.
    static function void finish(realtime now, real period);
      if (!bound() && !$test$plusargs("latency"))
        return;
      bench_log::check(now, buffer_probes == 1, $sformatf("%0d probes on the pixel buffer, expected 1", buffer_probes));
      bench_log::check(now, class_probes == 1, $sformatf("%0d probes on the class table, expected 1", class_probes));
      for (int p = 0; p < PARTITIONS; p++)
        bench_log::check(now, port_probes[p] == 1, $sformatf("%0d probes on u_part%0d, expected 1", port_probes[p], p));
      bench_log::check(now, stray_probes == 0, $sformatf("%0d sam_partition probes without a known instance name", stray_probes));
      if (buffer_reads.size() > 0)
        bench_log::check(now, cycles(last_edge, buffer_reads[0], period) <= BROADCAST_LIMIT,
                         $sformatf("pixel-buffer read at %0.3f ns still not at the partition ports", buffer_reads[0]));
      if (pixel_starts.size() > 0)
        bench_log::check(now, cycles(last_edge, pixel_starts[0], period) <= LAST_ACCUMULATE_EDGE + 1 + MERGE_LIMIT,
                         $sformatf("pixel with bc_first at %0.3f ns still has no class-table read", pixel_starts[0]));
    endfunction

    static function void report();
      if (!bound() && !$test$plusargs("latency")) begin
        $display("LATENCY not measured, no probes bound");
        return;
      end
      $display("LATENCY %0d band samples, %0d pixels broadcast, %0d merges measured", samples, pixels, merges);
      foreach (failures[kind])
        $display("LATENCY %0d failures of kind '%s'", failures[kind], kind);
      if (samples > 0)
        $display("FIGURE broadcast_latency_cycles %0d", worst_broadcast);
      if (worst_merge >= 0)
        $display("FIGURE merge_latency_cycles %0d", worst_merge);
    endfunction
  endclass

  typedef class sam_model;

  // RECORD SCOREBOARD
  // DUT records are compared in order with the case's records, or with the model's
  // once a run leaves the case's traffic. In case mode the model's own records are
  // checked against the case as well.
  class record_scoreboard;
    logic [63:0] expected [$];
    logic [63:0] received [$];
    logic [63:0] case_check [$];
    bit case_mode = 0;
    int records_matched = 0;

    function void match(realtime now);
      while (expected.size() > 0 && received.size() > 0) begin
        logic [63:0] want = expected.pop_front();
        logic [63:0] got = received.pop_front();
        bench_log::check(now, got === want, $sformatf("record %0d is %s, expected %s",
                         records_matched, record_text(got), record_text(want)));
        records_matched++;
      end
    endfunction

    function void collect(sam_model model, realtime now);
      while (model.records.size() > 0) begin
        logic [63:0] record = model.records.pop_front();
        if (case_mode) begin
          if (case_check.size() == 0) begin
            bench_log::fail(now, $sformatf("bench model gives a record beyond the case's: %s", record_text(record)));
          end else begin
            bench_log::check(now, case_check[0] === record, $sformatf("bench model gives %s where the case has %s",
                             record_text(record), record_text(case_check[0])));
            void'(case_check.pop_front());
          end
        end else begin
          expected.push_back(record);
        end
      end
      match(now);
    endfunction

    function void start_case(logic [63:0] records [$]);
      expected = records;
      case_check = records;
      case_mode = 1;
    endfunction

    function void end_case(realtime now, string where);
      bench_log::check_value(now, {where, ": records still due from the bench model"}, case_check.size(), 0);
      case_check.delete();
      case_mode = 0;
    endfunction

    // Everything expected has arrived, and nothing else
    function void done(sam_model model, realtime now, string where);
      collect(model, now);
      bench_log::check(now, expected.size() == 0, $sformatf("%s: %0d records missing, first %s", where,
                       expected.size(), expected.size() > 0 ? record_text(expected[0]) : ""));
      bench_log::check(now, received.size() == 0, $sformatf("%s: %0d records not expected, first %s", where,
                       received.size(), received.size() > 0 ? record_text(received[0]) : ""));
      expected.delete();
      received.delete();
    endfunction

    // At a core reset: what arrived is explained, what is still due is lost
    function void reset(sam_model model, realtime now);
      collect(model, now);
      bench_log::check(now, received.size() == 0, $sformatf("%0d records arrived that no traffic explains, first %s",
                       received.size(), received.size() > 0 ? record_text(received[0]) : ""));
      expected.delete();
      received.delete();
    endfunction
  endclass

  // BIT-ACCURATE MODEL OF THE CORE
  // Fed with the beats that the input takes, so its records can be compared in order.
  class sam_model;

    logic [11:0] refs [256][BANDS];
    logic [15:0] class_table [256];
    logic [29:0] dark_floor;

    // best score and template for a pixel, independent of floor and class table
    logic [37:0] score_cache [logic [BANDS*SAMPLE_BITS-1:0]];

    // input framing
    typedef enum {HUNT, IN_LINE, BETWEEN} frame_state_t;
    frame_state_t frame_state;
    int beat_in_line;
    pixel_t pixel_buffer;

    // labeler
    int line_number;
    int prev_label [PIXELS_PER_LINE];
    int cur_label [PIXELS_PER_LINE];
    int prev_count;
    bit in_use [OBJECTS];
    bit open [OBJECTS];
    bit touched [OBJECTS];
    int alias_of [OBJECTS];
    int merge_age [OBJECTS];
    int votes [OBJECTS][VOTE_COUNTERS];
    int pixel_count [OBJECTS];
    int x_min [OBJECTS];
    int x_max [OBJECTS];
    int first_line [OBJECTS];
    int last_line [OBJECTS];

    // registers
    int frame_errors;
    int overflows;
    int lines;
    result_t last_result;
    int pixels_classified;

    logic [63:0] records [$];

    function new();
      foreach (refs[t, b])
        refs[t][b] = '0;
      foreach (class_table[t])
        class_table[t] = '0;
      reset();
    endfunction

    function void set_template(int number, int band, logic [11:0] value);
      refs[number][band] = value;
      score_cache.delete();
    endfunction

    // Core reset
    function void reset();
      dark_floor = 30'h1000;
      frame_state = HUNT;
      beat_in_line = 0;
      line_number = 0;
      prev_count = 0;
      for (int x = 0; x < PIXELS_PER_LINE; x++) begin
        prev_label[x] = -1;
        cur_label[x] = -1;
      end
      for (int id = 0; id < OBJECTS; id++) begin
        in_use[id] = 0;
        open[id] = 0;
        touched[id] = 0;
        alias_of[id] = -1;
        merge_age[id] = -1;
      end
      frame_errors = 0;
      overflows = 0;
      lines = 0;
      last_result = '0;
      records.delete();
    endfunction

    // CLASSIFICATION
    function result_t classify(pixel_t x);
      logic [BANDS*SAMPLE_BITS-1:0] key;
      longint unsigned sum_squares;
      longint unsigned normalized [BANDS];
      longint unsigned best_score;
      int best_template;
      int clz;
      int j;
      longint unsigned reciprocal;
      logic [15:0] entry;
      result_t result;

      sum_squares = 0;
      for (int b = 0; b < BANDS; b++) begin
        key[b*SAMPLE_BITS +: SAMPLE_BITS] = x[b];
        sum_squares += longint'(x[b]) * longint'(x[b]);
      end

      if (score_cache.exists(key)) begin
        best_score = score_cache[key][37:8];
        best_template = score_cache[key][7:0];
      end else begin
        // reciprocal square root
        if (sum_squares == 0) begin
          reciprocal = 0;
          j = 0;
        end else begin
          clz = 0;
          while (clz < 30 && sum_squares[29-clz] == 1'b0)
            clz++;
          j = clz / 2;
          reciprocal = (64'd1 << 30) / isqrt(sum_squares << (2 * j));
        end
        for (int b = 0; b < BANDS; b++) begin
          normalized[b] = (longint'(x[b]) * reciprocal + (64'd1 << (17 - j))) >> (18 - j);
          if (normalized[b] > 4095)
            normalized[b] = 4095;
        end

        // scores and best match
        best_score = 0;
        best_template = -1;
        for (int t = 0; t < 256; t++) begin
          longint unsigned score;
          if (!template_exists(t))
            continue;
          score = 0;
          for (int b = 0; b < BANDS; b++)
            score += normalized[b] * refs[t][b];
          if (best_template < 0 || score > best_score) begin
            best_score = score;
            best_template = t;
          end
        end
        score_cache[key] = {best_score[29:0], best_template[7:0]};
      end

      entry = class_table[best_template];
      result.score = best_score[29:0];
      result.template_number = best_template[7:0];
      result.class_number = entry[15:12];
      result.hit = best_score >= (longint'(entry[11:0]) << 12);
      result.dark = sum_squares <= dark_floor;
      result.fg = !result.dark && !(result.hit && result.class_number == 0);
      result.vote = result.hit ? result.class_number : 4'd0;
      return result;
    endfunction

    // INPUT FRAMING
    function void beat(bit sol, logic [11:0] data);
      case (frame_state)
        HUNT: begin
          if (sol)
            start_line(data);
        end
        BETWEEN: begin
          if (sol) begin
            start_line(data);
          end else begin
            count_frame_error();
            frame_state = HUNT;
          end
        end
        IN_LINE: begin
          if (sol) begin
            count_frame_error();
            end_line();
            start_line(data);
          end else begin
            add_beat(data);
          end
        end
      endcase
    endfunction

    function void count_frame_error();
      if (frame_errors < 65535)
        frame_errors++;
    endfunction

    function void start_line(logic [11:0] data);
      frame_state = IN_LINE;
      beat_in_line = 0;
      add_beat(data);
    endfunction

    function void add_beat(logic [11:0] data);
      pixel_buffer[beat_in_line % BANDS] = data;
      beat_in_line++;
      if (beat_in_line % BANDS == 0)
        label_pixel(beat_in_line / BANDS - 1, classify(pixel_buffer));
      if (beat_in_line == BEATS_PER_LINE) begin
        end_line();
        frame_state = BETWEEN;
      end
    endfunction

    // Enable falls as seen by the core
    function void flush();
      if (frame_state == IN_LINE)
        end_line();
      for (int id = 0; id < OBJECTS; id++) begin
        if (open[id])
          emit(id);
        in_use[id] = 0;
        open[id] = 0;
        touched[id] = 0;
        alias_of[id] = -1;
        merge_age[id] = -1;
      end
      prev_count = 0;
      frame_state = HUNT;
    endfunction

    function void enable_rise();
      frame_state = HUNT;
    endfunction

    // LABELER
    function int resolve(int id);
      while (alias_of[id] >= 0)
        id = alias_of[id];
      return id;
    endfunction

    function int saturate(int value);
      return value > 65535 ? 65535 : value;
    endfunction

    function void label_pixel(int x, result_t result);
      int neighbours [$];
      int id;

      last_result = result;
      pixels_classified++;
      cur_label[x] = -1;
      if (!result.fg)
        return;

      if (x > 0 && cur_label[x-1] >= 0)
        neighbours.push_back(resolve(cur_label[x-1]));
      for (int dx = -1; dx <= 1; dx++) begin
        int px = x + dx;
        if (px >= 0 && px < PIXELS_PER_LINE && px < prev_count && prev_label[px] >= 0)
          neighbours.push_back(resolve(prev_label[px]));
      end

      if (neighbours.size() == 0) begin
        id = -1;
        for (int i = 0; i < OBJECTS; i++) begin
          if (!in_use[i]) begin
            id = i;
            break;
          end
        end
        if (id < 0) begin
          if (overflows < 65535)
            overflows++;
          return;
        end
        in_use[id] = 1;
        open[id] = 1;
        alias_of[id] = -1;
        merge_age[id] = -1;
        for (int c = 0; c < VOTE_COUNTERS; c++)
          votes[id][c] = 0;
        pixel_count[id] = 0;
        x_min[id] = x;
        x_max[id] = x;
        first_line[id] = line_number;
        last_line[id] = line_number;
      end else begin
        id = neighbours[0];
        foreach (neighbours[i])
          if (neighbours[i] < id)
            id = neighbours[i];
        foreach (neighbours[i]) begin
          int other = neighbours[i];
          if (other == id || !open[other])
            continue;
          for (int c = 0; c < VOTE_COUNTERS; c++)
            votes[id][c] = saturate(votes[id][c] + votes[other][c]);
          pixel_count[id] = saturate(pixel_count[id] + pixel_count[other]);
          if (x_min[other] < x_min[id])
            x_min[id] = x_min[other];
          if (x_max[other] > x_max[id])
            x_max[id] = x_max[other];
          if (first_line[other] < first_line[id])
            first_line[id] = first_line[other];
          if (last_line[other] > last_line[id])
            last_line[id] = last_line[other];
          open[other] = 0;
          alias_of[other] = id;
          merge_age[other] = 0;
        end
      end

      votes[id][result.vote] = saturate(votes[id][result.vote] + 1);
      pixel_count[id] = saturate(pixel_count[id] + 1);
      if (x < x_min[id])
        x_min[id] = x;
      if (x > x_max[id])
        x_max[id] = x;
      last_line[id] = line_number;
      touched[id] = 1;
      cur_label[x] = id;
    endfunction

    function void end_line();
      int count = beat_in_line / BANDS;

      for (int id = 0; id < OBJECTS; id++) begin
        if (open[id] && !touched[id]) begin
          emit(id);
          open[id] = 0;
          in_use[id] = 0;
        end
      end
      for (int id = 0; id < OBJECTS; id++) begin
        if (merge_age[id] >= 0) begin
          merge_age[id]++;
          if (merge_age[id] == 2) begin
            in_use[id] = 0;
            alias_of[id] = -1;
            merge_age[id] = -1;
          end
        end
        touched[id] = 0;
      end

      for (int x = 0; x < PIXELS_PER_LINE; x++) begin
        prev_label[x] = x < count ? cur_label[x] : -1;
        cur_label[x] = -1;
      end
      prev_count = count;
      line_number = (line_number + 1) & 16'hFFFF;
      lines = (lines + 1) & 16'hFFFF;
    endfunction

    function void emit(int id);
      int best = 0;
      int height;
      logic [63:0] record;

      for (int c = 1; c < VOTE_COUNTERS; c++)
        if (votes[id][c] > votes[id][best])
          best = c;
      height = ((last_line[id] - first_line[id]) & 16'hFFFF) + 1;
      if (height > 255)
        height = 255;
      record[63:60] = best[3:0];
      record[59:44] = votes[id][best][15:0];
      record[43:28] = pixel_count[id][15:0];
      record[27:20] = x_min[id][7:0];
      record[19:12] = x_max[id][7:0];
      record[11:8] = last_line[id][3:0];
      record[7:0] = height[7:0];
      records.push_back(record);
    endfunction

  endclass

endpackage
