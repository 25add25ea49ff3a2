module act_mem_collar (
  input  logic        clk,
  input  logic        bist_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  // one mux level on every input, nothing on the read data
  act_sram_128x64 u_sram (
    .clk(clk),
    .ren(bist_mode ? bist_ren : ren),
    .raddr(bist_mode ? bist_raddr : raddr),
    .rdata(rdata),
    .wen(bist_mode ? bist_wen : wen),
    .waddr(bist_mode ? bist_waddr : waddr),
    .wdata(bist_mode ? bist_wdata : wdata)
  );

endmodule
