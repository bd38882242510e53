`timescale 1ns/1ps

module trk_tb;

  // script opcodes, written by tests/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CORR = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_APB_WRITE = 8'h03;
  localparam logic [7:0] OP_APB_READ = 8'h04;
  localparam logic [7:0] OP_AXI_READ = 8'h05;
  localparam logic [7:0] OP_AXI_WAIT = 8'h06;
  localparam logic [7:0] OP_RREADY_GO = 8'h07;
  localparam logic [7:0] OP_STROBE = 8'h08;
  localparam logic [7:0] OP_MODE = 8'h09;
  localparam logic [7:0] OP_DELAY = 8'h0A;
  localparam logic [7:0] OP_BURST = 8'h0B;
  localparam logic [7:0] OP_RESET = 8'h0C;
  localparam logic [7:0] OP_APB_JOIN = 8'h0D;
  localparam logic [7:0] OP_SWEEP = 8'h0E;
  localparam logic [7:0] OP_COMMIT_SWEEP = 8'h0F;
  localparam logic [7:0] OP_COMMIT_TRIAL = 8'h10;

  // expectation modes of a correlation
  localparam logic [2:0] EXPECT_DROP = 3'd0;
  localparam logic [2:0] EXPECT_EXACT = 3'd1;
  localparam logic [2:0] EXPECT_EITHER = 3'd2;
  localparam logic [2:0] EXPECT_VARIANT = 3'd3;

  // apb responses
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_ERROR = 2'd1;
  localparam logic [1:0] RESP_EITHER = 2'd2;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CHAN_ADDR = 12'h020;
  localparam logic [11:0] REG_CHAN_WDATA_LO = 12'h024;
  localparam logic [11:0] REG_CHAN_WDATA_HI = 12'h028;
  localparam logic [11:0] REG_CHAN_CMD = 12'h02C;
  localparam logic [11:0] REG_CHAN_RDATA_LO = 12'h030;
  localparam logic [11:0] REG_CHAN_RDATA_HI = 12'h034;
  localparam logic [11:0] REG_PROF_COMMIT = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h54524B01;

  // minimum presetn length of the specification, two pclk periods
  localparam int RESET_PCLK_CYCLES = 2;

  localparam int SCRIPT_WORDS = 1 << 18;
  localparam int TABLE_END = 32'h2000;
  localparam int WAIT_LIMIT = 200000;
  localparam int APB_LIMIT = 4000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int ERROR_LIMIT = 20;

  // bounds of the workload figures
  localparam int BURST_BOUND = 4300;
  localparam int LATENCY_BOUND = 96;
  localparam int INTERVAL_BOUND = 32;
  localparam int ROUTER_CYCLES = 2;
  localparam int QUIET_CYCLES = 64;
  localparam int STROBE_HOLD_CYCLES = 6;

  // commit sweep placement
  localparam int SWEEP_CANDIDATES = 10;
  localparam int SWEEP_SEARCH_LIMIT = 40;
  localparam int SWEEP_EDGE_GUARD_PS = 50;

  typedef struct packed {
    logic [63:0] word;
    logic [2:0]  mode;
    logic [2:0]  group;
    logic [63:0] first;
    logic [63:0] second;
    logic [31:0] not_before;
  } corr_item_t;

  typedef struct packed {
    corr_item_t  item;
    logic [31:0] accepted;
    logic        measured;
    logic [31:0] stall_mark;
  } pending_t;

  typedef struct packed {
    logic        okay;
    logic [1:0]  mode;
    logic [63:0] first;
    logic [63:0] second;
    logic [8:0]  channel;
    logic        last;
    logic [3:0]  id;
    logic [15:0] address;
  } beat_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [15:0] address;
    logic [7:0]  length;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [1:0]  rready_policy;
  } burst_t;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  expect_resp;
    logic        check_data;
    logic [31:0] mask;
    logic [31:0] expect_data;
    logic [31:0] start_pclk;
  } apb_request_t;

  logic  clocks_on = 1'b0;
  logic  agents_on = 1'b0;

  // options
  real   period_ns;
  real   pclk_period_ns;
  real   pclk_offset_ns;
  string test_name;
  int    seed;
  int    reset_clk_cycles;
  logic  trace;

  // design ports
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        corr_valid;
  logic        corr_ready;
  logic [63:0] corr_data;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [63:0] cmd_data;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_arid;
  logic [15:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        meas_strobe;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  trk_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .corr_valid  (corr_valid),
    .corr_ready  (corr_ready),
    .corr_data   (corr_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .meas_strobe (meas_strobe),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // script
  logic [63:0] script [SCRIPT_WORDS];
  int          script_pc;

  // bookkeeping
  int          cycle;
  int          pclk_cycle;
  int          errors;
  int          commands_seen;
  int          commands_flushed;
  int          beats_seen;
  int          apb_accesses;
  longint      clk_rise_ps;
  longint      clk_period_ps;
  longint      pclk_rise_ps;
  longint      pclk_period_ps;
  logic [31:0] random_state;
  logic [31:0] cmd_random_state;
  logic [31:0] corr_random_state;
  logic [31:0] axi_random_state;

  // correlation agent
  corr_item_t  corr_queue[$];
  corr_item_t  corr_current;
  logic        corr_taken;
  int          corr_gap_policy;
  int          corr_gap_cycles;
  int          corr_last_accept;
  pending_t    expected_commands[4][$];
  int          outstanding;

  // command agent
  int          cmd_policy;
  int          cmd_hold_cycles;
  int          cmd_hold_left;
  int          cmd_stall_count;
  logic        cmd_held;
  logic [63:0] cmd_held_data;
  int          last_command[4];
  logic        channel_variant[512];
  logic        group_new[4][8];

  // figures
  logic        measure_latency;
  int          latency_max;
  int          latency_samples;
  logic        burst_measuring;
  int          burst_first_accept;
  int          burst_stall_mark;
  int          burst_times[4][$];
  int          burst_max;
  int          burst_count;
  int          burst_window_start;
  int          burst_window_end;
  int          interval_max;
  int          partition_major_max;
  int          partition_major_count;

  // axi agent
  burst_t      ar_queue[$];
  burst_t      ar_current;
  logic        ar_taken;
  burst_t      bursts_open[$];
  beat_t       expected_beats[$];
  int          ar_requested;
  int          ar_accepted;
  logic        rready_hold;
  logic        r_held;
  logic        r_follow;
  logic [8:0]  pair_channel;
  logic        pair_second;
  logic [70:0] r_held_beat;

  // strobe agent
  int          strobe_requests;
  int          strobe_phase;
  int          strobe_hold;
  int          strobe_after_reset;
  int          strobe_rise_cycle;

  // clk reset agent
  int          rst_clk_request;
  int          rst_clk_left;
  int          rst_clk_low_cycles;
  int          rst_clk_release_cycle;
  int          ar_accepted_at_release;

  // apb agent
  apb_request_t apb_queue[$];
  apb_request_t apb_current;
  int           apb_state;
  int           apb_wait;
  int           apb_issued;
  int           apb_completed;
  int           apb_started;
  int           apb_start_cycle;
  int           apb_start_pclk;
  longint       apb_start_ps;
  int           apb_done_cycle;
  int           apb_done_pclk;
  logic [31:0]  apb_result_rdata;
  logic         apb_result_error;
  int           apb_reset_request;
  int           apb_reset_left;
  int           apb_reset_low_cycles;

  // commit sweep
  int           commit_profile;
  int           commit_trials;
  int           commit_index;
  int           commit_first;
  int           commit_step;
  int           commit_old_side;
  int           commit_new_side;
  int           commit_old_count;
  int           commit_new_count;
  longint       commit_first_ps;
  longint       commit_last_ps;
  longint       commit_switch_ps;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state = value;
    return value;
  endfunction

  function automatic int random_below(inout logic [31:0] state, input int limit);
    logic [31:0] value;
    value = next_random(state);
    return int'(value % limit);
  endfunction

  // all variables are set here, since gate-level runs start the testbench from random values
  task automatic clear_state();
    script_pc = 0;
    cycle = 0;
    pclk_cycle = 0;
    errors = 0;
    commands_seen = 0;
    commands_flushed = 0;
    beats_seen = 0;
    apb_accesses = 0;
    clk_rise_ps = 0;
    clk_period_ps = 0;
    pclk_rise_ps = 0;
    pclk_period_ps = 0;
    corr_taken = 1'b0;
    corr_gap_policy = 0;
    corr_gap_cycles = 0;
    corr_last_accept = -1000;
    outstanding = 0;
    cmd_policy = 0;
    cmd_hold_cycles = 0;
    cmd_hold_left = 0;
    cmd_stall_count = 0;
    cmd_held = 1'b0;
    cmd_held_data = 64'd0;
    measure_latency = 1'b0;
    latency_max = 0;
    latency_samples = 0;
    burst_measuring = 1'b0;
    burst_first_accept = -1;
    burst_stall_mark = 0;
    burst_max = 0;
    burst_count = 0;
    burst_window_start = 0;
    burst_window_end = 0;
    interval_max = 0;
    partition_major_max = 0;
    partition_major_count = 0;
    ar_taken = 1'b0;
    ar_requested = 0;
    ar_accepted = 0;
    rready_hold = 1'b0;
    r_held = 1'b0;
    r_follow = 1'b0;
    pair_channel = 9'd0;
    pair_second = 1'b0;
    r_held_beat = 71'd0;
    strobe_requests = 0;
    strobe_phase = 0;
    strobe_hold = 0;
    strobe_after_reset = 0;
    strobe_rise_cycle = -1;
    rst_clk_request = 0;
    rst_clk_left = 0;
    rst_clk_low_cycles = 0;
    rst_clk_release_cycle = -1000;
    ar_accepted_at_release = 0;
    apb_state = 0;
    apb_wait = 0;
    apb_issued = 0;
    apb_completed = 0;
    apb_started = 0;
    apb_start_cycle = 0;
    apb_start_pclk = 0;
    apb_start_ps = 0;
    apb_done_cycle = 0;
    apb_done_pclk = 0;
    apb_result_rdata = 32'd0;
    apb_result_error = 1'b0;
    apb_reset_request = 0;
    apb_reset_left = 0;
    apb_reset_low_cycles = 0;
    commit_profile = 0;
    commit_trials = 0;
    commit_index = 0;
    commit_first = 0;
    commit_step = 0;
    commit_old_side = 0;
    commit_new_side = 0;
    commit_old_count = 0;
    commit_new_count = 0;
    commit_first_ps = 0;
    commit_last_ps = 0;
    commit_switch_ps = 0;
    for (int c = 0; c < 512; c++) begin
      channel_variant[c] = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      last_command[p] = -1000;
      for (int g = 0; g < 8; g++) begin
        group_new[p][g] = 1'b0;
      end
    end
  endtask

  task automatic report_error(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    int total_pending;
    total_pending = 0;
    for (int p = 0; p < 4; p++) begin
      total_pending = total_pending + expected_commands[p].size();
    end
    $display("commands %0d, flushed by resets %0d, axi beats %0d, apb accesses %0d, cycles %0d",
             commands_seen, commands_flushed, beats_seen, apb_accesses, cycle);
    if (errors == 0 && total_pending == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d commands missing", errors, total_pending);
    end
    $finish;
  endtask

  // options and script
  task automatic read_options();
    string path;
    period_ns = 8.695;
    pclk_period_ns = 20.0;
    seed = 1;
    test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk period %0.3f ns", period_ns);
    end
    if ($value$plusargs("test=%s", test_name)) begin
      $display("test %s", test_name);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    trace = $test$plusargs("trace");

    // pclk drifts slowly against clk, and its phase follows the seed
    pclk_period_ns = 20.0 + 0.0013 * (seed % 7);
    pclk_offset_ns = 1.1 + 2.3 * (seed % 5);

    // the minimum rst_n length is three pclk periods, counted here in whole clk periods
    reset_clk_cycles = int'($ceil(3.0 * pclk_period_ns / period_ns));
    random_state = 32'h9E3779B9 ^ seed;
    cmd_random_state = 32'h85EBCA6B ^ (seed * 3);
    corr_random_state = 32'hC2B2AE35 ^ (seed * 5);
    axi_random_state = 32'h27D4EB2F ^ (seed * 7);

    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      script[i] = 64'd0;
    end
    path = $sformatf("tests/cases/%s.hex", test_name);
    $readmemh(path, script);
    if (script[0][63:56] == OP_END && script[0][31:0] == 32'd0) begin
      $display("ERROR: no script in %s", path);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [63:0] fetch();
    logic [63:0] word;
    word = script[script_pc];
    script_pc = script_pc + 1;
    return word;
  endfunction

  // clocks
  task automatic run_clk();
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_pclk();
    pclk = 1'b0;
    #(pclk_offset_ns);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  endtask

  // $realtime goes through a real variable, since Verilator drops its fraction inside an expression
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic count_cycles();
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
      clk_period_ps = now_ps() - clk_rise_ps;
      clk_rise_ps = now_ps();
      if (cycle > CYCLE_LIMIT) begin
        report_error("watchdog: cycle limit reached");
        finish_run();
      end
    end
  endtask

  task automatic count_pclk_cycles();
    forever begin
      @(posedge pclk);
      pclk_cycle = pclk_cycle + 1;
      pclk_period_ps = now_ps() - pclk_rise_ps;
      pclk_rise_ps = now_ps();
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // clk-domain agents, stepped at each falling edge in a fixed order
  task automatic run_clk_agents();
    forever begin
      @(negedge clk);
      step_clk_reset();
      step_corr();
      step_cmd();
      step_strobe();
      step_ar();
      step_r();
    end
  endtask

  task automatic flush_clk_traffic();
    for (int p = 0; p < 4; p++) begin
      commands_flushed = commands_flushed + expected_commands[p].size();
      expected_commands[p].delete();
      burst_times[p].delete();
    end
    outstanding = 0;
    corr_queue.delete();
    corr_valid = 1'b0;
    corr_taken = 1'b0;
    ar_queue.delete();
    axi_arvalid = 1'b0;
    ar_taken = 1'b0;
    ar_requested = ar_accepted;
    r_follow = 1'b0;
    bursts_open.delete();
    expected_beats.delete();
    burst_measuring = 1'b0;
  endtask

  task automatic step_clk_reset();
    if (rst_clk_left > 0) begin
      rst_clk_left = rst_clk_left - 1;
      if (rst_clk_left == 0) begin
        rst_n = 1'b1;
        rst_clk_release_cycle = cycle;
        ar_accepted_at_release = ar_accepted;
        if (strobe_after_reset != 0) begin
          strobe_rise_cycle = cycle + strobe_after_reset;
          strobe_after_reset = 0;
        end
      end
    end else if (rst_clk_request > 0) begin
      rst_n = 1'b0;
      rst_clk_left = rst_clk_request;
      rst_clk_request = 0;
      flush_clk_traffic();
    end
    if (rst_n) begin
      rst_clk_low_cycles = 0;
    end else begin
      rst_clk_low_cycles = rst_clk_low_cycles + 1;
    end

    // outputs reset at once and stay low
    if (rst_clk_low_cycles > 1) begin
      if (corr_ready !== 1'b0 || cmd_valid !== 1'b0 || axi_arready !== 1'b0 || axi_rvalid !== 1'b0) begin
        report_error($sformatf("clk-domain handshake output not low in reset (corr_ready %b cmd_valid %b arready %b rvalid %b)",
                               corr_ready, cmd_valid, axi_arready, axi_rvalid));
      end
    end
  endtask

  task automatic step_corr();
    int partition;
    logic idle;
    pending_t entry;
    if (corr_taken) begin
      corr_valid = 1'b0;
      corr_taken = 1'b0;
    end

    if (!corr_valid && corr_queue.size() != 0 && cycle >= int'(corr_queue[0].not_before)) begin
      case (corr_gap_policy)
        1: idle = random_below(corr_random_state, 4) == 0;
        2: idle = (outstanding != 0) || (cycle - corr_last_accept < corr_gap_cycles);
        default: idle = 1'b0;
      endcase
      if (!idle) begin
        corr_current = corr_queue.pop_front();
        corr_valid = 1'b1;
        corr_data = corr_current.word;
      end
    end

    // a correlation offered as rst_n rises is taken by the fourth clk edge
    if (rst_n && cycle == rst_clk_release_cycle + 3 && corr_valid && corr_last_accept <= rst_clk_release_cycle
        && corr_ready !== 1'b1) begin
      report_error("corr_ready still low at the fourth clk edge after rst_n rises");
    end

    if (rst_n && corr_valid && corr_ready === 1'b1) begin
      corr_taken = 1'b1;
      corr_last_accept = cycle + 1;
      partition = int'(corr_current.word[56:55]);
      if (burst_measuring && burst_first_accept < 0) begin
        burst_first_accept = cycle + 1;
      end
      if (corr_current.mode != EXPECT_DROP) begin
        entry.item = corr_current;
        entry.accepted = cycle + 1;
        entry.stall_mark = cmd_stall_count;
        idle = expected_commands[partition].size() == 0;
        entry.measured = measure_latency && idle && (cycle + 1 - last_command[partition] >= QUIET_CYCLES);
        expected_commands[partition].push_back(entry);
        outstanding = outstanding + 1;
      end
    end
  endtask

  task automatic step_cmd();
    case (cmd_policy)
      1: cmd_ready = random_below(cmd_random_state, 8) < 5;
      3: cmd_ready = 1'b0;
      2: begin
        if (cmd_hold_left > 0) begin
          cmd_hold_left = cmd_hold_left - 1;
          cmd_ready = 1'b0;
        end else if (random_below(cmd_random_state, 600) == 0) begin
          cmd_hold_left = cmd_hold_cycles;
          cmd_ready = 1'b0;
        end else begin
          cmd_ready = random_below(cmd_random_state, 8) < 5;
        end
      end
      default: cmd_ready = 1'b1;
    endcase
    if (!cmd_ready) begin
      cmd_stall_count = cmd_stall_count + 1;
    end

    // an offered command stays until it is taken
    if (rst_n && cmd_held && (cmd_valid !== 1'b1 || cmd_data !== cmd_held_data)) begin
      report_error($sformatf("command %h withdrawn or changed to %h before cmd_ready", cmd_held_data, cmd_data));
    end
    cmd_held = rst_n && cmd_valid === 1'b1 && !cmd_ready;
    cmd_held_data = cmd_data;

    if (rst_n && cmd_valid === 1'b1 && cmd_ready) begin
      check_command(cmd_data, cycle + 1);
    end
  endtask

  task automatic check_command(input logic [63:0] word, input int when);
    int partition;
    int channel;
    int latency;
    pending_t entry;
    logic [63:0] wanted;
    logic matched;
    commands_seen = commands_seen + 1;
    if ($isunknown(word)) begin
      report_error($sformatf("command word unknown: %h", word));
      return;
    end
    channel = int'(word[63:55]);
    partition = channel % 4;
    last_command[partition] = when;
    if (expected_commands[partition].size() == 0) begin
      report_error($sformatf("unexpected command %h (channel %0d)", word, channel));
      return;
    end
    entry = expected_commands[partition].pop_front();
    outstanding = outstanding - 1;
    matched = 1'b0;
    wanted = entry.item.first;
    case (entry.item.mode)
      EXPECT_EXACT: matched = word == entry.item.first;
      EXPECT_EITHER: begin
        if (word == entry.item.first) begin
          matched = 1'b1;
          if (entry.item.first != entry.item.second) begin
            channel_variant[channel] = 1'b0;
            if (group_new[partition][entry.item.group]) begin
              report_error($sformatf("channel %0d used the old profile %0d after a later update used the new one",
                                     channel, entry.item.group));
            end
          end
        end else if (word == entry.item.second) begin
          matched = 1'b1;
          channel_variant[channel] = 1'b1;
          group_new[partition][entry.item.group] = 1'b1;
        end
      end
      EXPECT_VARIANT: begin
        wanted = channel_variant[channel] ? entry.item.second : entry.item.first;
        matched = word == wanted;
      end
      default: matched = 1'b0;
    endcase
    if (!matched) begin
      report_error($sformatf("command mismatch partition %0d: got %h, expected %h (alternative %h), correlation %h accepted at cycle %0d",
                             partition, word, wanted, entry.item.second, entry.item.word, entry.accepted));
    end

    // figures
    if (entry.measured && entry.stall_mark == cmd_stall_count) begin
      latency = when - entry.accepted - ROUTER_CYCLES;
      latency_samples = latency_samples + 1;
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    if (burst_measuring) begin
      burst_times[partition].push_back(when);
    end
  endtask

  task automatic step_strobe();
    // strobe placed after a reset
    if (strobe_rise_cycle >= 0 && cycle == strobe_rise_cycle) begin
      strobe_hold = STROBE_HOLD_CYCLES;
      strobe_rise_cycle = -1;
    end
    if (strobe_hold > 0) begin
      strobe_hold = strobe_hold - 1;
      meas_strobe = 1'b1;
    end else if (strobe_phase > 0) begin
      strobe_phase = strobe_phase - 1;
      meas_strobe = strobe_phase >= 2;
    end else if (strobe_requests > 0) begin
      strobe_requests = strobe_requests - 1;
      meas_strobe = 1'b1;
      strobe_phase = 3;
    end else begin
      meas_strobe = 1'b0;
    end
  endtask

  task automatic step_ar();
    if (ar_taken) begin
      axi_arvalid = 1'b0;
      ar_taken = 1'b0;
    end
    if (rst_n && axi_arready === 1'b1 && bursts_open.size() != 0) begin
      report_error("axi_arready high while a burst is in progress");
    end
    if (!axi_arvalid && ar_queue.size() != 0) begin
      ar_current = ar_queue.pop_front();
      axi_arvalid = 1'b1;
      axi_arid = ar_current.id;
      axi_araddr = ar_current.address;
      axi_arlen = ar_current.length;
      axi_arsize = ar_current.size;
      axi_arburst = ar_current.burst;
    end
    // a read address offered as rst_n rises is taken by the fourth clk edge
    if (rst_n && cycle == rst_clk_release_cycle + 3 && axi_arvalid && ar_accepted == ar_accepted_at_release
        && axi_arready !== 1'b1) begin
      report_error("axi_arready still low at the fourth clk edge after rst_n rises");
    end

    if (rst_n && axi_arvalid && axi_arready === 1'b1) begin
      ar_taken = 1'b1;
      ar_accepted = ar_accepted + 1;
      bursts_open.push_back(ar_current);
    end
  endtask

  task automatic step_r();
    beat_t beat;
    logic [63:0] wanted;
    logic [1:0] policy;
    policy = bursts_open.size() != 0 ? bursts_open[0].rready_policy : 2'd0;
    case (policy)
      2'd1: axi_rready = random_below(axi_random_state, 4) != 0;
      2'd2: axi_rready = !rready_hold && random_below(axi_random_state, 4) != 0;
      default: axi_rready = 1'b1;
    endcase

    // after a beat that is taken, the next one of the burst follows in the next cycle
    if (rst_n && r_follow && axi_rvalid !== 1'b1) begin
      report_error("axi read beats of a burst not back to back");
    end
    r_follow = 1'b0;

    // an offered beat stays until it is taken
    if (rst_n && r_held && (axi_rvalid !== 1'b1 || {axi_rid, axi_rdata, axi_rresp, axi_rlast} !== r_held_beat)) begin
      report_error("axi read beat withdrawn or changed before axi_rready");
    end
    r_held = rst_n && axi_rvalid === 1'b1 && !axi_rready;
    r_held_beat = {axi_rid, axi_rdata, axi_rresp, axi_rlast};

    if (rst_n && axi_rvalid === 1'b1 && axi_rready) begin
      if (bursts_open.size() == 0 || expected_beats.size() == 0) begin
        report_error("axi read beat with no burst open");
        return;
      end
      beat = expected_beats.pop_front();
      beats_seen = beats_seen + 1;
      if (axi_rid !== beat.id || axi_rlast !== beat.last) begin
        report_error($sformatf("axi beat at %h: rid %h rlast %b, expected rid %h rlast %b",
                               beat.address, axi_rid, axi_rlast, beat.id, beat.last));
      end
      if (beat.okay) begin
        wanted = (beat.mode == 2'd3 && channel_variant[beat.channel]) ? beat.second : beat.first;

        // either of two updates, but both words of a channel from the same one
        if (beat.mode == 2'd2) begin
          if (!beat.address[3]) begin
            pair_channel = beat.channel;
            pair_second = axi_rdata === beat.second && axi_rdata !== beat.first;
          end else if (pair_channel != beat.channel) begin
            pair_second = axi_rdata === beat.second;
          end
          wanted = pair_second ? beat.second : beat.first;
        end
        if (axi_rresp !== 2'd0) begin
          report_error($sformatf("axi beat at %h: rresp %0d, expected OKAY", beat.address, axi_rresp));
        end else if (beat.mode != 2'd0 && axi_rdata !== wanted) begin
          report_error($sformatf("axi beat at %h (channel %0d beat %0d): rdata %h, expected %h",
                                 beat.address, beat.channel, beat.address[3], axi_rdata, wanted));
        end
      end else begin
        if (axi_rresp !== 2'd2 || axi_rdata !== 64'd0) begin
          report_error($sformatf("axi beat at %h: rresp %0d rdata %h, expected SLVERR and 0",
                                 beat.address, axi_rresp, axi_rdata));
        end
      end
      if (beat.last) begin
        void'(bursts_open.pop_front());
      end else begin
        r_follow = 1'b1;
      end
    end
  endtask

  // pclk-domain agent
  task automatic run_pclk_agent();
    forever begin
      @(negedge pclk);
      step_apb_reset();
      step_apb();
    end
  endtask

  task automatic step_apb_reset();
    if (apb_reset_left > 0) begin
      apb_reset_left = apb_reset_left - 1;
      if (apb_reset_left == 0) begin
        presetn = 1'b1;
      end
    end else if (apb_reset_request > 0) begin
      presetn = 1'b0;
      apb_reset_left = apb_reset_request;
      apb_reset_request = 0;

      // The master abandons its transfer with the bus reset. A transfer that has just completed
      // was counted already.
      if (apb_state == 1 || apb_state == 2) begin
        apb_result_error = 1'b0;
        apb_result_rdata = 32'd0;
        apb_completed = apb_completed + 1;
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_state = 0;
    end
    if (presetn) begin
      apb_reset_low_cycles = 0;
    end else begin
      apb_reset_low_cycles = apb_reset_low_cycles + 1;
    end
    if (apb_reset_low_cycles > 1 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0)) begin
      report_error("apb_pready, apb_pslverr or apb_prdata not low in presetn");
    end
  endtask

  task automatic step_apb();
    // pready counts from the first access cycle on, so it is checked as penable rises
    if (apb_state == 1) begin
      apb_penable = 1'b1;
      apb_state = 2;
      apb_wait = 0;
    end
    case (apb_state)
      2: begin
        if (apb_pready === 1'b1) begin
          complete_apb();
          apb_state = 3;
        end else begin
          apb_wait = apb_wait + 1;
          if (apb_wait > APB_LIMIT) begin
            report_error($sformatf("apb access to %h did not complete", apb_current.address));
            finish_run();
          end
        end
      end
      3: begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_state = 0;
      end
      default: begin
      end
    endcase

    if (apb_state == 0 && presetn && apb_queue.size() != 0 && int'(apb_queue[0].start_pclk) <= pclk_cycle) begin
      apb_current = apb_queue.pop_front();
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_current.write;
      apb_paddr = apb_current.address;
      apb_pwdata = apb_current.write ? apb_current.data : 32'd0;
      apb_state = 1;
      apb_started = apb_started + 1;
      apb_start_cycle = cycle;
      apb_start_pclk = pclk_cycle;
      apb_start_ps = now_ps();
      apb_accesses = apb_accesses + 1;
    end
  endtask

  task automatic complete_apb();
    apb_result_error = apb_pslverr;
    apb_result_rdata = apb_prdata;
    if ($isunknown(apb_pslverr) || $isunknown(apb_prdata)) begin
      report_error($sformatf("apb response unknown at %h: pslverr %b prdata %h",
                             apb_current.address, apb_pslverr, apb_prdata));
    end else begin
      if (apb_current.expect_resp == RESP_OKAY && apb_pslverr) begin
        report_error($sformatf("apb %s %h: PSLVERR, expected OKAY", apb_current.write ? "write" : "read",
                               apb_current.address));
      end
      if (apb_current.expect_resp == RESP_ERROR && !apb_pslverr) begin
        report_error($sformatf("apb %s %h: OKAY, expected PSLVERR", apb_current.write ? "write" : "read",
                               apb_current.address));
      end
      if ((apb_pslverr || apb_current.write) && apb_prdata != 32'd0) begin
        report_error($sformatf("apb %s %h: prdata %h with a write or an error, expected 0",
                               apb_current.write ? "write" : "read", apb_current.address, apb_prdata));
      end
      if (!apb_current.write && !apb_pslverr && apb_current.check_data
          && ((apb_prdata ^ apb_current.expect_data) & apb_current.mask) != 32'd0) begin
        report_error($sformatf("apb read %h: %h, expected %h (mask %h)", apb_current.address, apb_prdata,
                               apb_current.expect_data, apb_current.mask));
      end
    end
    apb_done_cycle = cycle;
    apb_done_pclk = pclk_cycle;
    apb_completed = apb_completed + 1;
  endtask

  task automatic apb_post(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [1:0] expect_resp, input logic check_data, input logic [31:0] mask,
                          input logic [31:0] expect_data, input int start_pclk = 0);
    apb_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.expect_resp = expect_resp;
    request.check_data = check_data;
    request.mask = mask;
    request.expect_data = expect_data;
    request.start_pclk = 32'(start_pclk);
    apb_queue.push_back(request);
    apb_issued = apb_issued + 1;
  endtask

  task automatic apb_join();
    while (apb_completed < apb_issued) begin
      @(posedge pclk);
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expect_resp);
    apb_post(1'b1, address, data, expect_resp, 1'b0, 32'd0, 32'd0);
    apb_join();
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [1:0] expect_resp, input logic [31:0] expect_data);
    apb_post(1'b0, address, 32'd0, expect_resp, 1'b1, 32'hFFFFFFFF, expect_data);
    apb_join();
  endtask

  task automatic apb_read_any(input logic [11:0] address);
    apb_post(1'b0, address, 32'd0, RESP_EITHER, 1'b0, 32'd0, 32'd0);
    apb_join();
  endtask

  // waits until the pclk side sees the clk domain out of reset
  task automatic apb_until_okay();
    int tries;
    tries = 0;
    apb_read_any(REG_ID);
    while (apb_result_error) begin
      tries = tries + 1;
      if (tries > 20) begin
        report_error("apb still refused 20 accesses after the clk-domain reset");
        return;
      end
      apb_read_any(REG_ID);
    end
    if (apb_result_rdata != ID_VALUE) begin
      report_error($sformatf("ID read %h after a reset", apb_result_rdata));
    end
  endtask

  // interpreter helpers
  task automatic wait_traffic();
    int last_progress;
    int last_count;
    last_progress = cycle;
    last_count = commands_seen;
    while (corr_queue.size() != 0 || corr_valid || outstanding != 0) begin
      @(posedge clk);
      if (commands_seen != last_count) begin
        last_count = commands_seen;
        last_progress = cycle;
      end
      if (cycle - last_progress > WAIT_LIMIT) begin
        report_error($sformatf("no command for %0d cycles, %0d correlations queued, %0d commands outstanding",
                               WAIT_LIMIT, corr_queue.size(), outstanding));
        finish_run();
      end
    end
  endtask

  task automatic wait_axi();
    int start;
    start = cycle;
    while (ar_queue.size() != 0 || axi_arvalid || bursts_open.size() != 0) begin
      @(posedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        report_error("axi burst did not complete");
        finish_run();
      end
    end
  endtask

  task automatic wait_strobe();
    while (strobe_requests != 0 || strobe_phase != 0 || strobe_hold != 0 || strobe_after_reset != 0
           || strobe_rise_cycle >= 0) begin
      @(posedge clk);
    end
  endtask

  task automatic request_clk_reset(input int length);
    rst_clk_request = length;
    while (rst_clk_request != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_clk_reset_done();
    while (rst_clk_request != 0 || rst_clk_left != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic request_apb_reset(input int length);
    apb_reset_request = length;
    while (apb_reset_request != 0) begin
      @(posedge pclk);
    end
  endtask

  task automatic wait_apb_reset_done();
    while (apb_reset_request != 0 || apb_reset_left != 0) begin
      @(posedge pclk);
    end
  endtask

  task automatic push_axi(input logic [3:0] id, input logic [15:0] address, input logic [7:0] length,
                          input logic [2:0] size, input logic [1:0] burst_type, input logic [1:0] policy,
                          input logic from_script);
    burst_t request;
    beat_t beat;
    logic error_all;
    int beat_address;
    logic [63:0] control;
    request.id = id;
    request.address = address;
    request.length = length;
    request.size = size;
    request.burst = burst_type;
    request.rready_policy = policy;
    error_all = size != 3'd3 || burst_type != 2'd1 || address[2:0] != 3'd0;
    for (int i = 0; i <= int'(length); i++) begin
      beat_address = int'(address) + 8 * i;
      beat.okay = !error_all && beat_address < TABLE_END;
      beat.mode = 2'd0;
      beat.first = 64'd0;
      beat.second = 64'd0;
      beat.channel = 9'(beat_address >> 4);
      beat.last = i == int'(length);
      beat.id = id;
      beat.address = 16'(beat_address);
      if (beat.okay && from_script) begin
        control = fetch();
        beat.mode = control[1:0];
        if (beat.mode != 2'd0) begin
          beat.first = fetch();
        end
        if (beat.mode[1]) begin
          beat.second = fetch();
        end
      end
      expected_beats.push_back(beat);
    end
    if (policy == 2'd2) begin
      rready_hold = 1'b1;
    end
    ar_queue.push_back(request);
    ar_requested = ar_requested + 1;
  endtask

  task automatic wait_ar_accepted();
    int start;
    start = cycle;
    while (ar_accepted < ar_requested) begin
      @(posedge clk);
      if (cycle - start > WAIT_LIMIT) begin
        report_error("axi read address not accepted");
        finish_run();
      end
    end
  endtask

  // script operations
  function automatic corr_item_t read_corr(input logic [63:0] header);
    corr_item_t item;
    item.mode = header[50:48];
    item.group = header[54:52];
    item.word = fetch();
    item.first = 64'd0;
    item.second = 64'd0;
    if (item.mode != EXPECT_DROP) begin
      item.first = fetch();
    end
    if (item.mode == EXPECT_EITHER || item.mode == EXPECT_VARIANT) begin
      item.second = fetch();
    end
    item.not_before = 32'd0;
    return item;
  endfunction

  task automatic op_corr(input logic [63:0] header);
    corr_queue.push_back(read_corr(header));
  endtask

  task automatic op_apb(input logic [63:0] header);
    logic [63:0] payload;
    logic write;
    logic background;
    payload = fetch();
    write = header[63:56] == OP_APB_WRITE;
    background = header[50];
    apb_post(write, header[43:32], payload[31:0], header[49:48], !write, payload[63:32], payload[31:0]);
    if (!background) begin
      apb_join();
    end
  endtask

  task automatic op_mode(input logic [63:0] header);
    case (header[55:48])
      8'd0: begin
        cmd_policy = int'(header[47:32]);
        cmd_hold_cycles = int'(header[31:0]);
      end
      8'd1: begin
        corr_gap_policy = int'(header[47:32]);
        corr_gap_cycles = int'(header[31:0]);
      end
      8'd2: measure_latency = header[0];
      default: report_error($sformatf("unknown mode %h", header));
    endcase
  endtask

  task automatic op_burst(input logic [63:0] header);
    int length;
    int interval;
    int count;
    if (header[55:48] == 8'd0) begin
      wait_traffic();
      for (int p = 0; p < 4; p++) begin
        burst_times[p].delete();
      end
      burst_first_accept = -1;
      burst_stall_mark = cmd_stall_count;
      burst_measuring = 1'b1;
      return;
    end

    wait_traffic();
    burst_measuring = 1'b0;
    if (burst_first_accept < 0 || burst_stall_mark != cmd_stall_count) begin
      report_error("burst measurement invalid: no correlation or cmd_ready was low");
      return;
    end
    length = 0;
    for (int p = 0; p < 4; p++) begin
      count = burst_times[p].size();
      if (count != 0 && burst_times[p][count - 1] - burst_first_accept > length) begin
        length = burst_times[p][count - 1] - burst_first_accept;
      end
      if (header[55:48] == 8'd1) begin
        // steady part, without the first two and the last command of a partition
        for (int k = 3; k < count - 1; k++) begin
          interval = burst_times[p][k] - burst_times[p][k - 1];
          if (interval > interval_max) begin
            interval_max = interval;
          end
        end
      end
    end
    if (header[55:48] == 8'd1) begin
      if (burst_count == 0) begin
        burst_window_start = burst_first_accept;
      end
      burst_window_end = burst_first_accept + length;
      burst_count = burst_count + 1;
      if (length > burst_max) begin
        burst_max = length;
      end
      $display("burst of %0d: %0d cycles", header[31:0], length);
    end else begin
      partition_major_count = partition_major_count + 1;
      if (length > partition_major_max) begin
        partition_major_max = length;
      end
      $display("partition-major burst of %0d: %0d cycles", header[31:0], length);
    end
  endtask

  task automatic print_figures();
    if (burst_count != 0) begin
      $display("FIGURE burst_cycles %0d", burst_max);
      $display("FIGURE update_interval_cycles %0d", interval_max);

      // the ascending bursts, as a window for activity
      $display("FIGURE burst_start_ns %0d", int'(burst_window_start * period_ns));
      $display("FIGURE burst_end_ns %0d", int'(burst_window_end * period_ns));
      if (burst_max > BURST_BOUND) begin
        report_error($sformatf("burst of %0d cycles exceeds %0d", burst_max, BURST_BOUND));
      end
      if (interval_max > INTERVAL_BOUND || interval_max == 0) begin
        report_error($sformatf("update interval %0d outside 1 to %0d", interval_max, INTERVAL_BOUND));
      end
    end
    if (measure_latency) begin
      if (latency_samples == 0) begin
        report_error("no uncontended correlation to measure the latency");
      end else begin
        $display("FIGURE latency_cycles %0d", latency_max);
        if (latency_max > LATENCY_BOUND) begin
          report_error($sformatf("latency of %0d cycles exceeds %0d", latency_max, LATENCY_BOUND));
        end
      end
    end
    if (partition_major_count != 0) begin
      $display("FIGURE partition_major_cycles %0d", partition_major_max);
    end
  endtask

  // resets of the script
  task automatic op_reset(input logic [63:0] header);
    logic clk_reset;
    logic apb_reset;
    logic together;
    logic first_access;
    logic strobe_high;
    logic strobe_second;
    logic strobe_third;
    logic [63:0] first_word;
    corr_item_t item;
    int offset;
    logic [31:0] pattern;
    logic write_error;
    int clk_length;
    clk_reset = header[48];
    apb_reset = header[49];
    together = header[50];
    first_access = header[51];
    strobe_high = header[52];
    strobe_second = header[54];
    strobe_third = header[55];
    first_word = first_access ? fetch() : 64'd0;
    pattern = 32'h0007_0000 | 32'(random_below(random_state, 512));
    clk_length = header[47:32] != 16'd0 ? int'(header[47:32]) : reset_clk_cycles;
    if (header[31:0] != 32'd0) begin
      wait_cycles(random_below(random_state, int'(header[31:0]) + 1));
    end

    if (clk_reset && apb_reset && !together) begin
      // overlapping, the second reset starting within the first one's length
      offset = random_below(random_state, reset_clk_cycles + 1);
      if (random_below(random_state, 2) == 0) begin
        request_clk_reset(reset_clk_cycles + offset);
        wait_cycles(offset);
        request_apb_reset(RESET_PCLK_CYCLES);
      end else begin
        request_apb_reset(RESET_PCLK_CYCLES + offset);
        wait_pclk_cycles(offset);
        request_clk_reset(reset_clk_cycles);
      end
    end else begin
      if (clk_reset) begin
        rst_clk_request = clk_length;
      end
      if (apb_reset) begin
        apb_reset_request = RESET_PCLK_CYCLES;
      end
      while (rst_clk_request != 0 || apb_reset_request != 0) begin
        @(posedge clk);
      end
    end

    if (first_access && clk_reset) begin
      // offered while rst_n is low, so valid is up in the first cycle after it
      item.word = first_word;
      item.mode = EXPECT_DROP;
      item.group = 3'd0;
      item.first = 64'd0;
      item.second = 64'd0;
      item.not_before = 32'd0;
      corr_queue.push_back(item);
      push_axi(4'hA, 16'h0000, 8'd1, 3'd3, 2'd1, 2'd0, 1'b0);
    end
    if (strobe_high) begin
      strobe_hold = clk_length + 4;
    end

    // The strobe stays low through rst_n and rises in the second or the third cycle after it. Only
    // the third gives an edge, because the running clk domain first samples it at the third clk edge.
    if (strobe_second) begin
      strobe_after_reset = 2;
    end
    if (strobe_third) begin
      strobe_after_reset = 3;
    end

    if (header[53]) begin
      // The clk-domain flag reaches pclk within two pclk edges, and accesses are then refused at once.
      wait_pclk_cycles(3);
      apb_read(REG_ID, RESP_ERROR, 32'd0);
      if (rst_n) begin
        report_error("rst_n too short for an access during it");
      end
    end
    if (first_access && apb_reset) begin
      // queued while presetn is low, so it starts in the first cycle after it
      apb_post(1'b1, REG_CHAN_ADDR, pattern, clk_reset ? RESP_EITHER : RESP_OKAY, 1'b0, 32'd0, 32'd0);
    end
    wait_clk_reset_done();
    if (first_access && clk_reset && !apb_reset) begin
      apb_post(1'b1, REG_CHAN_ADDR, pattern, RESP_EITHER, 1'b0, 32'd0, 32'd0);
    end
    wait_apb_reset_done();
    if (first_access) begin
      apb_join();
      write_error = apb_result_error;
      apb_until_okay();
      apb_read(REG_CHAN_ADDR, RESP_OKAY, write_error ? 32'd0 : pattern);
      wait_traffic();
      wait_axi();
    end else begin
      apb_until_okay();
    end
    wait_strobe();
  endtask

  // resets in each cycle of an apb transfer
  task automatic op_sweep(input logic [63:0] header);
    int kind;
    int span;
    logic [31:0] channel_read;
    logic [31:0] channel_second;
    logic [63:0] value_second;
    logic [31:0] channel_write;
    logic [63:0] value_write;
    logic [63:0] payload;
    kind = int'(header[55:48]);
    channel_read = 32'd0;
    channel_second = 32'd0;
    value_second = 64'd0;
    channel_write = 32'd0;
    value_write = 64'd0;
    if (kind >= 4 && kind <= 5) begin
      payload = fetch();
      channel_read = payload[31:0];
      channel_second = payload[63:32];
      value_second = fetch();
      payload = fetch();
      channel_write = payload[31:0];
      value_write = fetch();
    end

    // length of one undisturbed transfer, in the unit of the reset's clock
    sweep_launch(kind, 0, channel_read, channel_write);
    apb_join();
    if (kind <= 1 || kind == 6) begin
      span = apb_done_cycle - apb_start_cycle + 3;
    end else begin
      span = apb_done_pclk - apb_start_pclk + 3;
    end
    if (kind == 4) begin
      span = span * 2;
    end
    $display("reset sweep %0d over %0d cycles", kind, span);

    for (int offset = 0; offset < span; offset++) begin
      sweep_step(kind, offset, channel_read, channel_second, value_second, channel_write, value_write);
    end
  endtask

  task automatic sweep_launch(input int kind, input int offset, input logic [31:0] channel_read,
                              input logic [31:0] channel_write);
    logic [31:0] pattern;
    pattern = 32'h0005_0000 | 32'(offset * 7 + 3);
    case (kind)
      1, 4: apb_write(REG_CHAN_ADDR, channel_read, RESP_OKAY);
      3: apb_write(REG_CHAN_ADDR, 32'h0006_0000 | 32'(offset), RESP_OKAY);
      5: begin
        apb_write(REG_CHAN_ADDR, channel_write, RESP_OKAY);
        apb_write(REG_CHAN_WDATA_LO, 32'hA5000000 | 32'(offset), RESP_OKAY);
        apb_write(REG_CHAN_WDATA_HI, 32'h5A000000 | 32'(offset), RESP_OKAY);
      end
      default: begin
      end
    endcase
    case (kind)
      1, 4: apb_post(1'b1, REG_CHAN_CMD, 32'd0, RESP_EITHER, 1'b0, 32'd0, 32'd0);
      3: apb_post(1'b0, REG_ID, 32'd0, RESP_EITHER, 1'b1, 32'hFFFFFFFF, ID_VALUE);
      5: apb_post(1'b1, REG_CHAN_CMD, 32'd1, RESP_EITHER, 1'b0, 32'd0, 32'd0);
      default: apb_post(1'b1, REG_CHAN_ADDR, pattern, RESP_EITHER, 1'b0, 32'd0, 32'd0);
    endcase
  endtask

  task automatic sweep_step(input int kind, input int offset, input logic [31:0] channel_read,
                            input logic [31:0] channel_second, input logic [63:0] value_second,
                            input logic [31:0] channel_write, inout logic [63:0] value_write);
    logic [31:0] pattern;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] written;
    pattern = 32'h0003_0000 | 32'(offset * 5 + 1);
    written = {32'h5A000000 | 32'(offset), 32'hA5000000 | 32'(offset)};
    sweep_launch(kind, offset, channel_read, channel_write);
    while (apb_started != apb_issued) begin
      @(posedge pclk);
    end

    if (kind <= 1 || kind == 6) begin
      // rst_n at clk offset from the transfer's start
      while (cycle - apb_start_cycle < offset) begin
        @(posedge clk);
      end
      rst_clk_request = reset_clk_cycles;
      if (kind == 6) begin
        apb_reset_request = RESET_PCLK_CYCLES;
      end
      while (rst_clk_request != 0) begin
        @(posedge clk);
      end
      wait_clk_reset_done();
      wait_apb_reset_done();
      apb_join();
      apb_until_okay();
      apb_read(REG_CHAN_ADDR, RESP_OKAY, 32'd0);
      apb_read(REG_CHAN_RDATA_LO, RESP_OKAY, 32'd0);
      wait_cycles(30);
      apb_read(REG_CHAN_ADDR, RESP_OKAY, 32'd0);
      apb_write(REG_CHAN_ADDR, pattern, RESP_OKAY);
      apb_read(REG_CHAN_ADDR, RESP_OKAY, pattern);
      return;
    end

    // presetn at pclk offset from the transfer's start, and an access right after it
    wait_pclk_cycles(offset);
    request_apb_reset(RESET_PCLK_CYCLES);
    case (kind)
      2: begin
        apb_post(1'b1, REG_CHAN_ADDR, pattern, RESP_OKAY, 1'b0, 32'd0, 32'd0);
        apb_join();
        apb_read(REG_CHAN_ADDR, RESP_OKAY, pattern);
        wait_cycles(40);
        apb_read(REG_CHAN_ADDR, RESP_OKAY, pattern);
      end
      3: begin
        apb_post(1'b0, REG_CHAN_ADDR, 32'd0, RESP_OKAY, 1'b1, 32'hFFFFFFFF, 32'h0006_0000 | 32'(offset));
        apb_join();
      end
      4: begin
        apb_post(1'b1, REG_CHAN_ADDR, channel_second, RESP_OKAY, 1'b0, 32'd0, 32'd0);
        apb_join();
        apb_write(REG_CHAN_CMD, 32'd0, RESP_OKAY);
        apb_read(REG_CHAN_RDATA_LO, RESP_OKAY, value_second[31:0]);
        apb_read(REG_CHAN_RDATA_HI, RESP_OKAY, value_second[63:32]);
      end
      default: begin
        apb_post(1'b1, REG_CHAN_CMD, 32'd0, RESP_OKAY, 1'b0, 32'd0, 32'd0);
        apb_join();
        apb_read_any(REG_CHAN_RDATA_LO);
        low = apb_result_rdata;
        apb_read_any(REG_CHAN_RDATA_HI);
        high = apb_result_rdata;
        if ({high, low} != value_write && {high, low} != written) begin
          report_error($sformatf("channel word %h after presetn, expected %h or %h", {high, low}, value_write,
                                 written));
        end
        value_write = {high, low};

        // a late replay of the interrupted write would show here
        wait_cycles(60);
        apb_write(REG_CHAN_CMD, 32'd0, RESP_OKAY);
        apb_read(REG_CHAN_RDATA_LO, RESP_OKAY, value_write[31:0]);
        apb_read(REG_CHAN_RDATA_HI, RESP_OKAY, value_write[63:32]);
      end
    endcase
  endtask

  // profile commits stepped across the profile reads of isolated updates
  task automatic op_commit_sweep(input logic [63:0] header);
    logic [63:0] geometry;
    geometry = fetch();
    commit_profile = int'(header[50:48]);
    commit_trials = int'(header[47:32]);
    commit_first = int'($signed(header[31:0]));
    commit_step = int'(geometry[47:32]);
    commit_old_side = int'(geometry[31:16]);
    commit_new_side = int'(geometry[15:0]);
    commit_index = 0;
    commit_old_count = 0;
    commit_new_count = 0;
    commit_first_ps = 0;
    commit_last_ps = 0;
    commit_switch_ps = 0;

    // earlier commits of this profile are complete, so the order of old and new starts afresh
    for (int p = 0; p < 4; p++) begin
      group_new[p][commit_profile] = 1'b0;
    end
  endtask

  task automatic op_commit_trial();
    logic [63:0] corr_header;
    corr_item_t item;
    int channel;
    int base_cycle;
    int base_pclk;
    int examined;
    int accept_cycle;
    int best_pclk;
    int best_cycle;
    logic clear;
    longint period_ps;
    longint wanted_ps;
    longint earliest_ps;
    longint start_ps;
    longint accept_ps;
    longint error_ps;
    longint best_start_ps;
    longint best_error_ps;
    longint best_accept_ps;
    longint edge_ps;
    longint phase_ps;
    longint offset_ps;

    corr_header = fetch();
    if (corr_header[63:56] != OP_CORR) begin
      report_error($sformatf("commit trial without its correlation: %h", corr_header));
      finish_run();
    end
    item = read_corr(corr_header);
    channel = int'(item.word[63:55]);
    if (commit_index >= commit_trials) begin
      report_error("commit trial outside a commit sweep");
    end
    wait_traffic();
    apb_join();

    // offset of the acceptance edge from the start of the commit's setup phase
    @(negedge clk);
    period_ps = clk_period_ps;
    wanted_ps = longint'(commit_first) * period_ps + longint'(commit_index) * period_ps * commit_step / 100;
    base_cycle = cycle;
    base_pclk = pclk_cycle;
    earliest_ps = clk_rise_ps + 2 * period_ps - wanted_ps;
    if (earliest_ps < now_ps() + pclk_period_ps) begin
      earliest_ps = now_ps() + pclk_period_ps;
    end

    // Of the next pclk falling edges, the one whose offset comes nearest the wanted one starts the
    // access. A start whose next pclk edges come within 50 ps of a clk edge is passed over, because
    // the simulator's order of two coincident edges would then decide the crossing.
    best_pclk = -1;
    best_cycle = 0;
    best_start_ps = 0;
    best_accept_ps = 0;
    best_error_ps = period_ps;
    examined = 0;
    for (int m = base_pclk + 1; m <= base_pclk + SWEEP_SEARCH_LIMIT && examined < SWEEP_CANDIDATES; m++) begin
      start_ps = pclk_rise_ps + longint'(m - base_pclk) * pclk_period_ps + pclk_period_ps / 2;
      if (start_ps < earliest_ps) begin
        continue;
      end
      clear = 1'b1;
      for (int half = 0; half < 8; half++) begin
        edge_ps = start_ps + longint'(half) * pclk_period_ps / 2;
        phase_ps = (edge_ps - clk_rise_ps) % period_ps;
        if (phase_ps < SWEEP_EDGE_GUARD_PS || period_ps - phase_ps < SWEEP_EDGE_GUARD_PS) begin
          clear = 1'b0;
        end
      end
      if (!clear) begin
        continue;
      end
      examined = examined + 1;
      accept_cycle = base_cycle + int'((start_ps + wanted_ps - clk_rise_ps + period_ps / 2) / period_ps);
      accept_ps = clk_rise_ps + longint'(accept_cycle - base_cycle) * period_ps;
      error_ps = accept_ps - start_ps - wanted_ps;
      if (error_ps < 0) begin
        error_ps = -error_ps;
      end
      if (error_ps < best_error_ps) begin
        best_error_ps = error_ps;
        best_pclk = m;
        best_cycle = accept_cycle;
        best_start_ps = start_ps;
        best_accept_ps = accept_ps;
      end
    end
    if (trace) begin
      $display("commit trial %0d: wanted %0d ps, start %0d ps (pclk %0d), accept cycle %0d, error %0d ps, clk %0d ps, pclk %0d ps",
               commit_index, wanted_ps, best_start_ps, best_pclk, best_cycle, best_error_ps, period_ps, pclk_period_ps);
    end
    if (best_pclk < 0) begin
      report_error("commit trial found no pclk edge to start from");
      finish_run();
    end

    apb_post(1'b1, REG_PROF_COMMIT, 32'(commit_profile), RESP_OKAY, 1'b0, 32'd0, 32'd0, best_pclk);
    item.not_before = 32'(best_cycle - 1);
    corr_queue.push_back(item);
    apb_join();
    wait_traffic();
    if (apb_start_ps != best_start_ps || corr_last_accept != best_cycle) begin
      report_error($sformatf("commit trial %0d placed at %0d ps and cycle %0d, planned %0d ps and cycle %0d",
                             commit_index, apb_start_ps, corr_last_accept, best_start_ps, best_cycle));
    end

    // Steps of at most one clk period leave no landing cycle out, whatever the pclk phase.
    offset_ps = best_accept_ps - best_start_ps;
    if (commit_index != 0 && (offset_ps <= commit_last_ps || offset_ps - commit_last_ps > period_ps)) begin
      report_error($sformatf("commit trial %0d moved the correlation by %0d ps, outside 1 ps to one clk period",
                             commit_index, offset_ps - commit_last_ps));
    end
    if (commit_index == 0) begin
      commit_first_ps = offset_ps;
    end
    commit_last_ps = offset_ps;
    if (channel_variant[channel]) begin
      if (commit_new_count == 0) begin
        commit_switch_ps = offset_ps;
      end
      commit_new_count = commit_new_count + 1;
    end else begin
      commit_old_count = commit_old_count + 1;
    end
    commit_index = commit_index + 1;
    if (commit_index == commit_trials) begin
      finish_commit_sweep(period_ps);
    end
  endtask

  // The switch from the old to the new profile marks the term 0 read, so the trials before it must
  // reach across the whole read window.
  task automatic finish_commit_sweep(input longint period_ps);
    $display("commit sweep: %0d trials from %0d to %0d ps, old profile in %0d, new in %0d from %0d ps",
             commit_trials, commit_first_ps, commit_last_ps, commit_old_count, commit_new_count, commit_switch_ps);
    if (commit_old_count == 0 || commit_new_count == 0) begin
      report_error("commit sweep did not see both the old and the new profile");
    end else if (commit_switch_ps - commit_first_ps < longint'(commit_old_side) * period_ps
                 || commit_last_ps - commit_switch_ps < longint'(commit_new_side) * period_ps) begin
      report_error($sformatf("commit sweep does not reach %0d clk periods before the switch and %0d after it",
                             commit_old_side, commit_new_side));
    end
  endtask

  task automatic run_script();
    logic [63:0] header;
    int expected_total;
    forever begin
      header = fetch();
      if (trace) begin
        $display("cycle %0d word %0d: %h", cycle, script_pc - 1, header);
      end
      case (header[63:56])
        OP_END: begin
          expected_total = int'(header[31:0]);
          if (commit_index != commit_trials) begin
            report_error($sformatf("commit sweep ended after %0d of %0d trials", commit_index, commit_trials));
          end
          wait_traffic();
          wait_axi();
          apb_join();
          wait_cycles(20);
          if (commands_seen < expected_total) begin
            report_error($sformatf("%0d commands seen, at least %0d expected", commands_seen, expected_total));
          end
          print_figures();
          finish_run();
        end
        OP_CORR: op_corr(header);
        OP_WAIT: begin
          wait_traffic();
          wait_cycles(int'(header[47:32]));
        end
        OP_APB_WRITE, OP_APB_READ: op_apb(header);
        OP_AXI_READ: begin
          push_axi(header[31:28], header[47:32], header[27:20], header[19:17], header[16:15], header[14:13], 1'b1);
          if (!header[48]) begin
            wait_ar_accepted();
          end
        end
        OP_AXI_WAIT: wait_axi();
        OP_RREADY_GO: rready_hold = 1'b0;
        OP_STROBE: begin
          strobe_requests = strobe_requests + 1;
          wait_strobe();
          wait_cycles(int'(header[47:32]));
        end
        OP_MODE: op_mode(header);
        OP_DELAY: wait_cycles(int'(header[47:32]));
        OP_BURST: op_burst(header);
        OP_RESET: op_reset(header);
        OP_APB_JOIN: apb_join();
        OP_SWEEP: op_sweep(header);
        OP_COMMIT_SWEEP: op_commit_sweep(header);
        OP_COMMIT_TRIAL: op_commit_trial();
        default: begin
          report_error($sformatf("unknown script word %h at %0d", header, script_pc - 1));
          finish_run();
        end
      endcase
    end
  endtask

  initial begin
    wait (clocks_on);
    run_clk();
  end

  // handshake outputs fall as soon as their reset is asserted
  always @(negedge rst_n) begin
    if (agents_on) begin
      #1;
      if (corr_ready !== 1'b0 || cmd_valid !== 1'b0 || axi_arready !== 1'b0 || axi_rvalid !== 1'b0) begin
        report_error($sformatf("clk-domain handshake outputs not low 1 ns after rst_n falls (corr_ready %b cmd_valid %b arready %b rvalid %b)",
                               corr_ready, cmd_valid, axi_arready, axi_rvalid));
      end
    end
  end

  always @(negedge presetn) begin
    if (agents_on) begin
      #1;
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0) begin
        report_error("apb outputs not low 1 ns after presetn falls");
      end
    end
  end

  initial begin
    wait (clocks_on);
    run_pclk();
  end

  initial begin
    wait (clocks_on);
    count_cycles();
  end

  initial begin
    wait (clocks_on);
    count_pclk_cycles();
  end

  initial begin
    wait (agents_on);
    run_clk_agents();
  end

  initial begin
    wait (agents_on);
    run_pclk_agent();
  end

  initial begin
    clear_state();
    read_options();

    // inputs idle
    rst_n = 1'b1;
    presetn = 1'b1;
    corr_valid = 1'b0;
    corr_data = 64'd0;
    cmd_ready = 1'b0;
    axi_arvalid = 1'b0;
    axi_arid = 4'd0;
    axi_araddr = 16'd0;
    axi_arlen = 8'd0;
    axi_arsize = 3'd3;
    axi_arburst = 2'd1;
    axi_rready = 1'b0;
    meas_strobe = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 32'd0;

    clocks_on = 1'b1;

    // a short reset and a few cycles out of it first, so that from a random start the
    // synchronized resets fall with an edge at the real one
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    rst_clk_low_cycles = 1;
    apb_reset_low_cycles = 1;
    rst_clk_left = reset_clk_cycles + 4;
    apb_reset_left = RESET_PCLK_CYCLES + 4;
    agents_on = 1'b1;
    wait_clk_reset_done();
    wait_apb_reset_done();
    wait_cycles(4);
    run_script();
  end

endmodule
