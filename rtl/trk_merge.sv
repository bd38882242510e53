module trk_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       part_valid,
  output logic [3:0]       part_ready,
  input  logic [3:0][63:0] part_data,

  output logic             cmd_valid,
  input  logic             cmd_ready,
  output logic [63:0]      cmd_data
);

  logic [3:0]       hold_valid;
  logic [3:0][63:0] hold_data;
  logic [3:0]       hold_load;
  logic [3:0]       hold_drain;
  logic [3:0]       hold_valid_next;
  logic [1:0]       last_grant;
  logic [1:0]       grant;
  logic             take;
  logic             out_free;
  logic             out_clk;

  // round robin, starting after the last grant
  always_comb begin
    grant = last_grant;
    for (int step = 4; step >= 1; step--) begin
      if (hold_valid[last_grant + step[1:0]]) begin
        grant = last_grant + step[1:0];
      end
    end
  end

  assign out_free = ~cmd_valid | cmd_ready;
  assign take = out_free & (|hold_valid);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      hold_load[p] = part_valid[p] & part_ready[p];
      hold_drain[p] = take & (grant == p[1:0]);
      hold_valid_next[p] = hold_load[p] | (hold_valid[p] & ~hold_drain[p]);
    end
  end

  // merge registers, one for each partition
  for (genvar p = 0; p < 4; p++) begin : g_hold
    logic        hold_clk;
    logic [63:0] data;

    trk_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load[p]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= part_data[p];
      end
    end

    assign hold_data[p] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      part_ready <= '0;
      last_grant <= 2'd3;
      cmd_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      part_ready <= ~hold_valid_next;
      if (take) begin
        last_grant <= grant;
      end
      if (out_free) begin
        cmd_valid <= |hold_valid;
      end
    end
  end

  // output register
  trk_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_data <= '0;
    end else begin
      cmd_data <= hold_data[grant];
    end
  end

endmodule
