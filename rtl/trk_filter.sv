module trk_filter
  import trk_filter_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  output logic                              issue_ok,
  input  logic                              issue_valid,
  input  logic [8:0]                        issue_channel,
  input  logic [19:0]                       issue_i,
  input  logic [19:0]                       issue_q,
  input  logic [14:0]                       issue_tag,
  output logic [trk_pkg::CONTEXTS-1:0]      inflight_valid,
  output logic [trk_pkg::CONTEXTS-1:0][8:0] inflight_channel,
  output logic                              mem_req,
  output logic                              mem_write,
  output logic [9:0]                        mem_addr,
  output logic [63:0]                       mem_wdata,
  input  logic [63:0]                       mem_rdata,
  output logic                              prof_valid,
  output logic [5:0]                        prof_addr,
  input  logic [23:0]                       prof_data,
  output logic                              cmd_valid,
  output logic [63:0]                       cmd_data,
  output logic                              obs_valid,
  output logic [9:0]                        obs_addr,
  output logic [63:0]                       obs_data
);

  localparam int LANES = trk_pkg::LANES;
  localparam int INTERVAL = trk_pkg::INTERVAL;
  localparam int SLOT_BITS = $clog2(INTERVAL);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(INTERVAL - 1);
  localparam logic [23:0] TWO_PI = 24'd6588397;
  localparam logic [39:0] NEWTON_TWO = 40'd8388608;
  localparam int READ_OP [8] = '{OP_READ0, OP_READ1, OP_READ2, OP_READ3, OP_READ4, OP_READ5, OP_READ6, OP_READ7};
  localparam int WRITE_OP [8] = '{OP_WRITE0, OP_WRITE1, OP_WRITE2, OP_WRITE3, OP_WRITE4, OP_WRITE5, OP_WRITE6, OP_WRITE7};
  localparam int PROFILE_OP [7] = '{OP_PROFILE0, OP_PROFILE1, OP_PROFILE2, OP_PROFILE3, OP_PROFILE4, OP_PROFILE5, OP_PROFILE6};

  function automatic logic [39:0] saturate_40(input logic signed [55:0] value);
    if (value > 56'sd549755813887) begin
      return 40'h7f_ffff_ffff;
    end
    if (value < -56'sd549755813888) begin
      return 40'h80_0000_0000;
    end
    return value[39:0];
  endfunction

  function automatic logic [31:0] saturate_32(input logic signed [55:0] value);
    if (value > 56'sd2147483647) begin
      return 32'h7fff_ffff;
    end
    if (value < -56'sd2147483648) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  function automatic logic [23:0] saturate_24(input logic signed [55:0] value);
    if (value > 56'sd8388607) begin
      return 24'h7f_ffff;
    end
    if (value < -56'sd8388608) begin
      return 24'h80_0000;
    end
    return value[23:0];
  endfunction

  function automatic logic [15:0] saturate_16(input logic signed [55:0] value);
    if (value > 56'sd32767) begin
      return 16'h7fff;
    end
    if (value < -56'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic int earliest(input int first, input int second);
    return (first < second) ? first : second;
  endfunction

  // 24-bit multiplier operand from a 40-bit register
  function automatic logic [23:0] view(input logic [39:0] value, input int shift);
    logic signed [39:0] shifted;
    shifted = $signed(value) >>> shift;
    return saturate_24(56'(shifted));
  endfunction

  function automatic logic [23:0] unsigned_field(input logic [39:0] value, input int shift);
    logic signed [39:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted < 0) begin
      return 24'd0;
    end
    if (shifted > 40'sd16777215) begin
      return 24'hff_ffff;
    end
    return shifted[23:0];
  endfunction

  // local channel of a memory request, loaded in the issue cycle itself for offset 0
  function automatic logic [6:0] request_channel(input int op, input logic [8:0] issued,
                                                 input logic [STAGES-1:0][8:0] channels);
    logic [8:0] channel;
    channel = channels[stage_at(op, -1)];
    if (offset_of(op) == 0) begin
      channel = issued;
    end
    return channel[8:2];
  endfunction

  // interval counter and stage occupancy
  logic [SLOT_BITS-1:0]      slot;
  logic [STAGES-1:0]          stage_valid;
  logic                       busy;
  logic                       wrap;
  logic [OPS-1:0]             fire;
  logic [OPS-1:0]             prefire;
  logic [OPS-1:0]             fire_d1;
  logic [OPS-1:0]             fire_d2;

  // memory, profile and output requests
  logic                       request_next;
  logic                       write_next;
  logic [6:0]                 request_local;
  logic [9:0]                 address_next;
  logic [7:0][63:0]           word_out;
  logic [63:0]                wdata_next;
  logic [63:0]                read_data;
  logic                       wdata_clk;
  logic                       profile_next;
  logic [5:0]                 profile_address_next;
  logic                       cmd_clk;
  logic                       obs_clk;
  logic                       obs_load;
  logic [9:0]                 obs_addr_next;
  logic [63:0]                obs_data_next;

  // fixed-function units
  logic [19:0]                abs_i;
  logic [19:0]                abs_q;
  logic [19:0]                larger;
  logic [19:0]                smaller;
  logic [24:0]                magnitude_sum;
  logic [22:0]                magnitude_value;
  logic [22:0]                norm_amplitude;
  logic [4:0]                 norm_leading;
  logic [3:0]                 shift_value;
  logic [23:0]                norm_amplitude_value;
  logic [39:0]                norm_zi_value;
  logic [39:0]                norm_zq_value;
  logic [51:0]                noise_scaled;
  logic [25:0]                noise_rounded;
  logic [39:0]                noise_value;
  logic [22:0]                amp_floored;
  logic signed [24:0]         amp_step;
  logic signed [24:0]         amp_updated;
  logic [22:0]                amplitude_value;
  logic [15:0]                trig_phase;
  logic signed [15:0]         trig_residual;
  logic signed [16:0]         trig_cosine;
  logic signed [16:0]         trig_sine;
  logic [39:0]                recip_variance;
  logic [23:0]                recip_mantissa;
  logic [5:0]                 recip_exponent;
  logic [23:0]                recip_seed;
  logic signed [39:0]         lock_p;
  logic signed [39:0]         lock_q;
  logic [40:0]                lock_q_abs;
  logic                       lock_pass;
  logic [3:0]                 lock_count;
  logic [3:0]                 lock_next;

  // adder
  logic [OPS-1:0][3:0][51:0]  op_term;
  logic [OPS-1:0][3:0]        op_add_shift;
  logic [3:0][51:0]           add_term;
  logic [3:0]                 add_shift;
  logic signed [54:0]         add_half;
  logic signed [54:0]         add_sum;
  logic signed [55:0]         adder_result;

  // multiplier lanes
  logic [OPS-1:0][23:0]       op_a;
  logic [OPS-1:0][23:0]       op_b;
  logic [OPS-1:0]             op_negate;
  logic [OPS-1:0][5:0]        op_shift;
  logic [OPS-1:0][39:0]       op_addend;
  logic [LANES-1:0][23:0]     lane_a;
  logic [LANES-1:0][23:0]     lane_b;
  logic [LANES-1:0]           lane_negate;
  logic [LANES-1:0][5:0]      lane_shift;
  logic [LANES-1:0][39:0]     lane_addend;
  logic [LANES-1:0][48:0]     lane_sum;
  logic [LANES-1:0][55:0]     lane_result;

  // stage registers, one copy for each stage in flight
  logic [STAGES-1:0]          channel_write;
  logic [STAGES-1:0][8:0]     channel_data;
  logic [STAGES-1:0][8:0]     channel_q;
  logic [STAGES-1:0]          corr_i_write;
  logic [STAGES-1:0][19:0]    corr_i_data;
  logic [STAGES-1:0][19:0]    corr_i_q;
  logic [STAGES-1:0]          corr_q_write;
  logic [STAGES-1:0][19:0]    corr_q_data;
  logic [STAGES-1:0][19:0]    corr_q_q;
  logic [STAGES-1:0]          tag_write;
  logic [STAGES-1:0][14:0]    tag_data;
  logic [STAGES-1:0][14:0]    tag_q;
  logic [STAGES-1:0]          profile_write;
  logic [STAGES-1:0][2:0]     profile_data;
  logic [STAGES-1:0][2:0]     profile_q;
  logic [STAGES-1:0]          lock_count_write;
  logic [STAGES-1:0][3:0]     lock_count_data;
  logic [STAGES-1:0][3:0]     lock_count_q;
  logic [STAGES-1:0]          amplitude_write;
  logic [STAGES-1:0][22:0]    amplitude_data;
  logic [STAGES-1:0][22:0]    amplitude_q;
  logic [STAGES-1:0]          phase_write;
  logic [STAGES-1:0][15:0]    phase_data;
  logic [STAGES-1:0][15:0]    phase_q;
  logic [STAGES-1:0]          frequency_write;
  logic [STAGES-1:0][31:0]    frequency_data;
  logic [STAGES-1:0][31:0]    frequency_q;
  logic [STAGES-1:0]          rate_write;
  logic [STAGES-1:0][15:0]    rate_data;
  logic [STAGES-1:0][15:0]    rate_q;
  logic [STAGES-1:0]          p00_write;
  logic [STAGES-1:0][39:0]    p00_data;
  logic [STAGES-1:0][39:0]    p00_q;
  logic [STAGES-1:0]          p01_write;
  logic [STAGES-1:0][39:0]    p01_data;
  logic [STAGES-1:0][39:0]    p01_q;
  logic [STAGES-1:0]          p02_write;
  logic [STAGES-1:0][39:0]    p02_data;
  logic [STAGES-1:0][39:0]    p02_q;
  logic [STAGES-1:0]          p11_write;
  logic [STAGES-1:0][39:0]    p11_data;
  logic [STAGES-1:0][39:0]    p11_q;
  logic [STAGES-1:0]          p12_write;
  logic [STAGES-1:0][39:0]    p12_data;
  logic [STAGES-1:0][39:0]    p12_q;
  logic [STAGES-1:0]          p22_write;
  logic [STAGES-1:0][39:0]    p22_data;
  logic [STAGES-1:0][39:0]    p22_q;
  logic [STAGES-1:0]          q00_write;
  logic [STAGES-1:0][23:0]    q00_data;
  logic [STAGES-1:0][23:0]    q00_q;
  logic [STAGES-1:0]          q01_write;
  logic [STAGES-1:0][23:0]    q01_data;
  logic [STAGES-1:0][23:0]    q01_q;
  logic [STAGES-1:0]          q02_write;
  logic [STAGES-1:0][23:0]    q02_data;
  logic [STAGES-1:0][23:0]    q02_q;
  logic [STAGES-1:0]          q11_write;
  logic [STAGES-1:0][23:0]    q11_data;
  logic [STAGES-1:0][23:0]    q11_q;
  logic [STAGES-1:0]          q12_write;
  logic [STAGES-1:0][23:0]    q12_data;
  logic [STAGES-1:0][23:0]    q12_q;
  logic [STAGES-1:0]          q22_write;
  logic [STAGES-1:0][23:0]    q22_data;
  logic [STAGES-1:0][23:0]    q22_q;
  logic [STAGES-1:0]          noise_term_write;
  logic [STAGES-1:0][23:0]    noise_term_data;
  logic [STAGES-1:0][23:0]    noise_term_q;
  logic [STAGES-1:0]          magnitude_write;
  logic [STAGES-1:0][22:0]    magnitude_data;
  logic [STAGES-1:0][22:0]    magnitude_q;
  logic [STAGES-1:0]          amplitude_norm_write;
  logic [STAGES-1:0][23:0]    amplitude_norm_data;
  logic [STAGES-1:0][23:0]    amplitude_norm_q;
  logic [STAGES-1:0]          zi_write;
  logic [STAGES-1:0][39:0]    zi_data;
  logic [STAGES-1:0][39:0]    zi_q;
  logic [STAGES-1:0]          zq_write;
  logic [STAGES-1:0][39:0]    zq_data;
  logic [STAGES-1:0][39:0]    zq_q;
  logic [STAGES-1:0]          norm_shift_write;
  logic [STAGES-1:0][3:0]     norm_shift_data;
  logic [STAGES-1:0][3:0]     norm_shift_q;
  logic [STAGES-1:0]          noise_write;
  logic [STAGES-1:0][39:0]    noise_data;
  logic [STAGES-1:0][39:0]    noise_q;
  logic [STAGES-1:0]          amplitude_next_write;
  logic [STAGES-1:0][22:0]    amplitude_next_data;
  logic [STAGES-1:0][22:0]    amplitude_next_q;
  logic [STAGES-1:0]          phase_pred_write;
  logic [STAGES-1:0][15:0]    phase_pred_data;
  logic [STAGES-1:0][15:0]    phase_pred_q;
  logic [STAGES-1:0]          frequency_pred_write;
  logic [STAGES-1:0][31:0]    frequency_pred_data;
  logic [STAGES-1:0][31:0]    frequency_pred_q;
  logic [STAGES-1:0]          residual_write;
  logic [STAGES-1:0][15:0]    residual_data;
  logic [STAGES-1:0][15:0]    residual_q;
  logic [STAGES-1:0]          cosine_write;
  logic [STAGES-1:0][16:0]    cosine_data;
  logic [STAGES-1:0][16:0]    cosine_q;
  logic [STAGES-1:0]          sine_write;
  logic [STAGES-1:0][16:0]    sine_data;
  logic [STAGES-1:0][16:0]    sine_q;
  logic [STAGES-1:0]          b00_write;
  logic [STAGES-1:0][39:0]    b00_data;
  logic [STAGES-1:0][39:0]    b00_q;
  logic [STAGES-1:0]          b01_write;
  logic [STAGES-1:0][39:0]    b01_data;
  logic [STAGES-1:0][39:0]    b01_q;
  logic [STAGES-1:0]          b02_write;
  logic [STAGES-1:0][39:0]    b02_data;
  logic [STAGES-1:0][39:0]    b02_q;
  logic [STAGES-1:0]          b11_write;
  logic [STAGES-1:0][39:0]    b11_data;
  logic [STAGES-1:0][39:0]    b11_q;
  logic [STAGES-1:0]          b12_write;
  logic [STAGES-1:0][39:0]    b12_data;
  logic [STAGES-1:0][39:0]    b12_q;
  logic [STAGES-1:0]          mc_write;
  logic [STAGES-1:0][23:0]    mc_data;
  logic [STAGES-1:0][23:0]    mc_q;
  logic [STAGES-1:0]          ms_write;
  logic [STAGES-1:0][23:0]    ms_data;
  logic [STAGES-1:0][23:0]    ms_q;
  logic [STAGES-1:0]          hi_write;
  logic [STAGES-1:0][23:0]    hi_data;
  logic [STAGES-1:0][23:0]    hi_q;
  logic [STAGES-1:0]          hq_write;
  logic [STAGES-1:0][23:0]    hq_data;
  logic [STAGES-1:0][23:0]    hq_q;
  logic [STAGES-1:0]          ni0_write;
  logic [STAGES-1:0][39:0]    ni0_data;
  logic [STAGES-1:0][39:0]    ni0_q;
  logic [STAGES-1:0]          nq0_write;
  logic [STAGES-1:0][39:0]    nq0_data;
  logic [STAGES-1:0][39:0]    nq0_q;
  logic [STAGES-1:0]          ni_write;
  logic [STAGES-1:0][39:0]    ni_data;
  logic [STAGES-1:0][39:0]    ni_q;
  logic [STAGES-1:0]          nq_write;
  logic [STAGES-1:0][39:0]    nq_data;
  logic [STAGES-1:0][39:0]    nq_q;
  logic [STAGES-1:0]          hhi_write;
  logic [STAGES-1:0][23:0]    hhi_data;
  logic [STAGES-1:0][23:0]    hhi_q;
  logic [STAGES-1:0]          hhq_write;
  logic [STAGES-1:0][23:0]    hhq_data;
  logic [STAGES-1:0][23:0]    hhq_q;
  logic [STAGES-1:0]          lock_p_write;
  logic [STAGES-1:0][39:0]    lock_p_data;
  logic [STAGES-1:0][39:0]    lock_p_q;
  logic [STAGES-1:0]          lock_q_write;
  logic [STAGES-1:0][39:0]    lock_q_data;
  logic [STAGES-1:0][39:0]    lock_q_q;
  logic [STAGES-1:0]          lock_count_next_write;
  logic [STAGES-1:0][3:0]     lock_count_next_data;
  logic [STAGES-1:0][3:0]     lock_count_next_q;
  logic [STAGES-1:0]          frequency_lock_write;
  logic [STAGES-1:0]          frequency_lock_data;
  logic [STAGES-1:0]          frequency_lock_q;
  logic [STAGES-1:0]          phase_lock_write;
  logic [STAGES-1:0]          phase_lock_data;
  logic [STAGES-1:0]          phase_lock_q;
  logic [STAGES-1:0]          s_write;
  logic [STAGES-1:0][39:0]    s_data;
  logic [STAGES-1:0][39:0]    s_q;
  logic [STAGES-1:0]          mantissa_write;
  logic [STAGES-1:0][23:0]    mantissa_data;
  logic [STAGES-1:0][23:0]    mantissa_q;
  logic [STAGES-1:0]          exponent_write;
  logic [STAGES-1:0][5:0]     exponent_data;
  logic [STAGES-1:0][5:0]     exponent_q;
  logic [STAGES-1:0]          seed_write;
  logic [STAGES-1:0][23:0]    seed_data;
  logic [STAGES-1:0][23:0]    seed_q;
  logic [STAGES-1:0]          t_write;
  logic [STAGES-1:0][23:0]    t_data;
  logic [STAGES-1:0][23:0]    t_q;
  logic [STAGES-1:0]          y_write;
  logic [STAGES-1:0][23:0]    y_data;
  logic [STAGES-1:0][23:0]    y_q;
  logic [STAGES-1:0]          g0_write;
  logic [STAGES-1:0][23:0]    g0_data;
  logic [STAGES-1:0][23:0]    g0_q;
  logic [STAGES-1:0]          g1_write;
  logic [STAGES-1:0][23:0]    g1_data;
  logic [STAGES-1:0][23:0]    g1_q;
  logic [STAGES-1:0]          g2_write;
  logic [STAGES-1:0][23:0]    g2_data;
  logic [STAGES-1:0][23:0]    g2_q;
  logic [STAGES-1:0]          k0_write;
  logic [STAGES-1:0][23:0]    k0_data;
  logic [STAGES-1:0][23:0]    k0_q;
  logic [STAGES-1:0]          k1_write;
  logic [STAGES-1:0][23:0]    k1_data;
  logic [STAGES-1:0][23:0]    k1_q;
  logic [STAGES-1:0]          k2_write;
  logic [STAGES-1:0][23:0]    k2_data;
  logic [STAGES-1:0][23:0]    k2_q;
  logic [STAGES-1:0]          phase_step_write;
  logic [STAGES-1:0][23:0]    phase_step_data;
  logic [STAGES-1:0][23:0]    phase_step_q;
  logic [STAGES-1:0]          residual_q_write;
  logic [STAGES-1:0][23:0]    residual_q_data;
  logic [STAGES-1:0][23:0]    residual_q_q;
  logic [STAGES-1:0]          frequency_word_write;
  logic [STAGES-1:0][31:0]    frequency_word_data;
  logic [STAGES-1:0][31:0]    frequency_word_q;
  logic [STAGES-1:0]          phase_correction_write;
  logic [STAGES-1:0][15:0]    phase_correction_data;
  logic [STAGES-1:0][15:0]    phase_correction_q;

  assign busy = |stage_valid;
  assign issue_ok = ~busy | (slot == LAST_SLOT);
  assign wrap = issue_valid | (busy & (slot == LAST_SLOT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      stage_valid <= '0;
    end else begin
      if (issue_valid) begin
        slot <= '0;
      end else if (busy) begin
        slot <= (slot == LAST_SLOT) ? '0 : slot + 1'b1;
      end
      if (wrap) begin
        stage_valid <= {stage_valid[STAGES-2:0], issue_valid};
      end
    end
  end

  always_comb begin
    inflight_valid = '0;
    inflight_channel = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      inflight_valid[stage] = stage_valid[stage];
      inflight_channel[stage] = channel_q[stage];
    end
  end

  // operation decode one cycle ahead, so every unit's select comes straight from a register
  always_comb begin
    for (int op = 0; op < OPS; op++) begin
      if (offset_of(op) == 0) begin
        prefire[op] = issue_valid;
      end else begin
        prefire[op] = stage_valid[stage_at(op, -1)] & (slot == SLOT_BITS'(slot_at(op, -1)));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire <= '0;
      fire_d1 <= '0;
      fire_d2 <= '0;
    end else begin
      fire <= prefire;
      fire_d1 <= fire;
      fire_d2 <= fire_d1;
    end
  end

  // issue
  assign channel_write = STAGES'(issue_valid);
  assign channel_data = {STAGES{issue_channel}};
  assign corr_i_write = STAGES'(issue_valid);
  assign corr_i_data = {STAGES{issue_i}};
  assign corr_q_write = STAGES'(issue_valid);
  assign corr_q_data = {STAGES{issue_q}};
  assign tag_write = STAGES'(issue_valid);
  assign tag_data = {STAGES{issue_tag}};

  // state memory port
  always_comb begin
    word_out[0] = {phase_q[stage_at(OP_WRITE0, -1)], frequency_q[stage_at(OP_WRITE0, -1)], rate_q[stage_at(OP_WRITE0, -1)]};
    word_out[1] = 64'($signed(p00_q[stage_at(OP_WRITE1, -1)]));
    word_out[2] = 64'($signed(p01_q[stage_at(OP_WRITE2, -1)]));
    word_out[3] = 64'($signed(p02_q[stage_at(OP_WRITE3, -1)]));
    word_out[4] = 64'($signed(p11_q[stage_at(OP_WRITE4, -1)]));
    word_out[5] = 64'($signed(p12_q[stage_at(OP_WRITE5, -1)]));
    word_out[6] = 64'($signed(p22_q[stage_at(OP_WRITE6, -1)]));
    word_out[7] = {17'd0, amplitude_next_q[stage_at(OP_WRITE7, -1)], 12'd0, lock_count_next_q[stage_at(OP_WRITE7, -1)], 5'd0,
                   profile_q[stage_at(OP_WRITE7, -1)]};
  end

  always_comb begin
    request_next = 1'b0;
    write_next = 1'b0;
    request_local = '0;
    address_next = '0;
    wdata_next = '0;
    for (int word = 0; word < 8; word++) begin
      if (prefire[READ_OP[word]]) begin
        request_local = request_channel(READ_OP[word], issue_channel, channel_q);
        request_next = 1'b1;
        address_next = {request_local, 3'(word)};
      end
      if (prefire[WRITE_OP[word]]) begin
        request_local = request_channel(WRITE_OP[word], issue_channel, channel_q);
        request_next = 1'b1;
        write_next = 1'b1;
        address_next = {request_local, 3'(word)};
        wdata_next = word_out[word];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      mem_write <= 1'b0;
      mem_addr <= '0;
    end else begin
      mem_req <= request_next;
      mem_write <= write_next;
      mem_addr <= address_next;
    end
  end

  trk_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (write_next),
    .test_enable(scan_en),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    mem_wdata <= wdata_next;
  end

  // the SRAM's output arrives late in the cycle, so nothing sits in front of this register
  always_ff @(posedge clk) begin
    read_data <= mem_rdata;
  end

  // profile port
  always_comb begin
    profile_next = 1'b0;
    profile_address_next = '0;
    for (int term = 0; term < 7; term++) begin
      if (prefire[PROFILE_OP[term]]) begin
        profile_next = 1'b1;
        profile_address_next = {profile_q[stage_at(PROFILE_OP[term], -1)], 3'(term)};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_valid <= 1'b0;
      prof_addr <= '0;
    end else begin
      prof_valid <= profile_next;
      prof_addr <= profile_address_next;
    end
  end

  // correlation magnitude, max + 3/8 min in amplitude units
  always_comb begin
    abs_i = corr_i_q[stage_at(OP_MAGNITUDE, 0)][19] ? 20'(-corr_i_q[stage_at(OP_MAGNITUDE, 0)]) : corr_i_q[stage_at(OP_MAGNITUDE, 0)];
    abs_q = corr_q_q[stage_at(OP_MAGNITUDE, 0)][19] ? 20'(-corr_q_q[stage_at(OP_MAGNITUDE, 0)]) : corr_q_q[stage_at(OP_MAGNITUDE, 0)];
    larger = (abs_i > abs_q) ? abs_i : abs_q;
    smaller = (abs_i > abs_q) ? abs_q : abs_i;
    magnitude_sum = (25'(larger) << 4) + (25'(smaller) << 2) + (25'(smaller) << 1);
    magnitude_value = (magnitude_sum > 25'd8388607) ? 23'h7f_ffff : magnitude_sum[22:0];
  end

  // amplitude normalization to [0.5, 1)
  always_comb begin
    norm_amplitude = amplitude_q[stage_at(OP_NORMALIZE, 0)];
    if (norm_amplitude < 23'd256) begin
      norm_amplitude = 23'd256;
    end
    norm_leading = 5'd8;
    for (int bit_index = 8; bit_index < 23; bit_index++) begin
      if (norm_amplitude[bit_index]) begin
        norm_leading = 5'(bit_index);
      end
    end
    shift_value = 4'(5'd22 - norm_leading);
    norm_amplitude_value = 24'(norm_amplitude) << shift_value;
    norm_zi_value = 40'($signed(corr_i_q[stage_at(OP_NORMALIZE, 0)])) << (5'(shift_value) + 5'd4);
    norm_zq_value = 40'($signed(corr_q_q[stage_at(OP_NORMALIZE, 0)])) << (5'(shift_value) + 5'd4);
  end

  // the rounding only matters without a shift, since the two dropped bits are zero otherwise
  assign noise_rounded = 26'(noise_term_q[stage_at(OP_NORMALIZE_NOISE, 0)]) + 26'd2;

  always_comb begin
    noise_scaled = 52'(noise_term_q[stage_at(OP_NORMALIZE_NOISE, 0)]) << {norm_shift_q[stage_at(OP_NORMALIZE_NOISE, 0)], 1'b0};
    if (norm_shift_q[stage_at(OP_NORMALIZE_NOISE, 0)] == 4'd0) begin
      noise_value = {16'd0, noise_rounded[25:2]};
    end else if (|noise_scaled[51:41]) begin
      noise_value = 40'h7f_ffff_ffff;
    end else begin
      noise_value = noise_scaled[41:2];
    end
  end

  // amplitude estimate, time constant of 32 epochs
  always_comb begin
    amp_floored = amplitude_q[stage_at(OP_AMPLITUDE, 0)];
    if (amp_floored < 23'd256) begin
      amp_floored = 23'd256;
    end
    amp_step = ($signed(25'(magnitude_q[stage_at(OP_AMPLITUDE, 0)])) - $signed(25'(amp_floored)) + 25'sd16) >>> 5;
    amp_updated = $signed(25'(amp_floored)) + amp_step;
    if (amp_updated < 25'sd256) begin
      amplitude_value = 23'd256;
    end else if (amp_updated > 25'sd8388607) begin
      amplitude_value = 23'h7f_ffff;
    end else begin
      amplitude_value = amp_updated[22:0];
    end
  end

  assign trig_phase = phase_pred_q[stage_at(OP_TRIG, 0)];

  trk_trig_table u_trig (
    .phase      (trig_phase),
    .residual   (trig_residual),
    .cosine     (trig_cosine),
    .sine       (trig_sine)
  );

  assign recip_variance = fire[OP_RECIPROCAL_I] ? s_q[stage_at(OP_RECIPROCAL_I, 0)] : s_q[stage_at(OP_RECIPROCAL_Q, 0)];

  trk_recip_seed u_recip (
    .variance(recip_variance),
    .mantissa(recip_mantissa),
    .exponent(recip_exponent),
    .seed    (recip_seed)
  );

  // lock count from the projection on the predicted phase
  always_comb begin
    lock_p = $signed(lock_p_q[stage_at(OP_LOCK, 0)]);
    lock_q = $signed(lock_q_q[stage_at(OP_LOCK, 0)]);
    lock_q_abs = lock_q[39] ? 41'(-41'(lock_q)) : 41'(lock_q);
    lock_pass = (lock_p > 0) && ({lock_q_abs, 1'b0} <= 42'(lock_p));
    lock_count = lock_count_q[stage_at(OP_LOCK, 0)];
    if (lock_pass) begin
      lock_next = (lock_count == 4'd15) ? 4'd15 : lock_count + 4'd1;
    end else begin
      lock_next = (lock_count == 4'd0) ? 4'd0 : lock_count - 4'd1;
    end
  end

  // adder terms of each operation, widened and shifted to the finest unit
  always_comb begin
    for (int op = 0; op < OPS; op++) begin
      op_term[op] = '0;
      op_add_shift[op] = '0;
    end

    op_term[OP_PHASE_PRED][0] = (52'(phase_q[stage_at(OP_PHASE_PRED, 0)]) << 9);
    op_term[OP_PHASE_PRED][1] = (52'($signed(frequency_q[stage_at(OP_PHASE_PRED, 0)])) << 1);
    op_term[OP_PHASE_PRED][2] = 52'($signed(rate_q[stage_at(OP_PHASE_PRED, 0)]));
    op_add_shift[OP_PHASE_PRED] = 4'd9;

    op_term[OP_FREQUENCY_PRED][0] = 52'($signed(frequency_q[stage_at(OP_FREQUENCY_PRED, 0)]));
    op_term[OP_FREQUENCY_PRED][1] = 52'($signed(rate_q[stage_at(OP_FREQUENCY_PRED, 0)]));

    op_term[OP_B11][0] = (52'($signed(p11_q[stage_at(OP_B11, 0)])) << 6);
    op_term[OP_B11][1] = 52'($signed(p12_q[stage_at(OP_B11, 0)]));
    op_add_shift[OP_B11] = 4'd6;

    op_term[OP_B12][0] = (52'($signed(p12_q[stage_at(OP_B12, 0)])) << 6);
    op_term[OP_B12][1] = 52'($signed(p22_q[stage_at(OP_B12, 0)]));
    op_add_shift[OP_B12] = 4'd6;

    op_term[OP_B02][0] = (52'($signed(p02_q[stage_at(OP_B02, 0)])) << 9);
    op_term[OP_B02][1] = (52'($signed(p12_q[stage_at(OP_B02, 0)])) << 7);
    op_term[OP_B02][2] = 52'($signed(p22_q[stage_at(OP_B02, 0)]));
    op_add_shift[OP_B02] = 4'd9;

    op_term[OP_B01][0] = (52'($signed(p01_q[stage_at(OP_B01, 0)])) << 9);
    op_term[OP_B01][1] = (52'($signed(p11_q[stage_at(OP_B01, 0)])) << 7);
    op_term[OP_B01][2] = 52'($signed(p12_q[stage_at(OP_B01, 0)]));
    op_add_shift[OP_B01] = 4'd9;

    op_term[OP_B00][0] = (52'($signed(p00_q[stage_at(OP_B00, 0)])) << 9);
    op_term[OP_B00][1] = (52'($signed(p01_q[stage_at(OP_B00, 0)])) << 7);
    op_term[OP_B00][2] = 52'($signed(p02_q[stage_at(OP_B00, 0)]));
    op_add_shift[OP_B00] = 4'd9;

    op_term[OP_PRED_P22][0] = 52'($signed(p22_q[stage_at(OP_PRED_P22, 0)]));
    op_term[OP_PRED_P22][1] = (52'($signed(q22_q[stage_at(OP_PRED_P22, 0)])) << 4);

    op_term[OP_PRED_P12][0] = 52'($signed(b12_q[stage_at(OP_PRED_P12, 0)]));
    op_term[OP_PRED_P12][1] = 52'($signed(q12_q[stage_at(OP_PRED_P12, 0)]));

    op_term[OP_PRED_P11][0] = (52'($signed(b11_q[stage_at(OP_PRED_P11, 0)])) << 6);
    op_term[OP_PRED_P11][1] = 52'($signed(b12_q[stage_at(OP_PRED_P11, 0)]));
    op_term[OP_PRED_P11][2] = (52'($signed(q11_q[stage_at(OP_PRED_P11, 0)])) << 2);
    op_add_shift[OP_PRED_P11] = 4'd6;

    op_term[OP_PRED_P02][0] = 52'($signed(b02_q[stage_at(OP_PRED_P02, 0)]));
    op_term[OP_PRED_P02][1] = (52'($signed(q02_q[stage_at(OP_PRED_P02, 0)])) << 2);

    op_term[OP_PRED_P01][0] = (52'($signed(b01_q[stage_at(OP_PRED_P01, 0)])) << 6);
    op_term[OP_PRED_P01][1] = 52'($signed(b02_q[stage_at(OP_PRED_P01, 0)]));
    op_term[OP_PRED_P01][2] = (52'($signed(q01_q[stage_at(OP_PRED_P01, 0)])) << 4);
    op_add_shift[OP_PRED_P01] = 4'd6;

    op_term[OP_PRED_P00][0] = (52'($signed(b00_q[stage_at(OP_PRED_P00, 0)])) << 9);
    op_term[OP_PRED_P00][1] = (52'($signed(b01_q[stage_at(OP_PRED_P00, 0)])) << 7);
    op_term[OP_PRED_P00][2] = 52'($signed(b02_q[stage_at(OP_PRED_P00, 0)]));
    op_term[OP_PRED_P00][3] = (52'($signed(q00_q[stage_at(OP_PRED_P00, 0)])) << 9);
    op_add_shift[OP_PRED_P00] = 4'd9;

    op_term[OP_NI0][0] = 52'($signed(zi_q[stage_at(OP_NI0, 0)]));
    op_term[OP_NI0][1] = -52'($signed(mc_q[stage_at(OP_NI0, 0)]));

    op_term[OP_NQ0][0] = 52'($signed(zq_q[stage_at(OP_NQ0, 0)]));
    op_term[OP_NQ0][1] = -52'($signed(ms_q[stage_at(OP_NQ0, 0)]));

    op_term[OP_PHASE_I][0] = 52'(phase_pred_q[stage_at(OP_PHASE_I, 0)]);
    op_term[OP_PHASE_I][1] = 52'($signed(phase_step_q[stage_at(OP_PHASE_I, 0)]));

    op_term[OP_RESIDUAL_Q][0] = 52'($signed(residual_q[stage_at(OP_RESIDUAL_Q, 0)]));
    op_term[OP_RESIDUAL_Q][1] = 52'($signed(phase_step_q[stage_at(OP_RESIDUAL_Q, 0)]));

    op_term[OP_FREQUENCY_WORD][0] = 52'($signed(frequency_q[stage_at(OP_FREQUENCY_WORD, 0)]));
    op_term[OP_FREQUENCY_WORD][1] = 52'($signed(rate_q[stage_at(OP_FREQUENCY_WORD, 0)]));

    op_term[OP_PHASE_CORRECTION][0] = 52'(phase_q[stage_at(OP_PHASE_CORRECTION, 0)]);
    op_term[OP_PHASE_CORRECTION][1] = -52'(phase_pred_q[stage_at(OP_PHASE_CORRECTION, 0)]);
  end

  // one adder operation per cycle at most, so the terms are an AND-OR selection
  always_comb begin
    add_term = '0;
    add_shift = '0;
    for (int op = 0; op < OPS; op++) begin
      for (int term = 0; term < 4; term++) begin
        add_term[term] = add_term[term] | ({52{fire[op]}} & op_term[op][term]);
      end
      add_shift = add_shift | ({4{fire[op]}} & op_add_shift[op]);
    end
  end

  assign add_half = (add_shift == 4'd0) ? 55'sd0 : (55'sd1 <<< (add_shift - 4'd1));
  assign add_sum = 55'($signed(add_term[0])) + 55'($signed(add_term[1])) + 55'($signed(add_term[2]))
                 + 55'($signed(add_term[3])) + add_half;
  assign adder_result = 56'(add_sum >>> add_shift);

  // each lane takes the operation that the schedule gives it in this cycle
  always_comb begin
    lane_a = '0;
    lane_b = '0;
    lane_negate = '0;
    lane_shift = '0;
    lane_addend = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int op = 0; op < OPS; op++) begin
        if (lane_of(op) == lane) begin
          lane_a[lane] = lane_a[lane] | ({24{fire[op]}} & op_a[op]);
          lane_b[lane] = lane_b[lane] | ({24{fire[op]}} & op_b[op]);
          lane_negate[lane] = lane_negate[lane] | (fire[op] & op_negate[op]);
          lane_shift[lane] = lane_shift[lane] | ({6{fire[op]}} & op_shift[op]);
          lane_addend[lane] = lane_addend[lane] | ({40{fire_d2[op]}} & op_addend[op]);
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    trk_mac_lane u_lane (
      .clk      (clk),
      .operand_a(lane_a[lane]),
      .operand_b(lane_b[lane]),
      .negate   (lane_negate[lane]),
      .shift    (lane_shift[lane]),
      .addend   (lane_addend[lane]),
      .sum      (lane_sum[lane])
    );

    assign lane_result[lane] = 56'($signed(lane_sum[lane]));
  end

  // operands read at the offset, the addend two cycles later
  always_comb begin
    op_a = '0;
    op_b = '0;
    op_negate = '0;
    op_shift = '0;
    op_addend = '0;

    op_a[OP_MC] = amplitude_norm_q[stage_at(OP_MC, 0)];
    op_b[OP_MC] = 24'($signed(cosine_q[stage_at(OP_MC, 0)]));
    op_shift[OP_MC] = 6'd15;

    op_a[OP_MS] = amplitude_norm_q[stage_at(OP_MS, 0)];
    op_b[OP_MS] = 24'($signed(sine_q[stage_at(OP_MS, 0)]));
    op_shift[OP_MS] = 6'd15;

    op_a[OP_HI] = ms_q[stage_at(OP_HI, 0)];
    op_b[OP_HI] = TWO_PI;
    op_negate[OP_HI] = 1'b1;
    op_shift[OP_HI] = 6'd23;

    op_a[OP_HQ] = mc_q[stage_at(OP_HQ, 0)];
    op_b[OP_HQ] = TWO_PI;
    op_shift[OP_HQ] = 6'd23;

    op_a[OP_NI] = hi_q[stage_at(OP_NI, 0)];
    op_b[OP_NI] = 24'($signed(residual_q[stage_at(OP_NI, 0)]));
    op_negate[OP_NI] = 1'b1;
    op_shift[OP_NI] = 6'd13;
    op_addend[OP_NI] = ni0_q[stage_at(OP_NI, 2)];

    op_a[OP_HHI] = hi_q[stage_at(OP_HHI, 0)];
    op_b[OP_HHI] = hi_q[stage_at(OP_HHI, 0)];
    op_shift[OP_HHI] = 6'd23;

    op_a[OP_HHQ] = hq_q[stage_at(OP_HHQ, 0)];
    op_b[OP_HHQ] = hq_q[stage_at(OP_HHQ, 0)];
    op_shift[OP_HHQ] = 6'd23;

    op_a[OP_LOCK_P_C] = 24'($signed(corr_i_q[stage_at(OP_LOCK_P_C, 0)]));
    op_b[OP_LOCK_P_C] = 24'($signed(cosine_q[stage_at(OP_LOCK_P_C, 0)]));
    op_shift[OP_LOCK_P_C] = 6'd15;

    op_a[OP_LOCK_P_S] = 24'($signed(corr_q_q[stage_at(OP_LOCK_P_S, 0)]));
    op_b[OP_LOCK_P_S] = 24'($signed(sine_q[stage_at(OP_LOCK_P_S, 0)]));
    op_shift[OP_LOCK_P_S] = 6'd15;
    op_addend[OP_LOCK_P_S] = lock_p_q[stage_at(OP_LOCK_P_S, 2)];

    op_a[OP_LOCK_Q_C] = 24'($signed(corr_q_q[stage_at(OP_LOCK_Q_C, 0)]));
    op_b[OP_LOCK_Q_C] = 24'($signed(cosine_q[stage_at(OP_LOCK_Q_C, 0)]));
    op_shift[OP_LOCK_Q_C] = 6'd15;

    op_a[OP_LOCK_Q_S] = 24'($signed(corr_i_q[stage_at(OP_LOCK_Q_S, 0)]));
    op_b[OP_LOCK_Q_S] = 24'($signed(sine_q[stage_at(OP_LOCK_Q_S, 0)]));
    op_negate[OP_LOCK_Q_S] = 1'b1;
    op_shift[OP_LOCK_Q_S] = 6'd15;
    op_addend[OP_LOCK_Q_S] = lock_q_q[stage_at(OP_LOCK_Q_S, 2)];

    op_a[OP_S_I] = hhi_q[stage_at(OP_S_I, 0)];
    op_b[OP_S_I] = view(p00_q[stage_at(OP_S_I, 0)], 11);
    op_shift[OP_S_I] = 6'd14;
    op_addend[OP_S_I] = noise_q[stage_at(OP_S_I, 2)];

    op_a[OP_T_I] = mantissa_q[stage_at(OP_T_I, 0)];
    op_b[OP_T_I] = seed_q[stage_at(OP_T_I, 0)];
    op_negate[OP_T_I] = 1'b1;
    op_shift[OP_T_I] = 6'd22;
    op_addend[OP_T_I] = NEWTON_TWO;

    op_a[OP_Y_I] = seed_q[stage_at(OP_Y_I, 0)];
    op_b[OP_Y_I] = t_q[stage_at(OP_Y_I, 0)];
    op_shift[OP_Y_I] = 6'd22;

    op_a[OP_G0_I] = view(p00_q[stage_at(OP_G0_I, 0)], 11);
    op_b[OP_G0_I] = hi_q[stage_at(OP_G0_I, 0)];
    op_shift[OP_G0_I] = 6'd23;

    op_a[OP_G1_I] = view(p01_q[stage_at(OP_G1_I, 0)], 12);
    op_b[OP_G1_I] = hi_q[stage_at(OP_G1_I, 0)];
    op_shift[OP_G1_I] = 6'd23;

    op_a[OP_G2_I] = view(p02_q[stage_at(OP_G2_I, 0)], 12);
    op_b[OP_G2_I] = hi_q[stage_at(OP_G2_I, 0)];
    op_shift[OP_G2_I] = 6'd23;

    op_a[OP_K0_I] = g0_q[stage_at(OP_K0_I, 0)];
    op_b[OP_K0_I] = y_q[stage_at(OP_K0_I, 0)];
    op_shift[OP_K0_I] = exponent_q[stage_at(OP_K0_I, 0)] - 6'd4;

    op_a[OP_K1_I] = g1_q[stage_at(OP_K1_I, 0)];
    op_b[OP_K1_I] = y_q[stage_at(OP_K1_I, 0)];
    op_shift[OP_K1_I] = exponent_q[stage_at(OP_K1_I, 0)] - 6'd4;

    op_a[OP_K2_I] = g2_q[stage_at(OP_K2_I, 0)];
    op_b[OP_K2_I] = y_q[stage_at(OP_K2_I, 0)];
    op_shift[OP_K2_I] = exponent_q[stage_at(OP_K2_I, 0)] - 6'd3;

    op_a[OP_PHASE_STEP] = k0_q[stage_at(OP_PHASE_STEP, 0)];
    op_b[OP_PHASE_STEP] = view(ni_q[stage_at(OP_PHASE_STEP, 0)], 4);
    op_shift[OP_PHASE_STEP] = 6'd23;

    op_a[OP_FREQUENCY_I] = k1_q[stage_at(OP_FREQUENCY_I, 0)];
    op_b[OP_FREQUENCY_I] = view(ni_q[stage_at(OP_FREQUENCY_I, 0)], 4);
    op_shift[OP_FREQUENCY_I] = 6'd16;
    op_addend[OP_FREQUENCY_I] = 40'($signed(frequency_pred_q[stage_at(OP_FREQUENCY_I, 2)]));

    op_a[OP_RATE_I] = k2_q[stage_at(OP_RATE_I, 0)];
    op_b[OP_RATE_I] = view(ni_q[stage_at(OP_RATE_I, 0)], 4);
    op_shift[OP_RATE_I] = 6'd21;
    op_addend[OP_RATE_I] = 40'($signed(rate_q[stage_at(OP_RATE_I, 2)]));

    op_a[OP_P00_I] = k0_q[stage_at(OP_P00_I, 0)];
    op_b[OP_P00_I] = g0_q[stage_at(OP_P00_I, 0)];
    op_negate[OP_P00_I] = 1'b1;
    op_shift[OP_P00_I] = 6'd6;
    op_addend[OP_P00_I] = p00_q[stage_at(OP_P00_I, 2)];

    op_a[OP_P01_I] = k0_q[stage_at(OP_P01_I, 0)];
    op_b[OP_P01_I] = g1_q[stage_at(OP_P01_I, 0)];
    op_negate[OP_P01_I] = 1'b1;
    op_shift[OP_P01_I] = 6'd5;
    op_addend[OP_P01_I] = p01_q[stage_at(OP_P01_I, 2)];

    op_a[OP_P02_I] = k0_q[stage_at(OP_P02_I, 0)];
    op_b[OP_P02_I] = g2_q[stage_at(OP_P02_I, 0)];
    op_negate[OP_P02_I] = 1'b1;
    op_shift[OP_P02_I] = 6'd5;
    op_addend[OP_P02_I] = p02_q[stage_at(OP_P02_I, 2)];

    op_a[OP_P11_I] = k1_q[stage_at(OP_P11_I, 0)];
    op_b[OP_P11_I] = g1_q[stage_at(OP_P11_I, 0)];
    op_negate[OP_P11_I] = 1'b1;
    op_shift[OP_P11_I] = 6'd4;
    op_addend[OP_P11_I] = p11_q[stage_at(OP_P11_I, 2)];

    op_a[OP_P12_I] = k1_q[stage_at(OP_P12_I, 0)];
    op_b[OP_P12_I] = g2_q[stage_at(OP_P12_I, 0)];
    op_negate[OP_P12_I] = 1'b1;
    op_shift[OP_P12_I] = 6'd4;
    op_addend[OP_P12_I] = p12_q[stage_at(OP_P12_I, 2)];

    op_a[OP_P22_I] = k2_q[stage_at(OP_P22_I, 0)];
    op_b[OP_P22_I] = g2_q[stage_at(OP_P22_I, 0)];
    op_negate[OP_P22_I] = 1'b1;
    op_shift[OP_P22_I] = 6'd3;
    op_addend[OP_P22_I] = p22_q[stage_at(OP_P22_I, 2)];

    op_a[OP_NQ] = hq_q[stage_at(OP_NQ, 0)];
    op_b[OP_NQ] = residual_q_q[stage_at(OP_NQ, 0)];
    op_negate[OP_NQ] = 1'b1;
    op_shift[OP_NQ] = 6'd13;
    op_addend[OP_NQ] = nq0_q[stage_at(OP_NQ, 2)];

    op_a[OP_S_Q] = hhq_q[stage_at(OP_S_Q, 0)];
    op_b[OP_S_Q] = view(p00_q[stage_at(OP_S_Q, 0)], 11);
    op_shift[OP_S_Q] = 6'd14;
    op_addend[OP_S_Q] = noise_q[stage_at(OP_S_Q, 2)];

    op_a[OP_T_Q] = mantissa_q[stage_at(OP_T_Q, 0)];
    op_b[OP_T_Q] = seed_q[stage_at(OP_T_Q, 0)];
    op_negate[OP_T_Q] = 1'b1;
    op_shift[OP_T_Q] = 6'd22;
    op_addend[OP_T_Q] = NEWTON_TWO;

    op_a[OP_Y_Q] = seed_q[stage_at(OP_Y_Q, 0)];
    op_b[OP_Y_Q] = t_q[stage_at(OP_Y_Q, 0)];
    op_shift[OP_Y_Q] = 6'd22;

    op_a[OP_G0_Q] = view(p00_q[stage_at(OP_G0_Q, 0)], 11);
    op_b[OP_G0_Q] = hq_q[stage_at(OP_G0_Q, 0)];
    op_shift[OP_G0_Q] = 6'd23;

    op_a[OP_G1_Q] = view(p01_q[stage_at(OP_G1_Q, 0)], 12);
    op_b[OP_G1_Q] = hq_q[stage_at(OP_G1_Q, 0)];
    op_shift[OP_G1_Q] = 6'd23;

    op_a[OP_G2_Q] = view(p02_q[stage_at(OP_G2_Q, 0)], 12);
    op_b[OP_G2_Q] = hq_q[stage_at(OP_G2_Q, 0)];
    op_shift[OP_G2_Q] = 6'd23;

    op_a[OP_K0_Q] = g0_q[stage_at(OP_K0_Q, 0)];
    op_b[OP_K0_Q] = y_q[stage_at(OP_K0_Q, 0)];
    op_shift[OP_K0_Q] = exponent_q[stage_at(OP_K0_Q, 0)] - 6'd4;

    op_a[OP_K1_Q] = g1_q[stage_at(OP_K1_Q, 0)];
    op_b[OP_K1_Q] = y_q[stage_at(OP_K1_Q, 0)];
    op_shift[OP_K1_Q] = exponent_q[stage_at(OP_K1_Q, 0)] - 6'd4;

    op_a[OP_K2_Q] = g2_q[stage_at(OP_K2_Q, 0)];
    op_b[OP_K2_Q] = y_q[stage_at(OP_K2_Q, 0)];
    op_shift[OP_K2_Q] = exponent_q[stage_at(OP_K2_Q, 0)] - 6'd3;

    op_a[OP_PHASE_Q] = k0_q[stage_at(OP_PHASE_Q, 0)];
    op_b[OP_PHASE_Q] = view(nq_q[stage_at(OP_PHASE_Q, 0)], 4);
    op_shift[OP_PHASE_Q] = 6'd23;
    op_addend[OP_PHASE_Q] = 40'(phase_q[stage_at(OP_PHASE_Q, 2)]);

    op_a[OP_FREQUENCY_Q] = k1_q[stage_at(OP_FREQUENCY_Q, 0)];
    op_b[OP_FREQUENCY_Q] = view(nq_q[stage_at(OP_FREQUENCY_Q, 0)], 4);
    op_shift[OP_FREQUENCY_Q] = 6'd16;
    op_addend[OP_FREQUENCY_Q] = 40'($signed(frequency_q[stage_at(OP_FREQUENCY_Q, 2)]));

    op_a[OP_RATE_Q] = k2_q[stage_at(OP_RATE_Q, 0)];
    op_b[OP_RATE_Q] = view(nq_q[stage_at(OP_RATE_Q, 0)], 4);
    op_shift[OP_RATE_Q] = 6'd21;
    op_addend[OP_RATE_Q] = 40'($signed(rate_q[stage_at(OP_RATE_Q, 2)]));

    op_a[OP_P00_Q] = k0_q[stage_at(OP_P00_Q, 0)];
    op_b[OP_P00_Q] = g0_q[stage_at(OP_P00_Q, 0)];
    op_negate[OP_P00_Q] = 1'b1;
    op_shift[OP_P00_Q] = 6'd6;
    op_addend[OP_P00_Q] = p00_q[stage_at(OP_P00_Q, 2)];

    op_a[OP_P01_Q] = k0_q[stage_at(OP_P01_Q, 0)];
    op_b[OP_P01_Q] = g1_q[stage_at(OP_P01_Q, 0)];
    op_negate[OP_P01_Q] = 1'b1;
    op_shift[OP_P01_Q] = 6'd5;
    op_addend[OP_P01_Q] = p01_q[stage_at(OP_P01_Q, 2)];

    op_a[OP_P02_Q] = k0_q[stage_at(OP_P02_Q, 0)];
    op_b[OP_P02_Q] = g2_q[stage_at(OP_P02_Q, 0)];
    op_negate[OP_P02_Q] = 1'b1;
    op_shift[OP_P02_Q] = 6'd5;
    op_addend[OP_P02_Q] = p02_q[stage_at(OP_P02_Q, 2)];

    op_a[OP_P11_Q] = k1_q[stage_at(OP_P11_Q, 0)];
    op_b[OP_P11_Q] = g1_q[stage_at(OP_P11_Q, 0)];
    op_negate[OP_P11_Q] = 1'b1;
    op_shift[OP_P11_Q] = 6'd4;
    op_addend[OP_P11_Q] = p11_q[stage_at(OP_P11_Q, 2)];

    op_a[OP_P12_Q] = k1_q[stage_at(OP_P12_Q, 0)];
    op_b[OP_P12_Q] = g2_q[stage_at(OP_P12_Q, 0)];
    op_negate[OP_P12_Q] = 1'b1;
    op_shift[OP_P12_Q] = 6'd4;
    op_addend[OP_P12_Q] = p12_q[stage_at(OP_P12_Q, 2)];

    op_a[OP_P22_Q] = k2_q[stage_at(OP_P22_Q, 0)];
    op_b[OP_P22_Q] = g2_q[stage_at(OP_P22_Q, 0)];
    op_negate[OP_P22_Q] = 1'b1;
    op_shift[OP_P22_Q] = 6'd3;
    op_addend[OP_P22_Q] = p22_q[stage_at(OP_P22_Q, 2)];
  end

  // results into the stage registers of the update that produced them
  always_comb begin
    profile_write = '0;
    profile_data = '0;
    if (fire_d2[OP_READ7]) begin
      profile_write[stage_at(OP_READ7, 3)] = 1'b1;
      profile_data[stage_at(OP_READ7, 3)] = read_data[2:0];
    end
  end

  always_comb begin
    lock_count_write = '0;
    lock_count_data = '0;
    if (fire_d2[OP_READ7]) begin
      lock_count_write[stage_at(OP_READ7, 3)] = 1'b1;
      lock_count_data[stage_at(OP_READ7, 3)] = read_data[11:8];
    end
  end

  always_comb begin
    amplitude_write = '0;
    amplitude_data = '0;
    if (fire_d2[OP_READ7]) begin
      amplitude_write[stage_at(OP_READ7, 3)] = 1'b1;
      amplitude_data[stage_at(OP_READ7, 3)] = read_data[46:24];
    end
  end

  always_comb begin
    phase_write = '0;
    phase_data = '0;
    if (fire_d2[OP_READ0]) begin
      phase_write[stage_at(OP_READ0, 3)] = 1'b1;
      phase_data[stage_at(OP_READ0, 3)] = read_data[63:48];
    end
    if (fire_d2[OP_PHASE_Q]) begin
      phase_write[stage_at(OP_PHASE_Q, 3)] = 1'b1;
      phase_data[stage_at(OP_PHASE_Q, 3)] = lane_result[lane_of(OP_PHASE_Q)][15:0];
    end
    if (fire[OP_PHASE_I]) begin
      phase_write[stage_at(OP_PHASE_I, 1)] = 1'b1;
      phase_data[stage_at(OP_PHASE_I, 1)] = adder_result[15:0];
    end
  end

  always_comb begin
    frequency_write = '0;
    frequency_data = '0;
    if (fire_d2[OP_READ0]) begin
      frequency_write[stage_at(OP_READ0, 3)] = 1'b1;
      frequency_data[stage_at(OP_READ0, 3)] = read_data[47:16];
    end
    if (fire_d2[OP_FREQUENCY_I]) begin
      frequency_write[stage_at(OP_FREQUENCY_I, 3)] = 1'b1;
      frequency_data[stage_at(OP_FREQUENCY_I, 3)] = saturate_32(lane_result[lane_of(OP_FREQUENCY_I)]);
    end
    if (fire_d2[OP_FREQUENCY_Q]) begin
      frequency_write[stage_at(OP_FREQUENCY_Q, 3)] = 1'b1;
      frequency_data[stage_at(OP_FREQUENCY_Q, 3)] = saturate_32(lane_result[lane_of(OP_FREQUENCY_Q)]);
    end
  end

  always_comb begin
    rate_write = '0;
    rate_data = '0;
    if (fire_d2[OP_READ0]) begin
      rate_write[stage_at(OP_READ0, 3)] = 1'b1;
      rate_data[stage_at(OP_READ0, 3)] = read_data[15:0];
    end
    if (fire_d2[OP_RATE_I]) begin
      rate_write[stage_at(OP_RATE_I, 3)] = 1'b1;
      rate_data[stage_at(OP_RATE_I, 3)] = saturate_16(lane_result[lane_of(OP_RATE_I)]);
    end
    if (fire_d2[OP_RATE_Q]) begin
      rate_write[stage_at(OP_RATE_Q, 3)] = 1'b1;
      rate_data[stage_at(OP_RATE_Q, 3)] = saturate_16(lane_result[lane_of(OP_RATE_Q)]);
    end
  end

  always_comb begin
    p00_write = '0;
    p00_data = '0;
    if (fire_d2[OP_READ1]) begin
      p00_write[stage_at(OP_READ1, 3)] = 1'b1;
      p00_data[stage_at(OP_READ1, 3)] = read_data[39:0];
    end
    if (fire_d2[OP_P00_I]) begin
      p00_write[stage_at(OP_P00_I, 3)] = 1'b1;
      p00_data[stage_at(OP_P00_I, 3)] = saturate_40(lane_result[lane_of(OP_P00_I)]);
    end
    if (fire_d2[OP_P00_Q]) begin
      p00_write[stage_at(OP_P00_Q, 3)] = 1'b1;
      p00_data[stage_at(OP_P00_Q, 3)] = saturate_40(lane_result[lane_of(OP_P00_Q)]);
    end
    if (fire[OP_PRED_P00]) begin
      p00_write[stage_at(OP_PRED_P00, 1)] = 1'b1;
      p00_data[stage_at(OP_PRED_P00, 1)] = saturate_40(adder_result);
    end
  end

  always_comb begin
    p01_write = '0;
    p01_data = '0;
    if (fire_d2[OP_READ2]) begin
      p01_write[stage_at(OP_READ2, 3)] = 1'b1;
      p01_data[stage_at(OP_READ2, 3)] = read_data[39:0];
    end
    if (fire_d2[OP_P01_I]) begin
      p01_write[stage_at(OP_P01_I, 3)] = 1'b1;
      p01_data[stage_at(OP_P01_I, 3)] = saturate_40(lane_result[lane_of(OP_P01_I)]);
    end
    if (fire_d2[OP_P01_Q]) begin
      p01_write[stage_at(OP_P01_Q, 3)] = 1'b1;
      p01_data[stage_at(OP_P01_Q, 3)] = saturate_40(lane_result[lane_of(OP_P01_Q)]);
    end
    if (fire[OP_PRED_P01]) begin
      p01_write[stage_at(OP_PRED_P01, 1)] = 1'b1;
      p01_data[stage_at(OP_PRED_P01, 1)] = saturate_40(adder_result);
    end
  end

  always_comb begin
    p02_write = '0;
    p02_data = '0;
    if (fire_d2[OP_READ3]) begin
      p02_write[stage_at(OP_READ3, 3)] = 1'b1;
      p02_data[stage_at(OP_READ3, 3)] = read_data[39:0];
    end
    if (fire_d2[OP_P02_I]) begin
      p02_write[stage_at(OP_P02_I, 3)] = 1'b1;
      p02_data[stage_at(OP_P02_I, 3)] = saturate_40(lane_result[lane_of(OP_P02_I)]);
    end
    if (fire_d2[OP_P02_Q]) begin
      p02_write[stage_at(OP_P02_Q, 3)] = 1'b1;
      p02_data[stage_at(OP_P02_Q, 3)] = saturate_40(lane_result[lane_of(OP_P02_Q)]);
    end
    if (fire[OP_PRED_P02]) begin
      p02_write[stage_at(OP_PRED_P02, 1)] = 1'b1;
      p02_data[stage_at(OP_PRED_P02, 1)] = saturate_40(adder_result);
    end
  end

  always_comb begin
    p11_write = '0;
    p11_data = '0;
    if (fire_d2[OP_READ4]) begin
      p11_write[stage_at(OP_READ4, 3)] = 1'b1;
      p11_data[stage_at(OP_READ4, 3)] = read_data[39:0];
    end
    if (fire_d2[OP_P11_I]) begin
      p11_write[stage_at(OP_P11_I, 3)] = 1'b1;
      p11_data[stage_at(OP_P11_I, 3)] = saturate_40(lane_result[lane_of(OP_P11_I)]);
    end
    if (fire_d2[OP_P11_Q]) begin
      p11_write[stage_at(OP_P11_Q, 3)] = 1'b1;
      p11_data[stage_at(OP_P11_Q, 3)] = saturate_40(lane_result[lane_of(OP_P11_Q)]);
    end
    if (fire[OP_PRED_P11]) begin
      p11_write[stage_at(OP_PRED_P11, 1)] = 1'b1;
      p11_data[stage_at(OP_PRED_P11, 1)] = saturate_40(adder_result);
    end
  end

  always_comb begin
    p12_write = '0;
    p12_data = '0;
    if (fire_d2[OP_READ5]) begin
      p12_write[stage_at(OP_READ5, 3)] = 1'b1;
      p12_data[stage_at(OP_READ5, 3)] = read_data[39:0];
    end
    if (fire_d2[OP_P12_I]) begin
      p12_write[stage_at(OP_P12_I, 3)] = 1'b1;
      p12_data[stage_at(OP_P12_I, 3)] = saturate_40(lane_result[lane_of(OP_P12_I)]);
    end
    if (fire_d2[OP_P12_Q]) begin
      p12_write[stage_at(OP_P12_Q, 3)] = 1'b1;
      p12_data[stage_at(OP_P12_Q, 3)] = saturate_40(lane_result[lane_of(OP_P12_Q)]);
    end
    if (fire[OP_PRED_P12]) begin
      p12_write[stage_at(OP_PRED_P12, 1)] = 1'b1;
      p12_data[stage_at(OP_PRED_P12, 1)] = saturate_40(adder_result);
    end
  end

  always_comb begin
    p22_write = '0;
    p22_data = '0;
    if (fire_d2[OP_READ6]) begin
      p22_write[stage_at(OP_READ6, 3)] = 1'b1;
      p22_data[stage_at(OP_READ6, 3)] = read_data[39:0];
    end
    if (fire_d2[OP_P22_I]) begin
      p22_write[stage_at(OP_P22_I, 3)] = 1'b1;
      p22_data[stage_at(OP_P22_I, 3)] = saturate_40(lane_result[lane_of(OP_P22_I)]);
    end
    if (fire_d2[OP_P22_Q]) begin
      p22_write[stage_at(OP_P22_Q, 3)] = 1'b1;
      p22_data[stage_at(OP_P22_Q, 3)] = saturate_40(lane_result[lane_of(OP_P22_Q)]);
    end
    if (fire[OP_PRED_P22]) begin
      p22_write[stage_at(OP_PRED_P22, 1)] = 1'b1;
      p22_data[stage_at(OP_PRED_P22, 1)] = saturate_40(adder_result);
    end
  end

  always_comb begin
    q00_write = '0;
    q00_data = '0;
    if (fire_d1[OP_PROFILE0]) begin
      q00_write[stage_at(OP_PROFILE0, 2)] = 1'b1;
      q00_data[stage_at(OP_PROFILE0, 2)] = prof_data;
    end
  end

  always_comb begin
    q01_write = '0;
    q01_data = '0;
    if (fire_d1[OP_PROFILE1]) begin
      q01_write[stage_at(OP_PROFILE1, 2)] = 1'b1;
      q01_data[stage_at(OP_PROFILE1, 2)] = prof_data;
    end
  end

  always_comb begin
    q02_write = '0;
    q02_data = '0;
    if (fire_d1[OP_PROFILE2]) begin
      q02_write[stage_at(OP_PROFILE2, 2)] = 1'b1;
      q02_data[stage_at(OP_PROFILE2, 2)] = prof_data;
    end
  end

  always_comb begin
    q11_write = '0;
    q11_data = '0;
    if (fire_d1[OP_PROFILE3]) begin
      q11_write[stage_at(OP_PROFILE3, 2)] = 1'b1;
      q11_data[stage_at(OP_PROFILE3, 2)] = prof_data;
    end
  end

  always_comb begin
    q12_write = '0;
    q12_data = '0;
    if (fire_d1[OP_PROFILE4]) begin
      q12_write[stage_at(OP_PROFILE4, 2)] = 1'b1;
      q12_data[stage_at(OP_PROFILE4, 2)] = prof_data;
    end
  end

  always_comb begin
    q22_write = '0;
    q22_data = '0;
    if (fire_d1[OP_PROFILE5]) begin
      q22_write[stage_at(OP_PROFILE5, 2)] = 1'b1;
      q22_data[stage_at(OP_PROFILE5, 2)] = prof_data;
    end
  end

  always_comb begin
    noise_term_write = '0;
    noise_term_data = '0;
    if (fire_d1[OP_PROFILE6]) begin
      noise_term_write[stage_at(OP_PROFILE6, 2)] = 1'b1;
      noise_term_data[stage_at(OP_PROFILE6, 2)] = prof_data;
    end
  end

  always_comb begin
    magnitude_write = '0;
    magnitude_data = '0;
    if (fire[OP_MAGNITUDE]) begin
      magnitude_write[stage_at(OP_MAGNITUDE, 1)] = 1'b1;
      magnitude_data[stage_at(OP_MAGNITUDE, 1)] = magnitude_value;
    end
  end

  always_comb begin
    amplitude_norm_write = '0;
    amplitude_norm_data = '0;
    if (fire[OP_NORMALIZE]) begin
      amplitude_norm_write[stage_at(OP_NORMALIZE, 1)] = 1'b1;
      amplitude_norm_data[stage_at(OP_NORMALIZE, 1)] = norm_amplitude_value;
    end
  end

  always_comb begin
    zi_write = '0;
    zi_data = '0;
    if (fire[OP_NORMALIZE]) begin
      zi_write[stage_at(OP_NORMALIZE, 1)] = 1'b1;
      zi_data[stage_at(OP_NORMALIZE, 1)] = norm_zi_value;
    end
  end

  always_comb begin
    zq_write = '0;
    zq_data = '0;
    if (fire[OP_NORMALIZE]) begin
      zq_write[stage_at(OP_NORMALIZE, 1)] = 1'b1;
      zq_data[stage_at(OP_NORMALIZE, 1)] = norm_zq_value;
    end
  end

  always_comb begin
    norm_shift_write = '0;
    norm_shift_data = '0;
    if (fire[OP_NORMALIZE]) begin
      norm_shift_write[stage_at(OP_NORMALIZE, 1)] = 1'b1;
      norm_shift_data[stage_at(OP_NORMALIZE, 1)] = shift_value;
    end
  end

  always_comb begin
    noise_write = '0;
    noise_data = '0;
    if (fire[OP_NORMALIZE_NOISE]) begin
      noise_write[stage_at(OP_NORMALIZE_NOISE, 1)] = 1'b1;
      noise_data[stage_at(OP_NORMALIZE_NOISE, 1)] = noise_value;
    end
  end

  always_comb begin
    amplitude_next_write = '0;
    amplitude_next_data = '0;
    if (fire[OP_AMPLITUDE]) begin
      amplitude_next_write[stage_at(OP_AMPLITUDE, 1)] = 1'b1;
      amplitude_next_data[stage_at(OP_AMPLITUDE, 1)] = amplitude_value;
    end
  end

  always_comb begin
    phase_pred_write = '0;
    phase_pred_data = '0;
    if (fire[OP_PHASE_PRED]) begin
      phase_pred_write[stage_at(OP_PHASE_PRED, 1)] = 1'b1;
      phase_pred_data[stage_at(OP_PHASE_PRED, 1)] = adder_result[15:0];
    end
  end

  always_comb begin
    frequency_pred_write = '0;
    frequency_pred_data = '0;
    if (fire[OP_FREQUENCY_PRED]) begin
      frequency_pred_write[stage_at(OP_FREQUENCY_PRED, 1)] = 1'b1;
      frequency_pred_data[stage_at(OP_FREQUENCY_PRED, 1)] = saturate_32(adder_result);
    end
  end

  always_comb begin
    residual_write = '0;
    residual_data = '0;
    if (fire[OP_TRIG]) begin
      residual_write[stage_at(OP_TRIG, 1)] = 1'b1;
      residual_data[stage_at(OP_TRIG, 1)] = trig_residual;
    end
  end

  always_comb begin
    cosine_write = '0;
    cosine_data = '0;
    if (fire[OP_TRIG]) begin
      cosine_write[stage_at(OP_TRIG, 1)] = 1'b1;
      cosine_data[stage_at(OP_TRIG, 1)] = trig_cosine;
    end
  end

  always_comb begin
    sine_write = '0;
    sine_data = '0;
    if (fire[OP_TRIG]) begin
      sine_write[stage_at(OP_TRIG, 1)] = 1'b1;
      sine_data[stage_at(OP_TRIG, 1)] = trig_sine;
    end
  end

  always_comb begin
    b00_write = '0;
    b00_data = '0;
    if (fire[OP_B00]) begin
      b00_write[stage_at(OP_B00, 1)] = 1'b1;
      b00_data[stage_at(OP_B00, 1)] = saturate_40(adder_result);
    end
  end

  always_comb begin
    b01_write = '0;
    b01_data = '0;
    if (fire[OP_B01]) begin
      b01_write[stage_at(OP_B01, 1)] = 1'b1;
      b01_data[stage_at(OP_B01, 1)] = saturate_40(adder_result);
    end
  end

  always_comb begin
    b02_write = '0;
    b02_data = '0;
    if (fire[OP_B02]) begin
      b02_write[stage_at(OP_B02, 1)] = 1'b1;
      b02_data[stage_at(OP_B02, 1)] = saturate_40(adder_result);
    end
  end

  always_comb begin
    b11_write = '0;
    b11_data = '0;
    if (fire[OP_B11]) begin
      b11_write[stage_at(OP_B11, 1)] = 1'b1;
      b11_data[stage_at(OP_B11, 1)] = saturate_40(adder_result);
    end
  end

  always_comb begin
    b12_write = '0;
    b12_data = '0;
    if (fire[OP_B12]) begin
      b12_write[stage_at(OP_B12, 1)] = 1'b1;
      b12_data[stage_at(OP_B12, 1)] = saturate_40(adder_result);
    end
  end

  always_comb begin
    mc_write = '0;
    mc_data = '0;
    if (fire_d2[OP_MC]) begin
      mc_write[stage_at(OP_MC, 3)] = 1'b1;
      mc_data[stage_at(OP_MC, 3)] = saturate_24(lane_result[lane_of(OP_MC)]);
    end
  end

  always_comb begin
    ms_write = '0;
    ms_data = '0;
    if (fire_d2[OP_MS]) begin
      ms_write[stage_at(OP_MS, 3)] = 1'b1;
      ms_data[stage_at(OP_MS, 3)] = saturate_24(lane_result[lane_of(OP_MS)]);
    end
  end

  always_comb begin
    hi_write = '0;
    hi_data = '0;
    if (fire_d2[OP_HI]) begin
      hi_write[stage_at(OP_HI, 3)] = 1'b1;
      hi_data[stage_at(OP_HI, 3)] = saturate_24(lane_result[lane_of(OP_HI)]);
    end
  end

  always_comb begin
    hq_write = '0;
    hq_data = '0;
    if (fire_d2[OP_HQ]) begin
      hq_write[stage_at(OP_HQ, 3)] = 1'b1;
      hq_data[stage_at(OP_HQ, 3)] = saturate_24(lane_result[lane_of(OP_HQ)]);
    end
  end

  always_comb begin
    ni0_write = '0;
    ni0_data = '0;
    if (fire[OP_NI0]) begin
      ni0_write[stage_at(OP_NI0, 1)] = 1'b1;
      ni0_data[stage_at(OP_NI0, 1)] = saturate_40(adder_result);
    end
  end

  always_comb begin
    nq0_write = '0;
    nq0_data = '0;
    if (fire[OP_NQ0]) begin
      nq0_write[stage_at(OP_NQ0, 1)] = 1'b1;
      nq0_data[stage_at(OP_NQ0, 1)] = saturate_40(adder_result);
    end
  end

  always_comb begin
    ni_write = '0;
    ni_data = '0;
    if (fire_d2[OP_NI]) begin
      ni_write[stage_at(OP_NI, 3)] = 1'b1;
      ni_data[stage_at(OP_NI, 3)] = saturate_40(lane_result[lane_of(OP_NI)]);
    end
  end

  always_comb begin
    nq_write = '0;
    nq_data = '0;
    if (fire_d2[OP_NQ]) begin
      nq_write[stage_at(OP_NQ, 3)] = 1'b1;
      nq_data[stage_at(OP_NQ, 3)] = saturate_40(lane_result[lane_of(OP_NQ)]);
    end
  end

  always_comb begin
    hhi_write = '0;
    hhi_data = '0;
    if (fire_d2[OP_HHI]) begin
      hhi_write[stage_at(OP_HHI, 3)] = 1'b1;
      hhi_data[stage_at(OP_HHI, 3)] = saturate_24(lane_result[lane_of(OP_HHI)]);
    end
  end

  always_comb begin
    hhq_write = '0;
    hhq_data = '0;
    if (fire_d2[OP_HHQ]) begin
      hhq_write[stage_at(OP_HHQ, 3)] = 1'b1;
      hhq_data[stage_at(OP_HHQ, 3)] = saturate_24(lane_result[lane_of(OP_HHQ)]);
    end
  end

  always_comb begin
    lock_p_write = '0;
    lock_p_data = '0;
    if (fire_d2[OP_LOCK_P_C]) begin
      lock_p_write[stage_at(OP_LOCK_P_C, 3)] = 1'b1;
      lock_p_data[stage_at(OP_LOCK_P_C, 3)] = saturate_40(lane_result[lane_of(OP_LOCK_P_C)]);
    end
    if (fire_d2[OP_LOCK_P_S]) begin
      lock_p_write[stage_at(OP_LOCK_P_S, 3)] = 1'b1;
      lock_p_data[stage_at(OP_LOCK_P_S, 3)] = saturate_40(lane_result[lane_of(OP_LOCK_P_S)]);
    end
  end

  always_comb begin
    lock_q_write = '0;
    lock_q_data = '0;
    if (fire_d2[OP_LOCK_Q_C]) begin
      lock_q_write[stage_at(OP_LOCK_Q_C, 3)] = 1'b1;
      lock_q_data[stage_at(OP_LOCK_Q_C, 3)] = saturate_40(lane_result[lane_of(OP_LOCK_Q_C)]);
    end
    if (fire_d2[OP_LOCK_Q_S]) begin
      lock_q_write[stage_at(OP_LOCK_Q_S, 3)] = 1'b1;
      lock_q_data[stage_at(OP_LOCK_Q_S, 3)] = saturate_40(lane_result[lane_of(OP_LOCK_Q_S)]);
    end
  end

  always_comb begin
    lock_count_next_write = '0;
    lock_count_next_data = '0;
    if (fire[OP_LOCK]) begin
      lock_count_next_write[stage_at(OP_LOCK, 1)] = 1'b1;
      lock_count_next_data[stage_at(OP_LOCK, 1)] = lock_next;
    end
  end

  always_comb begin
    frequency_lock_write = '0;
    frequency_lock_data = '0;
    if (fire[OP_LOCK]) begin
      frequency_lock_write[stage_at(OP_LOCK, 1)] = 1'b1;
      frequency_lock_data[stage_at(OP_LOCK, 1)] = lock_next >= 4'd4;
    end
  end

  always_comb begin
    phase_lock_write = '0;
    phase_lock_data = '0;
    if (fire[OP_LOCK]) begin
      phase_lock_write[stage_at(OP_LOCK, 1)] = 1'b1;
      phase_lock_data[stage_at(OP_LOCK, 1)] = lock_next >= 4'd12;
    end
  end

  always_comb begin
    s_write = '0;
    s_data = '0;
    if (fire_d2[OP_S_I]) begin
      s_write[stage_at(OP_S_I, 3)] = 1'b1;
      s_data[stage_at(OP_S_I, 3)] = saturate_40(lane_result[lane_of(OP_S_I)]);
    end
    if (fire_d2[OP_S_Q]) begin
      s_write[stage_at(OP_S_Q, 3)] = 1'b1;
      s_data[stage_at(OP_S_Q, 3)] = saturate_40(lane_result[lane_of(OP_S_Q)]);
    end
  end

  always_comb begin
    mantissa_write = '0;
    mantissa_data = '0;
    if (fire[OP_RECIPROCAL_I]) begin
      mantissa_write[stage_at(OP_RECIPROCAL_I, 1)] = 1'b1;
      mantissa_data[stage_at(OP_RECIPROCAL_I, 1)] = recip_mantissa;
    end
    if (fire[OP_RECIPROCAL_Q]) begin
      mantissa_write[stage_at(OP_RECIPROCAL_Q, 1)] = 1'b1;
      mantissa_data[stage_at(OP_RECIPROCAL_Q, 1)] = recip_mantissa;
    end
  end

  always_comb begin
    exponent_write = '0;
    exponent_data = '0;
    if (fire[OP_RECIPROCAL_I]) begin
      exponent_write[stage_at(OP_RECIPROCAL_I, 1)] = 1'b1;
      exponent_data[stage_at(OP_RECIPROCAL_I, 1)] = recip_exponent;
    end
    if (fire[OP_RECIPROCAL_Q]) begin
      exponent_write[stage_at(OP_RECIPROCAL_Q, 1)] = 1'b1;
      exponent_data[stage_at(OP_RECIPROCAL_Q, 1)] = recip_exponent;
    end
  end

  always_comb begin
    seed_write = '0;
    seed_data = '0;
    if (fire[OP_RECIPROCAL_I]) begin
      seed_write[stage_at(OP_RECIPROCAL_I, 1)] = 1'b1;
      seed_data[stage_at(OP_RECIPROCAL_I, 1)] = recip_seed;
    end
    if (fire[OP_RECIPROCAL_Q]) begin
      seed_write[stage_at(OP_RECIPROCAL_Q, 1)] = 1'b1;
      seed_data[stage_at(OP_RECIPROCAL_Q, 1)] = recip_seed;
    end
  end

  always_comb begin
    t_write = '0;
    t_data = '0;
    if (fire_d2[OP_T_I]) begin
      t_write[stage_at(OP_T_I, 3)] = 1'b1;
      t_data[stage_at(OP_T_I, 3)] = saturate_24(lane_result[lane_of(OP_T_I)]);
    end
    if (fire_d2[OP_T_Q]) begin
      t_write[stage_at(OP_T_Q, 3)] = 1'b1;
      t_data[stage_at(OP_T_Q, 3)] = saturate_24(lane_result[lane_of(OP_T_Q)]);
    end
  end

  always_comb begin
    y_write = '0;
    y_data = '0;
    if (fire_d2[OP_Y_I]) begin
      y_write[stage_at(OP_Y_I, 3)] = 1'b1;
      y_data[stage_at(OP_Y_I, 3)] = saturate_24(lane_result[lane_of(OP_Y_I)]);
    end
    if (fire_d2[OP_Y_Q]) begin
      y_write[stage_at(OP_Y_Q, 3)] = 1'b1;
      y_data[stage_at(OP_Y_Q, 3)] = saturate_24(lane_result[lane_of(OP_Y_Q)]);
    end
  end

  always_comb begin
    g0_write = '0;
    g0_data = '0;
    if (fire_d2[OP_G0_I]) begin
      g0_write[stage_at(OP_G0_I, 3)] = 1'b1;
      g0_data[stage_at(OP_G0_I, 3)] = saturate_24(lane_result[lane_of(OP_G0_I)]);
    end
    if (fire_d2[OP_G0_Q]) begin
      g0_write[stage_at(OP_G0_Q, 3)] = 1'b1;
      g0_data[stage_at(OP_G0_Q, 3)] = saturate_24(lane_result[lane_of(OP_G0_Q)]);
    end
  end

  always_comb begin
    g1_write = '0;
    g1_data = '0;
    if (fire_d2[OP_G1_I]) begin
      g1_write[stage_at(OP_G1_I, 3)] = 1'b1;
      g1_data[stage_at(OP_G1_I, 3)] = saturate_24(lane_result[lane_of(OP_G1_I)]);
    end
    if (fire_d2[OP_G1_Q]) begin
      g1_write[stage_at(OP_G1_Q, 3)] = 1'b1;
      g1_data[stage_at(OP_G1_Q, 3)] = saturate_24(lane_result[lane_of(OP_G1_Q)]);
    end
  end

  always_comb begin
    g2_write = '0;
    g2_data = '0;
    if (fire_d2[OP_G2_I]) begin
      g2_write[stage_at(OP_G2_I, 3)] = 1'b1;
      g2_data[stage_at(OP_G2_I, 3)] = saturate_24(lane_result[lane_of(OP_G2_I)]);
    end
    if (fire_d2[OP_G2_Q]) begin
      g2_write[stage_at(OP_G2_Q, 3)] = 1'b1;
      g2_data[stage_at(OP_G2_Q, 3)] = saturate_24(lane_result[lane_of(OP_G2_Q)]);
    end
  end

  always_comb begin
    k0_write = '0;
    k0_data = '0;
    if (fire_d2[OP_K0_I]) begin
      k0_write[stage_at(OP_K0_I, 3)] = 1'b1;
      k0_data[stage_at(OP_K0_I, 3)] = saturate_24(lane_result[lane_of(OP_K0_I)]);
    end
    if (fire_d2[OP_K0_Q]) begin
      k0_write[stage_at(OP_K0_Q, 3)] = 1'b1;
      k0_data[stage_at(OP_K0_Q, 3)] = saturate_24(lane_result[lane_of(OP_K0_Q)]);
    end
  end

  always_comb begin
    k1_write = '0;
    k1_data = '0;
    if (fire_d2[OP_K1_I]) begin
      k1_write[stage_at(OP_K1_I, 3)] = 1'b1;
      k1_data[stage_at(OP_K1_I, 3)] = saturate_24(lane_result[lane_of(OP_K1_I)]);
    end
    if (fire_d2[OP_K1_Q]) begin
      k1_write[stage_at(OP_K1_Q, 3)] = 1'b1;
      k1_data[stage_at(OP_K1_Q, 3)] = saturate_24(lane_result[lane_of(OP_K1_Q)]);
    end
  end

  always_comb begin
    k2_write = '0;
    k2_data = '0;
    if (fire_d2[OP_K2_I]) begin
      k2_write[stage_at(OP_K2_I, 3)] = 1'b1;
      k2_data[stage_at(OP_K2_I, 3)] = saturate_24(lane_result[lane_of(OP_K2_I)]);
    end
    if (fire_d2[OP_K2_Q]) begin
      k2_write[stage_at(OP_K2_Q, 3)] = 1'b1;
      k2_data[stage_at(OP_K2_Q, 3)] = saturate_24(lane_result[lane_of(OP_K2_Q)]);
    end
  end

  always_comb begin
    phase_step_write = '0;
    phase_step_data = '0;
    if (fire_d2[OP_PHASE_STEP]) begin
      phase_step_write[stage_at(OP_PHASE_STEP, 3)] = 1'b1;
      phase_step_data[stage_at(OP_PHASE_STEP, 3)] = saturate_24(lane_result[lane_of(OP_PHASE_STEP)]);
    end
  end

  always_comb begin
    residual_q_write = '0;
    residual_q_data = '0;
    if (fire[OP_RESIDUAL_Q]) begin
      residual_q_write[stage_at(OP_RESIDUAL_Q, 1)] = 1'b1;
      residual_q_data[stage_at(OP_RESIDUAL_Q, 1)] = saturate_24(adder_result);
    end
  end

  always_comb begin
    frequency_word_write = '0;
    frequency_word_data = '0;
    if (fire[OP_FREQUENCY_WORD]) begin
      frequency_word_write[stage_at(OP_FREQUENCY_WORD, 1)] = 1'b1;
      frequency_word_data[stage_at(OP_FREQUENCY_WORD, 1)] = saturate_32(adder_result);
    end
  end

  always_comb begin
    phase_correction_write = '0;
    phase_correction_data = '0;
    if (fire[OP_PHASE_CORRECTION]) begin
      phase_correction_write[stage_at(OP_PHASE_CORRECTION, 1)] = 1'b1;
      phase_correction_data[stage_at(OP_PHASE_CORRECTION, 1)] = adder_result[15:0];
    end
  end

  // command and observation pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      obs_valid <= 1'b0;
    end else begin
      cmd_valid <= fire[OP_CMD];
      obs_valid <= obs_load;
    end
  end

  trk_clock_gate u_cmd_gate (
    .clk        (clk),
    .enable     (fire[OP_CMD]),
    .test_enable(scan_en),
    .gated_clk  (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_data <= {channel_q[stage_at(OP_CMD, 0)], frequency_word_q[stage_at(OP_CMD, 0)], phase_correction_q[stage_at(OP_CMD, 0)],
                 tag_q[stage_at(OP_CMD, 0)][4:0], frequency_lock_q[stage_at(OP_CMD, 0)], phase_lock_q[stage_at(OP_CMD, 0)]};
  end

  assign obs_load = fire[OP_OBS0] | fire[OP_OBS1];

  always_comb begin
    if (fire[OP_OBS1]) begin
      obs_addr_next = {channel_q[stage_at(OP_OBS1, 0)], 1'b1};
      obs_data_next = {unsigned_field(p00_q[stage_at(OP_OBS1, 0)], 8), unsigned_field(p11_q[stage_at(OP_OBS1, 0)], 6),
                       phase_lock_q[stage_at(OP_OBS1, 0)], tag_q[stage_at(OP_OBS1, 0)]};
    end else begin
      obs_addr_next = {channel_q[stage_at(OP_OBS0, 0)], 1'b0};
      obs_data_next = {phase_q[stage_at(OP_OBS0, 0)], frequency_q[stage_at(OP_OBS0, 0)], rate_q[stage_at(OP_OBS0, 0)]};
    end
  end

  trk_clock_gate u_obs_gate (
    .clk        (clk),
    .enable     (obs_load),
    .test_enable(scan_en),
    .gated_clk  (obs_clk)
  );

  always_ff @(posedge obs_clk) begin
    obs_addr <= obs_addr_next;
    obs_data <= obs_data_next;
  end

  trk_filter_stage_reg #(.WIDTH(9), .STAGES(STAGES)) u_channel (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (channel_write),
    .write_data(channel_data),
    .value     (channel_q)
  );

  trk_filter_stage_reg #(.WIDTH(20), .STAGES(STAGES)) u_corr_i (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (corr_i_write),
    .write_data(corr_i_data),
    .value     (corr_i_q)
  );

  trk_filter_stage_reg #(.WIDTH(20), .STAGES(STAGES)) u_corr_q (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (corr_q_write),
    .write_data(corr_q_data),
    .value     (corr_q_q)
  );

  trk_filter_stage_reg #(.WIDTH(15), .STAGES(STAGES)) u_tag (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (tag_write),
    .write_data(tag_data),
    .value     (tag_q)
  );

  trk_filter_stage_reg #(.WIDTH(3), .STAGES(STAGES), .FIRST(stage_at(OP_READ7, 3))) u_profile (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (profile_write),
    .write_data(profile_data),
    .value     (profile_q)
  );

  trk_filter_stage_reg #(.WIDTH(4), .STAGES(STAGES), .FIRST(stage_at(OP_READ7, 3))) u_lock_count (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (lock_count_write),
    .write_data(lock_count_data),
    .value     (lock_count_q)
  );

  trk_filter_stage_reg #(.WIDTH(23), .STAGES(STAGES), .FIRST(stage_at(OP_READ7, 3))) u_amplitude (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (amplitude_write),
    .write_data(amplitude_data),
    .value     (amplitude_q)
  );

  trk_filter_stage_reg #(.WIDTH(16), .STAGES(STAGES), .FIRST(earliest(earliest(stage_at(OP_READ0, 3), stage_at(OP_PHASE_Q, 3)), stage_at(OP_PHASE_I, 1)))) u_phase (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (phase_write),
    .write_data(phase_data),
    .value     (phase_q)
  );

  trk_filter_stage_reg #(.WIDTH(32), .STAGES(STAGES), .FIRST(earliest(earliest(stage_at(OP_READ0, 3), stage_at(OP_FREQUENCY_I, 3)), stage_at(OP_FREQUENCY_Q, 3)))) u_frequency (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (frequency_write),
    .write_data(frequency_data),
    .value     (frequency_q)
  );

  trk_filter_stage_reg #(.WIDTH(16), .STAGES(STAGES), .FIRST(earliest(earliest(stage_at(OP_READ0, 3), stage_at(OP_RATE_I, 3)), stage_at(OP_RATE_Q, 3)))) u_rate (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (rate_write),
    .write_data(rate_data),
    .value     (rate_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(earliest(earliest(earliest(stage_at(OP_READ1, 3), stage_at(OP_P00_I, 3)), stage_at(OP_P00_Q, 3)), stage_at(OP_PRED_P00, 1)))) u_p00 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (p00_write),
    .write_data(p00_data),
    .value     (p00_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(earliest(earliest(earliest(stage_at(OP_READ2, 3), stage_at(OP_P01_I, 3)), stage_at(OP_P01_Q, 3)), stage_at(OP_PRED_P01, 1)))) u_p01 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (p01_write),
    .write_data(p01_data),
    .value     (p01_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(earliest(earliest(earliest(stage_at(OP_READ3, 3), stage_at(OP_P02_I, 3)), stage_at(OP_P02_Q, 3)), stage_at(OP_PRED_P02, 1)))) u_p02 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (p02_write),
    .write_data(p02_data),
    .value     (p02_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(earliest(earliest(earliest(stage_at(OP_READ4, 3), stage_at(OP_P11_I, 3)), stage_at(OP_P11_Q, 3)), stage_at(OP_PRED_P11, 1)))) u_p11 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (p11_write),
    .write_data(p11_data),
    .value     (p11_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(earliest(earliest(earliest(stage_at(OP_READ5, 3), stage_at(OP_P12_I, 3)), stage_at(OP_P12_Q, 3)), stage_at(OP_PRED_P12, 1)))) u_p12 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (p12_write),
    .write_data(p12_data),
    .value     (p12_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(earliest(earliest(earliest(stage_at(OP_READ6, 3), stage_at(OP_P22_I, 3)), stage_at(OP_P22_Q, 3)), stage_at(OP_PRED_P22, 1)))) u_p22 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (p22_write),
    .write_data(p22_data),
    .value     (p22_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_PROFILE0, 2))) u_q00 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (q00_write),
    .write_data(q00_data),
    .value     (q00_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_PROFILE1, 2))) u_q01 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (q01_write),
    .write_data(q01_data),
    .value     (q01_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_PROFILE2, 2))) u_q02 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (q02_write),
    .write_data(q02_data),
    .value     (q02_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_PROFILE3, 2))) u_q11 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (q11_write),
    .write_data(q11_data),
    .value     (q11_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_PROFILE4, 2))) u_q12 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (q12_write),
    .write_data(q12_data),
    .value     (q12_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_PROFILE5, 2))) u_q22 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (q22_write),
    .write_data(q22_data),
    .value     (q22_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_PROFILE6, 2))) u_noise_term (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (noise_term_write),
    .write_data(noise_term_data),
    .value     (noise_term_q)
  );

  trk_filter_stage_reg #(.WIDTH(23), .STAGES(STAGES), .FIRST(stage_at(OP_MAGNITUDE, 1))) u_magnitude (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (magnitude_write),
    .write_data(magnitude_data),
    .value     (magnitude_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_NORMALIZE, 1))) u_amplitude_norm (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (amplitude_norm_write),
    .write_data(amplitude_norm_data),
    .value     (amplitude_norm_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(stage_at(OP_NORMALIZE, 1))) u_zi (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (zi_write),
    .write_data(zi_data),
    .value     (zi_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(stage_at(OP_NORMALIZE, 1))) u_zq (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (zq_write),
    .write_data(zq_data),
    .value     (zq_q)
  );

  trk_filter_stage_reg #(.WIDTH(4), .STAGES(STAGES), .FIRST(stage_at(OP_NORMALIZE, 1))) u_norm_shift (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (norm_shift_write),
    .write_data(norm_shift_data),
    .value     (norm_shift_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(stage_at(OP_NORMALIZE_NOISE, 1))) u_noise (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (noise_write),
    .write_data(noise_data),
    .value     (noise_q)
  );

  trk_filter_stage_reg #(.WIDTH(23), .STAGES(STAGES), .FIRST(stage_at(OP_AMPLITUDE, 1))) u_amplitude_next (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (amplitude_next_write),
    .write_data(amplitude_next_data),
    .value     (amplitude_next_q)
  );

  trk_filter_stage_reg #(.WIDTH(16), .STAGES(STAGES), .FIRST(stage_at(OP_PHASE_PRED, 1))) u_phase_pred (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (phase_pred_write),
    .write_data(phase_pred_data),
    .value     (phase_pred_q)
  );

  trk_filter_stage_reg #(.WIDTH(32), .STAGES(STAGES), .FIRST(stage_at(OP_FREQUENCY_PRED, 1))) u_frequency_pred (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (frequency_pred_write),
    .write_data(frequency_pred_data),
    .value     (frequency_pred_q)
  );

  trk_filter_stage_reg #(.WIDTH(16), .STAGES(STAGES), .FIRST(stage_at(OP_TRIG, 1))) u_residual (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (residual_write),
    .write_data(residual_data),
    .value     (residual_q)
  );

  trk_filter_stage_reg #(.WIDTH(17), .STAGES(STAGES), .FIRST(stage_at(OP_TRIG, 1))) u_cosine (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (cosine_write),
    .write_data(cosine_data),
    .value     (cosine_q)
  );

  trk_filter_stage_reg #(.WIDTH(17), .STAGES(STAGES), .FIRST(stage_at(OP_TRIG, 1))) u_sine (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (sine_write),
    .write_data(sine_data),
    .value     (sine_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(stage_at(OP_B00, 1))) u_b00 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (b00_write),
    .write_data(b00_data),
    .value     (b00_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(stage_at(OP_B01, 1))) u_b01 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (b01_write),
    .write_data(b01_data),
    .value     (b01_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(stage_at(OP_B02, 1))) u_b02 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (b02_write),
    .write_data(b02_data),
    .value     (b02_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(stage_at(OP_B11, 1))) u_b11 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (b11_write),
    .write_data(b11_data),
    .value     (b11_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(stage_at(OP_B12, 1))) u_b12 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (b12_write),
    .write_data(b12_data),
    .value     (b12_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_MC, 3))) u_mc (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (mc_write),
    .write_data(mc_data),
    .value     (mc_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_MS, 3))) u_ms (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (ms_write),
    .write_data(ms_data),
    .value     (ms_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_HI, 3))) u_hi (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (hi_write),
    .write_data(hi_data),
    .value     (hi_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_HQ, 3))) u_hq (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (hq_write),
    .write_data(hq_data),
    .value     (hq_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(stage_at(OP_NI0, 1))) u_ni0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (ni0_write),
    .write_data(ni0_data),
    .value     (ni0_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(stage_at(OP_NQ0, 1))) u_nq0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (nq0_write),
    .write_data(nq0_data),
    .value     (nq0_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(stage_at(OP_NI, 3))) u_ni (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (ni_write),
    .write_data(ni_data),
    .value     (ni_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(stage_at(OP_NQ, 3))) u_nq (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (nq_write),
    .write_data(nq_data),
    .value     (nq_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_HHI, 3))) u_hhi (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (hhi_write),
    .write_data(hhi_data),
    .value     (hhi_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_HHQ, 3))) u_hhq (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (hhq_write),
    .write_data(hhq_data),
    .value     (hhq_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(earliest(stage_at(OP_LOCK_P_C, 3), stage_at(OP_LOCK_P_S, 3)))) u_lock_p (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (lock_p_write),
    .write_data(lock_p_data),
    .value     (lock_p_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(earliest(stage_at(OP_LOCK_Q_C, 3), stage_at(OP_LOCK_Q_S, 3)))) u_lock_q (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (lock_q_write),
    .write_data(lock_q_data),
    .value     (lock_q_q)
  );

  trk_filter_stage_reg #(.WIDTH(4), .STAGES(STAGES), .FIRST(stage_at(OP_LOCK, 1))) u_lock_count_next (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (lock_count_next_write),
    .write_data(lock_count_next_data),
    .value     (lock_count_next_q)
  );

  trk_filter_stage_reg #(.WIDTH(1), .STAGES(STAGES), .FIRST(stage_at(OP_LOCK, 1))) u_frequency_lock (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (frequency_lock_write),
    .write_data(frequency_lock_data),
    .value     (frequency_lock_q)
  );

  trk_filter_stage_reg #(.WIDTH(1), .STAGES(STAGES), .FIRST(stage_at(OP_LOCK, 1))) u_phase_lock (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (phase_lock_write),
    .write_data(phase_lock_data),
    .value     (phase_lock_q)
  );

  trk_filter_stage_reg #(.WIDTH(40), .STAGES(STAGES), .FIRST(earliest(stage_at(OP_S_I, 3), stage_at(OP_S_Q, 3)))) u_s (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (s_write),
    .write_data(s_data),
    .value     (s_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(earliest(stage_at(OP_RECIPROCAL_I, 1), stage_at(OP_RECIPROCAL_Q, 1)))) u_mantissa (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (mantissa_write),
    .write_data(mantissa_data),
    .value     (mantissa_q)
  );

  trk_filter_stage_reg #(.WIDTH(6), .STAGES(STAGES), .FIRST(earliest(stage_at(OP_RECIPROCAL_I, 1), stage_at(OP_RECIPROCAL_Q, 1)))) u_exponent (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (exponent_write),
    .write_data(exponent_data),
    .value     (exponent_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(earliest(stage_at(OP_RECIPROCAL_I, 1), stage_at(OP_RECIPROCAL_Q, 1)))) u_seed (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (seed_write),
    .write_data(seed_data),
    .value     (seed_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(earliest(stage_at(OP_T_I, 3), stage_at(OP_T_Q, 3)))) u_t (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (t_write),
    .write_data(t_data),
    .value     (t_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(earliest(stage_at(OP_Y_I, 3), stage_at(OP_Y_Q, 3)))) u_y (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (y_write),
    .write_data(y_data),
    .value     (y_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(earliest(stage_at(OP_G0_I, 3), stage_at(OP_G0_Q, 3)))) u_g0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (g0_write),
    .write_data(g0_data),
    .value     (g0_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(earliest(stage_at(OP_G1_I, 3), stage_at(OP_G1_Q, 3)))) u_g1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (g1_write),
    .write_data(g1_data),
    .value     (g1_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(earliest(stage_at(OP_G2_I, 3), stage_at(OP_G2_Q, 3)))) u_g2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (g2_write),
    .write_data(g2_data),
    .value     (g2_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(earliest(stage_at(OP_K0_I, 3), stage_at(OP_K0_Q, 3)))) u_k0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (k0_write),
    .write_data(k0_data),
    .value     (k0_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(earliest(stage_at(OP_K1_I, 3), stage_at(OP_K1_Q, 3)))) u_k1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (k1_write),
    .write_data(k1_data),
    .value     (k1_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(earliest(stage_at(OP_K2_I, 3), stage_at(OP_K2_Q, 3)))) u_k2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (k2_write),
    .write_data(k2_data),
    .value     (k2_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_PHASE_STEP, 3))) u_phase_step (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (phase_step_write),
    .write_data(phase_step_data),
    .value     (phase_step_q)
  );

  trk_filter_stage_reg #(.WIDTH(24), .STAGES(STAGES), .FIRST(stage_at(OP_RESIDUAL_Q, 1))) u_residual_q (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (residual_q_write),
    .write_data(residual_q_data),
    .value     (residual_q_q)
  );

  trk_filter_stage_reg #(.WIDTH(32), .STAGES(STAGES), .FIRST(stage_at(OP_FREQUENCY_WORD, 1))) u_frequency_word (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (frequency_word_write),
    .write_data(frequency_word_data),
    .value     (frequency_word_q)
  );

  trk_filter_stage_reg #(.WIDTH(16), .STAGES(STAGES), .FIRST(stage_at(OP_PHASE_CORRECTION, 1))) u_phase_correction (
    .clk       (clk),
    .scan_en   (scan_en),
    .wrap      (wrap),
    .write     (phase_correction_write),
    .write_data(phase_correction_data),
    .value     (phase_correction_q)
  );

endmodule
