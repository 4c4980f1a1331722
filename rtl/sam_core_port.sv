// Acknowledge side of the APB crossing, driving the core register bus.
module sam_core_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_reset,       // APB-reset flag, synchronized to clk
  input  logic        req,
  input  logic        req_write,
  input  logic [15:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        creg_valid,
  output logic        creg_write,
  output logic [15:0] creg_addr,
  output logic [31:0] creg_wdata,
  input  logic        creg_done,
  input  logic [31:0] creg_rdata,
  input  logic        creg_error
);

  logic req_seen;
  logic armed;                         // req seen low since the last accepted access
  logic busy;                          // access handed to the core
  logic accept;
  logic [15:2] access_addr;

  // The synchronizer has no reset, so that the port sees the true level of req
  // as soon as it leaves a core reset.
  sam_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .in    (req),
    .out   (req_seen)
  );

  // HANDSHAKE
  // The port leaves a core reset disarmed, so a request that was raised before
  // the reset must fall before another access is accepted. A request that falls
  // while the core is busy was withdrawn by the APB side, so its completion
  // raises no acknowledge and the port is ready for the next request. An APB
  // reset only blocks new accesses, and the acknowledge falls with req, which
  // the APB side clears in its reset.
  assign accept = armed & req_seen & ~busy & ~ack & ~apb_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
      creg_valid <= 1'b0;
    end else begin
      creg_valid <= accept;

      if (accept) begin
        armed <= 1'b0;
      end else if (!req_seen) begin
        armed <= 1'b1;
      end

      if (accept) begin
        busy <= 1'b1;
      end else if (creg_done) begin
        busy <= 1'b0;
      end

      if (creg_done) begin
        ack <= req_seen & ~armed;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // ACCESS AND RESPONSE
  // Both are loaded only inside the handshake, so they go without reset.
  always_ff @(posedge clk) begin
    if (accept) begin
      creg_write <= req_write;
      access_addr <= req_addr;
      creg_wdata <= req_wdata;
    end
  end

  assign creg_addr = {access_addr, 2'b00};

  always_ff @(posedge clk) begin
    if (creg_done) begin
      ack_rdata <= creg_rdata;
      ack_error <= creg_error;
    end
  end

endmodule
