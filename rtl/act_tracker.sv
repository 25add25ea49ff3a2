module act_tracker
  import act_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           lane_tx_valid,
  input  logic [TX_LANE_W-1:0]           lane_tx_data,
  input  logic                           lane_rx_valid,
  input  logic [RX_LANE_W-1:0]           lane_rx_data,
  input  logic                           lane_rt_valid,
  input  logic [RX_LANE_W-1:0]           lane_rt_data,
  output logic [1:0]                     credit_return,
  output logic                           ret_valid,
  output logic [RET_W-1:0]               ret_data,
  input  logic                           ret_credit,
  output logic                           init_done,
  output logic [1:0]                     proto_err,
  output logic [1:0]                     stale,
  output logic [1:0]                     ecc_corr,
  output logic [1:0]                     ecc_uncorr,
  input  logic                           inject_valid,
  input  logic [9:0]                     inject_handle,
  input  logic [6:0]                     inject_mask,
  input  logic                           bist_mode,
  input  logic                           bist_start,
  output logic                           bist_done,
  output logic [3:0]                     bist_fail,
  input  logic                           scan_en,
  input  logic [TRACKER_SCAN_CHAINS-1:0] scan_in,
  output logic [TRACKER_SCAN_CHAINS-1:0] scan_out
);

  // chains are stitched on the placed database
  assign scan_out = '0;

  // core reset, one more register inside the partition
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // lane registers
  logic                 tx_valid;
  logic [TX_LANE_W-1:0] tx_data;
  logic                 rx_valid;
  logic [RX_LANE_W-1:0] rx_data;
  logic                 rt_valid;
  logic [RX_LANE_W-1:0] rt_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_valid <= 1'b0;
      rx_valid <= 1'b0;
      rt_valid <= 1'b0;
    end else begin
      tx_valid <= lane_tx_valid;
      rx_valid <= lane_rx_valid;
      rt_valid <= lane_rt_valid;
    end
  end

  always_ff @(posedge clk) begin
    tx_data <= lane_tx_data;
    rx_data <= lane_rx_data;
    rt_data <= lane_rt_data;
  end

  // error injection, armed until the next write-back of its handle
  logic       inject_armed;
  logic [9:0] inject_armed_handle;
  logic [6:0] inject_armed_mask;
  logic [1:0] inject_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_armed <= 1'b0;
    end else if (inject_valid) begin
      inject_armed <= 1'b1;
    end else if (inject_taken != '0) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid) begin
      inject_armed_handle <= inject_handle;
      inject_armed_mask <= inject_mask;
    end
  end

  // banks, steered by handle bit 2
  logic [1:0]             bank_issue;
  logic [1:0]             bank_out_valid;
  logic [1:0][RET_W-1:0]  bank_out_data;
  logic [1:0]             bank_out_ready;
  logic [1:0]             bank_proto_err;
  logic [1:0]             bank_stale;
  logic [1:0]             bank_ecc_corr;
  logic [1:0]             bank_ecc_uncorr;
  logic [1:0]             bank_init_done;
  logic [1:0]             bank_ren;
  logic [1:0][6:0]        bank_raddr;
  logic [1:0]             bank_wen;
  logic [1:0][6:0]        bank_waddr;
  logic [1:0][63:0]       state_wdata;
  logic [1:0][63:0]       acks_wdata;
  logic [1:0][63:0]       state_rdata;
  logic [1:0][63:0]       acks_rdata;
  logic [1:0][63:0]       state_read;
  logic [1:0][63:0]       acks_read;

  act_bank #(
    .BANK(1'b0)
  ) u_bank0 (
    .clk(clk),
    .rst_n(reset_n),
    .tx_valid(tx_valid && !tx_data[2]),
    .tx_data(tx_data),
    .rx_valid(rx_valid && !rx_data[2]),
    .rx_data(rx_data),
    .rt_valid(rt_valid && !rt_data[2]),
    .rt_data(rt_data),
    .issue(bank_issue[0]),
    .out_valid(bank_out_valid[0]),
    .out_data(bank_out_data[0]),
    .out_ready(bank_out_ready[0]),
    .proto_err(bank_proto_err[0]),
    .stale(bank_stale[0]),
    .ecc_corr(bank_ecc_corr[0]),
    .ecc_uncorr(bank_ecc_uncorr[0]),
    .inject_armed(inject_armed),
    .inject_handle(inject_armed_handle),
    .inject_mask(inject_armed_mask),
    .inject_taken(inject_taken[0]),
    .init_done(bank_init_done[0]),
    .mem_ren(bank_ren[0]),
    .mem_raddr(bank_raddr[0]),
    .mem_wen(bank_wen[0]),
    .mem_waddr(bank_waddr[0]),
    .state_wdata(state_wdata[0]),
    .acks_wdata(acks_wdata[0]),
    .state_rdata(state_rdata[0]),
    .acks_rdata(acks_rdata[0]),
    .state_read(state_read[0]),
    .acks_read(acks_read[0])
  );

  act_bank #(
    .BANK(1'b1)
  ) u_bank1 (
    .clk(clk),
    .rst_n(reset_n),
    .tx_valid(tx_valid && tx_data[2]),
    .tx_data(tx_data),
    .rx_valid(rx_valid && rx_data[2]),
    .rx_data(rx_data),
    .rt_valid(rt_valid && rt_data[2]),
    .rt_data(rt_data),
    .issue(bank_issue[1]),
    .out_valid(bank_out_valid[1]),
    .out_data(bank_out_data[1]),
    .out_ready(bank_out_ready[1]),
    .proto_err(bank_proto_err[1]),
    .stale(bank_stale[1]),
    .ecc_corr(bank_ecc_corr[1]),
    .ecc_uncorr(bank_ecc_uncorr[1]),
    .inject_armed(inject_armed),
    .inject_handle(inject_armed_handle),
    .inject_mask(inject_armed_mask),
    .inject_taken(inject_taken[1]),
    .init_done(bank_init_done[1]),
    .mem_ren(bank_ren[1]),
    .mem_raddr(bank_raddr[1]),
    .mem_wen(bank_wen[1]),
    .mem_waddr(bank_waddr[1]),
    .state_wdata(state_wdata[1]),
    .acks_wdata(acks_wdata[1]),
    .state_rdata(state_rdata[1]),
    .acks_rdata(acks_rdata[1]),
    .state_read(state_read[1]),
    .acks_read(acks_read[1])
  );

  // memory bist
  logic       bist_ren;
  logic [6:0] bist_raddr;
  logic       bist_wen;
  logic [6:0] bist_waddr;
  logic [63:0] bist_wdata;
  logic [3:0] bist_select;

  act_mbist #(
    .MACROS(4),
    .READ_REGISTERED(1'b1)
  ) u_mbist (
    .clk(clk),
    .rst_n(reset_n),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .ren(bist_ren),
    .raddr(bist_raddr),
    .wen(bist_wen),
    .waddr(bist_waddr),
    .wdata(bist_wdata),
    .select(bist_select),
    .rdata({acks_read[1], state_read[1], acks_read[0], state_read[0]}),
    .done(bist_done),
    .fail(bist_fail)
  );

  // macros behind their collars
  act_mem_collar u_bank0_state (
    .clk(clk),
    .bist_mode(bist_mode),
    .scan_en(scan_en),
    .clearing(!bank_init_done[0]),
    .ren(bank_ren[0]),
    .raddr(bank_raddr[0]),
    .wen(bank_wen[0]),
    .waddr(bank_waddr[0]),
    .wdata(state_wdata[0]),
    .bist_ren(bist_ren && bist_select[0]),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen && bist_select[0]),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata),
    .rdata(state_rdata[0])
  );

  act_mem_collar u_bank0_acks (
    .clk(clk),
    .bist_mode(bist_mode),
    .scan_en(scan_en),
    .clearing(!bank_init_done[0]),
    .ren(bank_ren[0]),
    .raddr(bank_raddr[0]),
    .wen(bank_wen[0]),
    .waddr(bank_waddr[0]),
    .wdata(acks_wdata[0]),
    .bist_ren(bist_ren && bist_select[1]),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen && bist_select[1]),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata),
    .rdata(acks_rdata[0])
  );

  act_mem_collar u_bank1_state (
    .clk(clk),
    .bist_mode(bist_mode),
    .scan_en(scan_en),
    .clearing(!bank_init_done[1]),
    .ren(bank_ren[1]),
    .raddr(bank_raddr[1]),
    .wen(bank_wen[1]),
    .waddr(bank_waddr[1]),
    .wdata(state_wdata[1]),
    .bist_ren(bist_ren && bist_select[2]),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen && bist_select[2]),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata),
    .rdata(state_rdata[1])
  );

  act_mem_collar u_bank1_acks (
    .clk(clk),
    .bist_mode(bist_mode),
    .scan_en(scan_en),
    .clearing(!bank_init_done[1]),
    .ren(bank_ren[1]),
    .raddr(bank_raddr[1]),
    .wen(bank_wen[1]),
    .waddr(bank_waddr[1]),
    .wdata(acks_wdata[1]),
    .bist_ren(bist_ren && bist_select[3]),
    .bist_raddr(bist_raddr),
    .bist_wen(bist_wen && bist_select[3]),
    .bist_waddr(bist_waddr),
    .bist_wdata(bist_wdata),
    .rdata(acks_rdata[1])
  );

  // retire merge, round-robin against the retire queue credits
  logic [3:0] retire_credits;
  logic       turn;
  logic       send;
  logic [1:0] grant;

  assign send = retire_credits != '0 && bank_out_valid != '0;
  assign grant[0] = send && bank_out_valid[0] && (!bank_out_valid[1] || !turn);
  assign grant[1] = send && bank_out_valid[1] && (!bank_out_valid[0] || turn);
  assign bank_out_ready = grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_credits <= 4'(RETIRE_QUEUE_DEPTH);
      turn <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      retire_credits <= retire_credits - 4'(send) + 4'(ret_credit);
      if (send) begin
        turn <= grant[0];
      end
      ret_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= grant[1] ? bank_out_data[1] : bank_out_data[0];
  end

  // boundary registers of credits and status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
      init_done <= 1'b0;
      proto_err <= '0;
      stale <= '0;
      ecc_corr <= '0;
      ecc_uncorr <= '0;
    end else begin
      credit_return <= bank_issue;
      init_done <= &bank_init_done;
      proto_err <= bank_proto_err;
      stale <= bank_stale;
      ecc_corr <= bank_ecc_corr;
      ecc_uncorr <= bank_ecc_uncorr;
    end
  end

endmodule
