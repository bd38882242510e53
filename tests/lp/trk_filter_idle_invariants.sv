module trk_filter_idle_invariants #(
  parameter int OPS = 101,
  parameter int LANES = 2
) (
  input logic             rst_n,
  input logic             active,
  input logic [OPS-1:0]   fire,
  input logic [OPS-1:0]   fire_d1,
  input logic [OPS-1:0]   fire_d2,
  input logic [LANES-1:0] lane_active,
  input logic             mem_req,
  input logic             mem_write,
  input logic [9:0]       mem_addr,
  input logic             prof_valid,
  input logic [5:0]       prof_addr,
  input logic             cmd_valid,
  input logic             obs_valid
);

  // nothing in flight while the filter is idle
  always_comb begin
    if (rst_n && !active) begin
      idle_in_flight: assert (fire == '0 && fire_d1 == '0 && fire_d2 == '0 && lane_active == '0);
      idle_requests: assert (!mem_req && !mem_write && mem_addr == '0 && !prof_valid && prof_addr == '0
                             && !cmd_valid && !obs_valid);
    end
  end

endmodule

// inside release 1.6's filter
bind trk_filter trk_filter_idle_invariants #(
  .OPS  (OPS),
  .LANES(LANES)
) u_idle_invariants (
  .rst_n      (rst_n),
  .active     (active),
  .fire       (fire),
  .fire_d1    (fire_d1),
  .fire_d2    (fire_d2),
  .lane_active(lane_active),
  .mem_req    (mem_req),
  .mem_write  (mem_write),
  .mem_addr   (mem_addr),
  .prof_valid (prof_valid),
  .prof_addr  (prof_addr),
  .cmd_valid  (cmd_valid),
  .obs_valid  (obs_valid)
);
