module trk_obs_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       part_valid,
  output logic [3:0]       part_ready,
  input  logic [3:0][9:0]  part_addr,
  input  logic [3:0][63:0] part_data,

  input  logic             swap_hold,
  output logic             idle,

  output logic             write_valid,
  output logic [9:0]       write_addr,
  output logic [63:0]      write_data
);

  logic       grant_valid;
  logic [1:0] grant_part;
  logic       second_beat;
  logic [1:0] last_grant;
  logic       accept;
  logic       pair_done;
  logic [3:0] candidates;
  logic       new_grant;
  logic [1:0] choice;
  logic       grant_valid_next;
  logic [1:0] grant_part_next;
  logic       write_clk;

  assign accept = |(part_valid & part_ready);
  assign pair_done = accept & second_beat;
  assign idle = ~grant_valid;

  // the partition that finishes its pair now waits one round
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      candidates[p] = part_valid[p] & ~(grant_valid & (grant_part == p[1:0]));
    end
  end

  always_comb begin
    choice = last_grant;
    for (int step = 4; step >= 1; step--) begin
      if (candidates[last_grant + step[1:0]]) begin
        choice = last_grant + step[1:0];
      end
    end
  end

  // no new pair starts while a swap waits
  assign new_grant = (~grant_valid | pair_done) & ~swap_hold & (|candidates);
  assign grant_valid_next = new_grant | (grant_valid & ~pair_done);
  assign grant_part_next = new_grant ? choice : grant_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_part <= '0;
      second_beat <= 1'b0;
      last_grant <= 2'd3;
      part_ready <= '0;
      write_valid <= 1'b0;
    end else begin
      grant_valid <= grant_valid_next;
      grant_part <= grant_part_next;
      if (new_grant) begin
        second_beat <= 1'b0;
        last_grant <= choice;
      end else if (accept) begin
        second_beat <= 1'b1;
      end
      for (int p = 0; p < 4; p++) begin
        part_ready[p] <= grant_valid_next & (grant_part_next == p[1:0]);
      end
      write_valid <= accept;
    end
  end

  // write register in front of the fill buffer
  trk_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_addr <= part_addr[grant_part];
      write_data <= part_data[grant_part];
    end
  end

  // beat 0 comes first
  always_ff @(posedge clk) begin
    assert ((rst_n && accept) !== 1'b1 || (part_addr[grant_part][0] == second_beat))
      else $error("observation beat out of order");
  end

endmodule
