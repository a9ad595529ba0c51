`timescale 1ns/1ps

module hailar_smd_tb;

  // SMD_TEMPLATE_LEN builds the testbench and the design at another template
  // length, with the cases made for it
`ifdef SMD_TEMPLATE_LEN
  localparam int TEMPLATE_LEN = `SMD_TEMPLATE_LEN;
  localparam string CASE_DIR = $sformatf("tests/cases/length_%0d/", TEMPLATE_LEN);
`else
  localparam int TEMPLATE_LEN = 40;
  localparam string CASE_DIR = "tests/cases/";
`endif
  localparam int TEMPLATE_REGS = (2 * TEMPLATE_LEN + 31) / 32;
  localparam int SCORE_LIMIT = 1024 * TEMPLATE_LEN;
  localparam int SYNC_LIMIT = 19;
  localparam int IDLE_GAP = 20;

  localparam int MAX_WORDS = 1 << 18;
  localparam int MAX_WRITES = 1024;
  localparam int MAX_MARKS = 4096;
  localparam int MAX_FAILS = 5;
  localparam int HISTORY = 2048;
  localparam int MARK_SEARCH = 40;
  localparam int PEAK_LOOKAHEAD = 120;

  // settling allowances
  localparam int RESET_SETTLE = 6;
  localparam int SHORT_RESET_CYCLES = 2;
  localparam int APB_RESET_SETTLE = 4;
  localparam int BRIDGE_SETTLE = 20;
  localparam int APB_TIMEOUT = 100;
  localparam int STATUS_MARGIN = 6;
  localparam int DLY_RISE_EARLY = 1;
  localparam int DLY_RISE_LATE = 1;
  localparam int DLY_ABORT_WINDOW = 12;

  // SYNC_COUNT reads timed against sync_found
  localparam int COUNT_LOOKAHEAD = 200;
  localparam real COUNT_MARGIN = 5.0;
  localparam real REQUEST_DELAY_NS = 25.0;
  localparam real BRIDGE_IDLE_NS = 30.0;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_PRE_START = 12'h008;
  localparam logic [11:0] ADDR_THRESH = 12'h00C;
  localparam logic [11:0] ADDR_DELAY = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_SYNC_COUNT = 12'h018;
  localparam logic [11:0] ADDR_PEAK = 12'h01C;
  localparam logic [11:0] ADDR_TEMPLATE = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h48534D01;
  localparam logic [31:0] CONFIG_RESET = 32'h00000060;
  localparam logic [31:0] THRESH_RESET = 32'h0000FFFF;
  localparam logic [31:0] DELAY_RESET = 32'd32;
  localparam int WINDOW_K_MSB = 7;
  localparam logic [31:0] CONFIG_MASK = (32'h1 << (WINDOW_K_MSB + 1)) - 32'h10 + 32'h3;
  localparam logic [31:0] PRE_START_MASK = 32'h0000FFFF;
  localparam logic [31:0] THRESH_MASK = 32'h0001FFFF;
  localparam logic [31:0] DELAY_MASK = 32'h000003FF;
  localparam logic [31:0] PEAK_MASK = 32'h0077FFFF;

  localparam int STATUS_WINDOW = 0;
  localparam int STATUS_SEARCH = 1;
  localparam int STATUS_SEED_BUSY = 2;
  localparam int STATUS_DLY_VALID = 3;
  localparam int STATUS_BUSY = 4;

  localparam int APB_DONE = 0;
  localparam int APB_ABORTED = 1;
  localparam int APB_HUNG = 2;

  typedef enum int {DLY_STOPPED, DLY_WAIT, DLY_RUN, DLY_LOST} delay_state_t;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [47:0] in_sample = '0;
  logic in_valid = 1'b0;
  logic in_rgate = 1'b0;
  logic [7:0] in_agc = '0;
  logic [7:0] in_erasure = '0;
  wire [47:0] dly_sample;
  wire [7:0] dly_agc;
  wire [7:0] dly_erasure;
  wire dly_valid;
  wire [11:0] seed_gain_a;
  wire [11:0] seed_gain_b;
  wire [9:0] seed_dc_a;
  wire [9:0] seed_dc_b;
  wire [11:0] seed_phase;
  wire [15:0] seed_freq;
  wire [2:0] seed_win_phase;
  wire [1:0] seed_win_lane;
  wire seed_valid;
  wire sync_found;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

`ifdef SMD_TEMPLATE_LEN
  hailar_smd #(.TEMPLATE_LEN(TEMPLATE_LEN)) dut (.*);
`else
  hailar_smd dut (.*);
`endif

  wire [76:0] seed_bus = {seed_gain_a, seed_gain_b, seed_dc_a, seed_dc_b, seed_phase, seed_freq,
                          seed_win_phase, seed_win_lane};

  // run settings
  string test_name = "";
  real period_ns = 0.909;
  real pclk_phase_ns = 1.0;
  int fail_count = 0;
  int watchdog_cycle = 400000;

  // case vectors
  logic [43:0] reg_mem [0:MAX_WRITES];
  logic [67:0] in_mem [0:MAX_WORDS];
  logic [79:0] exp_mem [0:MAX_WORDS];
  logic [31:0] mark_mem [0:MAX_MARKS];
  logic [63:0] peak_mem [0:MAX_MARKS];
  int write_count = 0;
  int mark_count = 0;
  int peak_count = 0;
  logic [4:0] status_model [0:MAX_WORDS];
  logic [4:0] status_unsure [0:MAX_WORDS];

  // stream playback
  int cycle = 0;
  bit stream_on = 1'b0;
  int stream_t0 = 0;
  int stream_len = 0;
  string stream_name = "none";
  bit idle_random = 1'b1;
  int idle_valid_percent = 80;
  int found_count = 0;
  int found_index [0:MAX_MARKS-1];
  int stream_dly_cycles = 0;
  int worst_latency = -1;
  int checked_stream_cycles = 0;
  int checked_dly_words = 0;
  int checked_accesses = 0;
  real core_negedge_ns = 0.0;
  real apb_end_ns = 0.0;
  bit count_reads_on = 1'b0;
  int count_read_sync = -1;
  int count_reads = 0;
  real count_lead_low = 1.0e9;
  real count_lead_high = -1.0e9;

  // core output tracking
  int reset_fall_cycle = 0;
  logic [76:0] seed_previous = '0;
  int sync_total = 0;
  bit winner_known = 1'b0;
  logic [2:0] winner_phase = '0;
  logic [1:0] winner_lane = '0;
  logic [16:0] winner_thresh = '0;
  bit peak_known = 1'b0;
  bit peak_due = 1'b0;
  logic [31:0] peak_expected = '0;
  int peak_next = 1;
  int peak_reads = 0;
  logic [63:0] word_history [0:HISTORY-1];
  bit dly_valid_history [0:HISTORY-1];

  // delay buffer tracking
  delay_state_t dly_state = DLY_STOPPED;
  int dly_delay = 32;
  int dly_rise_low = 0;
  int dly_rise_high = 0;
  bit dly_write_open = 1'b0;
  bit dly_write_seen = 1'b0;
  int dly_write_value = 0;
  int dly_write_start = 0;
  int dly_write_close = 0;
  int dly_fall_cycle = -1;
  int dly_offset_low = 1000000;
  int dly_offset_high = -1000000;

  // register shadow
  logic [31:0] shadow_config = CONFIG_RESET;
  logic [31:0] shadow_pre_start = '0;
  logic [31:0] shadow_thresh = THRESH_RESET;
  logic [31:0] shadow_delay = DELAY_RESET;
  logic [31:0] shadow_template [0:TEMPLATE_REGS-1];

  // apb
  bit apb_checks_on = 1'b0;
  int apb_reset_edges = 0;
  bit apb_in_flight = 1'b0;
  int apb_start_cycle = 0;
  int apb_done_cycle = 0;
  int apb_waits = 0;
  int status_judged [0:4];
  int status_judged_high [0:4];

  function automatic void fail(string message);
    fail_count++;
    $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, message, cycle, $realtime);
    if (fail_count >= MAX_FAILS) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, fail_count);
      $finish;
    end
  endfunction

  function automatic int ring(int index);
    return ((index % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic int window_k(logic [31:0] value);
    return int'(value[WINDOW_K_MSB:4]);
  endfunction

  function automatic logic [31:0] template_mask(int index);
    int bits = 2 * TEMPLATE_LEN - 32 * index;
    if (bits >= 32)
      return 32'hFFFFFFFF;
    return (32'h1 << bits) - 32'h1;
  endfunction

  function automatic string seed_text(logic [76:0] seeds);
    return $sformatf("gain_a %0d gain_b %0d dc_a %0d dc_b %0d phase %0d freq %0d win_phase %0d win_lane %0d",
                     seeds[76:65], seeds[64:53], $signed(seeds[52:43]), $signed(seeds[42:33]),
                     seeds[32:21], $signed(seeds[20:5]), seeds[4:2], seeds[1:0]);
  endfunction

  function automatic string peak_text(logic [31:0] value);
    return $sformatf("%08h (score %0d lane %0d phase %0d)", value, $signed(value[16:0]), value[18:17], value[22:20]);
  endfunction

  function automatic string word_text(logic [63:0] word);
    return $sformatf("sample %012h agc %02h erasure %02h", word[47:0], word[55:48], word[63:56]);
  endfunction

  function automatic logic [67:0] random_word(bit rgate, int valid_percent);
    logic [67:0] word;
    logic [31:0] low_bits;
    logic [31:0] high_bits;
    logic [31:0] side_bits;
    low_bits = $urandom;
    high_bits = $urandom;
    side_bits = $urandom;
    word = '0;
    word[65] = rgate;
    word[64] = $urandom_range(99, 0) < valid_percent;
    word[63:48] = side_bits[15:0];
    word[47:0] = {high_bits[15:0], low_bits};
    return word;
  endfunction

  // clocks
  function automatic real pclk_phase(string name);
    case (name)
      "workload": return 1.237;
      "marks_a": return 2.411;
      "marks_b": return 3.583;
      "gaps": return 4.129;
      "rgate": return 5.347;
      "two_sectors": return 6.071;
      "combine": return 7.050;
      "delay": return 8.419;
      "core_reset": return 9.550;
      "apb_reset": return 0.683;
      "regs": return 2.000;
      default: return 1.500;
    endcase
  endfunction

  task automatic run_core_clock();
    real high_ns;
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  endtask

  task automatic run_apb_clock();
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #5.0 pclk = 1'b0;
      #5.0;
    end
  endtask

  // core-side checking and stimulus, once per core cycle
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    core_negedge_ns = $realtime;
    if (cycle > watchdog_cycle) begin
      fail($sformatf("watchdog: no verdict after %0d core cycles", watchdog_cycle));
      $finish;
    end
    check_core_outputs();
    drive_word();
  end

  function automatic void check_core_outputs();
    logic [76:0] seeds;
    logic [79:0] expected;
    int index;
    seeds = seed_bus;
    dly_valid_history[ring(cycle)] = dly_valid;
    if (cycle < reset_fall_cycle + RESET_SETTLE)
      return;
    if ($isunknown({dly_sample, dly_agc, dly_erasure, dly_valid, seeds, seed_valid, sync_found}))
      fail("unknown value on a core output");
    index = cycle - stream_t0;
    if (stream_on && index >= 0 && index < stream_len) begin
      checked_stream_cycles++;
      expected = exp_mem[index + 1];
      if (sync_found !== expected[78])
        fail($sformatf("%s index %0d: sync_found expected %0b, seen %0b", stream_name, index, expected[78], sync_found));
      if (seed_valid !== expected[77])
        fail($sformatf("%s index %0d: seed_valid expected %0b, seen %0b", stream_name, index, expected[77], seed_valid));
      if (expected[77]) begin
        if (seeds !== expected[76:0])
          fail($sformatf("%s index %0d: seeds expected %s, seen %s", stream_name, index,
                         seed_text(expected[76:0]), seed_text(seeds)));
        winner_known = 1'b1;
        winner_phase = expected[4:2];
        winner_lane = expected[1:0];
        winner_thresh = shadow_thresh[16:0];
      end else if (seeds !== seed_previous) begin
        fail($sformatf("%s index %0d: seeds changed without seed_valid, from %s to %s", stream_name, index,
                       seed_text(seed_previous), seed_text(seeds)));
      end
      if (expected[78]) begin
        sync_total++;
        take_peak_record(index);
      end
      if (sync_found && found_count < MAX_MARKS) begin
        found_index[found_count] = index;
        found_count++;
      end
      if (dly_valid)
        stream_dly_cycles++;
    end else begin
      if (sync_found)
        fail("sync_found outside a stream");
      if (seed_valid)
        fail("seed_valid outside a stream");
      if (seeds !== seed_previous)
        fail($sformatf("seeds changed outside a stream, from %s to %s", seed_text(seed_previous), seed_text(seeds)));
    end
    seed_previous = seeds;
    check_delay_outputs();
  endfunction

  // PEAK loads the winner in the cycle of its sync_found
  function automatic void take_peak_record(int index);
    if (peak_next > peak_count || int'(peak_mem[peak_next][63:32]) != index) begin
      fail($sformatf("%s index %0d: the case has no PEAK value for this sync_found", stream_name, index));
      return;
    end
    peak_expected = peak_mem[peak_next][31:0];
    peak_known = 1'b1;
    peak_due = 1'b1;
    peak_next++;
  endfunction

  function automatic void check_delay_outputs();
    logic [63:0] seen;
    logic [63:0] expected;
    seen = {dly_erasure, dly_agc, dly_sample};
    if (dly_write_open && cycle > dly_write_close)
      dly_write_open = 1'b0;
    if (!dly_valid && seen !== '0)
      fail($sformatf("dly outputs not 0 while dly_valid is low: %s", word_text(seen)));
    case (dly_state)
      DLY_RUN: begin
        if (!dly_valid) begin
          if (dly_write_open && !dly_write_seen) begin
            dly_write_seen = 1'b1;
            dly_delay = dly_write_value;
            dly_fall_cycle = cycle;
            dly_rise_low = cycle + dly_delay - DLY_RISE_EARLY;
            dly_rise_high = cycle + dly_delay + DLY_RISE_LATE;
            dly_state = DLY_WAIT;
          end else begin
            fail("dly_valid fell with no DELAY write or core reset");
            dly_state = DLY_LOST;
          end
        end
      end
      DLY_STOPPED, DLY_WAIT: begin
        if (dly_valid) begin
          if (dly_write_open && !dly_write_seen) begin
            dly_write_seen = 1'b1;
            dly_delay = dly_write_value;
            dly_rise_low = dly_write_start + dly_delay - DLY_RISE_EARLY;
            dly_rise_high = cycle;
            dly_fall_cycle = -1;
          end else if (dly_state == DLY_STOPPED) begin
            fail("dly_valid rose with the delay buffer stopped");
            dly_state = DLY_LOST;
            return;
          end
          if (cycle < dly_rise_low || cycle > dly_rise_high)
            fail($sformatf("dly_valid rose in cycle %0d, outside %0d to %0d for DELAY %0d", cycle,
                           dly_rise_low, dly_rise_high, dly_delay));
          if (dly_fall_cycle >= 0) begin
            if (cycle - dly_fall_cycle - dly_delay < dly_offset_low)
              dly_offset_low = cycle - dly_fall_cycle - dly_delay;
            if (cycle - dly_fall_cycle - dly_delay > dly_offset_high)
              dly_offset_high = cycle - dly_fall_cycle - dly_delay;
          end
          dly_state = DLY_RUN;
        end else if (dly_state == DLY_WAIT && cycle > dly_rise_high) begin
          fail($sformatf("dly_valid did not rise by cycle %0d for DELAY %0d", dly_rise_high, dly_delay));
          dly_state = DLY_LOST;
        end
      end
      default: ;
    endcase
    if (dly_state == DLY_RUN && dly_valid) begin
      expected = word_history[ring(cycle - dly_delay)];
      checked_dly_words++;
      if (seen !== expected)
        fail($sformatf("dly word of port cycle %0d at DELAY %0d: expected %s, seen %s", cycle - dly_delay,
                       dly_delay, word_text(expected), word_text(seen)));
    end
  endfunction

  function automatic void drive_word();
    logic [67:0] word;
    int index;
    index = cycle - stream_t0;
    if (stream_on && index >= 0 && index < stream_len)
      word = in_mem[index + 1];
    else if (idle_random)
      word = random_word(1'b0, idle_valid_percent);
    else
      word = '0;
    in_rgate = word[65];
    in_valid = word[64];
    in_erasure = word[63:56];
    in_agc = word[55:48];
    in_sample = word[47:0];
    word_history[ring(cycle)] = {word[64] ? word[63:56] : 8'hFF, word[55:48], word[47:0]};
  endfunction

  // bus-side checking
  always @(negedge pclk) begin
    if (!presetn)
      apb_reset_edges++;
    else
      apb_reset_edges = 0;
    if (apb_reset_edges >= APB_RESET_SETTLE && (prdata !== '0 || pready !== 1'b0 || pslverr !== 1'b0))
      fail($sformatf("APB outputs not 0 during presetn low: prdata %08h pready %0b pslverr %0b", prdata, pready, pslverr));
    if (apb_checks_on && $isunknown({prdata, pready, pslverr}))
      fail("unknown value on an APB output");
  end

  // delay buffer bookkeeping for DELAY writes
  function automatic bit delay_in_range(logic [31:0] data);
    return data >= 32 && data <= 1000;
  endfunction

  function automatic void delay_write_begin(logic [31:0] data);
    dly_write_value = int'(data);
    dly_write_start = cycle;
    dly_write_close = 32'h7FFFFFFF;
    dly_write_seen = 1'b0;
    dly_write_open = delay_in_range(data);
  endfunction

  function automatic void delay_write_end(bit error, int outcome);
    if (outcome == APB_ABORTED) begin
      dly_write_close = cycle + DLY_ABORT_WINDOW;
      return;
    end
    dly_write_open = 1'b0;
    if (outcome != APB_DONE)
      return;
    if (error) begin
      if (dly_write_seen)
        fail("DELAY write ended with PSLVERR but restarted the delay buffer");
      return;
    end
    if (dly_write_seen)
      return;
    if (dly_state == DLY_RUN) begin
      fail($sformatf("dly_valid did not fall after the write of DELAY %0d", dly_write_value));
      dly_state = DLY_LOST;
    end else begin
      dly_delay = dly_write_value;
      dly_fall_cycle = -1;
      dly_rise_low = dly_write_start + dly_delay - DLY_RISE_EARLY;
      dly_rise_high = cycle + dly_delay + DLY_RISE_LATE;
      dly_state = DLY_WAIT;
    end
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    case (address)
      ADDR_CONFIG: shadow_config = data & CONFIG_MASK;
      ADDR_PRE_START: shadow_pre_start = data & PRE_START_MASK;
      ADDR_THRESH: shadow_thresh = data & THRESH_MASK;
      ADDR_DELAY: shadow_delay = data & DELAY_MASK;
      default: begin
        for (int index = 0; index < TEMPLATE_REGS; index++)
          if (address == ADDR_TEMPLATE + 12'(4 * index))
            shadow_template[index] = data & template_mask(index);
      end
    endcase
  endfunction

  function automatic void shadow_reset();
    shadow_config = CONFIG_RESET;
    shadow_pre_start = '0;
    shadow_thresh = THRESH_RESET;
    shadow_delay = DELAY_RESET;
    for (int index = 0; index < TEMPLATE_REGS; index++)
      shadow_template[index] = '0;
  endfunction

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int outcome);
    int waits;
    read_data = '0;
    error = 1'b0;
    outcome = APB_DONE;
    waits = 0;
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : $urandom;
    psel = 1'b1;
    penable = 1'b0;
    apb_in_flight = 1'b1;
    apb_start_cycle = cycle;
    if (write && address == ADDR_DELAY)
      delay_write_begin(data);
    @(negedge pclk);
    penable = 1'b1;
    while (presetn && pready !== 1'b1 && waits < APB_TIMEOUT) begin
      waits++;
      @(negedge pclk);
    end
    apb_in_flight = 1'b0;
    apb_done_cycle = cycle;
    apb_waits = waits;
    if (!presetn) begin
      outcome = APB_ABORTED;
    end else if (pready !== 1'b1) begin
      if (write)
        fail($sformatf("APB write of %03h not ended after %0d wait states", address, waits));
      else
        fail($sformatf("APB read of %03h not ended after %0d wait states", address, waits));
      outcome = APB_HUNG;
    end else begin
      read_data = prdata;
      error = pslverr;
      checked_accesses++;
      @(negedge pclk);
    end
    psel = 1'b0;
    penable = 1'b0;
    apb_end_ns = $realtime;
    if (write && address == ADDR_DELAY)
      delay_write_end(error, outcome);
    if (write && outcome == APB_DONE && !error)
      shadow_write(address, data);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, string label);
    logic [31:0] data;
    bit error;
    int outcome;
    apb_access(1'b0, address, '0, data, error, outcome);
    if (outcome != APB_DONE)
      return;
    if (error)
      fail($sformatf("%s: read of %03h ended with PSLVERR", label, address));
    else if (data !== value)
      fail($sformatf("%s: read of %03h expected %08h, seen %08h", label, address, value, data));
  endtask

  task automatic expect_error_read(logic [11:0] address, string label);
    logic [31:0] data;
    bit error;
    int outcome;
    apb_access(1'b0, address, '0, data, error, outcome);
    if (outcome != APB_DONE)
      return;
    if (!error)
      fail($sformatf("%s: read of %03h ended without PSLVERR, data %08h", label, address, data));
    else if (data !== '0)
      fail($sformatf("%s: read of %03h ended with PSLVERR but returned %08h", label, address, data));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, bit error_expected, string label);
    logic [31:0] unused;
    bit error;
    int outcome;
    apb_access(1'b1, address, data, unused, error, outcome);
    if (outcome == APB_DONE && error !== error_expected)
      fail($sformatf("%s: write of %08h to %03h expected PSLVERR %0b, seen %0b", label, data, address,
                     error_expected, error));
  endtask

  task automatic check_registers(string label);
    expect_read(ADDR_ID, ID_VALUE, label);
    expect_read(ADDR_CONFIG, shadow_config, label);
    expect_read(ADDR_PRE_START, shadow_pre_start, label);
    expect_read(ADDR_THRESH, shadow_thresh, label);
    expect_read(ADDR_DELAY, shadow_delay, label);
    for (int index = 0; index < TEMPLATE_REGS; index++)
      expect_read(ADDR_TEMPLATE + 12'(4 * index), shadow_template[index], label);
    check_counters(label);
  endtask

  task automatic check_counters(string label);
    logic [31:0] data;
    bit error;
    int outcome;
    expect_read(ADDR_SYNC_COUNT, 32'(sync_total & 32'hFFFF), label);
    apb_access(1'b0, ADDR_PEAK, '0, data, error, outcome);
    if (outcome != APB_DONE)
      return;
    if (error) begin
      fail($sformatf("%s: read of PEAK ended with PSLVERR", label));
    end else if (peak_known) begin
      if (data !== peak_expected)
        fail($sformatf("%s: PEAK expected %s, seen %s", label, peak_text(peak_expected), peak_text(data)));
    end else if (!winner_known) begin
      if (data !== '0)
        fail($sformatf("%s: PEAK expected 0 with no winner since reset, seen %08h", label, data));
    end else begin
      if ((data & ~PEAK_MASK) !== '0)
        fail($sformatf("%s: PEAK has bits outside its fields: %08h", label, data));
      if (data[18:17] !== winner_lane || data[22:20] !== winner_phase)
        fail($sformatf("%s: PEAK lane %0d phase %0d, expected lane %0d phase %0d", label, data[18:17],
                       data[22:20], winner_lane, winner_phase));
      if ($signed(data[16:0]) < $signed(winner_thresh) || $signed(data[16:0]) > SCORE_LIMIT)
        fail($sformatf("%s: PEAK score %0d outside THRESH %0d to %0d", label, $signed(data[16:0]),
                       $signed(winner_thresh), SCORE_LIMIT));
    end
  endtask

  // status expectations over a stream
  function automatic bit idle_at(int index, int last_armed);
    return !status_model[index][STATUS_SEED_BUSY] && index - last_armed > IDLE_GAP;
  endfunction

  function automatic void build_status_model();
    int window_len;
    int pre_start;
    int last_armed;
    int seed_end;
    int read_start;
    int read_end;
    int open;
    int arm;
    int decided;
    int index;
    window_len = 2 << window_k(shadow_config);
    pre_start = int'(shadow_pre_start[15:0]);
    last_armed = -1000000;
    for (int i = 0; i < stream_len; i++) begin
      status_model[i] = '0;
      status_unsure[i] = '0;
    end

    // seed computations
    for (int i = 0; i < stream_len; i++) begin
      if (exp_mem[i + 1][78]) begin
        seed_end = stream_len - 1;
        for (int j = i + 1; j < stream_len; j++)
          if (exp_mem[j + 1][77]) begin
            seed_end = j;
            break;
          end
        for (int j = i; j <= seed_end; j++) begin
          status_model[j][STATUS_SEED_BUSY] = 1'b1;
          status_model[j][STATUS_BUSY] = 1'b1;
        end
      end
    end

    // reads, windows and searches
    index = 0;
    while (index < stream_len) begin
      if (!in_mem[index + 1][65]) begin
        index++;
        continue;
      end
      read_start = index;
      read_end = index;
      while (read_end + 1 < stream_len && in_mem[read_end + 2][65])
        read_end++;
      for (int j = read_start; j <= read_end + IDLE_GAP && j < stream_len; j++)
        status_model[j][STATUS_BUSY] = 1'b1;
      open = -1;
      for (int j = read_start + pre_start; j <= read_end; j++)
        if (idle_at(j, last_armed)) begin
          open = j;
          break;
        end
      if (open >= 0) begin
        for (int j = open; j < open + window_len && j <= read_end; j++)
          status_model[j][STATUS_WINDOW] = 1'b1;
        arm = open + window_len;
        if (arm <= read_end) begin
          decided = -1;
          for (int j = arm; j < stream_len && j <= read_end + MARK_SEARCH; j++)
            if (exp_mem[j + 1][78]) begin
              decided = j;
              break;
            end
          for (int j = arm; j <= read_end && (decided < 0 || j < decided - 18); j++)
            status_model[j][STATUS_SEARCH] = 1'b1;
          if (decided >= 0) begin
            for (int j = decided - 18; j <= decided + 2 && j < stream_len; j++)
              if (j >= 0)
                status_unsure[j][STATUS_SEARCH] = 1'b1;
            last_armed = decided;
          end else begin
            last_armed = read_end;
          end
        end
      end
      index = read_end + 1;
    end
  endfunction

  // The core samples STATUS in some cycle of the handshake, so a bit is judged only where its expected
  // value stays the same over the whole access and a margin on either side.
  function automatic void judge_status(logic [31:0] value, int start, int done, bit use_model, string label);
    int low;
    int high;
    bit first;
    bit steady;
    int bit_list [4];
    bit_list = '{STATUS_WINDOW, STATUS_SEARCH, STATUS_SEED_BUSY, STATUS_BUSY};
    low = start - STATUS_MARGIN;
    high = done + STATUS_MARGIN;
    if (value[31:5] !== '0)
      fail($sformatf("%s: STATUS has bits outside its fields: %08h", label, value));

    // dly_valid as seen at the port
    if (cycle - low < HISTORY - 8) begin
      first = dly_valid_history[ring(low)];
      steady = 1'b1;
      for (int j = low; j <= done; j++)
        if (dly_valid_history[ring(j)] != first)
          steady = 1'b0;
      if (steady) begin
        status_judged[STATUS_DLY_VALID]++;
        status_judged_high[STATUS_DLY_VALID] += int'(first);
        if (value[STATUS_DLY_VALID] !== first)
          fail($sformatf("%s: STATUS.DLY_VALID %0b while dly_valid is %0b", label, value[STATUS_DLY_VALID], first));
      end
    end

    foreach (bit_list[n]) begin
      int position;
      position = bit_list[n];
      if (!use_model) begin
        status_judged[position]++;
        if (value[position] !== 1'b0)
          fail($sformatf("%s: STATUS bit %0d set while the engine is idle: %08h", label, position, value));
      end else if (low - stream_t0 >= 0 && high - stream_t0 < stream_len) begin
        first = status_model[low - stream_t0][position];
        steady = 1'b1;
        for (int j = low - stream_t0; j <= high - stream_t0; j++)
          if (status_model[j][position] != first || status_unsure[j][position])
            steady = 1'b0;
        if (steady) begin
          status_judged[position]++;
          status_judged_high[position] += int'(first);
          if (value[position] !== first)
            fail($sformatf("%s: STATUS bit %0d expected %0b between stream index %0d and %0d, seen %08h", label,
                           position, first, low - stream_t0, high - stream_t0, value));
        end
      end
    end
  endfunction

  function automatic int next_sync_cycle();
    for (int index = cycle - stream_t0 + 1; index < stream_len; index++)
      if (index >= 0 && exp_mem[index + 1][78] && stream_t0 + index != count_read_sync)
        return stream_t0 + index;
    return -1;
  endfunction

  // the core takes the read value two to four core cycles after the bus side raises the request, and the bus side
  // completes the read more than 20 core cycles later. the request is raised as late as pclk allows while still
  // COUNT_MARGIN cycles ahead of the edge that counts the pulse, so the old count is expected.
  task automatic timed_count_read(int sync_cycle);
    logic [31:0] data;
    bit error;
    int outcome;
    int expected;
    real limit_ns;
    real request_ns;
    count_read_sync = sync_cycle;
    expected = sync_total;
    forever begin
      @(negedge pclk);
      request_ns = $realtime + REQUEST_DELAY_NS;
      limit_ns = core_negedge_ns + (sync_cycle - cycle - COUNT_MARGIN) * period_ns;
      if (request_ns > limit_ns) begin
        $display("INFO SYNC_COUNT read before the sync_found of cycle %0d skipped, too late", sync_cycle);
        return;
      end
      if (request_ns - apb_end_ns >= BRIDGE_IDLE_NS && request_ns + 10.0 > limit_ns)
        break;
    end
    apb_access(1'b0, ADDR_SYNC_COUNT, '0, data, error, outcome);
    if (outcome != APB_DONE)
      return;
    count_reads++;
    if ((limit_ns - request_ns) / period_ns < count_lead_low)
      count_lead_low = (limit_ns - request_ns) / period_ns;
    if ((limit_ns - request_ns) / period_ns > count_lead_high)
      count_lead_high = (limit_ns - request_ns) / period_ns;
    if (sync_total == expected)
      fail($sformatf("SYNC_COUNT read timed against the sync_found of cycle %0d ended before it", sync_cycle));
    if (error)
      fail("SYNC_COUNT read ended with PSLVERR");
    else if (data !== 32'(expected & 32'hFFFF))
      fail($sformatf("SYNC_COUNT read whose request reached the core before the sync_found of cycle %0d: expected %0d, seen %0d",
                     sync_cycle, expected, data));
  endtask

  // a read that a sync_found meets may return either winner, so it is not judged
  task automatic peak_read();
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    int outcome;
    expected = peak_expected;
    peak_due = 1'b0;
    apb_access(1'b0, ADDR_PEAK, '0, data, error, outcome);
    if (outcome != APB_DONE || reset_fall_cycle >= apb_start_cycle)
      return;
    if (error)
      fail($sformatf("%s: PEAK read ended with PSLVERR", stream_name));
    else if (peak_expected !== expected || peak_due)
      $display("INFO PEAK read at cycle %0d not judged, a sync_found fell within it", apb_start_cycle);
    else begin
      peak_reads++;
      if (data !== expected)
        fail($sformatf("%s: PEAK expected %s, seen %s", stream_name, peak_text(expected), peak_text(data)));
    end
  endtask

  function automatic bit sync_near(int cycles);
    for (int index = cycle - stream_t0; index < stream_len && index <= cycle - stream_t0 + cycles; index++)
      if (index >= 0 && exp_mem[index + 1][78])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic poll_status(int until_cycle);
    logic [31:0] value;
    bit error;
    int outcome;
    int sync_cycle;
    while (cycle < until_cycle) begin
      if (peak_due && !sync_near(PEAK_LOOKAHEAD)) begin
        peak_read();
        continue;
      end
      if (count_reads_on) begin
        sync_cycle = next_sync_cycle();
        if (sync_cycle >= 0 && sync_cycle - cycle < COUNT_LOOKAHEAD) begin
          timed_count_read(sync_cycle);
          continue;
        end
      end
      apb_access(1'b0, ADDR_STATUS, '0, value, error, outcome);
      if (outcome != APB_DONE)
        return;
      if (error)
        fail("STATUS read ended with PSLVERR");
      else
        judge_status(value, apb_start_cycle, apb_done_cycle, 1'b1, stream_name);
      repeat ($urandom_range(3, 0)) @(negedge pclk);
    end
  endtask

  task automatic expect_idle_status(string label);
    logic [31:0] value;
    bit error;
    int outcome;
    apb_access(1'b0, ADDR_STATUS, '0, value, error, outcome);
    if (outcome != APB_DONE)
      return;
    if (error)
      fail($sformatf("%s: STATUS read ended with PSLVERR", label));
    else
      judge_status(value, apb_start_cycle, apb_done_cycle, 1'b0, label);
  endtask

  // vectors
  function automatic bit vector_file_ok(string path);
    int file;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("vector file %s cannot be opened", path));
      return 1'b0;
    end
    line = "";
    void'($fgets(line, file));
    $fclose(file);
    if (line.substr(0, 39) != "// generated by tests/cases/gen_cases.py") begin
      fail($sformatf("vector file %s lacks the generator header line", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case(string name, output bit ok);
    string base;
    base = {CASE_DIR, name};
    ok = vector_file_ok({base, "_reg.hex"}) && vector_file_ok({base, "_in.hex"})
         && vector_file_ok({base, "_exp.hex"}) && vector_file_ok({base, "_mark.hex"})
         && vector_file_ok({base, "_peak.hex"});
    if (!ok)
      return;
    $readmemh({base, "_reg.hex"}, reg_mem);
    $readmemh({base, "_in.hex"}, in_mem);
    $readmemh({base, "_exp.hex"}, exp_mem);
    $readmemh({base, "_mark.hex"}, mark_mem);
    $readmemh({base, "_peak.hex"}, peak_mem);
    write_count = int'(reg_mem[0]);
    stream_len = int'(in_mem[0]);
    mark_count = int'(mark_mem[0]);
    peak_count = int'(peak_mem[0]);
    peak_next = 1;
    stream_name = name;
    if (stream_len < 1 || stream_len > MAX_WORDS || write_count > MAX_WRITES || mark_count > MAX_MARKS
        || peak_count > MAX_MARKS) begin
      fail($sformatf("case %s: sizes out of range (words %0d, writes %0d, marks %0d, winners %0d)", name,
                     stream_len, write_count, mark_count, peak_count));
      ok = 1'b0;
    end else if (int'(exp_mem[0]) != stream_len) begin
      fail($sformatf("case %s: %0d input words but %0d expected entries", name, stream_len, int'(exp_mem[0])));
      ok = 1'b0;
    end
  endtask

  task automatic prepare_case(string name, output bit ok);
    logic [31:0] unused;
    bit error;
    int outcome;
    load_case(name, ok);
    if (!ok)
      return;
    expect_idle_status({name, " before its register writes"});
    for (int i = 1; i <= write_count; i++) begin
      apb_access(1'b1, reg_mem[i][43:32], reg_mem[i][31:0], unused, error, outcome);
      if (outcome == APB_DONE && error)
        fail($sformatf("case %s: register write %0d (%08h to %03h) ended with PSLVERR", name, i,
                       reg_mem[i][31:0], reg_mem[i][43:32]));
    end
    if (dly_state == DLY_WAIT)
      wait_delay_running();
    build_status_model();
  endtask

  function automatic void make_synthetic_read(int lead, int length, int tail, int valid_percent);
    if ($signed(shadow_thresh[16:0]) <= SCORE_LIMIT)
      fail("a synthetic read needs THRESH above every score");
    stream_name = "synthetic read";
    stream_len = lead + length + tail;
    write_count = 0;
    mark_count = 0;
    peak_count = 0;
    peak_next = 1;
    for (int i = 0; i < stream_len; i++) begin
      in_mem[i + 1] = random_word(i >= lead && i < lead + length, valid_percent);
      exp_mem[i + 1] = '0;
    end
  endfunction

  // playback
  task automatic wait_until_cycle(int target);
    while (cycle < target)
      @(posedge core_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(negedge pclk);
  endtask

  function automatic void stream_begin(int t0);
    found_count = 0;
    stream_dly_cycles = 0;
    stream_t0 = t0;
    stream_on = 1'b1;
    if (watchdog_cycle < t0 + stream_len + 40000)
      watchdog_cycle = t0 + stream_len + 40000;
  endfunction

  task automatic run_stream(int stop_index, bit poll);
    int stop;
    stop = (stop_index >= 0 && stop_index < stream_len) ? stop_index : stream_len;
    @(posedge core_clk);
    stream_begin(cycle + 2);
    fork
      if (poll)
        poll_status(stream_t0 + stop - 150);
      wait_until_cycle(stream_t0 + stop);
    join
    if (stop == stream_len) begin
      @(posedge core_clk);
      stream_on = 1'b0;
    end
  endtask

  task automatic report_marks();
    int mark;
    int expected;
    int seen;
    int latency;
    for (int m = 1; m <= mark_count; m++) begin
      mark = int'(mark_mem[m]);
      expected = -1;
      for (int j = mark; j < stream_len && j <= mark + MARK_SEARCH; j++)
        if (exp_mem[j + 1][78]) begin
          expected = j;
          break;
        end
      if (expected < 0) begin
        $display("MARK %s %0d at index %0d: no sync_found expected", stream_name, m - 1, mark);
        continue;
      end
      seen = -1;
      for (int f = 0; f < found_count; f++)
        if (found_index[f] >= mark && found_index[f] <= mark + MARK_SEARCH) begin
          seen = found_index[f];
          break;
        end
      if (seen < 0) begin
        fail($sformatf("%s mark %0d at index %0d: no sync_found seen", stream_name, m - 1, mark));
        continue;
      end
      latency = seen - mark;
      $display("MARK %s %0d at index %0d: sync latency %0d cycles", stream_name, m - 1, mark, latency);
      if (latency > SYNC_LIMIT)
        fail($sformatf("%s mark %0d: sync latency %0d above %0d", stream_name, m - 1, latency, SYNC_LIMIT));
      if (latency > worst_latency)
        worst_latency = latency;
    end
  endtask

  task automatic play_case(string name);
    bit ok;
    prepare_case(name, ok);
    if (!ok)
      return;
    run_stream(-1, 1'b1);
    report_marks();
    check_counters({name, " after the stream"});
  endtask

  // delay buffer
  task automatic wait_delay_running();
    while (dly_state == DLY_WAIT)
      @(posedge core_clk);
  endtask

  task automatic start_buffer(int delay);
    expect_write(ADDR_DELAY, delay, 1'b0, "DELAY write");
    wait_delay_running();
    if (dly_state != DLY_RUN)
      fail($sformatf("delay buffer not running after the write of DELAY %0d", delay));
  endtask

  // resets
  function automatic void core_reset_assert();
    core_rst_n = 1'b0;
    reset_fall_cycle = cycle;
    stream_on = 1'b0;
    seed_previous = '0;
    sync_total = 0;
    winner_known = 1'b0;
    peak_known = 1'b0;
    peak_due = 1'b0;
    dly_state = DLY_STOPPED;
    dly_delay = 32;
    dly_write_open = 1'b0;
    shadow_reset();
  endfunction

  // release the core reset lead_ns before a pclk falling edge, so that an access started next is set up at once
  task automatic core_reset_release(real lead_ns);
    @(negedge pclk);
    #(10.0 - lead_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_release(real lead_ns);
    @(negedge pclk);
    #(10.0 - lead_ns);
    presetn = 1'b1;
  endtask

  task automatic startup();
    shadow_reset();
    core_rst_n = 1'b0;
    presetn = 1'b0;
    reset_fall_cycle = 0;
    wait_pclk(APB_RESET_SETTLE);
    apb_checks_on = 1'b1;
    wait_pclk(4);
    #1.3 presetn = 1'b1;
    @(negedge core_clk);
    #0.2 core_rst_n = 1'b1;
    wait_pclk(BRIDGE_SETTLE);
    expect_read(ADDR_ID, ID_VALUE, "first access after reset");
  endtask

  // a short core reset ends just before the pclk rising edge that takes the setup phase of a write
  task automatic short_reset_write(int reset_cycles, real lead_ns, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    int outcome;
    fork
      apb_access(1'b1, ADDR_THRESH, value, unused, error, outcome);
      begin
        @(negedge pclk);
        #(5.0 - lead_ns - reset_cycles * period_ns);
        core_reset_assert();
        #(reset_cycles * period_ns);
        core_rst_n = 1'b1;
      end
    join
    $display("INFO short core reset of %0d cycles, %0.2f ns before the edge: write PSLVERR %0b", reset_cycles,
             lead_ns, error);
    wait_pclk(BRIDGE_SETTLE);
    expect_read(ADDR_THRESH, error ? THRESH_RESET : value, "register after a write just after a short core reset");
  endtask

  // tests
  task automatic run_workload();
    bit ok;
    start_buffer(777);
    prepare_case("workload", ok);
    if (!ok)
      return;
    worst_latency = -1;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    run_stream(-1, 1'b1);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    report_marks();
    check_counters("workload after the stream");
    if (worst_latency < 0)
      fail("no mark of the workload was found");
    $display("FIGURE samples_per_cycle %0.3f", 8.0 * stream_dly_cycles / stream_len);
    $display("FIGURE sync_latency_cycles %0d", worst_latency);
  endtask

  task automatic run_cases(int delay, string names [$]);
    count_reads_on = 1'b1;
    start_buffer(delay);
    foreach (names[i])
      play_case(names[i]);
  endtask

  task automatic run_delay();
    int delays [3];
    delays = '{32, 333, 1000};
    idle_valid_percent = 50;
    foreach (delays[i]) begin
      start_buffer(delays[i]);
      expect_read(ADDR_DELAY, delays[i], "DELAY read back");
      expect_write(ADDR_DELAY, 31, 1'b1, "DELAY below range while running");
      expect_write(ADDR_DELAY, 1001, 1'b1, "DELAY above range while running");
      wait_cycles(delays[i] + 1200);
      idle_valid_percent = 100 - idle_valid_percent / 2;
    end

    // rewrites while the buffer runs
    start_buffer(333);
    wait_cycles(700);
    start_buffer(32);
    wait_cycles(300);
    start_buffer(1000);
    wait_cycles(1100);
    idle_valid_percent = 80;
    expect_read(ADDR_DELAY, 1000, "DELAY read back");
    expect_idle_status("STATUS with the buffer running");
  endtask

  task automatic run_core_reset();
    bit ok;
    int stop;
    logic [31:0] data;
    bit error;
    int outcome;
    bit judged;

    // reset during the seed computation, with an access in flight
    start_buffer(300);
    prepare_case("short", ok);
    if (!ok)
      return;
    stop = -1;
    for (int i = 0; i < stream_len; i++)
      if (exp_mem[i + 1][78]) begin
        stop = i + 5;
        break;
      end
    if (stop < 0)
      fail("case short has no sync_found to reset during");
    run_stream(stop, 1'b1);
    judged = 1'b0;
    fork
      apb_access(1'b0, ADDR_CONFIG, '0, data, error, outcome);
      begin
        wait_pclk(2);
        #1.3;
        judged = apb_in_flight;
        $display("INFO core reset at stream index %0d, with in_rgate %0b and the seeds due at index %0d",
                 cycle - stream_t0, in_rgate, stop + 115);
        core_reset_assert();
      end
    join
    if (!judged)
      $display("INFO the access ended before the core reset started");
    else if (outcome == APB_DONE && (!error || data !== '0))
      fail($sformatf("access in flight at a core reset: PSLVERR %0b data %08h, expected PSLVERR and 0", error, data));
    else
      $display("INFO the access in flight at the core reset ended with PSLVERR");

    // accesses during the reset
    wait_cycles(RESET_SETTLE);
    expect_write(ADDR_THRESH, 32'h00000123, 1'b1, "write during a core reset");
    expect_write(ADDR_DELAY, 100, 1'b1, "DELAY write during a core reset");
    expect_error_read(ADDR_ID, "read during a core reset");
    expect_error_read(ADDR_CONFIG, "read during a core reset");
    wait_cycles(200);

    // an access and a sample word in the first cycle after the reset
    make_synthetic_read(0, 1200, 150, 90);
    build_status_model();
    core_reset_release(0.6);
    stream_begin(cycle + 1);
    apb_access(1'b1, ADDR_DELAY, 200, data, error, outcome);
    $display("INFO write in the first pclk cycle after a core reset: PSLVERR %0b", error);
    wait_pclk(BRIDGE_SETTLE);
    check_registers("registers after a core reset");
    poll_status(stream_t0 + stream_len - 150);
    wait_until_cycle(stream_t0 + stream_len);
    stream_on = 1'b0;
    wait_delay_running();

    // short reset in the middle of a read, with idle words after it
    make_synthetic_read(0, 400, 0, 90);
    fork
      run_stream(-1, 1'b0);
      begin
        wait (stream_on);
        wait_until_cycle(stream_t0 + 200);
        @(negedge core_clk);
        #0.3 core_reset_assert();
        #(SHORT_RESET_CYCLES * period_ns);
        core_rst_n = 1'b1;
      end
    join
    wait_pclk(BRIDGE_SETTLE);
    check_registers("registers after a short core reset in a read");
    expect_idle_status("STATUS after a short core reset in a read");

    // short resets just before a pclk edge
    short_reset_write(2, 0.15, 32'h00007101);
    short_reset_write(3, 0.35, 32'h00007102);
    short_reset_write(4, 0.20, 32'h00007103);
    short_reset_write(2, 0.80, 32'h00007104);

    // reset with every clock gate closed
    start_buffer(250);
    play_case("short");
    expect_write(ADDR_PRE_START, 32'h00001234, 1'b0, "PRE_START before a gated reset");
    expect_write(ADDR_TEMPLATE, 32'hA5A5A5A5, 1'b0, "TEMPLATE_0 before a gated reset");
    expect_write(ADDR_CONFIG, 32'h00000071, 1'b0, "CONFIG before a gated reset");
    idle_random = 1'b0;
    wait_cycles(1000);
    @(negedge core_clk);
    #0.3 core_reset_assert();
    wait_cycles(30);
    core_reset_release(3.1);
    idle_random = 1'b1;
    wait_pclk(BRIDGE_SETTLE);
    check_registers("registers after a reset with the clock gates closed");
    expect_idle_status("STATUS after a reset with the clock gates closed");
    start_buffer(180);
    play_case("short");
  endtask

  task automatic run_apb_reset();
    bit ok;
    logic [31:0] data;
    bit error;
    int outcome;
    bit judged;
    int new_delay;
    start_buffer(420);
    prepare_case("marks_a", ok);
    if (!ok)
      return;
    if (stream_len < 3000)
      fail($sformatf("case marks_a has %0d words, too few to reset the bus side during it", stream_len));
    fork
      run_stream(-1, 1'b0);
      begin
        wait (stream_on);

        // reset in the middle of a read
        wait_until_cycle(stream_t0 + stream_len / 4);
        judged = 1'b0;
        fork
          apb_access(1'b0, ADDR_SYNC_COUNT, '0, data, error, outcome);
          begin
            wait_pclk(2);
            #2.1;
            judged = apb_in_flight;
            presetn = 1'b0;
          end
        join
        if (!judged)
          $display("INFO the access ended before the APB reset started");
        else if (outcome != APB_ABORTED)
          fail("access in flight at an APB reset was not dropped");
        wait_pclk(APB_RESET_SETTLE + 2);
        apb_reset_release(0.7);
        apb_access(1'b0, ADDR_CONFIG, '0, data, error, outcome);
        if (outcome == APB_DONE && (error || data !== shadow_config || apb_waits < 1))
          fail($sformatf("read in the first pclk cycle after an APB reset: PSLVERR %0b data %08h (expected %08h), %0d wait states",
                         error, data, shadow_config, apb_waits));
        $display("INFO read in the first pclk cycle after an APB reset: %0d wait states", apb_waits);

        // reset in the middle of a DELAY write
        wait_until_cycle(stream_t0 + stream_len / 2);
        new_delay = 421;
        fork
          apb_access(1'b1, ADDR_DELAY, new_delay, data, error, outcome);
          begin
            wait_pclk(2);
            #2.1;
            presetn = 1'b0;
          end
        join
        wait_pclk(APB_RESET_SETTLE + 2);
        apb_reset_release(0.4);
        if (dly_write_seen)
          shadow_delay = new_delay;
        if (dly_write_seen)
          $display("INFO the DELAY write cut off by an APB reset had been done");
        else
          $display("INFO the DELAY write cut off by an APB reset had not been done");
        expect_read(ADDR_DELAY, shadow_delay, "DELAY after an APB reset during its write");

        // reset with no access
        wait_until_cycle(stream_t0 + 3 * stream_len / 4);
        @(negedge pclk);
        #1.7 presetn = 1'b0;
        wait_pclk(APB_RESET_SETTLE + 1);
        apb_reset_release(2.2);
        expect_read(ADDR_THRESH, shadow_thresh, "read in the first pclk cycle after an APB reset");
      end
    join
    report_marks();
    check_registers("registers after APB resets");
  endtask

  task automatic run_regs();
    logic [31:0] values [$];
    logic [11:0] address;
    logic [31:0] previous;
    logic [31:0] data;
    bit error;
    int outcome;

    // reset values
    expect_read(ADDR_ID, ID_VALUE, "ID reset value");
    expect_read(ADDR_STATUS, '0, "STATUS reset value");
    check_registers("reset values");

    // writable fields
    values = '{32'h00000040, 32'h00000041, 32'h00000052, 32'h00000063, 32'h00000070, 32'h00000082, 32'hFFFFFF5F};
    foreach (values[i]) begin
      expect_write(ADDR_CONFIG, values[i], 1'b0, "CONFIG write");
      expect_read(ADDR_CONFIG, values[i] & CONFIG_MASK, "CONFIG read back");
    end
    values = '{32'h00000000, 32'h00000033, 32'h00000012, 32'h00000001, 32'h00000090, 32'h000000F3};
    foreach (values[i]) begin
      expect_write(ADDR_CONFIG, values[i], 1'b1, "CONFIG with WINDOW_K out of range");
      expect_read(ADDR_CONFIG, shadow_config, "CONFIG after a refused write");
    end
    values = '{32'hFFFFFFFF, 32'hA5A51234, 32'h00008001, 32'h00000000};
    foreach (values[i]) begin
      expect_write(ADDR_PRE_START, values[i], 1'b0, "PRE_START write");
      expect_read(ADDR_PRE_START, values[i] & PRE_START_MASK, "PRE_START read back");
    end
    values = '{32'hFFFFFFFF, 32'h00010000, 32'hFFFE5A5A, THRESH_RESET};
    foreach (values[i]) begin
      expect_write(ADDR_THRESH, values[i], 1'b0, "THRESH write");
      expect_read(ADDR_THRESH, values[i] & THRESH_MASK, "THRESH read back");
    end
    for (int index = 0; index < TEMPLATE_REGS; index++) begin
      address = ADDR_TEMPLATE + 12'(4 * index);
      values = '{32'hFFFFFFFF, 32'h5A5AA5A5, 32'h0F0F0F0F, 32'h00000000};
      foreach (values[i]) begin
        expect_write(address, values[i], 1'b0, "TEMPLATE write");
        expect_read(address, values[i] & template_mask(index), "TEMPLATE read back");
      end
    end
    values = '{32'd32, 32'd1000, 32'd333};
    foreach (values[i]) begin
      start_buffer(values[i]);
      expect_read(ADDR_DELAY, values[i], "DELAY read back");
    end
    values = '{32'd31, 32'd0, 32'd1001, 32'd1023};
    foreach (values[i]) begin
      expect_write(ADDR_DELAY, values[i], 1'b1, "DELAY out of range");
      expect_read(ADDR_DELAY, 32'd333, "DELAY after a refused write");
    end

    // read-only registers
    values = '{32'(ADDR_ID), 32'(ADDR_STATUS), 32'(ADDR_SYNC_COUNT), 32'(ADDR_PEAK)};
    foreach (values[i])
      expect_write(values[i][11:0], 32'hFFFFFFFF, 1'b1, "write to a read-only register");
    check_registers("registers after writes to read-only registers");

    // unmapped addresses
    values = '{32'(ADDR_TEMPLATE + 12'(4 * TEMPLATE_REGS)), 32'h030, 32'h03C, 32'h040, 32'h100, 32'h204,
               32'h400, 32'h804, 32'hFFC, 32'h006};
    foreach (values[i]) begin
      expect_error_read(values[i][11:0], "read of an unmapped address");
      expect_write(values[i][11:0], 32'hFFFFFFFF, 1'b1, "write to an unmapped address");
    end
    check_registers("registers after writes to unmapped addresses");

    // idle-only registers while the engine is busy
    expect_write(ADDR_CONFIG, 32'h00000070, 1'b0, "CONFIG before a read");
    expect_write(ADDR_PRE_START, 32'd100, 1'b0, "PRE_START before a read");
    make_synthetic_read(20, 2000, 150, 90);
    build_status_model();
    fork
      run_stream(-1, 1'b0);
      begin
        wait (stream_on);
        poll_status(stream_t0 + 420);
        expect_write(ADDR_CONFIG, 32'h00000051, 1'b1, "CONFIG while busy");
        expect_write(ADDR_PRE_START, 32'd3, 1'b1, "PRE_START while busy");
        expect_write(ADDR_THRESH, 32'h00000100, 1'b1, "THRESH while busy");
        for (int index = 0; index < TEMPLATE_REGS; index++)
          expect_write(ADDR_TEMPLATE + 12'(4 * index), 32'h12345678, 1'b1, "TEMPLATE while busy");
        expect_write(ADDR_DELAY, 32'd500, 1'b0, "DELAY while busy");
        if (apb_done_cycle - stream_t0 > 20 + 2000)
          fail("the writes while busy outlasted the read");
        expect_read(ADDR_CONFIG, shadow_config, "CONFIG after refused writes");
        expect_read(ADDR_PRE_START, shadow_pre_start, "PRE_START after refused writes");
        expect_read(ADDR_THRESH, shadow_thresh, "THRESH after refused writes");
        for (int index = 0; index < TEMPLATE_REGS; index++)
          expect_read(ADDR_TEMPLATE + 12'(4 * index), shadow_template[index], "TEMPLATE after refused writes");
        poll_status(stream_t0 + stream_len - 150);
      end
    join
    wait_delay_running();
    expect_idle_status("STATUS after the read");
    expect_write(ADDR_PRE_START, 32'd0, 1'b0, "PRE_START after the read");

    // idle-only write meeting the first slot of a read
    for (int trial = 0; trial < 8; trial++) begin
      previous = shadow_thresh;
      make_synthetic_read(4 + 5 * trial, 64, 80, 90);
      fork
        apb_access(1'b1, ADDR_THRESH, 32'h0000F100 + trial, data, error, outcome);
        run_stream(-1, 1'b0);
      join
      $display("INFO THRESH write against a read starting %0d cycles later: PSLVERR %0b", 4 + 5 * trial, error);
      expect_read(ADDR_THRESH, error ? previous : 32'h0000F100 + trial, "THRESH write meeting the first slot");
    end

    // accesses during a core reset and before it is acknowledged
    expect_write(ADDR_THRESH, 32'h00000777, 1'b0, "THRESH before a core reset");
    @(negedge core_clk);
    #0.4 core_reset_assert();
    wait_cycles(RESET_SETTLE);
    expect_write(ADDR_THRESH, 32'h00000123, 1'b1, "write during a core reset");
    expect_error_read(ADDR_ID, "read during a core reset");
    core_reset_release(0.5);
    apb_access(1'b1, ADDR_THRESH, 32'h00000456, data, error, outcome);
    $display("INFO write in the first pclk cycle after a core reset: PSLVERR %0b", error);
    wait_pclk(BRIDGE_SETTLE);
    check_registers("registers after a core reset");
    fork
      apb_access(1'b0, ADDR_ID, '0, data, error, outcome);
      begin
        @(negedge pclk);
        #(4.6 - 3 * period_ns);
        core_reset_assert();
        #(3 * period_ns);
        core_rst_n = 1'b1;
      end
    join
    $display("INFO read just after a short core reset: PSLVERR %0b", error);
    if (outcome == APB_DONE && (error ? data !== '0 : data !== ID_VALUE))
      fail($sformatf("read just after a short core reset: PSLVERR %0b with data %08h", error, data));
    wait_pclk(BRIDGE_SETTLE);
    short_reset_write(2, 0.30, 32'h00007201);
    short_reset_write(3, 0.60, 32'h00007202);
    check_registers("registers after short core resets");
  endtask

  task automatic run_test();
    startup();
    case (test_name)
      "workload": run_workload();
      "marks_a": run_cases(200, '{"marks_a"});
      "marks_b": run_cases(997, '{"marks_b", "errors"});
      "gaps": run_cases(64, '{"gaps"});
      "rgate": run_cases(150, '{"rgate"});
      "two_sectors": run_cases(512, '{"two_sectors"});
      "combine": run_cases(1000, '{"combine_1", "combine_2", "combine_3", "k4", "k8"});
      "delay": run_delay();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "regs": run_regs();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(40);
    $display("INFO %s: %0d core cycles, %0d stream cycles and %0d delayed words compared, %0d APB accesses",
             test_name, cycle, checked_stream_cycles, checked_dly_words, checked_accesses);
    if (count_reads > 0)
      $display("INFO %0d SYNC_COUNT reads timed against sync_found, requests %0.1f to %0.1f cycles ahead of the margin",
               count_reads, count_lead_low, count_lead_high);
    if (peak_reads > 0)
      $display("INFO %0d PEAK reads judged against the model's winners during the streams", peak_reads);
    if (dly_offset_high >= dly_offset_low)
      $display("INFO dly_valid rose between DELAY plus %0d and DELAY plus %0d cycles after it fell", dly_offset_low, dly_offset_high);
    $display("INFO STATUS bits judged (of them high): window %0d (%0d) search %0d (%0d) seed_busy %0d (%0d) dly_valid %0d (%0d) busy %0d (%0d)",
             status_judged[STATUS_WINDOW], status_judged_high[STATUS_WINDOW],
             status_judged[STATUS_SEARCH], status_judged_high[STATUS_SEARCH],
             status_judged[STATUS_SEED_BUSY], status_judged_high[STATUS_SEED_BUSY],
             status_judged[STATUS_DLY_VALID], status_judged_high[STATUS_DLY_VALID],
             status_judged[STATUS_BUSY], status_judged_high[STATUS_BUSY]);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
    $finish;
  endtask

  initial begin
    for (int i = 0; i < 5; i++) begin
      status_judged[i] = 0;
      status_judged_high[i] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns))
      pclk_phase_ns = pclk_phase(test_name);
    $display("INFO test %s, core_clk %0.3f ns, pclk phase %0.3f ns", test_name, period_ns, pclk_phase_ns);
    fork
      run_core_clock();
      run_apb_clock();
      run_test();
    join_none
  end

endmodule
