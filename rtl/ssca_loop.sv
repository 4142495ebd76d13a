// Batch issue, restart control and the loop state history
//
// A formed batch is issued into P0 when the output queue credits cover it. A
// restart batch is issued like any other and loads the restart state into
// every history entry, while the batches still ahead of it finish with their
// own results but lose their loop update, which no later batch may read. Batch
// n reads the frequency of history entry n mod 8 in P0 and the phase in P2.
// Its own update is written there in the cycle after F3, and a batch that
// reads the entry in that same cycle takes the frequency straight from the
// loop filter.
`default_nettype none

module ssca_loop
  import ssca_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            fr_valid,
  input  logic [2:0]                      fr_count,
  input  logic [SLOTS-1:0][TIME_BITS-1:0] fr_time,
  input  logic [SLOTS-1:0][1:0]           fr_lane,
  input  logic [SLOTS-1:0]                fr_pol,
  input  logic [6:0]                      fr_seg,
  input  logic                            fr_span_start,
  input  logic                            fr_restart,
  input  logic [23:0]                     fr_seg_start,
  input  logic [TIME_BITS-1:0]            fr_tref,
  input  logic [23:0]                     fr_tprev,
  output logic                            fr_take,
  input  logic [24:0]                     seg_len,

  input  logic [31:0]                     cfg_freq_init,
  input  logic                            arm_req,
  input  logic [2:0]                      oq_credit,

  output logic                            hd_valid,
  output logic [6:0]                      hd_seg,
  output logic                            hd_span_start,
  output logic                            hd_restart,

  output logic                            er_valid,
  output logic [2:0]                      er_count,
  output logic [SLOTS-1:0][TIME_BITS-1:0] er_time,
  output logic [SLOTS-1:0][1:0]           er_lane,
  output logic [SLOTS-1:0]                er_pol,
  output logic [6:0]                      er_seg,
  output logic                            er_arm,

  output logic [24:0]                     ssc_seg_len,
  output logic                            restart_inc,
  output logic                            loop_running,

  output logic [31:0]                     pd_freq,
  output logic [SLOTS-1:0][23:0]          pd_offset,
  output logic [31:0]                     pd_phase,

  output logic                            bd_valid,
  output logic                            bd_update,
  output logic [2:0]                      bd_count,
  output logic [SLOTS-1:0]                bd_mask,
  output logic [SLOTS-1:0][23:0]          bd_place,
  output logic [6:0]                      bd_seg,
  output logic                            bd_span_start,
  output logic                            bd_restart,
  output logic                            bd_arm,
  output logic [TIME_BITS-1:0]            bd_advance,
  output logic [2:0]                      bd_index,

  output logic                            load_state,
  output logic [31:0]                     load_freq,
  input  logic                            upd_valid,
  input  logic [2:0]                      upd_index,
  input  logic [31:0]                     state_phase_low,
  input  logic [31:0]                     state_freq_high
);

  typedef struct packed {
    logic [2:0]            count;
    logic [SLOTS-1:0]      mask;
    logic [6:0]            seg;
    logic                  span_start;
    logic                  restart;
    logic                  arm;
    logic [2:0]            index;
  } batch_info_t;

  // Valid of P0 to F2, one bit a stage
  logic [6:0]                      stage_valid;

  // Batches in P1 to F3 whose loop update still counts
  logic [7:1]                      stage_update;
  logic                            history_load;
  logic [6:0]                      credit;
  logic                            arm_pending;
  logic [2:0]                      issue_index;
  logic [SLOTS-1:0]                issue_mask;
  logic [SLOTS-1:0]                issue_last;

  // History: only phase[31:0] and freq[39:8] of an old state are ever read
  logic [31:0]                     history_phase [8];
  logic [31:0]                     history_freq [8];
  logic [7:0]                      history_write;

  // P0
  batch_info_t                     p0_info;
  logic [SLOTS-1:0]                p0_last;
  logic [SLOTS-1:0][TIME_BITS-1:0] p0_time;
  logic [23:0]                     p0_seg_start;
  logic [TIME_BITS-1:0]            p0_tref;
  logic [23:0]                     p0_tprev;

  // P1 to P3
  batch_info_t                     p1_info;
  batch_info_t                     p2_info;
  batch_info_t                     p3_info;
  logic [SLOTS-1:0][23:0]          p1_place;
  logic [SLOTS-1:0][23:0]          p2_place;
  logic [SLOTS-1:0][23:0]          p3_place;
  logic [23:0]                     p1_delta;
  logic [31:0]                     p1_freq;
  logic [3:0][31:0]                p2_advance_byte;
  logic [TIME_BITS-1:0]            p3_advance;

  logic [6:0]                      credit_next;
  logic [23:0]                     p0_tlast;
  logic [SLOTS-1:0][TIME_BITS-1:0] p0_offset;

  // Issue
  assign fr_take = fr_valid && credit >= 7'(fr_count);
  assign credit_next = credit - (fr_take ? 7'(fr_count) : 7'd0) + 7'(oq_credit);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      issue_mask[i] = 3'(i) < fr_count;
      issue_last[i] = 3'(i + 1) == fr_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_update <= '0;
      credit <= 7'(OUT_QUEUE_DEPTH);
      arm_pending <= 1'b0;
      issue_index <= '0;
      restart_inc <= 1'b0;
      loop_running <= 1'b0;
      ssc_seg_len <= 25'd8192;
    end else begin
      stage_valid <= {stage_valid[5:0], fr_take};
      stage_update <= {stage_update[6:1], stage_valid[0]} & {7{!(fr_take && fr_restart)}};
      credit <= credit_next;
      arm_pending <= fr_take ? arm_req : (arm_pending || arm_req);
      restart_inc <= fr_take && fr_restart;
      if (fr_take) begin
        issue_index <= issue_index + 1'b1;
      end
      if (fr_take && fr_restart) begin
        loop_running <= 1'b1;
        ssc_seg_len <= seg_len;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fr_take) begin
      p0_info.count <= fr_count;
      p0_info.mask <= issue_mask;
      p0_info.seg <= fr_seg;
      p0_info.span_start <= fr_span_start;
      p0_info.restart <= fr_restart;
      p0_info.arm <= arm_pending;
      p0_info.index <= issue_index;
      p0_last <= issue_last;
      p0_time <= fr_time;
      er_lane <= fr_lane;
      er_pol <= fr_pol;
      p0_seg_start <= fr_seg_start;
      p0_tref <= fr_tref;
      p0_tprev <= fr_tprev;
    end
  end

  assign hd_valid = stage_valid[0];
  assign hd_seg = p0_info.seg;
  assign hd_span_start = p0_info.span_start;
  assign hd_restart = p0_info.restart;
  assign er_valid = stage_valid[0];
  assign er_count = p0_info.count;
  assign er_time = p0_time;
  assign er_seg = p0_info.seg;
  assign er_arm = p0_info.arm;

  // P0: offsets, places, phase advance interval, frequency read
  always_comb begin
    p0_tlast = '0;
    for (int i = 0; i < SLOTS; i++) begin
      p0_offset[i] = p0_time[i] - p0_tref;
      p0_tlast = p0_tlast | (p0_last[i] ? p0_time[i][23:0] : 24'd0);
    end
  end

  // Restart loads
  // The history takes the frequency in P0 and the phase in P1, after the batch
  // ahead has read its phase in P2. The loop filter takes the restart state in
  // F0, after the last batch that entered it before the restart has passed F3.
  // Every entry holds the restart frequency until the first new update, so
  // entry 0 gives the filter its value.
  assign history_load = stage_valid[0] && p0_info.restart;
  assign load_state = bd_valid && bd_restart;
  assign load_freq = history_freq[0];

  // The phase detectors register this read themselves
  always_comb begin
    if (history_load) begin
      pd_freq = cfg_freq_init;
    end else if (history_write[p0_info.index]) begin
      pd_freq = state_freq_high;
    end else begin
      pd_freq = history_freq[p0_info.index];
    end
  end

  always_ff @(posedge clk) begin
    p1_info <= p0_info;
    for (int i = 0; i < SLOTS; i++) begin
      pd_offset[i] <= p0_offset[i][23:0];
      p1_place[i] <= p0_time[i][23:0] - p0_seg_start;
    end
    p1_delta <= p0_tlast - p0_tprev;
    p1_freq <= pd_freq;
  end

  // History write, one cycle after F3 from the loop filter's state
  always_ff @(posedge clk) begin
    if (rst) begin
      history_write <= '0;
    end else begin
      history_write <= (upd_valid && stage_update[7]) ? 8'(1) << upd_index : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (history_load) begin
        history_freq[e] <= cfg_freq_init;
      end else if (history_write[e]) begin
        history_freq[e] <= state_freq_high;
      end
      if (stage_valid[1] && p1_info.restart) begin
        history_phase[e] <= '0;
      end else if (history_write[e]) begin
        history_phase[e] <= state_phase_low;
      end
    end
  end

  // P1 to P4
  always_ff @(posedge clk) begin
    p2_info <= p1_info;
    p2_place <= p1_place;
    for (int k = 0; k < 4; k++) begin
      p2_advance_byte[k] <= p1_delta * p1_freq[8 * k +: 8];
    end

    p3_info <= p2_info;
    p3_place <= p2_place;
    pd_phase <= history_phase[p2_info.index];
    p3_advance <= TIME_BITS'(p2_advance_byte[0]) + (TIME_BITS'(p2_advance_byte[1]) << 8)
                + (TIME_BITS'(p2_advance_byte[2]) << 16) + (TIME_BITS'(p2_advance_byte[3]) << 24);

    bd_count <= p3_info.count;
    bd_mask <= p3_info.mask;
    bd_seg <= p3_info.seg;
    bd_span_start <= p3_info.span_start;
    bd_restart <= p3_info.restart;
    bd_arm <= p3_info.arm;
    bd_index <= p3_info.index;
    bd_place <= p3_place;
    bd_advance <= p3_advance;
  end

  assign bd_valid = stage_valid[4];
  assign bd_update = stage_update[4];

  // Checks
  for (genvar i = 0; i < SLOTS; i++) begin : g_offset_check
    assert property (@(posedge clk) disable iff (rst)
      !stage_valid[0] || 3'(i) >= p0_info.count || p0_offset[i] < TIME_BITS'(1 << 24));
  end

  assert property (@(posedge clk) disable iff (rst) !stage_valid[0] || p0_info.index == issue_index - 1'b1);
  assert property (@(posedge clk) disable iff (rst) !fr_take || 7'(fr_count) <= credit);
  assert property (@(posedge clk) disable iff (rst) !fr_take || fr_count != 3'd0);
  assert property (@(posedge clk) disable iff (rst) credit <= 7'(OUT_QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst) !stage_update[4] || stage_valid[4]);
  assert property (@(posedge clk) disable iff (rst) !(load_state && upd_valid));

endmodule

`default_nettype wire
