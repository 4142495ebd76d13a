// Lane pin registers on the forwarded clock
module ssca_lane_capture (
  input  logic        rx_clk,
  input  logic        rst,
  input  logic        rx_valid,
  input  logic        rx_polarity,
  input  logic [21:0] rx_stamp,
  output logic        record_valid,
  output logic [23:0] record
);

  logic        valid_pin;
  logic        polarity_pin;
  logic [21:0] stamp_pin;

  // Pin flops
  always_ff @(posedge rx_clk) begin
    valid_pin    <= rx_valid;
    polarity_pin <= rx_polarity;
    stamp_pin    <= rx_stamp;
  end

  // Record taken out of reset
  always_ff @(posedge rx_clk) begin
    if (rst)
      record_valid <= 1'b0;
    else
      record_valid <= 1'b1;
  end

  assign record = {valid_pin, polarity_pin, stamp_pin};

endmodule
