`timescale 1ns/1ps

module act_top_gating_tb;
  import act_pkg::*;
  import act_clock_check_pkg::*;

  localparam int MACROS = 18;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 100;
  localparam int SCAN_CYCLES = 8;
  localparam int HANDLES = 24;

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
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;

  wire tx_ready;
  wire rx_ready;
  wire rt_ready;
  wire cpl_valid;
  wire [CPL_W-1:0] cpl_data;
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
  wire [SCAN_CHAINS-1:0] scan_out;
  wire bist_done;
  wire bist_fail;

  act_top dut (.*);

  always #0.588 clk = !clk;

  // clock checks on every macro
  window_t window = UNCHECKED;
  int mismatches [MACROS];
  logic covered [MACROS];

  `ACT_CLOCK_CHECK(0, u_check_se_bank0_state, u_tracker_se.u_bank0_state)
  `ACT_CLOCK_CHECK(1, u_check_se_bank0_acks, u_tracker_se.u_bank0_acks)
  `ACT_CLOCK_CHECK(2, u_check_se_bank1_state, u_tracker_se.u_bank1_state)
  `ACT_CLOCK_CHECK(3, u_check_se_bank1_acks, u_tracker_se.u_bank1_acks)
  `ACT_CLOCK_CHECK(4, u_check_ne_bank0_state, u_tracker_ne.u_bank0_state)
  `ACT_CLOCK_CHECK(5, u_check_ne_bank0_acks, u_tracker_ne.u_bank0_acks)
  `ACT_CLOCK_CHECK(6, u_check_ne_bank1_state, u_tracker_ne.u_bank1_state)
  `ACT_CLOCK_CHECK(7, u_check_ne_bank1_acks, u_tracker_ne.u_bank1_acks)
  `ACT_CLOCK_CHECK(8, u_check_sw_bank0_state, u_tracker_sw.u_bank0_state)
  `ACT_CLOCK_CHECK(9, u_check_sw_bank0_acks, u_tracker_sw.u_bank0_acks)
  `ACT_CLOCK_CHECK(10, u_check_sw_bank1_state, u_tracker_sw.u_bank1_state)
  `ACT_CLOCK_CHECK(11, u_check_sw_bank1_acks, u_tracker_sw.u_bank1_acks)
  `ACT_CLOCK_CHECK(12, u_check_nw_bank0_state, u_tracker_nw.u_bank0_state)
  `ACT_CLOCK_CHECK(13, u_check_nw_bank0_acks, u_tracker_nw.u_bank0_acks)
  `ACT_CLOCK_CHECK(14, u_check_nw_bank1_state, u_tracker_nw.u_bank1_state)
  `ACT_CLOCK_CHECK(15, u_check_nw_bank1_acks, u_tracker_nw.u_bank1_acks)
  `ACT_CLOCK_CHECK(16, u_check_target_lo, u_target_lo)
  `ACT_CLOCK_CHECK(17, u_check_target_hi, u_target_hi)

  int completions = 0;
  int responses = 0;

  always @(posedge clk) begin
    if (cpl_valid === 1'b1 && cpl_ready) completions++;
    if (flrsp_valid === 1'b1 && flrsp_ready) responses++;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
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

  // open, two fragments sent and their remote acks, over all partitions, banks and both target macros
  task automatic traffic(input int first);
    logic [63:0] open;
    logic [63:0] sent;
    logic [63:0] ack;
    for (int i = first; i < first + HANDLES; i++) begin
      open = '0;
      open[9:0] = 10'(i);
      open[TX_KIND_BIT] = 1'b1;
      open[TX_COUNT_LSB +: 7] = 7'd2;
      open[TX_TARGET_LSB +: 9] = 9'(i * 67);
      open[TX_WINDOW_LSB +: 5] = 5'(i);
      open[EV_COOKIE_LSB +: COOKIE_W] = 25'(i * 977 + 5);
      sent = '0;
      sent[9:0] = 10'(i);
      sent[EV_COOKIE_LSB +: COOKIE_W] = 25'(i * 977 + 5);
      ack = sent;
      send_tx(open);
      cycles(i % 3);
      send_tx(sent);
      send_tx(sent);
      send_rx(ack);
      ack[RX_INDEX_LSB +: 6] = 6'd1;
      cycles(i % 4);
      send_rx(ack);
      if (i % 4 == 0) begin
        send_flush(16'(i % WINDOWS) | 16'h0200);
      end
    end
  endtask

  task automatic reset_and_clear();
    window <= UNCHECKED;
    rst_n <= 1'b0;
    axi_rst_n <= 1'b0;
    cycles(RESET_CYCLES);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    cycles(4);
    window <= CLEAR;
    cycles(CLEAR_CYCLES);
    window <= UNCHECKED;
    for (int guard = 0; !(tx_ready === 1'b1 && flreq_ready === 1'b1) && guard < 200; guard++) cycles(1);
    if (!(tx_ready === 1'b1 && flreq_ready === 1'b1)) begin
      $display("CLOCK-GATING FAIL: no tx_ready and flreq_ready after the row clear");
      $finish;
    end
    window <= GATED;
  endtask

  initial begin
    int total;
    bit all_covered;

    reset_and_clear();
    cycles(20);
    traffic(0);
    cycles(60);

    // scan shift opens every gate
    scan_en <= 1'b1;
    scan_mode <= 1'b1;
    window <= SCAN;
    cycles(SCAN_CYCLES);
    scan_en <= 1'b0;
    scan_mode <= 1'b0;
    window <= GATED;
    cycles(20);

    reset_and_clear();
    traffic(HANDLES);
    cycles(60);
    window <= UNCHECKED;
    cycles(2);

    u_check_se_bank0_state.report();
    u_check_se_bank0_acks.report();
    u_check_se_bank1_state.report();
    u_check_se_bank1_acks.report();
    u_check_ne_bank0_state.report();
    u_check_ne_bank0_acks.report();
    u_check_ne_bank1_state.report();
    u_check_ne_bank1_acks.report();
    u_check_sw_bank0_state.report();
    u_check_sw_bank0_acks.report();
    u_check_sw_bank1_state.report();
    u_check_sw_bank1_acks.report();
    u_check_nw_bank0_state.report();
    u_check_nw_bank0_acks.report();
    u_check_nw_bank1_state.report();
    u_check_nw_bank1_acks.report();
    u_check_target_lo.report();
    u_check_target_hi.report();
    total = 0;
    all_covered = 1'b1;
    for (int m = 0; m < MACROS; m++) begin
      total += mismatches[m];
      all_covered &= covered[m];
    end
    $display("macros %0d, mismatches %0d, completions %0d, flush responses %0d", MACROS, total, completions, responses);
    if (total == 0 && all_covered && completions > 0 && responses > 0) begin
      $display("CLOCK-GATING PASS");
    end else begin
      $display("CLOCK-GATING FAIL");
    end
    $finish;
  end

  initial begin
    #40000;
    $display("CLOCK-GATING FAIL: time-out");
    $finish;
  end

endmodule
