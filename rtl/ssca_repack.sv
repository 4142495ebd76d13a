// Repack: batch formation and the restart decision
//
// Each cycle we form one batch from the first SLOTS edges of the queue,
// closed by the slot count, the span B, the SSC segment or the merge's window
// progress, and a restart batch by the count and span rules alone. The edge
// queue registers every time comparison that the decision needs, against the
// boundaries of both outcomes of the cycle before, so we only pick the right
// set. The segment tracker moves on as soon as the first edge lies in the
// next segment, without waiting for the batch. A restart batch is issued as
// soon as it is closed. The tracker and the reference ring take its first
// edge in the same cycle, and for the one cycle in which the queue's flags
// still hold the old boundaries the next batch is formed from edges near that
// first edge alone.
`default_nettype none

module ssca_repack
  import ssca_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic [24:0]                     cfg_seg_len,
  input  logic [2:0]                      cfg_span_exp,
  input  logic                            restart_req,

  input  logic [5:0]                      head_fill,
  input  logic                            head_more,
  input  logic [SLOTS-1:0][TIME_BITS-1:0] head_time,
  input  logic [SLOTS-1:0][1:0]           head_lane,
  input  logic [SLOTS-1:0]                head_pol,
  input  logic [SLOTS-1:0][1:0]           head_step,
  input  logic [SLOTS-1:0]                head_mark,
  input  logic [SLOTS-1:0]                head_before_start,
  input  logic [SLOTS-1:0]                head_before_next,
  input  logic [SLOTS-1:0]                head_before_after,
  input  logic [SLOTS-1:0]                head_far_now,
  input  logic [SLOTS-1:0]                head_far_after,
  input  logic [SLOTS-1:0]                head_near,
  input  logic [SLOTS-1:0]                head_in_room,
  input  logic [SLOTS-1:0]                head_place_before,
  input  logic [1:0]                      since_push,
  input  logic [WINDOW_BITS-1:0]          front_window,
  input  logic                            joined,
  output logic [2:0]                      pop,

  output logic [TIME_BITS-1:0]            next_start,
  output logic [TIME_BITS-1:0]            next_next_start,
  output logic [TIME_BITS-1:0]            next_after,
  output logic [TIME_BITS-1:0]            tref_now,
  output logic [TIME_BITS-1:0]            tref_after,
  output logic [11:0]                     room,

  output logic                            fr_valid,
  output logic [2:0]                      fr_count,
  output logic [SLOTS-1:0][TIME_BITS-1:0] fr_time,
  output logic [SLOTS-1:0][1:0]           fr_lane,
  output logic [SLOTS-1:0]                fr_pol,
  output logic [6:0]                      fr_seg,
  output logic                            fr_span_start,
  output logic                            fr_restart,
  output logic [23:0]                     fr_seg_start,
  output logic [TIME_BITS-1:0]            fr_tref,
  output logic [23:0]                     fr_tprev,
  input  logic                            fr_take,
  output logic [24:0]                     seg_len
);

  localparam int SPAN_WINDOWS = (SLOTS == 3) ? 2 : 1;

  typedef struct packed {
    logic [2:0]                      count;
    logic [SLOTS-1:0][TIME_BITS-1:0] time_;
    logic [SLOTS-1:0][1:0]           lane;
    logic [SLOTS-1:0]                pol;
    logic [6:0]                      seg;
    logic                            span_start;
    logic                            restart;
    logic [23:0]                     seg_start;
    logic [TIME_BITS-1:0]            tref;
    logic [23:0]                     tprev;
  } batch_t;

  // Formed batches: the one offered to the loop and a spare behind it
  batch_t                 candidate;
  batch_t                 formed;
  batch_t                 spare;
  logic                   spare_valid;
  logic [TIME_BITS-1:0]   spare_tlast;

  // Tlast of the last eight formed batches
  logic [TIME_BITS-1:0]   tref_ring [8];
  logic [2:0]             batch_index;
  logic                   restart_pending;
  logic                   restart_known;
  logic                   preloaded;
  logic                   flags_stale;
  logic                   near_ok;
  logic                   issued;
  logic [23:0]            tlast_prev;

  logic [23:0]            seg_start;
  logic [6:0]             segment;
  logic                   span_pending;
  logic                   next_span_start;
  logic                   tracker_busy;
  logic                   refreshing;
  logic [SLOTS-1:0]       in_current_flags;
  logic [SLOTS-1:0]       in_next_flags;

  // Outcome of the cycle before, which chooses the flags' boundaries
  logic                   shifted;
  logic                   popped;

  logic [SLOTS-1:0]       in_current;
  logic [SLOTS-1:0]       in_next;
  logic [SLOTS-1:0]       far_from_tref;
  logic [SLOTS-1:0]       present;
  logic [SLOTS-1:0]       is_last;
  logic [SLOTS-1:0][1:0]  window_offset;
  logic [SLOTS-1:0]       span_ok;
  logic [SLOTS-1:0]       joins;
  logic [SLOTS-1:0]       span_run;
  logic [SLOTS-1:0]       seg_run;
  logic [SLOTS-1:0]       windows_done;
  logic [SLOTS-1:0]       batch_mask;

  logic                   closed;
  logic                   restart;
  logic                   ready;
  logic                   first_in_current;
  logic                   first_in_next;
  logic                   fr_free;
  logic                   fire;
  logic                   jump;
  logic                   step;
  logic                   shift;
  logic [TIME_BITS-1:0]   front_to_next;
  logic [2:0]             count;

  function automatic logic [2:0] run_length(input logic [SLOTS-1:0] run);
    run_length = '0;
    for (int i = 0; i < SLOTS; i++) begin
      run_length = run_length + 3'(run[i]);
    end
  endfunction

  // A shift moves every boundary on by one segment, and a fire moves the
  // loop reference on by one ring entry. Stale flags count every edge as in
  // the restart's first segment, and only near edges may then join a batch.
  // While the tracker refreshes after a jump, the edges in room are those in
  // the target's segment.
  assign in_current_flags = shifted ? head_before_next : head_before_start;
  assign in_next_flags = shifted ? head_before_after : head_before_next;
  assign in_current = (refreshing ? head_in_room : in_current_flags) | {SLOTS{flags_stale}};
  assign in_next = (refreshing ? head_in_room : in_next_flags) | {SLOTS{flags_stale}};
  assign far_from_tref = (popped ? head_far_after : head_far_now) & ~{SLOTS{flags_stale}};

  // Per-edge tests
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [2:0] offset_sum;
      logic [2:0] closing;

      present[i] = head_fill > 6'(i);
      is_last[i] = head_fill == 6'(i + 1) && !head_more;

      if (i == 0) begin
        window_offset[i] = 2'd0;
      end else begin
        offset_sum = {1'b0, window_offset[i-1]} + {1'b0, head_step[i]};
        window_offset[i] = offset_sum[2] ? 2'd3 : offset_sum[1:0];
      end
      span_ok[i] = window_offset[i] < 2'(SPAN_WINDOWS)
        || (window_offset[i] == 2'(SPAN_WINDOWS) && head_place_before[i]);

      closing = {1'b0, window_offset[i]} + {1'b0, since_push};
      windows_done[i] = closing >= 3'(SPAN_WINDOWS);
      joins[i] = present[i] && span_ok[i] && (i == 0 || !head_mark[i]);
    end
  end

  // Candidate batches
  always_comb begin
    logic broken;
    logic tail;

    span_run = joins;
    for (int i = 1; i < SLOTS; i++) begin
      span_run[i] = span_run[i] && span_run[i-1];
    end

    broken = 1'b0;
    tail = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (i < SLOTS - 1) begin
        broken = broken || (span_run[i] && present[i+1] && !joins[i+1]);
      end
      tail = tail || (span_run[i] && is_last[i] && (windows_done[i] || !joined));
    end
    closed = span_run[SLOTS-1] || broken || tail;

    first_in_current = in_current[0];
    first_in_next = in_next[0] && !in_current[0];
    for (int i = 0; i < SLOTS; i++) begin
      seg_run[i] = span_run[i] && (first_in_current ? in_current[i] : in_next[i]);
    end

    restart = present[0] && (restart_pending || head_mark[0] || |(span_run & far_from_tref));
    near_ok = !flags_stale || &(head_near | ~span_run);
  end

  // Restart preload
  // While the head's first edge is known to start a restart batch, the
  // tracker and the reference ring load from it in every cycle, whether or
  // not the batch fires, because nothing else may move before it does. A
  // restart found only by a later edge's distance from the reference is held
  // in restart_pending and fires a cycle later.
  assign restart_known = present[0] && (restart_pending || head_mark[0]);
  assign ready = !tracker_busy && near_ok;

  // Fire or jump
  // The spare takes a batch whenever it is empty, so the fire never waits
  // for the loop's fr_take, which comes late.
  assign fr_free = !fr_valid || fr_take;
  assign fire = present[0] && closed && !spare_valid
    && (restart_known || (!restart && ready && (first_in_current || first_in_next)));

  // The division starts before the batch is closed, to hide its stall behind
  // a burst. A later restart simply overwrites the tracker.
  assign jump = present[0] && ready && !restart && !first_in_current && !first_in_next;

  // With the queue empty the tracker follows the merge's emitted windows one
  // segment a cycle, so that the first edge after a gap needs no division.
  assign front_to_next = {front_window, 10'd0} - next_start;
  assign step = head_fill == '0 && !head_more && !restart_pending && ready && !front_to_next[TIME_BITS-1];

  // Every later edge lies past the current segment too, so the tracker moves
  // on without waiting for the batch. A restart batch overwrites it anyway.
  assign shift = step || (present[0] && ready && !restart_known && first_in_next);

  assign batch_mask = restart ? span_run : seg_run;
  assign count = run_length(batch_mask);
  assign pop = fire ? count : 3'd0;

  ssca_segment_tracker tracker (
    .clk             (clk),
    .rst             (rst),
    .cfg_seg_len     (cfg_seg_len),
    .cfg_span_exp    (cfg_span_exp),
    .fire            (fire),
    .restart_load    (restart_known),
    .restart_time    (head_time[0]),
    .advance         (shift),
    .jump            (jump),
    .jump_time       (head_time[0]),
    .seg_start_low   (seg_start),
    .next_start      (next_start),
    .next_next_start (next_next_start),
    .next_after      (next_after),
    .segment         (segment),
    .span_pending    (span_pending),
    .next_span_start (next_span_start),
    .busy            (tracker_busy),
    .refreshing      (refreshing),
    .room            (room),
    .seg_len         (seg_len)
  );

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      fr_valid <= 1'b0;
      spare_valid <= 1'b0;
      batch_index <= '0;
      restart_pending <= 1'b1;
      preloaded <= 1'b0;
      flags_stale <= 1'b0;
      issued <= 1'b0;
      shifted <= 1'b0;
      popped <= 1'b0;
    end else begin
      if (fr_free) begin
        fr_valid <= spare_valid || fire;
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= spare_valid || fire;
      end
      if (fire) begin
        batch_index <= batch_index + 1'b1;
      end
      issued <= fire;
      preloaded <= restart_known && !fire;
      flags_stale <= restart_known && !preloaded;
      shifted <= shift;
      popped <= fire;

      if (restart_req || (restart && !restart_known)) begin
        restart_pending <= 1'b1;
      end else if (fire && restart) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // Reference ring
  // A fired batch always lands in the spare, and its Tlast is written from
  // there one cycle later, to keep the late fire off 384 flops. The entry is
  // next read seven batches later.
  always_comb begin
    spare_tlast = spare.time_[0];
    for (int i = 1; i < SLOTS; i++) begin
      if (spare.count == 3'(i + 1)) begin
        spare_tlast = spare.time_[i];
      end
    end
  end

  assign tlast_prev = issued ? spare_tlast[23:0] : tref_ring[batch_index - 1'b1][23:0];

  always_ff @(posedge clk) begin
    if (issued) begin
      tref_ring[batch_index - 1'b1] <= spare_tlast;
    end
    if (restart_known) begin
      for (int e = 0; e < 8; e++) begin
        tref_ring[e] <= head_time[0];
      end
    end
  end

  // Copies of the entries at the batch index and the next, for the queue's
  // compares. Neither entry is the one written after a fire.
  always_ff @(posedge clk) begin
    if (restart_known) begin
      tref_now <= head_time[0];
      tref_after <= head_time[0];
    end else if (fire) begin
      tref_now <= tref_after;
      tref_after <= tref_ring[batch_index + 2'd2];
    end
  end

  // Formed batch
  // Both registers load whenever they are free, not only at a fire, because
  // the fire comes late in the cycle. fr_valid and spare_valid tell which
  // loads are batches.
  always_comb begin
    candidate.count = count;
    candidate.time_ = head_time;
    candidate.lane = head_lane;
    candidate.pol = head_pol;
    candidate.restart = restart;
    candidate.tref = restart ? head_time[0] : tref_now;
    candidate.tprev = restart ? head_time[0][23:0] : tlast_prev;
    if (restart) begin
      candidate.seg = '0;
      candidate.span_start = 1'b0;
      candidate.seg_start = head_time[0][23:0];
    end else if (first_in_current) begin
      candidate.seg = segment;
      candidate.span_start = span_pending;
      candidate.seg_start = seg_start;
    end else begin
      candidate.seg = segment + 1'b1;
      candidate.span_start = next_span_start || span_pending;
      candidate.seg_start = next_start[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare <= candidate;
    end
    if (fr_free) begin
      formed <= spare_valid ? spare : candidate;
    end
  end

  assign fr_count = formed.count;
  assign fr_time = formed.time_;
  assign fr_lane = formed.lane;
  assign fr_pol = formed.pol;
  assign fr_seg = formed.seg;
  assign fr_span_start = formed.span_start;
  assign fr_restart = formed.restart;
  assign fr_seg_start = formed.seg_start;
  assign fr_tref = formed.tref;
  assign fr_tprev = formed.tprev;

  assert property (@(posedge clk) disable iff (rst) !fire || count != 3'd0);
  assert property (@(posedge clk) disable iff (rst) !fire || restart || !far_from_tref[0]);
  assert property (@(posedge clk) disable iff (rst) !(fire && restart) || restart_known);
  assert property (@(posedge clk) disable iff (rst) !spare_valid || fr_valid);
  assert property (@(posedge clk) disable iff (rst)
    restart_pending || tref_now == tref_ring[batch_index]);
  assert property (@(posedge clk) disable iff (rst)
    restart_pending || tref_after == tref_ring[batch_index + 1'b1]);
  assert property (@(posedge clk) disable iff (rst)
    !ready || restart_pending || next_after == next_next_start + TIME_BITS'(seg_len));

  // Registered flags against the direct compares, whenever they are used
  for (genvar i = 0; i < SLOTS; i++) begin : g_flag_check
    logic [TIME_BITS-1:0] to_next;
    logic [TIME_BITS-1:0] to_next_next;
    logic [TIME_BITS-1:0] from_tref;

    assign to_next = head_time[i] - next_start;
    assign to_next_next = head_time[i] - next_next_start;
    assign from_tref = head_time[i] - tref_now;

    assert property (@(posedge clk) disable iff (rst)
      !(ready && !flags_stale && !refreshing && present[i]) || in_current[i] == to_next[TIME_BITS-1]);
    assert property (@(posedge clk) disable iff (rst)
      !(ready && !flags_stale && !refreshing && present[i]) || in_next[i] == to_next_next[TIME_BITS-1]);
    assert property (@(posedge clk) disable iff (rst)
      !(refreshing && span_run[i]) || in_current[i] == to_next[TIME_BITS-1]);
    assert property (@(posedge clk) disable iff (rst)
      !(ready && !flags_stale && present[i]) || far_from_tref[i] == (from_tref >= TIME_BITS'(1 << 24)));
    assert property (@(posedge clk) disable iff (rst)
      !(flags_stale && present[i] && head_near[i]) || to_next[TIME_BITS-1]);
    assert property (@(posedge clk) disable iff (rst)
      i == 0 || !present[i] || head_place_before[i] == (head_time[i][9:0] < head_time[0][9:0]));
  end

endmodule

`default_nettype wire
