Revision 0x02 of the top: IRQ_STATUS[2] idle, its enable IRQ_ENABLE[2] and ID[7:0] = 0x02.

--- a/rtl/sam_apb.sv
+++ b/rtl/sam_apb.sv
@@ -43,8 +43,9 @@
   logic       idle_seen;
   logic       overflow_seen;
   logic       framing_seen;
-  logic [1:0] irq_enable;
-  logic [1:0] irq_status;
+  logic       idle_status;
+  logic [2:0] irq_enable;
+  logic [2:0] irq_status;
 
   logic        pending;
   logic        local_word;
@@ -59,7 +60,7 @@
 
   // METAL REVISION
   sam_revision #(
-    .VALUE (8'h01)
+    .VALUE (8'h02)
   ) u_revision (
     .revision (revision)
   );
@@ -111,7 +112,8 @@
   assign pending = apb_sel & apb_enable & ~apb_ready;
   assign local_word = (apb_addr[15:5] == 11'h000) & (apb_addr[4:2] <= WORD_IRQ_ENABLE);
   assign core_word = (apb_addr[15:5] == 11'h008) | (apb_addr[15:10] == 6'h01);
-  assign irq_status = {framing_seen, overflow_seen};
+  assign idle_status = idle_seen & ~core_reset_seen;
+  assign irq_status = {idle_status, framing_seen, overflow_seen};
 
   // APB-SIDE ACCESS
   assign local_done = pending & ~core_word;
@@ -124,9 +126,9 @@
         WORD_ID: local_rdata = {ID_PRODUCT, revision};
         WORD_CONFIG: local_rdata = CONFIG_VALUE;
         WORD_CTRL: local_rdata = {31'd0, ctrl_enable};
-        WORD_STATUS: local_rdata = {30'd0, core_reset_seen, idle_seen & ~core_reset_seen};
-        WORD_IRQ_STATUS: local_rdata = {30'd0, irq_status};
-        default: local_rdata = {30'd0, irq_enable};
+        WORD_STATUS: local_rdata = {30'd0, core_reset_seen, idle_status};
+        WORD_IRQ_STATUS: local_rdata = {29'd0, irq_status};
+        default: local_rdata = {29'd0, irq_enable};
       endcase
       local_error = apb_write & (apb_addr[4:2] != WORD_CTRL) & (apb_addr[4:2] != WORD_IRQ_ENABLE);
     end
@@ -138,12 +140,12 @@
   always_ff @(posedge pclk or negedge rst_n) begin
     if (!rst_n) begin
       ctrl_enable <= 1'b0;
-      irq_enable <= 2'b11;
+      irq_enable <= 3'b011;
     end else if (local_done & apb_write & ~local_error) begin
       if (apb_addr[4:2] == WORD_CTRL) begin
         ctrl_enable <= apb_wdata[0];
       end else begin
-        irq_enable <= apb_wdata[1:0];
+        irq_enable <= apb_wdata[2:0];
       end
     end
   end
