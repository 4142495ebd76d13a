// The slave answers ID, SCRATCH and HSTATUS itself with no wait state and
// rejects every access that the address map alone makes illegal. Any other
// access is carried to the register file in core_clk by a four-phase
// request/acknowledge handshake. The address, direction and write data are
// held in hclk flops while the request bit crosses, and the core holds its
// answer while the acknowledge bit crosses back.
`default_nettype none

module ssca_ahb_slave #(
  parameter int SLOTS = 4
) (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        bridge_req,
  output logic        bridge_write,
  output logic [13:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE = {24'h5CA000, 8'(SLOTS)};

  // A request that was in flight when hresetn fell may still be served and
  // acknowledged by the core. Wait this many hclk cycles after reset before
  // raising a new request, so that such a late acknowledge is never taken
  // for the new one (the longest core access is under 20 core cycles).
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CORE_START,
    PHASE_CORE_WAIT,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_LAST
  } phase_t;

  phase_t      phase;
  logic        ack_seen;
  logic        core_seen;
  logic        scratch_pending;
  logic [31:0] scratch;
  logic [3:0]  settle_count;
  logic        settled;

  // Crossings from core_clk
  ssca_sync #(.WIDTH(2)) core_sync (
    .clk (hclk),
    .d   ({bridge_ack, core_ready}),
    .q   ({ack_seen, core_seen})
  );

  assign settled = settle_count == 4'(SETTLE_CYCLES);

  // Address decode
  logic        take;
  logic        misaligned;
  logic        bad_write_size;
  logic        is_id;
  logic        is_scratch;
  logic        is_hstatus;
  logic        is_control;
  logic        is_rec_count;
  logic        is_lane_counter;
  logic        is_total_counter;
  logic        is_window;
  logic        is_local;
  logic        is_core;
  logic        read_only;
  logic        access_error;

  assign take = hsel && hready && htrans inside {2'b10, 2'b11} && hreadyout;

  assign misaligned = haddr[1:0] != 2'b00;
  assign bad_write_size = hwrite && hsize != 3'b010;

  assign is_id = haddr[15:2] == 14'h0000;
  assign is_scratch = haddr[15:2] == 14'h0001;
  assign is_hstatus = haddr[15:2] == 14'h0002;
  assign is_control = haddr[15:8] == 8'h01 && haddr[7:2] <= 6'h09;
  assign is_rec_count = haddr[15:2] == 14'h0049;
  assign is_lane_counter = haddr[15:7] == 9'b0000_0010_0 && haddr[4:2] <= 3'd4;
  assign is_total_counter = haddr[15:8] == 8'h03 && haddr[7:2] <= 6'h03;
  assign is_window = haddr[15:14] == 2'b01
                  || haddr[15:12] == 4'h8
                  || haddr[15:11] == 5'b10010;

  assign is_local = is_id || is_scratch || is_hstatus;
  assign is_core = is_control || is_lane_counter || is_total_counter || is_window;
  assign read_only = is_id || is_hstatus || is_rec_count || is_window;

  assign access_error = misaligned
                     || !(is_local || is_core)
                     || (hwrite && (bad_write_size || read_only))
                     || (is_core && !core_seen);

  // Local read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = ID_VALUE;
    if (is_scratch) begin
      local_rdata = scratch_pending ? hwdata : scratch;
    end
    if (is_hstatus) begin
      local_rdata = {31'b0, core_seen};
    end
  end

  // Transfer phases
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      bridge_req <= 1'b0;
      scratch_pending <= 1'b0;
      scratch <= 32'b0;
      settle_count <= 4'd0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 4'd1;
      end

      if (scratch_pending) begin
        scratch <= hwdata;
      end
      scratch_pending <= 1'b0;

      case (phase)
        PHASE_IDLE, PHASE_ERROR_LAST: begin
          hresp <= 1'b0;
          phase <= PHASE_IDLE;
          if (take) begin
            if (access_error) begin
              hreadyout <= 1'b0;
              hresp <= 1'b1;
              phase <= PHASE_ERROR_FIRST;
            end else if (is_core) begin
              hreadyout <= 1'b0;
              phase <= PHASE_CORE_START;
            end else if (hwrite) begin
              scratch_pending <= 1'b1;
            end
          end
        end

        PHASE_CORE_START: begin
          if (!core_seen) begin
            hresp <= 1'b1;
            phase <= PHASE_ERROR_FIRST;
          end else if (settled && !ack_seen) begin
            bridge_req <= 1'b1;
            phase <= PHASE_CORE_WAIT;
          end
        end

        PHASE_CORE_WAIT: begin
          if (ack_seen) begin
            bridge_req <= 1'b0;
            if (bridge_error) begin
              hresp <= 1'b1;
              phase <= PHASE_ERROR_FIRST;
            end else begin
              hreadyout <= 1'b1;
              phase <= PHASE_IDLE;
            end
          end else if (!core_seen) begin
            bridge_req <= 1'b0;
            hresp <= 1'b1;
            phase <= PHASE_ERROR_FIRST;
          end
        end

        PHASE_ERROR_FIRST: begin
          hreadyout <= 1'b1;
          phase <= PHASE_ERROR_LAST;
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Bridge data and read data
  always_ff @(posedge hclk) begin
    if (take && is_core) begin
      bridge_addr <= haddr[15:2];
      bridge_write <= hwrite;
    end

    if (phase == PHASE_CORE_START && !bridge_req) begin
      bridge_wdata <= hwdata;
    end

    if (take && is_local) begin
      hrdata <= local_rdata;
    end else if (phase == PHASE_CORE_WAIT && ack_seen) begin
      hrdata <= bridge_rdata;
    end
  end

endmodule

`default_nettype wire
