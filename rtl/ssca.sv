// Chipinge-SSCA top level
`default_nettype none

module ssca #(
  parameter int SLOTS = 3
) (
  input  logic         rx_clk0,
  input  logic         rx0_rst_n,
  input  logic         rx0_valid,
  input  logic         rx0_polarity,
  input  logic [21:0]  rx0_stamp,

  input  logic         rx_clk1,
  input  logic         rx1_rst_n,
  input  logic         rx1_valid,
  input  logic         rx1_polarity,
  input  logic [21:0]  rx1_stamp,

  input  logic         rx_clk2,
  input  logic         rx2_rst_n,
  input  logic         rx2_valid,
  input  logic         rx2_polarity,
  input  logic [21:0]  rx2_stamp,

  input  logic         rx_clk3,
  input  logic         rx3_rst_n,
  input  logic         rx3_valid,
  input  logic         rx3_polarity,
  input  logic [21:0]  rx3_stamp,

  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic [127:0] tie_data,
  output logic         tie_valid,
  input  logic         tie_ready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import ssca_pkg::LANES;
  import ssca_pkg::RECORD_BITS;
  import ssca_pkg::TIME_BITS;
  import ssca_pkg::WINDOW_BITS;

  // Scan chains are stitched in the flow
  assign scan_out = 16'b0;

  logic unused_scan;

  assign unused_scan = ^scan_in;

  // Core reset
  logic rst;

  ssca_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // Lanes
  logic [LANES-1:0]                  rx_clk;
  logic [LANES-1:0]                  rx_rst_n;
  logic [LANES-1:0]                  rx_valid;
  logic [LANES-1:0]                  rx_polarity;
  logic [LANES-1:0][21:0]            rx_stamp;

  logic [LANES-1:0]                  lane_rd_valid;
  logic [LANES-1:0][RECORD_BITS-1:0] lane_rd_record;
  logic [LANES-1:0]                  lane_rd_pop;
  logic [LANES-1:0]                  lane_in_reset;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n};
  assign rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_polarity = {rx3_polarity, rx2_polarity, rx1_polarity, rx0_polarity};
  assign rx_stamp = {rx3_stamp, rx2_stamp, rx1_stamp, rx0_stamp};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ssca_lane lane_unit (
      .rx_clk        (rx_clk[lane]),
      .rx_rst_n      (rx_rst_n[lane]),
      .test_mode     (test_mode),
      .rx_valid      (rx_valid[lane]),
      .rx_polarity   (rx_polarity[lane]),
      .rx_stamp      (rx_stamp[lane]),
      .core_clk      (core_clk),
      .core_rst      (rst),
      .rd_valid      (lane_rd_valid[lane]),
      .rd_record     (lane_rd_record[lane]),
      .rd_pop        (lane_rd_pop[lane]),
      .lane_in_reset (lane_in_reset[lane])
    );
  end

  // Merge
  logic [LANES-1:0]                  lane_en;
  logic [25:0]                       window_base;
  logic [5:0]                        eq_room;

  logic                              mw_valid;
  logic [WINDOW_BITS-1:0]            mw_window;
  logic                              mw_push;
  logic [2:0]                        mw_count;
  logic [LANES-1:0][TIME_BITS-1:0]   mw_time;
  logic [LANES-1:0][1:0]             mw_lane;
  logic [LANES-1:0]                  mw_pol;
  logic                              mw_first_join;
  logic                              joined_any;

  logic [LANES-1:0]                  joined;
  logic [LANES-1:0]                  accepted_inc;
  logic [LANES-1:0]                  refused_inc;
  logic [LANES-1:0]                  late_inc;
  logic [LANES-1:0]                  timeout_inc;
  logic [LANES-1:0]                  seq_err_inc;

  ssca_merge merge (
    .clk           (core_clk),
    .rst           (rst),
    .rd_valid      (lane_rd_valid),
    .rd_record     (lane_rd_record),
    .lane_in_reset (lane_in_reset),
    .rd_pop        (lane_rd_pop),
    .lane_en       (lane_en),
    .window_base   (window_base),
    .eq_room       (eq_room),
    .mw_valid      (mw_valid),
    .mw_window     (mw_window),
    .mw_push       (mw_push),
    .mw_count      (mw_count),
    .mw_time       (mw_time),
    .mw_lane       (mw_lane),
    .mw_pol        (mw_pol),
    .mw_first_join (mw_first_join),
    .joined_any    (joined_any),
    .joined        (joined),
    .accepted_inc  (accepted_inc),
    .refused_inc   (refused_inc),
    .late_inc      (late_inc),
    .timeout_inc   (timeout_inc),
    .seq_err_inc   (seq_err_inc)
  );

  // Tracking loop
  logic [31:0]                   freq_init;
  logic [15:0]                   kp;
  logic [15:0]                   ki;
  logic [15:0]                   kr;
  logic [24:0]                   seg_len;
  logic [2:0]                    span_exp;
  logic                          restart_req;
  logic                          arm_req;
  logic [2:0]                    oq_credit;

  logic                          hd_valid;
  logic [6:0]                    hd_seg;
  logic                          hd_span_start;
  logic                          hd_restart;

  logic                          bd_valid;
  logic [2:0]                    bd_count;
  logic [SLOTS-1:0][31:0]        bd_raw;
  logic [SLOTS-1:0][23:0]        bd_place;
  logic [6:0]                    bd_seg;
  logic                          bd_span_start;
  logic                          bd_restart;
  logic                          bd_arm;

  logic                          er_valid;
  logic [2:0]                    er_count;
  logic [SLOTS-1:0][TIME_BITS-1:0] er_time;
  logic [SLOTS-1:0][1:0]         er_lane;
  logic [SLOTS-1:0]              er_pol;
  logic [6:0]                    er_seg;
  logic                          er_arm;

  logic [24:0]                   ssc_seg_len;
  logic                          restart_inc;
  logic                          loop_running;

  ssca_track #(
    .SLOTS (SLOTS)
  ) track (
    .clk           (core_clk),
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
    .cfg_freq_init (freq_init),
    .cfg_kp        (kp),
    .cfg_ki        (ki),
    .cfg_kr        (kr),
    .cfg_seg_len   (seg_len),
    .cfg_span_exp  (span_exp),
    .restart_req   (restart_req),
    .arm_req       (arm_req),
    .oq_credit     (oq_credit),
    .hd_valid      (hd_valid),
    .hd_seg        (hd_seg),
    .hd_span_start (hd_span_start),
    .hd_restart    (hd_restart),
    .bd_valid      (bd_valid),
    .bd_count      (bd_count),
    .bd_raw        (bd_raw),
    .bd_place      (bd_place),
    .bd_seg        (bd_seg),
    .bd_span_start (bd_span_start),
    .bd_restart    (bd_restart),
    .bd_arm        (bd_arm),
    .er_valid      (er_valid),
    .er_count      (er_count),
    .er_time       (er_time),
    .er_lane       (er_lane),
    .er_pol        (er_pol),
    .er_seg        (er_seg),
    .er_arm        (er_arm),
    .ssc_seg_len   (ssc_seg_len),
    .restart_inc   (restart_inc),
    .loop_running  (loop_running)
  );

  // SSC profile and correction
  logic                   pr_req;
  logic [8:0]             pr_addr;
  logic                   pr_ack;
  logic [31:0]            pr_data;

  logic                   tv_valid;
  logic [2:0]             tv_count;
  logic [SLOTS-1:0][31:0] tv_tie;
  logic                   tv_arm;

  logic                   profile_inc;
  logic                   skip_inc;
  logic                   profile_applied;
  logic                   estimator_busy;
  logic                   applied_bank;

  ssca_ssc #(
    .SLOTS (SLOTS)
  ) ssc (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .hd_valid        (hd_valid),
    .hd_seg          (hd_seg),
    .hd_span_start   (hd_span_start),
    .hd_restart      (hd_restart),
    .bd_valid        (bd_valid),
    .bd_count        (bd_count),
    .bd_raw          (bd_raw),
    .bd_place        (bd_place),
    .bd_seg          (bd_seg),
    .bd_span_start   (bd_span_start),
    .bd_restart      (bd_restart),
    .bd_arm          (bd_arm),
    .ssc_seg_len     (ssc_seg_len),
    .pr_req          (pr_req),
    .pr_addr         (pr_addr),
    .pr_ack          (pr_ack),
    .pr_data         (pr_data),
    .tv_valid        (tv_valid),
    .tv_count        (tv_count),
    .tv_tie          (tv_tie),
    .tv_arm          (tv_arm),
    .profile_inc     (profile_inc),
    .skip_inc        (skip_inc),
    .profile_applied (profile_applied),
    .estimator_busy  (estimator_busy),
    .applied_bank    (applied_bank)
  );

  // Output stream
  logic [2:0] tie_count_inc;

  ssca_out_queue #(
    .SLOTS (SLOTS)
  ) out_queue (
    .clk           (core_clk),
    .rst           (rst),
    .tv_valid      (tv_valid),
    .tv_count      (tv_count),
    .tv_tie        (tv_tie),
    .tie_valid     (tie_valid),
    .tie_data      (tie_data),
    .tie_ready     (tie_ready),
    .oq_credit     (oq_credit),
    .tie_count_inc (tie_count_inc)
  );

  // Records
  logic [1:0]  rec_state;
  logic [11:0] rec_edge_count;
  logic [10:0] rec_tie_count;
  logic        rec_rd_req;
  logic        rec_rd_tie;
  logic [11:0] rec_rd_addr;
  logic        rec_rd_ack;
  logic [31:0] rec_rd_data;

  ssca_records #(
    .SLOTS (SLOTS)
  ) records (
    .clk        (core_clk),
    .rst        (rst),
    .test_en    (scan_en),
    .arm        (arm_req),
    .er_valid   (er_valid),
    .er_count   (er_count),
    .er_time    (er_time),
    .er_lane    (er_lane),
    .er_pol     (er_pol),
    .er_seg     (er_seg),
    .er_arm     (er_arm),
    .tv_valid   (tv_valid),
    .tv_count   (tv_count),
    .tv_tie     (tv_tie),
    .tv_arm     (tv_arm),
    .state      (rec_state),
    .edge_count (rec_edge_count),
    .tie_count  (rec_tie_count),
    .rd_req     (rec_rd_req),
    .rd_tie     (rec_rd_tie),
    .rd_addr    (rec_rd_addr),
    .rd_ack     (rec_rd_ack),
    .rd_data    (rec_rd_data)
  );

  // Registers and bridge
  logic        bridge_req;
  logic        bridge_write;
  logic [13:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        core_ready;

  ssca_ahb_slave #(
    .SLOTS (SLOTS)
  ) ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_error (bridge_error),
    .bridge_rdata (bridge_rdata),
    .core_ready   (core_ready)
  );

  ssca_regfile regfile (
    .clk             (core_clk),
    .rst             (rst),
    .bridge_req      (bridge_req),
    .bridge_write    (bridge_write),
    .bridge_addr     (bridge_addr),
    .bridge_wdata    (bridge_wdata),
    .bridge_ack      (bridge_ack),
    .bridge_error    (bridge_error),
    .bridge_rdata    (bridge_rdata),
    .core_ready      (core_ready),
    .lane_en         (lane_en),
    .restart_req     (restart_req),
    .freq_init       (freq_init),
    .kp              (kp),
    .ki              (ki),
    .kr              (kr),
    .seg_len         (seg_len),
    .span_exp        (span_exp),
    .window_base     (window_base),
    .arm_req         (arm_req),
    .joined          (joined),
    .profile_applied (profile_applied),
    .estimator_busy  (estimator_busy),
    .loop_running    (loop_running),
    .applied_bank    (applied_bank),
    .accepted_inc    (accepted_inc),
    .refused_inc     (refused_inc),
    .late_inc        (late_inc),
    .timeout_inc     (timeout_inc),
    .seq_err_inc     (seq_err_inc),
    .restart_inc     (restart_inc),
    .profile_inc     (profile_inc),
    .skip_inc        (skip_inc),
    .tie_count_inc   (tie_count_inc),
    .rec_state       (rec_state),
    .rec_edge_count  (rec_edge_count),
    .rec_tie_count   (rec_tie_count),
    .rec_rd_req      (rec_rd_req),
    .rec_rd_tie      (rec_rd_tie),
    .rec_rd_addr     (rec_rd_addr),
    .rec_rd_ack      (rec_rd_ack),
    .rec_rd_data     (rec_rd_data),
    .pr_req          (pr_req),
    .pr_addr         (pr_addr),
    .pr_ack          (pr_ack),
    .pr_data         (pr_data)
  );

endmodule

`default_nettype wire
