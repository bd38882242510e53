module trk_part_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,
  output logic                       pop,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // the output register holds one entry, the array the rest
  localparam int ARRAY_DEPTH = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ARRAY_DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [ARRAY_DEPTH-1:0][WIDTH-1:0] array;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [COUNT_BITS-1:0]             array_count;
  logic                              array_empty;
  logic                              out_free;
  logic                              out_load;
  logic                              array_read;
  logic                              array_write;
  logic                              out_clk;
  logic [WIDTH-1:0]                  array_head;

  assign pop = out_valid & out_ready;
  assign array_empty = (array_count == '0);
  assign out_free = ~out_valid | out_ready;

  // a push into an empty FIFO goes straight to the output register
  assign array_read = out_free & ~array_empty;
  assign array_write = push & ~(out_free & array_empty);
  assign out_load = out_free & (push | ~array_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      array_count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (array_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ARRAY_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (array_read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ARRAY_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      array_count <= array_count + COUNT_BITS'(array_write) - COUNT_BITS'(array_read);
      if (out_free) begin
        out_valid <= push | ~array_empty;
      end
    end
  end

  // entry storage
  for (genvar i = 0; i < ARRAY_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    trk_clock_gate u_gate (
      .clk        (clk),
      .enable     (array_write && write_pointer == i),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign array[i] = data;
  end

  // the array depth need not be a power of two, and a read past its end would be undefined
  always_comb begin
    array_head = '0;
    for (int k = 0; k < ARRAY_DEPTH; k++) begin
      if (read_pointer == POINTER_BITS'(k)) begin
        array_head = array[k];
      end
    end
  end

  // output register
  trk_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (array_empty) begin
      out_data <= push_data;
    end else begin
      out_data <= array_head;
    end
  end

  assign count = array_count + COUNT_BITS'(out_valid);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && count == COUNT_BITS'(DEPTH) && !pop)) else $error("output FIFO overflow");
      assert (!(array_write && !array_read && array_count == COUNT_BITS'(ARRAY_DEPTH))) else $error("output FIFO array overflow");
    end
  end

endmodule
