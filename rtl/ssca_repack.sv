// Repack: batch formation and the restart decision
//
// Each cycle we look at the first SLOTS edges of the queue and form one batch
// from them, closed by the slot count, the span B, the SSC segment or the
// merge's window progress. The restart test against Tref of the batch eight
// back is made here, because a restart moves the segment grid for every later
// batch. A restart batch is formed by the count and span rules alone.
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
  input  logic [1:0]                      since_push,
  input  logic [WINDOW_BITS-1:0]          front_window,
  input  logic                            joined,
  output logic [2:0]                      pop,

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

  // Tlast of the last eight formed batches
  logic [TIME_BITS-1:0]   tref_ring [8];
  logic [2:0]             batch_index;
  logic [TIME_BITS-1:0]   tref_now;
  logic [23:0]            tlast_prev;
  logic                   restart_pending;

  logic [23:0]            seg_start;
  logic [TIME_BITS-1:0]   next_start;
  logic [TIME_BITS-1:0]   next_next_start;
  logic [6:0]             segment;
  logic                   span_pending;
  logic                   next_span_start;
  logic                   tracker_busy;

  logic [SLOTS-1:0]       present;
  logic [SLOTS-1:0]       is_last;
  logic [SLOTS-1:0][1:0]  window_offset;
  logic [SLOTS-1:0]       span_ok;
  logic [SLOTS-1:0]       joins;
  logic [SLOTS-1:0]       span_run;
  logic [SLOTS-1:0]       seg_run;
  logic [SLOTS-1:0]       in_current;
  logic [SLOTS-1:0]       in_next;
  logic [SLOTS-1:0]       far_from_tref;
  logic [SLOTS-1:0]       windows_done;
  logic [SLOTS-1:0]       batch_mask;
  logic [SLOTS-1:0]       last_mask;

  logic                   closed;
  logic                   restart;
  logic                   first_in_current;
  logic                   first_in_next;
  logic                   fr_free;
  logic                   fire;
  logic                   jump;
  logic                   step;
  logic [TIME_BITS-1:0]   front_to_next;
  logic [2:0]             count;
  logic [TIME_BITS-1:0]   tlast;

  function automatic logic [2:0] run_length(input logic [SLOTS-1:0] run);
    run_length = '0;
    for (int i = 0; i < SLOTS; i++) begin
      run_length = run_length + 3'(run[i]);
    end
  endfunction

  // Per-edge tests
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [TIME_BITS-1:0] to_next;
      logic [TIME_BITS-1:0] to_next_next;
      logic [TIME_BITS-1:0] from_tref;
      logic [2:0]           offset_sum;
      logic [2:0]           closing;

      present[i] = head_fill > 6'(i);
      is_last[i] = head_fill == 6'(i + 1) && !head_more;

      to_next = head_time[i] - next_start;
      to_next_next = head_time[i] - next_next_start;
      from_tref = head_time[i] - tref_now;
      in_current[i] = to_next[TIME_BITS-1];
      in_next[i] = to_next_next[TIME_BITS-1];
      far_from_tref[i] = from_tref >= TIME_BITS'(1 << 24);

      if (i == 0) begin
        window_offset[i] = 2'd0;
        span_ok[i] = 1'b1;
      end else begin
        offset_sum = {1'b0, window_offset[i-1]} + {1'b0, head_step[i]};
        window_offset[i] = offset_sum[2] ? 2'd3 : offset_sum[1:0];
        span_ok[i] = window_offset[i] < 2'(SPAN_WINDOWS)
          || (window_offset[i] == 2'(SPAN_WINDOWS) && head_time[i][9:0] < head_time[0][9:0]);
      end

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
  end

  // Fire or jump
  assign fr_free = !fr_valid || fr_take;
  assign fire = present[0] && closed && fr_free && !tracker_busy
    && (restart || first_in_current || first_in_next);

  // The division starts before the batch is closed, to hide its stall behind
  // a burst. A later restart simply overwrites the tracker.
  assign jump = present[0] && !tracker_busy && !restart && !first_in_current && !first_in_next;

  // With the queue empty the tracker follows the merge's emitted windows one
  // segment a cycle, so that the first edge after a gap needs no division.
  assign front_to_next = {front_window, 10'd0} - next_start;
  assign step = head_fill == '0 && !head_more && !restart_pending && !tracker_busy && !front_to_next[TIME_BITS-1];

  assign batch_mask = restart ? span_run : seg_run;
  assign count = run_length(batch_mask);
  assign pop = fire ? count : 3'd0;

  always_comb begin
    last_mask = batch_mask & ~(batch_mask >> 1);
    tlast = '0;
    for (int i = 0; i < SLOTS; i++) begin
      tlast = tlast | (last_mask[i] ? head_time[i] : '0);
    end
  end

  ssca_segment_tracker tracker (
    .clk             (clk),
    .rst             (rst),
    .cfg_seg_len     (cfg_seg_len),
    .cfg_span_exp    (cfg_span_exp),
    .fire            (fire),
    .restart         (restart),
    .advance         (first_in_next),
    .restart_time    (head_time[0]),
    .jump            (jump),
    .jump_time       (head_time[0]),
    .step            (step),
    .seg_start_low   (seg_start),
    .next_start      (next_start),
    .next_next_start (next_next_start),
    .segment         (segment),
    .span_pending    (span_pending),
    .next_span_start (next_span_start),
    .busy            (tracker_busy),
    .seg_len         (seg_len)
  );

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      fr_valid <= 1'b0;
      batch_index <= '0;
      restart_pending <= 1'b1;
    end else begin
      if (fire) begin
        fr_valid <= 1'b1;
        batch_index <= batch_index + 1'b1;
      end else if (fr_take) begin
        fr_valid <= 1'b0;
      end

      if (restart_req) begin
        restart_pending <= 1'b1;
      end else if (fire && restart) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // Reference ring and formed batch
  always_ff @(posedge clk) begin
    if (fire) begin
      for (int e = 0; e < 8; e++) begin
        if (restart) begin
          tref_ring[e] <= head_time[0];
        end
      end
      tref_ring[batch_index] <= tlast;
      tref_now <= restart ? head_time[0] : tref_ring[batch_index + 1'b1];
      tlast_prev <= tlast[23:0];

      fr_count <= count;
      fr_time <= head_time;
      fr_lane <= head_lane;
      fr_pol <= head_pol;
      fr_restart <= restart;
      fr_tref <= restart ? head_time[0] : tref_now;
      fr_tprev <= restart ? head_time[0][23:0] : tlast_prev;
      if (restart) begin
        fr_seg <= '0;
        fr_span_start <= 1'b0;
        fr_seg_start <= head_time[0][23:0];
      end else if (first_in_current) begin
        fr_seg <= segment;
        fr_span_start <= span_pending;
        fr_seg_start <= seg_start;
      end else begin
        fr_seg <= segment + 1'b1;
        fr_span_start <= next_span_start || span_pending;
        fr_seg_start <= next_start[23:0];
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) !fire || count != 3'd0);
  assert property (@(posedge clk) disable iff (rst) !fire || restart || !far_from_tref[0]);

endmodule

`default_nettype wire
