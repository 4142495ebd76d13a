// TIE correction: subtracts the SSC profile at each edge's place
//
// The batch's header reads its segment's {slope, node} word from the bank that
// applies to it, so the word is ready before the batch's data arrives four
// cycles later. Each slot then subtracts node + floor(slope * place / 2^12)
// from its raw TIE and scales and saturates the difference into a TIE value,
// four cycles after the data.
`default_nettype none

module ssca_correction #(
  parameter int SLOTS = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   hd_valid,
  input  logic [6:0]             hd_seg,
  input  logic                   hd_applied,
  input  logic                   hd_bank,

  output logic [1:0]             coef_rd_en,
  output logic [6:0]             coef_rd_addr,
  input  logic [1:0][63:0]       coef_rd_data,

  input  logic                   bd_valid,
  input  logic [2:0]             bd_count,
  input  logic [SLOTS-1:0][31:0] bd_raw,
  input  logic [SLOTS-1:0][23:0] bd_place,
  input  logic                   bd_arm,

  output logic                   tv_valid,
  output logic [2:0]             tv_count,
  output logic [SLOTS-1:0][31:0] tv_tie,
  output logic                   tv_arm
);

  // Edges of one batch lie less than 1,024 ticks apart (2,048 at three slots)
  // in one segment, so each slot's place is slot 0's place plus a short
  // offset. Only slot 0 needs the full 32 x 24 product, split in two halves.
  localparam int OFFSET_BITS = SLOTS == 3 ? 11 : 10;
  localparam int HALF_BITS = 12;

  // Coefficient read
  logic [1:0]  coef_applied;
  logic [1:0]  coef_bank;
  logic [63:0] coef_p3;
  logic [63:0] coef_p4;
  logic [31:0] slope;
  logic [31:0] node;

  assign coef_rd_en[0] = hd_valid && hd_applied && !hd_bank;
  assign coef_rd_en[1] = hd_valid && hd_applied && hd_bank;
  assign coef_rd_addr = hd_seg;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_applied <= '0;
    end else begin
      coef_applied <= {coef_applied[0], hd_valid && hd_applied};
    end
  end

  always_ff @(posedge clk) begin
    coef_bank <= {coef_bank[0], hd_bank};
    coef_p3 <= coef_applied[1] ? coef_rd_data[coef_bank[1]] : '0;
    coef_p4 <= coef_p3;
  end

  assign slope = coef_p4[63:32];
  assign node = coef_p4[31:0];

  // Control
  logic [3:0] valid_delay;
  logic [3:0] arm_delay;
  logic [2:0] count_p5;
  logic [2:0] count_p6;
  logic [2:0] count_p7;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
      arm_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[2:0], bd_valid};
      arm_delay <= {arm_delay[2:0], bd_valid && bd_arm};
    end
  end

  always_ff @(posedge clk) begin
    count_p5 <= bd_count;
    count_p6 <= count_p5;
    count_p7 <= count_p6;
    tv_count <= count_p7;
  end

  assign tv_valid = valid_delay[3];
  assign tv_arm = arm_delay[3];

  // Slot 0 product
  logic [31:0] slope_p5;
  logic [43:0] half_low_p5;
  logic [43:0] half_high_p5;
  logic [55:0] base_p6;

  always_ff @(posedge clk) begin
    slope_p5 <= slope;
    half_low_p5 <= 44'($signed(slope)) * 44'($signed({1'b0, bd_place[0][HALF_BITS-1:0]}));
    half_high_p5 <= 44'($signed(slope)) * 44'($signed({1'b0, bd_place[0][2*HALF_BITS-1:HALF_BITS]}));
    base_p6 <= (56'($signed(half_high_p5)) << HALF_BITS) + 56'($signed(half_low_p5));
  end

  // Slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [OFFSET_BITS-1:0] offset_p5;
    logic [32:0]            residue_p5;
    logic [32:0]            residue_p6;
    logic [42:0]            step_p6;
    logic signed [57:0]     total;
    logic [43:0]            scaled_p7;

    // Offset from slot 0 and raw TIE less the node
    always_ff @(posedge clk) begin
      offset_p5 <= bd_place[i][OFFSET_BITS-1:0] - bd_place[0][OFFSET_BITS-1:0];
      residue_p5 <= 33'($signed(bd_raw[i])) - 33'($signed(node));
    end

    always_ff @(posedge clk) begin
      step_p6 <= 43'($signed(slope_p5)) * 43'($signed({1'b0, offset_p5}));
      residue_p6 <= residue_p5;
    end

    // Filling the residue's low bits with ones turns the floor of the
    // profile into a floor of the whole difference, so one three-input
    // subtract gives floor(v / 4) in bits 57:14.
    assign total = 58'($signed({residue_p6, 12'hFFF})) - 58'($signed(base_p6))
                 - 58'($signed(step_p6));

    always_ff @(posedge clk) begin
      scaled_p7 <= 44'(total >>> 14);
    end

    // Saturate short of the filler
    always_ff @(posedge clk) begin
      if (scaled_p7[43:31] != {13{scaled_p7[31]}}) begin
        tv_tie[i] <= {scaled_p7[43], {30{!scaled_p7[43]}}, 1'b1};
      end else if (scaled_p7[31:0] == 32'h8000_0000) begin
        tv_tie[i] <= 32'h8000_0001;
      end else begin
        tv_tie[i] <= scaled_p7[31:0];
      end
    end

    assert property (@(posedge clk) disable iff (rst)
                     !(bd_valid && bd_count > 3'(i)) || bd_place[i] - bd_place[0] < 24'(1 << OFFSET_BITS))
      else $error("ssca_correction: slot %0d lies too far from slot 0", i);
  end

endmodule

`default_nettype wire
