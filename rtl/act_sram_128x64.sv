module act_sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        clock_open,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  // The macro's Liberty charges both clock pins on every edge, so each port is clocked only
  // at an access. The read data holds between reads, as the ungated macro holds it.
  act_clock_gate u_read_gate (
    .clk(clk),
    .enable(ren || clock_open),
    .test_enable(test_enable),
    .gclk(read_clk)
  );

  act_clock_gate u_write_gate (
    .clk(clk),
    .enable(wen || clock_open),
    .test_enable(test_enable),
    .gclk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
