module trk_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,
  input  logic        busy,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_IDLE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state;
  logic   clk_reset_capture;
  logic   clk_running;
  logic   acknowledge_sync;
  logic   busy_sync;
  logic   start;
  logic   access_clk;
  logic   response_clk;
  logic   respond_ok;
  logic   respond_error;

  // clk domain reset state, asserted at once and released through the capture and two more flops
  trk_reset_sync u_clk_reset_capture (
    .clk        (pclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (clk_reset_capture)
  );

  trk_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_clk_running_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (clk_reset_capture),
    .sync_out (clk_running)
  );

  trk_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // busy reads high until its synchronizer has sampled the clk side after presetn
  trk_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .async_in (busy),
    .sync_out (busy_sync)
  );

  assign start = (state == IDLE) & apb_psel;
  assign respond_ok = (state == WAIT_ACK) & acknowledge_sync;
  assign respond_error = ~clk_running & ((state == WAIT_ACK) | (state == WAIT_IDLE) | start) & ~respond_ok;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (apb_psel & apb_penable) begin
        apb_pready <= 1'b0;
      end
      if (start) begin
        state <= WAIT_IDLE;
      end
      if ((state == WAIT_IDLE) & clk_running & ~busy_sync) begin
        state <= WAIT_ACK;
        request <= 1'b1;
      end
      if ((state == RESPOND) & apb_psel & apb_penable) begin
        state <= IDLE;
      end
      if (respond_ok | respond_error) begin
        state <= RESPOND;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= respond_error | response_error;
      end
    end
  end

  // held access for the clk side, kept through presetn so that a request seen at the reset stays whole
  trk_clock_gate u_access_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= apb_pwrite;
    access_addr <= apb_paddr;
    access_wdata <= apb_pwdata;
  end

  // read data, clocked in reset too so that a random start is cleared
  trk_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (respond_ok | respond_error | ~presetn),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge presetn) begin
    if (!presetn) begin
      apb_prdata <= '0;
    end else if (respond_error) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= response_rdata;
    end
  end

endmodule
