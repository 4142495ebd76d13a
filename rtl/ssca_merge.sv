// Lane merge, window unwrap and acceptance
//
// Every cycle the head record of each lane is compared with the next window to be
// emitted, and that window goes out as soon as every joined lane holds a record for
// it or for a later window. Heads of that window are popped, late heads are dropped,
// and lanes that are not joined are drained. The emitted window's edges are ranked
// by place and lane in the next cycle, then offered to the edge queue as a whole.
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

  localparam int WAIT_LIMIT = 6;

  logic [WINDOW_BITS-1:0] next_window;
  logic                   first_pending;

  logic [LANES-1:0][11:0] head_window;
  logic [LANES-1:0][11:0] window_offset;
  logic [LANES-1:0]       late;
  logic [LANES-1:0]       on_time;
  logic [LANES-1:0]       usable;
  logic [LANES-1:0]       timing_out;
  logic [LANES-1:0]       joining;
  logic [LANES-1:0]       member;
  logic [LANES-1:0]       ready;
  logic                   first_join;
  logic                   emit;
  logic [11:0]            first_window;

  logic [LANES-1:0][2:0]  wait_count;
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
      timing_out[l]    = joined[l] && !rd_valid[l] && wait_count[l] == 3'(WAIT_LIMIT - 1);
      joining[l]       = !joined[l] && usable[l] && rd_valid[l];
      member[l]        = (joined[l] && usable[l] && !timing_out[l]) || (joining[l] && joined_any);
      ready[l]         = !member[l] || (rd_valid[l] && !late[l]);
    end
  end

  // Emit and pop decision
  assign first_join = !joined_any && |joining;
  assign emit = |member && &ready;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (member[l])
        rd_pop[l] = rd_valid[l] && (late[l] || (emit && on_time[l]));
      else
        rd_pop[l] = rd_valid[l] && !(first_join && joining[l]);
    end
  end

  always_comb begin
    first_window = head_window[0];
    for (int l = LANES - 1; l >= 0; l--) begin
      if (joining[l])
        first_window = head_window[l];
    end
  end

  // Membership and window count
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
      joined     <= member;
      joined_any <= |member;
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
      next_window <= next_window + 1'b1;
  end

  // Waits and sequence
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst || !joined[l] || rd_valid[l])
        wait_count[l] <= '0;
      else
        wait_count[l] <= wait_count[l] + 1'b1;

      if (rst || !(joined[l] || joining[l]))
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

  always_ff @(posedge clk) begin
    if (rst) begin
      late_inc    <= '0;
      timeout_inc <= '0;
      seq_err_inc <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        late_inc[l]    <= rd_pop[l] && member[l] && late[l];
        timeout_inc[l] <= timing_out[l];
        seq_err_inc[l] <= rd_pop[l] && joined[l] && sequence_known[l]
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
        emit_edge[l] <= emit && member[l] && rd_valid[l] && on_time[l] && rd_record[l][23];
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      emit_window <= next_window;
      for (int l = 0; l < LANES; l++) begin
        emit_place[l] <= rd_record[l][9:0];
        emit_pol[l]   <= rd_record[l][22];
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
