`timescale 1ns / 1ps

// the 125 MHz grade's checks define 4.0
`ifndef TRK_CLK_HALF_PERIOD
`define TRK_CLK_HALF_PERIOD 4.3475
`endif

module trk_reset_sweep_tb;

  // clocks and minimum reset lengths of the specification
  localparam realtime ClkHalfPeriod = `TRK_CLK_HALF_PERIOD;
  localparam realtime PclkHalfPeriod = 10.0;
  localparam realtime PclkPeriod = 2 * PclkHalfPeriod;
  localparam realtime PclkOffset = 3.0;
  localparam realtime ResetStart = 1.3;
  localparam realtime ClkResetLength = 60.0;
  localparam realtime ApbResetLength = 40.0;

  // resets are released this far from any clock edge, so that edges after a release count without a race
  localparam realtime EdgeMargin = 0.3;

  // sweep range and step around one apb read
  localparam realtime SweepBefore = 2 * PclkPeriod;
  localparam realtime SweepAfter = 2 * PclkPeriod;
  localparam realtime SweepStep = 0.5;

  localparam int ApbTimeout = 2000;
  localparam int ClkTimeout = 2000;
  localparam int ReportLimit = 30;
  localparam int DefaultSeed = 20517;
  localparam int DefaultIterations = 20;

  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegStatus = 12'h004;
  localparam logic [11:0] RegDrops = 12'h008;
  localparam logic [11:0] RegPartStatus = 12'h010;
  localparam logic [11:0] RegChanAddr = 12'h020;
  localparam logic [11:0] RegChanWdataLo = 12'h024;
  localparam logic [11:0] RegChanWdataHi = 12'h028;
  localparam logic [11:0] RegChanCmd = 12'h02C;
  localparam logic [11:0] RegChanRdataLo = 12'h030;
  localparam logic [11:0] RegChanRdataHi = 12'h034;
  localparam logic [11:0] RegProfCommit = 12'h040;
  localparam logic [11:0] RegShadow = 12'h100;
  localparam logic [11:0] RegActive = 12'h200;
  localparam logic [2:0] OpEnable = 3'd2;
  localparam logic [2:0] OpBulkInit = 3'd4;

  // launch profile for q = 1e-11 and a noise sigma of 1024, and word 7 with an amplitude of 1000
  localparam logic [23:0] ProfileTerms[7] = '{24'd1, 24'd22, 24'd117, 24'd938, 24'd5629, 24'd45036, 24'd65536};
  localparam logic [31:0] Word7Low = 32'h8000_0000;
  localparam logic [31:0] Word7High = 32'h0000_003E;

  // channel whose commands are held in the partition status sweep, in partition 2
  localparam int StatusChannel = 6;
  localparam int StatusPartition = StatusChannel % 4;

  typedef enum int {
    ApbOkay,
    ApbError,
    ApbAborted,
    ApbHung,
    ApbUnknown,
    ApbSkipped
  } apb_status_t;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        corr_valid = 1'b0;
  logic        corr_ready;
  logic [63:0] corr_data = '0;
  logic        cmd_valid;
  logic        cmd_ready = 1'b1;
  logic [63:0] cmd_data;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [3:0]  axi_arid = '0;
  logic [15:0] axi_araddr = '0;
  logic [7:0]  axi_arlen = '0;
  logic [2:0]  axi_arsize = 3'd3;
  logic [1:0]  axi_arburst = 2'd1;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        meas_strobe = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [31:0] scan_in = '0;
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

  always #ClkHalfPeriod clk = ~clk;

  initial begin
    #PclkOffset;
    forever #PclkHalfPeriod pclk = ~pclk;
  end

  // failures
  int failures = 0;

  function automatic void fail(string where, string text);
    failures++;
    if (failures <= ReportLimit) begin
      $display("reset sweeps: FAIL, %s: %s (at %0t)", where, text, $realtime);
    end
  endfunction

  // random numbers of a fixed seed
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // clock edges
  realtime clk_toggle_time = 0.0;
  realtime pclk_toggle_time = 0.0;

  always @(clk) clk_toggle_time = $realtime;
  always @(pclk) pclk_toggle_time = $realtime;

  function automatic bit near_edge();
    realtime now;
    now = $realtime;
    return (now - clk_toggle_time < EdgeMargin) || (clk_toggle_time + ClkHalfPeriod - now < EdgeMargin)
        || (now - pclk_toggle_time < EdgeMargin) || (pclk_toggle_time + PclkHalfPeriod - now < EdgeMargin);
  endfunction

  task automatic clear_of_edges();
    while (near_edge()) begin
      #0.2;
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // reset bookkeeping
  bit checking = 1'b0;
  int rst_count = 0;
  int pclk_since_rst_rise = 1000;
  realtime rst_fall_time = 0.0;
  realtime preset_fall_time = 0.0;

  always @(posedge pclk) begin
    if (rst_n === 1'b1 && pclk_since_rst_rise < 1000) begin
      pclk_since_rst_rise++;
    end
  end

  // masters of the clk domain are reset with the array and withdraw valid at once
  int  corr_accepted = 0;
  bit  axi_open = 1'b0;
  bit  channels_enabled = 1'b0;

  always @(negedge rst_n) begin
    rst_count++;
    corr_valid = 1'b0;
    axi_arvalid = 1'b0;
    corr_accepted = 0;
    axi_open = 1'b0;
    channels_enabled = 1'b0;
    model_reset();
  end

  int apb_aborts = 0;

  always @(negedge presetn) begin
    apb_aborts++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  task automatic pulse_rst_n(input realtime length);
    rst_fall_time = $realtime;
    rst_n = 1'b0;
    #length;
    clear_of_edges();
    rst_n = 1'b1;
    pclk_since_rst_rise = 0;
  endtask

  task automatic pulse_presetn(input realtime length);
    preset_fall_time = $realtime;
    presetn = 1'b0;
    #length;
    clear_of_edges();
    presetn = 1'b1;
  endtask

  // outputs in and after each reset
  int unknown_samples = 0;

  function automatic void unknown(string name);
    unknown_samples++;
    fail("unknown output", name);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({corr_ready, cmd_valid, axi_arready, axi_rvalid})) begin
        unknown($sformatf("clk handshake outputs %b%b%b%b", corr_ready, cmd_valid, axi_arready, axi_rvalid));
      end
      if (axi_rvalid === 1'b1 && $isunknown({axi_rid, axi_rresp, axi_rlast})) begin
        unknown("axi_rid, axi_rresp or axi_rlast with axi_rvalid");
      end
      if (axi_rvalid === 1'b1 && !axi_open && $realtime > rst_fall_time) begin
        fail("axi read", "axi_rvalid without a burst in progress");
      end
      if (cmd_valid === 1'b1 && !channels_enabled && $realtime > rst_fall_time) begin
        fail("commands", "cmd_valid with every channel disabled since rst_n");
      end
    end
  end

  always @(posedge clk) begin
    // an edge at the very time of the fall still shows the values before it
    if (checking && rst_n === 1'b0 && $realtime > rst_fall_time && {corr_ready, cmd_valid, axi_arready, axi_rvalid} !== 4'b0000) begin
      fail("rst_n", $sformatf("corr_ready, cmd_valid, axi_arready, axi_rvalid %b%b%b%b while rst_n is low",
                              corr_ready, cmd_valid, axi_arready, axi_rvalid));
    end
    if (corr_valid === 1'b1 && corr_ready === 1'b1) begin
      corr_accepted++;
    end
  end

  always @(negedge rst_n) begin
    if (checking) begin
      #0.1;
      if ({corr_ready, cmd_valid, axi_arready, axi_rvalid} !== 4'b0000) begin
        fail("rst_n", $sformatf("corr_ready, cmd_valid, axi_arready, axi_rvalid %b%b%b%b just after rst_n falls",
                                corr_ready, cmd_valid, axi_arready, axi_rvalid));
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown(apb_pready)) begin
        unknown("apb_pready");
      end
      if (apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_prdata})) begin
        unknown($sformatf("apb_pslverr %b or apb_prdata %h with apb_pready high", apb_pslverr, apb_prdata));
      end
    end
  end

  always @(posedge pclk) begin
    if (checking && presetn === 1'b0 && $realtime > preset_fall_time && apb_pready !== 1'b0) begin
      fail("presetn", $sformatf("apb_pready %b while presetn is low", apb_pready));
    end
  end

  always @(negedge presetn) begin
    if (checking) begin
      #0.1;
      if ({apb_pready, apb_pslverr, apb_prdata} !== '0) begin
        fail("presetn", $sformatf("apb_pready %b apb_pslverr %b apb_prdata %h just after presetn falls",
                                  apb_pready, apb_pslverr, apb_prdata));
      end
    end
  end

  // apb master
  // an immediate access raises psel at once, so that its setup phase is the cycle that is running
  // a guarded access starts only if rst_n has not fallen since the guard count and presetn is high
  task automatic apb_access(input int guard, input bit immediate, input bit write, input logic [11:0] address,
                            input logic [31:0] write_data, output apb_status_t status,
                            output logic [31:0] read_data, output realtime start_time,
                            output realtime end_time);
    int waited;
    int aborts;
    if (!immediate) begin
      @(posedge pclk);
      #1;
    end
    aborts = apb_aborts;
    start_time = $realtime;
    end_time = $realtime;
    read_data = '0;
    if (guard >= 0 && (rst_count != guard || presetn !== 1'b1)) begin
      status = ApbSkipped;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
    #1;
    if (apb_aborts == aborts) begin
      apb_penable = 1'b1;
    end
    waited = 0;
    read_data = '0;
    status = ApbHung;
    while (apb_aborts == aborts && waited < ApbTimeout) begin
      @(posedge pclk);
      waited++;
      if (apb_aborts != aborts) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        if (apb_pslverr === 1'b0) begin
          status = ApbOkay;
        end else if (apb_pslverr === 1'b1) begin
          status = ApbError;
        end else begin
          status = ApbUnknown;
        end
        break;
      end
    end
    end_time = $realtime;
    if (apb_aborts != aborts) begin
      status = ApbAborted;
      return;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // error_allowed lets either outcome pass, and error_expected needs a refusal
  function automatic bit apb_check(string where, bit write, logic [11:0] address, apb_status_t status,
                                   logic [31:0] read_data, bit error_allowed, bit error_expected,
                                   bit check_data, logic [31:0] expected, bit has_other, logic [31:0] other);
    string access;
    access = $sformatf("%s 0x%03h", write ? "write to" : "read of", address);
    case (status)
      ApbHung: begin
        fail(where, $sformatf("%s not answered in %0d pclk cycles", access, ApbTimeout));
        return 1'b0;
      end
      ApbUnknown: begin
        fail(where, $sformatf("%s answered with apb_pslverr unknown", access));
        return 1'b0;
      end
      ApbAborted, ApbSkipped: begin
        return 1'b1;
      end
      ApbError: begin
        if (!error_allowed && !error_expected) begin
          fail(where, $sformatf("%s refused with apb_pslverr", access));
          return 1'b0;
        end
        if (read_data !== 32'd0) begin
          fail(where, $sformatf("%s refused with apb_prdata %h, expected 0", access, read_data));
          return 1'b0;
        end
      end
      default: begin
        if (error_expected) begin
          fail(where, $sformatf("%s completed without apb_pslverr", access));
          return 1'b0;
        end
        if (write && read_data !== 32'd0) begin
          fail(where, $sformatf("%s answered with apb_prdata %h, expected 0", access, read_data));
          return 1'b0;
        end
        if (!write && check_data && read_data !== expected && !(has_other && read_data === other)) begin
          if (has_other) begin
            fail(where, $sformatf("%s gave %h, expected %h or %h", access, read_data, expected, other));
          end else begin
            fail(where, $sformatf("%s gave %h, expected %h", access, read_data, expected));
          end
          return 1'b0;
        end
      end
    endcase
    return 1'b1;
  endfunction

  task automatic apb_write(input string where, input logic [11:0] address, input logic [31:0] write_data);
    apb_status_t status;
    logic [31:0] read_data;
    realtime start_time;
    realtime end_time;
    apb_access(-1, 1'b0, 1'b1, address, write_data, status, read_data, start_time, end_time);
    void'(apb_check(where, 1'b1, address, status, read_data, 1'b0, 1'b0, 1'b0, '0, 1'b0, '0));
  endtask

  task automatic apb_read(input string where, input logic [11:0] address, output logic [31:0] read_data);
    apb_status_t status;
    realtime start_time;
    realtime end_time;
    apb_access(-1, 1'b0, 1'b0, address, '0, status, read_data, start_time, end_time);
    void'(apb_check(where, 1'b0, address, status, read_data, 1'b0, 1'b0, 1'b0, '0, 1'b0, '0));
  endtask

  task automatic apb_expect(input string where, input logic [11:0] address, input logic [31:0] expected);
    apb_status_t status;
    logic [31:0] read_data;
    realtime start_time;
    realtime end_time;
    apb_access(-1, 1'b0, 1'b0, address, '0, status, read_data, start_time, end_time);
    void'(apb_check(where, 1'b0, address, status, read_data, 1'b0, 1'b0, 1'b1, expected, 1'b0, '0));
  endtask

  // register model of the clk-domain registers, with a second value where an access was cut off by presetn
  logic [31:0] model_value [int];
  logic [31:0] model_other [int];
  bit          model_two [int];

  function automatic void model_reset();
    model_value.delete();
    model_other.delete();
    model_two.delete();
  endfunction

  function automatic logic [31:0] write_mask(logic [11:0] address);
    if (address == RegChanAddr) begin
      return 32'h0007_01FF;
    end
    if (address == RegChanWdataLo || address == RegChanWdataHi) begin
      return 32'hFFFF_FFFF;
    end
    if (address >= RegShadow && address < RegShadow + 12'h01C) begin
      return 32'h00FF_FFFF;
    end
    return 32'd0;
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] address);
    return model_value.exists(int'(address)) ? model_value[int'(address)] : 32'd0;
  endfunction

  function automatic bit model_has_other(logic [11:0] address);
    return model_two.exists(int'(address)) && model_two[int'(address)];
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data);
    model_value[int'(address)] = data & write_mask(address);
    model_two[int'(address)] = 1'b0;
  endfunction

  function automatic void model_maybe(logic [11:0] address, logic [31:0] data);
    if (write_mask(address) != 0 && (data & write_mask(address)) != model_read(address)) begin
      model_other[int'(address)] = data & write_mask(address);
      model_two[int'(address)] = 1'b1;
    end
  endfunction

  function automatic void model_commit(int profile);
    for (int term = 0; term < 7; term++) begin
      model_value[int'(RegActive) + 32 * profile + 4 * term] = model_read(RegShadow + 12'(4 * term));
    end
  endfunction

  function automatic void model_settle(logic [11:0] address, logic [31:0] data);
    if (model_has_other(address)) begin
      model_value[int'(address)] = data;
      model_two[int'(address)] = 1'b0;
    end
  endfunction

  task automatic apb_model_read(input string where, input bit immediate, input bit error_allowed,
                                input logic [11:0] address);
    apb_status_t status;
    logic [31:0] read_data;
    realtime start_time;
    realtime end_time;
    apb_access(-1, immediate, 1'b0, address, '0, status, read_data, start_time, end_time);
    if (apb_check(where, 1'b0, address, status, read_data, error_allowed, 1'b0, 1'b1, model_read(address),
                  model_has_other(address), model_other.exists(int'(address)) ? model_other[int'(address)] : '0)
        && status == ApbOkay) begin
      model_settle(address, read_data);
    end
  endtask

  // correlation and read masters
  task automatic correlate(input int channel, output bit taken);
    int waited;
    int resets;
    taken = 1'b0;
    resets = rst_count;
    @(posedge clk);
    #1;
    if (rst_count != resets || rst_n !== 1'b1) begin
      return;
    end
    corr_valid = 1'b1;
    corr_data = {9'(channel), 20'(random_word()), 20'(random_word()), 15'(random_word())};
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (corr_ready !== 1'b1 && rst_count == resets && waited < ClkTimeout);
    if (rst_count != resets) begin
      return;
    end
    if (corr_ready !== 1'b1) begin
      fail("correlation", $sformatf("channel %0d not accepted in %0d cycles", channel, ClkTimeout));
    end else begin
      taken = 1'b1;
    end
    #1;
    corr_valid = 1'b0;
  endtask

  task automatic axi_read(input string where, input logic [3:0] id, input logic [15:0] address,
                          input logic [7:0] length, input bit random_ready);
    int waited;
    int resets;
    int beats;
    resets = rst_count;
    @(posedge clk);
    #1;
    if (rst_count != resets || rst_n !== 1'b1) begin
      return;
    end
    axi_arvalid = 1'b1;
    axi_arid = id;
    axi_araddr = address;
    axi_arlen = length;
    axi_arsize = 3'd3;
    axi_arburst = 2'd1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (axi_arready !== 1'b1 && rst_count == resets && waited < ClkTimeout);
    if (rst_count != resets) begin
      return;
    end
    if (axi_arready !== 1'b1) begin
      fail(where, $sformatf("read address 0x%04h not accepted in %0d cycles", address, ClkTimeout));
      #1;
      axi_arvalid = 1'b0;
      return;
    end
    axi_open = 1'b1;
    #1;
    axi_arvalid = 1'b0;
    beats = 0;
    waited = 0;
    while (beats <= int'(length) && waited < ClkTimeout) begin
      axi_rready = random_ready ? random_word() % 4 != 0 : 1'b1;
      @(posedge clk);
      waited++;
      if (rst_count != resets) begin
        axi_rready = 1'b1;
        return;
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        if (axi_rid !== id || axi_rresp !== 2'd0 || axi_rlast !== (beats == int'(length))) begin
          fail(where, $sformatf("beat %0d of the burst at 0x%04h: rid %h rresp %b rlast %b, expected %h 00 %b",
                                beats, address, axi_rid, axi_rresp, axi_rlast, id, beats == int'(length)));
        end
        beats++;
        if (beats > int'(length)) begin
          axi_open = 1'b0;
        end
      end
      #1;
    end
    axi_rready = 1'b1;
    if (beats <= int'(length)) begin
      fail(where, $sformatf("burst at 0x%04h returned %0d of %0d beats in %0d cycles", address, beats,
                            int'(length) + 1, ClkTimeout));
    end
  endtask

  task automatic strobe_pulse();
    @(posedge clk);
    #1;
    meas_strobe = 1'b1;
    clk_cycles(2);
    #1;
    meas_strobe = 1'b0;
  endtask

  // a channel with its noise profile 0, enabled after bulk initialization
  task automatic enable_channel(input string where, input int channel);
    for (int term = 0; term < 7; term++) begin
      apb_write(where, RegShadow + 12'(4 * term), 32'(ProfileTerms[term]));
    end
    apb_write(where, RegProfCommit, 32'd0);
    apb_write(where, RegChanWdataLo, Word7Low);
    apb_write(where, RegChanWdataHi, Word7High);
    apb_write(where, RegChanCmd, 32'(OpBulkInit));
    apb_write(where, RegChanAddr, 32'(channel));
    channels_enabled = 1'b1;
    apb_write(where, RegChanCmd, 32'(OpEnable));
  endtask

  // drops across presetn alone
  localparam int PresetDrops = 12;
  logic [31:0] drops_before;
  logic [31:0] drops_after;

  task automatic drops_across_presetn();
    string where;
    bit taken;
    apb_status_t status;
    logic [31:0] read_data;
    realtime start_time;
    realtime end_time;
    where = "drops across presetn";

    for (int index = 0; index < PresetDrops; index++) begin
      correlate(index * 37 % 512, taken);
    end
    clk_cycles(40);
    apb_read(where, RegDrops, drops_before);
    if (drops_before !== 32'(PresetDrops) || corr_accepted != PresetDrops) begin
      fail(where, $sformatf("DROPS reads %h after %0d correlations for disabled channels (%0d accepted)",
                            drops_before, PresetDrops, corr_accepted));
    end

    // one swap, so that STATUS holds buffer 1 readable
    strobe_pulse();
    clk_cycles(20);
    apb_expect(where, RegStatus, 32'h0000_0002);
    apb_write(where, RegChanWdataLo, 32'h5EED_0001);
    apb_write(where, RegShadow + 12'h008, 32'h0012_3456);

    @(posedge pclk);
    #3;
    clear_of_edges();
    pulse_presetn(ApbResetLength);

    // the first access starts in the first cycle after presetn rises
    apb_access(-1, 1'b1, 1'b0, RegDrops, '0, status, drops_after, start_time, end_time);
    void'(apb_check(where, 1'b0, RegDrops, status, drops_after, 1'b0, 1'b0, 1'b0, '0, 1'b0, '0));
    if (status == ApbOkay && drops_after !== drops_before) begin
      fail(where, $sformatf("DROPS reads %h after presetn alone, expected %h", drops_after, drops_before));
    end
    apb_expect(where, RegStatus, 32'h0000_0002);
    apb_expect(where, RegChanWdataLo, 32'h5EED_0001);
    apb_expect(where, RegShadow + 12'h008, 32'h0012_3456);
    apb_expect(where, RegDrops, drops_before);
    $display("reset sweeps: drops across presetn: %0d correlations dropped, DROPS %0d before and %0d after presetn alone, STATUS 0x2 kept",
             PresetDrops, drops_before, drops_after);
  endtask

  // rst_n swept across one apb read
  int sweep_offsets = 0;

  task automatic sweep_prepare(input int kind, input int index, input logic [11:0] address,
                               output logic [31:0] expected);
    string where;
    bit taken;
    int count;
    case (kind)
      0: begin
        where = "CHAN_WDATA_LO sweep";
        expected = 32'hC3A5_0000 | 32'(index & 16'hFFFF);
        apb_write(where, address, expected);
      end
      1: begin
        where = "DROPS sweep";
        count = 1 + (index + 1) % 11;
        for (int drop = 0; drop < count; drop++) begin
          correlate((index + 3 * drop) % 512, taken);
        end
        clk_cycles(30);
        expected = 32'(count);
      end
      default: begin
        where = "PART_STATUS sweep";
        enable_channel(where, StatusChannel);
        for (int update = 0; update < 3; update++) begin
          correlate(StatusChannel, taken);
        end
        clk_cycles(400);
        apb_read(where, address, expected);
        if (expected === 32'd0 || $isunknown(expected)) begin
          fail(where, $sformatf("PART_STATUS%0d reads %h with three commands held by cmd_ready",
                                StatusPartition, expected));
        end
      end
    endcase
  endtask

  task automatic sweep_register(input int kind, input string name, input logic [11:0] address);
    string where;
    logic [31:0] expected;
    logic [31:0] read_data;
    apb_status_t status;
    realtime start_time;
    realtime end_time;
    realtime length;
    realtime offset;
    realtime launch;
    int refused;
    int answered;
    int offsets;
    realtime refused_first;
    realtime refused_last;
    realtime answered_first;
    realtime answered_last;
    where = $sformatf("%s sweep", name);
    refused = 0;
    answered = 0;
    offsets = 0;

    // length of one undisturbed read
    sweep_prepare(kind, -1, address, expected);
    apb_access(-1, 1'b0, 1'b0, address, '0, status, read_data, start_time, end_time);
    void'(apb_check(where, 1'b0, address, status, read_data, 1'b0, 1'b0, 1'b1, expected, 1'b0, '0));
    length = end_time - start_time;
    pulse_rst_n(ClkResetLength);
    wait (pclk_since_rst_rise >= 6);

    for (offset = -SweepBefore; offset <= length + SweepAfter; offset += SweepStep) begin
      sweep_prepare(kind, offsets, address, expected);

      // the read starts 1 ns after the second pclk edge from here
      @(posedge pclk);
      launch = $realtime + 2 * PclkPeriod + 1.0;
      fork
        begin
          @(posedge pclk);
          apb_access(-1, 1'b0, 1'b0, address, '0, status, read_data, start_time, end_time);
        end
        begin
          #(launch + offset - $realtime);
          pulse_rst_n(ClkResetLength);
        end
      join
      if (start_time - launch > 0.01 || launch - start_time > 0.01) begin
        fail(where, $sformatf("read started at %0t, planned at %0t", start_time, launch));
      end
      if (apb_check($sformatf("%s offset %0.1f ns", where, offset), 1'b0, address, status, read_data,
                    1'b1, 1'b0, 1'b1, expected, 1'b0, '0)) begin
        if (status == ApbError) begin
          refused_first = refused == 0 ? offset : refused_first;
          refused_last = offset;
          refused++;
        end else begin
          answered_first = answered == 0 ? offset : answered_first;
          answered_last = offset;
          answered++;
        end
      end

      // once the refused accesses are over, the register holds its reset value
      wait (pclk_since_rst_rise >= 6);
      #1;
      apb_access(-1, 1'b1, 1'b0, address, '0, status, read_data, start_time, end_time);
      void'(apb_check($sformatf("%s offset %0.1f ns, after rst_n", where, offset), 1'b0, address, status,
                      read_data, 1'b0, 1'b0, 1'b1, 32'd0, 1'b0, '0));
      offsets++;
    end
    sweep_offsets += offsets;
    $display("reset sweeps: %s read of %0.1f ns, rst_n at %0d offsets from %0.1f to %0.1f ns in %0.1f ns steps",
             name, length, offsets, -SweepBefore, -SweepBefore + (offsets - 1) * SweepStep, SweepStep);
    $display("reset sweeps: %s read refused at %0d offsets (%0.1f to %0.1f ns), answered with its data at %0d (%0.1f to %0.1f ns)",
             name, refused, refused_first, refused_last, answered, answered_first, answered_last);
  endtask

  // random start states
  bit traffic = 1'b0;
  int apb_busy = 0;
  int random_reads = 0;
  int random_writes = 0;
  int random_disturbed = 0;
  int random_aborted = 0;
  int first_refused = 0;
  int first_answered = 0;
  int ready_edge_latest = 0;
  int random_bursts = 0;
  int random_strobes = 0;
  int random_correlations = 0;

  task automatic corr_traffic();
    bit taken;
    int resets;
    resets = rst_count;
    while (traffic && rst_count == resets) begin
      correlate(random_below(512), taken);
      if (taken) begin
        random_correlations++;
      end
      clk_cycles(random_below(4) == 0 ? random_below(40) : 0);
    end
  endtask

  task automatic axi_traffic();
    int resets;
    int length;
    resets = rst_count;
    while (traffic && rst_count == resets) begin
      length = random_below(8);
      axi_read("random axi read", 4'(random_word()), 16'(8 * random_below(1024 - length)), 8'(length), 1'b1);
      random_bursts++;
      clk_cycles(random_below(30));
    end
  endtask

  task automatic strobe_traffic();
    while (traffic) begin
      clk_cycles(20 + random_below(200));
      if (traffic) begin
        strobe_pulse();
        random_strobes++;
      end
    end
  endtask

  task automatic apb_random_access();
    int pick;
    bit write;
    bit refusal;
    bit check_data;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] other;
    bit has_other;
    apb_status_t status;
    logic [31:0] read_data;
    realtime start_time;
    realtime end_time;
    int resets;
    pick = random_below(10);
    write = 1'b0;
    refusal = 1'b0;
    check_data = 1'b1;
    data = random_word();
    case (pick)
      0, 1, 2, 3: begin
        write = 1'b1;
        case (random_below(4))
          0: address = RegChanAddr;
          1: address = RegChanWdataLo;
          2: address = RegChanWdataHi;
          default: address = RegShadow + 12'(4 * random_below(8));
        endcase
      end
      4, 5, 6: begin
        case (random_below(6))
          0: address = RegChanAddr;
          1: address = RegChanWdataLo;
          2: address = RegChanWdataHi;
          3: address = random_below(2) == 0 ? RegChanRdataLo : RegChanRdataHi;
          4: address = RegShadow + 12'(4 * random_below(8));
          default: address = RegActive + 12'(4 * random_below(64));
        endcase
      end
      7, 8: begin
        check_data = 1'b0;
        case (random_below(4))
          0: address = RegId;
          1: address = RegStatus;
          2: address = RegDrops;
          default: address = RegPartStatus + 12'(4 * random_below(4));
        endcase
      end
      default: begin
        refusal = 1'b1;
        write = random_below(2);
        case (random_below(4))
          0: begin
            address = RegStatus;
            write = 1'b1;
          end
          1: address = 12'h00C;
          2: address = RegChanWdataLo + 12'd2;
          default: begin
            address = RegActive + 12'(4 * random_below(64));
            write = 1'b1;
          end
        endcase
      end
    endcase

    expected = model_read(address);
    has_other = model_has_other(address);
    other = model_other.exists(int'(address)) ? model_other[int'(address)] : '0;
    resets = rst_count;
    apb_busy++;
    apb_access(resets, 1'b0, write, address, data, status, read_data, start_time, end_time);
    apb_busy--;
    if (status == ApbSkipped) begin
      return;
    end
    if (status == ApbAborted) begin
      random_aborted++;
      if (write && !refusal && rst_count == resets) begin
        model_maybe(address, data);
      end
      return;
    end
    if (rst_count != resets) begin
      random_disturbed++;
    end
    if (apb_check("random apb access", write, address, status, read_data, rst_count != resets, refusal,
                  check_data, expected, has_other, other) && status == ApbOkay && rst_count == resets) begin
      if (write) begin
        model_write(address, data);
        random_writes++;
      end else begin
        if (check_data) begin
          model_settle(address, read_data);
        end
        if (address == RegStatus && read_data[2] !== 1'b0) begin
          fail("random apb access", $sformatf("STATUS %h with no bulk initialization", read_data));
        end
        random_reads++;
      end
    end
  endtask

  task automatic apb_traffic();
    int resets;
    int aborts;
    resets = rst_count;
    aborts = apb_aborts;
    while (traffic && rst_count == resets && apb_aborts == aborts) begin
      apb_random_access();
      repeat (random_below(3)) @(posedge pclk);
    end
  endtask

  // a correlation and a read address offered from the first cycle after rst_n rises
  bit clk_offers_done;

  task automatic clk_offers(input string where);
    int edge_index;
    int corr_edge;
    int address_edge;
    int beats;
    int waited;
    logic [3:0] id;
    logic [15:0] address;
    clk_offers_done = 1'b0;
    id = 4'(random_word());
    address = 16'(8 * random_below(1000));
    corr_valid = 1'b1;
    corr_data = {9'(random_below(512)), 20'(random_word()), 20'(random_word()), 15'(random_word())};
    axi_arvalid = 1'b1;
    axi_arid = id;
    axi_araddr = address;
    axi_arlen = 8'd1;
    axi_arsize = 3'd3;
    axi_arburst = 2'd1;
    axi_rready = 1'b1;
    corr_edge = 0;
    address_edge = 0;
    edge_index = 0;
    while ((corr_edge == 0 || address_edge == 0) && edge_index < ClkTimeout) begin
      @(posedge clk);
      edge_index++;
      if (corr_edge == 0 && corr_ready === 1'b1) begin
        corr_edge = edge_index;
      end
      if (address_edge == 0 && axi_arready === 1'b1) begin
        address_edge = edge_index;
        axi_open = 1'b1;
      end
      #1;
      if (corr_edge != 0) begin
        corr_valid = 1'b0;
      end
      if (address_edge != 0) begin
        axi_arvalid = 1'b0;
      end
    end
    corr_valid = 1'b0;
    axi_arvalid = 1'b0;
    if (corr_edge == 0 || corr_edge > 4) begin
      fail(where, $sformatf("correlation offered as rst_n rises taken at clk edge %0d, by the fourth expected",
                            corr_edge));
    end
    ready_edge_latest = corr_edge > ready_edge_latest ? corr_edge : ready_edge_latest;
    ready_edge_latest = address_edge > ready_edge_latest ? address_edge : ready_edge_latest;
    if (address_edge == 0 || address_edge > 4) begin
      fail(where, $sformatf("read address offered as rst_n rises taken at clk edge %0d, by the fourth expected",
                            address_edge));
    end

    beats = 0;
    waited = 0;
    while (address_edge != 0 && beats < 2 && waited < ClkTimeout) begin
      @(posedge clk);
      waited++;
      if (axi_rvalid === 1'b1) begin
        if (axi_rid !== id || axi_rresp !== 2'd0 || axi_rlast !== (beats == 1)) begin
          fail(where, $sformatf("beat %0d after rst_n: rid %h rresp %b rlast %b", beats, axi_rid, axi_rresp,
                                axi_rlast));
        end
        beats++;
        if (beats == 2) begin
          axi_open = 1'b0;
        end
      end
    end
    if (address_edge != 0 && beats != 2) begin
      fail(where, $sformatf("burst offered as rst_n rises returned %0d of 2 beats", beats));
    end
    clk_offers_done = 1'b1;
  endtask

  // readback of the clk-domain registers after a reset
  task automatic check_registers(input string where, input logic [31:0] status_expected, input int profile);
    logic [31:0] read_data;
    clk_cycles(40);
    apb_read(where, RegId, read_data);
    apb_expect(where, RegStatus, status_expected);
    apb_expect(where, RegDrops, 32'(corr_accepted));
    for (int part = 0; part < 4; part++) begin
      apb_expect(where, RegPartStatus + 12'(4 * part), 32'd0);
    end
    apb_model_read(where, 1'b0, 1'b0, RegChanAddr);
    apb_model_read(where, 1'b0, 1'b0, RegChanWdataLo);
    apb_model_read(where, 1'b0, 1'b0, RegChanWdataHi);
    apb_model_read(where, 1'b0, 1'b0, RegChanRdataLo);
    apb_model_read(where, 1'b0, 1'b0, RegChanRdataHi);
    for (int term = 0; term < 8; term++) begin
      apb_model_read(where, 1'b0, 1'b0, RegShadow + 12'(4 * term));
    end
    for (int term = 0; term < 8; term++) begin
      apb_model_read(where, 1'b0, 1'b0, RegActive + 12'(32 * profile + 4 * term));
    end
  endtask

  int random_kinds[3] = '{0, 0, 0};

  task automatic random_iteration(input int iteration);
    string where;
    string kind_name;
    int kind;
    int profile;
    int first_delay;
    int skew;
    logic [31:0] status_before;
    logic [11:0] first_address;
    logic [31:0] read_data;
    apb_status_t status;
    realtime start_time;
    realtime end_time;
    bit must_answer;
    int last_rst;

    // start state: a committed profile, then all kinds of traffic with strobes
    profile = random_below(8);
    clk_offers_done = 1'b0;
    for (int term = 0; term < 7; term++) begin
      read_data = random_word();
      apb_write("random start", RegShadow + 12'(4 * term), read_data);
      model_write(RegShadow + 12'(4 * term), read_data);
    end
    apb_write("random start", RegProfCommit, 32'(profile));
    model_commit(profile);

    traffic = 1'b1;
    fork
      corr_traffic();
      axi_traffic();
      strobe_traffic();
      apb_traffic();
      begin
        clk_cycles(100 + random_below(400));
        traffic = 1'b0;
      end
    join
    clk_cycles(60);
    apb_read("random start", RegStatus, status_before);
    if (status_before[0] !== 1'b0 || status_before[2] !== 1'b0 || $isunknown(status_before[1])) begin
      fail("random start", $sformatf("STATUS %h once the strobes have settled", status_before));
    end

    // traffic again without strobes, and the reset at a random time
    kind = random_below(3);
    random_kinds[kind]++;
    kind_name = kind == 0 ? "rst_n" : (kind == 1 ? "presetn" : "both resets");
    where = $sformatf("random start %0d (%s)", iteration, kind_name);
    first_delay = 50 + random_below(1500);
    skew = random_below(161) - 80;
    last_rst = rst_count;
    traffic = 1'b1;
    fork
      corr_traffic();
      axi_traffic();
      apb_traffic();
      begin
        fork
          if (kind != 1) begin
            #(first_delay + 80);
            clear_of_edges();
            pulse_rst_n(ClkResetLength);
            fork
              clk_offers(where);
            join_none
          end
          if (kind != 0) begin
            #(first_delay + (kind == 2 ? skew : 0) + 80);
            clear_of_edges();
            pulse_presetn(ApbResetLength);
          end
        join
        traffic = 1'b0;

        // the first apb access after the later release
        wait (apb_busy == 0);
        first_address = random_below(2) == 0 ? RegChanWdataHi : RegChanAddr;
        must_answer = kind == 1 || pclk_since_rst_rise >= 6;
        apb_access(-1, 1'b1, 1'b0, first_address, '0, status, read_data, start_time, end_time);
        if (apb_check($sformatf("%s, first access", where), 1'b0, first_address, status, read_data, !must_answer,
                      1'b0, 1'b1, model_read(first_address), model_has_other(first_address),
                      model_other.exists(int'(first_address)) ? model_other[int'(first_address)] : '0)
            && status == ApbOkay) begin
          model_settle(first_address, read_data);
        end
        first_refused += status == ApbError;
        first_answered += status == ApbOkay;
      end
    join
    if (kind != 1) begin
      wait (clk_offers_done);
      wait (pclk_since_rst_rise >= 6);
    end
    #1;
    if (kind != 1 && rst_count == last_rst) begin
      fail(where, "rst_n did not fall");
    end
    check_registers(where, kind == 1 ? status_before : 32'd0, profile);
    if (kind != 1 && corr_accepted < 1) begin
      fail(where, "the correlation offered after rst_n was not counted");
    end
  endtask

  // sequence
  initial begin
    int seed;
    int iterations;
    int unknown_before;

    $timeformat(-9, 2, " ns", 10);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = DefaultSeed;
    end
    if (!$value$plusargs("iterations=%d", iterations)) begin
      iterations = DefaultIterations;
    end
    random_state = 32'(seed) ^ 32'h9E37_79B9;
    if (random_state == 0) begin
      random_state = 1;
    end

    #ResetStart;
    unknown_before = $countbits({corr_ready, cmd_valid, axi_arready, axi_rvalid, apb_pready, apb_pslverr}, 'x, 'z);

    // both resets at their minimum lengths
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #ApbResetLength presetn = 1'b1;
      begin
        #ClkResetLength;
        rst_n = 1'b1;
        pclk_since_rst_rise = 0;
      end
      begin
        @(negedge clk);
        checking = 1'b1;
      end
    join
    wait (pclk_since_rst_rise >= 6);
    clk_cycles(10);

    drops_across_presetn();

    sweep_register(0, "CHAN_WDATA_LO", RegChanWdataLo);
    sweep_register(1, "DROPS", RegDrops);
    cmd_ready = 1'b0;
    sweep_register(2, $sformatf("PART_STATUS%0d", StatusPartition), RegPartStatus + 12'(4 * StatusPartition));
    cmd_ready = 1'b1;
    clk_cycles(20);

    for (int iteration = 0; iteration < iterations; iteration++) begin
      random_iteration(iteration);
    end
    $display("reset sweeps: random starts: seed %0d, %0d iterations (%0d rst_n, %0d presetn, %0d both), %0d correlations, %0d bursts, %0d strobes, %0d apb reads and %0d writes checked, %0d accesses across rst_n",
             seed, iterations, random_kinds[0], random_kinds[1], random_kinds[2], random_correlations,
             random_bursts, random_strobes, random_reads, random_writes, random_disturbed);
    $display("reset sweeps: random starts: %0d accesses cut off by presetn, first access after the resets refused %0d and answered %0d times, readies taken by clk edge %0d after rst_n rises",
             random_aborted, first_refused, first_answered, ready_edge_latest);

    // summary
    if (unknown_before == 0) begin
      fail("start", "every control output was known before reset, so the run did not start from X");
    end
    if (failures != 0) begin
      $display("reset sweeps: FAIL, %0d failures (%0d unknown output samples) at %0t", failures, unknown_samples,
               $realtime);
      $fatal(1, "reset sweeps failed");
    end
    $display("reset sweeps: PASS, %0d rst_n offsets across 3 registers, %0d random resets (seed %0d), simulated %0t",
             sweep_offsets, iterations, seed, $realtime);
    $finish;
  end

endmodule
