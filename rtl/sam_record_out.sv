// Two-entry record buffer whose head drives the record port.
module sam_record_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic [1:0]  count,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data
);

  logic        head_valid;
  logic [63:0] head;
  logic        spare_valid;
  logic [63:0] spare;
  logic        pop;
  logic        head_load;
  logic        spare_load;

  assign pop = head_valid && rec_ready;
  assign head_load = !head_valid || pop;
  assign spare_load = push && head_valid && (!pop || spare_valid);

  // VALID FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid || push;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (pop) begin
        spare_valid <= 1'b0;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (head_load && spare_valid) begin
      head <= spare;
    end else if (head_load && push) begin
      head <= push_data;
    end
    if (spare_load) begin
      spare <= push_data;
    end
  end

  assign count = {1'b0, head_valid} + {1'b0, spare_valid};
  assign rec_valid = head_valid;
  assign rec_data = head;

endmodule
