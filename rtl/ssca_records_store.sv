// One capture record spread over single-port SRAM banks. Entry k sits in
// bank k mod BANKS, so the entries of one batch always go to different
// banks and are written in one cycle. Capture starts with the batch that
// carries the arm tag and stops when the record is full. A read returns 0
// for an entry beyond the captured count.
`default_nettype none

module ssca_records_store #(
  parameter int SLOTS = 4,
  parameter int BANKS = 8,
  parameter int WIDTH = 64,
  parameter int ENTRIES = 2048,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int ENTRY_BITS = $clog2(ENTRIES),
  localparam int COUNT_BITS = ENTRY_BITS + 1
) (
  input  logic                        clk,
  input  logic                        gclk,
  input  logic                        rst,

  input  logic                        arm,
  input  logic                        in_valid,
  input  logic [2:0]                  in_count,
  input  logic [SLOTS-1:0][WIDTH-1:0] in_words,
  input  logic                        in_arm,

  output logic [COUNT_BITS-1:0]       count,
  output logic                        armed,
  output logic                        capturing,
  output logic                        full,
  output logic                        busy,

  input  logic                        rd_req,
  input  logic [ENTRY_BITS-1:0]       rd_entry,
  output logic                        rd_valid,
  output logic [WIDTH-1:0]            rd_word
);

  localparam int ROW_BITS = 8;
  localparam int READ_LATENCY = 3;

  // Capture
  logic                  accept;
  logic [COUNT_BITS-1:0] room;
  logic [COUNT_BITS-1:0] take;

  assign accept = in_valid && (capturing || (armed && in_arm));
  assign room = COUNT_BITS'(ENTRIES) - count;
  assign take = !accept ? '0
              : COUNT_BITS'(in_count) < room ? COUNT_BITS'(in_count)
              : room;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      armed <= 1'b0;
      capturing <= 1'b0;
      full <= 1'b0;
    end else if (arm) begin
      count <= '0;
      armed <= 1'b1;
      capturing <= 1'b0;
      full <= 1'b0;
    end else if (accept) begin
      count <= count + take;
      armed <= 1'b0;
      capturing <= take != room;
      full <= take == room;
    end
  end

  // Batch stage
  logic                       batch_valid;
  logic [ENTRY_BITS-1:0]      batch_base;
  logic [2:0]                 batch_count;
  logic [BANKS-1:0][WIDTH-1:0] batch_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_valid <= 1'b0;
    end else begin
      batch_valid <= take != '0;
    end
  end

  always_ff @(posedge clk) begin
    batch_base <= count[ENTRY_BITS-1:0];
    batch_count <= 3'(take);
  end

  always_ff @(posedge gclk) begin
    batch_words <= (BANKS * WIDTH)'(in_words);
  end

  // Bank writes and reads
  logic [BANKS-1:0]            write_enable;
  logic [BANKS-1:0]            read_enable;
  logic [ROW_BITS-1:0]         read_row;
  logic [BANKS-1:0][WIDTH-1:0] bank_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [BANK_BITS-1:0]  offset;
    logic [ROW_BITS-1:0]   position_row;
    logic [ROW_BITS-1:0]   write_row;
    logic [WIDTH-1:0]      write_data;

    assign offset = BANK_BITS'(bank) - batch_base[BANK_BITS-1:0];
    assign position_row = ROW_BITS'((batch_base + ENTRY_BITS'(offset)) >> BANK_BITS);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_enable[bank] <= 1'b0;
      end else begin
        write_enable[bank] <= batch_valid && 3'(offset) < batch_count;
      end
    end

    always_ff @(posedge gclk) begin
      write_row <= position_row;
      write_data <= batch_words[offset];
    end

    if (WIDTH == 64) begin : g_wide
      ssca_sram_1p_256x64 sram (
        .clk   (clk),
        .ce    (write_enable[bank] || read_enable[bank]),
        .we    (write_enable[bank]),
        .addr  (write_enable[bank] ? write_row : read_row),
        .wdata (write_data),
        .rdata (bank_rdata[bank])
      );
    end else begin : g_narrow
      ssca_sram_1p_256x32 sram (
        .clk   (clk),
        .ce    (write_enable[bank] || read_enable[bank]),
        .we    (write_enable[bank]),
        .addr  (write_enable[bank] ? write_row : read_row),
        .wdata (write_data),
        .rdata (bank_rdata[bank])
      );
    end
  end

  // Read pipeline
  logic [READ_LATENCY-1:0]                read_pending;
  logic [READ_LATENCY-1:0][BANK_BITS-1:0] read_bank;
  logic [READ_LATENCY-1:0]                read_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
      read_pending <= '0;
      rd_valid <= 1'b0;
    end else begin
      read_enable <= rd_req ? BANKS'(1) << rd_entry[BANK_BITS-1:0] : '0;
      read_pending <= {read_pending[READ_LATENCY-2:0], rd_req};
      rd_valid <= read_pending[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    read_row <= rd_entry[ENTRY_BITS-1:BANK_BITS];
    read_bank <= {read_bank[READ_LATENCY-2:0], rd_entry[BANK_BITS-1:0]};
    read_empty <= {read_empty[READ_LATENCY-2:0], COUNT_BITS'(rd_entry) >= count};
    rd_word <= read_empty[READ_LATENCY-1] ? '0 : bank_rdata[read_bank[READ_LATENCY-1]];
  end

  assign busy = batch_valid || write_enable != '0;

  // A batch wider than the bank count would need one bank twice
  assert property (@(posedge clk) disable iff (rst) !in_valid || 32'(in_count) <= BANKS);

  assert property (@(posedge clk) disable iff (rst) (write_enable & read_enable) == '0);

endmodule

`default_nettype wire
