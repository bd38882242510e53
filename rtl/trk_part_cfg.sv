module trk_part_cfg
  import trk_pkg::*;
#(
  parameter int CMD_COUNT_BITS = 3,
  parameter int OBS_COUNT_BITS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      cfg_valid,
  output logic                      cfg_ready,
  input  logic [2:0]                cfg_op,
  input  logic [9:0]                cfg_addr,
  input  logic [63:0]               cfg_wdata,
  output logic                      cfg_rvalid,
  output logic [63:0]               cfg_rdata,
  output logic                      cfg_error,
  input  logic [127:0]              channel_enable,
  output logic                      enable_write,
  output logic                      enable_value,
  output logic [6:0]                enable_channel,
  input  logic [3:0]                queue_valid,
  input  logic [3:0][8:0]           queue_channel,
  input  logic [2:0]                queue_count,
  input  logic [CONTEXTS-1:0]       inflight_valid,
  input  logic [CONTEXTS-1:0][8:0]  inflight_channel,
  input  logic [31:0]               drop_count,
  input  logic [CMD_COUNT_BITS-1:0] cmd_count,
  input  logic [OBS_COUNT_BITS-1:0] obs_count,
  output logic                      access_req,
  output logic                      access_write,
  output logic [9:0]                access_addr,
  output logic [63:0]               access_wdata,
  input  logic                      access_grant,
  input  logic [63:0]               mem_rdata
);

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_ENABLE = 3'd2;
  localparam logic [2:0] OP_DISABLE = 3'd3;
  localparam logic [2:0] OP_BULK = 3'd4;
  localparam logic [2:0] OP_STATUS = 3'd5;

  // state words written by bulk initialization
  localparam logic [63:0] DEFAULT_STATE = 64'h0000_0000_0000_0000;
  localparam logic [63:0] DEFAULT_P00 = 64'h0000_0002_0000_0000;
  localparam logic [63:0] DEFAULT_P01 = 64'h0000_0000_0000_0000;
  localparam logic [63:0] DEFAULT_P02 = 64'h0000_0000_0000_0000;
  localparam logic [63:0] DEFAULT_P11 = 64'h0000_0010_0000_0000;
  localparam logic [63:0] DEFAULT_P12 = 64'h0000_0000_0000_0000;
  localparam logic [63:0] DEFAULT_P22 = 64'h0000_0010_0000_0000;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    ACCESS,
    CAPTURE,
    REPLY,
    BULK,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  op;
  logic [9:0]  addr;
  logic [63:0] wdata;
  logic [63:0] read_data;
  logic [9:0]  bulk_addr;
  logic [7:0]  bulk_count;
  logic        accept;
  logic        respond;
  logic        respond_error;
  logic [63:0] respond_data;
  logic        channel_queued;
  logic        channel_inflight;
  logic        write_refused;
  logic        bulk_refused;
  logic        bulk_skip;
  logic        bulk_step;
  logic        bulk_last;
  logic [63:0] bulk_wdata;
  logic [3:0]  inflight_count;
  logic [63:0] status_word;
  logic        request_clk;
  logic        read_clk;
  logic        reply_clk;

  assign accept = cfg_valid & cfg_ready;

  // refusal checks
  always_comb begin
    channel_queued = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (queue_valid[i] && queue_channel[i][8:2] == addr[9:3]) begin
        channel_queued = 1'b1;
      end
    end
  end

  always_comb begin
    channel_inflight = 1'b0;
    inflight_count = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (inflight_valid[k] && inflight_channel[k][8:2] == addr[9:3]) begin
        channel_inflight = 1'b1;
      end
      inflight_count = inflight_count + 4'(inflight_valid[k]);
    end
  end

  assign write_refused = channel_enable[addr[9:3]] | channel_queued | channel_inflight;
  assign bulk_refused = (queue_count != '0) | (inflight_valid != '0);

  // status word
  assign status_word = {drop_count, 16'h0000, 4'(queue_count), inflight_count, 4'(cmd_count), 4'(obs_count)};

  // bulk initialization walk
  always_comb begin
    case (bulk_addr[2:0])
      3'd0: bulk_wdata = DEFAULT_STATE;
      3'd1: bulk_wdata = DEFAULT_P00;
      3'd2: bulk_wdata = DEFAULT_P01;
      3'd3: bulk_wdata = DEFAULT_P02;
      3'd4: bulk_wdata = DEFAULT_P11;
      3'd5: bulk_wdata = DEFAULT_P12;
      3'd6: bulk_wdata = DEFAULT_P22;
      default: bulk_wdata = wdata;
    endcase
  end

  assign bulk_skip = channel_enable[bulk_addr[9:3]];
  assign bulk_step = bulk_skip | access_grant;
  assign bulk_last = (bulk_addr[9:3] == 7'd127) && (bulk_skip || bulk_addr[2:0] == 3'd7);

  // memory requests
  assign access_req = (state == ACCESS) | ((state == BULK) & ~bulk_skip);
  assign access_write = (state == BULK) | (op == OP_WRITE);
  assign access_addr = (state == BULK) ? bulk_addr : addr;
  assign access_wdata = (state == BULK) ? bulk_wdata : wdata;

  // operation sequence
  always_comb begin
    state_next = state;
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    enable_write = 1'b0;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        case (op)
          OP_READ: begin
            state_next = ACCESS;
          end
          OP_WRITE: begin
            if (write_refused) begin
              respond = 1'b1;
              respond_error = 1'b1;
            end else begin
              state_next = ACCESS;
            end
          end
          OP_ENABLE, OP_DISABLE: begin
            enable_write = 1'b1;
            respond = 1'b1;
          end
          OP_BULK: begin
            if (bulk_refused) begin
              respond = 1'b1;
              respond_error = 1'b1;
            end else begin
              state_next = BULK;
            end
          end
          OP_STATUS: begin
            respond = 1'b1;
            respond_data = status_word;
          end
          default: begin
            respond = 1'b1;
            respond_error = 1'b1;
          end
        endcase
      end
      ACCESS: begin
        if (access_grant) begin
          if (op == OP_WRITE) begin
            respond = 1'b1;
          end else begin
            state_next = CAPTURE;
          end
        end
      end
      CAPTURE: begin
        state_next = REPLY;
      end
      REPLY: begin
        respond = 1'b1;
        respond_data = read_data;
      end
      BULK: begin
        if (bulk_step && bulk_last) begin
          state_next = FINISH;
        end
      end
      // FINISH, which also takes the unused encoding
      default: begin
        respond = 1'b1;
        respond_data = {56'd0, bulk_count};
      end
    endcase
    if (respond) begin
      state_next = IDLE;
    end
  end

  assign enable_value = (op == OP_ENABLE);
  assign enable_channel = addr[9:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_ready <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_error <= 1'b0;
      bulk_addr <= '0;
      bulk_count <= '0;
    end else begin
      state <= state_next;
      cfg_ready <= (state_next == IDLE);
      cfg_rvalid <= respond;
      cfg_error <= respond & respond_error;
      if (accept) begin
        bulk_addr <= '0;
      end else if (state == BULK && bulk_step) begin
        if (bulk_skip) begin
          bulk_addr <= {bulk_addr[9:3] + 7'd1, 3'd0};
        end else begin
          bulk_addr <= bulk_addr + 10'd1;
        end
      end
      if (accept) begin
        bulk_count <= '0;
      end else if (state == BULK && access_grant && bulk_addr[2:0] == 3'd7) begin
        bulk_count <= bulk_count + 8'd1;
      end
    end
  end

  // request registers
  trk_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= OP_READ;
      addr <= '0;
    end else begin
      op <= cfg_op;
      addr <= cfg_addr;
    end
  end

  always_ff @(posedge request_clk) begin
    wdata <= cfg_wdata;
  end

  // the read register takes the memory output with nothing in front, because the SRAM's clock-to-output leaves little of the cycle
  trk_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (state == CAPTURE),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= mem_rdata;
  end

  // reply register
  trk_clock_gate u_reply_gate (
    .clk        (clk),
    .enable     (respond | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= respond_data;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(cfg_rvalid && state != IDLE)) else $error("channel access reply while an operation is open");
      assert (!(access_grant && !access_req)) else $error("memory grant without a request");
    end
  end

endmodule
