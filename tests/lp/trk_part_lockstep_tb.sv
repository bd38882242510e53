`timescale 1ns / 1ps

module trk_part_lockstep_tb;

  localparam realtime ClkHalfPeriod = 4.3475;
  localparam realtime ResetOffset = 1.1;
  localparam int DefaultCycles = 2000000;
  localparam int DefaultSeed = 1;
  localparam int ResetPulses = 6;
  localparam int FirstResetCycles = 8;
  // rst_n's minimum of 60 ns in clk cycles
  localparam int ResetCycles = 7;
  localparam int DrainCycles = 6000;
  localparam int ReportLimit = 10;
  localparam int TraceDepth = 12;
  localparam int Channels = 128;
  localparam real NoiseSigma = 2048.0;
  localparam real EpochSeconds = 1.0e-3;

  localparam logic [2:0] OpRead = 3'd0;
  localparam logic [2:0] OpWrite = 3'd1;
  localparam logic [2:0] OpEnable = 3'd2;
  localparam logic [2:0] OpDisable = 3'd3;
  localparam logic [2:0] OpBulk = 3'd4;
  localparam logic [2:0] OpStatus = 3'd5;
  localparam logic [2:0] OpChannelStatus = 3'd6;
  localparam logic [2:0] OpUnused = 3'd7;

  // xorshift generator, one for each driver, so that a run repeats exactly from its seed
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 64'd1) * 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % longint'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function real uniform(real low, real high);
      return low + (high - low) * real'(next() >> 11) / 9007199254740992.0;
    endfunction
  endclass

  // ready pattern of one output port: always ready, random, mostly ready or stalled
  class ReadyPattern;
    Random random;
    int    mode;
    int    remaining;

    function new(longint unsigned seed);
      random = new(seed);
      remaining = 0;
    endfunction

    function bit step();
      int pick;
      if (remaining == 0) begin
        pick = random.range(0, 99);
        if (pick < 40) begin
          mode = 0;
          remaining = random.range(200, 6000);
        end else if (pick < 65) begin
          mode = 1;
          remaining = random.range(100, 3000);
        end else if (pick < 85) begin
          mode = 2;
          remaining = random.range(100, 3000);
        end else begin
          mode = 3;
          remaining = random.range(100, 3000);
        end
      end
      remaining--;
      case (mode)
        0: return 1'b1;
        1: return random.chance(50);
        2: return random.chance(90);
        default: return 1'b0;
      endcase
    endfunction
  endclass

  // shared inputs
  logic        clk = 1'b0;
  logic        rst_n;
  logic        corr_valid = 1'b0;
  logic [63:0] corr_data = '0;
  logic        cmd_ready = 1'b1;
  logic        obs_ready = 1'b1;
  logic [23:0] prof_data;
  logic        cfg_valid = 1'b0;
  logic [2:0]  cfg_op = '0;
  logic [9:0]  cfg_addr = '0;
  logic [63:0] cfg_wdata = '0;

  // outputs of each release
  logic        corr_ready_1_4;
  logic        cmd_valid_1_4;
  logic [63:0] cmd_data_1_4;
  logic        obs_valid_1_4;
  logic [9:0]  obs_addr_1_4;
  logic [63:0] obs_data_1_4;
  logic        prof_valid_1_4;
  logic [5:0]  prof_addr_1_4;
  logic        cfg_ready_1_4;
  logic        cfg_rvalid_1_4;
  logic [63:0] cfg_rdata_1_4;
  logic        cfg_error_1_4;

  logic        corr_ready_1_6;
  logic        cmd_valid_1_6;
  logic [63:0] cmd_data_1_6;
  logic        obs_valid_1_6;
  logic [9:0]  obs_addr_1_6;
  logic [63:0] obs_data_1_6;
  logic        prof_valid_1_6;
  logic [5:0]  prof_addr_1_6;
  logic        cfg_ready_1_6;
  logic        cfg_rvalid_1_6;
  logic [63:0] cfg_rdata_1_6;
  logic        cfg_error_1_6;

  always #ClkHalfPeriod clk = ~clk;

  r14_trk_part u_release_1_4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (6'd0),
    .scan_out   (),
    .corr_valid (corr_valid),
    .corr_ready (corr_ready_1_4),
    .corr_data  (corr_data),
    .cmd_valid  (cmd_valid_1_4),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data_1_4),
    .obs_valid  (obs_valid_1_4),
    .obs_ready  (obs_ready),
    .obs_addr   (obs_addr_1_4),
    .obs_data   (obs_data_1_4),
    .prof_valid (prof_valid_1_4),
    .prof_addr  (prof_addr_1_4),
    .prof_data  (prof_data),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready_1_4),
    .cfg_op     (cfg_op),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid_1_4),
    .cfg_rdata  (cfg_rdata_1_4),
    .cfg_error  (cfg_error_1_4)
  );

  trk_part u_release_1_6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (6'd0),
    .scan_out   (),
    .corr_valid (corr_valid),
    .corr_ready (corr_ready_1_6),
    .corr_data  (corr_data),
    .cmd_valid  (cmd_valid_1_6),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data_1_6),
    .obs_valid  (obs_valid_1_6),
    .obs_ready  (obs_ready),
    .obs_addr   (obs_addr_1_6),
    .obs_data   (obs_data_1_6),
    .prof_valid (prof_valid_1_6),
    .prof_addr  (prof_addr_1_6),
    .prof_data  (prof_data),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready_1_6),
    .cfg_op     (cfg_op),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid_1_6),
    .cfg_rdata  (cfg_rdata_1_6),
    .cfg_error  (cfg_error_1_6)
  );

  // run settings and counts
  int unsigned     cycles;
  int unsigned     seed;
  int unsigned     partition;
  longint unsigned cycle = 0;
  longint unsigned compared = 0;
  bit              checking = 1'b0;
  bit              draining = 1'b0;
  bit              setup_done = 1'b0;
  bit              finished = 1'b0;
  int unsigned     correlations = 0;
  int unsigned     commands = 0;
  int unsigned     phase_locks = 0;
  bit              gate_open_at_end = 1'b0;
  int unsigned     observations = 0;
  int unsigned     bursts = 0;
  int unsigned     handovers = 0;
  int unsigned     resets = 0;
  int unsigned     busy_resets = 0;
  int unsigned     operations [8];
  int unsigned     refusals = 0;
  int unsigned     closures = 0;
  longint unsigned closed_cycles = 0;
  int unsigned     differences = 0;
  int unsigned     unknowns = 0;
  string           first_difference;
  string           first_unknown;
  bit              enabled [Channels];

  // profile terms
  // The top answers a term read with a register loaded at the edge that takes
  // prof_valid, so prof_data follows prof_addr by one cycle and holds after it.
  logic [23:0] profile_table [64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_data <= '0;
    end else if (prof_valid_1_4) begin
      prof_data <= profile_table[prof_addr_1_4];
    end
  end

  // one process-noise profile for each dynamics class, terms q00 to q22 and the measurement noise
  task automatic build_profiles(Random random);
    real weights [6] = '{1.0 / 20.0, 1.0 / 8.0, 1.0 / 6.0, 1.0 / 3.0, 1.0 / 2.0, 1.0};
    real exponents [6] = '{40.0, 44.0, 46.0, 48.0, 50.0, 52.0};
    real jerk;
    real term;
    for (int profile = 0; profile < 8; profile++) begin
      jerk = 1.0e-13 * (3.0 ** profile);
      for (int index = 0; index < 6; index++) begin
        term = jerk * weights[index] * (2.0 ** exponents[index]) * random.uniform(0.5, 2.0);
        term = (term < 1.0) ? 1.0 : (term > 16777215.0) ? 16777215.0 : term;
        profile_table[8 * profile + index] = 24'(longint'(term));
      end
      profile_table[8 * profile + 6] = 24'(longint'(NoiseSigma * NoiseSigma / 16.0 * random.uniform(0.8, 1.25)));
      profile_table[8 * profile + 7] = '0;
    end
  endtask

  // carriers
  real amplitude [Channels];
  real doppler [Channels];
  real doppler_rate [Channels];
  real start_phase [Channels];
  int  epoch [Channels];
  int  tag_base;

  task automatic build_carriers(Random random);
    real carrier_to_noise;
    for (int channel = 0; channel < Channels; channel++) begin
      carrier_to_noise = random.uniform(35.0, 50.0);
      amplitude[channel] = NoiseSigma * $sqrt(2.0 * (10.0 ** (carrier_to_noise / 10.0)) * EpochSeconds);
      doppler[channel] = random.uniform(-30.0, 30.0);
      doppler_rate[channel] = random.uniform(-50.0, 50.0);
      start_phase[channel] = random.uniform(-0.1, 0.1);
      epoch[channel] = 0;
    end
    tag_base = random.range(0, 32767);
  endtask

  function automatic int noise(Random random);
    int sum = 0;
    for (int k = 0; k < 4; k++) begin
      sum += random.range(-1774, 1774);
    end
    return sum;
  endfunction

  function automatic int clamp_20(int value);
    return (value > 524287) ? 524287 : (value < -524288) ? -524288 : value;
  endfunction

  // a few percent of the correlations take any value, to reach the saturating paths
  function automatic logic [63:0] correlation_word(int channel, Random random);
    real seconds;
    real phase;
    int  in_phase;
    int  quadrature;
    logic [8:0] number;
    seconds = epoch[channel] * EpochSeconds;
    phase = start_phase[channel] + doppler[channel] * seconds + 0.5 * doppler_rate[channel] * seconds * seconds;
    phase = phase - $floor(phase);
    in_phase = int'(amplitude[channel] * $cos(2.0 * 3.14159265358979 * phase)) + noise(random);
    quadrature = int'(amplitude[channel] * $sin(2.0 * 3.14159265358979 * phase)) + noise(random);
    if (random.chance(3)) begin
      in_phase = random.range(-524288, 524287);
      quadrature = random.range(-524288, 524287);
    end
    in_phase = clamp_20(in_phase);
    quadrature = clamp_20(quadrature);
    number = {7'(channel), 2'(partition)};
    epoch[channel]++;
    return {number, 20'(in_phase), 20'(quadrature), 15'(tag_base + epoch[channel])};
  endfunction

  // state words
  function automatic logic [63:0] amplitude_state(int channel, Random random);
    longint estimate;
    estimate = longint'(amplitude[channel] * 16.0 * random.uniform(0.6, 1.2));
    return {17'd0, 23'(estimate), 12'd0, 4'(random.range(0, 15)), 5'd0, 3'(random.range(0, 7))};
  endfunction

  function automatic logic [63:0] covariance_state(int word, Random random);
    real scale;
    scale = random.uniform(0.1, 4.0);
    case (word)
      1: return 64'($signed(40'(longint'(scale * 8589934592.0))));
      4, 6: return 64'($signed(40'(longint'(scale * 68719476736.0))));
      default: return 64'($signed(40'(longint'(random.uniform(-1.0, 1.0) * scale * 4294967296.0))));
    endcase
  endfunction

  // register port
  logic [63:0] reply_data;
  logic        reply_error;

  task automatic config_access(input logic [2:0] op, input logic [9:0] address, input logic [63:0] data,
                               input bit wait_reply);
    cfg_valid <= 1'b1;
    cfg_op <= op;
    cfg_addr <= address;
    cfg_wdata <= data;
    do @(posedge clk); while (cfg_ready_1_4 !== 1'b1);
    cfg_valid <= 1'b0;
    if (wait_reply) begin
      do @(posedge clk); while (cfg_rvalid_1_4 !== 1'b1);
      reply_error = cfg_error_1_4;
      reply_data = cfg_rdata_1_4;
    end
  endtask

  function automatic int any_channel(Random random);
    int choices[$];
    if (random.chance(90)) begin
      for (int channel = 0; channel < Channels; channel++) begin
        if (enabled[channel]) begin
          choices.push_back(channel);
        end
      end
      if (choices.size() != 0) begin
        return choices[random.range(0, choices.size() - 1)];
      end
    end
    return random.range(0, Channels - 1);
  endfunction

  function automatic int disabled_channel(Random random);
    int choices[$];
    for (int channel = 0; channel < Channels; channel++) begin
      if (!enabled[channel]) begin
        choices.push_back(channel);
      end
    end
    if (choices.size() == 0) begin
      return random.range(0, Channels - 1);
    end
    return choices[random.range(0, choices.size() - 1)];
  endfunction

  // A channel handed over from acquisition gets a Doppler of kilohertz, so the
  // carrier follows its new start state only once both writes are taken.
  task automatic handover(int channel, Random random, bit disable_first);
    real new_doppler;
    real new_rate;
    real new_phase;
    logic [15:0] phase_word;
    logic [31:0] frequency_word;
    logic [15:0] rate_word;
    bit taken;
    handovers++;
    if (disable_first) begin
      config_access(OpDisable, {7'(channel), 3'd0}, '0, 1'b1);
      repeat (random.range(0, 300)) @(posedge clk);
    end
    new_doppler = random.uniform(-5000.0, 5000.0);
    new_rate = random.uniform(-300.0, 300.0);
    new_phase = random.uniform(0.0, 1.0);
    phase_word = 16'(longint'((new_phase + random.uniform(-0.02, 0.02)) * 65536.0));
    frequency_word = 32'(longint'((new_doppler + random.uniform(-40.0, 40.0)) * EpochSeconds * 16777216.0));
    rate_word = 16'(longint'(new_rate * EpochSeconds * EpochSeconds * 33554432.0));
    config_access(OpWrite, {7'(channel), 3'd0}, {phase_word, frequency_word, rate_word}, 1'b1);
    taken = (reply_error === 1'b0);
    config_access(OpWrite, {7'(channel), 3'd7}, amplitude_state(channel, random), 1'b1);
    taken &= (reply_error === 1'b0);
    if (random.chance(30)) begin
      for (int word = 1; word < 7; word++) begin
        config_access(OpWrite, {7'(channel), 3'(word)}, covariance_state(word, random), random.chance(80));
      end
    end
    if (random.chance(40)) begin
      config_access(OpRead, {7'(channel), 3'd0}, '0, 1'b1);
    end
    if (taken) begin
      doppler[channel] = new_doppler;
      doppler_rate[channel] = new_rate;
      start_phase[channel] = new_phase;
      epoch[channel] = 0;
    end
    config_access(OpEnable, {7'(channel), 3'd0}, '0, random.chance(90));
  endtask

  // A bulk initialization is refused while a correlation is queued or in
  // flight, so it is asked for again a few times.
  task automatic bulk_initialization(Random random, int attempts);
    for (int attempt = 0; attempt < attempts; attempt++) begin
      config_access(OpBulk, 10'(random.range(0, 1023)), amplitude_state(random.range(0, Channels - 1), random), 1'b1);
      if (reply_error === 1'b0) begin
        return;
      end
      repeat (random.range(1, 200)) @(posedge clk);
    end
  endtask

  task automatic config_traffic(Random random, bit first);
    int pick;
    int channel;

    // set-up after each reset
    if (first || random.chance(30)) begin
      bulk_initialization(random, first ? 1000 : 5);
    end
    repeat (random.range(4, 16)) begin
      handover(disabled_channel(random), random, 1'b0);
    end
    for (int number = 0; number < Channels; number++) begin
      if (!enabled[number] && random.chance(75)) begin
        config_access(OpEnable, {7'(number), 3'd0}, '0, random.chance(90));
      end
    end
    setup_done = 1'b1;

    // operations at random
    forever begin
      pick = random.range(0, 99);
      repeat ((pick < 50) ? random.range(0, 20) : (pick < 80) ? random.range(20, 400) : random.range(400, 3000)) begin
        @(posedge clk);
      end
      pick = random.range(0, 99);
      channel = any_channel(random);
      if (pick < 14) begin
        config_access(OpStatus, 10'(random.range(0, 1023)), '0, random.chance(85));
      end else if (pick < 28) begin
        config_access(OpChannelStatus, {7'(channel), 3'(random.range(0, 7))}, '0, random.chance(85));
      end else if (pick < 46) begin
        config_access(OpRead, 10'(random.range(0, 1023)), '0, random.chance(85));
      end else if (pick < 54) begin
        config_access(OpDisable, {7'(channel), 3'(random.range(0, 7))}, '0, random.chance(85));
      end else if (pick < 64) begin
        config_access(OpEnable, {7'(disabled_channel(random)), 3'(random.range(0, 7))}, '0, random.chance(85));
      end else if (pick < 76) begin
        handover(channel, random, 1'b1);
      end else if (pick < 82) begin
        config_access(OpWrite, {7'(channel), 3'(random.range(0, 7))}, {random.next()}, random.chance(85));
      end else if (pick < 88) begin
        channel = disabled_channel(random);
        config_access(OpWrite, {7'(channel), 3'(random.range(1, 6))}, covariance_state(random.range(1, 6), random),
                      random.chance(85));
      end else if (pick < 94) begin
        bulk_initialization(random, 1);
      end else if (pick < 97) begin
        config_access(OpUnused, 10'(random.range(0, 1023)), '0, random.chance(85));
      end else begin
        config_access(OpStatus, 10'(random.range(0, 1023)), '0, 1'b0);
        config_access(OpRead, 10'(random.range(0, 1023)), '0, 1'b0);
      end
    end
  endtask

  // correlations
  task automatic send_correlation(input logic [63:0] word);
    corr_valid <= 1'b1;
    corr_data <= word;
    do @(posedge clk); while (corr_ready_1_4 !== 1'b1);
    corr_valid <= 1'b0;
  endtask

  // bursts of a whole epoch, of a few channels, of one channel and of one channel several times
  task automatic correlation_burst(Random random);
    int channels[$];
    int pick;
    int channel;
    pick = random.range(0, 99);
    if (pick < 25) begin
      for (int number = 0; number < Channels; number++) begin
        if (enabled[number] ? random.chance(95) : random.chance(5)) begin
          channels.push_back(number);
        end
      end
    end else if (pick < 65) begin
      repeat (random.range(2, 24)) begin
        channels.push_back(any_channel(random));
      end
    end else if (pick < 90) begin
      channels.push_back(any_channel(random));
    end else begin
      channel = any_channel(random);
      repeat (random.range(2, 4)) begin
        channels.push_back(channel);
      end
    end
    bursts++;
    foreach (channels[index]) begin
      send_correlation(correlation_word(channels[index], random));
      if (random.chance(30)) begin
        repeat (random.chance(70) ? random.range(1, 8) : random.range(20, 60)) begin
          @(posedge clk);
        end
      end
    end
  endtask

  // Most gaps are long enough for the partition to drain and its idle gate
  // to close, and a few end near the cycle in which it closes.
  task automatic correlation_traffic(Random random, bit hold_off);
    int pick;
    if (hold_off) begin
      wait (setup_done);
      @(posedge clk);
    end
    forever begin
      pick = random.range(0, 99);
      repeat ((pick < 60) ? random.range(300, 4000) : (pick < 85) ? random.range(100, 300) : random.range(0, 100)) begin
        @(posedge clk);
      end
      correlation_burst(random);
    end
  endtask

  // back-pressure on both output ports, stalls of up to 3,000 cycles
  ReadyPattern cmd_pattern;
  ReadyPattern obs_pattern;

  always @(posedge clk) begin
    if (cmd_pattern != null) begin
      cmd_ready <= draining | cmd_pattern.step();
      obs_ready <= draining | obs_pattern.step();
    end
  end

  // transfers and operations
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      if (corr_valid && corr_ready_1_4 === 1'b1) begin
        correlations++;
      end
      if (cmd_valid_1_4 === 1'b1 && cmd_ready) begin
        commands++;
        phase_locks += cmd_data_1_4[0];
      end
      if (obs_valid_1_4 === 1'b1 && obs_ready) begin
        observations++;
      end
      if (cfg_rvalid_1_4 === 1'b1 && cfg_error_1_4 === 1'b1) begin
        refusals++;
      end
      if (cfg_valid && cfg_ready_1_4 === 1'b1) begin
        operations[cfg_op]++;
        if (cfg_op == OpEnable || cfg_op == OpDisable) begin
          enabled[cfg_addr[9:3]] = (cfg_op == OpEnable);
        end
      end
    end else begin
      enabled = '{default: 1'b0};
    end
  end

  // idle gate of release 1.6, sampled while the latch in front of it is open
  wire gate_enable = u_release_1_6.u_idle_gate.enable;
  bit  gate_was_open = 1'b1;

  always @(negedge clk) begin
    if (checking && rst_n === 1'b1) begin
      if (gate_enable === 1'b0) begin
        closed_cycles++;
        if (gate_was_open) begin
          closures++;
        end
      end
    end
    gate_was_open = (gate_enable !== 1'b0);
  end

  // recent cycles, shown with the first difference
  typedef struct packed {
    longint unsigned cycle;
    logic            rst_n;
    logic            corr_valid;
    logic [8:0]      corr_channel;
    logic            cmd_ready;
    logic            obs_ready;
    logic            cfg_valid;
    logic [2:0]      cfg_op;
    logic            gate_enable;
    logic [6:0]      control_1_4;
    logic [6:0]      control_1_6;
  } trace_t;

  trace_t trace [TraceDepth];
  int     trace_next = 0;

  wire [6:0] control_1_4 = {corr_ready_1_4, cmd_valid_1_4, obs_valid_1_4, prof_valid_1_4, cfg_ready_1_4,
                            cfg_rvalid_1_4, cfg_error_1_4};
  wire [6:0] control_1_6 = {corr_ready_1_6, cmd_valid_1_6, obs_valid_1_6, prof_valid_1_6, cfg_ready_1_6,
                            cfg_rvalid_1_6, cfg_error_1_6};

  task automatic show_trace();
    trace_t entry;
    $display("lockstep trace: outputs are corr_ready cmd_valid obs_valid prof_valid cfg_ready cfg_rvalid cfg_error");
    for (int k = 0; k < TraceDepth; k++) begin
      entry = trace[(trace_next + k) % TraceDepth];
      if (entry.cycle != 0) begin
        $display("lockstep trace: cycle %0d rst_n %b corr_valid %b channel %0d cmd_ready %b obs_ready %b cfg_valid %b cfg_op %0d gate %b outputs %b %b",
                 entry.cycle, entry.rst_n, entry.corr_valid, entry.corr_channel, entry.cmd_ready, entry.obs_ready,
                 entry.cfg_valid, entry.cfg_op, entry.gate_enable, entry.control_1_4, entry.control_1_6);
      end
    end
  endtask

  // comparison of every output but scan_out
  function automatic void compare(string port, logic [63:0] expected, logic [63:0] actual);
    if (actual !== expected) begin
      differences++;
      if (differences == 1) begin
        first_difference = $sformatf("%s at cycle %0d", port, cycle);
      end
      if (differences <= ReportLimit) begin
        $display("lockstep check: cycle %0d %s differs, release 1.4 %h, release 1.6 %h", cycle, port, expected, actual);
      end
    end
  endfunction

  function automatic void known(string port, logic [63:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns == 1) begin
        first_unknown = $sformatf("%s at cycle %0d", port, cycle);
      end
      if (unknowns <= ReportLimit) begin
        $display("lockstep check: cycle %0d %s unknown (%h)", cycle, port, value);
      end
    end
  endfunction

  always @(negedge clk) begin
    int unsigned earlier;
    if (checking) begin
      earlier = differences;
      compared++;
      compare("corr_ready", corr_ready_1_4, corr_ready_1_6);
      compare("cmd_valid", cmd_valid_1_4, cmd_valid_1_6);
      compare("cmd_data", cmd_data_1_4, cmd_data_1_6);
      compare("obs_valid", obs_valid_1_4, obs_valid_1_6);
      compare("obs_addr", obs_addr_1_4, obs_addr_1_6);
      compare("obs_data", obs_data_1_4, obs_data_1_6);
      compare("prof_valid", prof_valid_1_4, prof_valid_1_6);
      compare("prof_addr", prof_addr_1_4, prof_addr_1_6);
      compare("cfg_ready", cfg_ready_1_4, cfg_ready_1_6);
      compare("cfg_rvalid", cfg_rvalid_1_4, cfg_rvalid_1_6);
      compare("cfg_rdata", cfg_rdata_1_4, cfg_rdata_1_6);
      compare("cfg_error", cfg_error_1_4, cfg_error_1_6);

      // known controls, and known data wherever it is valid
      known("control outputs", {control_1_4, control_1_6});
      if (cmd_valid_1_4 === 1'b1) begin
        known("cmd_data", cmd_data_1_4);
      end
      if (obs_valid_1_4 === 1'b1) begin
        known("obs_addr", obs_addr_1_4);
        known("obs_data", obs_data_1_4);
      end
      if (prof_valid_1_4 === 1'b1) begin
        known("prof_addr", prof_addr_1_4);
      end
      if (cfg_rvalid_1_4 === 1'b1) begin
        known("cfg_rdata", cfg_rdata_1_4);
      end

      trace[trace_next] = '{cycle, rst_n, corr_valid, corr_data[63:55], cmd_ready, obs_ready, cfg_valid, cfg_op,
                            gate_enable, control_1_4, control_1_6};
      trace_next = (trace_next + 1) % TraceDepth;
      if (earlier == 0 && differences != 0) begin
        show_trace();
      end
    end
  end

  // verdict
  task automatic finish_run();
    string reason;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("lockstep check: seed %0d, partition %0d, %0d cycles compared, %0d resets (%0d with the idle gate open)",
             seed, partition, compared, resets, busy_resets);
    $display("lockstep check: %0d correlations accepted in %0d bursts, %0d commands (%0d with phase lock), %0d observations",
             correlations, bursts, commands, phase_locks, observations);
    $display("lockstep check: operations read %0d, write %0d, enable %0d, disable %0d, bulk %0d, status %0d, channel status %0d, unused %0d, %0d refused, %0d handovers",
             operations[OpRead], operations[OpWrite], operations[OpEnable], operations[OpDisable], operations[OpBulk],
             operations[OpStatus], operations[OpChannelStatus], operations[OpUnused], refusals, handovers);
    $display("lockstep check: idle gate closed %0d times, for %0d cycles in all", closures, closed_cycles);
    if (differences != 0) begin
      reason = $sformatf("%0d output differences, the first in %s", differences, first_difference);
    end else if (unknowns != 0) begin
      reason = $sformatf("%0d unknown outputs, the first in %s", unknowns, first_unknown);
    end else if (gate_open_at_end) begin
      reason = "the idle gate stayed open after the drain";
    end else if (compared + FirstResetCycles < cycles) begin
      reason = $sformatf("the run ended after %0d of %0d cycles", compared, cycles);
    end else if (correlations < 1000 || commands == 0 || observations == 0 || closures < 20 || resets == 0) begin
      reason = "too little traffic to tell the releases apart";
    end
    if (reason != "") begin
      $display("lockstep check: FAIL %s", reason);
      $fatal(1, "lockstep check failed");
    end
    $display("lockstep check: PASS");
    $finish;
  endtask

  // the run ends a few cycles after the first difference
  initial begin
    wait (differences != 0 || unknowns != 0);
    repeat (TraceDepth / 2) @(negedge clk);
    finish_run();
  end

  // sequence
  initial begin
    Random main_random;
    Random correlation_random;
    Random config_random;
    int    length;
    int    planned;
    int    waited;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = DefaultCycles;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = DefaultSeed;
    end
    main_random = new(seed);
    partition = seed % 4;
    build_profiles(main_random);
    build_carriers(main_random);
    cmd_pattern = new(seed * 8 + 1);
    obs_pattern = new(seed * 8 + 2);

    rst_n = 1'b0;
    @(posedge clk);
    checking = 1'b1;
    repeat (FirstResetCycles - 1) @(posedge clk);

    // traffic between resets, each reset in mid-traffic
    for (int segment = 0; segment <= ResetPulses; segment++) begin
      planned = (cycles - DrainCycles) / (ResetPulses + 1);
      length = (segment == ResetPulses) ? int'(cycles - DrainCycles - cycle)
                                        : planned + main_random.range(-planned / 4, planned / 4);
      correlation_random = new(seed * 64 + segment * 2 + 3);
      config_random = new(seed * 64 + segment * 2 + 4);
      rst_n <= 1'b1;
      fork
        correlation_traffic(correlation_random, segment == 0);
        config_traffic(config_random, segment == 0);
      join_none
      repeat (length) @(posedge clk);
      if (segment < ResetPulses) begin
        waited = 0;
        while (gate_enable !== 1'b1 && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        repeat (main_random.range(0, 60)) @(posedge clk);
      end
      disable fork;
      if (segment < ResetPulses) begin
        #ResetOffset;
        resets++;
        busy_resets += (gate_enable === 1'b1);
        rst_n = 1'b0;
        corr_valid = 1'b0;
        cfg_valid = 1'b0;
        repeat (main_random.range(ResetCycles, 40)) @(posedge clk);
      end
    end

    // drain
    corr_valid <= 1'b0;
    cfg_valid <= 1'b0;
    draining = 1'b1;
    repeat (DrainCycles) @(posedge clk);
    gate_open_at_end = (gate_enable !== 1'b0);
    finish_run();
  end

endmodule
