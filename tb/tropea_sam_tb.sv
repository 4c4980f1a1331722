`timescale 1ns/1ps

module tropea_sam_tb;

  import sam_pkg::*;
  import sam_tb_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CONFIG_ADDR = 16'h0004;
  localparam logic [15:0] CTRL_ADDR = 16'h0008;
  localparam logic [15:0] STATUS_ADDR = 16'h000C;
  localparam logic [15:0] IRQ_STATUS_ADDR = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE_ADDR = 16'h0014;
  localparam logic [15:0] DARK_FLOOR_ADDR = 16'h0100;
  localparam logic [15:0] TEMPLATE_ADDR_ADDR = 16'h0104;
  localparam logic [15:0] TEMPLATE_DATA_ADDR = 16'h0108;
  localparam logic [15:0] LAST_SCORE_ADDR = 16'h010C;
  localparam logic [15:0] LAST_RESULT_ADDR = 16'h0110;
  localparam logic [15:0] FRAME_ERRORS_ADDR = 16'h0114;
  localparam logic [15:0] OVERFLOWS_ADDR = 16'h0118;
  localparam logic [15:0] LINES_ADDR = 16'h011C;
  localparam logic [15:0] CLASS_ADDR = 16'h0400;

  localparam logic [31:0] ID_VALUE = 32'h5341_4D02;
  localparam logic [31:0] CONFIG_VALUE = 32'(COLUMNS) | (32'(COLUMNS * 16) << 8);
  localparam logic [29:0] DARK_FLOOR_RESET = 30'h1000;

  localparam real PCLK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int APB_TIMEOUT = 300;                // pclk cycles for one access
  localparam int MAX_LINES = 512;
  localparam int MAX_RECORDS = 8192;
  localparam int PIXEL_CYCLES = 256;
  localparam int LINE_CYCLES = PIXEL_CYCLES * PIXELS_PER_LINE;
  localparam int QUIET_CYCLES = 8 * PIXEL_CYCLES;  // input buffer, broadcast and result FIFO drained
  localparam int LONG_STALL = 16 * PIXEL_CYCLES;   // long enough to fill the result FIFO and the input buffer
  localparam int RESULT_TIMEOUT = 8 * PIXEL_CYCLES; // last beat of a lone pixel to its snapshot
  localparam int WINNER_CASES = 4;
  localparam int BIG_CASES = 3;
  localparam int LINE_END = 8'hFF;

  // DUT
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic pix_valid = 1'b0;
  wire pix_ready;
  logic [11:0] pix_data = '0;
  logic pix_sol = 1'b0;
  wire rec_valid;
  logic rec_ready = 1'b0;
  wire [63:0] rec_data;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [15:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;

  tropea_sam dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_sol(pix_sol),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  real clk_period = 7.299;
  longint unsigned cycle = 0;
  realtime watchdog_deadline = 0;
  sam_model model;

  always @(posedge clk)
    cycle <= cycle + 1;

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    return bench_random::next32();
  endfunction

  function automatic int random_range(int low, int high);
    return bench_random::range(low, high);
  endfunction

  // CHECKS
  function automatic void fail(string message);
    bench_log::fail($realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    bench_log::check($realtime, condition, message);
  endfunction

  function automatic void check_value(string what, longint got, longint expected);
    bench_log::check_value($realtime, what, got, expected);
  endfunction

  // CASE FILES
  logic [31:0] case_params [8];
  logic [11:0] case_templates [TEMPLATES * BANDS];
  logic [15:0] case_class [TEMPLATES];
  logic [11:0] case_palette [64 * BANDS];
  logic [7:0] case_lines [MAX_LINES * PIXELS_PER_LINE];
  logic [63:0] case_expect [MAX_RECORDS];
  int case_line_count = 0;
  int case_record_count = 0;
  bit case_flush = 0;
  bit templates_loaded = 0;
  bit class_loaded = 0;

  // SCOREBOARD
  record_scoreboard scoreboard = new();
  int records_taken = 0;

  function automatic void collect_model_records();
    scoreboard.collect(model, $realtime);
  endfunction

  function automatic void check_records_done(string where);
    scoreboard.done(model, $realtime, where);
  endfunction

  // PIXEL DRIVER AND INPUT MONITOR
  beat_source source = new();
  int gap_percent = 0;
  int gap_max = 0;
  int gap_left = 0;
  bit trim_request = 0;
  longint unsigned beats_taken = 0;
  longint unsigned last_take_cycle = 0;
  longint unsigned sol_cycles [$];
  longint unsigned ready_low_cycles = 0;           // cycles with a beat offered and not taken

  always @(posedge clk) begin
    bit taken;
    taken = pix_valid && pix_ready;
    if (taken) begin
      beats_taken++;
      last_take_cycle = cycle;
      if (pix_sol)
        sol_cycles.push_back(cycle);
      model.beat(pix_sol, pix_data);
      collect_model_records();
      void'(source.beats.pop_front());
    end else if (pix_valid) begin
      ready_low_cycles++;
    end

    // A beat on offer stays until it is taken, even when the traffic is cut.
    if (trim_request) begin
      if (pix_valid && !taken)
        source.beats = source.beats[0:0];
      else
        source.beats.delete();
      trim_request = 0;
    end

    if (pix_valid && !taken) begin
      pix_valid <= 1'b1;
    end else if (gap_left > 0) begin
      gap_left--;
      pix_valid <= 1'b0;
    end else if (source.beats.size() > 0) begin
      pix_valid <= 1'b1;
      pix_data <= source.beats[0].data;
      pix_sol <= source.beats[0].sol;
      if (gap_percent > 0 && random_range(0, 99) < gap_percent)
        gap_left = random_range(1, gap_max);
    end else begin
      pix_valid <= 1'b0;
      pix_sol <= 1'b0;
    end
  end

  task automatic trim_beats();
    trim_request = 1;
    wait (trim_request == 0);
  endtask

  function automatic void push_pixel(pixel_t pixel, bit sol, int count = BANDS);
    source.push_pixel(pixel, sol, count);
  endfunction

  function automatic pixel_t palette_pixel(int code);
    return source.palette_pixel(code);
  endfunction

  function automatic void push_codes(int codes [], int first, int last);
    source.push_codes(codes, first, last);
  endfunction

  task automatic wait_beats_taken(int timeout_cycles = 4 * LINE_CYCLES);
    longint unsigned start = cycle;
    while (source.beats.size() > 0) begin
      @(posedge clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("input stalled with %0d beats left", source.beats.size()));
        trim_beats();
        source.beats.delete();
        return;
      end
    end
  endtask

  task automatic wait_queue_below(int beats);
    while (source.beats.size() > beats)
      @(posedge clk);
  endtask

  // RECORD SINK AND MONITOR
  int ready_percent = 100;
  int stall_permille = 0;
  int stall_min = 0;
  int stall_max = 0;
  int stall_left = 0;
  int stall_length = 0;
  bit held_pending = 0;
  logic [63:0] held_data = '0;
  bit rst_n_last = 0;
  int long_stalls = 0;
  int stalls_with_input_blocked = 0;

  always @(posedge clk) begin
    if (rec_valid && rec_ready) begin
      scoreboard.received.push_back(rec_data);
      records_taken++;
      collect_model_records();
    end

    if (held_pending && rst_n && rst_n_last) begin
      if (!rec_valid)
        fail("rec_valid fell before its record was taken");
      else if (rec_data !== held_data)
        fail($sformatf("rec_data changed from %016h to %016h before it was taken", held_data, rec_data));
    end
    held_pending = rec_valid && !rec_ready;
    held_data = rec_data;
    rst_n_last = rst_n;

    if (stall_left > 0) begin
      stall_left--;
      rec_ready <= 1'b0;
      if (stall_left == 0 && stall_length >= LONG_STALL) begin
        long_stalls++;
        if (pix_valid && !pix_ready)
          stalls_with_input_blocked++;
      end
    end else if (rec_valid && !rec_ready && stall_permille > 0 && random_range(0, 999) < stall_permille) begin
      stall_length = random_range(stall_min, stall_max);
      stall_left = stall_length;
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= random_range(0, 99) < ready_percent;
    end
  end

  // Ports of a block in reset take no transfer
  int rst_low_edges = 0;
  int presetn_low_edges = 0;
  int port_faults = 0;
  int rdata_faults = 0;

  always @(posedge clk) begin
    rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;
    if (rst_low_edges >= 4 && (pix_ready || rec_valid)) begin
      port_faults++;
      if (port_faults <= 5)
        fail($sformatf("pix_ready %0b rec_valid %0b during core reset", pix_ready, rec_valid));
    end
  end

  // From a random start the APB outputs mean nothing until the first APB reset has acted
  bit apb_monitor_on = 0;

  // The input stops within three clk cycles after presetn falls (Tropea-SAM interface,
  // Resets), so pix_ready is low from the fourth clk edge on. The bench sets the fall
  // time with presetn, and a clk edge at that same time is not counted.
  realtime presetn_fall_time = 0.0;
  int presetn_clk_edges = 0;
  int apb_reset_ready_faults = 0;

  always @(posedge clk) begin
    if (presetn)
      presetn_clk_edges = 0;
    else if ($realtime > presetn_fall_time)
      presetn_clk_edges++;
    if (apb_monitor_on && presetn_clk_edges >= 4 && pix_ready) begin
      apb_reset_ready_faults++;
      if (apb_reset_ready_faults <= 5)
        fail($sformatf("pix_ready high at clk edge %0d after presetn fell", presetn_clk_edges));
    end
  end

  always @(posedge pclk) begin
    presetn_low_edges <= presetn ? 0 : presetn_low_edges + 1;
    if (presetn_low_edges >= 3)
      apb_monitor_on <= 1'b1;
    if (presetn_low_edges >= 3 && apb_ready) begin
      port_faults++;
      if (port_faults <= 5)
        fail("apb_ready high during APB reset");
    end
    if (apb_monitor_on && !(apb_sel && apb_enable && apb_ready && !apb_write) && apb_rdata != 0) begin
      rdata_faults++;
      if (rdata_faults <= 5)
        fail($sformatf("apb_rdata is %08h outside the last cycle of a read", apb_rdata));
    end
  end

  // APB MASTER
  typedef struct packed {
    logic [31:0] rdata;
    logic error;
    logic aborted;
    int cycles;
  } apb_result_t;

  realtime apb_done_time = -1.0;

  // Outputs are sampled at the pclk edge and inputs change a little after it, as a
  // task's nonblocking assignment can reach the DUT at the same edge in Verilator.
  // The access starts at the next pclk edge, or at once with start_now (used between
  // edges, right after a reset rises).
  task automatic apb_run(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output apb_result_t result, input bit start_now = 0);
    result = '0;
    if (!start_now && apb_done_time != $realtime) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? wdata : random32();
    @(posedge pclk);
    if (!presetn) begin
      result.aborted = 1;
    end else begin
      #(DRIVE_DELAY);
      apb_enable = 1'b1;
      forever begin
        @(posedge pclk);
        result.cycles++;
        if (!presetn) begin
          result.aborted = 1;
          break;
        end
        if (apb_ready)
          break;
        if (result.cycles > APB_TIMEOUT) begin
          fail($sformatf("APB %s of %04h hangs", write ? "write" : "read", address));
          result.aborted = 1;
          break;
        end
      end
    end
    result.rdata = apb_rdata;
    result.error = apb_slverr;
    #(DRIVE_DELAY);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_done_time = $realtime;
  endtask

  // Every access runs in one process, so its code is built once; Verilator
  // inlines a task at each call, and the bench calls this one from many places.
  event        apb_go;
  event        apb_finished;
  bit          apb_request_write;
  logic [15:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  bit          apb_request_start_now;
  apb_result_t apb_request_result;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output apb_result_t result, input bit start_now = 0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_start_now = start_now;
    -> apb_go;
    @(apb_finished);
    result = apb_request_result;
  endtask

  initial begin
    forever begin
      @(apb_go);
      apb_run(apb_request_write, apb_request_address, apb_request_wdata, apb_request_result, apb_request_start_now);
      -> apb_finished;
    end
  end

  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    apb_result_t result;
    apb_access(1, address, data, result);
    check(!result.error && !result.aborted, $sformatf("write of %08h to %04h ends with slverr", data, address));
  endtask

  task automatic read_ok(logic [15:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_access(0, address, 0, result);
    check(!result.error && !result.aborted, $sformatf("read of %04h ends with slverr", address));
    data = result.rdata;
  endtask

  task automatic read_check(logic [15:0] address, logic [31:0] expected_value, string name);
    logic [31:0] data;
    read_ok(address, data);
    check_value(name, data, expected_value);
  endtask

  task automatic write_error(logic [15:0] address, logic [31:0] data, string why);
    apb_result_t result;
    apb_access(1, address, data, result);
    check(result.error, $sformatf("write of %04h (%s) ends without slverr", address, why));
  endtask

  task automatic read_error(logic [15:0] address, string why);
    apb_result_t result;
    apb_access(0, address, 0, result);
    check(result.error, $sformatf("read of %04h (%s) ends without slverr", address, why));
    check(result.rdata == 0, $sformatf("read of %04h (%s) returns %08h with slverr", address, why, result.rdata));
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // CONTROL SEQUENCES
  bit enable_state = 0;

  task automatic set_enable(bit value);
    if (value && !enable_state)
      model.enable_rise();
    write_ok(CTRL_ADDR, 32'(value));
    enable_state = value;
  endtask

  // APB reset alone, at the current time; it clears CTRL
  task automatic pulse_apb_reset();
    presetn_fall_time = $realtime;
    presetn = 1'b0;
    #(apb_reset_ns);
    presetn = 1'b1;
    enable_state = 0;
  endtask

  task automatic wait_idle(int timeout_pclk = 200000);
    logic [31:0] status;
    int waited = 0;
    forever begin
      read_ok(STATUS_ADDR, status);
      if (status[0])
        break;
      wait_pclk(16);
      waited += 20;
      if (waited > timeout_pclk) begin
        fail($sformatf("STATUS.idle stays 0 (STATUS %08h)", status));
        break;
      end
    end
  endtask

  // Clear enable after the traffic, then take the flush into the model
  task automatic disable_and_flush();
    wait_beats_taken();
    set_enable(0);
    wait_idle();
    model.flush();
    collect_model_records();
  endtask

  // Every beat taken, every pixel classified, labelled and its records taken
  task automatic wait_quiet();
    int calm = 0;
    wait_beats_taken();
    while (cycle - last_take_cycle < QUIET_CYCLES || calm < PIXEL_CYCLES) begin
      @(posedge clk);
      calm = rec_valid ? 0 : calm + 1;
    end
    collect_model_records();
  endtask

  task automatic set_dark_floor(logic [29:0] floor);
    write_ok(DARK_FLOOR_ADDR, 32'(floor));
    model.dark_floor = floor;
  endtask

  task automatic check_counters(string where);
    logic [31:0] data;
    read_ok(FRAME_ERRORS_ADDR, data);
    check_value({where, ": FRAME_ERRORS"}, data, model.frame_errors);
    read_ok(OVERFLOWS_ADDR, data);
    check_value({where, ": OVERFLOWS"}, data, model.overflows);
    read_ok(LINES_ADDR, data);
    check_value({where, ": LINES"}, data, model.lines);
  endtask

  task automatic check_last_result(string where);
    logic [31:0] data;
    result_t last = model.last_result;
    read_ok(LAST_SCORE_ADDR, data);
    check_value({where, ": LAST_SCORE"}, data, last.score);
    read_ok(LAST_RESULT_ADDR, data);
    check_value({where, ": LAST_RESULT"}, data, {18'd0, last.dark, last.hit, last.class_number, last.template_number});
  endtask

  // The snapshot of one pixel, read once the core has classified it. Consecutive pixels
  // of a case have different results, so a change of LAST_RESULT marks the new snapshot.
  logic [31:0] result_seen = '0;

  task automatic check_pixel_result(string where);
    result_t last;
    logic [31:0] data;
    longint unsigned start;
    wait_beats_taken();
    last = model.last_result;
    start = cycle;
    do
      read_ok(LAST_RESULT_ADDR, data);
    while (data == result_seen && cycle - start < RESULT_TIMEOUT);
    result_seen = data;
    check_value({where, ": LAST_RESULT"}, data, {18'd0, last.dark, last.hit, last.class_number, last.template_number});
    read_ok(LAST_SCORE_ADDR, data);
    check_value({where, ": LAST_SCORE"}, data, last.score);
  endtask

  task automatic check_irq(string where);
    logic [31:0] state;
    logic [31:0] status;
    logic [31:0] enables;
    wait_pclk(8);
    read_ok(STATUS_ADDR, state);
    read_ok(IRQ_STATUS_ADDR, status);
    check_value({where, ": IRQ_STATUS"}, status, {29'd0, state[0], model.frame_errors != 0, model.overflows != 0});
    read_ok(IRQ_ENABLE_ADDR, enables);
    check_value({where, ": irq"}, irq, (status & enables & 32'h7) != 0);
  endtask

  // TEMPLATES AND CLASS TABLE
  task automatic load_templates();
    logic [31:0] pointer;
    write_ok(TEMPLATE_ADDR_ADDR, 0);
    for (int i = 0; i < TEMPLATES; i++) begin
      int number = template_number(i);
      for (int pair = 0; pair < BANDS / 2; pair++) begin
        logic [11:0] low = case_templates[i * BANDS + 2 * pair];
        logic [11:0] high = case_templates[i * BANDS + 2 * pair + 1];
        write_ok(TEMPLATE_DATA_ADDR, {4'd0, high, 4'd0, low});
        model.set_template(number, 2 * pair, low);
        model.set_template(number, 2 * pair + 1, high);
      end
    end
    read_ok(TEMPLATE_ADDR_ADDR, pointer);
    check_value("TEMPLATE_ADDR after the last template", pointer, 0);
    templates_loaded = 1;
  endtask

  task automatic load_class_table();
    for (int i = 0; i < TEMPLATES; i++) begin
      int number = template_number(i);
      write_ok(CLASS_ADDR + 16'(4 * number), 32'(case_class[i]));
      model.class_table[number] = case_class[i];
    end
    class_loaded = 1;
  endtask

  // Template pointer after an access at pointer
  function automatic logic [13:0] next_pointer(logic [13:0] pointer);
    int number = pointer[13:6];
    int pair = pointer[5:1];
    if (pair < BANDS / 2 - 1)
      return {pointer[13:6], 5'(pair + 1), 1'b0};
    do
      number = (number + 1) % 256;
    while (!template_exists(number));
    return {8'(number), 6'd0};
  endfunction

  // The pairs of one template from the model, at the current pointer
  task automatic write_template_data(int number);
    for (int pair = 0; pair < BANDS / 2; pair++)
      write_ok(TEMPLATE_DATA_ADDR, {4'hF, model.refs[number][2 * pair + 1], 4'hA, model.refs[number][2 * pair]});
  endtask

  task automatic read_template_pair(int number, int pair, output logic [31:0] data);
    write_ok(TEMPLATE_ADDR_ADDR, {number[7:0], 5'(pair), 1'b0});
    read_ok(TEMPLATE_DATA_ADDR, data);
  endtask

  task automatic check_template(int number, string where);
    logic [31:0] data;
    write_ok(TEMPLATE_ADDR_ADDR, {number[7:0], 6'd0});
    for (int pair = 0; pair < BANDS / 2; pair++) begin
      read_ok(TEMPLATE_DATA_ADDR, data);
      check_value($sformatf("%s: template %02h bands %0d and %0d", where, number, 2 * pair, 2 * pair + 1),
                  data, {4'd0, model.refs[number][2 * pair + 1], 4'd0, model.refs[number][2 * pair]});
    end
    read_ok(TEMPLATE_ADDR_ADDR, data);
    check_value($sformatf("%s: TEMPLATE_ADDR after template %02h", where, number), data, next_pointer({number[7:0], 5'd31, 1'b0}));
  endtask

  task automatic check_class_entry(int number, string where);
    read_check(CLASS_ADDR + 16'(4 * number), {16'd0, model.class_table[number]},
               $sformatf("%s: CLASS[%02h]", where, number));
  endtask

  // CASE LOADING
  task automatic read_case(string name);
    string folder = {case_root, "/", name, "/"};
    foreach (case_params[i])
      case_params[i] = 32'hDEAD_BEEF;
    foreach (case_lines[i])
      case_lines[i] = 8'hEE;
    foreach (case_expect[i])
      case_expect[i] = 64'hDEAD_BEEF_DEAD_BEEF;
    foreach (case_templates[i])
      case_templates[i] = 12'hEEE;
    foreach (case_class[i])
      case_class[i] = 16'hDEAD;
    foreach (case_palette[i])
      case_palette[i] = 12'hEEE;
    $readmemh({folder, "params.hex"}, case_params);
    $readmemh({folder, "templates.hex"}, case_templates);
    $readmemh({folder, "class.hex"}, case_class);
    $readmemh({folder, "palette.hex"}, case_palette);
    source.palette = case_palette;
    $readmemh({folder, "lines.hex"}, case_lines);
    $readmemh({folder, "expect.hex"}, case_expect);

    if (case_params[0] == 32'hDEAD_BEEF || case_params[7] == 32'hDEAD_BEEF) begin
      fail($sformatf("case %s cannot be read from %s", name, folder));
      case_line_count = 0;
      case_record_count = 0;
      return;
    end
    case_line_count = case_params[0];
    case_record_count = case_params[1];
    case_flush = case_params[3] != 0;
    check(case_line_count > 0 && case_line_count <= MAX_LINES, $sformatf("case %s has %0d lines", name, case_line_count));
    check(case_record_count <= MAX_RECORDS, $sformatf("case %s has %0d records", name, case_record_count));
    if (case_line_count > MAX_LINES)
      case_line_count = MAX_LINES;
    if (case_record_count > MAX_RECORDS)
      case_record_count = MAX_RECORDS;
    check(case_templates[TEMPLATES * BANDS - 1] != 12'hEEE, $sformatf("case %s: templates.hex is short", name));
    check(case_class[TEMPLATES - 1] != 16'hDEAD, $sformatf("case %s: class.hex is short", name));
    check(case_palette[64 * BANDS - 1] != 12'hEEE, $sformatf("case %s: palette.hex is short", name));
    for (int i = 0; i < case_line_count * PIXELS_PER_LINE; i++) begin
      if (case_lines[i] >= 64 && case_lines[i] != LINE_END) begin
        fail($sformatf("case %s: line code %02h at line %0d pixel %0d", name, case_lines[i], i / PIXELS_PER_LINE, i % PIXELS_PER_LINE));
        break;
      end
    end
    if (case_record_count > 0)
      check(case_expect[case_record_count - 1] != 64'hDEAD_BEEF_DEAD_BEEF, $sformatf("case %s: expect.hex is short", name));
    $display("case %s: %0d lines, %0d records, DARK_FLOOR %0h, flush %0d, framing errors %0d, overflows %0d",
             name, case_line_count, case_record_count, case_params[2], case_flush, case_params[4], case_params[5]);
  endtask

  function automatic bit case_templates_differ();
    for (int i = 0; i < TEMPLATES; i++)
      for (int b = 0; b < BANDS; b++)
        if (model.refs[template_number(i)][b] != case_templates[i * BANDS + b])
          return 1;
    return 0;
  endfunction

  function automatic bit case_class_differs();
    for (int i = 0; i < TEMPLATES; i++)
      if (model.class_table[template_number(i)] != case_class[i])
        return 1;
    return 0;
  endfunction

  // Load what the case needs, with enable cleared and the core idle
  task automatic setup_case(string name);
    read_case(name);
    if (!templates_loaded || case_templates_differ())
      load_templates();
    if (!class_loaded || case_class_differs())
      load_class_table();
    if (case_params[2][29:0] == model.dark_floor)
      read_check(DARK_FLOOR_ADDR, 32'(model.dark_floor), $sformatf("case %s: DARK_FLOOR", name));
    else
      set_dark_floor(case_params[2][29:0]);
  endtask

  function automatic int case_code(int line, int x);
    return case_lines[line * PIXELS_PER_LINE + x];
  endfunction

  // Pixels of a case line, first to last (or to its early end)
  function automatic void push_case_pixels(int line, int first, int last);
    for (int x = first; x <= last; x++) begin
      int code = case_code(line, x);
      if (code == LINE_END)
        break;
      push_pixel(palette_pixel(code), x == 0);
    end
  endfunction

  // Drive a whole case and check its records, counters and registers
  task automatic run_case(string name, int pause_points = 0, bit every_pixel = 0);
    logic [31:0] data;
    setup_case(name);
    if (case_line_count == 0)
      return;
    check_records_pending_empty();
    begin
      logic [63:0] records [$];
      for (int i = 0; i < case_record_count; i++)
        records.push_back(case_expect[i]);
      scoreboard.start_case(records);
    end
    arm_watchdog(case_line_count + 6);
    if (every_pixel)
      read_ok(LAST_RESULT_ADDR, result_seen);
    set_enable(1);

    for (int line = 0; line < case_line_count; line++) begin
      int pause_x = pause_points > 0 ? random_range(1, PIXELS_PER_LINE - 2) : PIXELS_PER_LINE;
      wait_queue_below(4 * BANDS * 16);
      if (every_pixel) begin
        for (int x = 0; x < PIXELS_PER_LINE && case_code(line, x) != LINE_END; x++) begin
          push_case_pixels(line, x, x);
          check_pixel_result($sformatf("case %s line %0d pixel %0d", name, line, x));
        end
      end else if (pause_x < PIXELS_PER_LINE && case_code(line, pause_x) != LINE_END && (line == 0 || case_code(line, 0) != LINE_END)) begin
        // Stop inside the line, so that the last classified pixel is known
        push_case_pixels(line, 0, pause_x);
        wait_quiet();
        check_last_result($sformatf("case %s line %0d pixel %0d", name, line, pause_x));
        pause_points--;
        push_case_pixels(line, pause_x + 1, PIXELS_PER_LINE - 1);
      end else begin
        push_case_pixels(line, 0, PIXELS_PER_LINE - 1);
      end
    end

    if (case_flush)
      disable_and_flush();
    else
      wait_quiet();
    collect_model_records();
    scoreboard.end_case($realtime, $sformatf("case %s", name));
    check_records_done($sformatf("case %s", name));
    check_value($sformatf("case %s: framing errors of the bench model", name), model.frame_errors, case_params[4]);
    check_value($sformatf("case %s: overflows of the bench model", name), model.overflows, case_params[5]);
    read_ok(FRAME_ERRORS_ADDR, data);
    check_value($sformatf("case %s: FRAME_ERRORS", name), data, case_params[4]);
    read_ok(OVERFLOWS_ADDR, data);
    check_value($sformatf("case %s: OVERFLOWS", name), data, case_params[5]);
    read_ok(LINES_ADDR, data);
    check_value($sformatf("case %s: LINES", name), data, model.lines);
    check_last_result($sformatf("case %s end", name));
    $display("case %s: %0d records checked at cycle %0d", name, case_record_count, cycle);
  endtask

  function automatic void check_records_pending_empty();
    scoreboard.reset(model, $realtime);
  endfunction

  // Palette entries by their classification under the loaded tables
  function automatic int find_palette(bit want_fg, int skip = -1);
    for (int code = 0; code < 64; code++) begin
      result_t result = model.classify(palette_pixel(code));
      if (result.fg == want_fg && code != skip)
        return code;
    end
    return -1;
  endfunction

  // WATCHDOG
  task automatic arm_watchdog(int lines);
    watchdog_deadline = $realtime + real'(lines) * LINE_CYCLES * clk_period + 2.0e6;
  endtask

  initial begin
    forever begin
      #100000.0;
      if (watchdog_deadline > 0 && $realtime > watchdog_deadline) begin
        fail("watchdog: the run did not finish in time");
        finish_run();
      end
    end
  end

  // RESETS
  real core_reset_ns;
  real apb_reset_ns;

  // A core reset clears the core, and the model with it. The driver keeps the beat on
  // offer and replaces the rest with the traffic given, which is offered from the first
  // clk cycle after rst_n rises.
  task automatic pulse_core_reset(input real length_ns, input int codes [] = {}, input int count = 0);
    rst_n = 1'b0;
    trim_beats();
    #(length_ns - 2.5 * clk_period);
    scoreboard.reset(model, $realtime);
    model.reset();
    if (count > 0)
      push_codes(codes, 0, count - 1);
    #(2.5 * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic check_core_registers_cleared(string where);
    read_check(DARK_FLOOR_ADDR, 32'(DARK_FLOOR_RESET), {where, ": DARK_FLOOR"});
    read_check(TEMPLATE_ADDR_ADDR, 0, {where, ": TEMPLATE_ADDR"});
    read_check(LAST_SCORE_ADDR, 0, {where, ": LAST_SCORE"});
    read_check(LAST_RESULT_ADDR, 0, {where, ": LAST_RESULT"});
    read_check(FRAME_ERRORS_ADDR, 0, {where, ": FRAME_ERRORS"});
    read_check(OVERFLOWS_ADDR, 0, {where, ": OVERFLOWS"});
    read_check(LINES_ADDR, 0, {where, ": LINES"});
  endtask

  // Wait until the core-in-reset flag has cleared after a core reset
  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    for (int i = 0; i < 50; i++) begin
      read_ok(STATUS_ADDR, status);
      if (!status[1])
        return;
    end
    fail("STATUS.core_reset stays 1 after rst_n rose");
  endtask

  task automatic power_on();
    real clk_offset = real'(random_range(0, 999)) / 1000.0 * clk_period;
    real pclk_offset = real'(random_range(0, 999)) / 1000.0 * PCLK_PERIOD;
    real first_release = 100.0 + real'(random_range(0, 4000)) / 100.0;
    real second_release = real'(random_range(0, 4000)) / 100.0;
    fork
      begin
        #(clk_offset);
        forever #(clk_period / 2.0) clk = ~clk;
      end
      begin
        #(pclk_offset);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
    join_none
    #(first_release);
    if (random32() % 2 == 0) begin
      rst_n = 1'b1;
      #(second_release);
      presetn = 1'b1;
    end else begin
      presetn = 1'b1;
      #(second_release);
      rst_n = 1'b1;
    end
    wait_pclk(4);
    wait_core_out_of_reset();
  endtask

  // LATENCY LIMITS
  always @(negedge clk)
    latency_monitor::step(clk_period);

  // FINISH
  function automatic void finish_run();
    latency_monitor::finish($realtime, clk_period);
    $display("SUMMARY test %s seed %0d: %0d checks, %0d failed, %0d records taken, %0d beats taken, %0d clk cycles",
             test_name, seed, bench_log::checks, bench_log::errors, records_taken, beats_taken, cycle);
    latency_monitor::report();
    if (bench_log::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", bench_log::errors);
    $finish;
  endfunction

  // ==========================================================================
  // TESTS
  // ==========================================================================

  // Sustained input at full rate with records mostly free
  task automatic test_workload();
    longint unsigned first;
    longint unsigned last;
    int lines_measured;
    longint unsigned per_line;
    gap_percent = 15;
    gap_max = 3;
    ready_percent = 90;
    run_case(get_case("workload"));
    lines_measured = sol_cycles.size() - 2;
    if (lines_measured < 1) begin
      fail("workload needs at least three lines to measure cycles per line");
    end else begin
      first = sol_cycles[1];
      last = sol_cycles[sol_cycles.size() - 1];
      per_line = (last - first + lines_measured / 2) / lines_measured;
      $display("FIGURE cycles_per_line %0d", per_line);
      check(per_line <= LINE_CYCLES + gap_max, $sformatf("%0d cycles per line, more than %0d", per_line, LINE_CYCLES));
    end
  endtask

  // Classification, ties, last result, readback of the tables, and every template as the winner
  task automatic test_classify();
    gap_percent = 20;
    gap_max = 6;
    ready_percent = 70;
    run_case(get_case("classify"), 3);
    if (case_flush == 0)
      disable_and_flush();

    // Template and class readback
    check_template(template_number(0), "readback");
    check_template(template_number(TEMPLATES - 1), "readback");
    check_template(template_number(COLUMNS * SLOTS - 1), "readback");
    check_template(template_number(random_range(0, TEMPLATES - 1)), "readback");
    for (int i = 0; i < 16; i++)
      check_class_entry(template_number(random_range(0, TEMPLATES - 1)), "readback");
    check_class_entry(template_number(0), "readback");
    check_class_entry(template_number(TEMPLATES - 1), "readback");
    check_counters("classify end");

    // Every template wins on near-ties, and every pixel's snapshot is read
    gap_percent = 5;
    gap_max = 3;
    ready_percent = 90;
    for (int index = 0; index < WINNER_CASES; index++) begin
      pulse_core_reset(core_reset_ns);
      wait_core_out_of_reset();
      run_case($sformatf("winners%0d", index), 0, 1);
    end

    // Winning scores with bits 24 to 26 set and clear for every template
    for (int index = 0; index < BIG_CASES; index++) begin
      pulse_core_reset(core_reset_ns);
      wait_core_out_of_reset();
      run_case($sformatf("bigscore%0d", index), 0, 1);
    end
  endtask

  task automatic test_objects();
    gap_percent = 15;
    gap_max = 4;
    ready_percent = 60;
    run_case(get_case("shapes"));
    if (case_flush == 0)
      disable_and_flush();
    // Line numbers start again after a core reset, and the tables are kept
    pulse_core_reset(core_reset_ns);
    wait_core_out_of_reset();
    check_core_registers_cleared("after core reset between cases");
    run_case(get_case2("tall"));
    pulse_core_reset(core_reset_ns);
    wait_core_out_of_reset();
    run_case(get_case3("height"));
  endtask

  task automatic test_fill();
    gap_percent = 10;
    gap_max = 6;
    ready_percent = 80;
    run_case(get_case("fill"));
    check(model.overflows > 0, "fill case gives no overflow");
    check_irq("after fill");

    // Interrupt enables and clear
    write_ok(IRQ_ENABLE_ADDR, 0);
    check_irq("overflow masked");
    check_value("irq with IRQ_ENABLE 0", irq, 0);
    write_ok(IRQ_ENABLE_ADDR, 1);
    check_irq("overflow enabled");
    write_ok(IRQ_ENABLE_ADDR, 2);
    check_irq("framing enabled");
    write_ok(IRQ_ENABLE_ADDR, 3);
    write_ok(OVERFLOWS_ADDR, 32'h1234_5678);
    model.overflows = 0;
    read_check(OVERFLOWS_ADDR, 0, "OVERFLOWS after clear");
    check_irq("after OVERFLOWS clear");

    // Every ID read back through its alias, from line 0 after a core reset
    pulse_core_reset(core_reset_ns);
    wait_core_out_of_reset();
    run_case(get_case2("aliases"));
  endtask

  // Long record stalls hold the pipeline back to pix_ready and lose nothing. Short
  // lines of many small objects close a burst of records at every line end.
  task automatic test_backpressure();
    int codes [];
    int fg;
    int other;
    gap_percent = 5;
    gap_max = 4;
    ready_percent = 60;
    setup_case(get_case("classify"));
    fg = find_palette(1);
    other = find_palette(1, fg);
    check(fg >= 0 && other >= 0, "palette has no foreground entry");
    if (fg < 0 || other < 0)
      return;
    arm_watchdog(8);
    codes = new[PIXELS_PER_LINE];
    stall_permille = 150;
    stall_min = LONG_STALL;
    stall_max = 2 * LONG_STALL;
    set_enable(1);
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      foreach (codes[x])
        codes[x] = x % 4 < 2 ? (x % 8 < 4 ? fg : other) : ZERO_PIXEL;
      push_codes(codes, 0, 63);
      foreach (codes[x])
        codes[x] = x == 5 && repeat_count % 2 == 1 ? fg : ZERO_PIXEL;
      push_codes(codes, 0, 7);
    end
    push_codes(codes, 0, 3);
    wait_quiet();
    check_counters("backpressure traffic");
    stall_permille = 0;
    disable_and_flush();
    $display("%0d long stalls, %0d ended with pix_ready low, %0d cycles with a beat waiting",
             long_stalls, stalls_with_input_blocked, ready_low_cycles);
    check(long_stalls > 0, "no long record stall happened");
    check(stalls_with_input_blocked > 0, "no long record stall reached pix_ready");
    check_counters("backpressure end");
  endtask

  // Early and missing pix_sol, error count and recovery
  task automatic test_framing();
    int codes [];
    int fg;
    int other;
    gap_percent = 20;
    gap_max = 5;
    ready_percent = 80;
    run_case(get_case("framing"));
    check_irq("after framing case");

    // Own traffic from here, against the bench model
    fg = find_palette(1);
    other = find_palette(1, fg);
    check(fg >= 0 && other >= 0, "palette has no foreground entry");
    if (fg < 0 || other < 0)
      return;
    write_ok(FRAME_ERRORS_ADDR, 0);
    model.frame_errors = 0;
    check_irq("after FRAME_ERRORS clear");
    arm_watchdog(6);
    set_enable(1);
    codes = new[PIXELS_PER_LINE];

    // Full line with an object above x = 120 to 140
    foreach (codes[x])
      codes[x] = (x >= 120 && x <= 140) || (x >= 20 && x <= 25) ? fg : ZERO_PIXEL;
    push_codes(codes, 0, PIXELS_PER_LINE - 1);
    // Missing pix_sol: a partial pixel and two whole pixels are dropped while hunting
    for (int b = 0; b < 3 * BANDS + 17; b++)
      source.push_beat(0, 12'(b * 37));
    // Short line cut by an early pix_sol inside a pixel, then a line with an object at x = 130
    foreach (codes[x])
      codes[x] = x >= 20 && x <= 30 ? other : ZERO_PIXEL;
    push_codes(codes, 0, 100);
    push_pixel(palette_pixel(fg), 0, 40);
    foreach (codes[x])
      codes[x] = x >= 125 && x <= 135 ? fg : (x >= 18 && x <= 22 ? other : ZERO_PIXEL);
    push_codes(codes, 0, 200);
    // Early pix_sol at a pixel boundary
    foreach (codes[x])
      codes[x] = x >= 19 && x <= 21 ? fg : ZERO_PIXEL;
    push_codes(codes, 0, 40);
    push_codes(codes, 0, 10);
    wait_quiet();
    check_counters("after own framing traffic");
    check_irq("after own framing traffic");
    check(model.frame_errors == 4, $sformatf("bench model counts %0d framing errors, expected 4", model.frame_errors));
    disable_and_flush();
    check_counters("after flush");
    write_ok(FRAME_ERRORS_ADDR, 32'hFFFF_FFFF);
    model.frame_errors = 0;
    read_check(FRAME_ERRORS_ADDR, 0, "FRAME_ERRORS after clear");
    check_irq("after second clear");
  endtask

  // Every slverr rule, reset values and readback
  task automatic test_config();
    logic [31:0] data;
    logic [13:0] pointer;
    apb_result_t result;
    logic [15:0] unmapped [] = '{16'h0018, 16'h001C, 16'h0020, 16'h00FC, 16'h0120, 16'h0124, 16'h01FC,
                                 16'h0200, 16'h03FC, 16'h0800, 16'h1000, 16'h8000, 16'hFFFC};
    arm_watchdog(6);

    // Reset values
    read_check(ID_ADDR, ID_VALUE, "ID");
    read_check(CONFIG_ADDR, CONFIG_VALUE, "CONFIG");
    read_check(CTRL_ADDR, 0, "CTRL");
    read_check(STATUS_ADDR, 1, "STATUS");
    read_check(IRQ_STATUS_ADDR, 32'h4, "IRQ_STATUS");
    read_check(IRQ_ENABLE_ADDR, 3, "IRQ_ENABLE");
    check_core_registers_cleared("reset values");
    check_value("irq after reset", irq, 0);

    // APB-side registers answer after one wait state
    apb_access(0, ID_ADDR, 0, result);
    check_value("access cycles of an APB-side read", result.cycles, 2);
    apb_access(1, IRQ_ENABLE_ADDR, 3, result);
    check_value("access cycles of an APB-side write", result.cycles, 2);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      read_error(unmapped[i], "unmapped");
      write_error(unmapped[i], 32'hFFFF_FFFF, "unmapped");
    end

    // Read-only registers
    write_error(ID_ADDR, 0, "ID is read-only");
    write_error(CONFIG_ADDR, 0, "CONFIG is read-only");
    write_error(STATUS_ADDR, 0, "STATUS is read-only");
    write_error(IRQ_STATUS_ADDR, 3, "IRQ_STATUS is read-only");
    write_error(LAST_SCORE_ADDR, 32'h3FFF_FFFF, "LAST_SCORE is read-only");
    write_error(LAST_RESULT_ADDR, 32'h3FFF, "LAST_RESULT is read-only");
    write_error(LINES_ADDR, 32'hFFFF, "LINES is read-only");
    read_check(ID_ADDR, ID_VALUE, "ID after write");
    read_check(CONFIG_ADDR, CONFIG_VALUE, "CONFIG after write");
    read_check(LAST_SCORE_ADDR, 0, "LAST_SCORE after write");
    read_check(LAST_RESULT_ADDR, 0, "LAST_RESULT after write");
    read_check(LINES_ADDR, 0, "LINES after write");

    // Read-write registers, unused bits and the ignored address bits
    write_ok(IRQ_ENABLE_ADDR, 32'hFFFF_FFFC);
    read_check(IRQ_ENABLE_ADDR, 32'h4, "IRQ_ENABLE unused bits");
    write_ok(IRQ_ENABLE_ADDR | 16'h3, 32'hFFFF_FFFF);
    read_check(IRQ_ENABLE_ADDR, 32'h7, "IRQ_ENABLE through address bits 1:0");
    write_ok(CTRL_ADDR, 32'hFFFF_FFFE);
    read_check(CTRL_ADDR | 16'h2, 0, "CTRL unused bits");
    write_ok(DARK_FLOOR_ADDR | 16'h1, 32'hFFFF_FFFF);
    read_check(DARK_FLOOR_ADDR, 32'h3FFF_FFFF, "DARK_FLOOR unused bits");
    for (int i = 0; i < 4; i++) begin
      data = random32();
      write_ok(DARK_FLOOR_ADDR, data);
      read_check(DARK_FLOOR_ADDR, data & 32'h3FFF_FFFF, "DARK_FLOOR readback");
    end
    write_ok(TEMPLATE_ADDR_ADDR, 32'hFFFF_C000 | {template_number(5), 5'd7, 1'b1});
    read_check(TEMPLATE_ADDR_ADDR, {template_number(5), 5'd7, 1'b0}, "TEMPLATE_ADDR unused bits");

    // Templates that do not exist
    for (int number = 0; number < 256; number += 4) begin
      if (template_exists(number))
        continue;
      write_error(TEMPLATE_ADDR_ADDR, {number[7:0], 6'd4}, $sformatf("template %02h does not exist", number));
      read_error(CLASS_ADDR + 16'(4 * number), $sformatf("class of template %02h does not exist", number));
      write_error(CLASS_ADDR + 16'(4 * number + 12), 32'h1234, $sformatf("class of template %02h does not exist", number + 3));
    end
    read_check(TEMPLATE_ADDR_ADDR, {template_number(5), 5'd7, 1'b0}, "TEMPLATE_ADDR after refused writes");

    // Template window: pointer steps inside a template, across the partition gap and
    // at the wrap, with the unused data bits set
    begin
      int window [] = '{template_number(7), template_number(COLUMNS * SLOTS - 1), template_number(COLUMNS * SLOTS),
                        template_number(TEMPLATES - 1)};
      foreach (window[i])
        for (int b = 0; b < BANDS; b++)
          model.set_template(window[i], b, 12'(random32()));
      write_ok(TEMPLATE_ADDR_ADDR, {window[0][7:0], 6'd0});
      write_template_data(window[0]);
      read_check(TEMPLATE_ADDR_ADDR, {template_number(8), 6'd0}, "TEMPLATE_ADDR after a template");
      write_ok(TEMPLATE_ADDR_ADDR, {window[1][7:0], 6'd0});
      write_template_data(window[1]);
      read_check(TEMPLATE_ADDR_ADDR, {window[2][7:0], 6'd0}, "TEMPLATE_ADDR across the partition gap");
      write_template_data(window[2]);
      write_ok(TEMPLATE_ADDR_ADDR, {window[3][7:0], 6'd0});
      write_template_data(window[3]);
      read_check(TEMPLATE_ADDR_ADDR, 0, "TEMPLATE_ADDR wraps after the last template");
      foreach (window[i])
        check_template(window[i], "template window");
    end
    for (int i = 0; i < TEMPLATES; i++)
      case_class[i] = 16'h1000;
    load_class_table();
    check_class_entry(template_number(TEMPLATES - 1), "class table");
    write_ok(CLASS_ADDR + 16'(4 * template_number(9)), 32'hFFFF_ABCD);
    model.class_table[template_number(9)] = 16'hABCD;
    check_class_entry(template_number(9), "class unused bits");
    write_ok(CLASS_ADDR + 16'(4 * template_number(9)), 32'h1000);
    model.class_table[template_number(9)] = 16'h1000;

    // Template and class access while enabled
    pointer = {template_number(7), 5'd3, 1'b0};
    write_ok(TEMPLATE_ADDR_ADDR, pointer);
    set_enable(1);
    read_error(TEMPLATE_DATA_ADDR, "template read while enabled");
    write_error(TEMPLATE_DATA_ADDR, 32'h0123_0456, "template write while enabled");
    read_error(CLASS_ADDR + 16'(4 * template_number(3)), "class read while enabled");
    write_error(CLASS_ADDR + 16'(4 * template_number(3)), 32'h5555, "class write while enabled");
    read_check(TEMPLATE_ADDR_ADDR, pointer, "TEMPLATE_ADDR after refused accesses");
    set_dark_floor(30'h1000);
    read_check(STATUS_ADDR, 0, "STATUS while enabled");

    // Not idle: a record of the flush is held by rec_ready
    ready_percent = 0;
    for (int x = 0; x < 8; x++) begin
      pixel_t pixel;
      foreach (pixel[b])
        pixel[b] = x < 5 ? 12'(100 + 20 * b) : 12'd0;
      push_pixel(pixel, x == 0);
    end
    wait_beats_taken();
    set_enable(0);
    wait_clk(3000);
    read_check(STATUS_ADDR, 0, "STATUS with a record held");
    read_error(TEMPLATE_DATA_ADDR, "template read while not idle");
    write_error(TEMPLATE_DATA_ADDR, 32'h0123_0456, "template write while not idle");
    read_error(CLASS_ADDR + 16'(4 * template_number(3)), "class read while not idle");
    write_error(CLASS_ADDR + 16'(4 * template_number(3)), 32'h5555, "class write while not idle");
    read_check(TEMPLATE_ADDR_ADDR, pointer, "TEMPLATE_ADDR after refused accesses");
    check(rec_valid, "no record held after the flush");
    ready_percent = 100;
    wait_idle();
    model.flush();
    check_records_done("flush with a held record");
    check_template(template_number(7), "after refused accesses");
    check_class_entry(template_number(3), "after refused accesses");

    // Core reset held long: APB side works, core side fails at once
    write_ok(IRQ_ENABLE_ADDR, 1);
    set_dark_floor(30'h123);
    rst_n = 1'b0;
    wait_pclk(3);
    read_check(STATUS_ADDR, 2, "STATUS during core reset");
    read_check(IRQ_ENABLE_ADDR, 1, "IRQ_ENABLE during core reset");
    write_ok(IRQ_ENABLE_ADDR, 2);
    apb_access(0, DARK_FLOOR_ADDR, 0, result);
    check(result.error, "DARK_FLOOR read during core reset ends without slverr");
    check(result.cycles < 20, $sformatf("core-side read during core reset takes %0d cycles", result.cycles));
    write_error(DARK_FLOOR_ADDR, 32'h777, "core-side write during core reset");
    write_error(TEMPLATE_ADDR_ADDR, 0, "core-side write during core reset");
    read_error(TEMPLATE_DATA_ADDR, "template read during core reset");
    read_error(CLASS_ADDR, "class read during core reset");
    read_error(LINES_ADDR, "LINES read during core reset");
    wait_pclk(500);
    model.reset();
    rst_n = 1'b1;
    wait_core_out_of_reset();
    read_check(STATUS_ADDR, 1, "STATUS after core reset");
    read_check(IRQ_ENABLE_ADDR, 2, "IRQ_ENABLE kept over core reset");
    read_check(CTRL_ADDR, 0, "CTRL kept over core reset");
    check_core_registers_cleared("after core reset");

    // APB reset keeps the core side
    write_ok(CTRL_ADDR, 0);
    set_dark_floor(30'h2345);
    write_ok(TEMPLATE_ADDR_ADDR, pointer);
    pulse_apb_reset();
    wait_pclk(3);
    read_check(IRQ_ENABLE_ADDR, 3, "IRQ_ENABLE after APB reset");
    read_check(DARK_FLOOR_ADDR, 32'h2345, "DARK_FLOOR kept over APB reset");
    read_check(TEMPLATE_ADDR_ADDR, pointer, "TEMPLATE_ADDR kept over APB reset");
    check_template(template_number(TEMPLATES - 1), "after both resets");
    check_class_entry(template_number(TEMPLATES - 1), "after both resets");
  endtask

  // Core and APB resets in traffic and across a crossing transfer
  task automatic test_resets();
    int codes [];
    apb_result_t result;
    int transfer_cycles;
    int fg;
    int length = 80;                               // pixels in a line, cut by the next pix_sol
    int span = length * PIXEL_CYCLES;
    gap_percent = 20;
    gap_max = 5;
    ready_percent = 70;
    setup_case(get_case("classify"));
    arm_watchdog(12);
    codes = new[PIXELS_PER_LINE];
    for (int x = 0; x < PIXELS_PER_LINE; x++)
      codes[x] = case_code(x % case_line_count, x) == LINE_END ? 0 : case_code(x % case_line_count, x);
    fg = find_palette(1);
    for (int x = 0; x < PIXELS_PER_LINE; x += 32)
      if (fg >= 0)
        codes[x] = fg;
    set_enable(1);

    // Core reset alone, mid-traffic, with a beat and an access in the first cycle after
    push_codes(codes, 0, length - 1);
    push_codes(codes, 0, length - 1);
    wait_clk(random_range(span / 2, span + span / 2));
    #(real'(random_range(1, 999)) / 1000.0 * clk_period);
    pulse_core_reset(core_reset_ns, codes, length);
    apb_access(0, LINES_ADDR, 0, result, 1);
    check(result.error || result.rdata == 0, $sformatf("LINES read in the first cycle after core reset returns %0d", result.rdata));
    wait_core_out_of_reset();
    read_check(CTRL_ADDR, 1, "CTRL kept over core reset");
    read_check(DARK_FLOOR_ADDR, 32'(DARK_FLOOR_RESET), "DARK_FLOOR after core reset");
    wait_quiet();
    check_counters("after core reset in traffic");
    check_last_result("after core reset in traffic");

    // APB reset alone, mid-traffic
    push_codes(codes, 0, length - 1);
    wait_clk(random_range(span / 8, span / 2));
    #(real'(random_range(1, 999)) / 1000.0 * PCLK_PERIOD);
    pulse_apb_reset();
    apb_access(1, IRQ_ENABLE_ADDR, 1, result, 1);
    check(!result.error && !result.aborted, "IRQ_ENABLE write in the first cycle after APB reset fails");
    read_check(IRQ_ENABLE_ADDR, 1, "IRQ_ENABLE written in the first cycle after APB reset");
    read_check(CTRL_ADDR, 0, "CTRL after APB reset");
    trim_beats();
    wait_idle();
    model.flush();
    collect_model_records();
    check_counters("after APB reset in traffic");
    check_last_result("after APB reset in traffic");
    write_ok(IRQ_ENABLE_ADDR, 3);
    set_enable(1);
    push_codes(codes, 0, length - 1);

    // Both resets together, mid-traffic
    wait_clk(random_range(span / 8, span / 2));
    #(real'(random_range(1, 999)) / 1000.0 * clk_period);
    fork
      begin
        #(real'(random_range(0, 2000)) / 100.0);
        pulse_apb_reset();
      end
      pulse_core_reset(core_reset_ns, codes, length);
    join
    wait_core_out_of_reset();
    read_check(CTRL_ADDR, 0, "CTRL after both resets");
    check_core_registers_cleared("after both resets");
    set_enable(1);
    wait_quiet();
    check_counters("after both resets in traffic");
    disable_and_flush();
    check_records_done("resets in traffic");

    // Resets swept across a core-side transfer
    measure_transfer(transfer_cycles);
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k <= transfer_cycles + 1; k++)
        sweep_step(kind, k);
    $display("sweeps: transfer of %0d pclk cycles, %0d cut accesses carried out, %0d of them with slverr, %0d partly written",
             transfer_cycles, sweep_carried, sweep_carried_with_error, partial_writes);

    // Tables survive: classification after a last core reset
    pulse_core_reset(core_reset_ns);
    wait_core_out_of_reset();
    check_core_registers_cleared("after sweeps");
    set_enable(1);
    push_codes(codes, 0, length - 1);
    disable_and_flush();
    check_records_done("after sweeps");
    check_counters("after sweeps");
    check_template(template_number(random_range(0, TEMPLATES - 1)), "after sweeps");
    for (int i = 0; i < 4; i++)
      check_class_entry(template_number(random_range(0, TEMPLATES - 1)), "after sweeps");
  endtask

  // Wait states of a core-side access, counted from the setup cycle
  task automatic measure_transfer(output int cycles);
    apb_result_t result;
    apb_access(0, TEMPLATE_ADDR_ADDR, 0, result);
    check(!result.error, "TEMPLATE_ADDR read fails");
    cycles = result.cycles + 1;
  endtask

  int sweep_carried = 0;
  int sweep_carried_with_error = 0;

  // One reset edge in cycle k of a template write (k = 0 is the setup cycle), then
  // an access in the first pclk cycle after the reset. The write changes a pair and
  // moves the pointer, so a repeat or a partial effect shows.
  int partial_writes = 0;

  task automatic sweep_step(int kind, int k);
    apb_result_t result;
    apb_result_t after;
    logic [31:0] data;
    int number = template_number(1 + (k * 7 + kind * 13) % (TEMPLATES - 1));
    int pair = 1 + (k + 5 * kind) % 29;
    logic [13:0] pointer = {number[7:0], 5'(pair), 1'b0};
    logic [31:0] old_value = {4'd0, model.refs[number][2 * pair + 1], 4'd0, model.refs[number][2 * pair]};
    logic [31:0] new_value = old_value ^ 32'h0A5A_05A5;
    logic [31:0] first_pair = {4'd0, model.refs[template_number(0)][1], 4'd0, model.refs[template_number(0)][0]};
    bit core_reset = kind != 1;
    bit apb_reset = kind != 0;
    bit access_done = 0;
    bit first_access = 0;
    bit carried;
    real phase = real'(random_range(25, 1975)) / 100.0;
    string where = $sformatf("sweep %s cycle %0d", kind == 0 ? "rst_n" : (kind == 1 ? "presetn" : "both"), k);

    write_ok(TEMPLATE_ADDR_ADDR, pointer);
    @(posedge pclk);
    fork
      begin
        apb_access(1, TEMPLATE_DATA_ADDR, new_value, result);
        access_done = 1;
      end
      begin
        #(real'(k + 1) * PCLK_PERIOD + phase);
        if (core_reset)
          rst_n = 1'b0;
        if (apb_reset) begin
          presetn_fall_time = $realtime;
          presetn = 1'b0;
        end
        #(core_reset_ns);
        if (kind == 2)
          #(real'(random_range(0, 1000)) / 100.0);
        rst_n = 1'b1;
        presetn = 1'b1;
        if (access_done) begin
          first_access = 1;
          if (k % 2 == 0) begin
            apb_access(0, TEMPLATE_ADDR_ADDR, 0, after, 1);
            if (apb_reset && !core_reset)
              check(!after.error && !after.aborted, {where, ": core-side access in the first cycle after APB reset fails"});
            else
              check(after.error || after.rdata == 0, $sformatf("%s: TEMPLATE_ADDR is %h in the first cycle after core reset", where, after.rdata));
          end else begin
            apb_access(0, ID_ADDR, 0, after, 1);
            check(!after.error && !after.aborted && after.rdata == ID_VALUE, {where, ": ID read in the first cycle after reset fails"});
          end
        end
      end
    join
    wait_pclk(4);
    if (core_reset)
      wait_core_out_of_reset();
    if (core_reset && !access_done)
      fail({where, ": access still open"});
    if (!first_access)
      $display("%s: access still open when the reset ended", where);

    // Pointer first, so that nothing else moves it
    read_ok(TEMPLATE_ADDR_ADDR, data);
    if (core_reset)
      check_value({where, ": TEMPLATE_ADDR after core reset (a repeated access moves it)"}, data, 0);
    else
      check(data == pointer || data == next_pointer(pointer), $sformatf("%s: TEMPLATE_ADDR is %h, expected %h or %h", where, data, pointer, next_pointer(pointer)));
    read_template_pair(template_number(0), 0, data);
    check_value({where, ": template 0 bands 0 and 1 (a repeated access writes them)"}, data, first_pair);
    if (data != first_pair) begin
      write_ok(TEMPLATE_ADDR_ADDR, 0);
      write_ok(TEMPLATE_DATA_ADDR, first_pair);
    end
    read_template_pair(number, pair, data);
    if (core_reset && (result.error || result.aborted) && data == {old_value[31:16], new_value[15:0]}) begin
      // A core reset between the two bands leaves the first written
      partial_writes++;
      write_ok(TEMPLATE_ADDR_ADDR, pointer);
      write_ok(TEMPLATE_DATA_ADDR, old_value);
      data = old_value;
    end
    check(data == old_value || data == new_value, $sformatf("%s: pair holds %h, expected %h or %h", where, data, old_value, new_value));
    carried = data == new_value;
    if (!core_reset) begin
      read_ok(TEMPLATE_ADDR_ADDR, data);
      check_value({where, ": TEMPLATE_ADDR after the read"}, data, next_pointer(pointer));
    end
    if (!result.error && !result.aborted)
      check(carried, {where, ": write ends without slverr and is not carried out"});
    if (carried) begin
      sweep_carried++;
      if (result.error)
        sweep_carried_with_error++;
      write_ok(TEMPLATE_ADDR_ADDR, pointer);
      write_ok(TEMPLATE_DATA_ADDR, old_value);
    end
    if (apb_reset)
      enable_state = 0;
  endtask

  // Dark pixels after an APB reset give no record
  task automatic test_dark();
    pixel_t pixel;
    int fg;
    int records_before;
    gap_percent = 10;
    gap_max = 8;
    ready_percent = 80;
    setup_case(get_case("dark"));
    arm_watchdog(4);
    fg = find_palette(1);

    // Floor back to its reset value, then an APB reset alone with the input ready, then the case
    pulse_core_reset(core_reset_ns);
    wait_core_out_of_reset();
    set_enable(1);
    wait_clk(8);
    check(pix_ready, "pix_ready low while enabled with no traffic");
    #(DRIVE_DELAY);
    pulse_apb_reset();
    wait_idle();
    model.flush();
    wait_pclk(3);
    read_check(DARK_FLOOR_ADDR, 32'(DARK_FLOOR_RESET), "DARK_FLOOR after resets");
    read_check(CTRL_ADDR, 0, "CTRL after APB reset");
    run_case(get_case("dark"));
    set_enable(1);

    // Zero, black and floor-level pixels
    records_before = records_taken;
    for (int x = 0; x < 40; x++) begin
      for (int b = 0; b < BANDS; b++) begin
        case (x % 5)
          0: pixel[b] = 0;
          1: pixel[b] = 8;                                    // S at the floor
          2: pixel[b] = 12'(random_range(0, 7));
          3: pixel[b] = b == x % BANDS ? 12'd64 : 12'd0;      // S at the floor
          default: pixel[b] = b < 16 ? 12'(random_range(0, 15)) : 12'd0;
        endcase
      end
      push_pixel(pixel, x == 0);
    end
    wait_quiet();
    check(model.last_result.dark, "bench model: last pixel not dark");
    check_last_result("after dark pixels");
    disable_and_flush();
    check_value("records from dark pixels", records_taken - records_before, 0);
    check_records_done("dark pixels");
    check_counters("dark pixels");

    // Just above the floor, and objects split by a dark pixel
    set_enable(1);
    for (int b = 0; b < BANDS; b++)
      pixel[b] = b == 9 ? 12'd64 : (b == 10 ? 12'd1 : 12'd0);
    push_pixel(pixel, 1);
    push_pixel(palette_pixel(ZERO_PIXEL), 0);
    if (fg >= 0) begin
      push_pixel(palette_pixel(fg), 0);
      push_pixel(palette_pixel(fg), 0);
      push_pixel(palette_pixel(ZERO_PIXEL), 0);
      push_pixel(palette_pixel(fg), 0);
    end
    wait_quiet();
    check(!model.last_result.dark, "bench model: palette pixel dark");
    disable_and_flush();
    check_records_done("pixels above the floor");

    // Floor 0: the zero pixel stays dark, S = 1 does not
    set_dark_floor(0);
    set_enable(1);
    records_before = records_taken;
    push_pixel(palette_pixel(ZERO_PIXEL), 1);
    push_pixel(palette_pixel(ZERO_PIXEL), 0);
    wait_quiet();
    check_last_result("zero pixel with floor 0");
    disable_and_flush();
    check_value("records from zero pixels with floor 0", records_taken - records_before, 0);
    set_enable(1);
    for (int b = 0; b < BANDS; b++)
      pixel[b] = b == 33 ? 12'd1 : 12'd0;
    push_pixel(pixel, 1);
    wait_quiet();
    check_last_result("pixel with S = 1 and floor 0");
    disable_and_flush();
    check_records_done("floor 0");
    check_counters("dark end");
  endtask

  // Disable in an object, then a new object at an overlapping x
  task automatic test_disable();
    int codes [];
    int fg;
    int other;
    int records_before;
    gap_percent = 20;
    gap_max = 6;
    ready_percent = 75;
    setup_case(get_case("classify"));
    arm_watchdog(6);
    fg = find_palette(1);
    other = find_palette(1, fg);
    check(fg >= 0 && other >= 0, "palette has no foreground entry");
    if (fg < 0 || other < 0)
      return;
    codes = new[PIXELS_PER_LINE];
    set_enable(1);

    // Line 0 cut by pix_sol, line 1 cut by the disable inside the object and inside a pixel
    foreach (codes[x])
      codes[x] = x >= 40 && x <= 49 ? fg : (x >= 56 && x <= 59 ? other : ZERO_PIXEL);
    push_codes(codes, 0, 63);
    push_codes(codes, 0, 45);
    push_pixel(palette_pixel(fg), 0, 30);
    wait_quiet();
    check_last_result("before disable");
    records_before = records_taken;
    disable_and_flush();
    check_value("records at the stop", records_taken - records_before, 2);
    read_check(LINES_ADDR, 2, "LINES after disable in line 1");
    check_records_done("disable in an object");

    // Enable and disable with no traffic
    records_before = records_taken;
    set_enable(1);
    wait_clk(200);
    disable_and_flush();
    check_value("records of an empty flush", records_taken - records_before, 0);
    read_check(LINES_ADDR, 2, "LINES after an empty flush");

    // A new object overlapping the old one's x is not joined to it
    set_enable(1);
    foreach (codes[x])
      codes[x] = x >= 42 && x <= 47 ? fg : ZERO_PIXEL;
    push_codes(codes, 0, 60);
    records_before = records_taken;
    disable_and_flush();
    check_value("records after re-enable", records_taken - records_before, 1);
    check_records_done("object after re-enable");
    check_counters("disable end");
  endtask

  // IDLE INTERRUPT
  logic [2:0] irq_enables = 3'b011;              // IRQ_ENABLE as last set by the idle test
  bit irq_watch = 0;
  bit irq_low_expected = 0;
  int rst_n_low_pclk_edges = 0;
  int irq_faults = 0;

  // IRQ_STATUS[2] reaches pclk through a synchronizer, so bit 2's term of irq ends on
  // the third pclk edge after rst_n falls, and irq is checked from that edge on.
  always @(posedge pclk)
    rst_n_low_pclk_edges = rst_n ? 0 : rst_n_low_pclk_edges + 1;

  always @(negedge pclk) begin
    if (irq_watch && (irq_low_expected || rst_n_low_pclk_edges >= 3) && irq) begin
      irq_faults++;
      if (irq_faults <= 5)
        fail(irq_low_expected ? "irq high with no enabled IRQ_STATUS bit set" : "irq high during core reset");
    end
  end

  // irq one pclk edge after the write has completed
  task automatic write_irq_enables(logic [31:0] value, bit irq_expected, string where);
    write_ok(IRQ_ENABLE_ADDR, value);
    irq_enables = value[2:0];
    wait_pclk(1);
    #(DRIVE_DELAY);
    check_value({where, ": irq"}, irq, irq_expected);
    read_check(IRQ_ENABLE_ADDR, {29'd0, value[2:0]}, {where, ": IRQ_ENABLE"});
  endtask

  // STATUS is read before and after IRQ_STATUS. When both reads agree, the idle bit
  // cannot have changed in between, so IRQ_STATUS[2] and irq must follow it.
  task automatic read_idle(string where, output bit idle, output bit agreed);
    logic [31:0] earlier;
    logic [31:0] pending;
    logic [31:0] later;
    bit level;
    read_ok(STATUS_ADDR, earlier);
    read_ok(IRQ_STATUS_ADDR, pending);
    level = irq;
    read_ok(STATUS_ADDR, later);
    agreed = earlier[0] == later[0];
    idle = later[0];
    if (agreed) begin
      check_value({where, ": IRQ_STATUS[2] against STATUS.idle"}, pending[2], earlier[0]);
      check_value({where, ": irq"}, level, (pending[2:0] & irq_enables) != 0);
    end
  endtask

  task automatic check_idle(bit expected, string where);
    bit idle;
    bit agreed;
    read_idle(where, idle, agreed);
    check(agreed && idle == expected, $sformatf("%s: STATUS.idle is not %0b", where, expected));
  endtask

  task automatic wait_idle_value(bit expected, string where);
    bit idle;
    bit agreed;
    int reads = 0;
    do begin
      read_idle(where, idle, agreed);
      reads++;
    end while (!(agreed && idle == expected) && reads < 2000);
    check(agreed && idle == expected, $sformatf("%s: STATUS.idle stays %0b", where, !expected));
  endtask

  // The read inside the reset starts after its first pclk edge, because the idle bits
  // read 0 from the second edge on, and it still ends before the core-in-reset flag clears.
  task automatic core_reset_with_read(logic [15:0] address, logic [31:0] mask, logic [31:0] expected,
                                      int codes [], int count, string where);
    apb_result_t during;
    apb_result_t after;
    fork
      pulse_core_reset(core_reset_ns, codes, count);
      begin
        @(posedge pclk);
        #(DRIVE_DELAY);
        apb_access(0, address, 0, during, 1);
      end
    join
    apb_access(0, IRQ_ENABLE_ADDR, 0, after, 1);
    check(!during.error && !during.aborted, {where, ": read during core reset fails"});
    check_value($sformatf("%s: read of %04h during core reset, bits %08h", where, address, mask), during.rdata & mask, expected);
    check(!after.error && !after.aborted, {where, ": IRQ_ENABLE read in the first cycle after core reset fails"});
    check_value({where, ": IRQ_ENABLE in the first cycle after core reset"}, after.rdata, irq_enables);
  endtask

  // Bit 2's term of irq ends on the fourth pclk edge after the write of CTRL.enable,
  // which is the access's last edge at the latest. The caller has no error bit enabled.
  task automatic enable_and_check_irq(string where);
    set_enable(1);
    wait_pclk(4);
    #(DRIVE_DELAY);
    check_value({where, ": irq on the fourth pclk edge after CTRL.enable is set"}, irq, 0);
    check_idle(0, where);
  endtask

  // IRQ_ENABLE[2] and IRQ_STATUS[2] over a flush, core resets and APB resets
  task automatic test_idle_irq();
    int codes [];
    apb_result_t result;
    int reads;
    int fg;
    int length = 80;                               // pixels of a line
    int span = length * PIXEL_CYCLES;
    logic [31:0] enable_values [] = '{32'h4, 32'h0, 32'h7, 32'h3, 32'h5, 32'h6, 32'hFFFF_FFFB, 32'hFFFF_FFFC};
    gap_percent = 10;
    gap_max = 4;
    ready_percent = 80;
    irq_watch = 1;

    // Reset values
    read_check(IRQ_ENABLE_ADDR, 3, "IRQ_ENABLE after reset");
    check_idle(1, "after reset");
    read_check(IRQ_STATUS_ADDR, 32'h4, "IRQ_STATUS after reset");

    // Bit 2 alone and with bits 1:0, with the core idle
    foreach (enable_values[i])
      write_irq_enables(enable_values[i], enable_values[i][2], $sformatf("IRQ_ENABLE write of %08h", enable_values[i]));
    check_idle(1, "idle with IRQ_ENABLE[2] set");

    // Tables and traffic of the classify case
    setup_case(get_case("classify"));
    arm_watchdog(8);
    codes = new[PIXELS_PER_LINE];
    for (int x = 0; x < PIXELS_PER_LINE; x++)
      codes[x] = case_code(x % case_line_count, x) == LINE_END ? 0 : case_code(x % case_line_count, x);
    fg = find_palette(1);
    check(fg >= 0, "palette has no foreground entry");
    for (int x = 0; x < PIXELS_PER_LINE; x += 16)
      if (fg >= 0)
        codes[x] = fg;

    // Enable with traffic
    enable_and_check_irq("after CTRL.enable set");
    push_codes(codes, 0, length - 1);
    wait_clk(span / 4);
    repeat (3)
      check_idle(0, "before the flush");

    // Flush with its records held
    wait_clk(span / 4);
    ready_percent = 0;
    set_enable(0);
    trim_beats();
    reads = 0;
    while ((!rec_valid || reads < 4) && reads < 200) begin
      check_idle(0, "during the flush");
      reads++;
    end
    check(rec_valid, "no record held in the flush");
    ready_percent = 100;
    wait_idle_value(1, "end of the flush");
    repeat (3)
      check_idle(1, "after the flush");
    model.flush();
    collect_model_records();
    check_records_done("flush");

    // irq falls with IRQ_ENABLE[2] or CTRL.enable
    write_irq_enables(3, 0, "IRQ_ENABLE[2] cleared while idle");
    check_idle(1, "idle with IRQ_ENABLE[2] cleared");
    write_irq_enables(4, 1, "IRQ_ENABLE[2] set again while idle");
    enable_and_check_irq("CTRL.enable set again");
    set_enable(0);
    wait_idle_value(1, "CTRL.enable cleared with no traffic");
    model.flush();
    collect_model_records();

    // Core resets with the core idle
    for (int step = 0; step < 2; step++) begin
      string where = $sformatf("core reset while idle %0d", step);
      wait_pclk(random_range(2, 6));
      #(real'(random_range(1, 999)) / 1000.0 * PCLK_PERIOD);
      check_value({where, ": irq before the reset"}, irq, 1);
      if (step == 0)
        core_reset_with_read(IRQ_STATUS_ADDR, 32'h4, 0, codes, 0, where);
      else
        core_reset_with_read(STATUS_ADDR, 32'h3, 2, codes, 0, where);
      wait_core_out_of_reset();
      wait_idle_value(1, {where, ": idle again"});
    end

    // Core reset in traffic, after which irq must not rise
    enable_and_check_irq("before core reset in traffic");
    irq_low_expected = 1;
    push_codes(codes, 0, length - 1);
    wait_clk(random_range(span / 4, span / 2));
    #(real'(random_range(1, 999)) / 1000.0 * clk_period);
    core_reset_with_read(IRQ_STATUS_ADDR, 32'h4, 0, codes, length, "core reset in traffic");
    wait_core_out_of_reset();
    read_check(CTRL_ADDR, 1, "CTRL kept over core reset");
    check_idle(0, "enabled after core reset");
    irq_low_expected = 0;
    disable_and_flush();
    check_idle(1, "idle after core reset in traffic");
    check_records_done("core reset in traffic");

    // APB reset with the core idle
    wait_pclk(random_range(2, 6));
    #(real'(random_range(1, 999)) / 1000.0 * PCLK_PERIOD);
    pulse_apb_reset();
    irq_enables = 3'b011;
    irq_low_expected = 1;
    apb_access(0, IRQ_ENABLE_ADDR, 0, result, 1);
    check(!result.error && !result.aborted, "IRQ_ENABLE read in the first cycle after APB reset fails");
    check_value("IRQ_ENABLE in the first cycle after APB reset", result.rdata, 3);
    check_idle(1, "idle after APB reset");
    wait_pclk(20);
    irq_low_expected = 0;
    write_irq_enables(4, 1, "IRQ_ENABLE[2] set after APB reset");

    // APB reset in traffic, so that its flush ends idle
    write_irq_enables(7, 1, "IRQ_ENABLE 7 while idle");
    enable_and_check_irq("before APB reset in traffic");
    push_codes(codes, 0, length - 1);
    wait_clk(random_range(span / 4, span / 2));
    #(real'(random_range(1, 999)) / 1000.0 * PCLK_PERIOD);
    pulse_apb_reset();
    irq_enables = 3'b011;
    irq_low_expected = 1;
    apb_access(0, IRQ_ENABLE_ADDR, 0, result, 1);
    check(!result.error && !result.aborted, "IRQ_ENABLE read in the first cycle after APB reset in traffic fails");
    check_value("IRQ_ENABLE in the first cycle after APB reset in traffic", result.rdata, 3);
    read_check(CTRL_ADDR, 0, "CTRL after APB reset in traffic");
    trim_beats();
    wait_idle_value(1, "flush after APB reset");
    model.flush();
    collect_model_records();
    check_records_done("APB reset in traffic");
    wait_pclk(20);
    irq_low_expected = 0;
    write_irq_enables(4, 1, "IRQ_ENABLE[2] set after the flush");
    write_irq_enables(3, 0, "IRQ_ENABLE[2] cleared after the flush");
    check_counters("idle_irq end");
  endtask

  // TEST SELECTION
  function automatic string get_case(string name);
    string chosen = name;
    void'($value$plusargs("case=%s", chosen));
    return chosen;
  endfunction

  function automatic string get_case2(string name);
    string chosen = name;
    void'($value$plusargs("case2=%s", chosen));
    return chosen;
  endfunction

  // TESTS
  // Each test runs in a process of its own, which keeps every generated
  // function small enough to compile quickly.
  event tests_start;
  event tests_done;

  initial begin
    @(tests_start);
    if (test_name == "workload") begin
      test_workload();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "classify") begin
      test_classify();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "objects") begin
      test_objects();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "fill") begin
      test_fill();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "framing") begin
      test_framing();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "config") begin
      test_config();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "resets") begin
      test_resets();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "dark") begin
      test_dark();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "disable") begin
      test_disable();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (test_name == "idle_irq") begin
      test_idle_irq();
      -> tests_done;
    end
  end

  initial begin
    @(tests_start);
    if (!(test_name inside {"workload", "classify", "objects", "fill", "backpressure", "framing", "config", "resets", "dark", "disable", "idle_irq"})) begin
      fail($sformatf("unknown test %s", test_name));
      -> tests_done;
    end
  end

  function automatic string get_case3(string name);
    string chosen = name;
    void'($value$plusargs("case3=%s", chosen));
    return chosen;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("cases=%s", case_root));
    bench_random::seed(64'h2545_F491_4F6C_DD1D, seed);
    core_reset_ns = 8.0 * clk_period > 4.0 * PCLK_PERIOD ? 8.0 * clk_period : 4.0 * PCLK_PERIOD;
    apb_reset_ns = core_reset_ns;
    model = new();
    bench_log::test_name = test_name;
    $display("test %s seed %0d clk %0.3f ns pclk %0.1f ns", test_name, seed, clk_period, PCLK_PERIOD);
    arm_watchdog(4);
    power_on();
    -> tests_start;
    @(tests_done);
    check_records_done("end of run");
    finish_run();
  end

endmodule
