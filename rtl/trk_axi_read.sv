module trk_axi_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [3:0]  axi_arid,
  input  logic [15:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,

  input  logic        swap_hold,
  output logic        idle,

  output logic        read_valid,
  output logic [9:0]  read_addr,
  input  logic [63:0] read_data
);

  localparam int CREDITS = 4;

  logic        address_accept;
  logic        burst_active;
  logic        burst_active_next;
  logic        burst_error;
  logic [13:0] beat_addr;
  logic [8:0]  issue_left;
  logic [2:0]  outstanding;
  logic        issue;
  logic        beat_error;
  logic        pop;
  logic        burst_clk;

  logic        issue_valid;
  logic        issue_error;
  logic        issue_last;
  logic        data_valid;
  logic        data_error;
  logic        data_last;
  logic        hold_valid;
  logic        hold_error;
  logic        hold_last;
  logic [63:0] hold_data;

  logic [2:0][63:0] queue_data;
  logic [2:0]       queue_error;
  logic [2:0]       queue_last;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [1:0]       queue_count;
  logic             out_load;
  logic             from_queue;
  logic             push;
  logic             out_clk;
  logic [63:0]      head_data;
  logic             head_error;
  logic             head_last;

  // address channel
  assign address_accept = axi_arvalid & axi_arready;
  assign pop = axi_rvalid & axi_rready;
  assign burst_active_next = address_accept | (burst_active & ~(pop & axi_rlast));
  assign idle = ~burst_active;

  trk_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (address_accept),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rid <= '0;
      burst_error <= 1'b0;
    end else begin
      axi_rid <= axi_arid;
      burst_error <= (axi_arsize != 3'd3) | (axi_arburst != 2'd1) | (axi_araddr[2:0] != 3'd0);
    end
  end

  // beat issue, at most CREDITS beats between issue and the R channel, counting the beat that leaves now
  assign issue = burst_active & (issue_left != 9'd0) & ((outstanding != CREDITS[2:0]) | pop);
  assign beat_error = burst_error | (beat_addr[13:10] != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      burst_active <= 1'b0;
      beat_addr <= '0;
      issue_left <= '0;
      outstanding <= '0;
      issue_valid <= 1'b0;
      issue_error <= 1'b0;
      issue_last <= 1'b0;
      read_valid <= 1'b0;
      read_addr <= '0;
    end else begin
      axi_arready <= ~burst_active_next & ~swap_hold;
      burst_active <= burst_active_next;
      if (address_accept) begin
        beat_addr <= {1'b0, axi_araddr[15:3]};
        issue_left <= {1'b0, axi_arlen} + 9'd1;
      end else if (issue) begin
        beat_addr <= beat_addr + 14'd1;
        issue_left <= issue_left - 9'd1;
      end
      outstanding <= outstanding + {2'b0, issue} - {2'b0, pop};
      issue_valid <= issue;
      issue_error <= beat_error;
      issue_last <= (issue_left == 9'd1);
      read_valid <= issue & ~beat_error;
      if (issue) begin
        read_addr <= beat_addr[9:0];
      end
    end
  end

  // buffer read, then its read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_error <= 1'b0;
      data_last <= 1'b0;
      hold_valid <= 1'b0;
      hold_error <= 1'b0;
      hold_last <= 1'b0;
    end else begin
      data_valid <= issue_valid;
      data_error <= issue_error;
      data_last <= issue_last;
      hold_valid <= data_valid;
      hold_error <= data_error;
      hold_last <= data_last;
    end
  end

  // an error beat carries zero data
  assign hold_data = hold_error ? 64'd0 : read_data;

  // R channel queue in front of the output register
  assign out_load = (~axi_rvalid | axi_rready) & (hold_valid | (queue_count != 2'd0));
  assign from_queue = queue_count != 2'd0;
  assign push = hold_valid & ~(out_load & ~from_queue);

  for (genvar entry = 0; entry < 3; entry++) begin : g_queue
    logic        entry_clk;
    logic [63:0] data;
    logic        error;
    logic        last;

    trk_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (queue_tail == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
        error <= 1'b0;
        last <= 1'b0;
      end else begin
        data <= hold_data;
        error <= hold_error;
        last <= hold_last;
      end
    end

    assign queue_data[entry] = data;
    assign queue_error[entry] = error;
    assign queue_last[entry] = last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      axi_rvalid <= 1'b0;
    end else begin
      if (out_load & from_queue) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
      if (push) begin
        queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, out_load & from_queue};
      if (~axi_rvalid | axi_rready) begin
        axi_rvalid <= out_load;
      end
    end
  end

  // queue head, three entries
  always_comb begin
    case (queue_head)
      2'd0: begin
        head_data = queue_data[0];
        head_error = queue_error[0];
        head_last = queue_last[0];
      end
      2'd1: begin
        head_data = queue_data[1];
        head_error = queue_error[1];
        head_last = queue_last[1];
      end
      default: begin
        head_data = queue_data[2];
        head_error = queue_error[2];
        head_last = queue_last[2];
      end
    endcase
  end

  // output register
  trk_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rdata <= '0;
      axi_rresp <= '0;
      axi_rlast <= 1'b0;
    end else if (from_queue) begin
      axi_rdata <= head_data;
      axi_rresp <= {head_error, 1'b0};
      axi_rlast <= head_last;
    end else begin
      axi_rdata <= hold_data;
      axi_rresp <= {hold_error, 1'b0};
      axi_rlast <= hold_last;
    end
  end

  // the queue never overflows
  always_ff @(posedge clk) begin
    assert ((rst_n && push && (queue_count == 2'd3) && !(out_load && from_queue)) !== 1'b1)
      else $error("R channel queue overflow");
  end

endmodule
