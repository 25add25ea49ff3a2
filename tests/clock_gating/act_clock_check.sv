package act_clock_check_pkg;

  typedef enum logic [1:0] {
    UNCHECKED,
    CLEAR,
    GATED,
    SCAN
  } window_t;

endpackage

module act_clock_check
  import act_clock_check_pkg::*;
#(
  parameter string NAME = "",
  parameter int MIN_CLEAR = 64,
  parameter int MIN_GATED = 256,
  parameter int MIN_SCAN = 4
) (
  input  logic    clk,
  input  window_t window,
  input  logic    rclk,
  input  logic    wclk,
  input  logic    ren,
  input  logic    wen,
  output int      mismatches,
  output logic    covered
);

  int read_mismatches = 0;
  int write_mismatches = 0;
  int clear_edges = 0;
  int gated_edges = 0;
  int scan_edges = 0;
  int reads = 0;
  int writes = 0;
  int cycle = 0;

  int read_rises = 0;
  int write_rises = 0;

  always @(posedge rclk) read_rises++;
  always @(posedge wclk) write_rises++;

  // the enables as the gate's latch holds them, taken before the edge's own updates
  window_t window_at_edge = UNCHECKED;
  logic ren_at_edge;
  logic wen_at_edge;

  always @(posedge clk) begin
    cycle++;
    window_at_edge = window;
    ren_at_edge = ren;
    wen_at_edge = wen;
  end

  // the gated clocks have had their whole high phase by the falling edge
  function automatic bit wrong(input int rises, input logic enable, input window_t at_edge);
    if (at_edge != GATED) begin
      return rises != 1;
    end
    if (enable !== 1'b0 && enable !== 1'b1) begin
      return 1'b1;
    end
    return rises != int'(enable);
  endfunction

  always @(negedge clk) begin
    if (window_at_edge != UNCHECKED) begin
      case (window_at_edge)
        CLEAR: clear_edges++;
        GATED: begin
          gated_edges++;
          if (ren_at_edge === 1'b1) reads++;
          if (wen_at_edge === 1'b1) writes++;
        end
        default: scan_edges++;
      endcase
      if (wrong(read_rises, ren_at_edge, window_at_edge)) begin
        read_mismatches++;
        if (read_mismatches <= 3) begin
          $display("MISMATCH %s rclk rose %0d times, ren_in %b, at edge %0d (%s)",
                   NAME, read_rises, ren_at_edge, cycle, window_at_edge.name());
        end
      end
      if (wrong(write_rises, wen_at_edge, window_at_edge)) begin
        write_mismatches++;
        if (write_mismatches <= 3) begin
          $display("MISMATCH %s wclk rose %0d times, wen_in %b, at edge %0d (%s)",
                   NAME, write_rises, wen_at_edge, cycle, window_at_edge.name());
        end
      end
    end
    read_rises = 0;
    write_rises = 0;
  end

  // a macro without reads, writes and idle edges in the gated window has not tested its gates
  assign mismatches = read_mismatches + write_mismatches;
  assign covered = clear_edges >= MIN_CLEAR && gated_edges >= MIN_GATED && scan_edges >= MIN_SCAN &&
                   reads > 0 && writes > 0 && reads < gated_edges && writes < gated_edges;

  task automatic report();
    string coverage;
    coverage = "covered";
    if (!covered) coverage = "NOT COVERED";
    $display("%s: read mismatches %0d, write mismatches %0d, edges clear %0d, gated %0d, scan %0d, reads %0d, writes %0d, %s",
             NAME, read_mismatches, write_mismatches, clear_edges, gated_edges, scan_edges, reads, writes, coverage);
  endtask

endmodule

// one check on the macro of the collar at dut.path
`define ACT_CLOCK_CHECK(index, instance, path) \
  act_clock_check #(.NAME(`"path`")) instance ( \
    .clk(clk), \
    .window(window), \
    .rclk(dut.path.u_sram.u_macro.rclk), \
    .wclk(dut.path.u_sram.u_macro.wclk), \
    .ren(dut.path.u_sram.u_macro.ren_in), \
    .wen(dut.path.u_sram.u_macro.wen_in), \
    .mismatches(mismatches[index]), \
    .covered(covered[index]) \
  );
