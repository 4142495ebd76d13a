// Tracking unit: edge queue, repack, phase detectors, loop filter and NCO
`default_nettype none

module ssca_track
  import ssca_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                            clk,
  input  logic                            rst,

  // Merge
  input  logic                            mw_valid,
  input  logic [WINDOW_BITS-1:0]          mw_window,
  input  logic                            mw_push,
  input  logic [2:0]                      mw_count,
  input  logic [LANES-1:0][TIME_BITS-1:0] mw_time,
  input  logic [LANES-1:0][1:0]           mw_lane,
  input  logic [LANES-1:0]                mw_pol,
  input  logic                            mw_first_join,
  input  logic                            joined_any,
  output logic [5:0]                      eq_room,

  // Registers
  input  logic [31:0]                     cfg_freq_init,
  input  logic [15:0]                     cfg_kp,
  input  logic [15:0]                     cfg_ki,
  input  logic [15:0]                     cfg_kr,
  input  logic [24:0]                     cfg_seg_len,
  input  logic [2:0]                      cfg_span_exp,
  input  logic                            restart_req,
  input  logic                            arm_req,
  input  logic [2:0]                      oq_credit,

  // Batch header at P0
  output logic                            hd_valid,
  output logic [6:0]                      hd_seg,
  output logic                            hd_span_start,
  output logic                            hd_restart,

  // Batch data at P4
  output logic                            bd_valid,
  output logic [2:0]                      bd_count,
  output logic [SLOTS-1:0][TIE_BITS-1:0]  bd_raw,
  output logic [SLOTS-1:0][23:0]          bd_place,
  output logic [6:0]                      bd_seg,
  output logic                            bd_span_start,
  output logic                            bd_restart,
  output logic                            bd_arm,

  // Edge record tap at P0
  output logic                            er_valid,
  output logic [2:0]                      er_count,
  output logic [SLOTS-1:0][TIME_BITS-1:0] er_time,
  output logic [SLOTS-1:0][1:0]           er_lane,
  output logic [SLOTS-1:0]                er_pol,
  output logic [6:0]                      er_seg,
  output logic                            er_arm,

  output logic [24:0]                     ssc_seg_len,
  output logic                            restart_inc,
  output logic                            loop_running
);

  // Queue head
  logic [5:0]                      head_fill;
  logic                            head_more;
  logic [SLOTS-1:0][TIME_BITS-1:0] head_time;
  logic [SLOTS-1:0][1:0]           head_lane;
  logic [SLOTS-1:0]                head_pol;
  logic [SLOTS-1:0][1:0]           head_step;
  logic [SLOTS-1:0]                head_mark;
  logic [SLOTS-1:0]                head_before_start;
  logic [SLOTS-1:0]                head_before_next;
  logic [SLOTS-1:0]                head_before_after;
  logic [SLOTS-1:0]                head_far_now;
  logic [SLOTS-1:0]                head_far_after;
  logic [SLOTS-1:0]                head_near;
  logic [SLOTS-1:0]                head_in_room;
  logic [11:0]                     room;
  logic [SLOTS-1:0]                head_place_before;
  logic [1:0]                      since_push;
  logic [WINDOW_BITS-1:0]          front_window;
  logic                            joined;
  logic [2:0]                      pop;

  // Boundaries for the queue's flags
  logic [TIME_BITS-1:0]            next_start;
  logic [TIME_BITS-1:0]            next_next_start;
  logic [TIME_BITS-1:0]            next_after;
  logic [TIME_BITS-1:0]            tref_now;
  logic [TIME_BITS-1:0]            tref_after;

  // Formed batch
  logic                            fr_valid;
  logic [2:0]                      fr_count;
  logic [SLOTS-1:0][TIME_BITS-1:0] fr_time;
  logic [SLOTS-1:0][1:0]           fr_lane;
  logic [SLOTS-1:0]                fr_pol;
  logic [6:0]                      fr_seg;
  logic                            fr_span_start;
  logic                            fr_restart;
  logic [23:0]                     fr_seg_start;
  logic [TIME_BITS-1:0]            fr_tref;
  logic [23:0]                     fr_tprev;
  logic                            fr_take;
  logic [24:0]                     seg_len;

  // Detector inputs
  logic [31:0]                     pd_freq;
  logic [SLOTS-1:0][23:0]          pd_offset;
  logic [31:0]                     pd_phase;

  // Loop filter
  logic                            bd_update;
  logic [SLOTS-1:0]                bd_mask;
  logic [TIME_BITS-1:0]            bd_advance;
  logic [2:0]                      bd_index;
  logic                            load_state;
  logic [31:0]                     load_freq;
  logic                            upd_valid;
  logic [2:0]                      upd_index;
  logic [31:0]                     state_phase_low;
  logic [31:0]                     state_freq_high;

  ssca_edge_queue #(.SLOTS(SLOTS)) edge_queue (
    .clk           (clk),
    .rst           (rst),
    .mw_valid      (mw_valid),
    .mw_window     (mw_window),
    .mw_push       (mw_push),
    .mw_count      (mw_count),
    .mw_time       (mw_time),
    .mw_lane       (mw_lane),
    .mw_pol        (mw_pol),
    .mw_first_join (mw_first_join),
    .joined_any    (joined_any),
    .eq_room       (eq_room),
    .next_start    (next_start),
    .next_next_start (next_next_start),
    .next_after    (next_after),
    .tref_now      (tref_now),
    .tref_after    (tref_after),
    .room          (room),
    .head_fill     (head_fill),
    .head_more     (head_more),
    .head_time     (head_time),
    .head_lane     (head_lane),
    .head_pol      (head_pol),
    .head_step     (head_step),
    .head_mark     (head_mark),
    .head_before_start (head_before_start),
    .head_before_next  (head_before_next),
    .head_before_after (head_before_after),
    .head_far_now      (head_far_now),
    .head_far_after    (head_far_after),
    .head_near         (head_near),
    .head_in_room      (head_in_room),
    .head_place_before (head_place_before),
    .since_push    (since_push),
    .front_window  (front_window),
    .joined        (joined),
    .pop           (pop)
  );

  ssca_repack #(.SLOTS(SLOTS)) repack (
    .clk           (clk),
    .rst           (rst),
    .cfg_seg_len   (cfg_seg_len),
    .cfg_span_exp  (cfg_span_exp),
    .restart_req   (restart_req),
    .head_fill     (head_fill),
    .head_more     (head_more),
    .head_time     (head_time),
    .head_lane     (head_lane),
    .head_pol      (head_pol),
    .head_step     (head_step),
    .head_mark     (head_mark),
    .head_before_start (head_before_start),
    .head_before_next  (head_before_next),
    .head_before_after (head_before_after),
    .head_far_now      (head_far_now),
    .head_far_after    (head_far_after),
    .head_near         (head_near),
    .head_in_room      (head_in_room),
    .head_place_before (head_place_before),
    .since_push    (since_push),
    .front_window  (front_window),
    .joined        (joined),
    .pop           (pop),
    .next_start    (next_start),
    .next_next_start (next_next_start),
    .next_after    (next_after),
    .tref_now      (tref_now),
    .tref_after    (tref_after),
    .room          (room),
    .fr_valid      (fr_valid),
    .fr_count      (fr_count),
    .fr_time       (fr_time),
    .fr_lane       (fr_lane),
    .fr_pol        (fr_pol),
    .fr_seg        (fr_seg),
    .fr_span_start (fr_span_start),
    .fr_restart    (fr_restart),
    .fr_seg_start  (fr_seg_start),
    .fr_tref       (fr_tref),
    .fr_tprev      (fr_tprev),
    .fr_take       (fr_take),
    .seg_len       (seg_len)
  );

  ssca_loop #(.SLOTS(SLOTS)) loop (
    .clk           (clk),
    .rst           (rst),
    .fr_valid      (fr_valid),
    .fr_count      (fr_count),
    .fr_time       (fr_time),
    .fr_lane       (fr_lane),
    .fr_pol        (fr_pol),
    .fr_seg        (fr_seg),
    .fr_span_start (fr_span_start),
    .fr_restart    (fr_restart),
    .fr_seg_start  (fr_seg_start),
    .fr_tref       (fr_tref),
    .fr_tprev      (fr_tprev),
    .fr_take       (fr_take),
    .seg_len       (seg_len),
    .cfg_freq_init (cfg_freq_init),
    .arm_req       (arm_req),
    .oq_credit     (oq_credit),
    .hd_valid      (hd_valid),
    .hd_seg        (hd_seg),
    .hd_span_start (hd_span_start),
    .hd_restart    (hd_restart),
    .er_valid      (er_valid),
    .er_count      (er_count),
    .er_time       (er_time),
    .er_lane       (er_lane),
    .er_pol        (er_pol),
    .er_seg        (er_seg),
    .er_arm        (er_arm),
    .ssc_seg_len   (ssc_seg_len),
    .restart_inc   (restart_inc),
    .loop_running  (loop_running),
    .pd_freq       (pd_freq),
    .pd_offset     (pd_offset),
    .pd_phase      (pd_phase),
    .bd_valid      (bd_valid),
    .bd_update     (bd_update),
    .bd_count      (bd_count),
    .bd_mask       (bd_mask),
    .bd_place      (bd_place),
    .bd_seg        (bd_seg),
    .bd_span_start (bd_span_start),
    .bd_restart    (bd_restart),
    .bd_arm        (bd_arm),
    .bd_advance    (bd_advance),
    .bd_index      (bd_index),
    .load_state    (load_state),
    .load_freq     (load_freq),
    .upd_valid     (upd_valid),
    .upd_index     (upd_index),
    .state_phase_low (state_phase_low),
    .state_freq_high (state_freq_high)
  );

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    ssca_phase_detector phase_detector (
      .clk    (clk),
      .freq   (pd_freq),
      .offset (pd_offset[i]),
      .phase  (pd_phase),
      .raw    (bd_raw[i])
    );
  end

  ssca_loop_filter #(.SLOTS(SLOTS)) loop_filter (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (bd_update),
    .in_mask    (bd_mask),
    .in_raw     (bd_raw),
    .in_advance (bd_advance),
    .in_index   (bd_index),
    .cfg_kp     (cfg_kp),
    .cfg_ki     (cfg_ki),
    .cfg_kr     (cfg_kr),
    .load_state (load_state),
    .load_freq  (load_freq),
    .upd_valid  (upd_valid),
    .upd_index  (upd_index),
    .state_phase_low (state_phase_low),
    .state_freq_high (state_freq_high)
  );

endmodule

`default_nettype wire
