`timescale 1ns/1ps

// Top-level testbench of ssca
module ssca_tb;

  localparam logic [31:0] FILLER = 32'h8000_0000;

  localparam int CASE_LINES_MAX = 65536;
  localparam int TIE_VALUES_MAX = 262144;
  localparam int SETUP_MAX = 256;
  localparam int READS_MAX = 16384;
  localparam int WRITES_MAX = 16;
  localparam int RECORD_EDGES = 2048;
  localparam int RECORD_VALUES = 1024;
  localparam int PRE_LINES = 384;

  // Register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] SCRATCH = 16'h0004;
  localparam logic [15:0] HSTATUS = 16'h0008;
  localparam logic [15:0] CTRL = 16'h0100;
  localparam logic [15:0] STATUS = 16'h0104;
  localparam logic [15:0] FREQ_INIT = 16'h0108;
  localparam logic [15:0] KP = 16'h010C;
  localparam logic [15:0] KI = 16'h0110;
  localparam logic [15:0] KR = 16'h0114;
  localparam logic [15:0] SSC_CFG = 16'h0118;
  localparam logic [15:0] WINDOW_BASE = 16'h011C;
  localparam logic [15:0] REC_CTRL = 16'h0120;
  localparam logic [15:0] REC_COUNT = 16'h0124;
  localparam logic [15:0] ACCEPTED = 16'h0200;
  localparam logic [15:0] REFUSED = 16'h0204;
  localparam logic [15:0] LATE = 16'h0208;
  localparam logic [15:0] TIMEOUT = 16'h020C;
  localparam logic [15:0] SEQ_ERR = 16'h0210;
  localparam logic [15:0] RESTARTS = 16'h0300;
  localparam logic [15:0] PROFILES = 16'h0304;
  localparam logic [15:0] PROFILE_SKIPS = 16'h0308;
  localparam logic [15:0] TIE_COUNT = 16'h030C;
  localparam logic [15:0] EDGE_RECORD = 16'h4000;
  localparam logic [15:0] TIE_RECORD = 16'h8000;
  localparam logic [15:0] PROFILE = 16'h9000;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  function automatic logic [15:0] lane_register(logic [15:0] base, int lane);
    return base + 16'(32 * lane);
  endfunction

  // Run settings
  localparam string TEST_NAMES [12] = '{"workload", "capacity", "ssc", "backpressure", "pattern", "gap", "lanes", "resets", "reset_min", "records", "ahb", "signal_loss"};
  localparam int TEST_LIMITS_NS [12] = '{80_000, 40_000, 300_000, 300_000, 40_000, 100_000, 200_000, 150_000, 100_000, 100_000, 80_000, 400_000};

  string test_name = "";
  int test_number = -1;
  int unsigned seed = 1;
  int lane_offset = 3;
  int core_period_ps = 1111;
  int rx_period_ps = 1666;
  int hclk_period_ps = 4000;
  bit clocks_on = 0;
  realtime watchdog_ns = 0;
  int error_count = 0;

  // Pins
  logic core_clk = 0;
  logic hclk = 0;
  logic core_rst_n = 0;
  logic hresetn = 0;
  logic rx_clock [4] = '{default: 0};
  logic rx_reset_n [4] = '{default: 0};
  logic rx_valid [4] = '{default: 0};
  logic rx_polarity [4] = '{default: 0};
  logic [21:0] rx_stamp [4] = '{default: 0};
  logic [127:0] tie_data;
  logic tie_valid;
  logic tie_ready = 0;
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [15:0] scan_out;

  // Lane state, one entry a lane
  int line [4] = '{default: 0};
  bit rx_running [4] = '{default: 1};
  bit pending_valid [4] = '{default: 0};
  bit pending_late [4] = '{default: 0};
  int pending_index [4] = '{default: 0};
  int newest_index [4] = '{default: -1_000_000};
  int sent_total [4] = '{default: 0};
  int sent_settled [4] = '{default: 0};
  int late_sent [4] = '{default: 0};
  int lost [4] = '{default: 0};
  bit settled [4] = '{default: 0};
  int cursor [4] = '{default: 0};
  bit traffic_on [4] = '{default: 0};
  int traffic_density [4] = '{default: 100};
  bit places_spread = 0;

  // Line index and place of the last edge each lane sent in each window number
  int sent_index [4][4096];
  int sent_place [4][4096];

  // A stretch lengthens the lane's next low phase once and so moves its clock for the rest of the run
  int stretch_ps [4] = '{default: 0};
  int delay_ps [4] = '{default: 0};

  // A record whose window the lane has already sent repeats one that the merge has emitted, so it is late
  int window_shift [4] = '{default: 0};
  bit from_case = 0;
  int first_line = -PRE_LINES;
  int window_at_line0 = 0;

  // Case files
  logic [31:0] meta [0:9];
  logic [127:0] lanes_mem [0:CASE_LINES_MAX-1];
  logic [31:0] tie_mem [0:TIE_VALUES_MAX-1];
  logic [47:0] setup_mem [0:SETUP_MAX-1];
  logic [47:0] reads_mem [0:READS_MAX-1];
  logic [79:0] writes_mem [0:WRITES_MAX-1];
  string case_dir = "";
  int case_lines = 0;
  int lanes_listed = 0;
  int lead_in = 0;
  int first_valid_line = 0;
  int last_valid_line = 0;
  int writes_done = 0;

  // TIE stream state
  int ready_mode = READY_HIGH;
  bit compare_values = 0;
  int expected_values = 0;
  int value_index = 0;
  int values_since_reset = 0;
  int restart_value_index = -1;
  int quiet_cycles = 0;
  int core_edges_low = 0;
  int core_edges_high = 0;
  int last_reset_length = 0;

  // Throughput window
  int measure_from_line = -1;
  int measure_lines = 0;
  longint measure_start_ps = -1;
  longint measure_end_ps = -1;
  longint measured_values = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // Reporting
  int printed_errors = 0;
  int value_mismatches = 0;

  task automatic fail(string message);
    error_count++;
    printed_errors++;
    if (printed_errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // A wrong loop state spoils every later value, so only the first few are shown
  task automatic fail_value(string message);
    value_mismatches++;
    if (value_mismatches <= 8)
      fail(message);
    else
      error_count++;
  endtask

  task automatic finish_run();
    int total;

    total = error_count + ahb_master.errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // Clocks
  initial begin
    wait (clocks_on);
    forever begin
      #((core_period_ps / 2) / 1000.0);
      core_clk = 1;
      #((core_period_ps - core_period_ps / 2) / 1000.0);
      core_clk = 0;
    end
  end

  initial begin
    wait (clocks_on);
    #0.250;
    forever begin
      hclk = 1;
      #((hclk_period_ps / 2) / 1000.0);
      hclk = 0;
      #((hclk_period_ps - hclk_period_ps / 2) / 1000.0);
    end
  end

  // Lane records
  function automatic logic [11:0] window_of(int lane, int n);
    return 12'((window_at_line0 + n + window_shift[lane]) & 4095);
  endfunction

  // SSC data signal
  bit ssc_on = 0;
  int ssc_first_line = 0;
  real ssc_phase = 0.0;
  real ssc_period_ticks = 128.0 * 145408.0;
  real ssc_boundary = 0.0;
  longint ssc_pending = -1;
  int ssc_generated = -1;
  bit ssc_polarity = 0;
  logic [23:0] ssc_records [16][4];

  function automatic real ssc_ui(real ticks);
    real phase;

    phase = ssc_phase + ticks / ssc_period_ticks;
    phase = phase - $floor(phase);
    return 128.0 / (1.0 - 0.005 * (phase < 0.5 ? 2.0 * phase : 2.0 - 2.0 * phase));
  endfunction

  function automatic void ssc_generate(int g);
    int count;
    int lane;
    longint window_end;

    for (int l = 0; l < 4; l++)
      ssc_records[g % 16][l] = {2'b00, window_of(l, ssc_first_line + g), 10'd0};
    count = 0;
    window_end = longint'(g + 1) * 1024;
    forever begin
      if (ssc_pending < 0) begin
        ssc_boundary += ssc_ui(ssc_boundary);
        if ($urandom_range(9, 0) < 4)
          ssc_pending = longint'($floor(ssc_boundary)) + longint'(int'($urandom_range(4, 0)) - 2);
      end else if (ssc_pending >= window_end) begin
        break;
      end else begin
        if (count < 4) begin
          lane = (g + count) % 4;
          ssc_records[g % 16][lane] = {1'b1, ssc_polarity, window_of(lane, ssc_first_line + g),
                                       10'(ssc_pending - longint'(g) * 1024)};
          ssc_polarity ^= 1'b1;
          count++;
        end
        ssc_pending = -1;
      end
    end
  endfunction

  function automatic logic [23:0] ssc_record(int lane, int n);
    int g;

    g = n - ssc_first_line;
    if (g < 0)
      return {2'b00, window_of(lane, n), 10'd0};
    while (ssc_generated < g) begin
      ssc_generated++;
      ssc_generate(ssc_generated);
    end
    return ssc_records[g % 16][lane];
  endfunction

  // The signal starts at the given line with the given SSC phase, 0 being the top of the spread
  task automatic ssc_start(int first, real phase, real period_ticks);
    ssc_first_line = first;
    ssc_phase = phase;
    ssc_period_ticks = period_ticks;
    ssc_boundary = 0.0;
    ssc_pending = -1;
    ssc_generated = -1;
    ssc_on = 1;
  endtask

  function automatic logic [23:0] record_for(int lane, int n);
    logic [23:0] idle;
    logic [23:0] listed;
    logic [9:0] place;

    idle = {2'b00, window_of(lane, n), 10'd0};
    if (from_case) begin
      if (n < 0)
        return idle;
      while (cursor[lane] < lanes_listed && int'(lanes_mem[cursor[lane]][127:96]) < n)
        cursor[lane]++;
      if (cursor[lane] < lanes_listed && int'(lanes_mem[cursor[lane]][127:96]) == n) begin
        listed = lanes_mem[cursor[lane]][24*lane +: 24];
        if (listed[23])
          return listed;
      end
      return idle;
    end
    if (ssc_on)
      return ssc_record(lane, n);
    if (!traffic_on[lane] || $urandom_range(99, 0) >= traffic_density[lane])
      return idle;
    place = 10'(lane * 256 + 120 + $urandom_range(15, 0));
    if (places_spread)
      place = 10'($urandom_range(1023, 0));
    return {1'b1, 1'(n ^ lane), window_of(lane, n), place};
  endfunction

  function automatic void present(int lane, int n);
    logic [23:0] record;

    record = record_for(lane, n);
    rx_valid[lane] = record[23];
    rx_polarity[lane] = record[22];
    rx_stamp[lane] = record[21:0];
    pending_valid[lane] = record[23];
    pending_index[lane] = n + window_shift[lane];
    pending_late[lane] = pending_index[lane] <= newest_index[lane];
  endfunction

  // Each lane presents its record at the falling edge, centred on the rising edge that samples it.
  // A stopped clock still counts its lines, so a lane that restarts carries the sampler's window.
  // The lanes sit a quarter period apart, so that a falling edge meets another lane's rising edge
  // and the simulator has half as many time steps.
  for (genvar l = 0; l < 4; l++) begin : lane
    initial begin
      int phase_ps;
      int low_ps;

      for (int w = 0; w < 4096; w++)
        sent_index[l][w] = -1_000_000_000;
      wait (clocks_on);
      phase_ps = 100 + (rx_period_ps * l + 2) / 4;
      line[l] = first_line - 1;
      present(l, first_line);
      #(phase_ps / 1000.0);
      forever begin
        line[l]++;
        if (rx_running[l]) begin
          rx_clock[l] = 1;
          if (pending_index[l] > newest_index[l])
            newest_index[l] = pending_index[l];
          if (pending_valid[l]) begin
            sent_total[l]++;
            sent_index[l][pending_index[l] & 4095] = pending_index[l];
            sent_place[l][pending_index[l] & 4095] = int'(rx_stamp[l][9:0]);
            if (pending_late[l])
              late_sent[l]++;
            else if (settled[l])
              sent_settled[l]++;
          end
        end
        if (l == 0 && line[0] == measure_from_line) begin
          measure_start_ps = now_ps();
          measure_end_ps = measure_start_ps + longint'(measure_lines) * rx_period_ps;
        end
        #((rx_period_ps / 2) / 1000.0);
        rx_clock[l] = 0;
        present(l, line[l] + 1);
        low_ps = rx_period_ps - rx_period_ps / 2 + stretch_ps[l];
        delay_ps[l] += stretch_ps[l];
        stretch_ps[l] = 0;
        #(low_ps / 1000.0);
      end
    end
  end

  // Design
  ssca dut (
    .rx_clk0(rx_clock[0]),
    .rx_clk1(rx_clock[1]),
    .rx_clk2(rx_clock[2]),
    .rx_clk3(rx_clock[3]),
    .rx0_rst_n(rx_reset_n[0]),
    .rx1_rst_n(rx_reset_n[1]),
    .rx2_rst_n(rx_reset_n[2]),
    .rx3_rst_n(rx_reset_n[3]),
    .rx0_valid(rx_valid[0]),
    .rx1_valid(rx_valid[1]),
    .rx2_valid(rx_valid[2]),
    .rx3_valid(rx_valid[3]),
    .rx0_polarity(rx_polarity[0]),
    .rx1_polarity(rx_polarity[1]),
    .rx2_polarity(rx_polarity[2]),
    .rx3_polarity(rx_polarity[3]),
    .rx0_stamp(rx_stamp[0]),
    .rx1_stamp(rx_stamp[1]),
    .rx2_stamp(rx_stamp[2]),
    .rx3_stamp(rx_stamp[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tie_data(tie_data),
    .tie_valid(tie_valid),
    .tie_ready(tie_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  ssca_tb_ahb ahb_master (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp)
  );

  // TIE values from a marked one on, and the mean square of the values by arrival time
  localparam int STREAM_VALUES = 4096;
  localparam int RMS_BINS = 32;
  logic [31:0] stream_mem [0:STREAM_VALUES-1];
  int stream_from = 0;
  bit rms_on = 0;
  realtime rms_origin_ns = 0;
  realtime rms_bin_ns = 1000.0;
  real rms_sum [RMS_BINS];
  int rms_count [RMS_BINS];

  task automatic rms_start(realtime origin_ns, realtime bin_ns);
    for (int i = 0; i < RMS_BINS; i++) begin
      rms_sum[i] = 0.0;
      rms_count[i] = 0;
    end
    rms_origin_ns = origin_ns;
    rms_bin_ns = bin_ns;
    rms_on = 1;
  endtask

  // RMS in UI over bins first to last
  function automatic real rms_of(int first, int last);
    real sum;
    int count;

    sum = 0.0;
    count = 0;
    for (int i = first; i <= last; i++) begin
      sum += rms_sum[i];
      count += rms_count[i];
    end
    return count == 0 ? 1.0 : $sqrt(sum / count);
  endfunction

  // TIE stream
  task automatic take_value(logic [31:0] value);
    // The first edge of a restart batch has no offset from the new reference and no profile, so its value is 0
    if (values_since_reset == restart_value_index && value !== 32'h0)
      fail($sformatf("TIE value %0d opens a restart batch: expected 0, got 0x%08h", values_since_reset, value));
    if (values_since_reset >= stream_from && values_since_reset - stream_from < STREAM_VALUES)
      stream_mem[values_since_reset - stream_from] = value;
    if (rms_on) begin
      int bin;
      real ui;

      bin = int'($floor(($realtime - rms_origin_ns) / rms_bin_ns));
      ui = real'($signed(value)) / 1073741824.0;
      if (bin >= 0 && bin < RMS_BINS) begin
        rms_sum[bin] += ui * ui;
        rms_count[bin]++;
      end
    end
    values_since_reset++;
    if (!compare_values)
      return;
    if (value_index >= expected_values)
      fail_value($sformatf("TIE value %0d is one too many: got 0x%08h", value_index, value));
    else if (value !== tie_mem[value_index])
      fail_value($sformatf("TIE value %0d: expected 0x%08h, got 0x%08h", value_index, tie_mem[value_index], value));
    value_index++;
  endtask

  always @(posedge core_clk) begin
    int count;
    bit filler_seen;
    logic [31:0] value;
    longint now;

    if (!core_rst_n) begin
      core_edges_low++;
      core_edges_high = 0;
    end else begin
      if (core_edges_low > 0)
        last_reset_length = core_edges_low;
      core_edges_low = 0;
      core_edges_high++;
    end

    // The logic enters and leaves reset 2 or 3 edges after the pin
    if ((!core_rst_n && core_edges_low > 4) || (core_rst_n && core_edges_high <= 4 && last_reset_length > 8))
      if (tie_valid !== 1'b0)
        fail("tie_valid is not low while the core is in reset");
    if (core_rst_n && core_edges_high > 4 && $isunknown(tie_valid))
      fail("tie_valid is unknown");

    if (tie_valid === 1'b1 && tie_ready) begin
      quiet_cycles = 0;
      count = 0;
      filler_seen = 0;
      if ($isunknown(tie_data))
        fail("tie_data is unknown in a transfer");
      for (int i = 0; i < 4; i++) begin
        value = tie_data[32*i +: 32];
        if (value == FILLER) begin
          filler_seen = 1;
        end else begin
          if (filler_seen)
            fail($sformatf("TIE value after a filler code in beat 0x%032h", tie_data));
          count++;
          if (core_rst_n)
            take_value(value);
        end
      end
      if (count == 0)
        fail("beat with filler codes only");
      now = now_ps();
      if (core_rst_n && measure_start_ps >= 0 && now > measure_start_ps && now <= measure_end_ps)
        measured_values += count;
    end else begin
      quiet_cycles++;
    end

    case (ready_mode)
      READY_HIGH: tie_ready <= 1'b1;
      READY_LOW: tie_ready <= 1'b0;
      default: tie_ready <= 1'($urandom_range(1, 0));
    endcase
  end

  // Valid and data hold until the transfer
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
                   tie_valid && !tie_ready |=> tie_valid && $stable(tie_data))
    else fail("tie_valid or tie_data changed before the beat was taken");

  // Waits
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) ahb_master.step();
  endtask

  task automatic wait_line(int target);
    wait (line[0] >= target);
  endtask

  task automatic wait_lines(int count);
    wait_line(line[0] + count);
  endtask

  task automatic wait_lane_edge(int lane);
    int target;

    target = line[lane] + 1;
    wait (line[lane] >= target);
  endtask

  // AHB accesses
  function automatic bit is_hclk_register(logic [15:0] address);
    return address == ID || address == SCRATCH || address == HSTATUS;
  endfunction

  task automatic check_wait_states(logic [15:0] address);
    int waits;

    waits = ahb_master.wait_states;
    if (is_hclk_register(address) && waits != 0)
      fail($sformatf("access to 0x%04h took %0d wait states, expected none", address, waits));
    if (!is_hclk_register(address) && (waits < 3 || waits > 20))
      fail($sformatf("access to 0x%04h took %0d wait states, outside 4 to 20 cycles", address, waits));
  endtask

  // Register operations, all performed by one process so that each call stays small
  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_VALUE = 2;
  localparam int EXPECT_ERROR = 3;

  bit op_busy = 0;
  bit op_write = 0;
  bit op_now = 0;
  logic [15:0] op_address = 0;
  logic [2:0] op_size = 3'd2;
  logic [31:0] op_data = 0;
  logic [31:0] op_mask = 0;
  int op_expect = EXPECT_ANY;
  logic [31:0] op_result = 0;
  bit op_error = 0;

  task automatic judge();
    string access;

    access = $sformatf("read of 0x%04h (size %0d)", op_address, op_size);
    if (op_write)
      access = $sformatf("write of 0x%08h to 0x%04h (size %0d)", op_data, op_address, op_size);
    if (op_expect == EXPECT_ANY)
      return;
    if (op_expect == EXPECT_ERROR) begin
      if (!op_error)
        fail({access, " answered OKAY, expected ERROR"});
      return;
    end
    if (op_error) begin
      fail({access, " answered ERROR"});
      return;
    end
    check_wait_states(op_address);
    if (!op_write && $isunknown(op_result))
      fail({access, " returned unknown bits"});
    if (op_expect == EXPECT_VALUE && (op_result & op_mask) !== (op_data & op_mask))
      fail($sformatf("%s: expected 0x%08h (mask 0x%08h), got 0x%08h", access, op_data, op_mask, op_result));
  endtask

  initial forever begin
    wait (op_busy);
    if (!op_now)
      ahb_master.step();
    ahb_master.access(op_write, op_address, op_size, op_write ? op_data : 32'h0, op_result, op_error);
    if (ahb_master.stuck)
      finish_run();
    judge();
    op_busy = 0;
  end

  task automatic register_op(bit write, logic [15:0] address, logic [31:0] data, int expect_kind,
                             logic [31:0] mask = 32'hFFFF_FFFF, logic [2:0] size = 3'd2, bit now = 0);
    op_write = write;
    op_address = address;
    op_data = data;
    op_expect = expect_kind;
    op_mask = mask;
    op_size = size;
    op_now = now;
    op_busy = 1;
    wait (!op_busy);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    register_op(1, address, data, EXPECT_OKAY);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    register_op(0, address, 32'h0, EXPECT_OKAY);
    data = op_result;
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    register_op(0, address, expected, EXPECT_VALUE, mask);
  endtask

  task automatic expect_error(bit write, logic [15:0] address, logic [2:0] size = 3'd2, logic [31:0] data = 32'h0);
    register_op(write, address, data, EXPECT_ERROR, 32'hFFFF_FFFF, size);
  endtask

  // ID carries the edge slots a core cycle, 3 to 5
  task automatic check_id();
    logic [31:0] data;
    bit error;

    raw_access(0, ID, 32'h0, 3'd2, 0, data, error);
    if (error || data[31:8] != 24'h5CA000 || data[7:0] < 8'd3 || data[7:0] > 8'd5)
      fail($sformatf("ID read 0x%08x (error %0d), expected 0x5CA000 with SLOTS 3 to 5", data, error));
  endtask

  // Unchecked access; with now set it starts in the current hclk cycle
  task automatic raw_access(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size, bit now,
                            output logic [31:0] read_data, output bit error);
    register_op(write, address, data, EXPECT_ANY, 32'hFFFF_FFFF, size, now);
    read_data = op_result;
    error = op_error;
  endtask

  // Each poll reads CTRL first. While HSTATUS.CORE_READY still reads 0 after it, that read must have answered ERROR.
  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;

    for (int i = 0; i < 100; i++) begin
      raw_access(0, CTRL, 32'h0, 3'd2, 0, data, error);
      read_register(HSTATUS, data);
      if (data[0])
        return;
      if (!error)
        fail("CTRL read answered OKAY before HSTATUS.CORE_READY was set");
    end
    fail("HSTATUS.CORE_READY never set");
    finish_run();
  endtask

  task automatic wait_estimator_idle();
    logic [31:0] data;

    for (int i = 0; i < 4000; i++) begin
      read_register(STATUS, data);
      if (!data[9])
        return;
    end
    fail("STATUS.ESTIMATOR_BUSY never cleared");
  endtask

  // Resets
  task automatic clear_tallies();
    values_since_reset = 0;
    restart_value_index = -1;
    for (int l = 0; l < 4; l++) begin
      sent_total[l] = 0;
      sent_settled[l] = 0;
      late_sent[l] = 0;
      lost[l] = 0;
    end
  endtask

  // After a core reset the first value comes from the batch after the first join
  task automatic new_epoch();
    clear_tallies();
    restart_value_index = 0;
  endtask

  task automatic power_up(bit release_lanes);
    core_rst_n = 0;
    hresetn = 0;
    for (int l = 0; l < 4; l++)
      rx_reset_n[l] = 0;
    clocks_on = 1;
    core_cycles(40);
    if (release_lanes)
      for (int l = 0; l < 4; l++)
        rx_reset_n[l] = 1;
    core_rst_n = 1;
    new_epoch();
    ahb_master.step();
    hresetn = 1;
    wait_core_ready();
  endtask

  task automatic settle_all(bit on);
    for (int l = 0; l < 4; l++)
      settled[l] = on;
  endtask

  task automatic core_reset(realtime low_ns);
    settle_all(0);
    core_rst_n = 0;
    #(low_ns);
    core_rst_n = 1;
    new_epoch();
  endtask

  task automatic lane_reset(int lane, realtime low_ns);
    rx_reset_n[lane] = 0;
    #(low_ns);
    rx_reset_n[lane] = 1;
  endtask

  // Returns as hresetn rises, so that the caller's next access is in the first cycle after it
  task automatic hresetn_pulse(int cycles);
    ahb_master.step();
    hresetn = 0;
    hclk_cycles(cycles);
    hresetn = 1;
  endtask

  // Case files
  task automatic load_case(string name);
    case_dir = $sformatf("tests/cases/%s", name);
    for (int i = 0; i < 10; i++)
      meta[i] = 0;
    $readmemh({case_dir, "/meta.hex"}, meta);
    case_lines = int'(meta[0]);
    expected_values = int'(meta[1]);
    lead_in = int'(meta[6]);
    lanes_listed = int'(meta[8]);
    if (case_lines == 0 || meta[3] == 0) begin
      fail($sformatf("case %s is missing or its meta.hex is empty", name));
      finish_run();
    end
    if (lanes_listed > CASE_LINES_MAX || expected_values > TIE_VALUES_MAX || meta[2] > SETUP_MAX || meta[4] > READS_MAX ||
        meta[9] > WRITES_MAX) begin
      fail($sformatf("case %s is larger than the bench's memories", name));
      finish_run();
    end
    if (lanes_listed > 0)
      $readmemh({case_dir, "/lanes.hex"}, lanes_mem, 0, lanes_listed - 1);
    if (expected_values > 0)
      $readmemh({case_dir, "/tie.hex"}, tie_mem, 0, expected_values - 1);
    if (meta[2] > 0)
      $readmemh({case_dir, "/setup.hex"}, setup_mem, 0, int'(meta[2]) - 1);
    if (meta[4] > 0)
      $readmemh({case_dir, "/reads.hex"}, reads_mem, 0, int'(meta[4]) - 1);
    if (meta[9] > 0)
      $readmemh({case_dir, "/writes.hex"}, writes_mem, 0, int'(meta[9]) - 1);

    if (lanes_listed > 0) begin
      first_valid_line = int'(lanes_mem[0][127:96]);
      last_valid_line = int'(lanes_mem[lanes_listed - 1][127:96]);
      for (int i = 1; i < lanes_listed; i++)
        if (lanes_mem[i][127:96] <= lanes_mem[i - 1][127:96]) begin
          fail($sformatf("lanes.hex line %0d is out of order", i));
          finish_run();
        end
      if (last_valid_line >= case_lines || first_valid_line < lead_in) begin
        fail("lanes.hex lists lines outside the case");
        finish_run();
      end
    end
    $display("case %s: %0d lines, %0d listed, %0d values, %0d setup writes, %0d reads, rx %0d ps",
             name, case_lines, lanes_listed, expected_values, meta[2], meta[4], meta[3]);
  endtask

  task automatic case_start(string name);
    load_case(name);
    from_case = 1;
    rx_period_ps = int'(meta[3]);
    window_at_line0 = int'(meta[7]);
    first_line = -PRE_LINES;
    compare_values = 1;
    value_index = 0;
    writes_done = 0;
    power_up(1);
    if (line[0] >= 0) begin
      fail("bring-up ran past line 0 of the case");
      finish_run();
    end

    wait_line(0);
    for (int i = 0; i < int'(meta[2]); i++)
      write_register(setup_mem[i][47:32], setup_mem[i][31:0]);
    if (meta[5][0])
      write_register(REC_CTRL, 32'h1);
    if (line[0] >= lead_in - 32)
      fail($sformatf("setup ended in line %0d, too close to the first edge in line %0d", line[0], lead_in));
  endtask

  function automatic int next_listed_line(int after);
    int found;

    found = case_lines;
    for (int k = lanes_listed - 1; k >= 0 && int'(lanes_mem[k][127:96]) > after; k--)
      found = int'(lanes_mem[k][127:96]);
    return found;
  endfunction

  // A timed write must land in its quiet stretch, before the next listed line, or the case is not exact
  task automatic timed_writes(int count);
    int target;
    int next_edge;

    for (; writes_done < count && writes_done < int'(meta[9]); writes_done++) begin
      target = int'(writes_mem[writes_done][79:48]);
      next_edge = next_listed_line(target);
      if (line[0] >= target)
        fail($sformatf("timed write %0d is due in line %0d, already at line %0d", writes_done, target, line[0]));
      wait_line(target);
      write_register(writes_mem[writes_done][47:32], writes_mem[writes_done][31:0]);
      if (line[0] >= next_edge - 16)
        fail($sformatf("timed write %0d ended in line %0d, too close to the next edge in line %0d", writes_done,
                       line[0], next_edge));
    end
  endtask

  task automatic case_end();
    timed_writes(WRITES_MAX);
    wait_line(case_lines + 512);
    for (int i = 0; i < 20000 && value_index < expected_values; i++)
      core_cycles(1);
    wait (quiet_cycles >= 200);
    if (value_index != expected_values)
      fail($sformatf("%0d TIE values arrived, expected %0d", value_index, expected_values));
  endtask

  function automatic bit in_records(logic [15:0] address);
    return address >= EDGE_RECORD && address < PROFILE;
  endfunction

  task automatic case_readback(bit include_records);
    write_register(CTRL, 32'h0);
    wait_estimator_idle();
    for (int i = 0; i < int'(meta[4]); i++)
      if (include_records || !in_records(reads_mem[i][47:32]))
        expect_register(reads_mem[i][47:32], reads_mem[i][31:0]);
  endtask

  task automatic expect_no_refusal();
    for (int l = 0; l < 4; l++)
      expect_register(lane_register(REFUSED, l), 32'h0);
  endtask

  // Throughput over whole rx cycles of lane 0
  task automatic measure_throughput(string figure);
    int span;
    real rate;

    span = last_valid_line - first_valid_line - 80;
    if (span < 4000) begin
      fail($sformatf("case has %0d steady lines, fewer than the 4000 needed for %s", span, figure));
      return;
    end
    measured_values = 0;
    measure_lines = span;
    measure_from_line = first_valid_line + 64;
    wait_line(measure_from_line + span + 1);
    rate = real'(measured_values) * 1000.0 / real'(measure_end_ps - measure_start_ps);
    $display("%0d values over %0d rx cycles (%0d ps)", measured_values, span, measure_end_ps - measure_start_ps);
    $display("FIGURE %s %0.4f", figure, rate);
  endtask

  // Generated traffic
  task automatic traffic(bit on, int density = 100);
    for (int l = 0; l < 4; l++) begin
      traffic_on[l] = on;
      traffic_density[l] = density;
    end
  endtask

  // The record presented between two rising edges of the lane carries a window that many windows old
  task automatic send_late_record(int lane, int age);
    wait_lane_edge(lane);
    window_shift[lane] = -age;
    wait_lane_edge(lane);
    window_shift[lane] = 0;
  endtask

  // Every RC counter, with the traffic drained so that no increment meets the write
  task automatic clear_counters();
    for (int l = 0; l < 4; l++)
      for (int offset = 0; offset < 5; offset++)
        write_register(lane_register(ACCEPTED + 16'(4 * offset), l), 32'h0);
    for (int offset = 0; offset < 4; offset++)
      write_register(RESTARTS + 16'(4 * offset), 32'h0);
  endtask

  task automatic generated_start(int window0, int period_ps);
    from_case = 0;
    compare_values = 0;
    rx_period_ps = period_ps;
    window_at_line0 = window0;
    first_line = -PRE_LINES;
  endtask

  task automatic drain();
    traffic(0);
    ready_mode = READY_HIGH;
    wait_lines(64);
    wait (quiet_cycles >= 200);
  endtask

  // Every value accounted for since the last core reset
  task automatic check_counts(string where, bit refusals_allowed = 0);
    logic [31:0] accepted [4];
    logic [31:0] refused;
    logic [31:0] written;
    longint sum;

    sum = 0;
    for (int l = 0; l < 4; l++) begin
      read_register(lane_register(ACCEPTED, l), accepted[l]);
      read_register(lane_register(REFUSED, l), refused);
      sum += accepted[l];
      if (accepted[l] > sent_total[l] - late_sent[l])
        fail($sformatf("%s: lane %0d accepted %0d edges, only %0d sent and %0d of them late", where, l, accepted[l],
                       sent_total[l], late_sent[l]));
      if (accepted[l] < sent_settled[l] - lost[l])
        fail($sformatf("%s: lane %0d accepted %0d edges, %0d sent while settled and %0d of them lost", where, l,
                       accepted[l], sent_settled[l], lost[l]));
      if (!refusals_allowed && refused != 0)
        fail($sformatf("%s: lane %0d refused %0d edges", where, l, refused));
    end
    read_register(TIE_COUNT, written);
    if (sum != values_since_reset)
      fail($sformatf("%s: %0d TIE values arrived, %0d edges accepted", where, values_since_reset, sum));
    if (written != values_since_reset)
      fail($sformatf("%s: TIE_COUNT is %0d, %0d values arrived", where, written, values_since_reset));
    $display("%s: %0d values, accepted %0d %0d %0d %0d", where, values_since_reset,
             accepted[0], accepted[1], accepted[2], accepted[3]);
  endtask

  task automatic generated_bring_up(logic [3:0] lanes);
    power_up(1);
    write_register(FREQ_INIT, 32'h0100_0000);
    write_register(CTRL, {28'h0, lanes});
  endtask

  // Batches and tracking loop of the specification for edges from a restart on, while no profile
  // applies. The edges lie in model_time, in order, and the TIE values go to model_tie.
  localparam int MODEL_EDGES = 2048;
  localparam longint TIME_MASK = 64'hFFFF_FFFF_FFFF;
  localparam longint FREQ_MASK = 64'hFF_FFFF_FFFF;
  localparam longint RAMP_MASK = 64'hFFFF_FFFF;
  longint model_time [MODEL_EDGES];
  logic [31:0] model_tie [MODEL_EDGES];
  int model_batch [MODEL_EDGES];

  task automatic model_loop(int edges, int slots, longint freq_init, longint kp, longint ki, longint kr,
                            longint seg_len);
    longint tref [8];
    longint phase [8];
    longint freq [8];
    longint ramp [8];
    longint origin;
    longint batch_ticks;
    longint off;
    longint raw;
    longint error_sum;
    longint advance;
    longint old_freq;
    int batch;
    int first;
    int last;
    int cut;
    int old;
    int previous;

    batch_ticks = slots == 3 ? 2048 : 1024;
    origin = 0;
    batch = 0;
    first = 0;
    last = 0;
    for (int i = 0; i <= edges; i++) begin
      while (last > first && (i == edges || last - first == slots || model_time[i] - model_time[first] >= batch_ticks)) begin
        old = batch % 8;
        previous = (batch + 7) % 8;

        // Restart batch, or a cut at the first edge of the next segment
        if (batch == 0 || ((model_time[last - 1] - tref[old]) & TIME_MASK) >= 64'h100_0000) begin
          origin = model_time[first];
          for (int h = 0; h < 8; h++) begin
            tref[h] = origin;
            phase[h] = 0;
            freq[h] = (freq_init << 8) & FREQ_MASK;
            ramp[h] = 0;
          end
          cut = last;
        end else begin
          cut = first + 1;
          while (cut < last && (model_time[cut] - origin) / seg_len == (model_time[first] - origin) / seg_len)
            cut++;
        end

        // Phase detectors
        error_sum = 0;
        for (int k = first; k < cut; k++) begin
          off = (model_time[k] - tref[old]) & TIME_MASK;
          raw = longint'($signed(32'((phase[old] + off * (freq[old] >> 8)) & RAMP_MASK)));
          error_sum += raw;
          model_tie[k] = 32'(raw >>> 2);
          model_batch[k] = batch;
        end

        // Loop filter and NCO
        old_freq = freq[old];
        advance = ((model_time[cut - 1] - tref[previous]) & TIME_MASK) * (old_freq >> 8);
        phase[old] = (phase[previous] + advance - ((error_sum * kp) >>> 16)) & TIME_MASK;
        freq[old] = (freq[previous] + longint'($signed(32'(ramp[previous]))) - ((error_sum * ki) >>> 24)) & FREQ_MASK;
        ramp[old] = (ramp[previous] - ((error_sum * kr) >>> 32)) & RAMP_MASK;
        tref[old] = model_time[cut - 1];
        batch++;
        first = cut;
      end
      if (i < edges)
        last = i + 1;
    end
  endtask

  // Tests
  task automatic test_workload();
    case_start("workload");
    measure_throughput("sustained_gps");
    case_end();
    expect_no_refusal();
    case_readback(0);
  endtask

  task automatic test_capacity();
    case_start("capacity");
    measure_throughput("capacity_gps");
    case_end();
    expect_no_refusal();
    case_readback(1);
  endtask

  task automatic test_ssc();
    logic [31:0] configured;
    logic [31:0] data;
    logic [31:0] accepted;
    logic [31:0] refused;
    localparam int SPAN_WINDOWS = 8192;
    int first_window_line;
    int busy_lines;
    int release_lead;
    realtime span_end_ns;
    int restart_line;
    int resume_line;

    case_start("ssc");

    // CTRL.RESTART in span 4 while the profile of span 2 applies and the estimator works on
    // span 3. The restart batch stops the estimator and drops the profile, and the bank is kept.
    if (meta[9] != 1) begin
      fail("the ssc case has no CTRL.RESTART write");
      finish_run();
    end
    restart_line = int'(writes_mem[0][79:48]);
    resume_line = next_listed_line(restart_line);
    wait_line(restart_line - 64);
    read_register(STATUS, data);
    if ((data & 32'h0000_0B00) != 32'h0000_0300)
      fail($sformatf("STATUS 0x%08h before the restart, expected a profile from bank 0 and the estimator busy", data));
    timed_writes(1);
    wait_line(resume_line + 32);
    expect_register(STATUS, 32'h0000_0405);
    expect_register(RESTARTS, 32'h2);
    expect_register(PROFILES, 32'h2);

    // The second span end from the restart starts the estimator, and no profile applies until the third
    wait_line(resume_line + 2 * SPAN_WINDOWS + 32);
    expect_register(STATUS, 32'h0000_0605);
    wait_line(resume_line + 3 * SPAN_WINDOWS + 32);
    expect_register(STATUS, 32'h0000_0D05, 32'h0000_0DFF);
    expect_register(PROFILES, 32'h3);

    case_end();
    case_readback(1);

    read_register(SSC_CFG, configured);
    expect_error(1, SSC_CFG, 3'd2, {1'b0, 3'd4, 3'b0, 25'd8191});
    expect_error(1, SSC_CFG, 3'd2, {1'b0, 3'd0, 3'b0, 25'(24'hFFFFFF + 8193)});
    expect_error(1, SSC_CFG, 3'd2, {1'b0, 3'd1, 3'b0, 25'((24'hFFFFFF + 8193) / 2)});
    expect_error(1, SSC_CFG, 3'd2, {1'b0, 3'd7, 3'b0, 25'd8192});
    expect_error(1, SSC_CFG, 3'd2, {1'b0, 3'd0, 3'b0, 25'd65535});
    expect_error(1, SSC_CFG, 3'd2, {1'b0, 3'd6, 3'b0, 25'(262145)});
    expect_register(SSC_CFG, configured);

    write_register(SSC_CFG, {1'b0, 3'd3, 3'b0, 25'd8192});
    expect_register(SSC_CFG, {1'b0, 3'd3, 3'b0, 25'd8192});
    write_register(SSC_CFG, {1'b0, 3'd0, 3'b0, 25'h100_0000});
    expect_register(SSC_CFG, {1'b0, 3'd0, 3'b0, 25'h100_0000});
    write_register(SSC_CFG, {1'b0, 3'd6, 3'b0, 25'd262144});
    expect_register(SSC_CFG, {1'b0, 3'd6, 3'b0, 25'd262144});

    // Full-rate traffic at 600 MHz and the shortest legal span, 8,192 windows
    core_reset(40.0);
    from_case = 0;
    compare_values = 0;
    rx_period_ps = 1666;
    wait_core_ready();
    write_register(SSC_CFG, {1'b0, 3'd3, 3'b0, 25'd8192});
    write_register(FREQ_INIT, 32'h0100_0000);
    write_register(CTRL, 32'hF);
    wait_lines(64);
    settle_all(1);
    traffic(1);

    // The span of the first join is not used for a profile, so spans count from its end
    first_window_line = line[0] + 1 + SPAN_WINDOWS;

    // The first span end starts the estimator, and we time it
    wait_line(first_window_line + SPAN_WINDOWS);
    span_end_ns = $realtime;
    wait_lines(16);
    expect_register(STATUS, 32'h0000_0200, 32'h0000_0200);
    for (int i = 0; i < 4000; i++) begin
      read_register(STATUS, data);
      if (!data[9])
        break;
    end
    busy_lines = int'(($realtime - span_end_ns) * 1000.0 / rx_period_ps);
    $display("estimator busy for about %0d windows (%0.0f ns) after a span end", busy_lines, $realtime - span_end_ns);
    if (data[9] || busy_lines >= SPAN_WINDOWS / 2)
      fail($sformatf("estimator still busy %0d windows after the span end", busy_lines));

    // Backpressure holds the second span end back until half the estimator's time before the third.
    // The estimator then starts late and is still busy when the third span end comes.
    release_lead = busy_lines / 2;
    wait_line(first_window_line + 2 * SPAN_WINDOWS - 216);
    settle_all(0);
    wait_lines(16);
    ready_mode = READY_LOW;
    wait_line(first_window_line + 3 * SPAN_WINDOWS - release_lead);
    ready_mode = READY_HIGH;
    wait_lines(64);
    settle_all(1);
    wait_line(first_window_line + 3 * SPAN_WINDOWS + 300);
    expect_register(PROFILES, 32'h1);
    expect_register(PROFILE_SKIPS, 32'h1);

    // The next span end finds the estimator idle again
    wait_line(first_window_line + 4 * SPAN_WINDOWS + 300);
    expect_register(PROFILES, 32'h2);
    expect_register(PROFILE_SKIPS, 32'h1);
    expect_register(RESTARTS, 32'h1);
    expect_register(STATUS, 32'h0000_010F, 32'h0000_010F);
    drain();
    check_counts("span end under backpressure", 1);
    for (int l = 0; l < 4; l++) begin
      read_register(lane_register(ACCEPTED, l), accepted);
      read_register(lane_register(REFUSED, l), refused);
      if (refused == 0)
        fail($sformatf("lane %0d refused nothing with tie_ready low", l));
      if (accepted + refused != sent_total[l])
        fail($sformatf("lane %0d accepted %0d and refused %0d of %0d edges", l, accepted, refused, sent_total[l]));
    end

    // Counters clear on any write
    write_register(PROFILES, 32'hFFFF_FFFF);
    expect_register(PROFILES, 32'h0);
    write_register(PROFILE_SKIPS, 32'hFFFF_FFFF);
    expect_register(PROFILE_SKIPS, 32'h0);

    check_first_profile();
  endtask

  // The first profile after a first join must fit the modulation and not the loop's pull-in. We
  // compare each sixth of spans 2 and 3 with the same sixth of span 1, where the loop is locked and
  // no profile applies yet, so that its TIE is raw. The first profile applies through span 3.
  localparam int PROFILE_SEG_LEN = 65536;
  localparam real PROFILE_WORSE = 1.25;

  task automatic check_first_profile();
    logic [31:0] data;
    real span_ns;
    real reference;
    real rms;
    int first;

    drain();
    core_reset(40.0);
    wait_core_ready();
    write_register(FREQ_INIT, 32'h01FE_B851);
    write_register(SSC_CFG, 32'(PROFILE_SEG_LEN));
    write_register(CTRL, 32'hF);
    wait_lines(16);
    first = line[0] + 8;
    ssc_start(first, 0.3, 128.0 * PROFILE_SEG_LEN);
    wait_line(first);
    span_ns = 128.0 * PROFILE_SEG_LEN * rx_period_ps / 1024.0 / 1000.0;
    rms_start($realtime, span_ns / 6.0);
    #(span_ns * 1.5);
    read_register(STATUS, data);
    if (data[8])
      fail($sformatf("STATUS 0x%08h: a profile applies in span 1, so the bench has no raw TIE to compare with", data));
    #(span_ns * 2.0);
    read_register(STATUS, data);
    if (!data[8])
      fail($sformatf("STATUS 0x%08h: no profile applies in span 3", data));
    #(span_ns * 0.7 + 100.0);
    rms_on = 0;
    for (int bin = 12; bin < 24; bin++) begin
      reference = rms_of(6 + bin % 6, 6 + bin % 6);
      rms = rms_of(bin, bin);
      $display("span %0d sixth %0d: corrected TIE %0.4f UI rms, span 1 %0.4f UI rms", bin / 6, bin % 6, rms, reference);
      if (rms > PROFILE_WORSE * reference)
        fail($sformatf("span %0d sixth %0d: corrected TIE %0.4f UI rms, raw TIE of span 1 %0.4f UI rms", bin / 6,
                       bin % 6, rms, reference));
    end
    ssc_on = 0;
  endtask

  task automatic test_backpressure();
    int low_until;

    case_start("sparse_slow");
    ready_mode = READY_RANDOM;
    wait_line(first_valid_line);
    ready_mode = READY_LOW;
    low_until = first_valid_line + (last_valid_line - first_valid_line) * 9 / 10;
    wait_line(low_until);
    ready_mode = READY_RANDOM;
    case_end();
    expect_no_refusal();
    case_readback(1);
  endtask

  task automatic test_pattern();
    case_start("sparse_burst");
    case_end();
    expect_no_refusal();
    case_readback(1);
  endtask

  task automatic test_gap();
    case_start("gap");
    case_end();
    case_readback(1);
  endtask

  // Moves the lane clocks so that lane l samples each line offset_ps[l] after a common instant.
  // The clocks can only be held back, so the instant moves later.
  task automatic place_lanes(int offset_ps [4]);
    int position [4];
    int reference;

    reference = 0;
    for (int l = 0; l < 4; l++) begin
      position[l] = 100 + (rx_period_ps * l + 2) / 4 + delay_ps[l] + stretch_ps[l];
      if (position[l] - offset_ps[l] > reference)
        reference = position[l] - offset_ps[l];
    end
    for (int l = 0; l < 4; l++)
      stretch_ps[l] += reference + offset_ps[l] - position[l];
    wait_lines(4);
  endtask

  // Lane offset
  // The lane runs offset windows ahead of the others for a while and then falls back. It skips
  // windows once and then repeats offset windows, which are late, so its SEQ_ERR counts 2 when no
  // record is lost.
  task automatic run_ahead(int lane, int offset, int windows);
    wait_lane_edge(lane);
    window_shift[lane] = offset;
    wait_lines(windows);
    wait_lane_edge(lane);
    window_shift[lane] = 0;
  endtask

  // Generated places lie 120 to 135 ticks into each lane's quarter of the window
  task automatic check_edge_order(string where, int entries);
    logic [31:0] time_low;
    logic [31:0] previous;
    logic [31:0] step;

    for (int k = 0; k < entries; k++) begin
      read_register(EDGE_RECORD + 16'(8 * k), time_low);
      step = time_low - previous;
      if (k > 0 && (step == 0 || step[31]))
        fail($sformatf("%s: edge record %0d at time 0x%08h follows 0x%08h", where, k, time_low, previous));
      if (time_low[7:0] < 8'd120 || time_low[7:0] > 8'd135)
        fail($sformatf("%s: edge record %0d has place %0d", where, k, time_low[9:0]));
      previous = time_low;
    end
  endtask

  // Within the offset every record arrives. One window beyond it the lane must lose records, and
  // each gap must show in SEQ_ERR with the windows still in order.
  task automatic check_offset(int lane, int offset, bit beyond);
    localparam int EPISODE = 128;
    logic [31:0] accepted;
    logic [31:0] late;
    logic [31:0] sequence_errors;
    int missing;
    int gaps;
    string where;

    where = $sformatf("lane %0d %0d windows ahead", lane, offset);
    drain();
    clear_counters();
    clear_tallies();
    traffic(1);
    wait_lines(16);
    write_register(REC_CTRL, 32'h1);
    wait_lines(8);
    run_ahead(lane, offset, EPISODE);
    wait_lines(400);
    expect_register(REC_CTRL, 32'h0000_0300);
    drain();

    read_register(lane_register(ACCEPTED, lane), accepted);
    read_register(lane_register(LATE, lane), late);
    read_register(lane_register(SEQ_ERR, lane), sequence_errors);
    missing = sent_total[lane] - int'(late) - int'(accepted);
    gaps = int'(sequence_errors) - 2;
    $display("%s: %0d sent, %0d late, %0d accepted, %0d lost, SEQ_ERR %0d", where, sent_total[lane], late, accepted,
             missing, sequence_errors);
    if (!beyond && (missing != 0 || gaps != 0 || late != 32'(offset)))
      fail($sformatf("%s: %0d records lost, SEQ_ERR %0d, LATE %0d", where, missing, sequence_errors, late));
    if (beyond && (missing < 1 || gaps < 1 || gaps > missing || late > 32'(offset)))
      fail($sformatf("%s: %0d records lost, SEQ_ERR %0d, LATE %0d, expected a loss with every gap counted", where,
                     missing, sequence_errors, late));
    for (int l = 0; l < 4; l++) begin
      expect_register(lane_register(TIMEOUT, l), 32'h0);
      if (l != lane) begin
        expect_register(lane_register(LATE, l), 32'h0);
        expect_register(lane_register(SEQ_ERR, l), 32'h0);
      end
    end
    lost[lane] = missing;
    check_counts(where);
    check_edge_order(where, 4 * (EPISODE + 32));
  endtask

  task automatic test_lanes();
    logic [31:0] late;
    logic [31:0] time_low;
    logic [31:0] time_high;
    logic [11:0] resume_window;

    generated_start(100, 1666);
    traffic(1);
    generated_bring_up(4'b0111);
    wait_lines(64);
    for (int l = 0; l < 3; l++)
      settled[l] = 1;
    wait_lines(300);

    // Lane 3 joins at full load
    write_register(CTRL, 32'hF);
    wait_lines(64);
    settled[3] = 1;
    wait_lines(300);
    expect_register(STATUS, 32'h0000_000F, 32'h0000_00FF);
    expect_no_refusal();

    // Lane 1 leaves when its clock stops
    settled[1] = 0;
    wait_lines(16);
    rx_running[1] = 0;
    wait_lines(200);
    expect_register(STATUS, 32'h0000_002D, 32'h0000_00FF);
    expect_register(lane_register(TIMEOUT, 1), 32'h1);
    for (int l = 0; l < 4; l++)
      if (l != 1)
        expect_register(lane_register(TIMEOUT, l), 32'h0);
    expect_no_refusal();

    // Lane 1 comes back and joins again
    rx_running[1] = 1;
    wait_lines(64);
    settled[1] = 1;
    wait_lines(300);
    expect_register(STATUS, 32'h0000_002F, 32'h0000_00FF);
    expect_register(lane_register(TIMEOUT, 1), 32'h1);
    expect_register(lane_register(SEQ_ERR, 1), 32'h1);
    write_register(STATUS, 32'h0000_0020);
    expect_register(STATUS, 32'h0000_000F, 32'h0000_00FF);

    drain();
    for (int l = 0; l < 4; l++) begin
      read_register(lane_register(LATE, l), late);
      if (late > ((l == 1 || l == 3) ? 8 : 0))
        fail($sformatf("lane %0d has %0d late records", l, late));
      if (l != 1)
        expect_register(lane_register(SEQ_ERR, l), 32'h0);
    end
    check_counts("lanes");

    // Late records on every lane, each dropped and counted
    clear_counters();
    clear_tallies();
    traffic(1);
    wait_lines(32);
    for (int l = 0; l < 4; l++) begin
      send_late_record(l, 8);
      wait_lines(16);
      send_late_record(l, 2000);
      wait_lines(16);
    end
    drain();
    expect_register(STATUS, 32'h0000_000F, 32'h0000_00FF);
    for (int l = 0; l < 4; l++) begin
      expect_register(lane_register(LATE, l), 32'h2);
      expect_register(lane_register(SEQ_ERR, l), 32'h4);
      expect_register(lane_register(TIMEOUT, l), 32'h0);
      expect_register(lane_register(ACCEPTED, l), 32'(sent_total[l] - late_sent[l]));
    end
    check_counts("late records");

    // Three lanes stop together while lane 0 runs on
    clear_counters();
    clear_tallies();
    traffic(1);
    for (int l = 1; l < 4; l++) begin
      settled[l] = 0;
      rx_running[l] = 0;
    end
    wait_lines(100);
    expect_register(STATUS, 32'h0000_00E1, 32'h0000_00FF);
    for (int l = 1; l < 4; l++)
      rx_running[l] = 1;
    wait_lines(64);
    settle_all(1);
    wait_lines(100);
    expect_register(STATUS, 32'h0000_00EF, 32'h0000_00FF);
    for (int l = 0; l < 4; l++) begin
      expect_register(lane_register(TIMEOUT, l), 32'(l != 0));
      expect_register(lane_register(SEQ_ERR, l), 32'(l != 0));
    end
    drain();
    check_counts("three lanes stopped");

    // Every lane leaves, so the next join is a first join with a new window base
    clear_counters();
    clear_tallies();
    settle_all(0);
    for (int l = 0; l < 4; l++)
      rx_running[l] = 0;
    wait_lines(100);
    expect_register(STATUS, 32'h0000_00F0, 32'h0000_00FF);
    write_register(WINDOW_BASE, 32'h02A5_A5A5);
    write_register(REC_CTRL, 32'h1);
    restart_value_index = 0;
    traffic(1);
    resume_window = window_of(0, line[0]);
    for (int l = 0; l < 4; l++)
      rx_running[l] = 1;
    wait_lines(64);
    settle_all(1);
    wait_lines(800);
    expect_register(STATUS, 32'h0000_00FF, 32'h0000_00FF);
    expect_register(RESTARTS, 32'h1);
    for (int l = 0; l < 4; l++) begin
      expect_register(lane_register(TIMEOUT, l), 32'h1);
      expect_register(lane_register(SEQ_ERR, l), 32'h1);
    end

    // The records start with the restart batch, whose first edge lies in the first window sent after the stop
    expect_register(REC_CTRL, 32'h0000_0300);
    read_register(EDGE_RECORD, time_low);
    read_register(EDGE_RECORD + 16'h4, time_high);
    if ({time_high[15:0], time_low[31:22]} != 26'h2A5_A5A5 || 12'(time_low[21:10] - resume_window) > 3)
      fail($sformatf("first edge after the first join has time 0x%04h_%08h, expected base 0x2a5a5a5, window %0d to %0d",
                     time_high[15:0], time_low, resume_window, 12'(resume_window + 3)));
    expect_register(TIE_RECORD, 32'h0);
    drain();
    check_counts("first join after every lane left");

    // Lane 3's clock is held back once, so that lane 0 leads it by 0.97 of a period, the worst phase
    // for a lane that runs ahead
    stretch_ps[3] = rx_period_ps * 97 / 100 - (3 * rx_period_ps + 2) / 4;
    wait_lines(4);
    check_offset(0, lane_offset, 0);
    check_offset(0, lane_offset + 1, 1);

    // Long stops of lane 3's clock alone and of every clock
    check_long_stop(1);
    check_long_stop(0);
    check_lag(90);
    check_lag(250);

    // Lane 3's clock stops while lane 1 leads it
    check_lead(250);
    check_lead(300);
    check_lead(397);
  endtask

  // Lane 3 samples each window lag / 100 windows after lanes 0 to 2 and its clock stops for 2,200
  // to 3,900 windows. From about half a window of lag on, the windows that the merge emitted before
  // lane 3 joined again are lost as late records, at most lag + 1 windows of them. The edge record
  // over the restart shows where every edge was placed.
  task automatic check_lag(int lag);
    localparam int ENTRIES = 160;
    int offsets [4];
    logic [31:0] data;
    logic [31:0] time_low;
    logic [21:0] window_first;
    int accepted_stopped;
    int sent_stopped;
    int held_index;
    int stop_windows;
    int restart_line;
    int index_first;
    int restarted_entries;
    int window;
    int place;
    int lane;
    int index;
    string where;

    where = $sformatf("lane 3 %0d.%02d windows behind, stopped for long", lag / 100, lag % 100);
    stop_windows = 2200 + $urandom_range(1700, 0);
    drain();
    window_shift[3] = -(lag / 100);
    offsets = '{0, 0, 0, rx_period_ps * (lag % 100) / 100};
    place_lanes(offsets);
    wait_lines(16);
    clear_counters();
    clear_tallies();

    traffic(1);
    wait_lines(64);
    settle_all(1);
    wait_lines(200);
    settled[3] = 0;
    rx_running[3] = 0;
    restart_line = line[0] + stop_windows;
    wait_lines(2);
    held_index = newest_index[3];
    wait_lines(100);
    read_register(lane_register(ACCEPTED, 3), data);
    accepted_stopped = int'(data);
    wait_line(restart_line - 24);
    write_register(REC_CTRL, 32'h1);
    wait_line(restart_line);
    sent_stopped = sent_total[3];
    rx_running[3] = 1;
    wait_lines(64);
    settled[3] = 1;
    wait_lines(500);
    drain();

    $display("%s for %0d windows", where, stop_windows);
    check_restarted_lane(where, 3, accepted_stopped, sent_stopped, (lag + 100) / 100);
    for (int l = 0; l < 3; l++)
      check_running_lane(where, l);

    // Every edge recorded over the restart lies at the window it was sent in
    read_register(REC_CTRL, data);
    if (data != 32'h0000_0300) begin
      read_register(REC_COUNT, data);
      fail($sformatf("%s: the edge record holds only %0d edges", where, data[11:0]));
    end else begin
      restarted_entries = 0;
      for (int k = 0; k < ENTRIES; k++) begin
        read_register(EDGE_RECORD + 16'(8 * k), time_low);
        place = int'(time_low[9:0]);
        lane = place / 256;
        window = int'(time_low[21:10]);
        index = sent_index[lane][(window - window_at_line0) & 4095];
        if (sent_place[lane][(window - window_at_line0) & 4095] != place) begin
          fail($sformatf("%s: edge record %0d (lane %0d, window %0d, place %0d) is no edge that was sent", where, k,
                         lane, window, place));
          break;
        end
        if (lane == 3 && index == held_index) begin
          fail($sformatf("%s: edge record %0d is the record held over the stop", where, k));
          break;
        end
        if (k == 0) begin
          window_first = time_low[31:10];
          index_first = index;
        end else if (int'(22'(time_low[31:10] - window_first)) != index - index_first) begin
          fail($sformatf("%s: edge record %0d (lane %0d) lies %0d windows after record 0, sent %0d windows after it",
                         where, k, lane, int'(22'(time_low[31:10] - window_first)), index - index_first));
          break;
        end
        if (lane == 3 && index > held_index)
          restarted_entries++;
      end
      if (restarted_entries < ENTRIES / 8)
        fail($sformatf("%s: the first %0d edge record entries hold %0d edges of lane 3 after the restart", where,
                       ENTRIES, restarted_entries));
    end
    check_counts(where);
    window_shift[3] = 0;
  endtask

  // A lane that ran again after a stop
  // Its record held over the stop is dropped and counted in LATE, and its first new record is
  // checked against it, so SEQ_ERR counts one. A lane that lags the others by more than half a
  // window also loses the windows emitted before it joined again, as late records.
  task automatic check_restarted_lane(string where, int lane, int accepted_stopped, int sent_stopped,
                                      int losses_allowed);
    logic [31:0] data;
    int used;
    int sent;

    read_register(lane_register(ACCEPTED, lane), data);
    used = int'(data) - accepted_stopped;
    sent = sent_total[lane] - sent_stopped;
    if (used > sent || used < sent - losses_allowed)
      fail($sformatf("%s: lane %0d accepted %0d edges from the restart on, it sent %0d after the restart and may lose %0d",
                     where, lane, used, sent, losses_allowed));
    read_register(lane_register(LATE, lane), data);
    if (used <= sent && data != 32'(1 + sent - used))
      fail($sformatf("%s: lane %0d has LATE %0d, expected %0d for the held record and %0d edges lost", where, lane,
                     data, 1 + sent - used, sent - used));
    expect_register(lane_register(TIMEOUT, lane), 32'h1);
    expect_register(lane_register(SEQ_ERR, lane), 32'h1);
    $display("%s: lane %0d lost %0d of %0d edges after the restart", where, lane, sent - used, sent);
  endtask

  // A lane that ran on while another stopped
  task automatic check_running_lane(string where, int lane);
    logic [31:0] data;

    read_register(lane_register(ACCEPTED, lane), data);
    if (data != 32'(sent_total[lane]))
      fail($sformatf("%s: lane %0d accepted %0d of %0d edges", where, lane, data, sent_total[lane]));
    expect_register(lane_register(SEQ_ERR, lane), 32'h0);
    expect_register(lane_register(LATE, lane), 32'h0);
    expect_register(lane_register(TIMEOUT, lane), 32'h0);
  endtask

  // Lane 1 leads lane 3 by lead / 100 rx cycles and lanes 0 and 2 sample just before lane 3. When
  // lane 3's clock stops for 1.5 us, it must leave with a timeout while the other lanes lose nothing.
  // Lane 3 lags no lane, so it loses only the record held over the stop.
  task automatic check_lead(int lead);
    int offsets [4];
    logic [31:0] data;
    int accepted_stopped;
    int sent_stopped;
    realtime stop_ns;
    string where;

    where = $sformatf("lane 1 %0d.%02d windows ahead of lane 3", lead / 100, lead % 100);
    drain();
    window_shift[1] = lead / 100;
    offsets[3] = rx_period_ps;
    offsets[0] = rx_period_ps - rx_period_ps * 3 / 100;
    offsets[2] = rx_period_ps - rx_period_ps / 100;
    offsets[1] = rx_period_ps - rx_period_ps * (lead % 100) / 100;
    place_lanes(offsets);
    wait_lines(16);
    clear_counters();
    clear_tallies();

    traffic(1);
    wait_lines(64);
    settle_all(1);
    wait_lines(300);
    settled[3] = 0;
    rx_running[3] = 0;
    stop_ns = $realtime;
    #500.0;
    read_register(lane_register(ACCEPTED, 3), data);
    accepted_stopped = int'(data);
    #(stop_ns + 1500.0 - $realtime);
    sent_stopped = sent_total[3];
    rx_running[3] = 1;
    wait_lines(64);
    settled[3] = 1;
    wait_lines(200);
    drain();

    check_restarted_lane(where, 3, accepted_stopped, sent_stopped, 0);
    for (int l = 0; l < 3; l++)
      check_running_lane(where, l);
    check_counts(where);
  endtask

  // After a stop of more than 2,048 windows every record sampled after the restart must be used,
  // and the record sampled on the last rising edge before the stop must be dropped. With every lane
  // stopped, the edge record from the first join on shows where the first edges were placed.
  task automatic check_long_stop(bit alone);
    int offsets [4];
    logic [31:0] data;
    logic [31:0] time_low;
    logic [31:0] time_high;
    int accepted_stopped [4];
    int sent_stopped [4];
    int held_index [4];
    int held_place [4];
    bit held_valid [4];
    int first_lane;
    int stop_windows;
    int restart_line;
    int window;
    int place;
    int lane;
    int key;
    int index;
    longint time_first;
    longint sent_first;
    string where;

    where = alone ? "lane 3 stopped for long" : "every lane stopped for long";
    first_lane = alone ? 3 : 0;
    stop_windows = 2200 + $urandom_range(1700, 0);
    drain();
    for (int l = 0; l < 4; l++)
      offsets[l] = l * rx_period_ps * 8 / 100;
    place_lanes(offsets);
    clear_counters();
    clear_tallies();

    traffic(1);
    wait_lines(64);
    settle_all(1);
    wait_lines(200);
    for (int l = first_lane; l < 4; l++) begin
      settled[l] = 0;
      rx_running[l] = 0;
    end
    restart_line = line[0] + stop_windows;
    wait_lines(2);
    for (int l = first_lane; l < 4; l++) begin
      held_index[l] = newest_index[l];
      held_valid[l] = sent_index[l][held_index[l] & 4095] == held_index[l];
      held_place[l] = sent_place[l][held_index[l] & 4095];
    end
    wait_lines(100);
    if (!alone) begin
      wait (quiet_cycles >= 200);
      write_register(WINDOW_BASE, 32'h015A_5A5A);
      write_register(REC_CTRL, 32'h1);
      restart_value_index = values_since_reset;
    end
    for (int l = first_lane; l < 4; l++) begin
      read_register(lane_register(ACCEPTED, l), data);
      accepted_stopped[l] = int'(data);
    end
    wait_line(restart_line);

    for (int l = first_lane; l < 4; l++) begin
      sent_stopped[l] = sent_total[l];
      rx_running[l] = 1;
    end
    wait_lines(64);
    settle_all(1);
    wait_lines(1136);
    drain();

    $display("%s for %0d windows", where, stop_windows);
    for (int l = 0; l < first_lane; l++)
      check_running_lane(where, l);
    for (int l = first_lane; l < 4; l++)
      check_restarted_lane(where, l, accepted_stopped[l], sent_stopped[l], 0);

    // Every pair of the first edges lies as far apart as sent
    if (!alone) begin
      read_register(REC_CTRL, data);
      if (data != 32'h0000_0300) begin
        read_register(REC_COUNT, data);
        fail($sformatf("%s: the edge record holds %0d edges after the first join", where, data[11:0]));
      end else begin
        for (int k = 0; k < 8; k++) begin
          read_register(EDGE_RECORD + 16'(8 * k), time_low);
          read_register(EDGE_RECORD + 16'(8 * k + 4), time_high);
          lane = int'(time_high[18:17]);
          window = int'(time_low[21:10]);
          place = int'(time_low[9:0]);
          key = (window - window_at_line0) & 4095;
          if (held_valid[lane] && (held_index[lane] & 4095) == key && held_place[lane] == place) begin
            fail($sformatf("%s: edge record %0d (lane %0d, window %0d, place %0d) is the record held over the stop",
                           where, k, lane, window, place));
            break;
          end else if (sent_place[lane][key] == place) begin
            index = sent_index[lane][key];
          end else begin
            fail($sformatf("%s: edge record %0d (lane %0d, window %0d, place %0d) is no edge that was sent", where, k,
                           lane, window, place));
            break;
          end
          if (k == 0) begin
            time_first = {time_high[15:0], time_low};
            sent_first = longint'(index) * 1024 + place;
            if ({time_high[15:0], time_low[31:22]} != 26'h15A_5A5A)
              fail($sformatf("%s: edge record 0 has time 0x%04h_%08h, expected window base 0x15a5a5a", where,
                             time_high[15:0], time_low));
          end else if ((({time_high[15:0], time_low} - time_first) & TIME_MASK) != longint'(index) * 1024 + place - sent_first)
            fail($sformatf("%s: edge record %0d lies %0d ticks after record 0, sent %0d ticks after it", where, k,
                           (({time_high[15:0], time_low} - time_first) & TIME_MASK), longint'(index) * 1024 + place - sent_first));
        end
      end
    end
    check_counts(where);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] accepted_before;
    logic [31:0] held;
    logic [31:0] other;
    logic [31:0] restarts;
    realtime fall_ns;
    realtime start_ns;
    realtime entry_ns;
    bit in_reset;
    bit error;

    // Lanes leave reset on both sides of the 4095-to-0 window wrap
    generated_start(4090, 1666);
    traffic(1);
    power_up(0);
    write_register(FREQ_INIT, 32'h0100_0000);
    write_register(CTRL, 32'hF);
    if (line[0] >= 0)
      fail("bring-up ran past line 0");
    for (int l = 0; l < 4; l++) begin
      wait_line(3 * l);
      rx_reset_n[l] = 1;
    end
    wait_lines(64);
    settle_all(1);
    expect_register(STATUS, 32'h0000_000F, 32'h0000_00FF);

    // Lane 2 alone, after more than 4096 windows
    wait_line(4200);
    read_register(lane_register(ACCEPTED, 2), accepted_before);
    settled[2] = 0;
    wait_lines(16);
    lane_reset(2, 10 * rx_period_ps / 1000.0);
    wait_lines(64);
    settled[2] = 1;
    wait_lines(300);
    read_register(lane_register(ACCEPTED, 2), data);
    if (data < accepted_before + 250)
      fail($sformatf("lane 2 accepted %0d edges in 300 windows after its reset", data - accepted_before));
    read_register(lane_register(LATE, 2), data);
    if (data > 8)
      fail($sformatf("lane 2 has %0d late records after its reset", data));
    expect_register(STATUS, 32'h0000_000F, 32'h0000_00FF);

    // Every other lane alone
    for (int l = 0; l < 4; l++)
      if (l != 2) begin
        settled[l] = 0;
        wait_lines(16);
        lane_reset(l, 10 * rx_period_ps / 1000.0);
        wait_lines(64);
        settled[l] = 1;
        wait_lines(100);
      end
    expect_register(STATUS, 32'h0000_000F, 32'h0000_00FF);
    for (int l = 0; l < 4; l++)
      expect_register(lane_register(TIMEOUT, l), 32'h0);
    drain();
    check_counts("lane resets");

    // hresetn alone, with a core write in flight
    traffic(1);
    wait_lines(100);
    fork
      raw_access(1, KP, 32'h0000_1234, 3'd2, 0, data, error);
      begin
        hclk_cycles(3);
        hresetn = 0;
      end
    join
    hresetn = 0;
    hclk_cycles(2);
    hresetn = 1;
    raw_access(0, SCRATCH, 32'h0, 3'd2, 1, data, error);
    if (error || data !== 32'h0)
      fail($sformatf("SCRATCH read in the first cycle after hresetn: error %0d, data 0x%08h", error, data));
    wait_core_ready();
    read_register(KP, data);
    if (data !== 32'h0300 && data !== 32'h1234)
      fail($sformatf("KP written across hresetn reads 0x%08h", data));

    hresetn_pulse(2);
    raw_access(1, SCRATCH, 32'hA5C3_0F96, 3'd2, 1, data, error);
    if (error)
      fail("SCRATCH write in the first cycle after hresetn answered ERROR");
    expect_register(SCRATCH, 32'hA5C3_0F96);
    wait_core_ready();
    drain();
    check_counts("hresetn");

    // core_rst_n alone, in mid-traffic
    traffic(1);
    wait_lines(200);
    settle_all(0);
    core_rst_n = 0;
    core_cycles(24);
    expect_register(HSTATUS, 32'h0, 32'h1);
    expect_error(0, CTRL);
    wait (core_edges_low >= 60);
    ahb_master.step();
    core_rst_n = 1;
    new_epoch();
    raw_access(0, CTRL, 32'h0, 3'd2, 1, data, error);
    if (!error && data !== 32'h0)
      fail($sformatf("CTRL read in the first cycle after core reset: 0x%08h", data));
    wait_core_ready();
    expect_register(CTRL, 32'h0);
    expect_register(STATUS, 32'h0);
    expect_register(REC_CTRL, 32'h0);
    expect_register(TIE_COUNT, 32'h0);
    expect_register(RESTARTS, 32'h0);
    expect_register(FREQ_INIT, 32'h01FE_B852);
    for (int l = 0; l < 4; l++)
      expect_register(lane_register(ACCEPTED, l), 32'h0);

    // hresetn while the core is in reset
    core_rst_n = 0;
    core_cycles(10);
    hresetn_pulse(2);
    raw_access(1, SCRATCH, 32'h1357_9BDF, 3'd2, 1, data, error);
    if (error)
      fail("SCRATCH write after hresetn, core in reset, answered ERROR");
    expect_register(SCRATCH, 32'h1357_9BDF);
    expect_register(HSTATUS, 32'h0);
    expect_error(0, CTRL);
    expect_error(1, KP, 3'd2, 32'h55);
    wait (core_edges_low >= 40);
    core_rst_n = 1;
    new_epoch();
    wait_core_ready();
    expect_register(KP, 32'h0300);

    // A write in flight as the core enters reset must not land once the core is back
    for (int step = 0; step < 6; step++) begin
      fork
        raw_access(1, KP, 32'h0000_1000 + 32'(step), 3'd2, 0, data, error);
        begin
          ahb_master.step();
          #(step * 1.5);
          core_rst_n = 0;
        end
      join
      wait (core_edges_low >= 40);
      core_rst_n = 1;
      new_epoch();
      wait_core_ready();
      expect_register(KP, 32'h0300);
    end

    // CORE_READY through a core reset. The core enters reset within 3 cycles and the slave has
    // to see it through a synchronizer, so we allow 16 core cycles before judging.
    for (int round = 0; round < 2; round++) begin
      core_rst_n = 0;
      fall_ns = $realtime;
      entry_ns = fall_ns + 16 * core_period_ps / 1000.0;
      in_reset = 0;
      while (core_edges_low < 60) begin
        start_ns = $realtime;
        raw_access(0, HSTATUS, 32'h0, 3'd2, 1, data, error);
        if (data[0] && (in_reset || start_ns > entry_ns))
          fail($sformatf("HSTATUS.CORE_READY reads 1 at %0.3f ns into a core reset", start_ns - fall_ns));
        in_reset |= !data[0];
        start_ns = $realtime;
        raw_access(0, CTRL, 32'h0, 3'd2, 1, data, error);
        if (!error && start_ns > entry_ns)
          fail($sformatf("CTRL read at %0.3f ns into a core reset answered OKAY", start_ns - fall_ns));
      end
      if (!in_reset)
        fail("HSTATUS.CORE_READY never read 0 during a core reset");

      // Release 0.6 ns before an hclk edge. The access addressed at that edge finds the core still in reset.
      ahb_master.step();
      #((hclk_period_ps - 700) / 1000.0);
      core_rst_n = 1;
      new_epoch();
      raw_access(0, round == 0 ? HSTATUS : CTRL, 32'h0, 3'd2, 1, data, error);
      if (round == 0 && data[0])
        fail("HSTATUS.CORE_READY reads 1 before the core has left reset");
      if (round == 1 && !error)
        fail("CTRL read before the core has left reset answered OKAY");
      wait_core_ready();
      expect_register(CTRL, 32'h0);
    end

    // Traffic again after the resets
    write_register(FREQ_INIT, 32'h0100_0000);
    write_register(CTRL, 32'hF);
    wait_lines(64);
    settle_all(1);
    wait_lines(300);
    drain();
    check_counts("core reset");

    // Each lane held in reset under traffic
    traffic(1);
    for (int l = 0; l < 4; l++) begin
      settled[l] = 0;
      rx_reset_n[l] = 0;
      wait_lines(32);
      expect_register(STATUS, 32'(4'hF & ~(4'h1 << l)), 32'h0000_00FF);
      read_register(lane_register(ACCEPTED, l), held);
      read_register(lane_register(ACCEPTED, (l + 1) % 4), other);
      wait_lines(200);
      expect_register(lane_register(ACCEPTED, l), held);
      read_register(lane_register(ACCEPTED, (l + 1) % 4), data);
      if (data < other + 150)
        fail($sformatf("lane %0d accepted %0d edges in 200 windows while lane %0d was in reset", (l + 1) % 4,
                       data - other, l));
      expect_register(lane_register(TIMEOUT, l), 32'h0);
      rx_reset_n[l] = 1;
      wait_lines(64);
      settled[l] = 1;
      wait_lines(64);
      expect_register(STATUS, 32'h0000_000F, 32'h0000_00FF);
      read_register(lane_register(ACCEPTED, l), data);
      if (data < held + 50)
        fail($sformatf("lane %0d accepted %0d edges in 64 windows after its reset", l, data - held));
    end
    drain();
    check_counts("lanes held in reset");

    // Every lane in reset at once, then a first join
    read_register(RESTARTS, restarts);
    settle_all(0);
    for (int l = 0; l < 4; l++)
      rx_reset_n[l] = 0;
    wait_lines(8);
    restart_value_index = values_since_reset;
    traffic(1);
    wait_lines(32);
    expect_register(STATUS, 32'h0000_0000, 32'h0000_000F);
    wait_lines(32);
    for (int l = 0; l < 4; l++)
      rx_reset_n[l] = 1;
    wait_lines(64);
    settle_all(1);
    wait_lines(200);
    expect_register(STATUS, 32'h0000_000F, 32'h0000_00FF);
    expect_register(RESTARTS, restarts + 1);
    for (int l = 0; l < 4; l++)
      expect_register(lane_register(TIMEOUT, l), 32'h0);
    drain();
    check_counts("every lane reset");

    // Every lane clock stops for a short while and starts again
    clear_counters();
    clear_tallies();
    traffic(1, 85);
    wait_lines(64);
    settle_all(1);
    for (int round = 0; round < 6; round++) begin
      wait_lines(150 + $urandom_range(150, 0));
      settle_all(0);
      for (int l = 0; l < 4; l++)
        rx_running[l] = 0;
      #($urandom_range(750, 150));
      for (int l = 0; l < 4; l++)
        rx_running[l] = 1;
      wait_lines(64);
      settle_all(1);
    end
    wait_lines(200);
    drain();
    check_counts("every lane clock stopped six times");

    // Every lane leaves through LANE_EN in traffic, with segments short enough to cut batches
    write_register(CTRL, 32'h0);
    write_register(SSC_CFG, {1'b0, 3'd3, 3'b0, 25'd8192});
    places_spread = 1;
    read_register(ID, leave_registers[0]);
    read_register(FREQ_INIT, leave_registers[1]);
    read_register(KP, leave_registers[2]);
    read_register(KI, leave_registers[3]);
    read_register(KR, leave_registers[4]);
    read_register(SSC_CFG, leave_registers[5]);
    for (int l = 0; l < 4; l++) begin
      read_register(lane_register(ACCEPTED, l), data);
      leave_accepted[l] = int'(data);
    end
    for (int round = 0; round < 40; round++)
      check_leave(round);
    places_spread = 0;
  endtask

  // Every TIE value from a first join to a leave of every lane through LANE_EN must be the batch
  // model's. Only lanes 0 and 1 carry edges, with their clocks 0.3 of a period apart, so that a
  // batch often spans two windows and the leave often meets the emit of a window that they have
  // already delivered. About one round in six then shows a batch closed early.
  int leave_accepted [4];
  logic [31:0] leave_registers [6];

  task automatic check_leave(int round);
    logic [31:0] data;
    int accepted [4];
    int taken [4];
    int start_line;
    int edges;
    int values;
    int order [4];
    int found;
    int mismatches;
    int offsets [4];
    int shift;
    string where;

    where = $sformatf("leave %0d", round);
    traffic(0);
    shift = $urandom_range(rx_period_ps - 1, 0);
    for (int l = 0; l < 4; l++)
      offsets[l] = shift + l * rx_period_ps * 3 / 10;
    place_lanes(offsets);

    // Every other first join lies some 4,000 windows behind the last, while the edge queue still
    // holds edges of the round before
    write_register(WINDOW_BASE, 32'(1 - round % 2));
    write_register(CTRL, 32'hF);
    wait_lines(8);
    wait (quiet_cycles >= 40);

    stream_from = values_since_reset;
    restart_value_index = values_since_reset;
    start_line = line[0];
    traffic_on[0] = 1;
    traffic_on[1] = 1;
    wait_lines(12 + $urandom_range(20, 0));
    write_register(CTRL, 32'h0);
    wait_lines(4);
    traffic(0);
    edges = 0;
    for (int l = 0; l < 4; l++) begin
      read_register(lane_register(ACCEPTED, l), data);
      accepted[l] = int'(data) - leave_accepted[l];
      leave_accepted[l] = int'(data);
      edges += accepted[l];
      taken[l] = 0;
    end
    for (int i = 0; i < 2000 && values_since_reset - stream_from < edges; i++)
      core_cycles(1);
    wait (quiet_cycles >= 40);
    values = values_since_reset - stream_from;
    if (edges == 0 || edges != values || edges > MODEL_EDGES) begin
      fail($sformatf("%s: %0d TIE values for %0d accepted edges", where, values, edges));
      return;
    end

    // Each lane's accepted edges are the first it sent, merged by window, place and lane
    found = 0;
    for (int n = start_line; n < line[0] && found < edges; n++) begin
      for (int l = 0; l < 4; l++)
        order[l] = l;
      for (int a = 1; a < 4; a++)
        for (int b = a; b > 0 && sent_place[order[b]][n & 4095] < sent_place[order[b - 1]][n & 4095]; b--)
          {order[b], order[b - 1]} = {order[b - 1], order[b]};
      for (int k = 0; k < 4; k++)
        if (sent_index[order[k]][n & 4095] == n && taken[order[k]] < accepted[order[k]]) begin
          model_time[found] = longint'(n) * 1024 + sent_place[order[k]][n & 4095];
          taken[order[k]]++;
          found++;
        end
    end
    if (found != edges) begin
      fail($sformatf("%s: %0d accepted edges, the lanes sent %0d", where, edges, found));
      return;
    end

    model_loop(edges, int'(leave_registers[0][7:0]), longint'(leave_registers[1]), longint'(leave_registers[2]),
               longint'(leave_registers[3]), longint'(leave_registers[4]), longint'(leave_registers[5][24:0]));
    mismatches = 0;
    for (int k = 0; k < edges; k++)
      if (stream_mem[k] !== model_tie[k]) begin
        mismatches++;
        if (mismatches == 1)
          fail($sformatf("%s: TIE value %0d of %0d (batch %0d, window %0d place %0d) is 0x%08h, the specification gives 0x%08h",
                         where, k, edges, model_batch[k], model_time[k] / 1024, model_time[k] % 1024, stream_mem[k],
                         model_tie[k]));
      end
    $display("%s: %0d edges in %0d batches, %0d TIE values differ", where, edges, model_batch[edges - 1] + 1, mismatches);
  endtask

  // Minimum-length resets, their starts swept across a record's path through the lane FIFO
  task automatic test_reset_min();
    realtime lane_low_ns;
    realtime core_low_ns;
    realtime start_ns [5];
    logic [31:0] data;
    bit error;

    generated_start($urandom_range(4095, 0), 1666);
    for (int l = 0; l < 4; l++) begin
      traffic_on[l] = 1;
      traffic_density[l] = $urandom_range(100, 60);
    end
    generated_bring_up(4'hF);
    wait_lines(64);
    settle_all(1);
    lane_low_ns = 8 * rx_period_ps / 1000.0;
    core_low_ns = 32 * core_period_ps / 1000.0;

    // Each lane reset alone, started in consecutive core cycles after a record
    for (int l = 0; l < 4; l++)
      for (int step = 0; step < 8; step++) begin
        settled[l] = 0;
        wait_lines(16);
        wait_lane_edge(l);
        #((step * core_period_ps + $urandom_range(core_period_ps - 1, 0)) / 1000.0);
        lane_reset(l, lane_low_ns);
        wait_lines(48);
        settled[l] = 1;
        wait_lines(16);
      end
    drain();
    check_counts("minimum lane resets");
    for (int l = 0; l < 4; l++)
      expect_register(lane_register(TIMEOUT, l), 32'h0);

    // Core reset alone, swept the same way
    for (int step = 0; step < 8; step++) begin
      traffic(1, $urandom_range(100, 60));
      wait_lines(40);
      wait_lane_edge(step % 4);
      #((step * core_period_ps + $urandom_range(core_period_ps - 1, 0)) / 1000.0);
      core_reset(core_low_ns);
      wait_core_ready();
      expect_register(CTRL, 32'h0);
      expect_register(TIE_COUNT, 32'h0);
      write_register(FREQ_INIT, 32'h0100_0000);
      write_register(CTRL, 32'hF);
      wait_lines(48);
      settle_all(1);
      wait_lines(64);
      drain();
      check_counts($sformatf("minimum core reset %0d", step));
    end

    // All resets together
    for (int round = 0; round < 3; round++) begin
      traffic(1, $urandom_range(100, 60));
      wait_lines(40 + $urandom_range(15, 0));
      settle_all(0);
      for (int i = 0; i < 5; i++)
        start_ns[i] = $urandom_range(3000, 0) / 1000.0;
      fork
        begin
          #(start_ns[4]);
          core_reset(core_low_ns);
        end
        begin
          #(start_ns[0]);
          lane_reset(0, lane_low_ns);
        end
        begin
          #(start_ns[1]);
          lane_reset(1, lane_low_ns);
        end
        begin
          #(start_ns[2]);
          lane_reset(2, lane_low_ns);
        end
        begin
          #(start_ns[3]);
          lane_reset(3, lane_low_ns);
        end
        begin
          #($urandom_range(3000, 0) / 1000.0);
          hresetn_pulse(2);
        end
      join
      ahb_master.step();
      raw_access(1, SCRATCH, 32'(round + 1), 3'd2, 1, data, error);
      if (error)
        fail("SCRATCH write after the joint reset answered ERROR");
      expect_register(SCRATCH, 32'(round + 1));
      wait_core_ready();
      expect_register(CTRL, 32'h0);
      write_register(FREQ_INIT, 32'h0100_0000);
      write_register(CTRL, 32'hF);
      wait_lines(48);
      settle_all(1);
      wait_lines(64);
      drain();
      check_counts($sformatf("joint reset %0d", round));
    end

    // hresetn alone, access in its first cycle
    traffic(1);
    hresetn_pulse(2);
    raw_access(0, SCRATCH, 32'h0, 3'd2, 1, data, error);
    if (error || data !== 32'h0)
      fail($sformatf("SCRATCH after hresetn: error %0d, data 0x%08h", error, data));
    wait_core_ready();
    wait_lines(100);
    drain();
    check_counts("minimum hresetn");
  endtask

  task automatic test_records();
    logic [31:0] data;
    logic [31:0] word;
    int edge_window [RECORD_EDGES];
    int edge_place [RECORD_EDGES];
    int edge_lane [RECORD_EDGES];
    int edge_polarity [RECORD_EDGES];
    int edges;
    int samples [$];

    case_start("workload");
    if (!meta[5][0])
      fail("the workload case does not arm the records");
    expect_register(REC_CTRL, 32'h0000_0100);
    expect_register(REC_COUNT, 32'h0);
    expect_error(0, EDGE_RECORD);
    expect_error(0, TIE_RECORD);
    write_register(REC_CTRL, 32'h1);
    expect_register(REC_CTRL, 32'h0000_0100);

    wait_line(first_valid_line + 64);
    read_register(REC_CTRL, data);
    if (data !== 32'h0000_0200)
      fail($sformatf("REC_CTRL while capturing: 0x%08h", data));
    expect_error(0, EDGE_RECORD + 16'h8);
    expect_error(0, TIE_RECORD + 16'h4);
    read_register(REC_COUNT, data);
    if (data[11:0] == 0 || data[11:0] >= RECORD_EDGES || data[27:16] > data[11:0])
      fail($sformatf("REC_COUNT while capturing: 0x%08h", data));

    wait_line(first_valid_line + 1024);
    expect_register(REC_CTRL, 32'h0000_0300);
    expect_register(REC_COUNT, 32'h0400_0800);

    // Edge k in merge order, by place and then lane within a window
    edges = 0;
    for (int i = 0; i < lanes_listed && edges < RECORD_EDGES; i++) begin
      int first;

      first = edges;
      for (int l = 0; l < 4 && edges < RECORD_EDGES; l++) begin
        word = 32'(lanes_mem[i][24*l +: 24]);
        if (word[23]) begin
          int k;

          k = edges;
          while (k > first && edge_place[k - 1] > int'(word[9:0])) begin
            edge_window[k] = edge_window[k - 1];
            edge_place[k] = edge_place[k - 1];
            edge_lane[k] = edge_lane[k - 1];
            edge_polarity[k] = edge_polarity[k - 1];
            k--;
          end
          edge_window[k] = int'(word[21:10]);
          edge_place[k] = int'(word[9:0]);
          edge_lane[k] = l;
          edge_polarity[k] = int'(word[22]);
          edges++;
        end
      end
    end

    // Entry k of both records belongs to the k-th edge
    samples = '{0, 1, 2, 3, 4, 5, 6, 7, 255, 256, 511, 512, 1000, 1022, 1023, 1024, 1500, 2046, 2047};
    foreach (samples[i]) begin
      read_register(EDGE_RECORD + 16'(8 * samples[i]), data);
      if (int'(data[21:10]) != edge_window[samples[i]] || int'(data[9:0]) != edge_place[samples[i]])
        fail($sformatf("edge record %0d time 0x%08h, expected window %0d place %0d", samples[i], data,
                       edge_window[samples[i]], edge_place[samples[i]]));
      read_register(EDGE_RECORD + 16'(8 * samples[i] + 4), data);
      if (int'(data[18:17]) != edge_lane[samples[i]] || int'(data[16]) != edge_polarity[samples[i]])
        fail($sformatf("edge record %0d word 1 0x%08h, expected lane %0d polarity %0d", samples[i], data,
                       edge_lane[samples[i]], edge_polarity[samples[i]]));
      if (samples[i] < RECORD_VALUES)
        expect_register(TIE_RECORD + 16'(4 * samples[i]), tie_mem[samples[i]]);
    end

    case_end();
    case_readback(1);
    write_register(REC_CTRL, 32'h1);
    expect_register(REC_CTRL, 32'h0000_0100);
    expect_register(REC_COUNT, 32'h0);
    expect_error(0, EDGE_RECORD);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [15:0] address;
    logic [15:0] unmapped [$];
    bit error;

    generated_start(0, 1666);
    power_up(1);

    // Reset values
    check_id();
    expect_register(SCRATCH, 32'h0);
    expect_register(HSTATUS, 32'h1);
    expect_register(CTRL, 32'h0);
    expect_register(STATUS, 32'h0);
    expect_register(FREQ_INIT, 32'h01FE_B852);
    expect_register(KP, 32'h0000_0300);
    expect_register(KI, 32'h0000_0200);
    expect_register(KR, 32'h0000_0100);
    expect_register(SSC_CFG, 32'h0002_3800);
    expect_register(WINDOW_BASE, 32'h0);
    expect_register(REC_CTRL, 32'h0);
    expect_register(REC_COUNT, 32'h0);
    for (int l = 0; l < 4; l++)
      for (int offset = 0; offset < 5; offset++)
        expect_register(lane_register(ACCEPTED + 16'(4 * offset), l), 32'h0);
    expect_register(RESTARTS, 32'h0);
    expect_register(PROFILES, 32'h0);
    expect_register(PROFILE_SKIPS, 32'h0);
    expect_register(TIE_COUNT, 32'h0);
    expect_register(EDGE_RECORD, 32'h0);
    expect_register(EDGE_RECORD + 16'h3FFC, 32'h0);
    expect_register(TIE_RECORD + 16'h0FFC, 32'h0);
    expect_register(PROFILE, 32'h0);
    expect_register(PROFILE + 16'h07FC, 32'h0);

    // Writable fields
    write_register(SCRATCH, 32'hFFFF_FFFF);
    expect_register(SCRATCH, 32'hFFFF_FFFF);
    write_register(SCRATCH, 32'h0123_4567);
    expect_register(SCRATCH, 32'h0123_4567);
    write_register(FREQ_INIT, 32'hFFFF_FFFF);
    expect_register(FREQ_INIT, 32'hFFFF_FFFF);
    write_register(KP, 32'hFFFF_FFFF);
    expect_register(KP, 32'h0000_FFFF);
    write_register(KI, 32'hFFFF_5A5A);
    expect_register(KI, 32'h0000_5A5A);
    write_register(KR, 32'hFFFF_A5A5);
    expect_register(KR, 32'h0000_A5A5);
    write_register(WINDOW_BASE, 32'hFFFF_FFFF);
    expect_register(WINDOW_BASE, 32'h03FF_FFFF);
    write_register(SSC_CFG, 32'hEE00_2000);
    expect_register(SSC_CFG, 32'h6000_2000);
    write_register(CTRL, 32'hFFFF_FEF0);
    expect_register(CTRL, 32'h0);
    write_register(REC_CTRL, 32'hFFFF_FF00);
    expect_register(REC_CTRL, 32'h0);
    write_register(FREQ_INIT, 32'h0100_0000);
    write_register(KP, 32'h0000_0300);
    write_register(KI, 32'h0000_0200);
    write_register(KR, 32'h0000_0100);
    write_register(WINDOW_BASE, 32'h0);
    write_register(SSC_CFG, 32'h0002_3800);

    // Read-only registers and windows
    expect_error(1, ID, 3'd2, 32'h0);
    check_id();
    expect_error(1, HSTATUS, 3'd2, 32'h0);
    expect_error(1, REC_COUNT, 3'd2, 32'hFFFF_FFFF);
    expect_error(1, EDGE_RECORD, 3'd2, 32'h1);
    expect_error(1, TIE_RECORD + 16'h0FFC, 3'd2, 32'h1);
    expect_error(1, PROFILE, 3'd2, 32'h1);

    // Unmapped and unaligned addresses
    unmapped = '{16'h000C, 16'h00FC, 16'h0128, 16'h01FC, 16'h0214, 16'h021C, 16'h0274, 16'h0280,
                 16'h0310, 16'h03FC, 16'h3FFC, 16'h9800, 16'hA000, 16'hFFFC};
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i]);
      expect_error(1, unmapped[i], 3'd2, 32'hFFFF_FFFF);
    end
    expect_error(0, 16'h0001);
    expect_error(1, 16'h0006, 3'd2, 32'h1);
    expect_error(0, 16'h0102);
    expect_error(1, 16'h010F, 3'd2, 32'h1);
    expect_error(0, 16'h4003);

    // Narrow writes and reads
    expect_error(1, SCRATCH, 3'd0, 32'hFFFF_FFFF);
    expect_error(1, SCRATCH, 3'd1, 32'hFFFF_FFFF);
    expect_error(1, KP, 3'd0, 32'hFFFF_FFFF);
    expect_error(1, KP, 3'd1, 32'hFFFF_FFFF);
    expect_register(SCRATCH, 32'h0123_4567);
    expect_register(KP, 32'h0000_0300);
    register_op(0, SCRATCH, 32'h0123_4567, EXPECT_VALUE, 32'hFFFF_FFFF, 3'd0);
    register_op(0, KI, 32'h0000_0200, EXPECT_VALUE, 32'hFFFF_FFFF, 3'd1);

    // Records armed with no traffic
    write_register(REC_CTRL, 32'h1);
    expect_register(REC_CTRL, 32'h0000_0100);
    expect_error(0, EDGE_RECORD);
    expect_error(0, TIE_RECORD);

    // Traffic fills the counters
    traffic(1);
    write_register(CTRL, 32'hF);
    wait_lines(200);
    expect_error(0, PROFILE);
    read_register(RESTARTS, data);
    if (data != 1)
      fail($sformatf("RESTARTS after the first join is %0d", data));
    write_register(CTRL, 32'h10F);
    expect_register(CTRL, 32'hF);
    wait_lines(20);
    expect_register(RESTARTS, 32'h2);

    ready_mode = READY_LOW;
    wait_lines(100);
    ready_mode = READY_HIGH;

    // Each lane stops its clock in turn and then sends one old window
    for (int l = 0; l < 4; l++) begin
      rx_running[l] = 0;
      wait_lines(20);
      rx_running[l] = 1;
      wait_lines(30);
      send_late_record(l, l == 3 ? 3 : 8);
      wait_lines(10);
    end
    wait_lines(100);
    traffic(0);
    wait_lines(64);

    read_register(STATUS, data);
    if (data[7:4] !== 4'hF)
      fail($sformatf("STATUS 0x%08h: TIMED_OUT not set on every lane", data));
    write_register(STATUS, 32'hFFFF_FFBF);
    expect_register(STATUS, 32'h0000_0040, 32'h0000_00F0);
    write_register(STATUS, 32'h0000_0040);
    expect_register(STATUS, 32'h0000_0000, 32'h0000_00F0);

    for (int l = 0; l < 4; l++) begin
      read_register(lane_register(ACCEPTED, l), data);
      if (data == 0)
        fail($sformatf("lane %0d accepted nothing", l));
      read_register(lane_register(REFUSED, l), data);
      if (data == 0)
        fail($sformatf("lane %0d refused nothing with tie_ready low", l));
      read_register(lane_register(TIMEOUT, l), data);
      if (data == 0)
        fail($sformatf("lane %0d left without a TIMEOUT count", l));
      read_register(lane_register(LATE, l), data);
      if (data == 0)
        fail($sformatf("lane %0d sent an old window without a LATE count", l));
      read_register(lane_register(SEQ_ERR, l), data);
      if (data == 0)
        fail($sformatf("lane %0d skipped and repeated windows without a SEQ_ERR count", l));
    end
    read_register(TIE_COUNT, data);
    if (data == 0)
      fail("TIE_COUNT is 0 after traffic");

    // Counters clear on any write. PROFILES and PROFILE_SKIPS stay at 0 here and are cleared from
    // non-zero values in the ssc run.
    for (int l = 0; l < 4; l++)
      for (int offset = 0; offset < 5; offset++) begin
        address = lane_register(ACCEPTED + 16'(4 * offset), l);
        read_register(address, data);
        if (data == 0)
          fail($sformatf("counter at 0x%04h is 0 before its clearing write", address));
        write_register(address, 32'hFFFF_FFFF);
        expect_register(address, 32'h0);
      end
    for (int offset = 0; offset < 4; offset++) begin
      address = RESTARTS + 16'(4 * offset);
      read_register(address, data);
      if (data == 0 && address != PROFILES && address != PROFILE_SKIPS)
        fail($sformatf("counter at 0x%04h is 0 before its clearing write", address));
      write_register(address, 32'h1234_5678);
      expect_register(address, 32'h0);
    end

    // Profile window with every lane disabled
    write_register(CTRL, 32'h0);
    wait_estimator_idle();
    read_register(PROFILE, data);
    write_register(CTRL, 32'h1);
    expect_error(0, PROFILE + 16'h0400);
    write_register(CTRL, 32'h0);

    // Two restarts back to back at nearly full and full lane load
    write_register(CTRL, 32'hF);
    wait_lines(32);
    double_restarts(90);
    double_restarts(100);
  endtask

  // The second write starts in the cycle in which the first completes. No edge may be refused.
  task automatic double_restarts(int load);
    logic [31:0] data;
    bit error;

    drain();
    clear_counters();
    clear_tallies();
    settle_all(1);
    traffic(1, load);
    wait_lines(64);
    for (int pair = 0; pair < 10; pair++) begin
      write_register(CTRL, 32'h10F);
      raw_access(1, CTRL, 32'h10F, 3'd2, 1, data, error);
      if (error)
        fail("second CTRL.RESTART write answered ERROR");
      #($urandom_range(900, 600));
    end
    wait_lines(64);
    drain();
    check_counts($sformatf("restarts in pairs at %0d %% load", load));
  endtask

  // Loss of signal: records go on with no edge for more than 2^24 ticks
  task automatic test_signal_loss();
    logic [31:0] data;

    generated_start(2000, 1666);
    traffic(1);
    generated_bring_up(4'hF);
    wait_lines(64);
    settle_all(1);
    wait_lines(300);
    expect_register(RESTARTS, 32'h1);
    expect_register(STATUS, 32'h0000_040F, 32'h0000_04FF);

    traffic(0);
    wait_lines(16384 + 64);
    restart_value_index = values_since_reset;
    traffic(1);
    wait_lines(300);
    expect_register(RESTARTS, 32'h2);
    expect_register(STATUS, 32'h0000_040F, 32'h0000_04FF);
    write_register(CTRL, 32'h10F);
    wait_lines(20);
    expect_register(RESTARTS, 32'h3);
    drain();
    check_counts("signal loss");
    for (int l = 0; l < 4; l++) begin
      expect_register(lane_register(TIMEOUT, l), 32'h0);
      expect_register(lane_register(LATE, l), 32'h0);
    end
    read_register(STATUS, data);
    if (data[7:4] != 0)
      fail($sformatf("STATUS 0x%08h shows a timeout", data));

    // First joins low in the spread, every register at its reset value
    drain();
    core_reset(40.0);
    wait_core_ready();
    foreach (LOCK_PHASES[i])
      check_lock(LOCK_PHASES[i]);
  endtask

  // Locked, the TIE is the jitter, about 0.011 UI rms. A loop that has slipped gives 0.289 UI rms.
  localparam real LOCK_PHASES [2] = '{0.47, 0.55};
  localparam int LOCK_FROM_US = 8;
  localparam int LOCK_TO_US = 10;
  localparam real LOCK_RMS_UI = 0.05;

  task automatic check_lock(real phase);
    real rms;
    int first;

    write_register(CTRL, 32'hF);
    wait_lines(16);
    first = line[0] + 8;
    ssc_start(first, phase, 128.0 * 145408.0);
    wait_line(first);
    rms_start($realtime, 1000.0);
    #(LOCK_TO_US * 1000.0 + 100.0);
    rms_on = 0;
    rms = rms_of(LOCK_FROM_US, LOCK_TO_US - 1);
    $display("first join at SSC phase %0.2f: %0.4f UI rms from %0d to %0d us", phase, rms, LOCK_FROM_US, LOCK_TO_US);
    if (rms > LOCK_RMS_UI)
      fail($sformatf("loop not locked after a first join at SSC phase %0.2f: %0.4f UI rms from %0d to %0d us",
                     phase, rms, LOCK_FROM_US, LOCK_TO_US));
    write_register(CTRL, 32'h0);
    ssc_on = 0;
    drain();
  endtask

  // Main
  initial begin
    real period_ns;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("offset=%d", lane_offset));
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = int'(period_ns * 1000.0);
    $display("test %s, seed %0d, core period %0d ps", test_name, seed, core_period_ps);

    foreach (TEST_NAMES[i])
      if (TEST_NAMES[i] == test_name) begin
        test_number = i;
        watchdog_ns = TEST_LIMITS_NS[i];
      end
    if (test_number < 0) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
  end

  // Each test runs in its own process, which keeps the generated code of each small
  initial begin wait (test_number == 0); test_workload(); finish_run(); end
  initial begin wait (test_number == 1); test_capacity(); finish_run(); end
  initial begin wait (test_number == 2); test_ssc(); finish_run(); end
  initial begin wait (test_number == 3); test_backpressure(); finish_run(); end
  initial begin wait (test_number == 4); test_pattern(); finish_run(); end
  initial begin wait (test_number == 5); test_gap(); finish_run(); end
  initial begin wait (test_number == 6); test_lanes(); finish_run(); end
  initial begin wait (test_number == 7); test_resets(); finish_run(); end
  initial begin wait (test_number == 8); test_reset_min(); finish_run(); end
  initial begin wait (test_number == 9); test_records(); finish_run(); end
  initial begin wait (test_number == 10); test_ahb(); finish_run(); end
  initial begin wait (test_number == 11); test_signal_loss(); finish_run(); end

  // Watchdog
  initial begin
    wait (watchdog_ns > 0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running", test_name));
    finish_run();
  end

endmodule
