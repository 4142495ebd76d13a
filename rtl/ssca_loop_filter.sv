// Loop filter and NCO update
//
// The raw TIE of a batch is summed in F0 and multiplied by the three gains
// in F1 and F2, each gain split into two bytes. F3 adds the finished terms to
// the state of the previous batch in one cycle and hands the new state to
// the history. A restart loads the restart state here and in the history.
`default_nettype none

module ssca_loop_filter
  import ssca_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           in_valid,
  input  logic [2:0]                     in_count,
  input  logic [SLOTS-1:0][TIE_BITS-1:0] in_raw,
  input  logic [TIME_BITS-1:0]           in_advance,
  input  logic [2:0]                     in_index,

  input  logic [15:0]                    cfg_kp,
  input  logic [15:0]                    cfg_ki,
  input  logic [15:0]                    cfg_kr,

  input  logic                           load_state,
  input  logic [31:0]                    load_freq,

  output logic                           upd_valid,
  output logic [2:0]                     upd_index,
  output logic [31:0]                    upd_phase_low,
  output logic [31:0]                    upd_freq_high
);

  localparam int ERROR_BITS = 35;
  localparam int PARTIAL_BITS = ERROR_BITS + 9;
  localparam int PRODUCT_BITS = ERROR_BITS + 16;

  // F1
  logic                           f1_valid;
  logic signed [ERROR_BITS-1:0]   f1_error;
  logic [15:0]                    f1_kp;
  logic [15:0]                    f1_ki;
  logic [15:0]                    f1_kr;
  logic [TIME_BITS-1:0]           f1_advance;
  logic [2:0]                     f1_index;

  // F2
  logic                           f2_valid;
  logic signed [PARTIAL_BITS-1:0] f2_kp_low;
  logic signed [PARTIAL_BITS-1:0] f2_kp_high;
  logic signed [PARTIAL_BITS-1:0] f2_ki_low;
  logic signed [PARTIAL_BITS-1:0] f2_ki_high;
  logic signed [PARTIAL_BITS-1:0] f2_kr_low;
  logic signed [PARTIAL_BITS-1:0] f2_kr_high;
  logic [TIME_BITS-1:0]           f2_advance;
  logic [2:0]                     f2_index;

  // F3
  logic                           f3_valid;
  logic signed [34:0]             f3_kp_term;
  logic signed [26:0]             f3_ki_term;
  logic signed [18:0]             f3_kr_term;
  logic [TIME_BITS-1:0]           f3_advance;
  logic [2:0]                     f3_index;

  // State of the previous batch
  logic [TIME_BITS-1:0]           phase;
  logic [39:0]                    freq;
  logic [31:0]                    ramp;

  logic [TIME_BITS-1:0]           upd_phase;
  logic [39:0]                    upd_freq;
  logic [31:0]                    upd_ramp;
  logic signed [ERROR_BITS-1:0]   error_sum;
  logic signed [PRODUCT_BITS-1:0] kp_product;
  logic signed [PRODUCT_BITS-1:0] ki_product;
  logic signed [PRODUCT_BITS-1:0] kr_product;

  // Error sum
  always_comb begin
    error_sum = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (3'(i) < in_count) begin
        error_sum = error_sum + ERROR_BITS'($signed(in_raw[i]));
      end
    end
  end

  // Gain products
  assign kp_product = PRODUCT_BITS'(f2_kp_low) + (PRODUCT_BITS'(f2_kp_high) <<< 8);
  assign ki_product = PRODUCT_BITS'(f2_ki_low) + (PRODUCT_BITS'(f2_ki_high) <<< 8);
  assign kr_product = PRODUCT_BITS'(f2_kr_low) + (PRODUCT_BITS'(f2_kr_high) <<< 8);

  // NCO update
  assign upd_valid = f3_valid;
  assign upd_index = f3_index;
  assign upd_phase = phase + f3_advance - TIME_BITS'(f3_kp_term);
  assign upd_freq = freq + 40'($signed(ramp)) - 40'(f3_ki_term);
  assign upd_ramp = ramp - 32'(f3_kr_term);
  assign upd_phase_low = upd_phase[31:0];
  assign upd_freq_high = upd_freq[39:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
      f3_valid <= 1'b0;
    end else begin
      f1_valid <= in_valid;
      f2_valid <= f1_valid;
      f3_valid <= f2_valid;
    end
  end

  always_ff @(posedge clk) begin
    f1_error <= error_sum;
    f1_kp <= cfg_kp;
    f1_ki <= cfg_ki;
    f1_kr <= cfg_kr;
    f1_advance <= in_advance;
    f1_index <= in_index;

    f2_kp_low <= f1_error * $signed({1'b0, f1_kp[7:0]});
    f2_kp_high <= f1_error * $signed({1'b0, f1_kp[15:8]});
    f2_ki_low <= f1_error * $signed({1'b0, f1_ki[7:0]});
    f2_ki_high <= f1_error * $signed({1'b0, f1_ki[15:8]});
    f2_kr_low <= f1_error * $signed({1'b0, f1_kr[7:0]});
    f2_kr_high <= f1_error * $signed({1'b0, f1_kr[15:8]});
    f2_advance <= f1_advance;
    f2_index <= f1_index;

    f3_kp_term <= 35'(kp_product >>> 16);
    f3_ki_term <= 27'(ki_product >>> 24);
    f3_kr_term <= 19'(kr_product >>> 32);
    f3_advance <= f2_advance;
    f3_index <= f2_index;

    if (load_state) begin
      phase <= '0;
      freq <= {load_freq, 8'd0};
      ramp <= '0;
    end else if (f3_valid) begin
      phase <= upd_phase;
      freq <= upd_freq;
      ramp <= upd_ramp;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(load_state && f3_valid));

endmodule

`default_nettype wire
