module trk_fifo_count_invariants #(
  parameter int COUNT_BITS = 3,
  parameter int ARRAY_DEPTH = 3
) (
  input logic                  rst_n,
  input logic [COUNT_BITS-1:0] array_count
);

  // A count can wrap to zero only past the array's depth, and the idle gate
  // takes a zero count for an empty FIFO.
  always_comb begin
    if (rst_n) begin
      array_bound: assert (array_count <= COUNT_BITS'(ARRAY_DEPTH));
    end
  end

endmodule

// inside both output FIFOs
bind trk_part_fifo trk_fifo_count_invariants #(
  .COUNT_BITS (COUNT_BITS),
  .ARRAY_DEPTH(ARRAY_DEPTH)
) u_count_invariants (
  .rst_n      (rst_n),
  .array_count(array_count)
);
