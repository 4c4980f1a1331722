// Pixel broadcast to the partitions with normalization on the way.
module sam_broadcast
  import sam_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        event_valid,
  input  logic        event_pixel,
  input  logic        event_line_end,
  output logic        event_pop,
  output logic        slot_release,

  input  logic        recip_valid,
  input  logic [16:0] recip,
  input  logic [3:0]  recip_shift,
  input  logic        recip_dark,

  output logic        buf_read_en,
  output logic [7:0]  buf_read_addr,
  input  logic [15:0] buf_read_data,

  input  logic        fifo_space,
  output logic        alloc_valid,
  output logic [1:0]  alloc_kind,
  output logic [7:0]  alloc_x,
  output logic        alloc_dark,

  input  logic        cfg_busy,
  input  logic        cfg_beat,
  input  logic [11:0] cfg_word,

  output logic [11:0] bc_data,
  output logic        bc_valid,
  output logic        bc_first,
  output logic        report_due,
  output logic        broadcast_idle
);

  // Cycles from the end of a pixel's reads to its first report digit
  localparam logic [3:0] REPORT_WAIT = 4'(RPT_EDGE + 5 + RPT_INPUT_DELAY - 256);

  logic [16:0] table_recip [4];
  logic [3:0]  table_shift [4];
  logic [3:0]  table_dark;
  logic [3:0]  table_ready;
  logic [1:0]  result_slot;
  logic [3:0]  table_clk;

  logic        busy;
  logic [7:0]  phase;
  logic [1:0]  active_slot;
  logic [1:0]  next_slot;
  logic [7:0]  x;
  logic        line_end_due;
  logic        tail;
  logic [3:0]  tail_count;

  logic        last_read;
  logic        start;
  logic        marker;
  logic        late_line_end;

  logic [2:0]  valid_delay;
  logic [2:0]  first_delay;

  logic [11:0] sample;
  logic [19:0] recip_use;
  logic [1:0]  shift_use;
  logic [1:0]  shift_round;
  logic [16:0] product [4];
  logic [32:0] round_bit;
  logic [32:0] rounded;
  logic [11:0] normalized;

  // RECIPROCAL TABLE
  for (genvar s = 0; s < 4; s++) begin : g_table
    sam_clock_gate u_gate (
      .clk         (clk),
      .enable      (recip_valid && (result_slot == 2'(s))),
      .test_enable (scan_en),
      .gated_clk   (table_clk[s])
    );

    logic [16:0] entry_recip;
    logic [3:0]  entry_shift;
    logic        entry_dark;

    always_ff @(posedge table_clk[s]) begin
      entry_recip <= recip;
      entry_shift <= recip_shift;
      entry_dark <= recip_dark;
    end

    assign table_recip[s] = entry_recip;
    assign table_shift[s] = entry_shift;
    assign table_dark[s] = entry_dark;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_ready <= '0;
      result_slot <= '0;
    end else begin
      if (recip_valid) begin
        table_ready[result_slot] <= 1'b1;
        result_slot <= result_slot + 2'd1;
      end
      if (start) begin
        table_ready[next_slot] <= 1'b0;
      end
    end
  end

  // ISSUE
  // A pixel starts with the last read of the one before, so a line runs
  // back to back. Markers go out while the bus is busy.
  assign last_read = busy && (phase == 8'd255);
  assign late_line_end = line_end_due && fifo_space;
  assign start = !line_end_due && event_valid && event_pixel && (!busy || last_read)
                 && table_ready[next_slot] && fifo_space && !cfg_busy;
  assign marker = !line_end_due && event_valid && !event_pixel && fifo_space;
  assign event_pop = start || marker;
  assign slot_release = last_read;

  assign alloc_valid = start || marker || late_line_end;
  assign alloc_kind = start ? RES_PIXEL : ((late_line_end || event_line_end) ? RES_LINE_END : RES_FLUSH);
  assign alloc_x = x;
  assign alloc_dark = table_dark[next_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= '0;
      active_slot <= '0;
      next_slot <= '0;
      x <= '0;
      line_end_due <= 1'b0;
      tail <= 1'b0;
      tail_count <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        phase <= '0;
        active_slot <= next_slot;
        next_slot <= next_slot + 2'd1;
        x <= x + 8'd1;
        line_end_due <= event_line_end;
      end else begin
        if (last_read) begin
          busy <= 1'b0;
        end
        if (busy) begin
          phase <= phase + 8'd1;
        end
        if (marker || late_line_end) begin
          x <= '0;
          line_end_due <= 1'b0;
        end
      end

      if (last_read) begin
        tail <= 1'b1;
        tail_count <= REPORT_WAIT;
      end else if (tail) begin
        tail_count <= tail_count - 4'd1;
        if (tail_count == 4'd0) begin
          tail <= 1'b0;
        end
      end
    end
  end

  assign report_due = tail && (tail_count == 4'd0);
  assign broadcast_idle = !busy && !tail && !line_end_due;

  // BUFFER READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_read_en <= 1'b0;
      buf_read_addr <= '0;
    end else begin
      buf_read_en <= start || (busy && (phase[1:0] == 2'd3) && !last_read);
      if (start) begin
        buf_read_addr <= {next_slot, 6'd0};
      end else if (busy && (phase[1:0] == 2'd3)) begin
        buf_read_addr <= {active_slot, phase[7:2] + 6'd1};
      end
    end
  end

  // NORMALIZE
  // n = (x * R + 2^(17-j)) >> (18-j) with j = 4k + m. R << m is formed once
  // per pixel, and the sample goes straight into the multiplier. The shift by
  // 4k is applied to the sum in the next stage, as a choice of its bits and of
  // the rounding constant, so the product stage has no mux. Because x^2 <= S,
  // x << j stays below 2^15 and the sum below 2^32.
  always_ff @(posedge clk) begin
    sample <= buf_read_data[11:0];
    if (busy && (phase == 8'd1)) begin
      recip_use <= {3'd0, table_recip[active_slot]} << table_shift[active_slot][1:0];
      shift_use <= table_shift[active_slot][3:2];
    end
  end

  always_ff @(posedge clk) begin
    shift_round <= shift_use;
    for (int i = 0; i < 4; i++) begin
      product[i] <= sample * recip_use[5*i+:5];
    end
  end

  // ROUNDING
  // The rounding constant is a fifth term of the sum, so the stage has one
  // carry chain. The sum cannot overflow, since a 12-bit sample times a 20-bit
  // reciprocal stays below 2^32.
  always_comb begin
    case (shift_round)
      2'd0: round_bit = 33'd131072;
      2'd1: round_bit = 33'd8192;
      2'd2: round_bit = 33'd512;
      default: round_bit = 33'd32;
    endcase
  end

  assign rounded = {16'd0, product[0]} + {11'd0, product[1], 5'd0} + {6'd0, product[2], 10'd0}
                   + {1'b0, product[3], 15'd0} + round_bit;

  always_comb begin
    case (shift_round)
      2'd0: normalized = (rounded[32:30] != 3'd0) ? 12'd4095 : rounded[29:18];
      2'd1: normalized = (rounded[32:26] != 7'd0) ? 12'd4095 : rounded[25:14];
      2'd2: normalized = (rounded[32:22] != 11'd0) ? 12'd4095 : rounded[21:10];
      default: normalized = (rounded[32:18] != 15'd0) ? 12'd4095 : rounded[17:6];
    endcase
  end

  // PARTITION BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      first_delay <= '0;
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_data <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], busy};
      first_delay <= {first_delay[1:0], busy && (phase == 8'd0)};
      bc_valid <= valid_delay[2];
      bc_first <= first_delay[2];
      bc_data <= cfg_beat ? cfg_word : normalized;
    end
  end

endmodule
