module trk_router (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            corr_valid,
  output logic            corr_ready,
  input  logic [63:0]     corr_data,

  output logic [3:0]      part_valid,
  input  logic [3:0]      part_ready,
  output logic [3:0][63:0] part_data
);

  logic        in_valid;
  logic [63:0] in_data;
  logic [1:0]  in_part;
  logic        accept;
  logic        move;
  logic        in_valid_next;
  logic [1:0]  next_part;
  logic        ready_next;
  logic        in_clk;
  logic [3:0]  out_free;
  logic [3:0]  out_load;
  logic [3:0]  out_valid_next;

  // channel[1:0] selects the partition
  assign in_part = in_data[56:55];
  assign accept = corr_valid & corr_ready;
  assign out_free = ~part_valid | part_ready;
  assign move = in_valid & out_free[in_part];
  assign in_valid_next = accept | (in_valid & ~move);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      out_load[p] = move & (in_part == p[1:0]);
      out_valid_next[p] = out_load[p] | (part_valid[p] & ~part_ready[p]);
    end
  end

  // corr_ready is registered, so it is raised only when the input register is sure to move on
  assign next_part = accept ? corr_data[56:55] : in_part;
  assign ready_next = ~in_valid_next | ~out_valid_next[next_part];

  // input register
  trk_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
    end else begin
      in_data <= corr_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      corr_ready <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      corr_ready <= ready_next;
    end
  end

  // partition output registers
  for (genvar p = 0; p < 4; p++) begin : g_out
    logic        out_clk;
    logic [63:0] out_data;

    trk_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load[p]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_data <= '0;
      end else begin
        out_data <= in_data;
      end
    end

    assign part_data[p] = out_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        part_valid[p] <= 1'b0;
      end else begin
        part_valid[p] <= out_valid_next[p];
      end
    end
  end

endmodule
