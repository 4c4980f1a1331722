// Result FIFO whose pixel entries are reserved at broadcast and filled in order.
module sam_result_fifo
  import sam_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  output logic       space,
  input  logic       alloc_valid,
  input  logic [1:0] alloc_kind,
  input  logic [7:0] alloc_x,
  input  logic       alloc_dark,

  output logic       pending_dark,
  input  logic       fill_valid,
  input  logic       fill_fg,
  input  logic [3:0] fill_vote,

  output logic       res_valid,
  input  logic       res_ready,
  output logic [1:0] res_kind,
  output logic [7:0] res_x,
  output logic       res_fg,
  output logic [3:0] res_vote,
  output logic       empty
);

  localparam int PW = $clog2(DEPTH);

  logic [1:0]    kind [DEPTH];
  logic [7:0]    x [DEPTH];
  logic          fg [DEPTH];
  logic [3:0]    vote [DEPTH];
  logic [DEPTH-1:0] dark;
  logic [DEPTH-1:0] done;

  logic [PW-1:0] head;
  logic [PW-1:0] tail;
  logic [PW:0]   count;
  logic [PW-1:0] pending;
  logic          take;

  // OLDEST OPEN ENTRY
  // Markers are done when reserved, so the first open entry from the head is
  // always the oldest pixel still waiting for its result.
  always_comb begin
    pending = tail;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if ((PW + 1)'(i) < count && !done[PW'(head + PW'(i))]) begin
        pending = PW'(head + PW'(i));
      end
    end
  end

  assign pending_dark = dark[pending];

  // STORAGE
  assign take = res_valid && res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      done <= '0;
    end else begin
      if (alloc_valid) begin
        done[tail] <= (alloc_kind != RES_PIXEL);
        tail <= PW'(tail + 1'b1);
      end
      if (fill_valid) begin
        done[pending] <= 1'b1;
      end
      if (take) begin
        head <= PW'(head + 1'b1);
      end
      count <= count + (PW + 1)'(alloc_valid) - (PW + 1)'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      kind[tail] <= alloc_kind;
      x[tail] <= alloc_x;
      dark[tail] <= alloc_dark;
      fg[tail] <= 1'b0;
      vote[tail] <= '0;
    end
    if (fill_valid) begin
      fg[pending] <= fill_fg;
      vote[pending] <= fill_vote;
    end
  end

  assign space = (count != (PW + 1)'(DEPTH));
  assign empty = (count == '0);

  // HEAD
  assign res_valid = !empty && done[head];
  assign res_kind = kind[head];
  assign res_x = x[head];
  assign res_fg = fg[head];
  assign res_vote = vote[head];

endmodule
