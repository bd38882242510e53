module trk_part_memport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        filter_req,
  input  logic        filter_write,
  input  logic [9:0]  filter_addr,
  input  logic [63:0] filter_wdata,
  input  logic        access_req,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [63:0] access_wdata,
  output logic        access_grant,
  output logic [63:0] rdata
);

  logic        men;
  logic        wen;
  logic [9:0]  addr;
  logic [63:0] wdata;

  // the filter's fixed schedule always wins the port, and channel access takes the free cycles
  assign access_grant = access_req & ~filter_req;
  assign men = filter_req | access_req;
  assign wen = filter_req ? filter_write : access_write;
  assign addr = filter_req ? filter_addr : access_addr;
  assign wdata = filter_req ? filter_wdata : access_wdata;

  trk_mem_1024x64 u_mem (
    .clk  (clk),
    .rst_n(rst_n),
    .men  (men),
    .wen  (wen),
    .addr (addr),
    .wdata(wdata),
    .rdata(rdata)
  );

endmodule
