// Open, touched and merged-away sets of the 64 object IDs.
module sam_label_ids (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       alloc_en,
  input  logic [5:0] alloc_id,
  input  logic       touch_en,
  input  logic [5:0] touch_id,
  input  logic       merge_en,
  input  logic [5:0] merge_id,    // merged-away object
  input  logic       close_en,
  input  logic [5:0] close_id,
  input  logic       untouch,     // flush starts, so every open object is closable
  input  logic       line_end,
  input  logic       flush,
  output logic       free_any,
  output logic [5:0] free_id,
  output logic       close_any,
  output logic [5:0] close_next,
  output logic       busy
);

  logic [63:0] open;
  logic [63:0] touched;
  logic [63:0] merged_now;        // merged away in the current line
  logic [63:0] merged_prev;       // merged away in the line before
  logic [63:0] free;
  logic [63:0] closable;

  // LOWEST SET BIT
  // Two levels of eight keep the encoder shallow.
  function automatic logic [2:0] lowest8(input logic [7:0] v);
    lowest8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (v[i]) begin
        lowest8 = 3'(i);
      end
    end
  endfunction

  function automatic logic [5:0] lowest64(input logic [63:0] v);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |v[8*g +: 8];
      group_low[g] = lowest8(v[8*g +: 8]);
    end
    group = lowest8(group_any);
    lowest64 = {group, group_low[group]};
  endfunction

  assign free = ~(open | merged_now | merged_prev);
  assign closable = open & ~touched;

  assign free_any = |free;
  assign free_id = lowest64(free);
  assign close_any = |closable;
  assign close_next = lowest64(closable);
  assign busy = |(open | merged_now | merged_prev);

  // SET UPDATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= '0;
      touched <= '0;
      merged_now <= '0;
      merged_prev <= '0;
    end else if (flush) begin
      open <= '0;
      touched <= '0;
      merged_now <= '0;
      merged_prev <= '0;
    end else if (untouch) begin
      touched <= '0;
    end else if (line_end) begin
      touched <= '0;
      merged_now <= '0;
      merged_prev <= merged_now;
    end else begin
      if (alloc_en) begin
        open[alloc_id] <= 1'b1;
        touched[alloc_id] <= 1'b1;
      end
      if (touch_en) begin
        touched[touch_id] <= 1'b1;
      end
      if (merge_en) begin
        open[merge_id] <= 1'b0;
        merged_now[merge_id] <= 1'b1;
      end
      if (close_en) begin
        open[close_id] <= 1'b0;
      end
    end
  end

endmodule
