module trk_mem_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;
  logic        bank_q;

  trk_sram_512x64 u_bank0 (
    .clk   (clk),
    .enable(men & ~addr[9]),
    .write (wen),
    .addr  (addr[8:0]),
    .wdata (wdata),
    .rdata (bank0_rdata)
  );

  trk_sram_512x64 u_bank1 (
    .clk   (clk),
    .enable(men & addr[9]),
    .write (wen),
    .addr  (addr[8:0]),
    .wdata (wdata),
    .rdata (bank1_rdata)
  );

  // bank select follows the read, so the mux matches the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q <= 1'b0;
    end else if (men & ~wen) begin
      bank_q <= addr[9];
    end
  end

  assign rdata = bank_q ? bank1_rdata : bank0_rdata;

endmodule
