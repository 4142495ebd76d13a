// SSC segment tracker of the repack
//
// We keep the start times of the current segment and the next three, so that
// a batch in the current or the next segment is placed without a stall, and
// so that the edge queue can compare its edges a cycle ahead against the
// boundaries both before and after a move. An edge further ahead starts a
// radix-8 division of its distance from the current segment start by L,
// which moves the tracker there in 3 to 6 cycles, fewer for a shorter jump. A restart reloads the tracker
// from the restart batch's first edge and cuts a division short.
`default_nettype none

module ssca_segment_tracker
  import ssca_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic [24:0]          cfg_seg_len,
  input  logic [2:0]           cfg_span_exp,

  input  logic                 fire,
  input  logic                 restart_load,
  input  logic [TIME_BITS-1:0] restart_time,
  input  logic                 advance,
  input  logic                 jump,
  input  logic [TIME_BITS-1:0] jump_time,

  output logic [23:0]          seg_start_low,
  output logic [TIME_BITS-1:0] next_start,
  output logic [TIME_BITS-1:0] next_next_start,
  output logic [TIME_BITS-1:0] next_after,
  output logic [6:0]           segment,
  output logic                 span_pending,
  output logic                 next_span_start,
  output logic                 busy,
  output logic                 refreshing,
  output logic [11:0]          room,
  output logic [24:0]          seg_len
);

  // Segment count since the restart, modulo 2^14, enough to see a span
  // change of up to 2^12 segments at k = 6.
  localparam int COUNT_BITS = 14;
  localparam int REMAINDER_BITS = 26;
  localparam int PARTIAL_BITS = 28;

  logic [COUNT_BITS-1:0]     seg_count;
  logic [COUNT_BITS-1:0]     span_mask;
  logic [COUNT_BITS-1:0]     count_plus_one;
  logic [2:0]                span_exp;

  // In REFRESH the edge queue compares its edges against the moved
  // boundaries. A batch may still start that cycle, because the queue also
  // tells which edges lie within room ticks of the target, the rest of its
  // segment, which is all a batch from the target needs.
  typedef enum logic [1:0] {IDLE, DIVIDE, MOVE, REFRESH} phase_t;
  phase_t                    phase;
  logic [1:0]                digit_count;
  logic [TIME_BITS-1:0]      target_time;
  logic [24:0]               remainder;
  logic [11:0]               dividend_low;
  logic [11:0]               quotient;
  logic [PARTIAL_BITS-1:0]   multiple_3;
  logic [PARTIAL_BITS-1:0]   multiple_5;
  logic [PARTIAL_BITS-1:0]   multiple_7;

  logic [REMAINDER_BITS-1:0] seg_start;
  logic [REMAINDER_BITS-1:0] distance;
  logic [REMAINDER_BITS-1:0] seg_len_3;
  logic [REMAINDER_BITS-1:0] cfg_len_3;
  logic [PARTIAL_BITS-1:0]   partial;
  logic [7:1][PARTIAL_BITS:0] trial;
  logic [7:1]                fits;
  logic [7:1]                last_fit;
  logic [2:0]                digit;
  logic [24:0]               digit_remainder;
  logic [COUNT_BITS-1:0]     jumped_count;
  logic [2:0]                short_digits;
  logic [24:0]               room_left;
  logic [1:0]                digits_less_one;

  assign span_mask = COUNT_BITS'((14'd128 << span_exp) - 14'd1);
  assign count_plus_one = seg_count + 1'b1;
  assign next_span_start = (count_plus_one & span_mask) == '0;
  assign segment = seg_count[6:0];
  assign busy = phase == DIVIDE || phase == MOVE;
  assign refreshing = phase == REFRESH;

  assign seg_start_low = seg_start[23:0];
  assign distance = jump_time[REMAINDER_BITS-1:0] - seg_start;
  assign seg_len_3 = REMAINDER_BITS'(seg_len) + REMAINDER_BITS'({seg_len, 1'b0});
  assign cfg_len_3 = REMAINDER_BITS'(cfg_seg_len) + REMAINDER_BITS'({cfg_seg_len, 1'b0});
  assign jumped_count = seg_count + COUNT_BITS'(quotient);

  // Digits the quotient needs
  // Checking the distance against L times 8, 64 and 512 in the jump cycle
  // lets a short jump skip its leading zero digits.
  always_comb begin
    short_digits[0] = 34'(distance) < (34'(seg_len) << 3);
    short_digits[1] = 34'(distance) < (34'(seg_len) << 6);
    short_digits[2] = 34'(distance) < (34'(seg_len) << 9);
    if (short_digits[0]) begin
      digits_less_one = 2'd0;
    end else if (short_digits[1]) begin
      digits_less_one = 2'd1;
    end else if (short_digits[2]) begin
      digits_less_one = 2'd2;
    end else begin
      digits_less_one = 2'd3;
    end
  end

  // Radix-8 digit
  // The trial differences fall as the multiple grows, so the last one that
  // stays positive gives the digit and the new remainder.
  assign partial = {remainder, dividend_low[11:9]};

  always_comb begin
    trial[1] = {1'b0, partial} - (PARTIAL_BITS + 1)'(seg_len);
    trial[2] = {1'b0, partial} - (PARTIAL_BITS + 1)'({seg_len, 1'b0});
    trial[3] = {1'b0, partial} - {1'b0, multiple_3};
    trial[4] = {1'b0, partial} - (PARTIAL_BITS + 1)'({seg_len, 2'b00});
    trial[5] = {1'b0, partial} - {1'b0, multiple_5};
    trial[6] = {1'b0, partial} - {multiple_3, 1'b0};
    trial[7] = {1'b0, partial} - {1'b0, multiple_7};
    for (int k = 1; k <= 7; k++) begin
      fits[k] = !trial[k][PARTIAL_BITS];
    end
    last_fit = fits & ~{1'b0, fits[7:2]};
    digit[2] = |last_fit[7:4];
    digit[1] = last_fit[2] || last_fit[3] || last_fit[6] || last_fit[7];
    digit[0] = last_fit[1] || last_fit[3] || last_fit[5] || last_fit[7];
    digit_remainder = fits[1] ? 25'd0 : partial[24:0];
    for (int k = 1; k <= 7; k++) begin
      digit_remainder = digit_remainder | ({25{last_fit[k]}} & trial[k][24:0]);
    end
  end

  // Room after the jump
  // L less the new remainder is (digit + 1) x L less the partial dividend, so
  // each candidate is one subtract beside the trials and the digit only
  // selects. It is registered in the division's last cycle, so that the
  // queue's in_room compares in the MOVE cycle start from a flop.
  always_comb begin
    room_left = 25'(seg_len) - partial[24:0];
    if (last_fit[1])
      room_left = 25'({seg_len, 1'b0}) - partial[24:0];
    if (last_fit[2])
      room_left = 25'(multiple_3) - partial[24:0];
    if (last_fit[3])
      room_left = 25'({seg_len, 2'b00}) - partial[24:0];
    if (last_fit[4])
      room_left = 25'(multiple_5) - partial[24:0];
    if (last_fit[5])
      room_left = 25'({multiple_3, 1'b0}) - partial[24:0];
    if (last_fit[6])
      room_left = 25'(multiple_7) - partial[24:0];
    if (last_fit[7])
      room_left = 25'({seg_len, 3'b000}) - partial[24:0];
  end

  always_ff @(posedge clk) begin
    if (phase == DIVIDE) begin
      room <= (room_left >= 25'd2048) ? 12'd2048 : room_left[11:0];
    end
  end

  // Multiples of L for the digits, registered because L changes only at a
  // restart, and a division never starts within two cycles of one
  always_ff @(posedge clk) begin
    multiple_3 <= PARTIAL_BITS'(seg_len_3);
    multiple_5 <= PARTIAL_BITS'(seg_len) + PARTIAL_BITS'({seg_len, 2'b00});
    multiple_7 <= PARTIAL_BITS'({seg_len, 3'b000}) - PARTIAL_BITS'(seg_len);
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      digit_count <= '0;
      span_pending <= 1'b0;
      seg_count <= '0;
      seg_len <= 25'd8192;
      span_exp <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (jump) begin
            phase <= DIVIDE;
          end
          digit_count <= digits_less_one;
        end
        DIVIDE: begin
          digit_count <= digit_count - 1'b1;
          if (digit_count == '0) begin
            phase <= MOVE;
          end
        end
        MOVE: begin
          phase <= REFRESH;
          seg_count <= jumped_count;
          span_pending <= span_pending || |((jumped_count ^ seg_count) & ~span_mask);
        end
        default: begin
          phase <= IDLE;
        end
      endcase

      if (restart_load) begin
        phase <= IDLE;
        seg_len <= cfg_seg_len;
        span_exp <= cfg_span_exp;
        seg_count <= '0;
        span_pending <= 1'b0;
      end else begin
        if (advance) begin
          seg_count <= count_plus_one;
        end
        if (fire) begin
          span_pending <= 1'b0;
        end else if (advance) begin
          span_pending <= span_pending || next_span_start;
        end
      end
    end
  end

  // Division
  // The distance loads in every idle cycle, so that only the phase waits for
  // the jump decision. With d digits the quotient is below 8^d, so the
  // distance's bits above the lowest 3d start as a remainder below L.
  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      target_time <= jump_time;
      case (digits_less_one)
        2'd0: begin
          remainder <= 25'(distance[REMAINDER_BITS-1:3]);
          dividend_low <= {distance[2:0], 9'd0};
        end
        2'd1: begin
          remainder <= 25'(distance[REMAINDER_BITS-1:6]);
          dividend_low <= {distance[5:0], 6'd0};
        end
        2'd2: begin
          remainder <= 25'(distance[REMAINDER_BITS-1:9]);
          dividend_low <= {distance[8:0], 3'd0};
        end
        default: begin
          remainder <= 25'(distance[REMAINDER_BITS-1:12]);
          dividend_low <= distance[11:0];
        end
      endcase
      quotient <= '0;
    end
    if (phase == DIVIDE) begin
      remainder <= digit_remainder;
      dividend_low <= {dividend_low[8:0], 3'b000};
      quotient <= {quotient[8:0], digit};
    end
  end

  // Segment times
  always_ff @(posedge clk) begin
    if (restart_load) begin
      seg_start <= restart_time[REMAINDER_BITS-1:0];
      next_start <= restart_time + TIME_BITS'(cfg_seg_len);
      next_next_start <= restart_time + TIME_BITS'({cfg_seg_len, 1'b0});
      next_after <= restart_time + TIME_BITS'(cfg_len_3);
    end else if (phase == MOVE) begin
      seg_start <= target_time[REMAINDER_BITS-1:0] - REMAINDER_BITS'(remainder);
      next_start <= target_time + TIME_BITS'(seg_len) - TIME_BITS'(remainder);
      next_next_start <= target_time + TIME_BITS'({seg_len, 1'b0}) - TIME_BITS'(remainder);
      next_after <= target_time + TIME_BITS'(seg_len_3) - TIME_BITS'(remainder);
    end else if (advance) begin
      seg_start <= next_start[REMAINDER_BITS-1:0];
      next_start <= next_next_start;
      next_next_start <= next_after;
      next_after <= next_after + TIME_BITS'(seg_len);
    end
  end

  assert property (@(posedge clk) disable iff (rst) !((busy || refreshing) && advance));
  assert property (@(posedge clk) disable iff (rst) !(busy && fire && !restart_load));
  assert property (@(posedge clk) disable iff (rst) !(jump && (busy || advance || restart_load)));
  assert property (@(posedge clk) disable iff (rst) !(restart_load && advance));
  assert property (@(posedge clk) disable iff (rst) phase != MOVE || remainder < seg_len);
  assert property (@(posedge clk) disable iff (rst)
    phase != DIVIDE || (multiple_3 == PARTIAL_BITS'(seg_len) * 3 && multiple_7 == PARTIAL_BITS'(seg_len) * 7));

endmodule

`default_nettype wire
