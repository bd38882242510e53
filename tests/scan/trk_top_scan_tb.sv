`timescale 1ns / 1ps

module trk_top_scan_tb;

  // both clocks shift at 25 MHz, in phase
  localparam realtime HalfPeriod = 20.0;

  logic        clk = 1'b0;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  always #HalfPeriod clk = ~clk;

  // shift mode, resets inactive and the functional inputs idle
  trk_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (clk),
    .presetn     (1'b1),
    .corr_valid  (1'b0),
    .corr_ready  (),
    .corr_data   (64'd0),
    .cmd_valid   (),
    .cmd_ready   (1'b0),
    .cmd_data    (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_arid    (4'd0),
    .axi_araddr  (16'd0),
    .axi_arlen   (8'd0),
    .axi_arsize  (3'd3),
    .axi_arburst (2'd1),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rid     (),
    .axi_rdata   (),
    .axi_rresp   (),
    .axi_rlast   (),
    .meas_strobe (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_checker #(.Chains(32)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
