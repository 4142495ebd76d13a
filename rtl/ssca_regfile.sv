// The register file holds the core_clk registers and counters and serves
// the acknowledge side of the AHB bridge. A request from hclk is taken once
// its synchronized request bit rises, decoded in the next cycle and then
// performed, either at once for a register or through the record or profile
// read port. The answer is held while the acknowledge bit is high, which
// lasts until the request bit has been seen low again.
`default_nettype none

module ssca_regfile (
  input  logic        clk,
  input  logic        rst,

  input  logic        bridge_req,
  input  logic        bridge_write,
  input  logic [13:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic        bridge_error,
  output logic [31:0] bridge_rdata,
  output logic        core_ready,

  output logic [3:0]  lane_en,
  output logic        restart_req,
  output logic [31:0] freq_init,
  output logic [15:0] kp,
  output logic [15:0] ki,
  output logic [15:0] kr,
  output logic [24:0] seg_len,
  output logic [2:0]  span_exp,
  output logic [25:0] window_base,
  output logic        arm_req,

  input  logic [3:0]  joined,
  input  logic        profile_applied,
  input  logic        estimator_busy,
  input  logic        loop_running,
  input  logic        applied_bank,

  input  logic [3:0]  accepted_inc,
  input  logic [3:0]  refused_inc,
  input  logic [3:0]  late_inc,
  input  logic [3:0]  timeout_inc,
  input  logic [3:0]  seq_err_inc,
  input  logic        restart_inc,
  input  logic        profile_inc,
  input  logic        skip_inc,
  input  logic [2:0]  tie_count_inc,

  input  logic [1:0]  rec_state,
  input  logic [11:0] rec_edge_count,
  input  logic [10:0] rec_tie_count,

  output logic        rec_rd_req,
  output logic        rec_rd_tie,
  output logic [11:0] rec_rd_addr,
  input  logic        rec_rd_ack,
  input  logic [31:0] rec_rd_data,

  output logic        pr_req,
  output logic [8:0]  pr_addr,
  input  logic        pr_ack,
  input  logic [31:0] pr_data
);

  localparam logic [15:0] ADDR_CTRL = 16'h0100;
  localparam logic [15:0] ADDR_STATUS = 16'h0104;
  localparam logic [15:0] ADDR_FREQ_INIT = 16'h0108;
  localparam logic [15:0] ADDR_KP = 16'h010C;
  localparam logic [15:0] ADDR_KI = 16'h0110;
  localparam logic [15:0] ADDR_KR = 16'h0114;
  localparam logic [15:0] ADDR_SSC_CFG = 16'h0118;
  localparam logic [15:0] ADDR_WINDOW_BASE = 16'h011C;
  localparam logic [15:0] ADDR_REC_CTRL = 16'h0120;
  localparam logic [15:0] ADDR_REC_COUNT = 16'h0124;

  localparam logic [1:0] RECORDS_ARMED = 2'd1;
  localparam logic [1:0] RECORDS_CAPTURING = 2'd2;

  localparam int LANE_COUNTERS = 5;
  localparam int TOTAL_COUNTERS = 4;

  typedef enum logic [1:0] {
    KIND_REGISTER,
    KIND_RECORD,
    KIND_PROFILE
  } kind_t;

  typedef enum logic [2:0] {
    BRIDGE_WAIT_LOW,
    BRIDGE_IDLE,
    BRIDGE_DECODE,
    BRIDGE_EXECUTE,
    BRIDGE_WAIT_DATA,
    BRIDGE_ACK
  } bridge_state_t;

  bridge_state_t bridge_state;
  logic          req_seen;

  logic          access_write;
  logic [13:0]   access_addr;
  logic [31:0]   access_wdata;
  logic [15:0]   access_byte;

  kind_t         execute_kind;
  logic          execute_error;

  ssca_sync #(.WIDTH(1)) req_sync (
    .clk (clk),
    .d   (bridge_req),
    .q   (req_seen)
  );

  assign access_byte = {access_addr, 2'b00};

  // Decode
  logic        is_edge_window;
  logic        is_tie_window;
  logic        is_profile_window;
  logic        records_busy;
  logic        profile_busy;
  logic [24:0] new_seg_len;
  logic [2:0]  new_span_exp;
  logic [31:0] new_span;
  logic        ssc_cfg_legal;
  logic        decode_error;
  kind_t       decode_kind;

  assign is_edge_window = access_byte[15:14] == 2'b01;
  assign is_tie_window = access_byte[15:12] == 4'h8;
  assign is_profile_window = access_byte[15:11] == 5'b10010;

  assign records_busy = rec_state == RECORDS_ARMED || rec_state == RECORDS_CAPTURING;
  assign profile_busy = lane_en != 4'b0 || estimator_busy;

  assign new_seg_len = access_wdata[24:0];
  assign new_span_exp = access_wdata[30:28];
  assign new_span = {7'b0, new_seg_len} << new_span_exp;
  assign ssc_cfg_legal = new_seg_len >= 25'd8192
                      && new_span_exp <= 3'd6
                      && new_span >= 32'h0001_0000
                      && new_span <= 32'h0100_0000;

  always_comb begin
    decode_kind = KIND_REGISTER;
    if (is_edge_window || is_tie_window) begin
      decode_kind = KIND_RECORD;
    end
    if (is_profile_window) begin
      decode_kind = KIND_PROFILE;
    end

    decode_error = 1'b0;
    if (decode_kind != KIND_REGISTER && access_write) begin
      decode_error = 1'b1;
    end
    if (decode_kind == KIND_RECORD && records_busy) begin
      decode_error = 1'b1;
    end
    if (decode_kind == KIND_PROFILE && profile_busy) begin
      decode_error = 1'b1;
    end
    if (access_byte == ADDR_SSC_CFG && access_write && !ssc_cfg_legal) begin
      decode_error = 1'b1;
    end
  end

  // Bridge sequence
  logic        window_done;
  logic [31:0] window_data;

  assign window_done = rec_rd_ack || pr_ack;
  assign window_data = rec_rd_ack ? rec_rd_data : pr_data;

  logic [31:0] register_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      bridge_state <= BRIDGE_WAIT_LOW;
      bridge_ack <= 1'b0;
      core_ready <= 1'b0;
      rec_rd_req <= 1'b0;
      pr_req <= 1'b0;
    end else begin
      rec_rd_req <= 1'b0;
      pr_req <= 1'b0;

      case (bridge_state)
        BRIDGE_WAIT_LOW: begin
          if (!req_seen) begin
            core_ready <= 1'b1;
            bridge_state <= BRIDGE_IDLE;
          end
        end

        BRIDGE_IDLE: begin
          if (req_seen) begin
            bridge_state <= BRIDGE_DECODE;
          end
        end

        BRIDGE_DECODE: begin
          bridge_state <= BRIDGE_EXECUTE;
        end

        BRIDGE_EXECUTE: begin
          if (execute_error || execute_kind == KIND_REGISTER) begin
            bridge_ack <= 1'b1;
            bridge_state <= BRIDGE_ACK;
          end else begin
            rec_rd_req <= execute_kind == KIND_RECORD;
            pr_req <= execute_kind == KIND_PROFILE;
            bridge_state <= BRIDGE_WAIT_DATA;
          end
        end

        BRIDGE_WAIT_DATA: begin
          if (window_done) begin
            bridge_ack <= 1'b1;
            bridge_state <= BRIDGE_ACK;
          end
        end

        default: begin
          if (!req_seen) begin
            bridge_ack <= 1'b0;
            bridge_state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  // Access data and answer
  always_ff @(posedge clk) begin
    if (bridge_state == BRIDGE_IDLE && req_seen) begin
      access_write <= bridge_write;
      access_addr <= bridge_addr;
      access_wdata <= bridge_wdata;
    end

    if (bridge_state == BRIDGE_DECODE) begin
      execute_kind <= decode_kind;
      execute_error <= decode_error;
      rec_rd_tie <= is_tie_window;
      rec_rd_addr <= access_addr[11:0];
      pr_addr <= access_addr[8:0];
    end

    if (bridge_state == BRIDGE_EXECUTE) begin
      bridge_error <= execute_error;
      bridge_rdata <= register_rdata;
    end

    if (bridge_state == BRIDGE_WAIT_DATA && window_done) begin
      bridge_rdata <= window_data;
    end
  end

  // Write strobes
  logic register_write;
  logic write_ctrl;
  logic write_status;
  logic write_rec_ctrl;

  assign register_write = bridge_state == BRIDGE_EXECUTE
                       && access_write
                       && !execute_error
                       && execute_kind == KIND_REGISTER;

  assign write_ctrl = register_write && access_byte == ADDR_CTRL;
  assign write_status = register_write && access_byte == ADDR_STATUS;
  assign write_rec_ctrl = register_write && access_byte == ADDR_REC_CTRL;

  // Settings
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_en <= 4'b0;
      freq_init <= 32'h01FE_B852;
      kp <= 16'h0300;
      ki <= 16'h0200;
      kr <= 16'h0100;
      seg_len <= 25'h002_3800;
      span_exp <= 3'd0;
      window_base <= 26'b0;
    end else if (register_write) begin
      case (access_byte)
        ADDR_CTRL: lane_en <= access_wdata[3:0];
        ADDR_FREQ_INIT: freq_init <= access_wdata;
        ADDR_KP: kp <= access_wdata[15:0];
        ADDR_KI: ki <= access_wdata[15:0];
        ADDR_KR: kr <= access_wdata[15:0];
        ADDR_SSC_CFG: begin
          seg_len <= new_seg_len;
          span_exp <= new_span_exp;
        end
        ADDR_WINDOW_BASE: window_base <= access_wdata[25:0];
        default: begin
        end
      endcase
    end
  end

  // Pulses and status
  logic [3:0] timed_out;
  logic       arm_allowed;

  assign arm_allowed = rec_state != RECORDS_ARMED && rec_state != RECORDS_CAPTURING;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_req <= 1'b0;
      arm_req <= 1'b0;
      timed_out <= 4'b0;
    end else begin
      restart_req <= write_ctrl && access_wdata[8];
      arm_req <= write_rec_ctrl && access_wdata[0] && arm_allowed;

      // A timeout in the same cycle as the clearing write stays set
      timed_out <= (write_status ? timed_out & ~access_wdata[7:4] : timed_out) | timeout_inc;
    end
  end

  // Counters
  logic [LANE_COUNTERS-1:0][3:0] lane_events;
  logic [3:0][LANE_COUNTERS-1:0][31:0] lane_counts;
  logic [TOTAL_COUNTERS-1:0][31:0] total_counts;
  logic counter_write;

  assign lane_events = {seq_err_inc, timeout_inc, late_inc, refused_inc, accepted_inc};
  assign counter_write = register_write && (access_byte[15:8] == 8'h02 || access_byte[15:8] == 8'h03);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar event_index = 0; event_index < LANE_COUNTERS; event_index++) begin : g_event
      ssca_regfile_counter lane_counter (
        .clk       (clk),
        .rst       (rst),
        .clear     (counter_write && access_byte[15:8] == 8'h02
                    && access_byte[6:5] == 2'(lane) && access_byte[4:2] == 3'(event_index)),
        .increment (lane_events[event_index][lane]),
        .count     (lane_counts[lane][event_index])
      );
    end
  end

  ssca_regfile_counter restart_counter (
    .clk       (clk),
    .rst       (rst),
    .clear     (counter_write && access_byte == 16'h0300),
    .increment (restart_inc),
    .count     (total_counts[0])
  );

  ssca_regfile_counter profile_counter (
    .clk       (clk),
    .rst       (rst),
    .clear     (counter_write && access_byte == 16'h0304),
    .increment (profile_inc),
    .count     (total_counts[1])
  );

  ssca_regfile_counter skip_counter (
    .clk       (clk),
    .rst       (rst),
    .clear     (counter_write && access_byte == 16'h0308),
    .increment (skip_inc),
    .count     (total_counts[2])
  );

  ssca_regfile_counter #(.INCREMENT_BITS(3)) tie_counter (
    .clk       (clk),
    .rst       (rst),
    .clear     (counter_write && access_byte == 16'h030C),
    .increment (tie_count_inc),
    .count     (total_counts[3])
  );

  // Register read
  always_comb begin
    register_rdata = 32'b0;
    case (access_byte[15:8])
      8'h01: begin
        case (access_byte)
          ADDR_CTRL: register_rdata = {28'b0, lane_en};
          ADDR_STATUS: register_rdata = {20'b0, applied_bank, loop_running, estimator_busy,
                                         profile_applied, timed_out, joined};
          ADDR_FREQ_INIT: register_rdata = freq_init;
          ADDR_KP: register_rdata = {16'b0, kp};
          ADDR_KI: register_rdata = {16'b0, ki};
          ADDR_KR: register_rdata = {16'b0, kr};
          ADDR_SSC_CFG: register_rdata = {1'b0, span_exp, 3'b0, seg_len};
          ADDR_WINDOW_BASE: register_rdata = {6'b0, window_base};
          ADDR_REC_CTRL: register_rdata = {22'b0, rec_state, 8'b0};
          ADDR_REC_COUNT: register_rdata = {5'b0, rec_tie_count, 4'b0, rec_edge_count};
          default: begin
          end
        endcase
      end
      8'h02: register_rdata = lane_counts[access_byte[6:5]][access_byte[4:2]];
      8'h03: register_rdata = total_counts[access_byte[3:2]];
      default: begin
      end
    endcase
  end

endmodule

`default_nettype wire
