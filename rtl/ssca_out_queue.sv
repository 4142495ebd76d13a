// The output queue holds up to 64 TIE values and sends them four a beat on
// the valid/ready stream. Value k of the queue sits in bank k mod 4, so that
// any four consecutive values are read from four different banks. A beat
// leaves as soon as four values are queued, or with filler codes after the
// last value once no value has entered for 16 cycles.
`default_nettype none

module ssca_out_queue #(
  parameter int SLOTS = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   tv_valid,
  input  logic [2:0]             tv_count,
  input  logic [SLOTS-1:0][31:0] tv_tie,

  output logic                   tie_valid,
  output logic [127:0]           tie_data,
  input  logic                   tie_ready,

  output logic [2:0]             oq_credit,
  output logic [2:0]             tie_count_inc
);

  import ssca_pkg::OUT_QUEUE_DEPTH;
  import ssca_pkg::FILLER;

  localparam int BANKS = 4;
  localparam int ROWS = OUT_QUEUE_DEPTH / BANKS;
  localparam int LAPS = (SLOTS + BANKS - 1) / BANKS;
  localparam int FLUSH_IDLE_CYCLES = 16;

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] queued;
  logic [4:0] idle_cycles;
  logic [2:0] beat_count;

  // Banks
  logic [2:0]             written;
  logic [7:0][31:0]       slot_values;
  logic                   flush_due;
  logic                   beat_ready;
  logic                   load;
  logic [2:0]             next_count;
  logic [BANKS-1:0][31:0] bank_heads;
  logic [127:0]           next_data;

  assign written = tv_valid ? tv_count : 3'd0;
  assign slot_values = 256'(tv_tie);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [ROWS-1:0][31:0] values;
    logic [1:0]            write_offset;
    logic [1:0]            read_offset;
    logic [3:0]            read_row;

    assign write_offset = 2'(bank) - write_pointer[1:0];

    always_ff @(posedge clk) begin
      for (int lap = 0; lap < LAPS; lap++) begin
        logic [2:0] slot;
        logic [3:0] row;

        slot = 3'(write_offset) + 3'(BANKS * lap);
        row = 4'((write_pointer + 6'(slot)) >> 2);
        if (tv_valid && slot < tv_count) begin
          values[row] <= slot_values[slot];
        end
      end
    end

    assign read_offset = 2'(bank) - read_pointer[1:0];
    assign read_row = 4'((read_pointer + 6'(read_offset)) >> 2);
    assign bank_heads[bank] = values[read_row];
  end

  // Next beat
  assign flush_due = idle_cycles == 5'(FLUSH_IDLE_CYCLES);
  assign beat_ready = queued >= 7'd4 || (queued != 7'd0 && flush_due);
  assign load = beat_ready && (!tie_valid || tie_ready);
  assign next_count = queued >= 7'd4 ? 3'd4 : queued[2:0];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] bank;

    assign bank = read_pointer[1:0] + 2'(lane);
    assign next_data[32*lane +: 32] = 3'(lane) < next_count ? bank_heads[bank] : FILLER;
  end

  // Pointers and stream
  logic [2:0] taken;

  assign taken = load ? next_count : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      queued <= 7'd0;
      idle_cycles <= 5'd0;
      tie_valid <= 1'b0;
      beat_count <= 3'd0;
      tie_count_inc <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 6'(written);
      read_pointer <= read_pointer + 6'(taken);
      queued <= queued + 7'(written) - 7'(taken);
      tie_count_inc <= written;

      if (written != 3'd0) begin
        idle_cycles <= 5'd0;
      end else if (!flush_due) begin
        idle_cycles <= idle_cycles + 5'd1;
      end

      if (load) begin
        tie_valid <= 1'b1;
        beat_count <= next_count;
      end else if (tie_ready) begin
        tie_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      tie_data <= next_data;
    end
  end

  assign oq_credit = tie_valid && tie_ready ? beat_count : 3'd0;

  // The edge queue's credit keeps the queue from overflowing
  assert property (@(posedge clk) disable iff (rst) 32'(queued) + 32'(written) <= OUT_QUEUE_DEPTH);

endmodule

`default_nettype wire
