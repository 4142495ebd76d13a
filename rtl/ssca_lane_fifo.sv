// Lane FIFO from the forwarded clock into core_clk
//
// Eight records cross in flops written on the rx side and read through a head
// register on the core side, with Gray pointers passed through ssca_sync. The
// core side owns a request that the rx side acknowledges, and a link is made only
// after both pointers are at zero. A reset on either side tears the link down
// first and clears the pointers after, so a pointer never jumps under a reader.
module ssca_lane_fifo
  import ssca_pkg::*;
(
  input  logic                   wr_clk,
  input  logic                   wr_rst,
  input  logic                   wr_record_valid,
  input  logic [RECORD_BITS-1:0] wr_record,

  input  logic                   rd_clk,
  input  logic                   rd_rst,
  input  logic                   rd_pop,
  output logic                   rd_valid,
  output logic [RECORD_BITS-1:0] rd_record,
  output logic                   rd_in_reset
);

  localparam int DEPTH = LANE_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  logic [RECORD_BITS-1:0] storage [DEPTH];

  logic                    wr_up;
  logic                    wr_ack;
  logic [POINTER_BITS-1:0] wr_ptr;
  logic [POINTER_BITS-1:0] wr_gray;
  logic                    req_seen;
  logic [POINTER_BITS-1:0] rd_gray_seen;
  logic                    wr_link;
  logic                    full;
  logic                    write;

  logic                    rd_req;
  logic                    rd_link;
  logic                    request_next;
  logic                    link_next;
  logic                    ack_settled;
  logic [POINTER_BITS-1:0] rd_ptr;
  logic [POINTER_BITS-1:0] rd_gray;
  logic                    up_seen;
  logic                    ack_seen;
  logic [POINTER_BITS-1:0] wr_gray_seen;
  logic                    not_empty;
  logic                    load;

  // Crossings
  ssca_sync u_req_sync (
    .clk (wr_clk),
    .d   (rd_req),
    .q   (req_seen)
  );

  ssca_sync #(.WIDTH(POINTER_BITS)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  ssca_sync u_up_sync (
    .clk (rd_clk),
    .d   (wr_up),
    .q   (up_seen)
  );

  ssca_sync u_ack_sync (
    .clk (rd_clk),
    .d   (wr_ack),
    .q   (ack_seen)
  );

  ssca_sync #(.WIDTH(POINTER_BITS)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  // Write side state
  always_ff @(posedge wr_clk) begin
    if (wr_rst)
      wr_up <= 1'b0;
    else
      wr_up <= 1'b1;
  end

  // The acknowledge has no reset, so that a low acknowledge always means the
  // request was seen low and the write pointer has been cleared.
  always_ff @(posedge wr_clk) begin
    wr_ack <= req_seen;
  end

  assign wr_link = wr_up && !wr_rst && wr_ack && req_seen;
  assign full = wr_gray == (rd_gray_seen ^ {2'b11, {(POINTER_BITS - 2){1'b0}}});
  assign write = wr_link && wr_record_valid && !full;

  // The pointer clears when the core side has dropped its request, not on the rx
  // reset, because the core may still be reading up to it.
  always_ff @(posedge wr_clk) begin
    if (!req_seen) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write)
      storage[wr_ptr[POINTER_BITS-2:0]] <= wr_record;
  end

  // Read side handshake
  // A request is never withdrawn before its acknowledge arrives, so that no stale
  // acknowledge can be in flight. The one exception is the core reset, whose
  // minimum length lets the acknowledge settle before the next request.
  always_comb begin
    request_next = rd_req;
    link_next    = rd_link;
    if (rd_rst) begin
      request_next = 1'b0;
      link_next    = 1'b0;
    end else if (!rd_req) begin
      request_next = up_seen && !ack_seen && rd_ptr == '0;
    end else if (!rd_link) begin
      if (ack_seen && ack_settled) begin
        request_next = up_seen;
        link_next    = up_seen;
      end
    end else if (!up_seen) begin
      request_next = 1'b0;
      link_next    = 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_req  <= request_next;
    rd_link <= link_next;
    if (rd_rst)
      ack_settled <= 1'b0;
    else
      ack_settled <= ack_seen;
  end

  // Read pointer and head register
  assign not_empty = rd_link && rd_gray != wr_gray_seen;
  assign load = not_empty && (!rd_valid || rd_pop);

  always_ff @(posedge rd_clk) begin
    if (!rd_link && !ack_seen) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (load) begin
      rd_ptr  <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + 1'b1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!link_next)
      rd_valid <= 1'b0;
    else if (load)
      rd_valid <= 1'b1;
    else if (rd_pop)
      rd_valid <= 1'b0;
  end

  always_ff @(posedge rd_clk) begin
    if (load)
      rd_record <= storage[rd_ptr[POINTER_BITS-2:0]];
  end

  assign rd_in_reset = !rd_link;

  // Checks
  function automatic logic one_bit_change(input logic [POINTER_BITS-1:0] current, input logic [POINTER_BITS-1:0] previous);
    logic [POINTER_BITS-1:0] change;
    change = current ^ previous;
    return (change & (change - 1'b1)) == '0;
  endfunction

  write_within_depth: assert property (@(posedge wr_clk)
    !write || POINTER_BITS'(wr_ptr - from_gray(rd_gray_seen)) < POINTER_BITS'(DEPTH));

  read_within_depth: assert property (@(posedge rd_clk)
    rd_rst || !rd_link || POINTER_BITS'(from_gray(wr_gray_seen) - rd_ptr) <= POINTER_BITS'(DEPTH));

  write_gray_one_bit: assert property (@(posedge wr_clk)
    !$past(req_seen) || one_bit_change(wr_gray, $past(wr_gray)));

  read_gray_one_bit: assert property (@(posedge rd_clk)
    !$past(ack_seen) || one_bit_change(rd_gray, $past(rd_gray)));

  pop_only_when_valid: assert property (@(posedge rd_clk)
    rd_rst || !rd_pop || rd_valid);

endmodule
