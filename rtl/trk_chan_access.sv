module trk_chan_access (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             chan_valid,
  input  logic             chan_all,
  input  logic [1:0]       chan_part,
  input  logic [2:0]       chan_op,
  output logic             chan_done,
  output logic             chan_error,
  output logic [31:0]      chan_sum_low,
  output logic [31:0]      chan_sum_high,
  output logic             chan_bulk_busy,

  output logic [3:0]       cfg_valid,
  input  logic [3:0]       cfg_ready,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][63:0] cfg_rdata,
  input  logic [3:0]       cfg_error
);

  logic        active;
  logic [3:0]  pending;
  logic [3:0]  targets;
  logic [3:0]  answer;
  logic [31:0] answer_low;
  logic [31:0] answer_high;
  logic        sum_clk;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      targets[p] = chan_all | (chan_part == p[1:0]);
    end
  end

  assign answer = cfg_rvalid & pending;

  // a broadcast adds up the partitions' answers, both halves apart
  always_comb begin
    answer_low = '0;
    answer_high = '0;
    for (int p = 0; p < 4; p++) begin
      if (answer[p]) begin
        answer_low = answer_low + cfg_rdata[p][31:0];
        answer_high = answer_high + cfg_rdata[p][63:32];
      end
    end
  end

  assign chan_done = active & (pending == 4'd0);
  assign chan_bulk_busy = active & (chan_op == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= '0;
      cfg_valid <= '0;
      chan_error <= 1'b0;
    end else if (chan_valid) begin
      active <= 1'b1;
      pending <= targets;
      cfg_valid <= targets;
      chan_error <= 1'b0;
    end else begin
      if (chan_done) begin
        active <= 1'b0;
      end
      pending <= pending & ~answer;
      cfg_valid <= cfg_valid & ~cfg_ready;
      chan_error <= chan_error | (|(answer & cfg_error));
    end
  end

  // answer sums
  trk_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (chan_valid | (|answer)),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_sum_low <= '0;
      chan_sum_high <= '0;
    end else if (chan_valid) begin
      chan_sum_low <= '0;
      chan_sum_high <= '0;
    end else begin
      chan_sum_low <= chan_sum_low + answer_low;
      chan_sum_high <= chan_sum_high + answer_high;
    end
  end

endmodule
