// SSC segment accumulators: two pairs of even and odd slot banks
//
// Every batch adds its edge count and raw TIE sum to its own segment's entry
// in the bank of each slot group that carries an edge, by a read-modify-write
// over four cycles (read, wait, add, write). Results still on their way to
// the macro are forwarded to later reads of the same entry. Entry valid bits
// live in flops, so a batch's clear or the estimator's takes one cycle and an
// invalid entry reads as zero whatever the macro holds.
`default_nettype none

module ssca_accumulator #(
  parameter int SLOTS = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   batch_valid,
  input  logic                   batch_clear,
  input  logic                   batch_pair,
  input  logic [6:0]             batch_seg,
  input  logic [2:0]             batch_count,
  input  logic [SLOTS-1:0][31:0] batch_raw,

  input  logic                   estimate_rd_en,
  input  logic                   estimate_pair,
  input  logic [6:0]             estimate_rd_addr,
  output logic [1:0][63:0]       estimate_rd_data,
  input  logic                   estimate_clear
);

  localparam int SEGMENTS = ssca_pkg::SEGMENTS;
  localparam int GROUP_SLOTS = (SLOTS + 1) / 2;

  typedef struct packed {
    logic [15:0] count;
    logic [47:0] sum;
  } entry_t;

  // Bank b holds pair b[1] and slot group b[0]
  logic [3:0][SEGMENTS-1:0] entry_valid;
  logic [3:0]               batch_rd;
  logic [3:0]               estimate_rd;
  logic [3:0]               bank_rd_en;
  logic [3:0][6:0]          bank_rd_addr;
  logic [3:0][63:0]         bank_rd_data;
  logic [3:0]               bank_wr_en;
  logic [3:0]               batch_lookup;
  logic [3:0]               estimate_lookup;

  logic                           kill;
  logic [2*GROUP_SLOTS-1:0][31:0] raw;

  // A clearing batch (a restart, or the first span end after one) empties
  // both pairs, so it also cancels the writes of older batches still in the
  // pipeline.
  assign kill = batch_valid && batch_clear;
  assign raw = (2 * GROUP_SLOTS * 32)'(batch_raw);

  // Per-group pipeline
  logic [1:0]       wait_live;
  logic [1:0]       wait_valid;
  logic [1:0][1:0]  wait_count;
  logic [1:0][33:0] wait_sum;
  logic             wait_pair;
  logic [6:0]       wait_seg;

  logic [1:0]       add_live;
  logic [1:0]       add_valid;
  logic [1:0][1:0]  add_count;
  logic [1:0][33:0] add_sum;
  logic             add_pair;
  logic [6:0]       add_seg;
  logic [1:0][2:0]  add_forward;

  logic [1:0]       write_live;
  logic [1:0]       write_pair;
  logic [1:0][6:0]  write_seg;
  entry_t [1:0]     write_entry;

  logic [1:0]       last_live;
  logic [1:0]       last_pair;
  logic [1:0][6:0]  last_seg;
  entry_t [1:0]     last_entry;

  entry_t [1:0]     older_entry;

  // Estimator read
  logic [1:0] estimate_pair_delay;
  logic [1:0] estimate_valid_d1;
  logic [1:0] estimate_valid_d2;

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam logic PAIR = 1'(b / 2);
    localparam int GROUP = b % 2;

    assign batch_rd[b] = batch_valid && batch_pair == PAIR && batch_count > 3'(GROUP);
    assign estimate_rd[b] = estimate_rd_en && estimate_pair == PAIR;
    assign bank_rd_en[b] = batch_rd[b] || estimate_rd[b];
    assign bank_rd_addr[b] = batch_rd[b] ? batch_seg : estimate_rd_addr;
    assign bank_wr_en[b] = write_live[GROUP] && write_pair[GROUP] == PAIR;

    // Valid bits are looked up on both addresses, so that the batch count
    // does not reach the lookup. A batch and the estimator never read one bank.
    assign batch_lookup[b] = entry_valid[b][batch_seg];
    assign estimate_lookup[b] = entry_valid[b][estimate_rd_addr];

    ssca_sram_2p_128x64 u_bank (
      .clk     (clk),
      .rd_en   (bank_rd_en[b]),
      .rd_addr (bank_rd_addr[b]),
      .rd_data (bank_rd_data[b]),
      .wr_en   (bank_wr_en[b]),
      .wr_addr (write_seg[GROUP]),
      .wr_data (write_entry[GROUP])
    );

    always_ff @(posedge clk) begin
      if (rst || kill || (estimate_clear && estimate_pair == PAIR)) begin
        entry_valid[b] <= '0;
      end else if (bank_wr_en[b]) begin
        entry_valid[b][write_seg[GROUP]] <= 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (rst) !(batch_rd[b] && estimate_rd[b]))
      else $error("ssca_accumulator: bank %0d read by a batch and the estimator", b);
    assert property (@(posedge clk) disable iff (rst) !(estimate_rd[b] && bank_wr_en[b]))
      else $error("ssca_accumulator: bank %0d written while the estimator reads it", b);
  end

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic [1:0]  delta_count;
    logic [33:0] delta_sum;
    entry_t      base;
    entry_t      memory_entry;

    // Group count and sum
    always_comb begin
      delta_count = '0;
      delta_sum = '0;
      for (int k = 0; k < GROUP_SLOTS; k++) begin
        if (batch_count > 3'(2 * k + g)) begin
          delta_count = delta_count + 1'b1;
          delta_sum = delta_sum + 34'($signed(raw[2 * k + g]));
        end
      end
    end

    // Read in flight
    always_ff @(posedge clk) begin
      if (rst) begin
        wait_live[g] <= 1'b0;
      end else begin
        wait_live[g] <= batch_rd[{batch_pair, 1'(g)}];
      end
    end

    always_ff @(posedge clk) begin
      wait_valid[g] <= batch_lookup[{batch_pair, 1'(g)}] && !kill;
      wait_count[g] <= delta_count;
      wait_sum[g] <= delta_sum;
    end

    // A read returns the word from before any write issued in its own cycle,
    // so the writes issued in that cycle and the two after it are forwarded.
    // Matches are found a cycle early against the stages that will hold them.
    always_ff @(posedge clk) begin
      if (rst) begin
        add_live[g] <= 1'b0;
      end else begin
        add_live[g] <= wait_live[g] && !kill;
      end
    end

    always_ff @(posedge clk) begin
      add_valid[g] <= wait_valid[g];
      add_count[g] <= wait_count[g];
      add_sum[g] <= wait_sum[g];
      add_forward[g][0] <= add_live[g] && add_pair == wait_pair && add_seg == wait_seg;
      add_forward[g][1] <= write_live[g] && write_pair[g] == wait_pair && write_seg[g] == wait_seg;
      add_forward[g][2] <= last_live[g] && last_pair[g] == wait_pair && last_seg[g] == wait_seg;
    end

    // Add
    assign memory_entry = add_valid[g] ? bank_rd_data[{add_pair, 1'(g)}] : '0;

    always_comb begin
      if (add_forward[g][0]) begin
        base = write_entry[g];
      end else if (add_forward[g][1]) begin
        base = last_entry[g];
      end else if (add_forward[g][2]) begin
        base = older_entry[g];
      end else begin
        base = memory_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_live[g] <= 1'b0;
      end else begin
        write_live[g] <= add_live[g] && !kill;
      end
    end

    always_ff @(posedge clk) begin
      write_pair[g] <= add_pair;
      write_seg[g] <= add_seg;
      write_entry[g].count <= base.count + 16'(add_count[g]);
      write_entry[g].sum <= base.sum + 48'($signed(add_sum[g]));
    end

    // Recent writes
    always_ff @(posedge clk) begin
      if (rst) begin
        last_live[g] <= 1'b0;
      end else begin
        last_live[g] <= write_live[g] && !kill;
      end
    end

    always_ff @(posedge clk) begin
      last_pair[g] <= write_pair[g];
      last_seg[g] <= write_seg[g];
      last_entry[g] <= write_entry[g];
      older_entry[g] <= last_entry[g];
    end
  end

  // Batch pipeline, shared by both groups
  always_ff @(posedge clk) begin
    wait_pair <= batch_pair;
    wait_seg <= batch_seg;
    add_pair <= wait_pair;
    add_seg <= wait_seg;
  end

  // Estimator read data, zero for an invalid entry
  always_ff @(posedge clk) begin
    estimate_pair_delay <= {estimate_pair_delay[0], estimate_pair};
    estimate_valid_d1[0] <= estimate_lookup[{estimate_pair, 1'b0}];
    estimate_valid_d1[1] <= estimate_lookup[{estimate_pair, 1'b1}];
    estimate_valid_d2 <= estimate_valid_d1;
  end

  for (genvar g = 0; g < 2; g++) begin : g_estimate
    assign estimate_rd_data[g] = estimate_valid_d2[g]
                               ? bank_rd_data[{estimate_pair_delay[1], 1'(g)}] : '0;
  end

endmodule

`default_nettype wire
