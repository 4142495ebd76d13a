// Edge queue between the merge and the repack
//
// The merge writes accepted edges into a 32-entry circular store. The first
// few edges wait in a head buffer of 2 x SLOTS registers, which the repack
// reads directly, so no read multiplexer sits between its decision and its pop.
// The head buffer takes up to SLOTS edges a cycle from the store, sized by its
// registered fill alone, so the refill does not wait for the pop.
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
  output logic                               head_more,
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
  localparam int HEAD = 2 * SLOTS;
  localparam int CANDIDATES = HEAD + SLOTS;

  typedef struct packed {
    logic [TIME_BITS-1:0] time_;
    logic [1:0]           lane;
    logic                 pol;
    logic [1:0]           step;
    logic                 mark;
  } entry_t;

  entry_t                  store [DEPTH];
  entry_t                  head [HEAD];
  entry_t                  refill [SLOTS];
  entry_t                  candidate [CANDIDATES];

  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [5:0]              fill;
  logic [5:0]              fill_next;
  logic [5:0]              take;
  logic [3:0]              head_count;
  logic [2:0]              push_count;

  logic [WINDOW_BITS-1:0]  last_window;
  logic [WINDOW_BITS-1:0]  window_gap;
  logic [1:0]              window_step;
  logic                    mark_pending;

  assign push_count = mw_push ? mw_count : 3'd0;
  assign fill_next = fill + 6'(push_count) - take;

  // Windows since the last push, saturated at 3
  assign window_gap = mw_window - last_window;
  assign window_step = (|window_gap[WINDOW_BITS-1:2]) ? 2'd3 : window_gap[1:0];

  // Store
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [POINTER_BITS-1:0] position;
      position = POINTER_BITS'(e) - write_ptr;
      if (mw_push && position < POINTER_BITS'(mw_count)) begin
        store[e].time_ <= mw_time[position[1:0]];
        store[e].lane <= mw_lane[position[1:0]];
        store[e].pol <= mw_pol[position[1:0]];
        store[e].step <= (position == '0) ? window_step : 2'd0;
        store[e].mark <= (position == '0) && (mark_pending || mw_first_join);
      end
    end
  end

  // Refill size from registered fills only
  always_comb begin
    take = fill;
    if (take > 6'(HEAD) - 6'(head_count)) begin
      take = 6'(HEAD) - 6'(head_count);
    end
    if (take > 6'(SLOTS)) begin
      take = 6'(SLOTS);
    end
  end

  // Head buffer candidates
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      refill[k] = store[read_ptr + POINTER_BITS'(k)];
    end
    for (int m = 0; m < CANDIDATES; m++) begin
      candidate[m] = (m < HEAD) ? head[m % HEAD] : refill[0];
      for (int k = 0; k < SLOTS; k++) begin
        if (m >= k && 4'(m - k) == head_count) begin
          candidate[m] = refill[k];
        end
      end
      if (m < HEAD && 4'(m) < head_count) begin
        candidate[m] = head[m % HEAD];
      end
    end
  end

  // Pointers, fills and room
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
      head_count <= '0;
      eq_room <= 6'(DEPTH);
    end else begin
      write_ptr <= write_ptr + POINTER_BITS'(push_count);
      read_ptr <= read_ptr + POINTER_BITS'(take);
      fill <= fill_next;
      head_count <= head_count + 4'(take) - 4'(pop);
      eq_room <= 6'(DEPTH) - fill_next;
    end
  end

  // Head buffer shift
  always_ff @(posedge clk) begin
    for (int i = 0; i < HEAD; i++) begin
      head[i] <= candidate[i + int'(pop)];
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
      head_time[i] = head[i].time_;
      head_lane[i] = head[i].lane;
      head_pol[i] = head[i].pol;
      head_step[i] = head[i].step;
      head_mark[i] = head[i].mark;
    end
  end

  assign head_fill = 6'(head_count);
  assign head_more = fill != '0;

  assert property (@(posedge clk) disable iff (rst) !mw_push || 6'(mw_count) <= eq_room);
  assert property (@(posedge clk) disable iff (rst) 4'(pop) <= head_count);
  assert property (@(posedge clk) disable iff (rst) head_count <= 4'(HEAD));
  assert property (@(posedge clk) disable iff (rst) take <= fill);

endmodule

`default_nettype wire
