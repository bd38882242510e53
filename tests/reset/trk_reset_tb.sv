`timescale 1ns / 1ps

// the 125 MHz grade's checks define 4.0
`ifndef TRK_CLK_HALF_PERIOD
`define TRK_CLK_HALF_PERIOD 4.3475
`endif

module trk_reset_tb;

  // clocks and minimum reset lengths of the specification
  localparam realtime ClkHalfPeriod = `TRK_CLK_HALF_PERIOD;
  localparam realtime PclkHalfPeriod = 10.0;
  localparam realtime PclkOffset = 3.0;
  localparam realtime ResetStart = 1.3;
  localparam realtime ClkResetLength = 60.0;
  localparam realtime ApbResetLength = 40.0;

  localparam int ApbTimeout = 5000;
  localparam int ClkTimeout = 2000;
  localparam int ReportLimit = 10;
  localparam logic [31:0] DesignId = 32'h54524B01;

  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegStatus = 12'h004;
  localparam logic [11:0] RegChanAddr = 12'h020;
  localparam logic [11:0] RegChanWdataLo = 12'h024;
  localparam logic [11:0] RegChanWdataHi = 12'h028;
  localparam logic [11:0] RegChanCmd = 12'h02C;
  localparam logic [2:0] OpEnable = 3'd2;
  localparam logic [2:0] OpBulkInit = 3'd4;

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

  // control outputs
  wire [4:0] clk_control = {corr_ready, cmd_valid, axi_arready, axi_rvalid, axi_rlast};
  wire [1:0] apb_control = {apb_pready, apb_pslverr};
  wire [6:0] part0_control = {dut.u_part0.corr_ready, dut.u_part0.cmd_valid, dut.u_part0.obs_valid,
                              dut.u_part0.prof_valid, dut.u_part0.cfg_ready, dut.u_part0.cfg_rvalid,
                              dut.u_part0.cfg_error};
  wire [6:0] part1_control = {dut.u_part1.corr_ready, dut.u_part1.cmd_valid, dut.u_part1.obs_valid,
                              dut.u_part1.prof_valid, dut.u_part1.cfg_ready, dut.u_part1.cfg_rvalid,
                              dut.u_part1.cfg_error};
  wire [6:0] part2_control = {dut.u_part2.corr_ready, dut.u_part2.cmd_valid, dut.u_part2.obs_valid,
                              dut.u_part2.prof_valid, dut.u_part2.cfg_ready, dut.u_part2.cfg_rvalid,
                              dut.u_part2.cfg_error};
  wire [6:0] part3_control = {dut.u_part3.corr_ready, dut.u_part3.cmd_valid, dut.u_part3.obs_valid,
                              dut.u_part3.prof_valid, dut.u_part3.cfg_ready, dut.u_part3.cfg_rvalid,
                              dut.u_part3.cfg_error};
  wire [27:0] part_control = {part0_control, part1_control, part2_control, part3_control};

  string clk_names[5] = '{"corr_ready", "cmd_valid", "axi_arready", "axi_rvalid", "axi_rlast"};
  string apb_names[2] = '{"apb_pready", "apb_pslverr"};
  string part_names[7] = '{"corr_ready", "cmd_valid", "obs_valid", "prof_valid", "cfg_ready",
                           "cfg_rvalid", "cfg_error"};

  // unknown values
  bit checking = 1'b0;
  int unknown_samples = 0;
  int clk_samples = 0;
  int pclk_samples = 0;
  int failures = 0;

  function automatic void unknown(string name);
    unknown_samples++;
    if (unknown_samples <= ReportLimit) begin
      $display("reset check: %s unknown at %0t", name, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if ($isunknown(clk_control[4 - bit_index])) begin
          unknown(clk_names[bit_index]);
        end
      end
      for (int part = 0; part < 4; part++) begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          if ($isunknown(part_control[27 - 7 * part - bit_index])) begin
            unknown($sformatf("u_part%0d.%s", part, part_names[bit_index]));
          end
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_samples++;
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        if ($isunknown(apb_control[1 - bit_index])) begin
          unknown(apb_names[bit_index]);
        end
      end
    end
  end

  function automatic void fail(string text);
    failures++;
    $display("reset check: %s", text);
  endfunction

  // command and read beat counters
  int commands = 0;
  int read_bursts = 0;

  always @(posedge clk) begin
    if (cmd_valid === 1'b1 && cmd_ready) begin
      commands++;
    end
    if (axi_rvalid === 1'b1 && axi_rready && axi_rlast === 1'b1) begin
      read_bursts++;
    end
  end

  // apb master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < ApbTimeout);
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb access to 0x%03h not answered in %0d pclk cycles", address, ApbTimeout));
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data);
    logic [31:0] read_data;
    logic error;
    apb_access(1'b1, address, write_data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("apb write to 0x%03h completed with pslverr %b", address, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, '0, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("apb read of 0x%03h completed with pslverr %b", address, error));
    end
  endtask

  // correlation and read traffic
  task automatic correlate(input int channel);
    int waited;
    @(posedge clk);
    #1;
    corr_valid = 1'b1;
    corr_data = {channel[8:0], 20'sd1000, -20'sd500, 15'(channel)};
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (corr_ready !== 1'b1 && waited < ClkTimeout);
    if (corr_ready !== 1'b1) begin
      fail($sformatf("correlation for channel %0d not accepted in %0d cycles", channel, ClkTimeout));
    end
    #1;
    corr_valid = 1'b0;
  endtask

  task automatic read_table(input logic [15:0] address, input logic [7:0] length);
    int waited;
    int bursts;
    bursts = read_bursts;
    @(posedge clk);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_arlen = length;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < ClkTimeout);
    #1;
    axi_arvalid = 1'b0;
    while (read_bursts == bursts && waited < ClkTimeout) begin
      @(posedge clk);
      waited++;
    end
    if (read_bursts == bursts) begin
      fail($sformatf("read burst at 0x%04h not finished in %0d cycles", address, ClkTimeout));
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // sequence
  initial begin
    logic [31:0] read_data;
    int unknown_before;
    int cycles_before;

    $timeformat(-9, 2, " ns", 10);
    #ResetStart;
    unknown_before = $countbits(clk_control, 'x, 'z) + $countbits(apb_control, 'x, 'z)
                   + $countbits(part_control, 'x, 'z);

    // both resets at their minimum lengths, from an unknown level at power-up
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #ApbResetLength presetn = 1'b1;
      #ClkResetLength rst_n = 1'b1;
      begin
        @(negedge clk);
        checking = 1'b1;
      end
    join

    clk_cycles(20);
    apb_read(RegId, read_data);
    if (read_data !== DesignId) begin
      fail($sformatf("ID reads %h, expected %h", read_data, DesignId));
    end
    apb_read(RegStatus, read_data);

    // traffic before any channel is initialized
    for (int channel = 0; channel < 8; channel++) begin
      correlate(channel);
    end
    read_table(16'h0000, 8'd3);
    @(posedge clk);
    #1;
    meas_strobe = 1'b1;
    @(posedge clk);
    #1;
    meas_strobe = 1'b0;
    clk_cycles(40);
    read_table(16'h0040, 8'd1);

    // one update on initialized state
    apb_write(RegChanWdataLo, 32'h0);
    apb_write(RegChanWdataHi, 32'h0);
    apb_write(RegChanCmd, {29'b0, OpBulkInit});
    apb_write(RegChanAddr, 32'h0);
    apb_write(RegChanCmd, {29'b0, OpEnable});
    cycles_before = clk_samples;
    correlate(0);
    while (commands == 0 && clk_samples - cycles_before < ClkTimeout) begin
      @(posedge clk);
    end
    if (commands == 0) begin
      fail($sformatf("no command in %0d cycles after an enabled channel's correlation", ClkTimeout));
    end
    clk_cycles(100);

    // summary
    if (unknown_before == 0) begin
      fail("every control output was known before reset, so the run did not start from X");
    end
    if (unknown_samples != 0 || failures != 0) begin
      $display("reset check: FAIL, %0d unknown control output samples, %0d other failures", unknown_samples, failures);
      $fatal(1, "reset check failed");
    end
    $display("reset check: PASS, 35 control outputs known in %0d clk and %0d pclk cycles from reset (%0d unknown before it), %0d command",
             clk_samples, pclk_samples, unknown_before, commands);
    $finish;
  end

endmodule
