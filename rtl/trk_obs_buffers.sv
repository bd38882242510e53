module trk_obs_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        meas_strobe,
  input  logic        writer_idle,
  input  logic        reader_idle,
  output logic        swap_hold,
  output logic        swap_pending,
  output logic        read_buffer,

  input  logic        write_valid,
  input  logic [9:0]  write_addr,
  input  logic [63:0] write_data,

  input  logic        read_valid,
  input  logic [9:0]  read_addr,
  output logic [63:0] read_data
);

  logic             strobe_sample;
  logic             strobe_last;
  logic             strobe_rise;
  logic             swap_now;
  logic [1:0]       mem_enable;
  logic [1:0]       mem_write;
  logic [1:0][9:0]  mem_addr;
  logic [1:0][63:0] mem_rdata;
  logic [1:0][63:0] read_hold;
  logic [1:0]       read_done;
  logic             read_select;

  // strobe edge, a level held through reset is not an edge
  assign strobe_rise = strobe_sample & ~strobe_last;

  // a strobe that arrives while a swap waits, or in the cycle the swap is made, joins that swap
  assign swap_hold = swap_pending | strobe_rise;
  assign swap_now = swap_pending & writer_idle & reader_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_sample <= 1'b1;
      strobe_last <= 1'b1;
      swap_pending <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      strobe_sample <= meas_strobe;
      strobe_last <= strobe_sample;
      swap_pending <= swap_hold & ~swap_now;
      if (swap_now) begin
        read_buffer <= ~read_buffer;
      end
    end
  end

  // the fill buffer takes the writer, the readable buffer the reader
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (read_buffer == b[0]) begin
        mem_enable[b] = read_valid;
        mem_write[b] = 1'b0;
        mem_addr[b] = read_addr;
      end else begin
        mem_enable[b] = write_valid;
        mem_write[b] = 1'b1;
        mem_addr[b] = write_addr;
      end
    end
  end

  trk_mem_1024x64 u_buffer0 (
    .clk   (clk),
    .rst_n (rst_n),
    .men   (mem_enable[0]),
    .wen   (mem_write[0]),
    .addr  (mem_addr[0]),
    .wdata (write_data),
    .rdata (mem_rdata[0])
  );

  trk_mem_1024x64 u_buffer1 (
    .clk   (clk),
    .rst_n (rst_n),
    .men   (mem_enable[1]),
    .wen   (mem_write[1]),
    .addr  (mem_addr[1]),
    .wdata (write_data),
    .rdata (mem_rdata[1])
  );

  // read registers, one beside each buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
      read_select <= 1'b0;
    end else begin
      read_done[0] <= read_valid & ~read_buffer;
      read_done[1] <= read_valid & read_buffer;
      if (|read_done) begin
        read_select <= read_done[1];
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_read
    logic read_clk;

    trk_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done[b]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_hold[b] <= '0;
      end else begin
        read_hold[b] <= mem_rdata[b];
      end
    end
  end

  assign read_data = read_select ? read_hold[1] : read_hold[0];

endmodule
