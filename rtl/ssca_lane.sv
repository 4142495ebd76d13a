// One lane from its pins to the core-side head record
module ssca_lane (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        test_mode,
  input  logic        rx_valid,
  input  logic        rx_polarity,
  input  logic [21:0] rx_stamp,

  input  logic        core_clk,
  input  logic        core_rst,
  output logic        rd_valid,
  output logic [23:0] rd_record,
  input  logic        rd_pop,
  output logic        lane_in_reset
);

  logic        rx_rst;
  logic        record_valid;
  logic [23:0] record;

  ssca_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_pin (rx_rst_n),
    .test_mode (test_mode),
    .rst       (rx_rst)
  );

  ssca_lane_capture u_capture (
    .rx_clk       (rx_clk),
    .rst          (rx_rst),
    .rx_valid     (rx_valid),
    .rx_polarity  (rx_polarity),
    .rx_stamp     (rx_stamp),
    .record_valid (record_valid),
    .record       (record)
  );

  ssca_lane_fifo u_fifo (
    .wr_clk          (rx_clk),
    .wr_rst          (rx_rst),
    .wr_record_valid (record_valid),
    .wr_record       (record),
    .rd_clk          (core_clk),
    .rd_rst          (core_rst),
    .rd_pop          (rd_pop),
    .rd_valid        (rd_valid),
    .rd_record       (rd_record),
    .rd_in_reset     (lane_in_reset)
  );

endmodule
