// Lane merge, window unwrap and acceptance
//
// Every cycle the head record of each lane is compared with the next window to be
// emitted. A head of that window is popped and held at once, late heads are dropped,
// and lanes that are not joined are drained. The window goes out as soon as every
// joined lane has given its record or holds a later one, and when no lane has
// anything for it the count moves straight on to the earliest head. A lane whose
// head stays empty for two cycles has stopped, and the record it sampled last is
// then still in its pin flops, so the first record it delivers after the stop is
// dropped. The emitted window's edges are ranked by place and lane in the next
// cycle, then offered to the edge queue as a whole.
module ssca_merge
  import ssca_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic [LANES-1:0]                    rd_valid,
  input  logic [LANES-1:0][RECORD_BITS-1:0]   rd_record,
  input  logic [LANES-1:0]                    lane_in_reset,
  output logic [LANES-1:0]                    rd_pop,

  input  logic [LANES-1:0]                    lane_en,
  input  logic [25:0]                         window_base,
  input  logic [5:0]                          eq_room,

  output logic                                mw_valid,
  output logic [WINDOW_BITS-1:0]              mw_window,
  output logic                                mw_push,
  output logic [2:0]                          mw_count,
  output logic [LANES-1:0][TIME_BITS-1:0]     mw_time,
  output logic [LANES-1:0][1:0]               mw_lane,
  output logic [LANES-1:0]                    mw_pol,
  output logic                                mw_first_join,
  output logic                                joined_any,

  output logic [LANES-1:0]                    joined,
  output logic [LANES-1:0]                    accepted_inc,
  output logic [LANES-1:0]                    refused_inc,
  output logic [LANES-1:0]                    late_inc,
  output logic [LANES-1:0]                    timeout_inc,
  output logic [LANES-1:0]                    seq_err_inc
);

  logic [WINDOW_BITS-1:0] next_window;
  logic                   first_pending;

  logic [LANES-1:0][11:0] head_window;
  logic [LANES-1:0][11:0] window_offset;
  logic [LANES-1:0]       late;
  logic [LANES-1:0]       on_time;
  logic [LANES-1:0]       usable;
  logic [LANES-1:0]       stopped;
  logic [LANES-1:0]       timing_out;
  logic [LANES-1:0]       joining;
  logic [LANES-1:0]       rejoin;
  logic [LANES-1:0]       member;
  logic [LANES-1:0]       ready;
  logic [LANES-1:0]       take;
  logic [LANES-1:0]       filled;
  logic                   first_join;
  logic                   emit;
  logic [11:0]            first_window;

  logic [LANES-1:0]       taken;
  logic [LANES-1:0]       held_edge;
  logic [LANES-1:0][9:0]  held_place;
  logic [LANES-1:0]       held_pol;

  logic [LANES-1:0][LANES-1:0] earlier;
  logic [LANES-1:0]       wrapped;
  logic [LANES-1:0]       earliest;
  logic                   window_empty;
  logic [11:0]            skip_window;
  logic                   skip_wrap;
  logic [WINDOW_BITS-13:0] upper_plus_one;
  logic [WINDOW_BITS-1:0]  window_after;

  logic [LANES-1:0]       was_empty;
  logic [LANES-1:0]       stale;
  logic [LANES-1:0][11:0] last_window;
  logic [LANES-1:0]       sequence_known;

  logic                   emit_valid;
  logic [WINDOW_BITS-1:0] emit_window;
  logic                   emit_first;
  logic [LANES-1:0]       emit_edge;
  logic [LANES-1:0][9:0]  emit_place;
  logic [LANES-1:0]       emit_pol;

  logic [LANES-1:0][1:0]  rank;
  logic [2:0]             edge_count;
  logic [5:0]             room;
  logic                   accept;
  logic [LANES-1:0][9:0]  slot_place;
  logic [LANES-1:0][1:0]  slot_lane;
  logic [LANES-1:0]       slot_pol;
  logic [LANES-1:0][9:0]  mw_place;

  // Head classification
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_window[l]   = rd_record[l][21:10];
      window_offset[l] = head_window[l] - next_window[11:0];
      late[l]          = window_offset[l][11];
      on_time[l]       = head_window[l] == next_window[11:0];
      usable[l]        = lane_en[l] && !lane_in_reset[l];
      stopped[l]       = !lane_in_reset[l] && !rd_valid[l] && was_empty[l];
      timing_out[l]    = joined[l] && !rd_valid[l] && was_empty[l];
      joining[l]       = !joined[l] && usable[l] && rd_valid[l] && !stale[l];
      rejoin[l]        = usable[l] && rd_valid[l] && stale[l] && joined_any;
      member[l]        = (joined[l] && usable[l] && !timing_out[l]) || (joining[l] && joined_any);
      take[l]          = member[l] && rd_valid[l] && on_time[l] && !taken[l];
      filled[l]        = taken[l] || take[l];
      ready[l]         = !member[l] || taken[l] || (rd_valid[l] && !late[l]);
    end
  end

  // Take, emit and pop decision
  // A head of the next window is popped and held without waiting for the other
  // lanes, so that a stopped lane's wait starts with its last record. Lanes that stop
  // together then leave together, and the running lanes' FIFOs ride out one timeout
  // instead of two.
  assign first_join = !joined_any && |joining;
  assign emit = (|member || |taken) && &ready;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (member[l])
        rd_pop[l] = rd_valid[l] && (late[l] || take[l]);
      else
        rd_pop[l] = rd_valid[l] && !(first_join && joining[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      taken <= '0;
    else if (emit)
      taken <= '0;
    else
      taken <= taken | take;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (take[l]) begin
        held_edge[l]  <= rd_record[l][23];
        held_place[l] <= rd_record[l][9:0];
        held_pol[l]   <= rd_record[l][22];
      end
    end
  end

  // Skip over empty windows
  // When every joined lane is ahead, the count jumps to the earliest head, so that a
  // skip in the sampler's window numbers costs one cycle and not one a window.
  always_comb begin
    earlier = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < i; j++)
        earlier[i][j] = 1'(12'(head_window[i] - head_window[j]) >> 11);
      wrapped[i] = head_window[i] < next_window[11:0];
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      earliest[i] = member[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i && member[j] && !earlier[i][j])
          earliest[i] = 1'b0;
        if (j > i && member[j] && earlier[j][i])
          earliest[i] = 1'b0;
      end
    end
  end

  always_comb begin
    skip_window = '0;
    skip_wrap   = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (earliest[l]) begin
        skip_window = skip_window | head_window[l];
        skip_wrap   = skip_wrap | wrapped[l];
      end
    end
  end

  // Next window count
  // The upper bits are incremented from the register alone and selected after, so
  // that synthesis cannot merge the two increments and put the emit decision in
  // front of a 26-bit carry chain.
  assign window_empty = |member && !(|filled);
  assign upper_plus_one = next_window[WINDOW_BITS-1:12] + 1'b1;

  always_comb begin
    if (window_empty)
      window_after = {skip_wrap ? upper_plus_one : next_window[WINDOW_BITS-1:12], skip_window};
    else
      window_after = {&next_window[11:0] ? upper_plus_one : next_window[WINDOW_BITS-1:12], next_window[11:0] + 1'b1};
  end

  always_comb begin
    first_window = head_window[0];
    for (int l = LANES - 1; l >= 0; l--) begin
      if (joining[l])
        first_window = head_window[l];
    end
  end

  // Membership and window count
  // A stale record is dropped without holding up its own cycle, because its lane has
  // no record for the window emitted then. With other lanes joined, the lane joins
  // in the next cycle, so that the merge waits for its first new record.
  always_ff @(posedge clk) begin
    if (rst) begin
      joined        <= '0;
      joined_any    <= 1'b0;
      first_pending <= 1'b0;
    end else if (first_join) begin
      joined        <= joining;
      joined_any    <= 1'b1;
      first_pending <= 1'b1;
    end else begin
      joined     <= member | rejoin;
      joined_any <= |member || |rejoin;
      if (emit)
        first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      next_window <= '0;
    else if (first_join)
      next_window <= {window_base, first_window};
    else if (emit)
      next_window <= window_after;
  end

  // Stops and sequence
  // At 600 MHz a running lane leaves its head empty for one cycle at most, so a
  // second empty cycle means that its clock has stopped. The sequence is kept across
  // a stop, and the first new record is checked against the dropped one.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      was_empty[l] <= !rst && !lane_in_reset[l] && !rd_valid[l];

      if (rst || lane_in_reset[l])
        stale[l] <= 1'b0;
      else if (stopped[l])
        stale[l] <= 1'b1;
      else if (rd_valid[l])
        stale[l] <= 1'b0;

      if (rst || !usable[l])
        sequence_known[l] <= 1'b0;
      else if (rd_pop[l])
        sequence_known[l] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rd_pop[l])
        last_window[l] <= head_window[l];
    end
  end

  // Counter increments
  // The link of a lane in reset drops in the cycle its next record was due, which
  // can be the lane's second empty cycle, so only a usable lane counts a timeout.
  always_ff @(posedge clk) begin
    if (rst) begin
      late_inc    <= '0;
      timeout_inc <= '0;
      seq_err_inc <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        late_inc[l]    <= rd_pop[l] && ((member[l] && late[l]) || (usable[l] && stale[l]));
        timeout_inc[l] <= timing_out[l] && usable[l];
        seq_err_inc[l] <= rd_pop[l] && (joined[l] || joining[l]) && sequence_known[l]
                          && head_window[l] != last_window[l] + 12'd1;
      end
    end
  end

  // Emitted window
  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
      emit_first <= 1'b0;
      emit_edge  <= '0;
    end else begin
      emit_valid <= emit;
      emit_first <= emit && first_pending;
      for (int l = 0; l < LANES; l++)
        emit_edge[l] <= emit && (taken[l] ? held_edge[l] : take[l] && rd_record[l][23]);
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      emit_window <= next_window;
      for (int l = 0; l < LANES; l++) begin
        emit_place[l] <= taken[l] ? held_place[l] : rd_record[l][9:0];
        emit_pol[l]   <= taken[l] ? held_pol[l] : rd_record[l][22];
      end
    end
  end

  // Rank by place, then lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rank[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (j < i && emit_edge[j] && emit_place[j] <= emit_place[i])
          rank[i] = rank[i] + 1'b1;
        if (j > i && emit_edge[j] && emit_place[j] < emit_place[i])
          rank[i] = rank[i] + 1'b1;
      end
    end
  end

  always_comb begin
    edge_count = '0;
    for (int l = 0; l < LANES; l++)
      edge_count = edge_count + 3'(emit_edge[l]);
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      slot_place[k] = '0;
      slot_lane[k]  = '0;
      slot_pol[k]   = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (emit_edge[l] && rank[l] == 2'(k)) begin
          slot_place[k] = emit_place[l];
          slot_lane[k]  = 2'(l);
          slot_pol[k]   = emit_pol[l];
        end
      end
    end
  end

  // Acceptance
  // The room counts entries free for the push now on the outputs, so that push
  // is taken off before the next window is judged.
  always_comb begin
    if (!mw_push)
      room = eq_room;
    else if (eq_room >= 6'(mw_count))
      room = eq_room - 6'(mw_count);
    else
      room = '0;
  end
  assign accept = edge_count != '0 && 6'(edge_count) <= room;

  // Outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      mw_valid      <= 1'b0;
      mw_push       <= 1'b0;
      mw_count      <= '0;
      mw_first_join <= 1'b0;
      accepted_inc  <= '0;
      refused_inc   <= '0;
    end else begin
      mw_valid      <= emit_valid;
      mw_push       <= emit_valid && accept;
      mw_count      <= emit_valid ? edge_count : 3'd0;
      mw_first_join <= emit_first;
      accepted_inc  <= emit_valid && accept ? emit_edge : '0;
      refused_inc   <= emit_valid && !accept ? emit_edge : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      mw_window <= emit_window;
      mw_place  <= slot_place;
      mw_lane   <= slot_lane;
      mw_pol    <= slot_pol;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++)
      mw_time[k] = {mw_window, mw_place[k]};
  end

endmodule
