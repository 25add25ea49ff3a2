module act_mem_collar (
  input  logic        clk,
  input  logic        bist_mode,
  input  logic        scan_en,
  input  logic        clearing,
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
  // The clock gates stay open in bist mode and from a core reset until the row clear is done, so
  // a bist pass and the clear run the register file on every edge, as it ran before gating.
  act_sram_128x64 u_sram (
    .clk(clk),
    .test_enable(scan_en),
    .clock_open(bist_mode || clearing),
    .ren(bist_mode ? bist_ren : ren),
    .raddr(bist_mode ? bist_raddr : raddr),
    .rdata(rdata),
    .wen(bist_mode ? bist_wen : wen),
    .waddr(bist_mode ? bist_waddr : waddr),
    .wdata(bist_mode ? bist_wdata : wdata)
  );

endmodule
