// Top of the spectral-angle classifier with its APB slave and four partitions.
module tropea_sam (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [11:0] pix_data,
  input  logic        pix_sol,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [15:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  logic core_rst_n;
  logic apb_rst_n;
  logic core_in_reset;                 // pclk domain
  logic ports_in_reset;                // clk domain, set by rst_n at once
  logic core_pix_ready;
  logic core_rec_valid;
  logic apb_in_reset;                  // clk domain
  logic apb_reset_seen;
  logic ctrl_enable;
  logic enable_seen;
  logic enable_known;
  logic core_enable;

  logic        req;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  logic        creg_valid;
  logic        creg_write;
  logic [15:0] creg_addr;
  logic [31:0] creg_wdata;
  logic        creg_done;
  logic [31:0] creg_rdata;
  logic        creg_error;
  logic        core_idle;
  logic        core_overflow;
  logic        core_framing;

  logic [11:0] bc_data;
  logic        bc_valid;
  logic        bc_first;
  logic [1:0]  cfg_op;
  logic [3:0]  cfg_sel;
  logic [47:0] rpt_data;
  logic [1:0]  scan_link_near;              // u_part0 to u_part1
  logic [1:0]  scan_link_far;               // u_part2 to u_part3

  // RESETS
  sam_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (core_rst_n)
  );

  sam_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst_n_sync  (apb_rst_n)
  );

  sam_reset_flag u_core_reset_flag (
    .clk           (pclk),
    .foreign_rst_n (rst_n),
    .test_mode     (test_mode),
    .in_reset      (core_in_reset)
  );

  // The core's reset asserts on its second clk edge, so the handshake
  // outputs are held low by a flag that rst_n sets at once. Without it a
  // power-up state could offer a record or take a sample in those edges.
  sam_reset_flag u_ports_reset_flag (
    .clk           (clk),
    .foreign_rst_n (rst_n),
    .test_mode     (test_mode),
    .in_reset      (ports_in_reset)
  );

  assign pix_ready = core_pix_ready & ~ports_in_reset;
  assign rec_valid = core_rec_valid & ~ports_in_reset;

  sam_reset_flag u_apb_reset_flag (
    .clk           (clk),
    .foreign_rst_n (presetn),
    .test_mode     (test_mode),
    .in_reset      (apb_in_reset)
  );

  // ENABLE AS SEEN BY THE CORE
  // The APB-reset flag rises asynchronously to clk, so it is synchronized
  // before it gates the enable and steers the core port.
  sam_sync u_apb_reset_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .in    (apb_in_reset),
    .out   (apb_reset_seen)
  );

  sam_sync u_enable_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .in    (ctrl_enable),
    .out   (enable_seen)
  );

  assign core_enable = enable_seen & ~apb_reset_seen;

  // The enable synchronizer clears with the core reset, so on its first two
  // clk edges out of reset it gives 0 whatever CTRL.enable holds. This pair,
  // on the same reset, rises with the first sample of CTRL.enable taken after
  // the reset; until then the core does not report idle, so the idle level
  // that crosses to pclk does not pulse after a reset taken with enable 1.
  sam_sync u_enable_known (
    .clk   (clk),
    .rst_n (core_rst_n),
    .in    (1'b1),
    .out   (enable_known)
  );

  // APB AND CROSSING
  sam_apb u_apb (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .irq           (irq),
    .ctrl_enable   (ctrl_enable),
    .core_reset    (core_in_reset),
    .core_idle     (core_idle),
    .core_overflow (core_overflow),
    .core_framing  (core_framing),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error)
  );

  sam_core_port u_core_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .apb_reset  (apb_reset_seen),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error),
    .creg_valid (creg_valid),
    .creg_write (creg_write),
    .creg_addr  (creg_addr),
    .creg_wdata (creg_wdata),
    .creg_done  (creg_done),
    .creg_rdata (creg_rdata),
    .creg_error (creg_error)
  );

  // CORE
  sam_core u_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .core_enable   (core_enable),
    .core_enable_known (enable_known),
    .creg_valid    (creg_valid),
    .creg_write    (creg_write),
    .creg_addr     (creg_addr),
    .creg_wdata    (creg_wdata),
    .creg_done     (creg_done),
    .creg_rdata    (creg_rdata),
    .creg_error    (creg_error),
    .core_idle     (core_idle),
    .core_overflow (core_overflow),
    .core_framing  (core_framing),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_sol       (pix_sol),
    .pix_ready     (core_pix_ready),
    .rec_valid     (core_rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .bc_data       (bc_data),
    .bc_valid      (bc_valid),
    .bc_first      (bc_first),
    .cfg_op        (cfg_op),
    .cfg_sel       (cfg_sel),
    .rpt_data      (rpt_data)
  );

  // PARTITIONS
  // Each pair's two chains run through the lower and then the upper
  // instance. The top's own flops are stitched onto scan_in[5:4] by the flow.
  sam_partition u_part0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bc_data   (bc_data),
    .bc_valid  (bc_valid),
    .bc_first  (bc_first),
    .cfg_op    (cfg_op),
    .cfg_sel   (cfg_sel[0]),
    .rpt_data  (rpt_data[11:0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_link_near)
  );

  sam_partition u_part1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bc_data   (bc_data),
    .bc_valid  (bc_valid),
    .bc_first  (bc_first),
    .cfg_op    (cfg_op),
    .cfg_sel   (cfg_sel[1]),
    .rpt_data  (rpt_data[23:12]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_link_near),
    .scan_out  (scan_out[1:0])
  );

  sam_partition u_part2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bc_data   (bc_data),
    .bc_valid  (bc_valid),
    .bc_first  (bc_first),
    .cfg_op    (cfg_op),
    .cfg_sel   (cfg_sel[2]),
    .rpt_data  (rpt_data[35:24]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_link_far)
  );

  sam_partition u_part3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bc_data   (bc_data),
    .bc_valid  (bc_valid),
    .bc_first  (bc_first),
    .cfg_op    (cfg_op),
    .cfg_sel   (cfg_sel[3]),
    .rpt_data  (rpt_data[47:36]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_link_far),
    .scan_out  (scan_out[3:2])
  );

  assign scan_out[5:4] = 2'b00;

endmodule
