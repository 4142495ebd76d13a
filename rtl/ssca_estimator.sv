// SSC estimator: profile nodes and slopes from a finished accumulator pair
//
// For each segment in turn we read both banks of the pair, add counts and
// sums, and divide serially for the mean. Each new mean gives the node at the
// start of its segment, and a serial multiply by floor(2^40 / L) turns the
// node difference into the previous segment's slope, written to the idle
// coefficient bank while the next division runs. Segment 0 and 127 wait for
// the last mean, and the pair's entries are cleared at the end.
`default_nettype none

module ssca_estimator (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             start,
  input  logic             start_pair,
  input  logic             stop,
  input  logic [24:0]      seg_len,
  output logic             busy,
  output logic             finish,

  output logic             accumulator_rd_en,
  output logic             accumulator_pair,
  output logic [6:0]       accumulator_rd_addr,
  input  logic [1:0][63:0] accumulator_rd_data,
  output logic             accumulator_clear,

  output logic             coef_wr_en,
  output logic [6:0]       coef_wr_addr,
  output logic [63:0]      coef_wr_data
);

  // The finished pair's last accumulator write can come 6 cycles after the
  // header that starts us, so we wait 8 cycles before the first read.
  localparam int DRAIN_CYCLES = 8;

  // With L at least 8,192 the reciprocal floor(2^40 / L) fits 28 bits
  localparam int INVERSE_BITS = 28;
  localparam logic [47:0] INVERSE_DIVIDEND = 48'h0100_0000_0000;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    INVERSE,
    RUN,
    TAIL_NODE,
    TAIL_LAST,
    TAIL_FIRST,
    TAIL_WAIT
  } state_t;

  logic gclk;
  logic clock_enable;

  state_t state;
  logic [3:0] drain_count;
  logic [INVERSE_BITS-1:0] inverse;
  logic inverse_valid;

  // The gate also opens for reset, start and stop, because the flops behind
  // it must see them while the estimator is idle.
  assign busy = state != IDLE;
  assign clock_enable = busy || start || stop || rst;

  ssca_clock_gate u_gate (
    .clk     (clk),
    .en      (clock_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Segment fetch
  logic [7:0]  fetch_seg;
  logic        fetch_d1;
  logic        fetch_d2;
  logic        sum_full;
  logic [16:0] sum_count;
  logic [48:0] sum_total;
  logic        operand_full;
  logic        operand_negative;
  logic        operand_zero;
  logic [16:0] operand_count;
  logic [47:0] operand_magnitude;

  // Division
  logic        divide_start;
  logic [47:0] divide_dividend;
  logic [24:0] divide_divisor;
  logic        divide_busy;
  logic        divide_done;
  logic [31:0] quotient;
  logic [6:0]  divide_seg;
  logic [6:0]  dividing_seg;
  logic        divide_negative;
  logic        divide_zero;

  // Means and nodes
  logic        mean_full;
  logic [6:0]  mean_seg;
  logic [31:0] mean;
  logic [31:0] first_mean;
  logic [31:0] previous_mean;
  logic [31:0] node_partner;
  logic signed [32:0] node_sum;
  logic        node_full;
  logic [6:0]  node_seg;
  logic [31:0] node;
  logic [31:0] first_node;
  logic [31:0] previous_node;

  // Slope multiply
  logic        multiply_start;
  logic [32:0] multiply_difference;
  logic [6:0]  multiply_start_seg;
  logic [31:0] multiply_start_node;
  logic        multiply_busy;
  logic [4:0]  multiply_step;
  logic [32:0] difference;
  logic [INVERSE_BITS-1:0] multiplier;
  logic [34:0] product;
  logic signed [35:0] product_next;
  logic [34:0] product_half;
  logic [6:0]  multiply_seg;
  logic [31:0] multiply_node;

  // Sequence
  always_ff @(posedge gclk) begin
    if (rst || stop) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            state <= inverse_valid ? RUN : INVERSE;
          end
        end

        INVERSE: begin
          if (divide_done) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (node_full && node_seg == 7'd127) begin
            state <= TAIL_NODE;
          end
        end

        TAIL_NODE: begin
          state <= TAIL_LAST;
        end

        TAIL_LAST: begin
          if (!multiply_busy && !coef_wr_en) begin
            state <= TAIL_FIRST;
          end
        end

        TAIL_FIRST: begin
          if (!multiply_busy && !coef_wr_en) begin
            state <= TAIL_WAIT;
          end
        end

        TAIL_WAIT: begin
          if (!multiply_busy && !coef_wr_en) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign finish = state == TAIL_WAIT && !multiply_busy && !coef_wr_en && !stop;
  assign accumulator_clear = finish;

  always_ff @(posedge gclk) begin
    if (state == DRAIN) begin
      drain_count <= drain_count + 1'b1;
    end else begin
      drain_count <= '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == IDLE && start) begin
      accumulator_pair <= start_pair;
    end
  end

  // Reciprocal of the segment length, once after each restart
  always_ff @(posedge gclk) begin
    if (rst || stop) begin
      inverse_valid <= 1'b0;
    end else if (state == INVERSE && divide_done) begin
      inverse_valid <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (state == INVERSE && divide_done) begin
      inverse <= quotient[INVERSE_BITS-1:0];
    end
  end

  // Segment fetch, one read ahead of the divider
  assign accumulator_rd_en = state == RUN && !fetch_seg[7] && !fetch_d1 && !fetch_d2 && !sum_full
                  && !operand_full;
  assign accumulator_rd_addr = fetch_seg[6:0];

  always_ff @(posedge gclk) begin
    if (rst || stop || state != RUN) begin
      fetch_d1 <= 1'b0;
      fetch_d2 <= 1'b0;
      sum_full <= 1'b0;
      operand_full <= 1'b0;
    end else begin
      fetch_d1 <= accumulator_rd_en;
      fetch_d2 <= fetch_d1;
      sum_full <= fetch_d2;
      operand_full <= sum_full || (operand_full && !divide_start);
    end
  end

  always_ff @(posedge gclk) begin
    if (state != RUN) begin
      fetch_seg <= '0;
    end else if (accumulator_rd_en) begin
      fetch_seg <= fetch_seg + 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    sum_count <= 17'(accumulator_rd_data[0][63:48]) + 17'(accumulator_rd_data[1][63:48]);
    sum_total <= 49'($signed(accumulator_rd_data[0][47:0])) + 49'($signed(accumulator_rd_data[1][47:0]));
  end

  always_ff @(posedge gclk) begin
    if (sum_full) begin
      operand_negative <= sum_total[48];
      operand_zero <= sum_count == '0;
      operand_count <= sum_count;
      operand_magnitude <= sum_total[48] ? 48'(-sum_total) : sum_total[47:0];
    end
  end

  // Division for the reciprocal or a mean
  assign divide_start = (state == DRAIN && drain_count == 4'(DRAIN_CYCLES - 1) && !inverse_valid)
                     || (state == RUN && operand_full && !divide_busy && !stop);

  always_comb begin
    if (state == RUN) begin
      divide_dividend = operand_magnitude;
      divide_divisor = 25'(operand_count);
    end else begin
      divide_dividend = INVERSE_DIVIDEND;
      divide_divisor = seg_len;
    end
  end

  ssca_divider #(
    .DIVIDEND_WIDTH (48),
    .DIVISOR_WIDTH  (25),
    .QUOTIENT_WIDTH (32)
  ) u_divider (
    .clk      (gclk),
    .rst      (rst || stop),
    .start    (divide_start),
    .dividend (divide_dividend),
    .divisor  (divide_divisor),
    .busy     (divide_busy),
    .done     (divide_done),
    .quotient (quotient)
  );

  always_ff @(posedge gclk) begin
    if (state != RUN) begin
      divide_seg <= '0;
    end else if (divide_start) begin
      divide_seg <= divide_seg + 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (divide_start) begin
      divide_negative <= operand_negative;
      divide_zero <= operand_zero;
      dividing_seg <= divide_seg;
    end
  end

  // Mean, truncated toward zero
  always_ff @(posedge gclk) begin
    if (rst || stop || state != RUN) begin
      mean_full <= 1'b0;
    end else begin
      mean_full <= divide_done;
    end
  end

  always_ff @(posedge gclk) begin
    if (divide_done) begin
      mean_seg <= dividing_seg;
      if (divide_zero) begin
        mean <= '0;
      end else if (divide_negative) begin
        mean <= -quotient;
      end else begin
        mean <= quotient;
      end
    end
  end

  // Node at the start of each segment
  assign node_partner = state == TAIL_NODE ? first_mean : mean;
  assign node_sum = 33'($signed(previous_mean)) + 33'($signed(node_partner));

  always_ff @(posedge gclk) begin
    if (rst || stop || state != RUN) begin
      node_full <= 1'b0;
    end else begin
      node_full <= mean_full && mean_seg != '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (mean_full) begin
      previous_mean <= mean;
      node_seg <= mean_seg;
      if (mean_seg == '0) begin
        first_mean <= mean;
      end
    end

    if ((mean_full && mean_seg != '0) || state == TAIL_NODE) begin
      node <= 32'(node_sum >>> 1);
    end

    if (node_full) begin
      previous_node <= node;
      if (node_seg == 7'd1) begin
        first_node <= node;
      end
    end
  end

  // Slope of the segment before each new node, then segments 127 and 0
  always_comb begin
    multiply_start = 1'b0;
    multiply_difference = 33'($signed(node)) - 33'($signed(previous_node));
    multiply_start_seg = node_seg - 1'b1;
    multiply_start_node = previous_node;
    case (state)
      RUN: begin
        multiply_start = node_full && node_seg != 7'd1;
      end

      TAIL_LAST: begin
        multiply_start = !multiply_busy && !coef_wr_en;
        multiply_start_seg = 7'd127;
      end

      TAIL_FIRST: begin
        multiply_start = !multiply_busy && !coef_wr_en;
        multiply_difference = 33'($signed(first_node)) - 33'($signed(node));
        multiply_start_seg = 7'd0;
        multiply_start_node = node;
      end

      default: begin
      end
    endcase
  end

  // Shift-and-add over the reciprocal bits. Each step halves the partial
  // product and drops the fraction, which equals the floor of the final
  // product over 2^28.
  assign product_next = 36'($signed(product)) + (multiplier[0] ? 36'($signed(difference)) : '0);
  assign product_half = 35'(product_next >>> 1);

  always_ff @(posedge gclk) begin
    if (rst || stop) begin
      multiply_busy <= 1'b0;
      coef_wr_en <= 1'b0;
    end else begin
      coef_wr_en <= multiply_busy && multiply_step == 5'(INVERSE_BITS - 1);
      if (multiply_start) begin
        multiply_busy <= 1'b1;
      end else if (multiply_step == 5'(INVERSE_BITS - 1)) begin
        multiply_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (multiply_start) begin
      multiply_step <= '0;
      difference <= multiply_difference;
      multiplier <= inverse;
      product <= '0;
      multiply_seg <= multiply_start_seg;
      multiply_node <= multiply_start_node;
    end else if (multiply_busy) begin
      multiply_step <= multiply_step + 1'b1;
      multiplier <= multiplier >> 1;
      product <= product_half;
    end
  end

  // Saturated slope with its node
  always_ff @(posedge gclk) begin
    if (multiply_busy && multiply_step == 5'(INVERSE_BITS - 1)) begin
      coef_wr_addr <= multiply_seg;
      coef_wr_data[31:0] <= multiply_node;
      if (product_half[34:31] != {4{product_half[31]}}) begin
        coef_wr_data[63:32] <= {product_half[34], {31{!product_half[34]}}};
      end else begin
        coef_wr_data[63:32] <= product_half[31:0];
      end
    end
  end

  assert property (@(posedge gclk) disable iff (rst) !(multiply_start && multiply_busy))
    else $error("ssca_estimator: slope multiply started while busy");

endmodule

`default_nettype wire
