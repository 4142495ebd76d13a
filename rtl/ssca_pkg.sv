// Shared sizes of the Chipinge-SSCA core
package ssca_pkg;

  localparam int LANES = 4;
  localparam int STAMP_BITS = 22;
  localparam int RECORD_BITS = 24;
  localparam int TIME_BITS = 48;
  localparam int WINDOW_BITS = 38;
  localparam int TIE_BITS = 32;

  localparam int LANE_FIFO_DEPTH = 8;
  localparam int EDGE_QUEUE_DEPTH = 32;
  localparam int OUT_QUEUE_DEPTH = 64;
  localparam int SEGMENTS = 128;

  localparam logic [31:0] FILLER = 32'h8000_0000;

endpackage
