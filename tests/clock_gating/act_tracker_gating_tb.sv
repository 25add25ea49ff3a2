`timescale 1ns/1ps

module act_tracker_gating_tb;
  import act_pkg::*;
  import act_clock_check_pkg::*;

  localparam int MACROS = 4;
  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 100;
  localparam int SCAN_CYCLES = 8;
  localparam int HANDLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lane_tx_valid = 1'b0;
  logic [TX_LANE_W-1:0] lane_tx_data = '0;
  logic lane_rx_valid = 1'b0;
  logic [RX_LANE_W-1:0] lane_rx_data = '0;
  logic lane_rt_valid = 1'b0;
  logic [RX_LANE_W-1:0] lane_rt_data = '0;
  logic ret_credit = 1'b0;
  logic inject_valid = 1'b0;
  logic [9:0] inject_handle = '0;
  logic [6:0] inject_mask = '0;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  logic scan_en = 1'b0;
  logic [TRACKER_SCAN_CHAINS-1:0] scan_in = '0;

  wire [1:0] credit_return;
  wire ret_valid;
  wire [RET_W-1:0] ret_data;
  wire init_done;
  wire [1:0] proto_err;
  wire [1:0] stale;
  wire [1:0] ecc_corr;
  wire [1:0] ecc_uncorr;
  wire bist_done;
  wire [3:0] bist_fail;
  wire [TRACKER_SCAN_CHAINS-1:0] scan_out;

  act_tracker dut (.*);

  always #0.588 clk = !clk;

  // clock checks on every macro
  window_t window = UNCHECKED;
  int mismatches [MACROS];
  logic covered [MACROS];

  `ACT_CLOCK_CHECK(0, u_check_bank0_state, u_bank0_state)
  `ACT_CLOCK_CHECK(1, u_check_bank0_acks, u_bank0_acks)
  `ACT_CLOCK_CHECK(2, u_check_bank1_state, u_bank1_state)
  `ACT_CLOCK_CHECK(3, u_check_bank1_acks, u_bank1_acks)

  // event queue credits, one for each issued event of a bank
  int credits [2];
  int retired = 0;

  always @(posedge clk) begin
    ret_credit <= ret_valid === 1'b1;
    if (ret_valid === 1'b1) retired++;
    for (int bank = 0; bank < 2; bank++) begin
      if (credit_return[bank] === 1'b1) credits[bank]++;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic take_credit(input int bank);
    int guard = 0;
    while (credits[bank] == 0 && guard < 400) begin
      @(posedge clk);
      guard++;
    end
    credits[bank]--;
  endtask

  task automatic send_tx(input logic [56:0] data);
    take_credit(data[2]);
    lane_tx_data <= TX_LANE_W'(data);
    lane_tx_valid <= 1'b1;
    @(posedge clk);
    lane_tx_valid <= 1'b0;
  endtask

  task automatic send_rx(input logic [9:0] handle, input logic [5:0] index, input logic [24:0] cookie);
    take_credit(handle[2]);
    lane_rx_data <= {cookie, index, handle};
    lane_rx_valid <= 1'b1;
    @(posedge clk);
    lane_rx_valid <= 1'b0;
  endtask

  // open, two fragments sent and their remote acks, on handles of this partition in both banks
  task automatic traffic(input int first);
    logic [9:0] handle;
    logic [24:0] cookie;
    logic [56:0] open;
    for (int i = first; i < first + HANDLES; i++) begin
      handle = 10'(i << 2);
      cookie = 25'(i * 977 + 5);
      open = '0;
      open[9:0] = handle;
      open[TX_KIND_BIT] = 1'b1;
      open[TX_COUNT_LSB +: 7] = 7'd2;
      open[TX_TARGET_LSB +: 9] = 9'(i * 67);
      open[TX_WINDOW_LSB +: 5] = 5'(i);
      open[EV_COOKIE_LSB +: COOKIE_W] = cookie;
      send_tx(open);
      cycles(i % 3);
      send_tx({cookie, 32'(handle)});
      send_tx({cookie, 32'(handle)});
      send_rx(handle, 6'd0, cookie);
      cycles(i % 4);
      send_rx(handle, 6'd1, cookie);
    end
  endtask

  task automatic reset_and_clear();
    window <= UNCHECKED;
    rst_n <= 1'b0;
    cycles(RESET_CYCLES);
    rst_n <= 1'b1;
    cycles(4);
    window <= CLEAR;
    cycles(CLEAR_CYCLES);
    window <= UNCHECKED;
    for (int guard = 0; init_done !== 1'b1 && guard < 200; guard++) cycles(1);
    if (init_done !== 1'b1) begin
      $display("CLOCK-GATING FAIL: no init_done after the row clear");
      $finish;
    end
    credits[0] = EVENT_QUEUE_DEPTH;
    credits[1] = EVENT_QUEUE_DEPTH;
    window <= GATED;
  endtask

  initial begin
    int total;
    bit all_covered;

    reset_and_clear();
    cycles(20);
    traffic(0);
    cycles(60);

    // scan enable alone opens every gate
    scan_en <= 1'b1;
    window <= SCAN;
    cycles(SCAN_CYCLES);
    scan_en <= 1'b0;
    window <= GATED;
    cycles(20);

    reset_and_clear();
    traffic(HANDLES);
    cycles(60);
    window <= UNCHECKED;
    cycles(2);

    u_check_bank0_state.report();
    u_check_bank0_acks.report();
    u_check_bank1_state.report();
    u_check_bank1_acks.report();
    total = 0;
    all_covered = 1'b1;
    for (int m = 0; m < MACROS; m++) begin
      total += mismatches[m];
      all_covered &= covered[m];
    end
    $display("macros %0d, mismatches %0d, retire records %0d", MACROS, total, retired);
    if (total == 0 && all_covered && retired > 0) begin
      $display("CLOCK-GATING PASS");
    end else begin
      $display("CLOCK-GATING FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("CLOCK-GATING FAIL: time-out");
    $finish;
  end

endmodule
