// Alias table that names, for every object ID, the open object it belongs to.
module sam_label_alias (
  input  logic       clk,
  input  logic       set_en,
  input  logic [5:0] set_id,
  input  logic       redirect_en,
  input  logic [5:0] redirect_from,
  input  logic [5:0] redirect_to,
  input  logic [5:0] lookup,
  output logic [5:0] root_of
);

  logic [5:0] root [64];

  // Entries of free IDs are never looked up, so the table needs no reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (set_en && set_id == 6'(i)) begin
        root[i] <= 6'(i);
      end else if (redirect_en && root[i] == redirect_from) begin
        root[i] <= redirect_to;
      end
    end
  end

  assign root_of = root[lookup];

endmodule
