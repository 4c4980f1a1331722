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
