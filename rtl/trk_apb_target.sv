module trk_apb_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        acknowledge,
  output logic        busy,
  output logic [31:0] response_rdata,
  output logic        response_error,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DONE,
    CLOSE
  } state_t;

  state_t state;
  logic   request_sync;
  logic   armed;
  logic   start;
  logic   access_clk;
  logic   response_clk;

  // reads high after rst_n until the request itself has been sampled
  trk_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // a request still high from before rst_n is never served
  assign start = (state == IDLE) & armed & request_sync;

  // acknowledge falls one cycle ahead of busy, so the pclk side never sees busy low with acknowledge high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      busy <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= start;
      if (~request_sync) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            busy <= 1'b1;
          end
        end
        RUN: begin
          if (reg_done) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end
        end
        DONE: begin
          if (~request_sync) begin
            state <= CLOSE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // access taken over from the pclk side once the request is synchronized
  trk_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_write <= access_write;
      reg_addr <= access_addr;
      reg_wdata <= access_wdata;
    end
  end

  // response held for the pclk side, kept through rst_n so that an acknowledge in flight stays whole
  trk_clock_gate u_response_gate (
    .clk         (clk),
    .enable      ((state == RUN) & reg_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= reg_rdata;
    response_error <= reg_error;
  end

endmodule
