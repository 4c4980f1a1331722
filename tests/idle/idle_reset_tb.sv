`timescale 1ns/1ps

// Core resets taken with CTRL.enable = 1 and the input empty, at random times and clock phases, on
// the RTL. Interface specification, APB registers: after rst_n rises with CTRL.enable = 1, neither
// STATUS.idle nor IRQ_STATUS[2] reads 1 and irq does not rise. The crossing of the idle level to pclk
// is a two-flop synchronizer, so the level must not pulse at all: the bench fails when the core's
// idle flop (u_core.u_core_regs.core_idle) or irq rises in the window after any of these resets.
// Then one core reset taken with CTRL.enable = 0 must still report idle and raise irq.
// Plusargs: +pclk_ns=<period> (20.0, the specification's pclk), +resets=<count> (40), +seed=<n> (1).

module idle_reset_tb;

  localparam real CLK_PERIOD_NS = 7.299;
  localparam int  APB_TIMEOUT = 200;          // pclk cycles
  localparam int  WINDOW_PCLK = 16;           // pclk cycles watched after each rst_n rise
  localparam int  IDLE_PCLK = 20;             // pclk cycles within which idle must raise irq

  real pclk_ns = 20.0;
  real reset_ns;
  int  resets = 40;
  int  seed = 1;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [15:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  wire         pix_ready;
  wire         rec_valid;
  wire  [63:0] rec_data;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire         irq;
  wire  [5:0]  scan_out;

  int failures = 0;
  int idle_pulses = 0;
  int irq_pulses = 0;
  bit watching = 1'b0;

  tropea_sam dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .pix_valid  (1'b0),
    .pix_ready  (pix_ready),
    .pix_data   (12'd0),
    .pix_sol    (1'b0),
    .rec_valid  (rec_valid),
    .rec_ready  (1'b1),
    .rec_data   (rec_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .irq        (irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  // The pclk phase against clk is drawn from the seed.
  initial begin
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    void'($value$plusargs("seed=%d", seed));
    #(real'($urandom(seed) % 1000) / 1000.0 * pclk_ns);
    forever #(pclk_ns / 2) pclk = ~pclk;
  end

  // WATCHERS
  // The idle flop and irq, from each rst_n rise to the end of its window.
  always @(posedge dut.u_core.u_core_regs.core_idle)
    if (watching) begin
      idle_pulses++;
      $display("IDLE FAIL at %0.3f ns: core_idle rose after a core reset with CTRL.enable = 1", $realtime);
    end

  always @(posedge irq)
    if (watching) begin
      irq_pulses++;
      $display("IDLE FAIL at %0.3f ns: irq rose after a core reset with CTRL.enable = 1", $realtime);
    end

  task automatic apb_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] rdata);
    int cycles = 0;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    @(posedge pclk);
    while (apb_ready !== 1'b1 && cycles < APB_TIMEOUT) begin
      cycles++;
      @(posedge pclk);
    end
    rdata = apb_rdata;
    if (cycles == APB_TIMEOUT || apb_slverr !== 1'b0) begin
      failures++;
      $display("IDLE FAIL: %s of 0x%04h ended with slverr %b after %0d wait states",
               write ? "write" : "read", address, apb_slverr, cycles);
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  // A core reset of the minimum length, 8 clk and 4 pclk cycles, rising at a random time.
  task automatic core_reset();
    #(real'($urandom % 100000) / 1000.0);
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] rdata;
    int waited;

    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("seed=%d", seed));
    reset_ns = 8.0 * CLK_PERIOD_NS > 4.0 * pclk_ns ? 8.0 * CLK_PERIOD_NS : 4.0 * pclk_ns;
    $display("IDLE bench: clk %0.3f ns, pclk %0.3f ns, %0d core resets, seed %0d", CLK_PERIOD_NS, pclk_ns,
             resets, seed);

    repeat (3) @(posedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);

    // CTRL.enable = 1 and only the idle bit's interrupt enabled, then the core leaves idle.
    apb_access(1'b1, 16'h0014, 32'h4, rdata);
    apb_access(1'b1, 16'h0008, 32'h1, rdata);
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0 || dut.u_core.u_core_regs.core_idle !== 1'b0) begin
      failures++;
      $display("IDLE FAIL: irq %b core_idle %b with the core enabled before the resets", irq,
               dut.u_core.u_core_regs.core_idle);
    end

    // CORE RESETS WITH CTRL.enable = 1
    for (int i = 0; i < resets; i++) begin
      watching = 1'b1;
      core_reset();
      repeat (WINDOW_PCLK) @(posedge pclk);
      repeat (4) @(posedge clk);
    end
    watching = 1'b0;

    // A CORE RESET WITH CTRL.enable = 0 still reports idle and raises irq.
    apb_access(1'b1, 16'h0008, 32'h0, rdata);
    waited = 0;
    while (irq !== 1'b1 && waited < IDLE_PCLK) begin
      @(posedge pclk);
      waited++;
    end
    if (irq !== 1'b1) begin
      failures++;
      $display("IDLE FAIL: irq not raised within %0d pclk cycles of CTRL.enable = 0 with the core empty", IDLE_PCLK);
    end
    repeat (4) @(posedge pclk);
    core_reset();
    waited = 0;
    while (irq !== 1'b1 && waited < IDLE_PCLK) begin
      @(posedge pclk);
      waited++;
    end
    if (irq !== 1'b1) begin
      failures++;
      $display("IDLE FAIL: irq not raised within %0d pclk cycles of a core reset with CTRL.enable = 0", IDLE_PCLK);
    end else begin
      $display("IDLE irq raised %0d pclk edges after a core reset with CTRL.enable = 0", waited);
    end

    if (failures == 0 && idle_pulses == 0 && irq_pulses == 0)
      $display("IDLE PASS: %0d core resets at pclk %0.3f ns, core_idle and irq stayed 0", resets, pclk_ns);
    else
      $display("IDLE FAIL: %0d core_idle rises, %0d irq rises, %0d other failures over %0d core resets at pclk %0.3f ns",
               idle_pulses, irq_pulses, failures, resets, pclk_ns);
    $finish;
  end

endmodule
