// Iterative reciprocal square root of a pixel's sum of squares.
module sam_rsqrt (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [29:0] load_sum,
  input  logic [29:0] dark_floor,

  output logic        result_valid,
  output logic [16:0] result_recip,
  output logic [3:0]  result_shift,
  output logic        result_dark,
  output logic        busy
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    ROOT,
    DIVIDE
  } phase_t;

  phase_t      phase;
  logic [29:0] work;          // normalized sum, then quotient
  logic [16:0] remainder;
  logic [14:0] root;
  logic [3:0]  shift;
  logic [4:0]  count;
  logic        dark;

  logic [18:0] root_partial;
  logic [19:0] root_diff;
  logic [16:0] divide_partial;
  logic [17:0] divide_diff;

  // One result bit per cycle, one subtraction each
  assign root_partial = {remainder, work[29:28]};
  assign root_diff = {1'b0, root_partial} - {3'd0, root, 2'b01};
  assign divide_partial = {remainder[15:0], 1'b0};
  assign divide_diff = {1'b0, divide_partial} - {3'd0, root};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      result_valid <= 1'b0;
      count <= '0;
    end else begin
      result_valid <= 1'b0;
      case (phase)
        IDLE: begin
          // A zero sum is finished at once with R = 0 and j = 0.
          if (load && (load_sum == 30'd0)) begin
            result_valid <= 1'b1;
          end else if (load) begin
            phase <= NORMALIZE;
          end
        end

        NORMALIZE: begin
          if (work[29:28] != 2'd0) begin
            phase <= ROOT;
            count <= 5'd14;
          end
        end

        ROOT: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            phase <= DIVIDE;
            count <= 5'd16;
          end
        end

        DIVIDE: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            phase <= IDLE;
            result_valid <= 1'b1;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        if (load) begin
          work <= load_sum;
          shift <= '0;
          dark <= (load_sum <= dark_floor);
          remainder <= '0;
          root <= '0;
        end
      end

      NORMALIZE: begin
        if (work[29:28] == 2'd0) begin
          work <= {work[27:0], 2'd0};
          shift <= shift + 4'd1;
        end
      end

      ROOT: begin
        work <= {work[27:0], 2'd0};
        if (!root_diff[19]) begin
          remainder <= root_diff[16:0];
          root <= {root[13:0], 1'b1};
        end else begin
          remainder <= root_partial[16:0];
          root <= {root[13:0], 1'b0};
        end
        if (count == 5'd0) begin
          remainder <= 17'd8192;
        end
      end

      DIVIDE: begin
        if (!divide_diff[17]) begin
          remainder <= divide_diff[16:0];
          work <= {work[28:0], 1'b1};
        end else begin
          remainder <= divide_partial;
          work <= {work[28:0], 1'b0};
        end
      end

      default: begin
      end
    endcase
  end

  assign result_recip = work[16:0];
  assign result_shift = shift;
  assign result_dark = dark;
  assign busy = (phase != IDLE) || result_valid;

endmodule
