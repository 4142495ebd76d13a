// Edge queue between the merge and the repack
`default_nettype none

module ssca_edge_queue
  import ssca_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               mw_valid,
  input  logic [WINDOW_BITS-1:0]             mw_window,
  input  logic                               mw_push,
  input  logic [2:0]                         mw_count,
  input  logic [LANES-1:0][TIME_BITS-1:0]    mw_time,
  input  logic [LANES-1:0][1:0]              mw_lane,
  input  logic [LANES-1:0]                   mw_pol,
  input  logic                               mw_first_join,
  input  logic                               joined_any,
  output logic [5:0]                         eq_room,

  output logic [5:0]                         head_fill,
  output logic [SLOTS-1:0][TIME_BITS-1:0]    head_time,
  output logic [SLOTS-1:0][1:0]              head_lane,
  output logic [SLOTS-1:0]                   head_pol,
  output logic [SLOTS-1:0][1:0]              head_step,
  output logic [SLOTS-1:0]                   head_mark,
  output logic [1:0]                         since_push,
  output logic [WINDOW_BITS-1:0]             front_window,
  output logic                               joined,
  input  logic [2:0]                         pop
);

  localparam int DEPTH = EDGE_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [TIME_BITS-1:0]    entry_time [DEPTH];
  logic [1:0]              entry_lane [DEPTH];
  logic                    entry_pol  [DEPTH];
  logic [1:0]              entry_step [DEPTH];
  logic                    entry_mark [DEPTH];

  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [5:0]              fill;
  logic [5:0]              fill_next;
  logic [2:0]              push_count;

  logic [WINDOW_BITS-1:0]  last_window;
  logic [WINDOW_BITS-1:0]  window_gap;
  logic [1:0]              window_step;
  logic                    mark_pending;

  assign push_count = mw_push ? mw_count : 3'd0;
  assign fill_next = fill + 6'(push_count) - 6'(pop);

  // Windows since the last push, saturated at 3
  assign window_gap = mw_window - last_window;
  assign window_step = (|window_gap[WINDOW_BITS-1:2]) ? 2'd3 : window_gap[1:0];

  // Storage
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [POINTER_BITS-1:0] position;
      position = POINTER_BITS'(e) - write_ptr;
      if (mw_push && position < POINTER_BITS'(mw_count)) begin
        entry_time[e] <= mw_time[position[1:0]];
        entry_lane[e] <= mw_lane[position[1:0]];
        entry_pol[e] <= mw_pol[position[1:0]];
        entry_step[e] <= (position == '0) ? window_step : 2'd0;
        entry_mark[e] <= (position == '0) && (mark_pending || mw_first_join);
      end
    end
  end

  // Pointers and room
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
      eq_room <= 6'(DEPTH);
    end else begin
      write_ptr <= write_ptr + POINTER_BITS'(push_count);
      read_ptr <= read_ptr + POINTER_BITS'(pop);
      fill <= fill_next;
      eq_room <= 6'(DEPTH) - fill_next;
    end
  end

  // Window progress and restart marks
  always_ff @(posedge clk) begin
    if (rst) begin
      last_window <= '0;
      front_window <= '0;
      since_push <= '0;
      mark_pending <= 1'b1;
      joined <= 1'b0;
    end else begin
      joined <= joined_any;
      if (mw_valid) begin
        since_push <= mw_push ? 2'd0 : window_step;
        front_window <= mw_window;
      end
      if (mw_push) begin
        last_window <= mw_window;
      end
      if (mw_push && mw_count != 3'd0) begin
        mark_pending <= 1'b0;
      end else if (mw_first_join) begin
        mark_pending <= 1'b1;
      end
    end
  end

  // Head entries
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [POINTER_BITS-1:0] index;
      index = read_ptr + POINTER_BITS'(i);
      head_time[i] = entry_time[index];
      head_lane[i] = entry_lane[index];
      head_pol[i] = entry_pol[index];
      head_step[i] = entry_step[index];
      head_mark[i] = entry_mark[index];
    end
  end

  assign head_fill = fill;

  assert property (@(posedge clk) disable iff (rst) !mw_push || 6'(mw_count) <= eq_room);
  assert property (@(posedge clk) disable iff (rst) 6'(pop) <= fill);

endmodule

`default_nettype wire
