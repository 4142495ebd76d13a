// Edge queue between the merge and the repack
//
// The merge writes accepted edges into a 32-entry circular store, and the
// oldest edges wait in a head ring of 2 x SLOTS registers that refills from
// the store by its registered fill alone. With every ring entry we register
// its time compared against each segment boundary and loop reference that
// can apply in the next cycle, so the repack's decision needs no wide
// arithmetic. The pop only turns the ring pointers, and the slots read the
// ring through them.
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

  input  logic [TIME_BITS-1:0]               next_start,
  input  logic [TIME_BITS-1:0]               next_next_start,
  input  logic [TIME_BITS-1:0]               next_after,
  input  logic [TIME_BITS-1:0]               tref_now,
  input  logic [TIME_BITS-1:0]               tref_after,
  input  logic [11:0]                        room,

  output logic [5:0]                         head_fill,
  output logic                               head_more,
  output logic [SLOTS-1:0][TIME_BITS-1:0]    head_time,
  output logic [SLOTS-1:0][1:0]              head_lane,
  output logic [SLOTS-1:0]                   head_pol,
  output logic [SLOTS-1:0][1:0]              head_step,
  output logic [SLOTS-1:0]                   head_mark,
  output logic [SLOTS-1:0]                   head_before_start,
  output logic [SLOTS-1:0]                   head_before_next,
  output logic [SLOTS-1:0]                   head_before_after,
  output logic [SLOTS-1:0]                   head_far_now,
  output logic [SLOTS-1:0]                   head_far_after,
  output logic [SLOTS-1:0]                   head_near,
  output logic [SLOTS-1:0]                   head_in_room,
  output logic [SLOTS-1:0]                   head_place_before,
  output logic [1:0]                         since_push,
  output logic [WINDOW_BITS-1:0]             front_window,
  output logic                               joined,
  input  logic [2:0]                         pop
);

  localparam int DEPTH = EDGE_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int HEAD = 2 * SLOTS;

  typedef struct packed {
    logic [TIME_BITS-1:0] time_;
    logic [1:0]           lane;
    logic                 pol;
    logic [1:0]           step;
    logic                 mark;
  } entry_t;

  // One entry against every boundary that can apply next cycle
  typedef struct packed {
    logic                 before_start;
    logic                 before_next;
    logic                 before_after;
    logic                 far_now;
    logic                 far_after;
    logic                 near;
    logic                 in_room;
    logic [SLOTS-1:0]     place_before;
  } flags_t;

  entry_t                  store [DEPTH];
  entry_t                  head [HEAD];
  entry_t                  refill [SLOTS];
  entry_t                  head_next [HEAD];
  entry_t                  slot_entry [SLOTS];

  flags_t                  flags_next [HEAD];
  flags_t                  flags [HEAD];
  flags_t                  slot_flags [SLOTS];
  logic [TIME_BITS-25:0]   tref_now_high;
  logic [TIME_BITS-25:0]   tref_after_high;
  logic [TIME_BITS-14:0]   head_high;

  // Ring positions, one-hot. Each slot reads the ring through a copy of its
  // own, and each refill edge reads the store through its own pointer, so
  // that no pointer flop drives every bit of the ring. The copies count for
  // themselves, which keeps synthesis from merging them.
  logic [HEAD-1:0]         first;
  logic [HEAD-1:0]         slot_at [SLOTS];
  logic [HEAD-1:0]         free_first;

  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr [SLOTS];
  logic [5:0]              fill;
  logic [5:0]              fill_next;
  logic [5:0]              take;
  logic [3:0]              head_count;
  logic [2:0]              push_count;

  logic [WINDOW_BITS-1:0]  last_window;
  logic [WINDOW_BITS-1:0]  window_gap;
  logic [1:0]              window_step;
  logic                    mark_pending;
  logic                    joined_before;

  function automatic logic [HEAD-1:0] turn(input logic [HEAD-1:0] ring, input logic [5:0] amount);
    turn = ring;
    for (int n = 1; n <= HEAD; n++) begin
      if (amount == 6'(n)) begin
        turn = HEAD'({ring, ring} >> (HEAD - n));
      end
    end
  endfunction

  function automatic logic earlier(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] difference;
    difference = a - b;
    earlier = difference[TIME_BITS-1];
  endfunction

  // Tests a - b >= 2^24 with a borrow from the low half and two equalities
  // of the high half, which is shallower than the full subtract.
  function automatic logic far(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b,
                               input logic [TIME_BITS-25:0] b_high_plus_one);
    if (a[23:0] < b[23:0]) begin
      far = a[TIME_BITS-1:24] != b_high_plus_one;
    end else begin
      far = a[TIME_BITS-1:24] != b[TIME_BITS-1:24];
    end
  endfunction

  // The same test for a - b < 2^13, with a no earlier than b
  function automatic logic near(input logic [TIME_BITS-1:0] a, input logic [TIME_BITS-1:0] b,
                                input logic [TIME_BITS-14:0] b_high_plus_one);
    if (a[12:0] < b[12:0]) begin
      near = a[TIME_BITS-1:13] == b_high_plus_one;
    end else begin
      near = a[TIME_BITS-1:13] == b[TIME_BITS-1:13];
    end
  endfunction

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

  // Head ring after this cycle's refill
  // Every free entry within reach takes its store word, whether or not the
  // word is valid yet, because only take decides what joins the head. That
  // keeps the fill compare off the write selects.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      refill[k] = store[read_ptr[k]];
    end
    for (int e = 0; e < HEAD; e++) begin
      head_next[e] = head[e];
      for (int k = 0; k < SLOTS; k++) begin
        if (head_count < 4'(HEAD - k) && free_first[(e + HEAD - k) % HEAD]) begin
          head_next[e] = refill[k];
        end
      end
    end
  end

  // Flags of every entry for next cycle
  // A restart batch moves every boundary one cycle after it leaves, too late
  // for these compares. The near flag tells the repack which entries lie
  // within 8,192 ticks of this cycle's first edge, and so in the first
  // segment of a restart from it, as L is never shorter. After a segment
  // jump the in_room flag does the same for the rest of the first edge's
  // segment, compared on the low bits alone because no edge further than
  // 2,048 ticks from the first joins its batch.
  assign tref_now_high = tref_now[TIME_BITS-1:24] + 1'b1;
  assign tref_after_high = tref_after[TIME_BITS-1:24] + 1'b1;
  assign head_high = head_time[0][TIME_BITS-1:13] + 1'b1;

  always_comb begin
    for (int e = 0; e < HEAD; e++) begin
      logic [TIME_BITS-1:0] edge_time;
      logic [10:0] offset;
      edge_time = head_next[e].time_;
      flags_next[e].before_start = earlier(edge_time, next_start);
      flags_next[e].before_next = earlier(edge_time, next_next_start);
      flags_next[e].before_after = earlier(edge_time, next_after);
      flags_next[e].far_now = far(edge_time, tref_now, tref_now_high);
      flags_next[e].far_after = far(edge_time, tref_after, tref_after_high);
      flags_next[e].near = near(edge_time, head_time[0], head_high);
      offset = edge_time[10:0] - head_time[0][10:0];
      flags_next[e].in_room = {1'b0, offset} < room;
      flags_next[e].place_before[0] = 1'b0;
      for (int d = 1; d < SLOTS; d++) begin
        flags_next[e].place_before[d] = head_next[(e + d) % HEAD].time_[9:0] < edge_time[9:0];
      end
    end
  end

  // Pointers, fills and room
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      fill <= '0;
      head_count <= '0;
      first <= HEAD'(1);
      free_first <= HEAD'(1);
      eq_room <= 6'(DEPTH);
      for (int k = 0; k < SLOTS; k++) begin
        read_ptr[k] <= POINTER_BITS'(k);
        slot_at[k] <= HEAD'(1) << k;
      end
    end else begin
      write_ptr <= write_ptr + POINTER_BITS'(push_count);
      fill <= fill_next;
      head_count <= head_count + 4'(take) - 4'(pop);
      first <= turn(first, 6'(pop));
      free_first <= turn(free_first, take);
      eq_room <= 6'(DEPTH) - fill_next;
      for (int k = 0; k < SLOTS; k++) begin
        read_ptr[k] <= read_ptr[k] + POINTER_BITS'(take);
        slot_at[k] <= turn(slot_at[k], 6'(pop));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < HEAD; e++) begin
      head[e] <= head_next[e];
      flags[e] <= flags_next[e];
    end
  end

  // Window progress and restart marks
  // The merge pushes a window two cycles after it emits it, and joined_any can
  // fall in the cycle between, so joined stays high one cycle longer. The last
  // window emitted while a lane was joined is then in the store, and counted by
  // head_more, before the repack can close a batch for want of a lane.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_window <= '0;
      front_window <= '0;
      since_push <= '0;
      mark_pending <= 1'b1;
      joined_before <= 1'b0;
      joined <= 1'b0;
    end else begin
      joined_before <= joined_any;
      joined <= joined_any || joined_before;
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

  // Slot data and flags
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_entry[i] = '0;
      slot_flags[i] = '0;
      for (int e = 0; e < HEAD; e++) begin
        slot_entry[i] = slot_entry[i] | ({$bits(entry_t){slot_at[i][e]}} & head[e]);
        slot_flags[i] = slot_flags[i] | ({$bits(flags_t){first[e]}} & flags[(e + i) % HEAD]);
      end
      head_time[i] = slot_entry[i].time_;
      head_lane[i] = slot_entry[i].lane;
      head_pol[i] = slot_entry[i].pol;
      head_before_start[i] = slot_flags[i].before_start;
      head_before_next[i] = slot_flags[i].before_next;
      head_before_after[i] = slot_flags[i].before_after;
      head_far_now[i] = slot_flags[i].far_now;
      head_far_after[i] = slot_flags[i].far_after;
      head_near[i] = slot_flags[i].near;
      head_in_room[i] = slot_flags[i].in_room;
    end
  end

  // Decision fields
  always_comb begin
    head_step = '0;
    head_mark = '0;
    head_place_before = '0;
    for (int e = 0; e < HEAD; e++) begin
      for (int i = 0; i < SLOTS; i++) begin
        head_step[i] = head_step[i] | ({2{first[e]}} & head[(e + i) % HEAD].step);
        head_mark[i] = head_mark[i] | (first[e] & head[(e + i) % HEAD].mark);
      end
      head_place_before = head_place_before | ({SLOTS{first[e]}} & flags[e].place_before);
    end
  end

  assign head_fill = 6'(head_count);
  assign head_more = fill != '0;

  assert property (@(posedge clk) disable iff (rst) !mw_push || 6'(mw_count) <= eq_room);
  assert property (@(posedge clk) disable iff (rst) 4'(pop) <= head_count);
  assert property (@(posedge clk) disable iff (rst) head_count <= 4'(HEAD));
  assert property (@(posedge clk) disable iff (rst) take <= fill);
  assert property (@(posedge clk) disable iff (rst) $onehot(first));
  assert property (@(posedge clk) disable iff (rst) free_first == turn(first, 6'(head_count)));

  for (genvar k = 0; k < SLOTS; k++) begin : g_copy_check
    assert property (@(posedge clk) disable iff (rst) slot_at[k] == turn(first, 6'(k)));
    assert property (@(posedge clk) disable iff (rst) read_ptr[k] == read_ptr[0] + POINTER_BITS'(k));
  end

endmodule

`default_nettype wire
