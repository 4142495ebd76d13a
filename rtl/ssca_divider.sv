// Serial restoring divider, one quotient bit a cycle
`default_nettype none

module ssca_divider #(
  parameter int DIVIDEND_WIDTH = 48,
  parameter int DIVISOR_WIDTH = 25,
  parameter int QUOTIENT_WIDTH = 32
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      busy,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int HIGH_WIDTH = DIVIDEND_WIDTH - QUOTIENT_WIDTH;
  localparam int STEP_BITS = $clog2(QUOTIENT_WIDTH);

  logic [DIVISOR_WIDTH-1:0]  held_divisor;
  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [QUOTIENT_WIDTH-1:0] shift;
  logic [STEP_BITS-1:0]      step;
  logic [DIVISOR_WIDTH+1:0]  trial;

  assign trial = {1'b0, remainder, shift[QUOTIENT_WIDTH-1]} - {2'b00, held_divisor};
  assign quotient = shift;

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy && step == STEP_BITS'(QUOTIENT_WIDTH - 1);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != STEP_BITS'(QUOTIENT_WIDTH - 1);
        step <= step + 1'b1;
      end
    end
  end

  // The upper dividend bits start as the remainder, so the caller must keep
  // them below the divisor for the quotient to fit QUOTIENT_WIDTH bits.
  always_ff @(posedge clk) begin
    if (start) begin
      held_divisor <= divisor;
      remainder <= DIVISOR_WIDTH'(dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]);
      shift <= dividend[QUOTIENT_WIDTH-1:0];
    end else if (busy) begin
      if (trial[DIVISOR_WIDTH+1]) begin
        remainder <= {remainder[DIVISOR_WIDTH-2:0], shift[QUOTIENT_WIDTH-1]};
      end else begin
        remainder <= trial[DIVISOR_WIDTH-1:0];
      end
      shift <= {shift[QUOTIENT_WIDTH-2:0], ~trial[DIVISOR_WIDTH+1]};
    end
  end

  if (HIGH_WIDTH > DIVISOR_WIDTH) begin : g_width_check
    $error("ssca_divider: upper dividend bits wider than the divisor");
  end

endmodule

`default_nettype wire
