`timescale 1ns/1ps

module act_four_state_tb;

  localparam int SCAN_BITS = 60;
  localparam int SETTLE_CYCLES = 8;
  localparam int INIT_CYCLES = 160;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic tx_valid = 1'b0;
  logic [63:0] tx_data = '0;
  logic rx_valid = 1'b0;
  logic [63:0] rx_data = '0;
  logic rt_valid = 1'b0;
  logic [63:0] rt_data = '0;
  logic cpl_ready = 1'b1;
  logic flreq_valid = 1'b0;
  logic [15:0] flreq_data = '0;
  logic flrsp_ready = 1'b1;
  logic axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b1;
  logic axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  logic axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;

  wire tx_ready;
  wire rx_ready;
  wire rt_ready;
  wire cpl_valid;
  wire [47:0] cpl_data;
  wire flreq_ready;
  wire flrsp_valid;
  wire [15:0] flrsp_data;
  wire axi_phase;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire [SCAN_BITS-1:0] scan_out;
  wire bist_done;
  wire bist_fail;

  act_top dut (.*);

  always #0.588 clk = !clk;

  // control outputs, sampled at every rising edge once checking has begun
  localparam int CONTROLS = 14;
  wire [CONTROLS-1:0] controls = {tx_ready, rx_ready, rt_ready, cpl_valid, flreq_ready, flrsp_valid,
                                  bist_done, bist_fail, axi_phase, axi_awready, axi_wready, axi_bvalid,
                                  axi_arready, axi_rvalid};
  string names [CONTROLS] = '{"tx_ready", "rx_ready", "rt_ready", "cpl_valid", "flreq_ready", "flrsp_valid",
                              "bist_done", "bist_fail", "axi_phase", "axi_awready", "axi_wready", "axi_bvalid",
                              "axi_arready", "axi_rvalid"};

  // axi_phase as it stood before the current edge, so that an AXI edge is known
  logic axi_phase_before;
  always @(negedge clk) axi_phase_before <= axi_phase;

  bit checking = 1'b0;
  string phase = "start";
  int cycle = 0;
  int samples = 0;
  int unknowns = 0;
  int completions = 0;
  int responses = 0;
  int reads = 0;

  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[CONTROLS-1-i] !== 1'b0 && controls[CONTROLS-1-i] !== 1'b1) begin
          unknowns++;
          if (unknowns <= 20) begin
            $display("UNKNOWN %s = %b at cycle %0d (%s)", names[i], controls[CONTROLS-1-i], cycle, phase);
          end
        end
      end
    end
    if (cpl_valid === 1'b1 && cpl_ready) completions++;
    if (flrsp_valid === 1'b1 && flrsp_ready) responses++;
    if (axi_rvalid === 1'b1 && axi_rready && axi_phase_before) reads++;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_edge();
    do @(posedge clk); while (axi_phase_before !== 1'b1);
  endtask

  task automatic send_tx(input logic [63:0] data);
    int guard = 0;
    tx_data <= data;
    tx_valid <= 1'b1;
    do begin
      @(posedge clk);
      guard++;
    end while (tx_ready !== 1'b1 && guard < 400);
    tx_valid <= 1'b0;
  endtask

  task automatic send_rx(input logic [63:0] data);
    int guard = 0;
    rx_data <= data;
    rx_valid <= 1'b1;
    do begin
      @(posedge clk);
      guard++;
    end while (rx_ready !== 1'b1 && guard < 400);
    rx_valid <= 1'b0;
  endtask

  task automatic send_flush(input logic [15:0] data);
    int guard = 0;
    flreq_data <= data;
    flreq_valid <= 1'b1;
    do begin
      @(posedge clk);
      guard++;
    end while (flreq_ready !== 1'b1 && guard < 400);
    flreq_valid <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int guard = 0;
    axi_edge();
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    do begin
      axi_edge();
      guard++;
    end while (axi_arready !== 1'b1 && guard < 50);
    axi_arvalid <= 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int guard = 0;
    axi_edge();
    axi_awaddr <= address;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hf;
    axi_wvalid <= 1'b1;
    do begin
      axi_edge();
      guard++;
      if (axi_awready === 1'b1) axi_awvalid <= 1'b0;
      if (axi_wready === 1'b1) axi_wvalid <= 1'b0;
    end while ((axi_awvalid || axi_wvalid) && guard < 50);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
  endtask

  // open, fragment sent and remote ack of one single-fragment operation, then a flush of its window
  task automatic traffic(input int handle, input int window);
    logic [63:0] open = '0;
    logic [63:0] sent = '0;
    logic [63:0] ack = '0;
    open[9:0] = handle[9:0];
    open[10] = 1'b1;
    open[17:11] = 7'd1;
    open[26:18] = 9'(handle * 3);
    open[31:27] = window[4:0];
    open[56:32] = 25'(handle * 977);
    sent[9:0] = handle[9:0];
    sent[56:32] = 25'(handle * 977);
    ack[9:0] = handle[9:0];
    ack[56:32] = 25'(handle * 977);
    send_tx(open);
    send_tx(sent);
    send_rx(ack);
    send_flush(16'(window) | 16'h0200);
  endtask

  initial begin
    // both resets from an all-unknown start
    phase = "both resets";
    cycles(SETTLE_CYCLES);
    checking = 1'b1;
    cycles(4);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    phase = "after both resets";
    cycles(INIT_CYCLES);
    traffic(5, 3);
    axi_read(12'h004);
    axi_write(12'h020, 32'h0);
    cycles(20);

    // core reset alone, with an operation in flight
    fork
      traffic(6, 4);
      begin
        cycles(3);
        phase = "core reset";
        rst_n <= 1'b0;
        cycles(8);
        rst_n <= 1'b1;
        phase = "after core reset";
      end
    join
    cycles(INIT_CYCLES);
    traffic(7, 5);
    axi_read(12'h000);
    cycles(20);

    // axi reset alone, with a read in flight
    fork
      begin
        axi_read(12'h004);
        axi_read(12'h024);
      end
      begin
        cycles(1);
        phase = "axi reset";
        axi_rst_n <= 1'b0;
        cycles(8);
        axi_rst_n <= 1'b1;
        phase = "after axi reset";
      end
    join
    axi_arvalid <= 1'b0;
    axi_read(12'h000);
    traffic(8, 6);
    cycles(20);

    // both resets again
    phase = "both resets again";
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    cycles(8);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    phase = "after both resets again";
    cycles(INIT_CYCLES);
    traffic(9, 7);
    axi_read(12'h004);
    cycles(20);

    $display("samples %0d, unknown control outputs %0d, completions %0d, flush responses %0d, reads %0d",
             samples, unknowns, completions, responses, reads);
    // a run that moved no traffic proves nothing
    if (unknowns == 0 && samples > 0 && completions > 0 && responses > 0 && reads > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FOUR-STATE FAIL: time-out in %s", phase);
    $finish;
  end

endmodule
