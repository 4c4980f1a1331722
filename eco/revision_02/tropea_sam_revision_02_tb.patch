Bench of revision 0x02 of tropea_sam, whose ID reads 0x5341_4D02 and whose
IRQ_STATUS[2] and IRQ_ENABLE[2] add an interrupt on STATUS.idle.

Four expectations of the released bench change with the revision, and no other
check is removed or loosened.

* The ID is expected to read 0x5341_4D02, in the config test and in the reset
  sweeps of the resets test.
* IRQ_ENABLE reads back bit 2 in the config test, as 0x4 after the write of
  0xFFFF_FFFC to its unused bits and as 0x7 after the write of 0xFFFF_FFFF
  through address bits 1:0.
* IRQ_STATUS[2] is expected to read the same as STATUS[0]. The config test
  expects 0x4 after reset, and check_irq reads STATUS before IRQ_STATUS to
  take the expected bit.
* The irq expected by check_irq includes bit 2 of IRQ_STATUS & IRQ_ENABLE.

The new run +test=idle_irq checks the reset value and read-back of
IRQ_ENABLE[2], IRQ_STATUS[2] against STATUS[0] through a flush, core resets
and APB resets, and irq against IRQ_STATUS & IRQ_ENABLE.

--- a/tb/tropea_sam_tb.sv
+++ b/tb/tropea_sam_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [15:0] LINES_ADDR = 16'h011C;
   localparam logic [15:0] CLASS_ADDR = 16'h0400;
 
-  localparam logic [31:0] ID_VALUE = 32'h5341_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5341_4D02;
   localparam logic [31:0] CONFIG_VALUE = 32'(COLUMNS) | (32'(COLUMNS * 16) << 8);
   localparam logic [29:0] DARK_FLOOR_RESET = 30'h1000;
 
@@ -565,13 +565,15 @@
   endtask
 
   task automatic check_irq(string where);
+    logic [31:0] state;
     logic [31:0] status;
     logic [31:0] enables;
     wait_pclk(8);
+    read_ok(STATUS_ADDR, state);
     read_ok(IRQ_STATUS_ADDR, status);
-    check_value({where, ": IRQ_STATUS"}, status, {30'd0, model.frame_errors != 0, model.overflows != 0});
+    check_value({where, ": IRQ_STATUS"}, status, {29'd0, state[0], model.frame_errors != 0, model.overflows != 0});
     read_ok(IRQ_ENABLE_ADDR, enables);
-    check_value({where, ": irq"}, irq, (status & enables & 32'h3) != 0);
+    check_value({where, ": irq"}, irq, (status & enables & 32'h7) != 0);
   endtask
 
   // TEMPLATES AND CLASS TABLE
@@ -1129,7 +1131,7 @@
     read_check(CONFIG_ADDR, CONFIG_VALUE, "CONFIG");
     read_check(CTRL_ADDR, 0, "CTRL");
     read_check(STATUS_ADDR, 1, "STATUS");
-    read_check(IRQ_STATUS_ADDR, 0, "IRQ_STATUS");
+    read_check(IRQ_STATUS_ADDR, 32'h4, "IRQ_STATUS");
     read_check(IRQ_ENABLE_ADDR, 3, "IRQ_ENABLE");
     check_core_registers_cleared("reset values");
     check_value("irq after reset", irq, 0);
@@ -1162,9 +1164,9 @@
 
     // Read-write registers, unused bits and the ignored address bits
     write_ok(IRQ_ENABLE_ADDR, 32'hFFFF_FFFC);
-    read_check(IRQ_ENABLE_ADDR, 0, "IRQ_ENABLE unused bits");
+    read_check(IRQ_ENABLE_ADDR, 32'h4, "IRQ_ENABLE unused bits");
     write_ok(IRQ_ENABLE_ADDR | 16'h3, 32'hFFFF_FFFF);
-    read_check(IRQ_ENABLE_ADDR, 3, "IRQ_ENABLE through address bits 1:0");
+    read_check(IRQ_ENABLE_ADDR, 32'h7, "IRQ_ENABLE through address bits 1:0");
     write_ok(CTRL_ADDR, 32'hFFFF_FFFE);
     read_check(CTRL_ADDR | 16'h2, 0, "CTRL unused bits");
     write_ok(DARK_FLOOR_ADDR | 16'h1, 32'hFFFF_FFFF);
@@ -1647,6 +1649,244 @@
     check_counters("disable end");
   endtask
 
+  // IDLE INTERRUPT
+  logic [2:0] irq_enables = 3'b011;              // IRQ_ENABLE as last set by the idle test
+  bit irq_watch = 0;
+  bit irq_low_expected = 0;
+  int rst_n_low_pclk_edges = 0;
+  int irq_faults = 0;
+
+  // IRQ_STATUS[2] reaches pclk through a synchronizer, so bit 2's term of irq ends on
+  // the third pclk edge after rst_n falls, and irq is checked from that edge on.
+  always @(posedge pclk)
+    rst_n_low_pclk_edges = rst_n ? 0 : rst_n_low_pclk_edges + 1;
+
+  always @(negedge pclk) begin
+    if (irq_watch && (irq_low_expected || rst_n_low_pclk_edges >= 3) && irq) begin
+      irq_faults++;
+      if (irq_faults <= 5)
+        fail(irq_low_expected ? "irq high with no enabled IRQ_STATUS bit set" : "irq high during core reset");
+    end
+  end
+
+  // irq one pclk edge after the write has completed
+  task automatic write_irq_enables(logic [31:0] value, bit irq_expected, string where);
+    write_ok(IRQ_ENABLE_ADDR, value);
+    irq_enables = value[2:0];
+    wait_pclk(1);
+    #(DRIVE_DELAY);
+    check_value({where, ": irq"}, irq, irq_expected);
+    read_check(IRQ_ENABLE_ADDR, {29'd0, value[2:0]}, {where, ": IRQ_ENABLE"});
+  endtask
+
+  // STATUS is read before and after IRQ_STATUS. When both reads agree, the idle bit
+  // cannot have changed in between, so IRQ_STATUS[2] and irq must follow it.
+  task automatic read_idle(string where, output bit idle, output bit agreed);
+    logic [31:0] earlier;
+    logic [31:0] pending;
+    logic [31:0] later;
+    bit level;
+    read_ok(STATUS_ADDR, earlier);
+    read_ok(IRQ_STATUS_ADDR, pending);
+    level = irq;
+    read_ok(STATUS_ADDR, later);
+    agreed = earlier[0] == later[0];
+    idle = later[0];
+    if (agreed) begin
+      check_value({where, ": IRQ_STATUS[2] against STATUS.idle"}, pending[2], earlier[0]);
+      check_value({where, ": irq"}, level, (pending[2:0] & irq_enables) != 0);
+    end
+  endtask
+
+  task automatic check_idle(bit expected, string where);
+    bit idle;
+    bit agreed;
+    read_idle(where, idle, agreed);
+    check(agreed && idle == expected, $sformatf("%s: STATUS.idle is not %0b", where, expected));
+  endtask
+
+  task automatic wait_idle_value(bit expected, string where);
+    bit idle;
+    bit agreed;
+    int reads = 0;
+    do begin
+      read_idle(where, idle, agreed);
+      reads++;
+    end while (!(agreed && idle == expected) && reads < 2000);
+    check(agreed && idle == expected, $sformatf("%s: STATUS.idle stays %0b", where, !expected));
+  endtask
+
+  // The read inside the reset starts after its first pclk edge, because the idle bits
+  // read 0 from the second edge on, and it still ends before the core-in-reset flag clears.
+  task automatic core_reset_with_read(logic [15:0] address, logic [31:0] mask, logic [31:0] expected,
+                                      int codes [], int count, string where);
+    apb_result_t during;
+    apb_result_t after;
+    fork
+      pulse_core_reset(core_reset_ns, codes, count);
+      begin
+        @(posedge pclk);
+        #(DRIVE_DELAY);
+        apb_access(0, address, 0, during, 1);
+      end
+    join
+    apb_access(0, IRQ_ENABLE_ADDR, 0, after, 1);
+    check(!during.error && !during.aborted, {where, ": read during core reset fails"});
+    check_value($sformatf("%s: read of %04h during core reset, bits %08h", where, address, mask), during.rdata & mask, expected);
+    check(!after.error && !after.aborted, {where, ": IRQ_ENABLE read in the first cycle after core reset fails"});
+    check_value({where, ": IRQ_ENABLE in the first cycle after core reset"}, after.rdata, irq_enables);
+  endtask
+
+  // Bit 2's term of irq ends on the fourth pclk edge after the write of CTRL.enable,
+  // which is the access's last edge at the latest. The caller has no error bit enabled.
+  task automatic enable_and_check_irq(string where);
+    set_enable(1);
+    wait_pclk(4);
+    #(DRIVE_DELAY);
+    check_value({where, ": irq on the fourth pclk edge after CTRL.enable is set"}, irq, 0);
+    check_idle(0, where);
+  endtask
+
+  // IRQ_ENABLE[2] and IRQ_STATUS[2] over a flush, core resets and APB resets
+  task automatic test_idle_irq();
+    int codes [];
+    apb_result_t result;
+    int reads;
+    int fg;
+    int length = 80;                               // pixels of a line
+    int span = length * PIXEL_CYCLES;
+    logic [31:0] enable_values [] = '{32'h4, 32'h0, 32'h7, 32'h3, 32'h5, 32'h6, 32'hFFFF_FFFB, 32'hFFFF_FFFC};
+    gap_percent = 10;
+    gap_max = 4;
+    ready_percent = 80;
+    irq_watch = 1;
+
+    // Reset values
+    read_check(IRQ_ENABLE_ADDR, 3, "IRQ_ENABLE after reset");
+    check_idle(1, "after reset");
+    read_check(IRQ_STATUS_ADDR, 32'h4, "IRQ_STATUS after reset");
+
+    // Bit 2 alone and with bits 1:0, with the core idle
+    foreach (enable_values[i])
+      write_irq_enables(enable_values[i], enable_values[i][2], $sformatf("IRQ_ENABLE write of %08h", enable_values[i]));
+    check_idle(1, "idle with IRQ_ENABLE[2] set");
+
+    // Tables and traffic of the classify case
+    setup_case(get_case("classify"));
+    arm_watchdog(8);
+    codes = new[PIXELS_PER_LINE];
+    for (int x = 0; x < PIXELS_PER_LINE; x++)
+      codes[x] = case_code(x % case_line_count, x) == LINE_END ? 0 : case_code(x % case_line_count, x);
+    fg = find_palette(1);
+    check(fg >= 0, "palette has no foreground entry");
+    for (int x = 0; x < PIXELS_PER_LINE; x += 16)
+      if (fg >= 0)
+        codes[x] = fg;
+
+    // Enable with traffic
+    enable_and_check_irq("after CTRL.enable set");
+    push_codes(codes, 0, length - 1);
+    wait_clk(span / 4);
+    repeat (3)
+      check_idle(0, "before the flush");
+
+    // Flush with its records held
+    wait_clk(span / 4);
+    ready_percent = 0;
+    set_enable(0);
+    trim_beats();
+    reads = 0;
+    while ((!rec_valid || reads < 4) && reads < 200) begin
+      check_idle(0, "during the flush");
+      reads++;
+    end
+    check(rec_valid, "no record held in the flush");
+    ready_percent = 100;
+    wait_idle_value(1, "end of the flush");
+    repeat (3)
+      check_idle(1, "after the flush");
+    model.flush();
+    collect_model_records();
+    check_records_done("flush");
+
+    // irq falls with IRQ_ENABLE[2] or CTRL.enable
+    write_irq_enables(3, 0, "IRQ_ENABLE[2] cleared while idle");
+    check_idle(1, "idle with IRQ_ENABLE[2] cleared");
+    write_irq_enables(4, 1, "IRQ_ENABLE[2] set again while idle");
+    enable_and_check_irq("CTRL.enable set again");
+    set_enable(0);
+    wait_idle_value(1, "CTRL.enable cleared with no traffic");
+    model.flush();
+    collect_model_records();
+
+    // Core resets with the core idle
+    for (int step = 0; step < 2; step++) begin
+      string where = $sformatf("core reset while idle %0d", step);
+      wait_pclk(random_range(2, 6));
+      #(real'(random_range(1, 999)) / 1000.0 * PCLK_PERIOD);
+      check_value({where, ": irq before the reset"}, irq, 1);
+      if (step == 0)
+        core_reset_with_read(IRQ_STATUS_ADDR, 32'h4, 0, codes, 0, where);
+      else
+        core_reset_with_read(STATUS_ADDR, 32'h3, 2, codes, 0, where);
+      wait_core_out_of_reset();
+      wait_idle_value(1, {where, ": idle again"});
+    end
+
+    // Core reset in traffic, after which irq must not rise
+    enable_and_check_irq("before core reset in traffic");
+    irq_low_expected = 1;
+    push_codes(codes, 0, length - 1);
+    wait_clk(random_range(span / 4, span / 2));
+    #(real'(random_range(1, 999)) / 1000.0 * clk_period);
+    core_reset_with_read(IRQ_STATUS_ADDR, 32'h4, 0, codes, length, "core reset in traffic");
+    wait_core_out_of_reset();
+    read_check(CTRL_ADDR, 1, "CTRL kept over core reset");
+    check_idle(0, "enabled after core reset");
+    irq_low_expected = 0;
+    disable_and_flush();
+    check_idle(1, "idle after core reset in traffic");
+    check_records_done("core reset in traffic");
+
+    // APB reset with the core idle
+    wait_pclk(random_range(2, 6));
+    #(real'(random_range(1, 999)) / 1000.0 * PCLK_PERIOD);
+    pulse_apb_reset();
+    irq_enables = 3'b011;
+    irq_low_expected = 1;
+    apb_access(0, IRQ_ENABLE_ADDR, 0, result, 1);
+    check(!result.error && !result.aborted, "IRQ_ENABLE read in the first cycle after APB reset fails");
+    check_value("IRQ_ENABLE in the first cycle after APB reset", result.rdata, 3);
+    check_idle(1, "idle after APB reset");
+    wait_pclk(20);
+    irq_low_expected = 0;
+    write_irq_enables(4, 1, "IRQ_ENABLE[2] set after APB reset");
+
+    // APB reset in traffic, so that its flush ends idle
+    write_irq_enables(7, 1, "IRQ_ENABLE 7 while idle");
+    enable_and_check_irq("before APB reset in traffic");
+    push_codes(codes, 0, length - 1);
+    wait_clk(random_range(span / 4, span / 2));
+    #(real'(random_range(1, 999)) / 1000.0 * PCLK_PERIOD);
+    pulse_apb_reset();
+    irq_enables = 3'b011;
+    irq_low_expected = 1;
+    apb_access(0, IRQ_ENABLE_ADDR, 0, result, 1);
+    check(!result.error && !result.aborted, "IRQ_ENABLE read in the first cycle after APB reset in traffic fails");
+    check_value("IRQ_ENABLE in the first cycle after APB reset in traffic", result.rdata, 3);
+    read_check(CTRL_ADDR, 0, "CTRL after APB reset in traffic");
+    trim_beats();
+    wait_idle_value(1, "flush after APB reset");
+    model.flush();
+    collect_model_records();
+    check_records_done("APB reset in traffic");
+    wait_pclk(20);
+    irq_low_expected = 0;
+    write_irq_enables(4, 1, "IRQ_ENABLE[2] set after the flush");
+    write_irq_enables(3, 0, "IRQ_ENABLE[2] cleared after the flush");
+    check_counters("idle_irq end");
+  endtask
+
   // TEST SELECTION
   function automatic string get_case(string name);
     string chosen = name;
@@ -1748,7 +1988,15 @@
 
   initial begin
     @(tests_start);
-    if (!(test_name inside {"workload", "classify", "objects", "fill", "backpressure", "framing", "config", "resets", "dark", "disable"})) begin
+    if (test_name == "idle_irq") begin
+      test_idle_irq();
+      -> tests_done;
+    end
+  end
+
+  initial begin
+    @(tests_start);
+    if (!(test_name inside {"workload", "classify", "objects", "fill", "backpressure", "framing", "config", "resets", "dark", "disable", "idle_irq"})) begin
       fail($sformatf("unknown test %s", test_name));
       -> tests_done;
     end
