module act_clock_div (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic scan_mode,
  output logic axi_clk,
  output logic axi_phase
);

  logic both_reset;

  assign both_reset = !rst_n && !axi_rst_n;

  // the gate stays open while both domains are in reset, so the synchronous
  // AXI reset still sees clock edges; either reset alone leaves the phase running
  always_ff @(posedge clk) begin
    if (both_reset) begin
      axi_phase <= 1'b1;
    end else begin
      axi_phase <= !axi_phase;
    end
  end

  act_clock_gate u_gate (
    .clk(clk),
    .enable(axi_phase),
    .test_enable(scan_mode),
    .gclk(axi_clk)
  );

endmodule
