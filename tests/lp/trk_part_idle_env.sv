module trk_part_idle_env #(
  parameter int RESET_CYCLES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        corr_valid,
  input  logic [63:0] corr_data,
  input  logic        cmd_ready,
  input  logic        obs_ready,
  input  logic [23:0] prof_data,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_op,
  input  logic [9:0]  cfg_addr,
  input  logic [63:0] cfg_wdata
);

  localparam int COUNT_BITS = $clog2(RESET_CYCLES + 1);

  logic [COUNT_BITS-1:0] reset_count = '0;
  logic                  part_rst_n;

  logic [5:0]            scan_out;
  logic                  corr_ready;
  logic                  cmd_valid;
  logic [63:0]           cmd_data;
  logic                  obs_valid;
  logic [9:0]            obs_addr;
  logic [63:0]           obs_data;
  logic                  prof_valid;
  logic [5:0]            prof_addr;
  logic                  cfg_ready;
  logic                  cfg_rvalid;
  logic [63:0]           cfg_rdata;
  logic                  cfg_error;

  // reset from the first cycle on, each low pulse held for RESET_CYCLES cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= COUNT_BITS'(1);
    end else if (reset_count != COUNT_BITS'(RESET_CYCLES)) begin
      reset_count <= reset_count + COUNT_BITS'(1);
    end
  end

  assign part_rst_n = rst_n & (reset_count == COUNT_BITS'(RESET_CYCLES));

  trk_part u_part (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out),
    .corr_valid (corr_valid),
    .corr_ready (corr_ready),
    .corr_data  (corr_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .obs_valid  (obs_valid),
    .obs_ready  (obs_ready),
    .obs_addr   (obs_addr),
    .obs_data   (obs_data),
    .prof_valid (prof_valid),
    .prof_addr  (prof_addr),
    .prof_data  (prof_data),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_op     (cfg_op),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .cfg_error  (cfg_error)
  );

endmodule
