// Pixel input with line framing, buffer writes and the sum of squares.
module sam_pixel_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_enable,

  input  logic        pix_valid,
  input  logic [11:0] pix_data,
  input  logic        pix_sol,
  output logic        pix_ready,

  output logic        buf_write_en,
  output logic [7:0]  buf_write_addr,
  output logic [15:0] buf_write_data,

  output logic        sum_valid,
  output logic [29:0] sum,

  output logic        event_valid,
  output logic        event_pixel,       // pixel in the next ring slot
  output logic        event_line_end,    // line end, after the pixel if both
  input  logic        event_pop,
  input  logic        slot_release,

  input  logic        flush_done,
  output logic        frame_error,
  output logic        input_idle
);

  typedef enum logic [2:0] {
    STOPPED,
    HUNT,
    IN_LINE,
    LINE_DONE,
    FLUSH_END,
    FLUSH_MARK,
    FLUSH_WAIT
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        in_valid;
  logic [11:0] in_data;
  logic        in_sol;

  logic [5:0]  band;
  logic [7:0]  x;
  logic [1:0]  write_slot;
  logic [2:0]  filled;
  logic [5:0]  band_next;
  logic [7:0]  x_next;
  logic [1:0]  write_slot_next;
  logic [2:0]  filled_next;

  logic        store;
  logic        start_line;
  logic        complete;
  logic        error_now;
  logic        running;
  logic        running_next;
  logic        stopping;
  logic        stopping_next;

  logic        push;
  logic        push_pixel;
  logic        push_line_end;
  logic [7:0]  queue_is_pixel;
  logic [7:0]  queue_is_line_end;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic        completing;

  logic        square_valid;
  logic        square_first;
  logic        square_last;
  logic [23:0] square_outer;       // high half squared, low half squared
  logic [11:0] square_cross;       // high half times low half

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sol <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= pix_valid & pix_ready;
      if (pix_valid & pix_ready) begin
        in_sol <= pix_sol;
        in_data <= pix_data;
      end
    end
  end

  // FRAMING
  assign running = (state == HUNT) || (state == IN_LINE) || (state == LINE_DONE);

  always_comb begin
    state_next = state;
    band_next = band;
    x_next = x;
    write_slot_next = write_slot;
    store = 1'b0;
    start_line = 1'b0;
    complete = 1'b0;
    error_now = 1'b0;
    push = 1'b0;
    push_pixel = 1'b0;
    push_line_end = 1'b0;

    case (state)
      STOPPED: begin
        if (core_enable) begin
          state_next = HUNT;
        end
      end

      HUNT: begin
        if (in_valid && in_sol) begin
          start_line = 1'b1;
        end
      end

      LINE_DONE: begin
        if (in_valid && in_sol) begin
          start_line = 1'b1;
        end else if (in_valid) begin
          error_now = 1'b1;
          state_next = HUNT;
        end
      end

      IN_LINE: begin
        if (in_valid && in_sol) begin
          // An early start of line drops the partial pixel, and its slot
          // takes the first pixel of the new line.
          error_now = 1'b1;
          push = 1'b1;
          push_line_end = 1'b1;
          start_line = 1'b1;
        end else if (in_valid) begin
          store = 1'b1;
          band_next = band + 6'd1;
          if (band == 6'd63) begin
            complete = 1'b1;
            push = 1'b1;
            push_pixel = 1'b1;
            push_line_end = (x == 8'd255);
            x_next = x + 8'd1;
            write_slot_next = write_slot + 2'd1;
            if (x == 8'd255) begin
              state_next = LINE_DONE;
            end
          end
        end
      end

      FLUSH_END: begin
        if (queue_count != 4'd8) begin
          push = 1'b1;
          push_line_end = 1'b1;
          state_next = FLUSH_MARK;
        end
      end

      FLUSH_MARK: begin
        if (queue_count != 4'd8) begin
          push = 1'b1;
          state_next = FLUSH_WAIT;
        end
      end

      FLUSH_WAIT: begin
        if (flush_done) begin
          state_next = STOPPED;
        end
      end

      default: begin
        state_next = STOPPED;
      end
    endcase

    if (start_line) begin
      store = 1'b1;
      band_next = 6'd1;
      x_next = 8'd0;
      state_next = IN_LINE;
    end

    // Stop once no beat can still arrive, and drop the partial pixel.
    if (running && (stopping || !core_enable) && !pix_ready && !in_valid) begin
      band_next = 6'd0;
      state_next = (state == IN_LINE) ? FLUSH_END : FLUSH_MARK;
    end
  end

  assign running_next = (state_next == HUNT) || (state_next == IN_LINE) || (state_next == LINE_DONE);
  assign stopping_next = running_next && (stopping || !core_enable);
  assign filled_next = filled + {2'd0, complete} - {2'd0, slot_release};
  assign queue_count_next = queue_count + {3'd0, push} - {3'd0, event_pop};

  // Besides the beat in the input registers, one more beat can be taken
  // before a low pix_ready takes effect. Room is kept for its event, and
  // for its pixel if it can complete one.
  assign completing = pix_ready && (state_next == IN_LINE) && (band_next == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPED;
      band <= '0;
      x <= '0;
      write_slot <= '0;
      filled <= '0;
      pix_ready <= 1'b0;
      stopping <= 1'b0;
    end else begin
      stopping <= stopping_next;
      state <= state_next;
      band <= band_next;
      x <= x_next;
      write_slot <= write_slot_next;
      filled <= filled_next;
      pix_ready <= running_next
                 && !stopping_next
                 && ((filled_next + {2'd0, completing}) <= 3'd3)
                 && ((queue_count_next + {3'd0, pix_ready}) <= 4'd7);
    end
  end

  assign frame_error = error_now;

  // EVENT QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_is_pixel <= '0;
      queue_is_line_end <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_is_pixel[queue_tail] <= push_pixel;
        queue_is_line_end[queue_tail] <= push_line_end;
        queue_tail <= queue_tail + 3'd1;
      end
      if (event_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  assign event_valid = (queue_count != 4'd0);
  assign event_pixel = queue_is_pixel[queue_head];
  assign event_line_end = queue_is_line_end[queue_head];

  // BUFFER WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_write_en <= 1'b0;
      buf_write_addr <= '0;
      buf_write_data <= '0;
    end else begin
      buf_write_en <= store;
      if (store) begin
        buf_write_addr <= {write_slot, start_line ? 6'd0 : band};
        buf_write_data <= {4'd0, in_data};
      end
    end
  end

  // SUM OF SQUARES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      square_valid <= store;
      square_first <= start_line || (band == 6'd0);
      square_last <= complete;
      sum_valid <= square_valid && square_last;
    end
  end

  // The square is split on the halves of the sample, x = 64h + l, so that
  // x^2 = 4096h^2 + 128hl + l^2. The three 6 x 6 products are registered and
  // added into the sum in the next cycle, where the full 12 x 12 product used
  // to be registered.
  always_ff @(posedge clk) begin
    if (store) begin
      square_outer <= {12'(in_data[11:6] * in_data[11:6]), 12'(in_data[5:0] * in_data[5:0])};
      square_cross <= 12'(in_data[11:6] * in_data[5:0]);
    end
    if (square_valid) begin
      sum <= (square_first ? 30'd0 : sum) + {6'd0, square_outer} + {11'd0, square_cross, 7'd0};
    end
  end

  assign input_idle = (state == STOPPED) && !in_valid && (filled == 3'd0)
                      && (queue_count == 4'd0) && !square_valid && !sum_valid;

endmodule
