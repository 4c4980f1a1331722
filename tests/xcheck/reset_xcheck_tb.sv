`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS = 7.299;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real RESET_NS = 4 * PCLK_PERIOD_NS > 8 * CLK_PERIOD_NS ? 4 * PCLK_PERIOD_NS : 8 * CLK_PERIOD_NS;
  localparam int APB_TIMEOUT = 200;     // pclk cycles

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

  logic checking = 1'b0;
  int unknown_events = 0;
  int failures = 0;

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

  initial begin
    #3.0;
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  // CONTROL OUTPUTS
  always @(checking or pix_ready or rec_valid or apb_ready or apb_slverr or irq)
    if (checking && (^{pix_ready, rec_valid, apb_ready, apb_slverr, irq}) === 1'bx) begin
      unknown_events++;
      if (unknown_events <= 10)
        $display("XCHECK FAIL at %0.3f ns: pix_ready %b rec_valid %b apb_ready %b apb_slverr %b irq %b",
                 $realtime, pix_ready, rec_valid, apb_ready, apb_slverr, irq);
    end

  // Holds the named resets low for their minimum length, 8 clk and 4 pclk cycles.
  task automatic pulse_resets(bit core, bit apb);
    @(negedge pclk);
    rst_n = !core;
    presetn = !apb;
    #(RESET_NS);
    checking = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // One APB access; read data must be known where the access completes without error.
  task automatic apb_access(bit write, logic [15:0] address, logic [31:0] data);
    int cycles = 0;
    string kind = write ? "write" : "read";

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
    if (cycles == APB_TIMEOUT) begin
      failures++;
      $display("XCHECK FAIL: %s of 0x%04h not completed in %0d pclk cycles", kind, address, APB_TIMEOUT);
    end else if (!write && apb_slverr === 1'b0 && (^apb_rdata) === 1'bx) begin
      failures++;
      $display("XCHECK FAIL: read of 0x%04h returned %h", address, apb_rdata);
    end else begin
      $display("XCHECK %s of 0x%04h: slverr %b rdata %h after %0d wait states", kind, address, apb_slverr, apb_rdata, cycles);
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  initial begin
    // POWER-ON
    // Every flop starts unknown and both clocks run before the resets fall.
    repeat (5) @(posedge pclk);
    $display("XCHECK before reset: pix_ready %b rec_valid %b apb_ready %b apb_slverr %b irq %b",
             pix_ready, rec_valid, apb_ready, apb_slverr, irq);
    pulse_resets(1'b1, 1'b1);
    $display("XCHECK both resets released at %0.3f ns", $realtime);
    repeat (10) @(posedge pclk);

    // APB AND CORE-SIDE ACCESSES
    apb_access(1'b0, 16'h0000, '0);
    apb_access(1'b0, 16'h000C, '0);
    apb_access(1'b0, 16'h0110, '0);
    apb_access(1'b1, 16'h0008, 32'd1);
    apb_access(1'b0, 16'h0118, '0);
    apb_access(1'b1, 16'h0008, 32'd0);

    // EACH RESET ALONE
    pulse_resets(1'b1, 1'b0);
    repeat (10) @(posedge pclk);
    apb_access(1'b0, 16'h010C, '0);
    pulse_resets(1'b0, 1'b1);
    repeat (10) @(posedge pclk);
    apb_access(1'b0, 16'h000C, '0);
    repeat (20) @(posedge pclk);

    if (unknown_events == 0 && failures == 0)
      $display("XCHECK PASS: control outputs known from %0.3f ns into the first reset until %0.3f ns", RESET_NS, $realtime);
    else
      $display("XCHECK FAIL: %0d unknown control outputs, %0d failed accesses", unknown_events, failures);
    $finish;
  end

endmodule
