module trk_part
  import trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,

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

  localparam int CMD_DEPTH = CONTEXTS + 2;
  localparam int OBS_DEPTH = 2 * CONTEXTS + 2;
  localparam int CMD_COUNT_BITS = $clog2(CMD_DEPTH + 1);
  localparam int OBS_COUNT_BITS = $clog2(OBS_DEPTH + 1);

  logic                      head_valid;
  logic [63:0]               head_data;
  logic                      queue_pop;
  logic [3:0]                queue_valid;
  logic [3:0][8:0]           queue_channel;
  logic [2:0]                queue_count;

  logic                      issue_ok;
  logic                      issue_valid;
  logic [8:0]                issue_channel;
  logic [19:0]               issue_i;
  logic [19:0]               issue_q;
  logic [14:0]               issue_tag;
  logic [CONTEXTS-1:0]       inflight_valid;
  logic [CONTEXTS-1:0][8:0]  inflight_channel;

  logic                      filter_mem_req;
  logic                      filter_mem_write;
  logic [9:0]                filter_mem_addr;
  logic [63:0]               filter_mem_wdata;
  logic [63:0]               mem_rdata;

  logic                      filter_cmd_valid;
  logic [63:0]               filter_cmd_data;
  logic                      filter_obs_valid;
  logic [9:0]                filter_obs_addr;
  logic [63:0]               filter_obs_data;

  logic                      cmd_pop;
  logic                      obs_pop;
  logic [CMD_COUNT_BITS-1:0] cmd_count;
  logic [OBS_COUNT_BITS-1:0] obs_count;

  logic [127:0]              channel_enable;
  logic                      enable_write;
  logic                      enable_value;
  logic [6:0]                enable_channel;
  logic [31:0]               drop_count;

  logic                      access_req;
  logic                      access_write;
  logic [9:0]                access_addr;
  logic [63:0]               access_wdata;
  logic                      access_grant;

  // the flow replaces the flops and stitches the chains
  assign scan_out = '0;

  trk_part_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .corr_valid   (corr_valid),
    .corr_ready   (corr_ready),
    .corr_data    (corr_data),
    .pop          (queue_pop),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .entry_valid  (queue_valid),
    .entry_channel(queue_channel),
    .count        (queue_count)
  );

  trk_part_seq #(
    .CMD_DEPTH(CMD_DEPTH),
    .OBS_DEPTH(OBS_DEPTH)
  ) u_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .pop             (queue_pop),
    .issue_ok        (issue_ok),
    .issue_valid     (issue_valid),
    .issue_channel   (issue_channel),
    .issue_i         (issue_i),
    .issue_q         (issue_q),
    .issue_tag       (issue_tag),
    .inflight_valid  (inflight_valid),
    .inflight_channel(inflight_channel),
    .cmd_pop         (cmd_pop),
    .obs_pop         (obs_pop),
    .enable_write    (enable_write),
    .enable_value    (enable_value),
    .enable_channel  (enable_channel),
    .channel_enable  (channel_enable),
    .drop_count      (drop_count)
  );

  trk_filter u_filter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue_ok        (issue_ok),
    .issue_valid     (issue_valid),
    .issue_channel   (issue_channel),
    .issue_i         (issue_i),
    .issue_q         (issue_q),
    .issue_tag       (issue_tag),
    .inflight_valid  (inflight_valid),
    .inflight_channel(inflight_channel),
    .mem_req         (filter_mem_req),
    .mem_write       (filter_mem_write),
    .mem_addr        (filter_mem_addr),
    .mem_wdata       (filter_mem_wdata),
    .mem_rdata       (mem_rdata),
    .prof_valid      (prof_valid),
    .prof_addr       (prof_addr),
    .prof_data       (prof_data),
    .cmd_valid       (filter_cmd_valid),
    .cmd_data        (filter_cmd_data),
    .obs_valid       (filter_obs_valid),
    .obs_addr        (filter_obs_addr),
    .obs_data        (filter_obs_data)
  );

  trk_part_memport u_memport (
    .clk         (clk),
    .rst_n       (rst_n),
    .filter_req  (filter_mem_req),
    .filter_write(filter_mem_write),
    .filter_addr (filter_mem_addr),
    .filter_wdata(filter_mem_wdata),
    .access_req  (access_req),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_grant(access_grant),
    .rdata       (mem_rdata)
  );

  trk_part_fifo #(
    .WIDTH(64),
    .DEPTH(CMD_DEPTH)
  ) u_cmd_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (filter_cmd_valid),
    .push_data(filter_cmd_data),
    .out_valid(cmd_valid),
    .out_ready(cmd_ready),
    .out_data (cmd_data),
    .pop      (cmd_pop),
    .count    (cmd_count)
  );

  trk_part_fifo #(
    .WIDTH(74),
    .DEPTH(OBS_DEPTH)
  ) u_obs_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (filter_obs_valid),
    .push_data({filter_obs_addr, filter_obs_data}),
    .out_valid(obs_valid),
    .out_ready(obs_ready),
    .out_data ({obs_addr, obs_data}),
    .pop      (obs_pop),
    .count    (obs_count)
  );

  trk_part_cfg #(
    .CMD_COUNT_BITS(CMD_COUNT_BITS),
    .OBS_COUNT_BITS(OBS_COUNT_BITS)
  ) u_cfg (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_op          (cfg_op),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .channel_enable  (channel_enable),
    .enable_write    (enable_write),
    .enable_value    (enable_value),
    .enable_channel  (enable_channel),
    .queue_valid     (queue_valid),
    .queue_channel   (queue_channel),
    .queue_count     (queue_count),
    .inflight_valid  (inflight_valid),
    .inflight_channel(inflight_channel),
    .drop_count      (drop_count),
    .cmd_count       (cmd_count),
    .obs_count       (obs_count),
    .access_req      (access_req),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_grant    (access_grant),
    .mem_rdata       (mem_rdata)
  );

endmodule
