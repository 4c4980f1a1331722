// APB3 slave with the APB-side registers and the request side of the crossing to clk.
module sam_apb (
  input  logic        pclk,
  input  logic        rst_n,           // synchronized presetn
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [15:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,
  output logic        ctrl_enable,
  input  logic        core_reset,      // core-in-reset flag, set asynchronously
  input  logic        core_idle,
  input  logic        core_overflow,
  input  logic        core_framing,
  output logic        req,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  import sam_pkg::*;

  localparam logic [23:0] ID_PRODUCT = 24'h5341_4D;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(TEMPLATES), 4'd0, 4'(COLUMNS)};

  // APB-SIDE WORDS
  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_CONFIG = 3'd1;
  localparam logic [2:0] WORD_CTRL = 3'd2;
  localparam logic [2:0] WORD_STATUS = 3'd3;
  localparam logic [2:0] WORD_IRQ_STATUS = 3'd4;
  localparam logic [2:0] WORD_IRQ_ENABLE = 3'd5;

  logic       core_reset_seen;
  logic       ack_seen;
  logic       idle_seen;
  logic       overflow_seen;
  logic       framing_seen;
  logic       idle_status;
  logic [2:0] irq_enable;
  logic [2:0] irq_status;

  logic        pending;
  logic        local_word;
  logic        core_word;
  logic        local_done;
  logic        local_error;
  logic [31:0] local_rdata;
  logic        start;
  logic        finish;
  logic        reject;
  logic [7:0]  revision;

  // METAL REVISION
  sam_revision #(
    .VALUE (8'h02)
  ) u_revision (
    .revision (revision)
  );

  // SYNCHRONIZERS
  // The core-in-reset flag rises asynchronously to pclk, so it passes a
  // synchronizer before it steers the handshake. Using it as an asynchronous
  // clear would still leave the slverr decision on an unsynchronized input.
  // The handshake synchronizers have no reset, so that the slave sees the true
  // levels as soon as it leaves its own reset.
  sam_sync u_core_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .in    (core_reset),
    .out   (core_reset_seen)
  );

  sam_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .in    (ack),
    .out   (ack_seen)
  );

  sam_sync u_idle_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .in    (core_idle),
    .out   (idle_seen)
  );

  sam_sync u_overflow_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .in    (core_overflow),
    .out   (overflow_seen)
  );

  sam_sync u_framing_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .in    (core_framing),
    .out   (framing_seen)
  );

  // DECODE
  // The response is registered, so an APB-side register answers after one
  // wait state.
  assign pending = apb_sel & apb_enable & ~apb_ready;
  assign local_word = (apb_addr[15:5] == 11'h000) & (apb_addr[4:2] <= WORD_IRQ_ENABLE);
  assign core_word = (apb_addr[15:5] == 11'h008) | (apb_addr[15:10] == 6'h01);
  assign idle_status = idle_seen & ~core_reset_seen;
  assign irq_status = {idle_status, framing_seen, overflow_seen};

  // APB-SIDE ACCESS
  assign local_done = pending & ~core_word;

  always_comb begin
    local_error = 1'b1;
    local_rdata = 32'd0;
    if (local_word) begin
      case (apb_addr[4:2])
        WORD_ID: local_rdata = {ID_PRODUCT, revision};
        WORD_CONFIG: local_rdata = CONFIG_VALUE;
        WORD_CTRL: local_rdata = {31'd0, ctrl_enable};
        WORD_STATUS: local_rdata = {30'd0, core_reset_seen, idle_status};
        WORD_IRQ_STATUS: local_rdata = {29'd0, irq_status};
        default: local_rdata = {29'd0, irq_enable};
      endcase
      local_error = apb_write & (apb_addr[4:2] != WORD_CTRL) & (apb_addr[4:2] != WORD_IRQ_ENABLE);
    end
    if (apb_write) begin
      local_rdata = 32'd0;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      irq_enable <= 3'b011;
    end else if (local_done & apb_write & ~local_error) begin
      if (apb_addr[4:2] == WORD_CTRL) begin
        ctrl_enable <= apb_wdata[0];
      end else begin
        irq_enable <= apb_wdata[2:0];
      end
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // CORE-SIDE REQUEST
  // A new request waits until the acknowledge of the previous one has fallen,
  // which also covers a stale acknowledge after a withdrawn request.
  assign start = pending & core_word & ~req & ~core_reset_seen & ~ack_seen;
  assign finish = req & ack_seen & ~core_reset_seen;
  assign reject = pending & core_word & core_reset_seen;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (finish | reject) begin
      req <= 1'b0;
    end
  end

  // Held while req is high, so no reset is needed
  always_ff @(posedge pclk) begin
    if (start) begin
      req_write <= apb_write;
      req_addr <= apb_addr[15:2];
      req_wdata <= apb_wdata;
    end
  end

  // RESPONSE
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else begin
      apb_ready <= local_done | finish | reject;
      apb_slverr <= (local_done & local_error) | (finish & ack_error) | reject;
      if (local_done) begin
        apb_rdata <= local_rdata;
      end else if (finish & ~req_write & ~ack_error) begin
        apb_rdata <= ack_rdata;
      end else begin
        apb_rdata <= 32'd0;
      end
    end
  end

endmodule
