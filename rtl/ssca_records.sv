// The records capture 2,048 merged edges and the 1,024 TIE values that
// follow from the batch carrying the arm tag, so that entry k of both
// belongs to the same edge. The edge record takes batches at issue and the
// TIE record takes them when corrected. Both write paths run on a gated
// clock that only runs from the arm until the last write has left.
`default_nettype none

module ssca_records #(
  parameter int SLOTS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,

  input  logic                   arm,

  input  logic                   er_valid,
  input  logic [2:0]             er_count,
  input  logic [SLOTS-1:0][47:0] er_time,
  input  logic [SLOTS-1:0][1:0]  er_lane,
  input  logic [SLOTS-1:0]       er_pol,
  input  logic [6:0]             er_seg,
  input  logic                   er_arm,

  input  logic                   tv_valid,
  input  logic [2:0]             tv_count,
  input  logic [SLOTS-1:0][31:0] tv_tie,
  input  logic                   tv_arm,

  output logic [1:0]             state,
  output logic [11:0]            edge_count,
  output logic [10:0]            tie_count,

  input  logic                   rd_req,
  input  logic                   rd_tie,
  input  logic [11:0]            rd_addr,
  output logic                   rd_ack,
  output logic [31:0]            rd_data
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;
  localparam logic [1:0] STATE_CAPTURING = 2'd2;
  localparam logic [1:0] STATE_STOPPED = 2'd3;

  logic gclk;
  logic gate_enable;

  logic edge_armed;
  logic edge_capturing;
  logic edge_full;
  logic edge_busy;
  logic tie_armed;
  logic tie_capturing;
  logic tie_full;
  logic tie_busy;

  // Write clock
  assign gate_enable = edge_armed || edge_capturing || edge_busy
                    || tie_armed || tie_capturing || tie_busy;

  ssca_clock_gate write_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // Edge record
  logic [SLOTS-1:0][63:0] edge_words;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_edge_word
    assign edge_words[slot] = {6'b0, er_seg, er_lane[slot], er_pol[slot], er_time[slot]};
  end

  logic        edge_rd_valid;
  logic [63:0] edge_rd_word;

  ssca_records_store #(
    .SLOTS   (SLOTS),
    .BANKS   (8),
    .WIDTH   (64),
    .ENTRIES (2048)
  ) edge_record (
    .clk       (clk),
    .gclk      (gclk),
    .rst       (rst),
    .arm       (arm),
    .in_valid  (er_valid),
    .in_count  (er_count),
    .in_words  (edge_words),
    .in_arm    (er_arm),
    .count     (edge_count),
    .armed     (edge_armed),
    .capturing (edge_capturing),
    .full      (edge_full),
    .busy      (edge_busy),
    .rd_req    (rd_req && !rd_tie),
    .rd_entry  (rd_addr[11:1]),
    .rd_valid  (edge_rd_valid),
    .rd_word   (edge_rd_word)
  );

  // TIE record
  logic        tie_rd_valid;
  logic [31:0] tie_rd_word;

  ssca_records_store #(
    .SLOTS   (SLOTS),
    .BANKS   (4),
    .WIDTH   (32),
    .ENTRIES (1024)
  ) tie_record (
    .clk       (clk),
    .gclk      (gclk),
    .rst       (rst),
    .arm       (arm),
    .in_valid  (tv_valid),
    .in_count  (tv_count),
    .in_words  (tv_tie),
    .in_arm    (tv_arm),
    .count     (tie_count),
    .armed     (tie_armed),
    .capturing (tie_capturing),
    .full      (tie_full),
    .busy      (tie_busy),
    .rd_req    (rd_req && rd_tie),
    .rd_entry  (rd_addr[9:0]),
    .rd_valid  (tie_rd_valid),
    .rd_word   (tie_rd_word)
  );

  // State
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else if (edge_full && tie_full) begin
      state <= STATE_STOPPED;
    end else if (edge_armed && tie_armed) begin
      state <= STATE_ARMED;
    end else if (edge_armed || edge_capturing || edge_full || tie_armed || tie_capturing || tie_full) begin
      state <= STATE_CAPTURING;
    end else begin
      state <= STATE_IDLE;
    end
  end

  // Read data
  logic read_tie;
  logic read_upper;

  always_ff @(posedge clk) begin
    if (rd_req) begin
      read_tie <= rd_tie;
      read_upper <= rd_addr[0];
    end
  end

  assign rd_ack = edge_rd_valid || tie_rd_valid;
  assign rd_data = read_tie ? tie_rd_word
                 : read_upper ? edge_rd_word[63:32]
                 : edge_rd_word[31:0];

endmodule

`default_nettype wire
