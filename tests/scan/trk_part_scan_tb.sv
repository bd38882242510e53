`timescale 1ns / 1ps

module trk_part_scan_tb;

  // shift clock, 25 MHz
  localparam realtime HalfPeriod = 20.0;

  logic       clk = 1'b0;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  always #HalfPeriod clk = ~clk;

  // shift mode, resets inactive and the functional inputs idle
  trk_part dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .corr_valid (1'b0),
    .corr_ready (),
    .corr_data  (64'd0),
    .cmd_valid  (),
    .cmd_ready  (1'b0),
    .cmd_data   (),
    .obs_valid  (),
    .obs_ready  (1'b0),
    .obs_addr   (),
    .obs_data   (),
    .prof_valid (),
    .prof_addr  (),
    .prof_data  (24'd0),
    .cfg_valid  (1'b0),
    .cfg_ready  (),
    .cfg_op     (3'd0),
    .cfg_addr   (10'd0),
    .cfg_wdata  (64'd0),
    .cfg_rvalid (),
    .cfg_rdata  (),
    .cfg_error  ()
  );

  scan_checker #(.Chains(6)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
