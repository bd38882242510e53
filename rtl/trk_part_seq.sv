module trk_part_seq
  import trk_pkg::*;
#(
  parameter int CMD_DEPTH = CONTEXTS + 2,
  parameter int OBS_DEPTH = 2 * CONTEXTS + 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     head_valid,
  input  logic [63:0]              head_data,
  output logic                     pop,
  input  logic                     issue_ok,
  output logic                     issue_valid,
  output logic [8:0]               issue_channel,
  output logic [19:0]              issue_i,
  output logic [19:0]              issue_q,
  output logic [14:0]              issue_tag,
  input  logic [CONTEXTS-1:0]      inflight_valid,
  input  logic [CONTEXTS-1:0][8:0] inflight_channel,
  input  logic                     cmd_pop,
  input  logic                     obs_pop,
  input  logic                     enable_write,
  input  logic                     enable_value,
  input  logic [6:0]               enable_channel,
  output logic [127:0]             channel_enable,
  output logic [31:0]              drop_count
);

  localparam int CMD_CREDIT_BITS = $clog2(CMD_DEPTH + 1);
  localparam int OBS_CREDIT_BITS = $clog2(OBS_DEPTH + 1);

  logic [CMD_CREDIT_BITS-1:0] cmd_credits;
  logic [OBS_CREDIT_BITS-1:0] obs_credits;
  logic                       credit_ok;
  logic                       head_enabled;
  logic                       head_busy;
  logic                       drop;
  logic                       enable_clk;
  logic                       drop_clk;

  // head of the queue
  assign issue_channel = head_data[63:55];
  assign issue_i = head_data[54:35];
  assign issue_q = head_data[34:15];
  assign issue_tag = head_data[14:0];

  assign head_enabled = channel_enable[issue_channel[8:2]];

  // same-channel interlock
  always_comb begin
    head_busy = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (inflight_valid[k] && inflight_channel[k] == issue_channel) begin
        head_busy = 1'b1;
      end
    end
  end

  // issue or drop
  assign credit_ok = (cmd_credits != '0) && (obs_credits >= OBS_CREDIT_BITS'(2));
  assign issue_valid = head_valid & head_enabled & ~head_busy & credit_ok & issue_ok;
  assign drop = head_valid & ~head_enabled;
  assign pop = issue_valid | drop;

  // output credits, taken at issue and returned when the port takes the entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_credits <= CMD_CREDIT_BITS'(CMD_DEPTH);
      obs_credits <= OBS_CREDIT_BITS'(OBS_DEPTH);
    end else begin
      cmd_credits <= cmd_credits - CMD_CREDIT_BITS'(issue_valid) + CMD_CREDIT_BITS'(cmd_pop);
      obs_credits <= obs_credits - OBS_CREDIT_BITS'(issue_valid ? 2 : 0) + OBS_CREDIT_BITS'(obs_pop);
    end
  end

  // channel enables
  // Gates with a reset flop behind them stay open while rst_n is low, so that a
  // simulation that starts in reset still clocks the reset value in.
  trk_clock_gate u_enable_gate (
    .clk        (clk),
    .enable     (enable_write | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
    end else begin
      channel_enable[enable_channel] <= enable_value;
    end
  end

  // drop counter
  trk_clock_gate u_drop_gate (
    .clk        (clk),
    .enable     (drop | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 32'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_valid && !issue_ok)) else $error("issue outside the filter's slot");
      assert (cmd_credits <= CMD_CREDIT_BITS'(CMD_DEPTH)) else $error("command credits above the FIFO depth");
      assert (obs_credits <= OBS_CREDIT_BITS'(OBS_DEPTH)) else $error("observation credits above the FIFO depth");
    end
  end

endmodule
