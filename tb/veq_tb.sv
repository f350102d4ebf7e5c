// Oloron-VEQ top-level testbench
module veq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Block constants
  localparam int LINEAR_TAPS = 2;
  localparam int TAPS = LINEAR_TAPS + 3;
  localparam int LATENCY = 10;
  localparam int BIST_LATENCY = 5;
  localparam int NOTICE = 16;
  localparam int METAL_REVISION = 1;
  localparam logic [31:0] ID_VALUE = {24'h56_4551, 4'(METAL_REVISION), 4'(LINEAR_TAPS)};
  localparam logic [31:0] STATUS_CLIPPED = 32'h0000_2000;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_BANK_ADDR = 8'h03;
  localparam logic [7:0] ADDR_BANK_DATA = 8'h04;

  // Bench limits
  localparam int STIMULUS_DEPTH = 1 << 20;
  localparam int EXPECT_DEPTH = 1 << 20;
  localparam int REG_TIMEOUT = 200;
  localparam int CORE_QUIET = 4;
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam int SUSTAINED_MINIMUM = 256;

  // Reset kinds
  localparam int RESET_CORE = 1;
  localparam int RESET_CONFIG = 2;
  localparam int RESET_BOTH = 3;

  // Register transfer kinds and outcomes
  localparam int TRANSFER_CTRL_WRITE = 0;
  localparam int TRANSFER_CTRL_READ = 1;
  localparam int TRANSFER_BANK_WRITE = 2;
  localparam int TRANSFER_BANK_READ = 3;
  localparam int TRANSFER_COMPLETED = 0;
  localparam int TRANSFER_ABORTED = 1;
  localparam int TRANSFER_TIMED_OUT = 2;
  localparam int EFFECT_BEFORE = 0;
  localparam int EFFECT_AFTER = 1;
  localparam int EFFECT_NONE = 2;

  // Expected output kinds of a symbol
  localparam int EXPECT_FREE = 0;
  localparam int EXPECT_BYPASS = 1;
  localparam int EXPECT_KERNEL = 2;
  localparam int EXPECT_MODEL = 3;

  // Ports of the block
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_frame_start = 1'b0;
  logic [9:0]  in_i = '0;
  logic [9:0]  in_q = '0;
  logic [3:0]  in_profile = '0;
  logic        in_switch = 1'b0;
  logic        out_valid;
  logic        out_frame_start;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [4:0]  out_dec_i;
  logic [4:0]  out_dec_q;
  logic [3:0]  out_profile;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_men = '0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [5:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  logic [63:0] bist_dout;

  veq dut (.*);

  // Run settings
  string test_name = "";
  int unsigned seed = 0;
  real clk_period_ns = 7.2727;
  real cfg_period_ns = 20.0;
  real cfg_phase_ns = 0.0;
  longint watchdog_cycles = 200000;
  bit clocks_stopped = 1'b0;

  // Check counters
  int unsigned check_count = 0;
  int unsigned error_count = 0;

  // Core cycle count and reset state
  longint cycle = 0;
  longint core_release_cycle = 0;
  int unsigned core_reset_count = 0;
  real reset_assert_time = 0.0;
  real core_release_time = 0.0;
  event core_released;
  event config_released;

  // Output monitor state
  bit monitor_armed = 1'b0;
  longint expected_cycle[$];
  logic [38:0] expected_word[$];
  bit expected_check[$];
  longint valid_outputs = 0;
  int latency_minimum = 1000;
  int latency_maximum = 0;

  // Model case data
  logic [63:0] stimulus_memory [STIMULUS_DEPTH];
  logic [63:0] expect_memory [EXPECT_DEPTH];
  longint output_cycle [EXPECT_DEPTH];
  bit model_mode = 1'b0;
  int model_index = 0;
  int model_count = 0;

  // BIST port model
  logic [63:0] memory_model [4][64];
  longint bist_return_cycle[$];
  logic [63:0] bist_return_word[$];

  // Register port state
  bit ack_previous = 1'b0;
  logic [31:0] rdata_previous = '0;
  real config_reset_time = -1.0;
  real request_time = -1.0;
  real ack_time = -1.0;

  // Shadow of the register file
  logic [31:0] ctrl_shadow = 32'h1;
  logic [8:0] bank_addr_shadow = '0;
  bit bank_error_shadow = 1'b0;
  logic [31:0] slot_shadow [512];
  bit slot_known [512];

  // Waiting flag as the link left it, from every symbol that the core takes
  bit waiting_flag = 1'b0;
  logic [3:0] waiting_profile = '0;
  int waiting_count = 0;

  // STATUS.output_clipped as the east port shows it
  bit clipped_seen = 1'b0;

  // Background traffic, the bist_en level of a model case, and a mark of the core reset count
  bit traffic_on = 1'b0;
  bit model_bist_level = 1'b0;
  int unsigned reset_count_mark = 0;

  // Bench kernel (symbol history, coefficients, slicer settings)
  longint history_i [8];
  longint history_q [8];
  longint previous_v3_i = 0;
  longint previous_v3_q = 0;
  longint kernel_c_i [TAPS];
  longint kernel_c_q [TAPS];
  longint kernel_gain = 0;
  int kernel_code = 0;
  logic signed [7:0] kernel_offset [8];
  logic [3:0] kernel_profile = '0;

  // Random source, xorshift64* on a seed of the run
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    logic [63:0] value;
    value = random_state;
    value = value ^ (value >> 12);
    value = value ^ (value << 25);
    value = value ^ (value >> 27);
    random_state = value;
    return value * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic logic [31:0] random32();
    return random64() >> 32;
  endfunction

  // Checks and verdict
  function automatic void pass();
    check_count++;
  endfunction

  function automatic void fail(string message);
    check_count++;
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    else if (error_count == ERROR_PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void expect_equal(logic [63:0] seen, logic [63:0] expected, string what);
    if (seen === expected)
      pass();
    else
      fail($sformatf("%s: expected %h, seen %h", what, expected, seen));
  endfunction

  function automatic void finish_run(string reason);
    if (reason != "")
      $display("ERROR %s", reason);
    $display("veq_tb: %s, %0d checks, %0d errors, %0d cycles", test_name, check_count, error_count, cycle);
    if (reason == "" && error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Rounding and saturation
  function automatic longint round_half_up(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint saturate_unsigned(longint value, int width);
    longint high;
    high = (longint'(1) <<< width) - 1;
    if (value > high)
      return high;
    if (value < 0)
      return 0;
    return value;
  endfunction

  function automatic longint signed_field(logic [63:0] value, int width);
    longint result;
    result = longint'(value & ((64'd1 << width) - 1));
    if (value[width - 1])
      result = result - (longint'(1) <<< width);
    return result;
  endfunction

  // Slicer levels and corner sizes by constellation code
  function automatic int slicer_levels(int code);
    case (code)
      0: return 1;
      1: return 2;
      2: return 4;
      3: return 8;
      4: return 16;
      5: return 3;
      6: return 6;
      default: return 12;
    endcase
  endfunction

  function automatic int slicer_corner(int code);
    case (code)
      5: return 1;
      6: return 2;
      7: return 4;
      default: return 0;
    endcase
  endfunction

  // Decide both axes of one symbol, returns {dec_q, dec_i}
  function automatic logic [9:0] slicer_decide(longint z_i, longint z_q);
    int levels;
    int corner;
    longint offset_of [16];
    longint threshold;
    longint magnitude_i;
    longint magnitude_q;
    int level_i;
    int level_q;
    logic [4:0] decision_i;
    logic [4:0] decision_q;
    levels = slicer_levels(kernel_code);
    corner = slicer_corner(kernel_code);
    for (int k = 0; k < 16; k++)
      offset_of[k] = (k < levels && levels - 1 - k <= 7) ? 2 * longint'(kernel_offset[levels - 1 - k]) : 0;
    magnitude_i = z_i < 0 ? -z_i : z_i;
    magnitude_q = z_q < 0 ? -z_q : z_q;
    level_i = 0;
    level_q = 0;
    for (int k = 1; k < levels; k++) begin
      threshold = 512 * k + ((offset_of[k - 1] + offset_of[k] + 1) >>> 1);
      if (threshold <= magnitude_i)
        level_i++;
      if (threshold <= magnitude_q)
        level_q++;
    end
    if (corner > 0 && level_i >= levels - corner && level_q >= levels - corner) begin
      if (magnitude_i < magnitude_q)
        level_i = levels - corner - 1;
      else
        level_q = levels - corner - 1;
    end
    decision_i = z_i >= 0 ? 5'(level_i) : 5'(-(level_i + 1));
    decision_q = z_q >= 0 ? 5'(level_q) : 5'(-(level_q + 1));
    return {decision_q, decision_i};
  endfunction

  // Clear the symbol history, as a core reset does
  function automatic void clear_history();
    for (int k = 0; k < 8; k++) begin
      history_i[k] = 0;
      history_q[k] = 0;
    end
    previous_v3_i = 0;
    previous_v3_q = 0;
  endfunction

  // Expected output of one captured valid symbol, and history advance
  function automatic logic [38:0] symbol_output(logic [9:0] sample_i, logic [9:0] sample_q, bit frame_start, int kind);
    longint x_i;
    longint x_q;
    longint m2;
    longint m4;
    longint v3_i;
    longint v3_q;
    longint v5_i;
    longint v5_q;
    longint u_i [TAPS];
    longint u_q [TAPS];
    longint sum_i;
    longint sum_q;
    longint y_i;
    longint y_q;
    longint z_i;
    longint z_q;
    logic [9:0] decisions;
    logic [38:0] word;
    x_i = signed_field(64'(sample_i), 10);
    x_q = signed_field(64'(sample_q), 10);

    // Basis values
    m2 = saturate_unsigned(round_half_up(x_i * x_i + x_q * x_q, 7), 12);
    v3_i = saturate(round_half_up(x_i * m2, 9), 12);
    v3_q = saturate(round_half_up(x_q * m2, 9), 12);
    m4 = saturate_unsigned(round_half_up(m2 * m2, 11), 12);
    v5_i = saturate(round_half_up(x_i * m4, 9), 12);
    v5_q = saturate(round_half_up(x_q * m4, 9), 12);

    // Tap operands
    for (int j = 0; j < LINEAR_TAPS; j++) begin
      u_i[j] = 4 * (j == 0 ? x_i : history_i[j - 1]);
      u_q[j] = 4 * (j == 0 ? x_q : history_q[j - 1]);
    end
    u_i[LINEAR_TAPS] = v3_i;
    u_q[LINEAR_TAPS] = v3_q;
    u_i[LINEAR_TAPS + 1] = previous_v3_i;
    u_q[LINEAR_TAPS + 1] = previous_v3_q;
    u_i[LINEAR_TAPS + 2] = v5_i;
    u_q[LINEAR_TAPS + 2] = v5_q;

    // Kernel sum and slicer
    sum_i = 0;
    sum_q = 0;
    for (int j = 0; j < TAPS; j++) begin
      sum_i += saturate(round_half_up(u_i[j] * kernel_c_i[j] - u_q[j] * kernel_c_q[j], 8), 16);
      sum_q += saturate(round_half_up(u_i[j] * kernel_c_q[j] + u_q[j] * kernel_c_i[j], 8), 16);
    end
    y_i = saturate(round_half_up(sum_i, 3), 12);
    y_q = saturate(round_half_up(sum_q, 3), 12);
    z_i = saturate(round_half_up(y_i * kernel_gain, 12), 16);
    z_q = saturate(round_half_up(y_q * kernel_gain, 12), 16);
    decisions = slicer_decide(z_i, z_q);

    // Output word in the layout of the expected-output files
    if (kind == EXPECT_KERNEL)
      word = {frame_start, kernel_profile, decisions[9:5], decisions[4:0], 12'(y_q), 12'(y_i)};
    else
      word = {frame_start, 4'd0, 5'd0, 5'd0, 12'(2 * x_q), 12'(2 * x_i)};

    // Advance the delay lines
    for (int k = 7; k > 0; k--) begin
      history_i[k] = history_i[k - 1];
      history_q[k] = history_q[k - 1];
    end
    history_i[0] = x_i;
    history_q[0] = x_q;
    previous_v3_i = v3_i;
    previous_v3_q = v3_q;
    return word;
  endfunction

  // Follow the waiting flag for one symbol, frame start first
  function automatic void follow_flag(bit frame_start, bit switch_flag, logic [3:0] profile);
    if (waiting_flag) begin
      waiting_count++;
      if (frame_start && waiting_count >= NOTICE)
        waiting_flag = 1'b0;
    end
    if (switch_flag && !(waiting_flag && profile == waiting_profile)) begin
      waiting_flag = 1'b1;
      waiting_profile = profile;
      waiting_count = 0;
    end
  endfunction

  // STATUS.flag_waiting and STATUS.waiting_profile
  function automatic logic [31:0] waiting_status();
    return waiting_flag ? {12'd0, waiting_profile, 3'd0, 1'b1, 12'd0} : 32'd0;
  endfunction

  // A core reset forgets the waiting flag and clears output_clipped
  always @(negedge rst_n) begin
    waiting_flag = 1'b0;
    waiting_count = 0;
    clipped_seen = 1'b0;
  end

  function automatic bit at_rail(logic [11:0] sample);
    return sample == 12'h800 || sample == 12'h7FF;
  endfunction

  function automatic logic [31:0] clipped_status();
    return clipped_seen ? STATUS_CLIPPED : 32'd0;
  endfunction

  // Core is out of reset and past its quiet cycles
  function automatic bit core_ready();
    return rst_n && cycle >= core_release_cycle + CORE_QUIET;
  endfunction

  // Count core cycles
  always @(posedge clk)
    cycle <= cycle + 1;

  // Stop a run that overruns its bound
  always @(posedge clk)
    if (cycle > watchdog_cycles)
      finish_run($sformatf("watchdog: %s passed its bound of %0d cycles", test_name, watchdog_cycles));

  // Check the east outputs in every cycle
  always @(negedge clk)
    if (monitor_armed)
      check_outputs();

  function automatic void check_outputs();
    logic [38:0] seen;
    logic [38:0] expected;
    longint input_cycle;
    bit compare;
    int latency;
    seen = {out_frame_start, out_profile, out_dec_q, out_dec_i, out_q, out_i};

    // Reset flushes every symbol in flight
    if (!rst_n) begin
      expected_cycle.delete();
      expected_word.delete();
      expected_check.delete();
      if (out_valid !== 1'b0 || seen !== '0)
        fail($sformatf("outputs not zero during core reset: out_valid %b, outputs %h", out_valid, seen));
      else
        pass();
      return;
    end

    if (out_valid === 1'b0) begin
      if (seen !== '0)
        fail($sformatf("outputs not zero with out_valid low: %h", seen));
    end else if (out_valid !== 1'b1) begin
      fail($sformatf("out_valid is %b", out_valid));
    end else if (expected_cycle.size() == 0) begin
      fail($sformatf("output with no symbol in flight: %h", seen));
    end else begin
      input_cycle = expected_cycle.pop_front();
      expected = expected_word.pop_front();
      compare = expected_check.pop_front();
      latency = int'(cycle - input_cycle);
      if (latency < latency_minimum)
        latency_minimum = latency;
      if (latency > latency_maximum)
        latency_maximum = latency;
      if (latency != LATENCY)
        fail($sformatf("latency %0d cycles for the symbol of cycle %0d", latency, input_cycle));
      else
        pass();
      if (model_mode) begin
        if (model_index >= model_count) begin
          fail($sformatf("output %0d beyond the %0d expected lines: %h", model_index, model_count, seen));
        end else begin
          output_cycle[model_index] = cycle;
          if (seen !== expect_memory[model_index][38:0])
            fail($sformatf("output %0d (symbol of cycle %0d): expected %h, seen %h", model_index, input_cycle,
                           expect_memory[model_index][38:0], seen));
          else
            pass();
        end
        model_index++;
      end else if (compare) begin
        if (seen !== expected)
          fail($sformatf("output of the symbol of cycle %0d: expected %h, seen %h", input_cycle, expected, seen));
        else
          pass();
      end
      valid_outputs++;

      // Only an equalized symbol can reach a rail, since a bypassed one stays within -1024 and +1022
      if (at_rail(out_i) || at_rail(out_q))
        clipped_seen = 1'b1;
    end

    // A symbol whose output slot has passed is missing
    if (expected_cycle.size() > 0 && expected_cycle[0] + LATENCY < cycle) begin
      fail($sformatf("no output for the symbol of cycle %0d", expected_cycle[0]));
      void'(expected_cycle.pop_front());
      void'(expected_word.pop_front());
      void'(expected_check.pop_front());
      if (model_mode)
        model_index++;
    end
  endfunction

  // Check bist_dout in every cycle
  always @(negedge clk)
    if (monitor_armed)
      check_bist_dout();

  function automatic void check_bist_dout();
    if (!rst_n) begin
      bist_return_cycle.delete();
      bist_return_word.delete();
    end
    if (bist_return_cycle.size() > 0 && bist_return_cycle[0] == cycle) begin
      void'(bist_return_cycle.pop_front());
      expect_equal(bist_dout, bist_return_word.pop_front(), "bist_dout read return");
    end else if (bist_dout !== '0) begin
      fail($sformatf("bist_dout %h in a cycle with no read return", bist_dout));
    end
  endfunction

  // Check the register handshake on every config clock
  always @(negedge cfg_clk)
    if (monitor_armed)
      check_handshake();

  function automatic void check_handshake();
    if (!cfg_rst_n) begin
      if (config_reset_time >= 0.0 && $realtime > config_reset_time && reg_ack !== 1'b0)
        fail("reg_ack high during config reset");
    end else begin
      if (reg_ack === 1'b1 && !ack_previous && reg_req !== 1'b1)
        fail("reg_ack rose with reg_req low");
      if (reg_ack === 1'b0 && ack_previous && reg_req === 1'b1 && $realtime - config_reset_time > cfg_period_ns)
        fail("reg_ack fell with reg_req high");
      if (reg_ack === 1'b1 && ack_previous && reg_rdata !== rdata_previous)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack high", rdata_previous, reg_rdata));
    end
    ack_previous = reg_ack === 1'b1;
    rdata_previous = reg_rdata;
  endfunction

  // Apply one cycle to the west pins; called at a falling clock edge
  function automatic bit west_apply(bit valid, bit frame_start, bit switch_flag, logic [3:0] profile,
                                    logic [9:0] sample_i, logic [9:0] sample_q, int kind);
    logic [38:0] word;
    if (rst_n && !core_ready())
      valid = 1'b0;
    in_valid <= valid;
    in_frame_start <= frame_start;
    in_switch <= switch_flag;
    in_profile <= profile;
    in_i <= sample_i;
    in_q <= sample_q;
    if (model_mode)
      bist_en <= model_bist_level;
    if (!(valid && core_ready()))
      return 1'b0;
    follow_flag(frame_start, switch_flag, profile);
    word = symbol_output(sample_i, sample_q, frame_start, kind);
    expected_cycle.push_back(cycle);
    expected_word.push_back(word);
    expected_check.push_back(kind == EXPECT_BYPASS || kind == EXPECT_KERNEL);
    return 1'b1;
  endfunction

  // Random symbol, with junk in the ignored fields of an idle cycle
  function automatic bit west_random(int valid_percent, bit flags, int kind);
    logic [63:0] bits;
    bits = random64();
    return west_apply(random_below(100) < valid_percent, bits[0] & bits[1], flags & bits[2] & bits[3], bits[7:4],
                      bits[17:8], bits[27:18], kind);
  endfunction

  task automatic drive_west(bit valid, bit frame_start, bit switch_flag, logic [3:0] profile, logic [9:0] sample_i,
                            logic [9:0] sample_q, int kind, output bit accepted);
    @(negedge clk);
    accepted = west_apply(valid, frame_start, switch_flag, profile, sample_i, sample_q, kind);
  endtask

  task automatic idle_cycles(int count);
    bit accepted;
    repeat (count)
      drive_west(1'b0, 1'b0, 1'b0, 4'd0, 10'd0, 10'd0, EXPECT_FREE, accepted);
  endtask

  task automatic random_symbol(int valid_percent, bit flags, int kind, output bit accepted);
    @(negedge clk);
    accepted = west_random(valid_percent, flags, kind);
  endtask

  // Background traffic in bypass; it leaves the pins idle when stopped
  initial begin
    bit driving;
    driving = 1'b0;
    forever begin
      @(negedge clk);
      if (traffic_on) begin
        void'(west_random(70, 1'b1, EXPECT_BYPASS));
        driving = 1'b1;
      end else if (driving) begin
        void'(west_apply(1'b0, 1'b0, 1'b0, 4'd0, 10'd0, 10'd0, EXPECT_FREE));
        driving = 1'b0;
      end
    end
  end

  task automatic stop_traffic();
    traffic_on = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // Assert one reset or both for exactly the minimum length, starting a quarter period after a clock edge
  task automatic pulse_reset(int kind);
    @(posedge clk);
    #(clk_period_ns / 4.0);
    if (kind & RESET_CORE) begin
      rst_n = 1'b0;
      core_reset_count++;
      clear_history();
    end
    if (kind & RESET_CONFIG) begin
      cfg_rst_n = 1'b0;
      config_reset_time = $realtime;
    end
    reset_assert_time = $realtime;
    fork
      begin
        if (kind & RESET_CORE) begin
          repeat (4) @(posedge clk);
          #(clk_period_ns / 4.0);
          rst_n = 1'b1;
          core_release_cycle = cycle;
          core_release_time = $realtime;
          -> core_released;
        end
      end
      begin
        if (kind & RESET_CONFIG) begin
          #(4.0 * cfg_period_ns);
          cfg_rst_n = 1'b1;
          -> config_released;
        end
      end
    join
  endtask

  task automatic wait_core_ready();
    while (!core_ready())
      @(negedge clk);
  endtask

  // Four-phase register transfer on cfg_clk; the host belongs to the config reset domain. The host samples on the
  // falling edge and drives an eighth of a period later, so the handshake monitor never races its own drive.
  task automatic reg_transfer(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                              output int status);
    int waited;
    logic [63:0] junk;
    read_data = '0;
    status = TRANSFER_COMPLETED;
    ack_time = -1.0;

    // Raise the request when out of config reset
    @(negedge cfg_clk);
    while (cfg_rst_n !== 1'b1)
      @(negedge cfg_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack high before a request");
    #(cfg_period_ns / 8.0);
    reg_addr <= address;
    reg_write <= write;
    reg_wdata <= data;
    reg_req <= 1'b1;
    request_time = $realtime;

    // Wait for the acknowledge
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      waited++;
      if (cfg_rst_n !== 1'b1) begin
        #(cfg_period_ns / 8.0);
        reg_req <= 1'b0;
        status = TRANSFER_ABORTED;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d cfg_clk cycles for the %s of address %h", REG_TIMEOUT,
                       access_text(write), address));
        #(cfg_period_ns / 8.0);
        reg_req <= 1'b0;
        status = TRANSFER_TIMED_OUT;
        return;
      end
    end
    if (waited == 1)
      fail("reg_ack in the first cfg_clk cycle of a request");
    ack_time = $realtime;
    read_data = reg_rdata;
    if (write)
      expect_equal(64'(read_data), 64'd0, "reg_rdata after a write");

    // Lower the request; the fields may change with it
    junk = random64();
    #(cfg_period_ns / 8.0);
    reg_req <= 1'b0;
    reg_addr <= junk[7:0];
    reg_write <= junk[8];
    reg_wdata <= junk[63:32];
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      waited++;
      if (cfg_rst_n !== 1'b1 || reg_ack === 1'b0)
        break;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack still high %0d cfg_clk cycles after reg_req fell", REG_TIMEOUT));
        status = TRANSFER_TIMED_OUT;
        break;
      end
    end
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] read_data;
    int status;
    reg_transfer(1'b1, address, data, read_data, status);
    if (status != TRANSFER_COMPLETED)
      fail($sformatf("register write of %h to %h did not complete", data, address));
    if (address == ADDR_STATUS && data[13])
      clipped_seen = 1'b0;
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
    int status;
    reg_transfer(1'b0, address, 32'd0, data, status);
    if (status != TRANSFER_COMPLETED)
      fail($sformatf("register read of %h did not complete", address));
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_word(address, data);
    expect_equal(64'(data), 64'(expected), what);
  endtask

  // Bank slot access through BANK_ADDR and BANK_DATA
  task automatic set_bank_addr(logic [8:0] slot);
    reg_write_word(ADDR_BANK_ADDR, 32'(slot));
    bank_addr_shadow = slot;
  endtask

  task automatic bank_write(logic [8:0] slot, logic [31:0] data);
    set_bank_addr(slot);
    reg_write_word(ADDR_BANK_DATA, data);
    bank_addr_shadow = slot + 9'd1;
    slot_shadow[slot] = data;
    slot_known[slot] = 1'b1;
  endtask

  task automatic bank_read(logic [8:0] slot, output logic [31:0] data);
    set_bank_addr(slot);
    reg_read_word(ADDR_BANK_DATA, data);
    bank_addr_shadow = slot + 9'd1;
  endtask

  // Write every slot with random data by auto-increment
  task automatic fill_all_slots();
    logic [31:0] data;
    set_bank_addr(9'd0);
    for (int k = 0; k < 512; k++) begin
      data = random32();
      reg_write_word(ADDR_BANK_DATA, data);
      slot_shadow[k] = data;
      slot_known[k] = 1'b1;
    end
    bank_addr_shadow = 9'd0;
  endtask

  // Read a run of slots by auto-increment and compare them with the shadow
  task automatic check_slots(logic [8:0] first, int count, string what);
    logic [31:0] data;
    set_bank_addr(first);
    for (int k = 0; k < count; k++) begin
      reg_read_word(ADDR_BANK_DATA, data);
      if (slot_known[9'(first + k)])
        expect_equal(64'(data), 64'(slot_shadow[9'(first + k)]), $sformatf("%s, slot %h", what, 9'(first + k)));
    end
    bank_addr_shadow = first + 9'(count);
  endtask

  // Change bist_en with the BIST enables low around the change
  task automatic set_bist_enable(bit enable);
    repeat (2)
      bist_cycle(bist_en, 4'd0, 1'b0, 1'b0, 6'd0, 64'd0, 64'd0);
    bist_cycle(enable, 4'd0, 1'b0, 1'b0, 6'd0, 64'd0, 64'd0);
    repeat (2)
      bist_cycle(enable, 4'd0, 1'b0, 1'b0, 6'd0, 64'd0, 64'd0);
  endtask

  // One BIST port cycle, with the bench memory model and the read-return schedule
  task automatic bist_cycle(bit enable, logic [3:0] select, bit write, bit read, logic [5:0] address,
                            logic [63:0] data, logic [63:0] mask);
    @(negedge clk);
    bist_en <= enable;
    bist_men <= select;
    bist_wen <= write;
    bist_ren <= read;
    bist_addr <= address;
    bist_din <= data;
    bist_bm <= mask;
    if (enable && rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (select[k] && read) begin
          bist_return_cycle.push_back(cycle + BIST_LATENCY);
          bist_return_word.push_back(memory_model[k][address]);
        end
        if (select[k] && write)
          memory_model[k][address] = (memory_model[k][address] & ~mask) | (data & mask);
      end
    end
  endtask

  task automatic bist_quiet(int count);
    repeat (count)
      bist_cycle(bist_en, 4'd0, 1'b0, 1'b0, 6'd0, 64'd0, 64'd0);
  endtask

  // Slot value in the bench memory model
  function automatic logic [31:0] model_slot(logic [8:0] slot);
    logic [63:0] word;
    word = memory_model[slot[2:1]][{slot[8:5], slot[4:3]}];
    return slot[0] ? word[63:32] : word[31:0];
  endfunction

  function automatic void model_slot_write(logic [8:0] slot, logic [31:0] data);
    if (slot[0])
      memory_model[slot[2:1]][{slot[8:5], slot[4:3]}][63:32] = data;
    else
      memory_model[slot[2:1]][{slot[8:5], slot[4:3]}][31:0] = data;
  endfunction

  // Reset both domains and wait until the core takes symbols
  task automatic reset_block();
    pulse_reset(RESET_BOTH);
    wait_core_ready();
    ctrl_shadow = 32'h1;
    bank_addr_shadow = '0;
    bank_error_shadow = 1'b0;
  endtask

  // Model cases

  // Cases of the tree that holds this file, which for a patched copy is not the folder that the bench runs in
  function automatic string tree_cases();
    string path;
    string name;
    path = `__FILE__;
    name = "tb/veq_tb.sv";
    if (path.len() < name.len() || path.substr(path.len() - name.len(), path.len() - 1) != name)
      finish_run($sformatf("bench source %s is not tb/veq_tb.sv of a source tree", path));
    return {path.substr(0, path.len() - name.len() - 1), "tests/cases/"};
  endfunction

  // Read the case's line in the index and compare its counts
  task automatic check_index(string name, int stimulus_words, int expect_lines);
    int file;
    int fields;
    int index_stimulus;
    int index_expect;
    string line;
    string index_name;
    bit found;
    found = 1'b0;
    file = $fopen({tree_cases(), "index.txt"}, "r");
    if (file == 0) begin
      fail({tree_cases(), "index.txt cannot be opened"});
      return;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      fields = $sscanf(line, "%s %d %d", index_name, index_stimulus, index_expect);
      if (fields == 3 && index_name == name) begin
        found = 1'b1;
        expect_equal(64'(index_stimulus), 64'(stimulus_words), $sformatf("stimulus words of %s in the index", name));
        expect_equal(64'(index_expect), 64'(expect_lines), $sformatf("expected lines of %s in the index", name));
      end
    end
    $fclose(file);
    if (!found)
      fail($sformatf("case %s is not in %sindex.txt", name, tree_cases()));
  endtask

  task automatic run_model_case(string name);
    string stimulus_path;
    string expect_path;
    int file;
    int stimulus_words;
    int end_index;
    longint bound;
    logic [63:0] word;
    logic [31:0] data;
    bit accepted;
    bit in_run;
    longint run_start;
    longint run_length;
    longint best_start;
    longint best_length;
    real run_start_time;
    real best_start_time;
    real best_end_time;
    longint window_outputs;
    int register_accesses;

    // Load the stimulus and the expected outputs
    stimulus_path = {tree_cases(), name, ".stim"};
    expect_path = {tree_cases(), name, ".expect"};
    foreach (stimulus_memory[k])
      stimulus_memory[k] = 64'hEEEE_EEEE_EEEE_EEEE;
    foreach (expect_memory[k])
      expect_memory[k] = 64'h8000_0000_0000_0000;
    file = $fopen(stimulus_path, "r");
    if (file == 0)
      finish_run($sformatf("%s cannot be opened", stimulus_path));
    $fclose(file);
    file = $fopen(expect_path, "r");
    if (file == 0)
      finish_run($sformatf("%s cannot be opened", expect_path));
    $fclose(file);
    $readmemh(stimulus_path, stimulus_memory);
    $readmemh(expect_path, expect_memory);
    end_index = -1;
    stimulus_words = 0;
    bound = 2000;
    register_accesses = 0;
    for (int k = 0; k < STIMULUS_DEPTH; k++) begin
      if (stimulus_memory[k] === 64'hEEEE_EEEE_EEEE_EEEE)
        break;
      stimulus_words++;
      case (stimulus_memory[k][63:60])
        4'd0: bound += 1;
        4'd1, 4'd2: begin
          bound += 300;
          register_accesses++;
        end
        4'd3: bound += longint'(stimulus_memory[k][31:0]);
        4'd15: if (end_index < 0) end_index = k;
        default: ;
      endcase
    end
    model_count = 0;
    while (model_count < EXPECT_DEPTH && expect_memory[model_count][63] !== 1'b1)
      model_count++;
    if (end_index < 0)
      finish_run($sformatf("%s has no END word", stimulus_path));
    check_index(name, stimulus_words, model_count);
    watchdog_cycles = cycle + bound;
    $display("veq_tb: case %s, %0d stimulus words, %0d register accesses, %0d output lines", stimulus_path,
             stimulus_words, register_accesses, model_count);

    // Play the stimulus
    model_mode = 1'b1;
    model_index = 0;
    in_run = 1'b0;
    run_start = 0;
    run_length = 0;
    best_start = 0;
    best_length = 0;
    run_start_time = 0.0;
    best_start_time = 0.0;
    best_end_time = 0.0;
    for (int k = 0; k <= end_index; k++) begin
      word = stimulus_memory[k];
      if (word[63:60] != 4'd0 || word[0] != 1'b1) begin
        if (in_run && run_length > best_length) begin
          best_start = run_start;
          best_length = run_length;
          best_start_time = run_start_time;
          best_end_time = $realtime;
        end
        in_run = 1'b0;
      end
      case (word[63:60])
        4'd0: begin
          model_bist_level = word[28];
          drive_west(word[0], word[1], word[2], word[7:4], word[17:8], word[27:18], EXPECT_MODEL, accepted);
          if (word[0] && !in_run) begin
            in_run = 1'b1;
            run_start = cycle;
            run_length = 0;
            run_start_time = $realtime;
          end
          if (word[0])
            run_length++;
          if (word[0] && !accepted)
            fail($sformatf("stimulus word %0d: symbol not taken", k));
        end
        4'd1: begin
          idle_cycles(1);
          reg_write_word(word[39:32], word[31:0]);
        end
        4'd2: begin
          idle_cycles(1);
          reg_read_word(word[39:32], data);
          expect_equal(64'(data), 64'(word[31:0]), $sformatf("stimulus word %0d, read of register %h", k, word[39:32]));
        end
        4'd3: idle_cycles(int'(word[31:0]));
        4'd15: ;
        default: finish_run($sformatf("stimulus word %0d has the unknown opcode %h", k, word[63:60]));
      endcase
    end

    // Drain the pipeline
    idle_cycles(2 * LATENCY);
    expect_equal(64'(model_index), 64'(model_count), $sformatf("number of valid outputs of %s", name));
    expect_equal(64'(expected_cycle.size()), 64'd0, "symbols left in flight");
    model_mode = 1'b0;
    $display("veq_tb: case %s played, %0d outputs, latency %0d to %0d cycles", name, valid_outputs, latency_minimum,
             latency_maximum);

    // Throughput over the longest stretch of back-to-back symbols
    if (name == "workload") begin
      window_outputs = 0;
      for (int k = 0; k < model_count; k++)
        if (output_cycle[k] >= best_start + LATENCY && output_cycle[k] < best_start + best_length + LATENCY)
          window_outputs++;
      if (best_length < SUSTAINED_MINIMUM) begin
        fail($sformatf("workload has no stretch of %0d back-to-back symbols (longest %0d)", SUSTAINED_MINIMUM,
                       best_length));
      end else begin
        pass();
        $display("veq_tb: sustained stretch of %0d cycles from cycle %0d, %0d outputs in it", best_length, best_start,
                 window_outputs);
        $display("FIGURE symbols_per_cycle %0.4f", real'(window_outputs) / real'(best_length));
        $display("FIGURE sustained_from_ns %0.1f", best_start_time);
        $display("FIGURE sustained_to_ns %0.1f", best_end_time + LATENCY * clk_period_ns);
      end
      if (valid_outputs > 0)
        $display("FIGURE latency_cycles %0d", latency_maximum);
    end
  endtask

  // Register port under resets

  // Outcome of one swept transfer, as read back after the resets
  typedef struct {
    logic [31:0] ctrl;
    logic [8:0] bank_addr;
    logic [31:0] status;
    logic [31:0] slot_target;
    logic [31:0] slot_zero;
    logic [31:0] rdata;
    bit acknowledged;
  } outcome_t;

  function automatic string access_text(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic string acknowledge_text(bit acknowledged);
    return acknowledged ? "acknowledged" : "not acknowledged";
  endfunction

  function automatic string reset_name(int kind);
    case (kind)
      RESET_CORE: return "core reset";
      RESET_CONFIG: return "config reset";
      default: return "both resets";
    endcase
  endfunction

  function automatic string transfer_name(int kind);
    case (kind)
      TRANSFER_CTRL_WRITE: return "CTRL write";
      TRANSFER_CTRL_READ: return "CTRL read";
      TRANSFER_BANK_WRITE: return "BANK_DATA write";
      default: return "BANK_DATA read";
    endcase
  endfunction

  // Whether the observed state matches one effect of the swept transfer
  function automatic bit outcome_matches(int reset_kind, int transfer_kind, int effect, outcome_t seen,
                                         logic [31:0] ctrl_before, logic [31:0] ctrl_written, logic [8:0] target,
                                         logic [31:0] target_before, logic [31:0] written, logic [31:0] zero_before,
                                         bit error_before);
    bit core_hit;
    logic [31:0] ctrl_base;
    logic [8:0] addr_base;
    logic [31:0] status_base;
    logic [31:0] ctrl_expected;
    logic [8:0] addr_expected;
    logic [31:0] target_expected;
    logic [31:0] zero_expected;
    logic [31:0] rdata_expected;
    core_hit = (reset_kind & RESET_CORE) != 0;
    ctrl_base = core_hit ? 32'h1 : ctrl_before;
    addr_base = core_hit ? 9'd0 : target;
    status_base = (core_hit ? 32'd0 : {30'd0, error_before, 1'b0}) | waiting_status() | clipped_status();
    ctrl_expected = ctrl_base;
    addr_expected = addr_base;
    target_expected = target_before;
    zero_expected = zero_before;
    rdata_expected = '0;
    case (transfer_kind)
      TRANSFER_CTRL_WRITE: begin
        if (effect == EFFECT_AFTER || (effect == EFFECT_BEFORE && !core_hit))
          ctrl_expected = ctrl_written;
      end
      TRANSFER_CTRL_READ: begin
        rdata_expected = (effect == EFFECT_AFTER && core_hit) ? 32'h1 : ctrl_before;
      end
      TRANSFER_BANK_WRITE: begin
        if (effect == EFFECT_BEFORE || (effect == EFFECT_AFTER && !core_hit)) begin
          target_expected = written;
          addr_expected = core_hit ? 9'd0 : target + 9'd1;
        end else if (effect == EFFECT_AFTER) begin
          zero_expected = written;
          addr_expected = 9'd1;
        end
      end
      default: begin
        if (effect == EFFECT_BEFORE || (effect == EFFECT_AFTER && !core_hit)) begin
          rdata_expected = target_before;
          addr_expected = core_hit ? 9'd0 : target + 9'd1;
        end else if (effect == EFFECT_AFTER) begin
          rdata_expected = zero_before;
          addr_expected = 9'd1;
        end
      end
    endcase
    if (seen.ctrl !== ctrl_expected || seen.bank_addr !== addr_expected || seen.slot_target !== target_expected ||
        seen.slot_zero !== zero_expected)
      return 1'b0;
    if (seen.acknowledged && transfer_kind != TRANSFER_CTRL_WRITE && transfer_kind != TRANSFER_BANK_WRITE &&
        seen.rdata !== rdata_expected)
      return 1'b0;

    // A bank access cut by a core reset may leave bank_error either way
    if (effect == EFFECT_NONE && core_hit)
      return seen.status[0] === status_base[0] && seen.status[31:2] === status_base[31:2];
    return seen.status === status_base;
  endfunction

  // One point of a reset sweep: a transfer from a prepared state, a reset at an offset, and the state read back
  task automatic sweep_point(int reset_kind, int transfer_kind, int offset, bit hostile, bit neighbours,
                             output int matched_effect);
    localparam int REQUEST_DELAY = 6;
    logic [31:0] ctrl_before;
    logic [31:0] ctrl_written;
    logic [8:0] target;
    logic [31:0] target_before;
    logic [31:0] written;
    logic [31:0] zero_before;
    logic [31:0] read_data;
    logic [31:0] data;
    bit error_before;
    bit waited;
    bit ack_first;
    bit allowed [3];
    real swept_request_time;
    real swept_ack_time;
    int status;
    outcome_t seen;

    // Prepare the state before the transfer
    ctrl_before = {24'd0, 4'(1 + random_below(15)), 2'd0, random_below(2) == 1, 1'b1};
    ctrl_written = {24'd0, 4'(random_below(16)), 2'd0, random_below(2) == 1, 1'b1};
    if (ctrl_written == ctrl_before)
      ctrl_written[7:4] = ctrl_written[7:4] + 4'd1;
    if (neighbours)
      target = {4'(2 + random_below(12)), 5'(random_below(32))};
    else
      target = 9'(1 + random_below(511));
    target_before = random32();
    written = ~target_before ^ (32'h1 << random_below(32));
    zero_before = slot_shadow[0];
    reg_write_word(ADDR_CTRL, ctrl_before);
    bank_write(target, target_before);
    error_before = hostile ? random_below(4) != 0 : 1'b0;
    if (error_before) begin
      set_bist_enable(1'b1);
      reg_read_word(ADDR_BANK_DATA, data);
      expect_equal(64'(data), 64'd0, "refused bank read with bist_en high");
      set_bist_enable(1'b0);
    end else begin
      reg_write_word(ADDR_STATUS, 32'h3);
    end
    set_bank_addr(target);
    traffic_on = hostile;
    if (hostile)
      repeat (random_below(8)) @(posedge clk);

    // Start the transfer and the reset from one reference edge
    @(posedge clk);
    fork
      begin
        repeat (offset) @(posedge clk);
        pulse_reset(reset_kind);
      end
      begin
        repeat (REQUEST_DELAY) @(posedge clk);
        case (transfer_kind)
          TRANSFER_CTRL_WRITE: reg_transfer(1'b1, ADDR_CTRL, ctrl_written, read_data, status);
          TRANSFER_CTRL_READ: reg_transfer(1'b0, ADDR_CTRL, 32'd0, read_data, status);
          TRANSFER_BANK_WRITE: reg_transfer(1'b1, ADDR_BANK_DATA, written, read_data, status);
          default: reg_transfer(1'b0, ADDR_BANK_DATA, 32'd0, read_data, status);
        endcase
      end
    join
    wait_core_ready();
    stop_traffic();
    if (status == TRANSFER_TIMED_OUT)
      fail($sformatf("%s with %s at offset %0d timed out", transfer_name(transfer_kind), reset_name(reset_kind), offset));
    swept_request_time = request_time;
    swept_ack_time = ack_time;
    waited = reset_assert_time <= request_time;
    ack_first = ack_time >= 0.0 && ack_time < reset_assert_time;
    if ((reset_kind & RESET_CORE) && waited && ack_time >= 0.0 && ack_time < core_release_time)
      fail($sformatf("%s acknowledged during the core reset that it arrived in", transfer_name(transfer_kind)));

    // Read the state back
    reg_read_word(ADDR_CTRL, seen.ctrl);
    reg_read_word(ADDR_BANK_ADDR, data);
    seen.bank_addr = data[8:0];
    expect_equal(64'(data[31:9]), 64'd0, "unused BANK_ADDR bits");
    reg_read_word(ADDR_STATUS, seen.status);
    bank_read(target, seen.slot_target);
    bank_read(9'd0, seen.slot_zero);
    seen.rdata = read_data;
    seen.acknowledged = status == TRANSFER_COMPLETED;

    // Allowed effects by the order of reset and transfer
    allowed = '{1'b0, 1'b0, 1'b0};
    if (reset_kind == RESET_CORE) begin
      if (waited)
        allowed[EFFECT_AFTER] = 1'b1;
      else if (ack_first)
        allowed[EFFECT_BEFORE] = 1'b1;
      else begin
        allowed[EFFECT_BEFORE] = 1'b1;
        allowed[EFFECT_AFTER] = 1'b1;
        allowed[EFFECT_NONE] = transfer_kind == TRANSFER_BANK_WRITE || transfer_kind == TRANSFER_BANK_READ;
      end
      if (status != TRANSFER_COMPLETED)
        fail($sformatf("%s did not complete across a core reset", transfer_name(transfer_kind)));
    end else begin
      // The host is reset with the config domain: a transfer it completed was acknowledged before the reset or
      // requested after it, and one it dropped was taken before the reset or not at all.
      if (status == TRANSFER_COMPLETED) begin
        allowed[ack_first ? EFFECT_BEFORE : EFFECT_AFTER] = 1'b1;
      end else begin
        allowed[EFFECT_NONE] = 1'b1;
        allowed[EFFECT_BEFORE] = swept_request_time < reset_assert_time;
      end
    end
    matched_effect = -1;
    for (int effect = 0; effect < 3; effect++)
      if (matched_effect < 0 && allowed[effect] &&
          outcome_matches(reset_kind, transfer_kind, effect, seen, ctrl_before, ctrl_written, target, target_before,
                          written, zero_before, error_before))
        matched_effect = effect;
    if (matched_effect < 0)
      fail($sformatf("%s with %s at offset %0d: request %0.1f ns, ack %0.1f ns, reset %0.1f ns; read back CTRL %h, BANK_ADDR %h, STATUS %h, slot %h = %h (was %h, written %h), slot 0 = %h (was %h), rdata %h (%s); CTRL before %h, CTRL written %h, bank_error before %b",
                     transfer_name(transfer_kind), reset_name(reset_kind), offset, swept_request_time,
                     swept_ack_time, reset_assert_time, seen.ctrl, seen.bank_addr, seen.status, target, seen.slot_target,
                     target_before, written, seen.slot_zero, zero_before, read_data,
                     acknowledge_text(seen.acknowledged), ctrl_before, ctrl_written, error_before));
    else
      pass();
    if (matched_effect < 0 && transfer_kind == TRANSFER_BANK_READ && read_data != 0)
      for (int k = 0; k < 512; k++)
        if (slot_known[k] && slot_shadow[k] == read_data)
          $display("veq_tb: the read data %h is the content of slot %h", read_data, 9'(k));

    // Track the state that was read back
    ctrl_shadow = seen.ctrl;
    bank_error_shadow = seen.status[1];
    slot_shadow[target] = seen.slot_target;
    slot_known[target] = 1'b1;
    slot_shadow[0] = seen.slot_zero;
    slot_known[0] = 1'b1;

    // Slots around the target and the same row of the neighbouring profiles
    if (neighbours) begin
      check_slots({target[8:5], 5'd0}, 32, "profile of the swept slot");
      check_slots({target[8:5] - 4'd1, target[4:3], 3'd0}, 8, "row of the profile below");
      check_slots({target[8:5] + 4'd1, target[4:3], 3'd0}, 8, "row of the profile above");
    end
  endtask

  // Measure a reset-free transfer in core cycles
  task automatic measure_transfer(int transfer_kind, output int cycles);
    logic [31:0] read_data;
    int status;
    longint start;
    start = cycle;
    case (transfer_kind)
      TRANSFER_CTRL_WRITE: reg_transfer(1'b1, ADDR_CTRL, ctrl_shadow, read_data, status);
      TRANSFER_CTRL_READ: reg_transfer(1'b0, ADDR_CTRL, 32'd0, read_data, status);
      TRANSFER_BANK_WRITE: reg_transfer(1'b1, ADDR_BANK_DATA, slot_shadow[bank_addr_shadow], read_data, status);
      default: reg_transfer(1'b0, ADDR_BANK_DATA, 32'd0, read_data, status);
    endcase
    if (transfer_kind == TRANSFER_BANK_WRITE || transfer_kind == TRANSFER_BANK_READ)
      bank_addr_shadow = bank_addr_shadow + 9'd1;
    cycles = int'(cycle - start);
  endtask

  // Sweep one reset kind over every cycle of one transfer kind
  task automatic sweep_transfer(int reset_kind, int transfer_kind, bit neighbours);
    int length;
    int counts [3];
    int effect;
    counts = '{0, 0, 0};
    set_bank_addr(9'd0);
    measure_transfer(transfer_kind, length);
    for (int offset = 0; offset <= length + 10; offset++) begin
      sweep_point(reset_kind, transfer_kind, offset, offset % 2 == 1, neighbours, effect);
      if (effect >= 0)
        counts[effect]++;
    end
    $display("veq_tb: %s swept over a %s of %0d cycles: %0d before, %0d after, %0d without effect",
             reset_name(reset_kind), transfer_name(transfer_kind), length, counts[EFFECT_BEFORE], counts[EFFECT_AFTER],
             counts[EFFECT_NONE]);
  endtask

  // Access in the first config clock cycle after a reset ends
  task automatic first_access_after_reset(int reset_kind, int variant);
    logic [31:0] data;
    logic [31:0] written;
    logic [8:0] slot;
    written = {24'd0, 4'(random_below(16)), 2'd0, random_below(2) == 1, 1'b1};
    repeat (random_below(12)) @(posedge clk);
    fork
      pulse_reset(reset_kind);
      begin
        if (reset_kind == RESET_CORE)
          @(core_released);
        else
          @(config_released);
        case (variant)
          0: begin
            reg_read_word(ADDR_ID, data);
            expect_equal(64'(data), 64'(ID_VALUE), $sformatf("ID read first after %s", reset_name(reset_kind)));
          end
          1: begin
            reg_write_word(ADDR_CTRL, written);
            ctrl_shadow = written;
          end
          2: begin
            reg_read_word(ADDR_CTRL, data);
            expect_equal(64'(data), 64'((reset_kind & RESET_CORE) ? 32'h1 : ctrl_shadow),
                         $sformatf("CTRL read first after %s", reset_name(reset_kind)));
          end
          default: begin
            slot = (reset_kind & RESET_CORE) ? 9'd0 : bank_addr_shadow;
            reg_write_word(ADDR_BANK_DATA, written ^ 32'hA5A5_0000);
            slot_shadow[slot] = written ^ 32'hA5A5_0000;
            slot_known[slot] = 1'b1;
            bank_addr_shadow = slot + 9'd1;
          end
        endcase
      end
    join
    if (reset_kind & RESET_CORE) begin
      if (variant != 1)
        ctrl_shadow = 32'h1;
      if (variant != 3)
        bank_addr_shadow = 9'd0;
      bank_error_shadow = 1'b0;
    end
    wait_core_ready();

    // Core registers after the reset
    reg_expect(ADDR_CTRL, ctrl_shadow, $sformatf("CTRL after %s and a first access", reset_name(reset_kind)));
    reg_expect(ADDR_BANK_ADDR, 32'(bank_addr_shadow),
               $sformatf("BANK_ADDR after %s and a first access", reset_name(reset_kind)));
    reg_expect(ADDR_STATUS, {30'd0, bank_error_shadow, 1'b0} | waiting_status() | clipped_status(),
               $sformatf("STATUS after %s and a first access", reset_name(reset_kind)));
    if (variant == 3)
      check_slots(bank_addr_shadow - 9'd1, 1, $sformatf("slot written first after %s", reset_name(reset_kind)));
  endtask

  // A STATUS read with a core reset at every offset; the read returns the register as it stood before the reset or
  // after it, never a word with some fields already reset and others not
  task automatic sweep_status_read();
    localparam int REQUEST_DELAY = 6;
    logic [31:0] data;
    logic [31:0] status_before;
    logic [31:0] read_data;
    logic [3:0] profile;
    int status;
    int counts [2];
    bit accepted;
    bit waited;
    bit ack_first;
    counts = '{0, 0};
    for (int offset = 0; offset <= 30; offset++) begin

      // Set a field of each reset group: bank_error, and a waiting flag
      reg_write_word(ADDR_CTRL, 32'h1);
      ctrl_shadow = 32'h1;
      set_bist_enable(1'b1);
      reg_read_word(ADDR_BANK_DATA, data);
      expect_equal(64'(data), 64'd0, "refused bank read with bist_en high");
      set_bist_enable(1'b0);
      bank_addr_shadow = bank_addr_shadow + 9'd1;
      profile = 4'(1 + random_below(15));
      drive_west(1'b1, 1'b0, 1'b1, profile, 10'(random_below(1024)), 10'(random_below(1024)), EXPECT_BYPASS,
                 accepted);
      idle_cycles(2 * LATENCY);
      status_before = {30'd0, 1'b1, 1'b0} | waiting_status() | clipped_status();
      reg_expect(ADDR_STATUS, status_before, "STATUS before the swept read");

      // Start the read and the reset from one reference edge
      @(posedge clk);
      fork
        begin
          repeat (offset) @(posedge clk);
          pulse_reset(RESET_CORE);
        end
        begin
          repeat (REQUEST_DELAY) @(posedge clk);
          reg_transfer(1'b0, ADDR_STATUS, 32'd0, read_data, status);
        end
      join
      wait_core_ready();
      ctrl_shadow = 32'h1;
      bank_addr_shadow = 9'd0;
      bank_error_shadow = 1'b0;

      // Judge the read by the order of request, acknowledge and reset
      waited = reset_assert_time <= request_time;
      ack_first = ack_time >= 0.0 && ack_time < reset_assert_time;
      if (status != TRANSFER_COMPLETED)
        fail($sformatf("STATUS read with a core reset at offset %0d did not complete", offset));
      else if (read_data === status_before && !waited) begin
        counts[0]++;
        pass();
      end else if (read_data === 32'd0 && !ack_first) begin
        counts[1]++;
        pass();
      end else begin
        fail($sformatf("STATUS read with a core reset at offset %0d: request %0.1f ns, ack %0.1f ns, reset %0.1f ns; read %h, expected %h from before the reset or 0 from after it",
                       offset, request_time, ack_time, reset_assert_time, read_data, status_before));
      end
      reg_expect(ADDR_STATUS, waiting_status() | clipped_status(), "STATUS after the swept core reset");
    end
    $display("veq_tb: core reset swept over a STATUS read: %0d before, %0d after", counts[0], counts[1]);
  endtask

  task automatic test_regreset();
    logic [31:0] data;
    int kinds [3];
    kinds = '{RESET_CORE, RESET_CONFIG, RESET_BOTH};
    watchdog_cycles = 400_000;

    // Identity, reset values and slot 0
    $display("veq_tb: phase register reset values");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_expect(ADDR_BANK_ADDR, 32'h0, "BANK_ADDR after reset");
    reg_expect(8'h05, 32'h0, "unlisted address");
    reg_write_word(8'h05, 32'hFFFF_FFFF);
    reg_expect(8'h05, 32'h0, "unlisted address after a write");
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h0000_00F3, "CTRL with unlisted bits written");
    reg_write_word(ADDR_CTRL, 32'h1);
    reg_write_word(ADDR_BANK_ADDR, 32'hFFFF_FFFF);
    reg_expect(ADDR_BANK_ADDR, 32'h0000_01FF, "BANK_ADDR with unlisted bits written");
    bank_write(9'd0, random32());
    bank_write(9'h1FF, random32());
    reg_expect(ADDR_BANK_ADDR, 32'h0, "BANK_ADDR wraps after slot 511");

    // Accesses in the first cycle after each reset
    foreach (kinds[k]) begin
      $display("veq_tb: phase first access after %s", reset_name(kinds[k]));
      for (int variant = 0; variant < 8; variant++)
        first_access_after_reset(kinds[k], variant % 4);
    end

    // Every reset kind over every cycle of every transfer kind
    foreach (kinds[k])
      for (int transfer_kind = 0; transfer_kind < 4; transfer_kind++) begin
        $display("veq_tb: phase %s across a %s", reset_name(kinds[k]), transfer_name(transfer_kind));
        sweep_transfer(kinds[k], transfer_kind, 1'b0);
      end

    // A STATUS read across a core reset
    $display("veq_tb: phase core reset across a STATUS read");
    sweep_status_read();

    // Traffic kept running through config resets
    $display("veq_tb: phase config resets under traffic");
    traffic_on = 1'b1;
    repeat (4) begin
      pulse_reset(RESET_CONFIG);
      reg_expect(ADDR_CTRL, ctrl_shadow, "CTRL after a config reset under traffic");
    end
    stop_traffic();
    idle_cycles(2 * LATENCY);
  endtask

  // BIST port

  function automatic logic [63:0] random_mask();
    logic [63:0] mask;
    case (random_below(5))
      0: mask = '1;
      1: mask = '0;
      2: mask = {32'd0, 32'hFFFF_FFFF};
      3: mask = {32'hFFFF_FFFF, 32'd0};
      default: mask = random64();
    endcase
    return mask;
  endfunction

  // Read every word of the four memories through the BIST port
  task automatic bist_read_all();
    for (int address = 0; address < 64; address++)
      for (int k = 0; k < 4; k++)
        bist_cycle(1'b1, 4'b0001 << k, 1'b0, 1'b1, 6'(address), random64(), random64());
    bist_quiet(BIST_LATENCY + 2);
  endtask

  // Stray BIST enables while bist_en is low, which the memories must ignore
  task automatic bist_stray(int count);
    logic [63:0] bits;
    repeat (count) begin
      bits = random64();
      bist_cycle(1'b0, 4'b0001 << bits[1:0], bits[2], bits[3] & ~bits[2], bits[9:4], random64(), random64());
    end
    bist_quiet(3);
  endtask

  task automatic test_bistport();
    logic [31:0] data;
    logic [8:0] slot;
    logic [63:0] bits;
    logic [63:0] old_word;
    int memory;
    int address;
    int acknowledged;
    logic [31:0] read_data;
    int status;
    watchdog_cycles = 120_000;

    // Fill every word through the BIST port
    $display("veq_tb: phase BIST writes and reads of all four memories");
    set_bist_enable(1'b1);
    for (address = 0; address < 64; address++)
      for (int k = 0; k < 4; k++)
        bist_cycle(1'b1, 4'b0001 << ((k + address) % 4), 1'b1, 1'b0, 6'(address), random64(), '1);
    bist_read_all();

    // Random mix of masked writes, reads, unselected accesses and idle cycles
    $display("veq_tb: phase BIST masked writes and back-to-back reads");
    repeat (3000) begin
      bits = random64();
      case (bits[2:0])
        3'd0, 3'd1, 3'd2: bist_cycle(1'b1, 4'b0001 << bits[4:3], 1'b1, 1'b0, bits[10:5], random64(), random_mask());
        3'd3, 3'd4, 3'd5: bist_cycle(1'b1, 4'b0001 << bits[4:3], 1'b0, 1'b1, bits[10:5], random64(), random64());
        3'd6: bist_cycle(1'b1, 4'd0, bits[11], ~bits[11], bits[10:5], random64(), '1);
        default: bist_quiet(1);
      endcase
    end
    bist_quiet(BIST_LATENCY + 2);
    bist_read_all();
    set_bist_enable(1'b0);

    // Firmware reads of every slot, with stray BIST enables alongside
    $display("veq_tb: phase firmware reads of BIST data");
    fork
      check_slots_against_model(9'd0, 512, "firmware read of BIST data");
      bist_stray(400);
    join
    reg_expect(ADDR_BANK_ADDR, 32'h0, "BANK_ADDR after 512 accesses");

    // Firmware writes of single slots, read back through the BIST port
    $display("veq_tb: phase firmware writes read through the BIST port");
    repeat (40) begin
      slot = 9'(random_below(512));
      data = random32();
      bank_write(slot, data);
      model_slot_write(slot, data);
      if (random_below(2) == 1) begin
        bank_write(slot ^ 9'd1, ~data);
        model_slot_write(slot ^ 9'd1, ~data);
      end
    end
    check_slots_against_model(9'd0, 512, "firmware read after firmware writes");
    set_bist_enable(1'b1);
    bist_read_all();

    // Bank accesses are refused while bist_en is high
    $display("veq_tb: phase bank access refused during BIST");
    reg_write_word(ADDR_STATUS, 32'h3);
    slot = 9'(random_below(512));
    set_bank_addr(slot);
    reg_expect(ADDR_BANK_DATA, 32'h0, "bank read with bist_en high");
    reg_write_word(ADDR_BANK_DATA, ~model_slot(slot + 9'd1));
    reg_expect(ADDR_BANK_ADDR, 32'(slot + 9'd2), "BANK_ADDR after refused accesses");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS.bank_error after refused accesses");
    reg_write_word(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS.bank_error cleared");
    bist_read_all();

    // A BIST write under scan_en leaves the memory unchanged
    $display("veq_tb: phase BIST write under scan_en");
    memory = random_below(4);
    address = random_below(64);
    old_word = memory_model[memory][address];
    scan_shift_begin();
    bist_cycle(1'b1, 4'b0001 << memory, 1'b1, 1'b0, 6'(address), ~old_word, '1);
    memory_model[memory][address] = old_word;
    bist_quiet(8);
    scan_shift_end();
    bist_read_all();

    // A firmware bank write under scan_en leaves the memory unchanged
    $display("veq_tb: phase firmware bank write under scan_en");
    set_bist_enable(1'b0);
    slot = 9'(random_below(512));
    set_bank_addr(slot);
    scan_shift_begin();
    acknowledged = 0;
    @(negedge cfg_clk);
    #(cfg_period_ns / 8.0);
    reg_addr <= ADDR_BANK_DATA;
    reg_write <= 1'b1;
    reg_wdata <= ~model_slot(slot);
    reg_req <= 1'b1;
    repeat (40) begin
      @(negedge cfg_clk);
      if (reg_ack === 1'b1)
        acknowledged = 1;
    end
    #(cfg_period_ns / 8.0);
    reg_req <= 1'b0;
    repeat (20) @(negedge cfg_clk);
    scan_shift_end();
    $display("veq_tb: firmware write under scan_en: %s", acknowledge_text(acknowledged != 0));
    check_slots_against_model(slot, 1, "slot after a firmware write under scan_en");
    set_bist_enable(1'b1);
    bist_read_all();
    set_bist_enable(1'b0);

    // Core reset with BIST reads in flight: returns cut by the reset never appear, and the memories keep their data.
    // The reads stop before the reset can end, because the port takes nothing until its own reset has released.
    $display("veq_tb: phase core reset with BIST reads in flight");
    set_bist_enable(1'b1);
    for (int offset = 0; offset <= BIST_LATENCY + 1; offset++) begin
      fork
        begin
          repeat (BIST_LATENCY - 1) begin
            bits = random64();
            bist_cycle(1'b1, 4'b0001 << bits[1:0], 1'b0, 1'b1, bits[7:2], random64(), random64());
          end
          bist_quiet(1);
        end
        begin
          repeat (offset) @(posedge clk);
          pulse_reset(RESET_CORE);
        end
      join
      wait_core_ready();
      bist_quiet(BIST_LATENCY + 2);
    end
    ctrl_shadow = 32'h1;
    bank_addr_shadow = 9'd0;
    bank_error_shadow = 1'b0;
    bist_read_all();
    set_bist_enable(1'b0);

    // Bank accesses that meet a rise of bist_en
    $display("veq_tb: phase bank accesses against a rise of bist_en");
    sweep_bist_access(1'b1);
    sweep_bist_access(1'b0);
  endtask

  // Raise bist_en for a long pulse in each cycle around one bank access. An access that the core takes with bist_en
  // already high is refused. One taken as it rises is performed and waits for the end of the pulse, so its slot
  // address must survive the wait.
  task automatic sweep_bist_access(bit write);
    localparam int REQUEST_DELAY = 8;
    localparam int PULSE_CYCLES = 40;
    localparam int FIRST_OFFSET = 4;
    localparam int LAST_OFFSET = 30;
    logic [8:0] slot;
    logic [31:0] stored;
    logic [31:0] written;
    logic [31:0] read_data;
    logic [31:0] status_word;
    logic [31:0] seen [3];
    real fall_time;
    real swept_ack_time;
    int status;
    int refused;
    int performed;
    int waited;
    refused = 0;
    performed = 0;
    waited = 0;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      slot = 9'(1 + random_below(510));
      stored = model_slot(slot);
      written = ~stored ^ random32();
      reg_write_word(ADDR_STATUS, 32'h3);
      set_bank_addr(slot);

      // Access and pulse from one reference edge, with the BIST enables low throughout
      @(posedge clk);
      fork
        begin
          bist_quiet(offset);
          repeat (PULSE_CYCLES)
            bist_cycle(1'b1, 4'd0, 1'b0, 1'b0, 6'd0, 64'd0, 64'd0);
          fall_time = $realtime;
          repeat (4)
            bist_cycle(1'b0, 4'd0, 1'b0, 1'b0, 6'd0, 64'd0, 64'd0);
        end
        begin
          repeat (REQUEST_DELAY) @(posedge clk);
          reg_transfer(write, ADDR_BANK_DATA, written, read_data, status);
        end
      join
      swept_ack_time = ack_time;
      if (status != TRANSFER_COMPLETED)
        fail($sformatf("%s of BANK_DATA did not complete with bist_en rising at offset %0d", access_text(write),
                       offset));

      // Refused accesses read zero and set bank_error, performed ones reach exactly their own slot
      reg_expect(ADDR_BANK_ADDR, 32'(slot + 9'd1), "BANK_ADDR after an access against a rise of bist_en");
      bank_addr_shadow = slot + 9'd1;
      reg_read_word(ADDR_STATUS, status_word);
      expect_equal(64'(status_word & ~32'h2), 64'd0, "STATUS besides bank_error after an access against bist_en");
      if (status_word[1]) begin
        refused++;
        if (!write)
          expect_equal(64'(read_data), 64'd0, $sformatf("refused bank read at offset %0d", offset));
      end else begin
        performed++;
        if (swept_ack_time > fall_time)
          waited++;
        if (write)
          model_slot_write(slot, written);
        else
          expect_equal(64'(read_data), 64'(stored), $sformatf("bank read performed at offset %0d", offset));
      end
      set_bank_addr(slot - 9'd1);
      for (int k = 0; k < 3; k++)
        reg_read_word(ADDR_BANK_DATA, seen[k]);
      bank_addr_shadow = slot + 9'd2;
      for (int k = 0; k < 3; k++)
        expect_equal(64'(seen[k]), 64'(model_slot(slot - 9'd1 + 9'(k))),
                     $sformatf("slot %h after a %s against a rise of bist_en at offset %0d", slot - 9'd1 + 9'(k),
                               access_text(write), offset));
    end
    $display("veq_tb: bank %ss against a rise of bist_en: %0d refused, %0d performed, %0d of them after the pulse",
             access_text(write), refused, performed, waited);

    // The sweep must meet each outcome, or it did not cover the cycle in which the access is taken
    if (refused == 0 || performed == waited || waited == 0)
      fail($sformatf("bank %s sweep against bist_en missed an outcome", access_text(write)));
    else
      pass();
  endtask

  // Firmware reads of a run of slots against the BIST memory model
  task automatic check_slots_against_model(logic [8:0] first, int count, string what);
    logic [31:0] data;
    set_bank_addr(first);
    for (int k = 0; k < count; k++) begin
      reg_read_word(ADDR_BANK_DATA, data);
      expect_equal(64'(data), 64'(model_slot(9'(first + k))), $sformatf("%s, slot %h", what, 9'(first + k)));
    end
    bank_addr_shadow = first + 9'(count);
  endtask

  // Hold scan_en high with the monitors off, since a stitched netlist shifts every flop meanwhile
  task automatic scan_shift_begin();
    @(negedge clk);
    monitor_armed = 1'b0;
    scan_in <= '0;
    scan_en <= 1'b1;
    bist_quiet(2);
  endtask

  // Flush the chains with zeros, then reset both domains across the fall of scan_en
  task automatic scan_shift_end();
    bist_quiet(2000);
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    config_reset_time = $realtime;
    core_reset_count++;
    repeat (4) @(posedge clk);
    @(negedge clk);
    scan_en <= 1'b0;
    repeat (8) @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    #(4.0 * cfg_period_ns);
    cfg_rst_n = 1'b1;
    bist_return_cycle.delete();
    bist_return_word.delete();
    expected_cycle.delete();
    expected_word.delete();
    expected_check.delete();
    clear_history();
    wait_core_ready();
    ack_previous = 1'b0;
    monitor_armed = 1'b1;
    ctrl_shadow = 32'h1;
    bank_addr_shadow = '0;
    bank_error_shadow = 1'b0;
  endtask

  // Core reset against the banks and the datapath

  // Random kernel and slicer settings for one profile, written to rows 0 and 1
  task automatic write_random_profile(logic [3:0] profile, output logic [31:0] row0 [8], output logic [31:0] row1 [4]);
    logic [15:0] gain;
    logic [2:0] code;
    logic [7:0] offsets [8];
    code = 3'(random_below(8));
    gain = 16'(saturate_unsigned(longint'(slicer_levels(code)) * (2048 + random_below(4096)), 16));
    for (int k = 0; k < 8; k++)
      offsets[k] = random_below(3) == 0 ? 8'(random32()) : 8'(int'(random_below(41)) - 20);
    for (int j = 0; j < 8; j++)
      row0[j] = {16'(int'(random_below(16384)) - 8192), 16'(int'(random_below(16384)) - 8192)};
    row1[0] = {13'(random32()), code, gain};
    row1[1] = {28'(random32()), 4'(random_below(16))};
    row1[2] = {offsets[3], offsets[2], offsets[1], offsets[0]};
    row1[3] = {offsets[7], offsets[6], offsets[5], offsets[4]};
    for (int j = 0; j < 8; j++)
      bank_write({profile, 2'd0, 3'(j)}, row0[j]);
    for (int j = 0; j < 4; j++)
      bank_write({profile, 2'd1, 3'(j)}, row1[j]);
  endtask

  // Make the bench kernel follow a loaded profile
  function automatic void load_bench_kernel(logic [3:0] profile, logic [31:0] row0 [8], logic [31:0] row1 [4]);
    for (int j = 0; j < TAPS; j++) begin
      kernel_c_i[j] = saturate(round_half_up(4 * signed_field(64'(row0[j][15:0]), 16), 6), 12);
      kernel_c_q[j] = saturate(round_half_up(4 * signed_field(64'(row0[j][31:16]), 16), 6), 12);
    end
    kernel_gain = longint'(row1[0][15:0]);
    kernel_code = int'(row1[0][18:16]);
    for (int k = 0; k < 4; k++) begin
      kernel_offset[k] = row1[2][8 * k +: 8];
      kernel_offset[k + 4] = row1[3][8 * k +: 8];
    end
    kernel_profile = profile;
  endfunction

  // Clear bypass and play symbols with frame starts at 7 (short notice) and 16 (the flagged symbol)
  task automatic forced_reload(logic [3:0] profile, bit adapt, int symbols, bit check_kernel);
    int index;
    bit accepted;
    bit frame_start;
    int kind;
    end_waiting_flag();
    idle_cycles(12);
    reg_write_word(ADDR_CTRL, {24'd0, profile, 2'd0, adapt, 1'b0});
    ctrl_shadow = {24'd0, profile, 2'd0, adapt, 1'b0};
    index = 0;
    while (index < symbols) begin
      frame_start = index == 7 || index == 16;
      kind = index < 16 ? EXPECT_BYPASS : (check_kernel ? EXPECT_KERNEL : EXPECT_FREE);
      if (random_below(5) == 0) begin
        drive_west(1'b0, random_below(2) == 1, 1'b0, 4'd0, 10'(random32()), 10'(random32()), EXPECT_FREE, accepted);
      end else begin
        drive_west(1'b1, frame_start, 1'b0, 4'(random32()), 10'(random32()), 10'(random32()), kind, accepted);
        if (accepted)
          index++;
      end
    end
    idle_cycles(12);
  endtask

  // Send the waiting flag's frame start in bypass, so that clearing bypass reloads start_profile
  task automatic end_waiting_flag();
    bit accepted;
    while (waiting_flag)
      drive_west(1'b1, waiting_count >= NOTICE - 1, 1'b0, 4'd0, 10'(random32()), 10'(random32()), EXPECT_BYPASS,
                 accepted);
  endtask

  task automatic bypass_symbols(int count);
    bit accepted;
    repeat (count)
      random_symbol(80, 1'b1, EXPECT_BYPASS, accepted);
  endtask

  // Read the eight slots of one row
  task automatic read_row(logic [3:0] profile, logic [1:0] row, output logic [31:0] words [8]);
    set_bank_addr({profile, row, 3'd0});
    for (int j = 0; j < 8; j++)
      reg_read_word(ADDR_BANK_DATA, words[j]);
    bank_addr_shadow = {profile, row, 3'd0} + 9'd8;
  endtask

  // Core reset swept over the write-back that setting bypass starts
  task automatic sweep_write_back();
    localparam int REQUEST_DELAY = 2;
    localparam int SYMBOLS = 64;
    logic [3:0] profile;
    logic [31:0] stored [8];
    logic [31:0] parameters [4];
    logic [31:0] adapted [8];
    logic [31:0] seen [8];
    logic [31:0] row_data [8];
    logic [9:0] samples_i [SYMBOLS];
    logic [9:0] samples_q [SYMBOLS];
    logic [31:0] read_data;
    int status;
    int length;
    int old_count;
    int new_count;
    int differing;
    bit is_old;
    bit is_new;
    real traffic_end_time;
    real swept_request_time;
    longint start;
    profile = 4'(2 + random_below(12));
    for (int k = 0; k < SYMBOLS; k++) begin
      samples_i[k] = 10'(random32());
      samples_q[k] = 10'(random32());
    end

    // Kernel and neighbours with known contents
    write_random_profile(profile, stored, parameters);
    parameters[1] = 32'h3;
    bank_write({profile, 2'd1, 3'd1}, parameters[1]);
    for (int j = 0; j < 8; j++) begin
      bank_write({profile, 2'd2, 3'(j)}, random32());
      bank_write({profile, 2'd3, 3'(j)}, random32());
      bank_write({profile - 4'd1, 2'd0, 3'(j)}, random32());
      bank_write({profile + 4'd1, 2'd0, 3'(j)}, random32());
      bank_write({4'd0, 2'd0, 3'(j)}, random32());
    end

    // Reference write-back with no reset
    $display("veq_tb: phase write-back reference, profile %0d", profile);
    old_count = 0;
    new_count = 0;
    length = 0;
    for (int point = -1; point <= length + 30; point++) begin
      pulse_reset(RESET_CORE);
      wait_core_ready();
      ctrl_shadow = 32'h1;
      for (int j = 0; j < TAPS; j++)
        bank_write({profile, 2'd0, 3'(j)}, stored[j]);
      play_adaptation(profile, samples_i, samples_q);

      // Set bypass, with the core reset at this offset
      @(posedge clk);
      fork
        begin
          if (point >= 0) begin
            repeat (point) @(posedge clk);
            pulse_reset(RESET_CORE);
          end
        end
        begin
          repeat (REQUEST_DELAY) @(posedge clk);
          start = cycle;
          reg_transfer(1'b1, ADDR_CTRL, {24'd0, profile, 2'd0, 1'b1, 1'b1}, read_data, status);
          if (point < 0)
            length = int'(cycle - start);
          bypass_symbols(8);
          idle_cycles(12);
          traffic_end_time = $realtime;
        end
      join
      swept_request_time = request_time;
      wait_core_ready();
      read_row(profile, 2'd0, seen);
      if (point < 0) begin
        differing = 0;
        for (int j = 0; j < TAPS; j++) begin
          adapted[j] = seen[j];
          differing += int'(seen[j][15:0] != stored[j][15:0]) + int'(seen[j][31:16] != stored[j][31:16]);
        end
        if (differing == 0)
          fail("adaptation left the written-back kernel equal to the stored one");
        else
          pass();
        reg_expect(ADDR_STATUS, {24'd0, profile, 4'd0} | waiting_status() | clipped_status(),
                   "STATUS after setting bypass");
        $display("veq_tb: write-back reference changed %0d of %0d coefficient halves; CTRL write takes %0d cycles",
                 differing, 2 * TAPS, length);
      end

      // Row 0 whole old or whole new, slots past the taps untouched
      is_old = 1'b1;
      is_new = 1'b1;
      for (int j = 0; j < TAPS; j++) begin
        is_old &= seen[j] === stored[j];
        is_new &= seen[j] === adapted[j];
      end
      for (int j = TAPS; j < 8; j++)
        expect_equal(64'(seen[j]), 64'(stored[j]), $sformatf("row 0 slot %0d past the taps after a write-back", j));
      if (point >= 0 && reset_assert_time <= swept_request_time && !is_old)
        fail($sformatf("write-back after a core reset that came before the CTRL write (offset %0d)", point));
      else if (point >= 0 && reset_assert_time > traffic_end_time && !is_new)
        fail($sformatf("no write-back before a core reset at offset %0d after the traffic", point));
      else if (!is_old && !is_new) begin
        fail($sformatf("row 0 of profile %0d is neither whole old nor whole new after a core reset at offset %0d",
                       profile, point));
        for (int j = 0; j < TAPS; j++)
          $display("veq_tb:   slot %0d seen %h, stored %h, written back %h", j, seen[j], stored[j], adapted[j]);
      end else
        pass();
      if (point >= 0) begin
        old_count += int'(is_old && !is_new);
        new_count += int'(is_new);
      end

      // Other rows and profiles untouched
      read_row(profile, 2'd1, row_data);
      for (int j = 0; j < 4; j++)
        expect_equal(64'(row_data[j]), 64'(parameters[j]), $sformatf("row 1 slot %0d after a write-back", j));
      check_slots({profile, 2'd2, 3'd0}, 16, "rows 2 and 3 after a write-back");
      check_slots({profile - 4'd1, 5'd0}, 8, "row 0 of the profile below after a write-back");
      check_slots({profile + 4'd1, 5'd0}, 8, "row 0 of the profile above after a write-back");
      check_slots(9'd0, 8, "row 0 of profile 0 after a write-back");
    end
    $display("veq_tb: core reset swept over a write-back: %0d old rows, %0d new rows", old_count, new_count);
  endtask

  // Load a profile by clearing bypass with adaptation on, and adapt it with fixed symbols
  task automatic play_adaptation(logic [3:0] profile, logic [9:0] samples_i [64], logic [9:0] samples_q [64]);
    bit accepted;
    idle_cycles(12);
    reg_write_word(ADDR_CTRL, {24'd0, profile, 2'd0, 1'b1, 1'b0});
    for (int k = 0; k < 64; k++) begin
      drive_west(1'b1, k == 20, 1'b0, 4'd0, samples_i[k], samples_q[k], k < 20 ? EXPECT_BYPASS : EXPECT_FREE, accepted);
      if (!accepted)
        fail("adaptation symbol not taken");
    end
    idle_cycles(12);
  endtask

  task automatic test_corereset();
    logic [3:0] profile;
    logic [31:0] row0 [8];
    logic [31:0] row1 [4];
    logic [31:0] seen [8];
    int reset_at;
    int index;
    bit accepted;
    watchdog_cycles = 450_000;

    // Core reset over a BANK_DATA write, with the slots around it read back
    $display("veq_tb: phase core reset across a bank write");
    fill_all_slots();
    sweep_transfer(RESET_CORE, TRANSFER_BANK_WRITE, 1'b1);

    // Core reset over the write-back that setting bypass starts
    $display("veq_tb: phase core reset across a write-back");
    sweep_write_back();

    // A loaded kernel against the bench kernel
    $display("veq_tb: phase kernel load after a core reset");
    pulse_reset(RESET_CORE);
    wait_core_ready();
    clear_history();
    ctrl_shadow = 32'h1;
    profile = 4'(1 + random_below(15));
    write_random_profile(profile, row0, row1);
    load_bench_kernel(profile, row0, row1);
    bypass_symbols(30);
    idle_cycles(12);
    reg_expect(ADDR_STATUS, waiting_status() | clipped_status(), "STATUS after flags in bypass");
    forced_reload(profile, 1'b0, 120, 1'b1);
    reg_expect(ADDR_STATUS, {24'd0, profile, 4'b0101} | clipped_status(),
               "STATUS after a forced reload with a short-notice frame start");
    reg_write_word(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, {24'd0, profile, 4'b0100} | clipped_status(), "STATUS after clearing short_notice");

    // Core reset in mid-traffic with adaptation on
    $display("veq_tb: phase core reset in mid-traffic");
    reg_write_word(ADDR_CTRL, {24'd0, profile, 2'd0, 1'b1, 1'b0});
    reset_at = 20 + random_below(40);
    reset_count_mark = core_reset_count;
    fork
      begin
        repeat (reset_at) @(posedge clk);
        pulse_reset(RESET_CORE);
      end
      begin
        index = 0;
        while (index < 120) begin
          // Flag the committed profile just before the reset, so that the reset meets a waiting flag
          if (index == reset_at - 4)
            drive_west(1'b1, 1'b0, 1'b1, profile, 10'(random32()), 10'(random32()), EXPECT_FREE, accepted);
          else
            random_symbol(90, 1'b0, core_reset_count_changed() ? EXPECT_BYPASS : EXPECT_FREE, accepted);
          index++;
        end
      end
    join
    idle_cycles(2 * LATENCY);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after a core reset in mid-traffic");
    reg_expect(ADDR_STATUS, clipped_status(), "STATUS after a core reset in mid-traffic");
    reg_expect(ADDR_BANK_ADDR, 32'h0, "BANK_ADDR after a core reset in mid-traffic");
    ctrl_shadow = 32'h1;
    bank_addr_shadow = 9'd0;

    // Normal operation after the reset, from the kernel still in the bank
    $display("veq_tb: phase operation after a core reset");
    read_row(profile, 2'd0, seen);
    for (int j = 0; j < 8; j++)
      expect_equal(64'(seen[j]), 64'(row0[j]), $sformatf("row 0 slot %0d kept over a core reset", j));
    bypass_symbols(40);
    idle_cycles(12);
    reg_expect(ADDR_STATUS, waiting_status() | clipped_status(),
               "STATUS after flags in bypass that follow a core reset");
    forced_reload(profile, 1'b0, 120, 1'b1);
    reg_expect(ADDR_STATUS, {24'd0, profile, 4'b0101} | clipped_status(),
               "STATUS after the reload that follows a core reset");

    // A waiting flag names the forced reload in place of start_profile
    $display("veq_tb: phase forced reload named by a waiting flag");
    waiting_reload(profile);

    // Core reset in test mode, where the pin drives every core reset directly
    $display("veq_tb: phase core reset in test mode");
    test_mode_reset();
  endtask

  // Flag another profile in bypass, then clear bypass with start_profile still at the committed one while a symbol
  // arrives in every cycle, so that the clear meets a symbol. The reload must take the flagged profile.
  task automatic waiting_reload(logic [3:0] committed);
    logic [3:0] named;
    logic [31:0] row0 [8];
    logic [31:0] row1 [4];
    logic [31:0] ctrl_written;
    bit accepted;
    bit written;
    named = committed + 4'(1 + random_below(15));
    reg_write_word(ADDR_STATUS, 32'h1);
    reg_write_word(ADDR_CTRL, 32'h1);
    ctrl_shadow = 32'h1;
    write_random_profile(named, row0, row1);
    load_bench_kernel(named, row0, row1);

    // Flag in bypass, with no frame start after it
    bypass_symbols(20);
    end_waiting_flag();
    drive_west(1'b1, 1'b0, 1'b1, named, 10'(random32()), 10'(random32()), EXPECT_BYPASS, accepted);
    repeat (5)
      drive_west(1'b1, 1'b0, 1'b0, 4'(random32()), 10'(random32()), 10'(random32()), EXPECT_BYPASS, accepted);
    idle_cycles(12);
    reg_expect(ADDR_STATUS, {12'd0, named, 3'd0, 1'b1, 4'd0, committed, 4'b0000} | clipped_status(),
               "STATUS at the clear");
    expect_equal(64'(waiting_status()), 64'({12'd0, named, 3'd0, 1'b1, 12'd0}), "bench waiting flag at the clear");

    // Clear bypass under full-rate traffic
    ctrl_written = {24'd0, committed, 2'd0, 1'b0, 1'b0};
    written = 1'b0;
    fork
      begin
        reg_write_word(ADDR_CTRL, ctrl_written);
        written = 1'b1;
      end
      while (!written)
        drive_west(1'b1, 1'b0, 1'b0, 4'(random32()), 10'(random32()), 10'(random32()), EXPECT_BYPASS, accepted);
    join
    ctrl_shadow = ctrl_written;
    idle_cycles(12);
    reg_expect(ADDR_STATUS, {12'd0, named, 3'd0, 1'b1, named, committed, 4'b1000} | clipped_status(),
               "STATUS after the clear");

    // Frame start at the notice, then the named kernel
    for (int k = 0; k <= NOTICE + 40; k++)
      drive_west(1'b1, k == NOTICE, 1'b0, 4'(random32()), 10'(random32()), 10'(random32()),
                 k < NOTICE ? EXPECT_BYPASS : EXPECT_KERNEL, accepted);
    idle_cycles(12);
    reg_expect(ADDR_STATUS, {24'd0, named, 4'b0100} | clipped_status(),
               "STATUS after the reload named by the waiting flag");
  endtask

  // Cancel a BIST read by a reset with the clocks stopped, then release the core reset in test mode and drive
  // symbols from the first cycle after it. With the synchronizers bypassed, the reset clears the read's return stages
  // without a clock edge, and every symbol must come out in bypass after the usual latency.
  task automatic test_mode_reset();
    bit accepted;
    int memory;
    int address;
    logic [63:0] word;
    @(negedge clk);
    test_mode <= 1'b1;
    idle_cycles(4);

    // Write a BIST word and read it back in test mode
    $display("veq_tb: phase BIST read in test mode");
    set_bist_enable(1'b1);
    memory = random_below(4);
    address = random_below(64);
    word = random64() | 64'h0001_0001_0001_0001;
    bist_cycle(1'b1, 4'b0001 << memory, 1'b1, 1'b0, 6'(address), word, '1);
    bist_quiet(2);
    bist_cycle(1'b1, 4'b0001 << memory, 1'b0, 1'b1, 6'(address), random64(), random64());
    bist_quiet(BIST_LATENCY - 1);
    @(negedge clk);
    expect_equal(bist_dout, word, "bist_dout of a BIST read in test mode");

    // Read it again and pulse rst_n with the clocks stopped while the read is in its last stage before bist_dout.
    // The pulse sees no clock edge, so only the direct reset of test mode can cancel the read.
    $display("veq_tb: phase BIST read cut by a reset with the clocks stopped");
    bist_cycle(1'b1, 4'b0001 << memory, 1'b0, 1'b1, 6'(address), random64(), random64());
    bist_quiet(BIST_LATENCY - 1);
    clocks_stopped = 1'b1;
    wait (cfg_clk === 1'b0);
    #(clk_period_ns);
    rst_n = 1'b0;
    #(4.0 * clk_period_ns);
    rst_n = 1'b1;
    #(clk_period_ns);
    bist_return_cycle.delete();
    bist_return_word.delete();
    clocks_stopped = 1'b0;
    repeat (BIST_LATENCY + 2) begin
      @(negedge clk);
      expect_equal(bist_dout, 64'd0, "bist_dout after a read cut by a reset with the clocks stopped");
    end
    set_bist_enable(1'b0);

    // Reset at the minimum length with the clocks running
    $display("veq_tb: phase core reset in test mode with the clocks running");
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    core_reset_count++;
    clear_history();
    reset_assert_time = $realtime;
    repeat (4) @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    core_release_cycle = cycle - CORE_QUIET;
    core_release_time = $realtime;
    -> core_released;
    repeat (40)
      random_symbol(100, 1'b1, EXPECT_BYPASS, accepted);
    idle_cycles(2 * LATENCY);
    @(negedge clk);
    test_mode <= 1'b0;
    idle_cycles(4);
    ctrl_shadow = 32'h1;
    bank_addr_shadow = 9'd0;
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after a core reset in test mode");
    reg_expect(ADDR_STATUS, waiting_status() | clipped_status(),
               "STATUS after a core reset in test mode and flags in bypass");
  endtask

  function automatic bit core_reset_count_changed();
    return core_reset_count != reset_count_mark;
  endfunction

  // Output clipping flag

  // Time of the latest rising clk edge and of the one before, and of the latest falling cfg_clk edge
  real clk_rise_time = 0.0;
  real clk_rise_before = 0.0;
  real cfg_fall_time = 0.0;

  always @(posedge clk) begin
    clk_rise_before = clk_rise_time;
    clk_rise_time = $realtime;
  end

  always @(negedge cfg_clk)
    cfg_fall_time = $realtime;

  // Number of the first clk edge after the cfg_clk edge at which the front end takes each request
  longint take_edge = 0;

  always @(posedge reg_req) begin
    @(posedge cfg_clk);
    @(posedge clk);
    @(negedge clk);
    take_edge = cycle;
  end

  // Symbols queued for the west pins, each with the cycle whose falling clk edge drives it:
  // {kind[1:0], profile[3:0], switch, frame start, valid, q[9:0], i[9:0]}
  longint west_cycle [$];
  logic [28:0] west_word [$];

  // Drive the queued symbols, and idle pins between them
  initial begin
    logic [28:0] word;
    bit driving;
    bit accepted;
    driving = 1'b0;
    forever begin
      @(negedge clk);
      if (west_cycle.size() > 0 && west_cycle[0] < cycle) begin
        fail($sformatf("west symbol for cycle %0d queued too late", west_cycle[0]));
        void'(west_cycle.pop_front());
        void'(west_word.pop_front());
      end else if (west_cycle.size() > 0 && west_cycle[0] == cycle) begin
        void'(west_cycle.pop_front());
        word = west_word.pop_front();
        accepted = west_apply(word[20], word[21], word[22], word[26:23], word[9:0], word[19:10], int'(word[28:27]));
        if (accepted != word[20])
          fail($sformatf("symbol of cycle %0d not taken", cycle));
        driving = 1'b1;
      end else if (driving) begin
        void'(west_apply(1'b0, 1'b0, 1'b0, 4'd0, 10'd0, 10'd0, EXPECT_FREE));
        driving = 1'b0;
      end
    end
  end

  // Queue a symbol for a given cycle, or at 0 for the cycle after the last one queued
  function automatic void west_push(longint at, bit valid, bit frame_start, logic [9:0] sample_i, logic [9:0] sample_q,
                                    int kind, logic [4:0] junk = 5'd0);
    if (at == 0)
      at = west_cycle.size() > 0 ? west_cycle[west_cycle.size() - 1] + 1 : cycle + 1;
    west_cycle.push_back(at);
    west_word.push_back({2'(kind), junk[4:1], junk[0], frame_start, valid, sample_q, sample_i});
  endfunction

  // Wait until the queue is empty and the pipeline has drained
  task automatic west_settle();
    while (west_cycle.size() > 0)
      @(negedge clk);
    repeat (LATENCY + 2) @(negedge clk);
  endtask

  // Tap 0 at 2047 and tap 1 at 64, adaptation off: each output is rnd(rnd(x[n] * 8188, 8) + x[n-1], 3), saturated,
  // on each axis alone
  localparam logic [3:0] CLIP_PROFILE = 4'd9;
  localparam longint CLIP_ABOVE = 4096;
  localparam longint CLIP_BELOW = -4096;
  localparam int CLIP_OFFSETS = 8;

  function automatic longint clip_product(longint sample);
    return round_half_up(4 * sample * 2047, 8);
  endfunction

  function automatic longint clip_output(longint previous, longint sample);
    return saturate(round_half_up(clip_product(sample) + previous, 3), 12);
  endfunction

  // Lead and shot samples of one axis whose shot output is the target, or beyond a rail for CLIP_ABOVE and CLIP_BELOW.
  // Every lead lies within -200 and +200, so its own output stays within -1024 and +1024 after any sample.
  function automatic void shot_pair(longint target, output logic [9:0] lead, output logic [9:0] shot);
    longint best;
    if (target >= CLIP_ABOVE) begin
      lead = 10'(200);
      shot = 10'(511);
    end else if (target <= CLIP_BELOW) begin
      lead = 10'(-200);
      shot = 10'(-512);
    end else begin
      best = 0;
      for (longint x = -512; x < 512; x++)
        if ((8 * target - clip_product(x)) ** 2 < (8 * target - clip_product(best)) ** 2)
          best = x;
      shot = 10'(best);
      lead = 10'(8 * target - clip_product(best));
    end
    if (clip_output(signed_field(64'(lead), 10), signed_field(64'(shot), 10)) != saturate(target, 12))
      fail($sformatf("shot %0d after lead %0d misses the target %0d", signed_field(64'(shot), 10),
                     signed_field(64'(lead), 10), target));
  endfunction

  // Queue a lead and a shot, from the given cycle or after the last symbol queued
  function automatic void push_shot(longint at, longint target_i, longint target_q, int kind);
    logic [9:0] lead_i;
    logic [9:0] lead_q;
    logic [9:0] shot_i;
    logic [9:0] shot_q;
    shot_pair(target_i, lead_i, shot_i);
    shot_pair(target_q, lead_q, shot_q);
    west_push(at, 1'b1, 1'b0, lead_i, lead_q, kind);
    west_push(at == 0 ? 0 : at + 1, 1'b1, 1'b0, shot_i, shot_q, kind);
  endfunction

  // STATUS, and the record of output_clipped that the other tests expect, after the pipeline has drained
  task automatic expect_clipped(logic [31:0] others, bit clipped, string what);
    west_settle();
    reg_expect(ADDR_STATUS, others | (clipped ? STATUS_CLIPPED : 32'd0),
               $sformatf("STATUS (output_clipped %0d) after %s", clipped, what));
    expect_equal(64'(clipped_seen), 64'(clipped), $sformatf("bench record of output_clipped after %s", what));
  endtask

  // Shots from a list of targets, with STATUS after each, and with a clear by a write of 1 after each that sets the bit
  task automatic clip_shots(longint targets_i [$], longint targets_q [$], bit clipped, logic [31:0] others, int kind);
    foreach (targets_i[k]) begin
      push_shot(0, targets_i[k], targets_q[k], kind);
      expect_clipped(others, clipped, $sformatf("a shot to out_i %0d and out_q %0d", targets_i[k], targets_q[k]));
      if (clipped) begin
        reg_write_word(ADDR_STATUS, ~STATUS_CLIPPED);
        expect_clipped(others, 1'b1, "a STATUS write with bit 13 at 0");
        reg_write_word(ADDR_STATUS, STATUS_CLIPPED);
        expect_clipped(others, 1'b0, "a STATUS write of 1 to bit 13");
      end
    end
  endtask

  // Clear bypass with adaptation off and take the forced reload at the frame start on symbol 16. The 16 symbols
  // before it are bypassed, and with rails set their equalized samples would lie beyond the rails.
  task automatic clip_reload(logic [3:0] committed, bit rails);
    west_settle();
    ctrl_shadow = {24'd0, CLIP_PROFILE, 4'd0};
    reg_write_word(ADDR_CTRL, ctrl_shadow);
    for (int k = 0; k < NOTICE / 2; k++)
      push_shot(0, rails ? (k % 2 == 0 ? CLIP_ABOVE : CLIP_BELOW) : 0,
                rails ? (k % 4 < 2 ? CLIP_BELOW : CLIP_ABOVE) : 0, EXPECT_BYPASS);
    expect_clipped({20'd0, CLIP_PROFILE, committed, 4'b1000}, 1'b0, "the bypassed symbols of a forced reload");
    west_push(0, 1'b1, 1'b1, 10'd0, 10'd0, EXPECT_KERNEL);
    push_shot(0, 0, 0, EXPECT_KERNEL);
    expect_clipped({24'd0, CLIP_PROFILE, 4'b0100}, 1'b0, "the forced reload of the clipping kernel");
  endtask

  // Choose a cfg_clk falling edge, after which clk edge number earliest can still be reached, whose next rising edge
  // (where the front end takes a request) lies at least 1 ns from every rising clk edge. Returns the edge's time and
  // the number of the first clk edge after the take. Called at a falling clk edge.
  task automatic plan_request(longint earliest, output real launch_time, output longint first_edge);
    real period;
    real take_time;
    real margin;
    longint rises;
    int skip;
    period = clk_rise_time - clk_rise_before;
    skip = random_below(4);
    for (int m = 1; m < 40; m++) begin
      take_time = cfg_fall_time + real'(m) * cfg_period_ns + cfg_period_ns / 2.0;
      rises = longint'($floor((take_time - clk_rise_time) / period)) + 1;
      margin = clk_rise_time + real'(rises) * period - take_time;
      if (cycle + rises >= earliest && margin >= 1.0 && period - margin >= 1.0) begin
        if (skip == 0) begin
          launch_time = take_time - cfg_period_ns / 2.0;
          first_edge = cycle + rises;
          return;
        end
        skip--;
      end
    end
    finish_run("no cfg_clk edge found to launch a request from");
  endtask

  // A STATUS read, or a write of 1 to output_clipped, with a clipped output offset clk edges after the first clk
  // edge that follows the front end's take. Returns output_clipped as the read or a read after the write shows it.
  task automatic clip_trial(bit write, int offset, logic [31:0] others, output bit clipped);
    real launch_time;
    longint first_edge;
    logic [31:0] read_data;
    int status;

    // Plan the request, then the clipped output at its edge
    west_settle();
    plan_request(cycle + 13 - offset, launch_time, first_edge);
    push_shot(first_edge + offset - LATENCY - 1, offset % 2 == 0 ? 2047 : 0, offset % 2 == 0 ? 0 : -2048,
              EXPECT_KERNEL);
    if (launch_time - cfg_period_ns / 2.0 > $realtime)
      #(launch_time - cfg_period_ns / 2.0 - $realtime);
    reg_transfer(write, ADDR_STATUS, write ? STATUS_CLIPPED : 32'd0, read_data, status);
    if (status != TRANSFER_COMPLETED)
      fail($sformatf("STATUS %s of the same-edge sweep did not complete", access_text(write)));

    // The request must have left on the planned edge
    if (request_time < launch_time || request_time > launch_time + cfg_period_ns / 4.0)
      fail($sformatf("request of the same-edge sweep raised at %0.3f ns, planned after %0.3f ns", request_time,
                     launch_time));
    expect_equal(64'(take_edge), 64'(first_edge), "first clk edge after the take of a same-edge sweep request");
    if (write)
      reg_read_word(ADDR_STATUS, read_data);
    expect_equal(64'(read_data & ~STATUS_CLIPPED), 64'(others),
                 $sformatf("STATUS besides output_clipped after a %s", access_text(write)));
    clipped = read_data[13];
  endtask

  // Sweep the clipped output over the edges around a STATUS access. The read shows every clipped output before the
  // edge at which the access is performed, so its first miss gives that edge. The write must clear the clipped
  // outputs before that edge and keep the one on it.
  task automatic same_edge_sweep(int offsets, logic [31:0] others, output int step);
    bit seen [CLIP_OFFSETS];
    bit kept [CLIP_OFFSETS];
    string place;
    for (int offset = 0; offset < offsets; offset++) begin
      clip_trial(1'b0, offset, others, seen[offset]);
      expect_clipped(others, 1'b1, $sformatf("the read with a clipped output at offset %0d", offset));
      clip_trial(1'b1, offset, others, kept[offset]);
      reg_write_word(ADDR_STATUS, STATUS_CLIPPED);
      expect_clipped(others, 1'b0, "a clear after a same-edge trial");
    end

    // Edge of the access from the reads
    step = 0;
    while (step < offsets && seen[step])
      step++;
    if (step == 0 || step == offsets)
      fail($sformatf("STATUS reads saw clipped outputs at %0d of %0d offsets, so the sweep missed the access edge",
                     step, offsets));
    for (int offset = step; offset < offsets; offset++)
      if (seen[offset])
        fail($sformatf("STATUS read saw the clipped output at offset %0d but not at offset %0d", offset, step));

    // The write against the same edges
    for (int offset = 0; offset < offsets; offset++) begin
      if (offset == step)
        place = "on the edge of the write, where the set must win";
      else if (offset == step - 1)
        place = "one edge before the write, which the write must clear";
      else
        place = $sformatf("%0d edges from the edge of the write", offset - step);
      expect_equal(64'(kept[offset]), 64'(offset >= step),
                   $sformatf("output_clipped after a write of 1 with the clipped output %s", place));
    end
    $display("veq_tb: a STATUS access is performed %0d clk edges after the first clk edge that follows its take", step);
  endtask

  task automatic test_clipflag();
    logic [31:0] row0 [8];
    logic [31:0] row1 [4];
    logic [31:0] equalizing;
    longint targets_i [$];
    longint targets_q [$];
    longint near;
    int steps [$];
    int step;
    logic [63:0] bits;
    watchdog_cycles = cycle + 100_000;

    // Identity and reset value
    $display("veq_tb: phase identity and reset value");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after reset");

    // Clipping kernel, loaded by a forced reload
    $display("veq_tb: phase clipping kernel");
    row0 = '{32'd32752, 32'd1024, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    row1 = '{{13'd0, 3'd4, 16'h1000}, 32'd0, 32'd0, 32'd0};
    for (int j = 0; j < 8; j++)
      bank_write({CLIP_PROFILE, 2'd0, 3'(j)}, row0[j]);
    for (int j = 0; j < 4; j++)
      bank_write({CLIP_PROFILE, 2'd1, 3'(j)}, row1[j]);
    load_bench_kernel(CLIP_PROFILE, row0, row1);
    clip_reload(4'd0, 1'b0);
    equalizing = {24'd0, CLIP_PROFILE, 4'b0100};

    // One step short of each rail, and every value that differs from a rail in one bit
    $display("veq_tb: phase outputs next to the rails");
    for (int k = 0; k <= 10; k++) begin
      near = longint'(1) <<< k;
      targets_i.push_back(2047 - near);
      targets_q.push_back(-2048 + near);
      targets_i.push_back(-2048 + near);
      targets_q.push_back(2047 - near);
    end
    clip_shots(targets_i, targets_q, 1'b0, equalizing, EXPECT_KERNEL);

    // Each rail on each axis and on both, reached exactly and by saturation
    $display("veq_tb: phase outputs on the rails");
    targets_i = '{2047, CLIP_ABOVE, -2048, CLIP_BELOW, 0, 0, 0, 0, 2047, -2048, CLIP_ABOVE, -2048};
    targets_q = '{0, 0, 0, 0, 2047, CLIP_ABOVE, -2048, CLIP_BELOW, 2047, -2048, CLIP_BELOW, 2047};
    clip_shots(targets_i, targets_q, 1'b1, equalizing, EXPECT_KERNEL);

    // Empty cycles after a clipped symbol, with full-scale samples on the west pins, during and after a clear
    $display("veq_tb: phase empty cycles after a clipped output");
    push_shot(0, CLIP_ABOVE, CLIP_BELOW, EXPECT_KERNEL);
    expect_clipped(equalizing, 1'b1, "a shot beyond both rails");
    repeat (1000) begin
      bits = random64();
      west_push(0, 1'b0, bits[0], bits[6] ? 10'h1FF : 10'h200, bits[7] ? 10'h1FF : 10'h200, EXPECT_FREE, bits[12:8]);
    end
    reg_write_word(ADDR_STATUS, STATUS_CLIPPED);
    repeat (3)
      reg_expect(ADDR_STATUS, equalizing, "STATUS after a clear with only empty cycles since the clipped output");
    if (west_cycle.size() == 0)
      fail("the empty cycles ended before the STATUS reads");
    west_cycle.delete();
    west_word.delete();

    // Bypass keeps the bit and never sets it, also while the kernel would clip
    $display("veq_tb: phase bypass");
    push_shot(0, 2047, 2047, EXPECT_KERNEL);
    expect_clipped(equalizing, 1'b1, "a shot to both high rails");
    ctrl_shadow = {24'd0, CLIP_PROFILE, 4'b0001};
    reg_write_word(ADDR_CTRL, ctrl_shadow);
    targets_i = '{CLIP_ABOVE, CLIP_BELOW, 2047, -2048};
    targets_q = '{CLIP_BELOW, CLIP_ABOVE, -2048, 2047};
    foreach (targets_i[k])
      push_shot(0, targets_i[k], targets_q[k], EXPECT_BYPASS);
    expect_clipped({24'd0, CLIP_PROFILE, 4'd0}, 1'b1, "bypassed symbols");
    reg_write_word(ADDR_STATUS, STATUS_CLIPPED);
    expect_clipped({24'd0, CLIP_PROFILE, 4'd0}, 1'b0, "a clear in bypass");
    clip_shots(targets_i, targets_q, 1'b0, {24'd0, CLIP_PROFILE, 4'd0}, EXPECT_BYPASS);
    clip_reload(CLIP_PROFILE, 1'b1);

    // A config reset keeps the bit, a core reset clears it
    $display("veq_tb: phase resets");
    push_shot(0, CLIP_BELOW, 0, EXPECT_KERNEL);
    expect_clipped(equalizing, 1'b1, "a shot beyond the low rail of out_i");
    pulse_reset(RESET_CONFIG);
    expect_clipped(equalizing, 1'b1, "a config reset");
    reg_expect(ADDR_CTRL, ctrl_shadow, "CTRL after a config reset");
    pulse_reset(RESET_CORE);
    wait_core_ready();
    ctrl_shadow = 32'h1;
    bank_addr_shadow = 9'd0;
    bank_error_shadow = 1'b0;
    expect_clipped(32'd0, 1'b0, "a core reset");
    reg_expect(ADDR_ID, ID_VALUE, "ID after a core reset");
    clip_reload(4'd0, 1'b1);

    // A clipped output on the edge of a write of 1, twice from random request phases
    steps = '{0, 0};
    foreach (steps[round]) begin
      $display("veq_tb: phase clipped output and clear on one edge, round %0d", round);
      same_edge_sweep(CLIP_OFFSETS, equalizing, step);
      steps[round] = step;
    end
    expect_equal(64'(steps[1]), 64'(steps[0]), "edge of a STATUS access in the second round of the sweep");
  endtask

  // Run the clipping test in a process of its own. Verilator builds each process as one C++ function with every task
  // call inlined, and the C++ compile time grows much faster than that function's length.
  bit clipflag_start = 1'b0;
  bit clipflag_done = 1'b0;

  initial begin
    wait (clipflag_start);
    test_clipflag();
    clipflag_done = 1'b1;
  end

  // Run

  function automatic int unsigned name_hash(string name);
    int unsigned hash;
    hash = 32'd2166136261;
    for (int k = 0; k < name.len(); k++)
      hash = (hash ^ 32'(name[k])) * 32'd16777619;
    return hash;
  endfunction

  initial begin
    real period;
    real phase;
    string remaining;
    string name;
    int split;
    int started;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = name_hash(test_name);
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random64());
    if ($value$plusargs("phase_ns=%f", phase))
      cfg_phase_ns = phase;
    else
      cfg_phase_ns = real'(random_below(20000)) / 1000.0;
    $display("veq_tb: test %s, seed %0d, clk period %0.4f ns, cfg_clk period %0.1f ns from %0.3f ns", test_name, seed,
             clk_period_ns, cfg_period_ns, cfg_phase_ns);

    // Bench state
    clear_history();
    for (int k = 0; k < 512; k++) begin
      slot_shadow[k] = '0;
      slot_known[k] = 1'b0;
    end
    for (int k = 0; k < 4; k++)
      for (int address = 0; address < 64; address++)
        memory_model[k][address] = '0;
    for (int j = 0; j < TAPS; j++) begin
      kernel_c_i[j] = 0;
      kernel_c_q[j] = 0;
    end
    for (int k = 0; k < 8; k++)
      kernel_offset[k] = '0;

    // Clocks, which stop low while clocks_stopped is set
    fork
      forever begin
        #(clk_period_ns / 2.0);
        if (!clocks_stopped || clk)
          clk = ~clk;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          #(cfg_period_ns / 2.0);
          if (!clocks_stopped || cfg_clk)
            cfg_clk = ~cfg_clk;
        end
      end
    join_none

    // Power-on reset of both domains
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    config_reset_time = 0.0;
    repeat (8) @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    #(4.0 * cfg_period_ns);
    cfg_rst_n = 1'b1;
    wait_core_ready();
    repeat (4) @(negedge cfg_clk);
    monitor_armed = 1'b1;

    // Tests joined by '+' run in turn, each after the first from a reset of both domains
    remaining = test_name;
    started = 0;
    while (remaining.len() > 0) begin
      split = 0;
      while (split < remaining.len() && remaining[split] != "+")
        split++;
      name = remaining.substr(0, split - 1);
      remaining = split < remaining.len() ? remaining.substr(split + 1, remaining.len() - 1) : "";
      if (started > 0) begin
        $display("veq_tb: reset of both domains before test %s", name);
        idle_cycles(2 * LATENCY);
        reset_block();
      end
      case (name)
        "regreset": test_regreset();
        "bistport": test_bistport();
        "corereset": test_corereset();
        "clipflag": begin
          clipflag_start = 1'b1;
          wait (clipflag_done);
        end
        default: run_model_case(name);
      endcase
      started++;
    end

    idle_cycles(2 * LATENCY);
    expect_equal(64'(expected_cycle.size()), 64'd0, "symbols left in flight at the end");
    finish_run("");
  end

endmodule
