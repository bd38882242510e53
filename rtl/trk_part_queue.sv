module trk_part_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            corr_valid,
  output logic            corr_ready,
  input  logic [63:0]     corr_data,
  input  logic            pop,
  output logic            head_valid,
  output logic [63:0]     head_data,
  output logic [3:0]      entry_valid,
  output logic [3:0][8:0] entry_channel,
  output logic [2:0]      count
);

  // the head has its own register to keep the read multiplexer out of the issue decision
  localparam int DEPTH = 4;
  localparam int ARRAY_DEPTH = DEPTH - 1;

  logic [ARRAY_DEPTH-1:0][63:0] array;
  logic [ARRAY_DEPTH-1:0]       array_valid;
  logic [1:0]                   write_pointer;
  logic [1:0]                   read_pointer;
  logic [1:0]                   array_count;
  logic [63:0]                  array_head;
  logic                         array_empty;
  logic                         head_free;
  logic                         head_load;
  logic                         array_read;
  logic                         array_write;
  logic                         push;
  logic [2:0]                   count_next;
  logic                         head_clk;

  assign push = corr_valid & corr_ready;
  assign array_empty = (array_count == 2'd0);
  assign head_free = ~head_valid | pop;

  // a correlation for an empty queue goes straight to the head
  assign array_read = head_free & ~array_empty;
  assign array_write = push & ~(head_free & array_empty);
  assign head_load = head_free & (push | ~array_empty);

  assign count = {1'b0, array_count} + {2'b00, head_valid};

  // corr_ready is registered and rises only when the next cycle is sure to have a free entry
  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 3'd1;
    end else if (pop & ~push) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      array_count <= '0;
      array_valid <= '0;
      head_valid <= 1'b0;
      corr_ready <= 1'b0;
    end else begin
      if (array_write) begin
        write_pointer <= (write_pointer == 2'(ARRAY_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (array_read) begin
        read_pointer <= (read_pointer == 2'(ARRAY_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      array_count <= array_count + 2'(array_write) - 2'(array_read);
      for (int i = 0; i < ARRAY_DEPTH; i++) begin
        if (array_write && write_pointer == 2'(i)) begin
          array_valid[i] <= 1'b1;
        end else if (array_read && read_pointer == 2'(i)) begin
          array_valid[i] <= 1'b0;
        end
      end
      if (head_free) begin
        head_valid <= push | ~array_empty;
      end
      corr_ready <= (count_next != 3'(DEPTH));
    end
  end

  // entry storage
  for (genvar i = 0; i < ARRAY_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;

    trk_clock_gate u_gate (
      .clk        (clk),
      .enable     (array_write && write_pointer == i),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= corr_data;
    end

    assign array[i] = data;
  end

  always_comb begin
    array_head = '0;
    for (int k = 0; k < ARRAY_DEPTH; k++) begin
      if (read_pointer == 2'(k)) begin
        array_head = array[k];
      end
    end
  end

  // head register
  trk_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (array_empty) begin
      head_data <= corr_data;
    end else begin
      head_data <= array_head;
    end
  end

  // every queued channel, for the channel access checks
  assign entry_valid = {array_valid, head_valid};

  always_comb begin
    entry_channel[0] = head_data[63:55];
    for (int i = 0; i < ARRAY_DEPTH; i++) begin
      entry_channel[i + 1] = array[i][63:55];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !head_valid)) else $error("input queue popped while empty");
      assert (!(push && count == 3'(DEPTH))) else $error("input queue pushed while full");
    end
  end

endmodule
