`timescale 1ns / 1ps

package trk_lockstep_pkg;

  int unsigned     partitions;
  longint unsigned compared;
  int unsigned     differences;
  longint unsigned activations;

endpackage

// the mutant copy of one partition, driven by the inputs of the partition it is bound to
module trk_part_lockstep (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        test_mode,
  input logic [5:0]  scan_in,
  input logic [5:0]  scan_out,
  input logic        corr_valid,
  input logic        corr_ready,
  input logic [63:0] corr_data,
  input logic        cmd_valid,
  input logic        cmd_ready,
  input logic [63:0] cmd_data,
  input logic        obs_valid,
  input logic        obs_ready,
  input logic [9:0]  obs_addr,
  input logic [63:0] obs_data,
  input logic        prof_valid,
  input logic [5:0]  prof_addr,
  input logic [23:0] prof_data,
  input logic        cfg_valid,
  input logic        cfg_ready,
  input logic [2:0]  cfg_op,
  input logic [9:0]  cfg_addr,
  input logic [63:0] cfg_wdata,
  input logic        cfg_rvalid,
  input logic [63:0] cfg_rdata,
  input logic        cfg_error
);

  logic [5:0]  mutant_scan_out;
  logic        mutant_corr_ready;
  logic        mutant_cmd_valid;
  logic [63:0] mutant_cmd_data;
  logic        mutant_obs_valid;
  logic [9:0]  mutant_obs_addr;
  logic [63:0] mutant_obs_data;
  logic        mutant_prof_valid;
  logic [5:0]  mutant_prof_addr;
  logic        mutant_cfg_ready;
  logic        mutant_cfg_rvalid;
  logic [63:0] mutant_cfg_rdata;
  logic        mutant_cfg_error;

  string           partition;
  longint unsigned edges;

  trk_part_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (mutant_scan_out),
    .corr_valid (corr_valid),
    .corr_ready (mutant_corr_ready),
    .corr_data  (corr_data),
    .cmd_valid  (mutant_cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (mutant_cmd_data),
    .obs_valid  (mutant_obs_valid),
    .obs_ready  (obs_ready),
    .obs_addr   (mutant_obs_addr),
    .obs_data   (mutant_obs_data),
    .prof_valid (mutant_prof_valid),
    .prof_addr  (mutant_prof_addr),
    .prof_data  (prof_data),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (mutant_cfg_ready),
    .cfg_op     (cfg_op),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (mutant_cfg_rvalid),
    .cfg_rdata  (mutant_cfg_rdata),
    .cfg_error  (mutant_cfg_error)
  );

  initial begin
    partition = $sformatf("%m");
    for (int i = partition.len() - 1; i > 0; i--) begin
      if (partition[i] == ".") begin
        partition = partition.substr(0, i - 1);
        break;
      end
    end
    trk_lockstep_pkg::partitions++;
  end

  // the first difference ends the run
  task automatic compare(input string port, input logic [63:0] original, input logic [63:0] mutant);
    if (original !== mutant) begin
      trk_lockstep_pkg::differences++;
      $display("lockstep: FAIL, %s %s differs at rising edge %0d (%0.1f ns): %0h in the mutant, %0h in the original",
               partition, port, edges, $realtime, mutant, original);
      $fatal(1, "lockstep: partition outputs differ");
    end
  endtask

  // Values are read in the active region of the edge, before any flop of either copy takes its
  // new value, so both copies are seen as a capturing flop would see them.
  always @(posedge clk) begin
    edges++;
    compare("scan_out", scan_out, mutant_scan_out);
    compare("corr_ready", corr_ready, mutant_corr_ready);
    compare("cmd_valid", cmd_valid, mutant_cmd_valid);
    compare("cmd_data", cmd_data, mutant_cmd_data);
    compare("obs_valid", obs_valid, mutant_obs_valid);
    compare("obs_addr", obs_addr, mutant_obs_addr);
    compare("obs_data", obs_data, mutant_obs_data);
    compare("prof_valid", prof_valid, mutant_prof_valid);
    compare("prof_addr", prof_addr, mutant_prof_addr);
    compare("cfg_ready", cfg_ready, mutant_cfg_ready);
    compare("cfg_rvalid", cfg_rvalid, mutant_cfg_rvalid);
    compare("cfg_rdata", cfg_rdata, mutant_cfg_rdata);
    compare("cfg_error", cfg_error, mutant_cfg_error);
    trk_lockstep_pkg::compared++;
  end

endmodule

// verdict of the run, once the testbench has finished
module trk_lockstep_report (
  input logic clk
);

  longint unsigned edges;

  always @(posedge clk) begin
    edges++;
  end

  final begin
    if (trk_lockstep_pkg::differences == 0) begin
      if (trk_lockstep_pkg::partitions == 0 || edges == 0
          || trk_lockstep_pkg::compared != trk_lockstep_pkg::partitions * edges) begin
        $display("lockstep: no verdict, %0d comparisons for %0d partitions and %0d rising edges",
                 trk_lockstep_pkg::compared, trk_lockstep_pkg::partitions, edges);
      end else begin
        $display("lockstep: PASS, %0d partitions, %0d rising edges, no output differs, the change acted %0d times",
                 trk_lockstep_pkg::partitions, edges, trk_lockstep_pkg::activations);
      end
    end
  end

endmodule

bind trk_part trk_part_lockstep u_lockstep (.*);
bind trk_tb trk_lockstep_report u_lockstep_report (.clk(clk));
