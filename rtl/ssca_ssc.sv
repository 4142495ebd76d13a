// SSC profile unit: accumulation, estimator, coefficient banks and correction
//
// Raw TIE is summed per segment into the accumulating pair of banks, and at a
// span end the estimator turns the finished pair into a profile in the idle
// coefficient bank. The span in which the loop restarted holds its pull-in, so
// its pair is emptied at the first span end instead and the first profile
// comes from the span after. The bank swap and the estimator start are both
// decided at a batch's header, so an estimator that finishes before the
// batch's data arrives cannot change what that batch sees. The correction
// subtracts the applied profile from every slot's raw TIE.
`default_nettype none

module ssca_ssc #(
  parameter int SLOTS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   hd_valid,
  input  logic [6:0]             hd_seg,
  input  logic                   hd_span_start,
  input  logic                   hd_restart,

  input  logic                   bd_valid,
  input  logic [2:0]             bd_count,
  input  logic [SLOTS-1:0][31:0] bd_raw,
  input  logic [SLOTS-1:0][23:0] bd_place,
  input  logic [6:0]             bd_seg,
  input  logic                   bd_span_start,
  input  logic                   bd_restart,
  input  logic                   bd_arm,

  input  logic [24:0]            ssc_seg_len,

  input  logic                   pr_req,
  input  logic [8:0]             pr_addr,
  output logic                   pr_ack,
  output logic [31:0]            pr_data,

  output logic                   tv_valid,
  output logic [2:0]             tv_count,
  output logic [SLOTS-1:0][31:0] tv_tie,
  output logic                   tv_arm,

  output logic                   profile_inc,
  output logic                   skip_inc,
  output logic                   profile_applied,
  output logic                   estimator_busy,
  output logic                   applied_bank
);

  // Span control
  logic header_restart;
  logic header_span;
  logic acquiring;
  logic discard;
  logic swap;
  logic estimate_start;
  logic estimate_finish;
  logic estimate_bank;
  logic profile_ready;
  logic accumulating_pair;
  logic batch_applied;
  logic batch_bank;
  logic batch_pair;
  logic [1:0] bank_valid;

  assign header_restart = hd_valid && hd_restart;
  assign header_span = hd_valid && hd_span_start && !hd_restart;
  assign discard = header_span && acquiring;
  assign swap = header_span && profile_ready;
  assign estimate_start = header_span && !acquiring && !estimator_busy;

  assign batch_applied = !header_restart && (profile_applied || swap);
  assign batch_bank = applied_bank ^ swap;
  assign batch_pair = !header_restart && (accumulating_pair ^ estimate_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulating_pair <= 1'b0;
      acquiring <= 1'b0;
      profile_applied <= 1'b0;
      applied_bank <= 1'b0;
      profile_ready <= 1'b0;
      estimate_bank <= 1'b0;
      bank_valid <= '0;
      profile_inc <= 1'b0;
      skip_inc <= 1'b0;
    end else begin
      profile_inc <= swap;
      skip_inc <= header_span && estimator_busy;

      if (hd_valid) begin
        accumulating_pair <= batch_pair;
        profile_applied <= batch_applied;
        applied_bank <= batch_bank;
      end

      if (header_restart) begin
        acquiring <= 1'b1;
      end else if (header_span) begin
        acquiring <= 1'b0;
      end

      if (header_restart) begin
        profile_ready <= 1'b0;
        bank_valid <= '0;
      end else if (estimate_start) begin
        profile_ready <= 1'b0;
        estimate_bank <= !batch_bank;
        bank_valid[!batch_bank] <= 1'b0;
      end else if (estimate_finish) begin
        profile_ready <= 1'b1;
        bank_valid[estimate_bank] <= 1'b1;
      end
    end
  end

  // Header to data delay
  logic [3:0] pair_delay;
  logic [3:0] discard_delay;

  always_ff @(posedge clk) begin
    pair_delay <= {pair_delay[2:0], batch_pair};
    discard_delay <= {discard_delay[2:0], discard};
  end

  // Accumulators
  logic            estimate_rd_en;
  logic            estimate_pair;
  logic [6:0]      estimate_rd_addr;
  logic [1:0][63:0] estimate_rd_data;
  logic            estimate_clear;

  ssca_accumulator #(
    .SLOTS (SLOTS)
  ) u_accumulator (
    .clk              (clk),
    .rst              (rst),
    .batch_valid      (bd_valid),
    .batch_clear      (bd_restart || discard_delay[3]),
    .batch_pair       (pair_delay[3]),
    .batch_seg        (bd_seg),
    .batch_count      (bd_count),
    .batch_raw        (bd_raw),
    .estimate_rd_en   (estimate_rd_en),
    .estimate_pair    (estimate_pair),
    .estimate_rd_addr (estimate_rd_addr),
    .estimate_rd_data (estimate_rd_data),
    .estimate_clear   (estimate_clear)
  );

  // Estimator
  logic        coef_wr_en;
  logic [6:0]  coef_wr_addr;
  logic [63:0] coef_wr_data;

  ssca_estimator u_estimator (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (estimate_start),
    .start_pair   (accumulating_pair),
    .stop         (header_restart),
    .seg_len      (ssc_seg_len),
    .busy         (estimator_busy),
    .finish       (estimate_finish),
    .accumulator_rd_en    (estimate_rd_en),
    .accumulator_pair     (estimate_pair),
    .accumulator_rd_addr  (estimate_rd_addr),
    .accumulator_rd_data  (estimate_rd_data),
    .accumulator_clear    (estimate_clear),
    .coef_wr_en   (coef_wr_en),
    .coef_wr_addr (coef_wr_addr),
    .coef_wr_data (coef_wr_data)
  );

  // Coefficient banks
  logic       pr_pending;
  logic [8:0] pr_addr_held;
  logic       pr_issue;
  logic [1:0] pr_read_delay;
  logic       pr_bank_valid_d1;
  logic       pr_bank_valid_d2;

  logic [1:0]       correction_rd_en;
  logic [6:0]       correction_rd_addr;
  logic [1:0]       coef_rd_en;
  logic [1:0][6:0]  coef_rd_addr;
  logic [1:0][63:0] coef_rd_data;
  logic [1:0]       profile_rd;

  for (genvar b = 0; b < 2; b++) begin : g_coef
    assign coef_rd_en[b] = correction_rd_en[b] || profile_rd[b];
    assign coef_rd_addr[b] = correction_rd_en[b] ? correction_rd_addr : pr_addr_held[7:1];

    ssca_sram_2p_128x64 u_bank (
      .clk     (clk),
      .rd_en   (coef_rd_en[b]),
      .rd_addr (coef_rd_addr[b]),
      .rd_data (coef_rd_data[b]),
      .wr_en   (coef_wr_en && estimate_bank == 1'(b)),
      .wr_addr (coef_wr_addr),
      .wr_data (coef_wr_data)
    );
  end

  // Correction
  ssca_correction #(
    .SLOTS (SLOTS)
  ) u_correction (
    .clk          (clk),
    .rst          (rst),
    .hd_valid     (hd_valid),
    .hd_seg       (hd_seg),
    .hd_applied   (batch_applied),
    .hd_bank      (batch_bank),
    .coef_rd_en   (correction_rd_en),
    .coef_rd_addr (correction_rd_addr),
    .coef_rd_data (coef_rd_data),
    .bd_valid     (bd_valid),
    .bd_count     (bd_count),
    .bd_raw       (bd_raw),
    .bd_place     (bd_place),
    .bd_arm       (bd_arm),
    .tv_valid     (tv_valid),
    .tv_count     (tv_count),
    .tv_tie       (tv_tie),
    .tv_arm       (tv_arm)
  );

  // Profile window reads wait for a cycle in which no header reads that bank
  assign pr_issue = pr_pending && !correction_rd_en[pr_addr_held[8]];
  assign profile_rd[0] = pr_issue && !pr_addr_held[8];
  assign profile_rd[1] = pr_issue && pr_addr_held[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      pr_pending <= 1'b0;
      pr_read_delay <= '0;
      pr_ack <= 1'b0;
    end else begin
      pr_pending <= pr_req || (pr_pending && !pr_issue);
      pr_read_delay <= {pr_read_delay[0], pr_issue};
      pr_ack <= pr_read_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    if (pr_req) begin
      pr_addr_held <= pr_addr;
    end
    pr_bank_valid_d1 <= bank_valid[pr_addr_held[8]];
    pr_bank_valid_d2 <= pr_bank_valid_d1;
    if (pr_read_delay[1]) begin
      if (!pr_bank_valid_d2) begin
        pr_data <= '0;
      end else if (pr_addr_held[0]) begin
        pr_data <= coef_rd_data[pr_addr_held[8]][63:32];
      end else begin
        pr_data <= coef_rd_data[pr_addr_held[8]][31:0];
      end
    end
  end

  // Header and data of one batch are exactly four cycles apart
  logic [3:0] header_valid_delay;
  logic [3:0] header_restart_delay;
  logic [3:0] header_span_delay;
  logic [3:0][6:0] header_seg_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid_delay <= '0;
    end else begin
      header_valid_delay <= {header_valid_delay[2:0], hd_valid};
    end
  end

  always_ff @(posedge clk) begin
    header_restart_delay <= {header_restart_delay[2:0], hd_restart};
    header_span_delay <= {header_span_delay[2:0], hd_span_start};
    header_seg_delay <= {header_seg_delay[2:0], hd_seg};
  end

  assert property (@(posedge clk) disable iff (rst) bd_valid == header_valid_delay[3])
    else $error("ssca_ssc: batch data without its header four cycles before");
  assert property (@(posedge clk) disable iff (rst)
                   !bd_valid || (bd_seg == header_seg_delay[3] && bd_restart == header_restart_delay[3]
                                 && bd_span_start == header_span_delay[3]))
    else $error("ssca_ssc: batch data does not match its header");
  assert property (@(posedge clk) disable iff (rst) !(pr_req && pr_pending))
    else $error("ssca_ssc: profile read requested while one is pending");

endmodule

`default_nettype wire
