module trk_part_seq_env #(
  parameter int RESET_CYCLES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        corr_valid,
  output logic        corr_ready,
  input  logic [63:0] corr_data,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [63:0] cmd_data,

  output logic        obs_valid,
  input  logic        obs_ready,
  output logic [9:0]  obs_addr,
  output logic [63:0] obs_data,

  output logic        prof_valid,
  output logic [5:0]  prof_addr,
  input  logic [23:0] prof_data,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [2:0]  cfg_op,
  input  logic [9:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [63:0] cfg_rdata,
  output logic        cfg_error
);

  localparam int COUNT_BITS = $clog2(RESET_CYCLES + 1);

  logic [COUNT_BITS-1:0] reset_count = '0;
  logic                  part_rst_n;
  logic [5:0]            scan_out;

  // reset stretch
  // Every low pulse of rst_n reaches the partition at least RESET_CYCLES
  // cycles long, and the first one starts in cycle 0, so that registers
  // without a reset are flushed before any check starts.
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
