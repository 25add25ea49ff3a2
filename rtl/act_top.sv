module act_top
  import act_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tx_valid,
  output logic                   tx_ready,
  input  logic [63:0]            tx_data,
  input  logic                   rx_valid,
  output logic                   rx_ready,
  input  logic [63:0]            rx_data,
  input  logic                   rt_valid,
  output logic                   rt_ready,
  input  logic [63:0]            rt_data,
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [CPL_W-1:0]       cpl_data,
  input  logic                   flreq_valid,
  output logic                   flreq_ready,
  input  logic [15:0]            flreq_data,
  output logic                   flrsp_valid,
  input  logic                   flrsp_ready,
  output logic [15:0]            flrsp_data,
  input  logic                   axi_rst_n,
  output logic                   axi_phase,
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic [2:0]             axi_awprot,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  input  logic [2:0]             axi_arprot,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   bist_mode,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail
);

  logic core_rst_n;
  logic axi_clk;
  logic init_done;

  logic [3:0] lane_tx_valid;
  logic [TX_LANE_W-1:0] lane_tx_data;
  logic [3:0] lane_rx_valid;
  logic [RX_LANE_W-1:0] lane_rx_data;
  logic [3:0] lane_rt_valid;
  logic [RX_LANE_W-1:0] lane_rt_data;
  logic [3:0][1:0] credit_return;
  logic [3:0] ret_valid;
  logic [3:0][RET_W-1:0] ret_data;
  logic [3:0] ret_credit;
  logic [3:0] tracker_init_done;
  logic [3:0][1:0] proto_err;
  logic [3:0][1:0] stale;
  logic [3:0][1:0] ecc_corr;
  logic [3:0][1:0] ecc_uncorr;
  logic [3:0] tracker_bist_done;
  logic [3:0][3:0] tracker_bist_fail;

  logic [8:0] open_target;
  logic [4:0] open_window;
  logic epoch_t;
  logic epoch_w;
  logic open_take;
  logic [1:0] open_waiting;
  logic [1:0] fold_inc_credit;
  logic [1:0] fold_chk_room;

  logic chk_valid;
  logic [8:0] chk_target;
  logic chk_epoch;
  logic rel_valid;
  logic [8:0] rel_target;
  logic rel_epoch;
  logic [1:0] rpt_valid;
  logic [1:0][6:0] rpt_row;
  logic [1:0][3:0] rpt_checked;
  logic [1:0][3:0] rpt_touched;
  logic [1:0][3:0] rpt_zero;
  logic [1:0] fold_init_done;

  logic [3:0] tdec_valid;
  logic [3:0][8:0] tdec_target;
  logic [3:0] tdec_epoch;
  logic [3:0] tdec_ready;
  logic [1:0][3:0] fold_dec_ready;
  logic [3:0] wdec_valid;
  logic [3:0][4:0] wdec_window;
  logic [3:0] wdec_epoch;
  logic ded_valid;
  logic [9:0] ded_handle;
  logic lost_window;
  logic lost_target;
  logic open_hold;

  logic inject_valid;
  logic [9:0] inject_handle;
  logic [6:0] inject_mask;
  logic release_valid;
  logic release_kind;
  logic [8:0] release_object;

  logic [1:0] target_ren;
  logic [1:0][6:0] target_raddr;
  logic [1:0][63:0] target_rdata;
  logic [1:0] target_wen;
  logic [1:0][6:0] target_waddr;
  logic [1:0][63:0] target_wdata;

  logic mbist_ren;
  logic [6:0] mbist_raddr;
  logic mbist_wen;
  logic [6:0] mbist_waddr;
  logic [63:0] mbist_wdata;
  logic [1:0] mbist_select;
  logic mbist_done;
  logic [1:0] mbist_fail;
  logic [4:0] bist_ctrl_done;
  logic [17:0] bist_macro_fail;
  logic bist_start_sampled;

  // core reset register, taken again inside every partition
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // The BIST start is registered once here, because its port budget left too little of the cycle
  // for the wire to the far partitions and their start logic.
  always_ff @(posedge clk) begin
    bist_start_sampled <= bist_start;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &{tracker_init_done, fold_init_done};
    end
  end

  // clocks
  act_clock_div u_clock_div (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_mode(scan_mode),
    .axi_clk(axi_clk),
    .axi_phase(axi_phase)
  );

  // south streams
  act_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .init_done(init_done),
    .bist_mode(bist_mode),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .rt_valid(rt_valid),
    .rt_ready(rt_ready),
    .rt_data(rt_data),
    .credit_return(credit_return),
    .lane_tx_valid(lane_tx_valid),
    .lane_tx_data(lane_tx_data),
    .lane_rx_valid(lane_rx_valid),
    .lane_rx_data(lane_rx_data),
    .lane_rt_valid(lane_rt_valid),
    .lane_rt_data(lane_rt_data),
    .open_target(open_target),
    .open_window(open_window),
    .epoch_t(epoch_t),
    .epoch_w(epoch_w),
    .open_take(open_take),
    .open_hold(open_hold),
    .open_waiting(open_waiting),
    .fold_inc_credit(fold_inc_credit)
  );

  // partitions
  act_tracker u_tracker_se (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_tx_valid(lane_tx_valid[0]),
    .lane_tx_data(lane_tx_data),
    .lane_rx_valid(lane_rx_valid[0]),
    .lane_rx_data(lane_rx_data),
    .lane_rt_valid(lane_rt_valid[0]),
    .lane_rt_data(lane_rt_data),
    .credit_return(credit_return[0]),
    .ret_valid(ret_valid[0]),
    .ret_data(ret_data[0]),
    .ret_credit(ret_credit[0]),
    .init_done(tracker_init_done[0]),
    .proto_err(proto_err[0]),
    .stale(stale[0]),
    .ecc_corr(ecc_corr[0]),
    .ecc_uncorr(ecc_uncorr[0]),
    .inject_valid(inject_valid),
    .inject_handle(inject_handle),
    .inject_mask(inject_mask),
    .bist_mode(bist_mode),
    .bist_start(bist_start_sampled),
    .bist_done(tracker_bist_done[0]),
    .bist_fail(tracker_bist_fail[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS]),
    .scan_out(scan_out[0*TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS])
  );

  act_tracker u_tracker_ne (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_tx_valid(lane_tx_valid[1]),
    .lane_tx_data(lane_tx_data),
    .lane_rx_valid(lane_rx_valid[1]),
    .lane_rx_data(lane_rx_data),
    .lane_rt_valid(lane_rt_valid[1]),
    .lane_rt_data(lane_rt_data),
    .credit_return(credit_return[1]),
    .ret_valid(ret_valid[1]),
    .ret_data(ret_data[1]),
    .ret_credit(ret_credit[1]),
    .init_done(tracker_init_done[1]),
    .proto_err(proto_err[1]),
    .stale(stale[1]),
    .ecc_corr(ecc_corr[1]),
    .ecc_uncorr(ecc_uncorr[1]),
    .inject_valid(inject_valid),
    .inject_handle(inject_handle),
    .inject_mask(inject_mask),
    .bist_mode(bist_mode),
    .bist_start(bist_start_sampled),
    .bist_done(tracker_bist_done[1]),
    .bist_fail(tracker_bist_fail[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS]),
    .scan_out(scan_out[1*TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS])
  );

  act_tracker u_tracker_sw (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_tx_valid(lane_tx_valid[2]),
    .lane_tx_data(lane_tx_data),
    .lane_rx_valid(lane_rx_valid[2]),
    .lane_rx_data(lane_rx_data),
    .lane_rt_valid(lane_rt_valid[2]),
    .lane_rt_data(lane_rt_data),
    .credit_return(credit_return[2]),
    .ret_valid(ret_valid[2]),
    .ret_data(ret_data[2]),
    .ret_credit(ret_credit[2]),
    .init_done(tracker_init_done[2]),
    .proto_err(proto_err[2]),
    .stale(stale[2]),
    .ecc_corr(ecc_corr[2]),
    .ecc_uncorr(ecc_uncorr[2]),
    .inject_valid(inject_valid),
    .inject_handle(inject_handle),
    .inject_mask(inject_mask),
    .bist_mode(bist_mode),
    .bist_start(bist_start_sampled),
    .bist_done(tracker_bist_done[2]),
    .bist_fail(tracker_bist_fail[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS]),
    .scan_out(scan_out[2*TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS])
  );

  act_tracker u_tracker_nw (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_tx_valid(lane_tx_valid[3]),
    .lane_tx_data(lane_tx_data),
    .lane_rx_valid(lane_rx_valid[3]),
    .lane_rx_data(lane_rx_data),
    .lane_rt_valid(lane_rt_valid[3]),
    .lane_rt_data(lane_rt_data),
    .credit_return(credit_return[3]),
    .ret_valid(ret_valid[3]),
    .ret_data(ret_data[3]),
    .ret_credit(ret_credit[3]),
    .init_done(tracker_init_done[3]),
    .proto_err(proto_err[3]),
    .stale(stale[3]),
    .ecc_corr(ecc_corr[3]),
    .ecc_uncorr(ecc_uncorr[3]),
    .inject_valid(inject_valid),
    .inject_handle(inject_handle),
    .inject_mask(inject_mask),
    .bist_mode(bist_mode),
    .bist_start(bist_start_sampled),
    .bist_done(tracker_bist_done[3]),
    .bist_fail(tracker_bist_fail[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS]),
    .scan_out(scan_out[3*TRACKER_SCAN_CHAINS +: TRACKER_SCAN_CHAINS])
  );

  // the top chains are stitched on the placed database
  assign scan_out[4*TRACKER_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

  // flush requests, epochs and window counts
  act_flush u_flush (
    .clk(clk),
    .rst_n(core_rst_n),
    .init_done(init_done),
    .bist_mode(bist_mode),
    .flreq_valid(flreq_valid),
    .flreq_ready(flreq_ready),
    .flreq_data(flreq_data),
    .flrsp_valid(flrsp_valid),
    .flrsp_ready(flrsp_ready),
    .flrsp_data(flrsp_data),
    .open_target(open_target),
    .open_window(open_window),
    .epoch_t(epoch_t),
    .epoch_w(epoch_w),
    .open_take(open_take),
    .open_waiting(open_waiting),
    .open_hold(open_hold),
    .lost_window(lost_window),
    .lost_target(lost_target),
    .wdec_valid(wdec_valid),
    .wdec_window(wdec_window),
    .wdec_epoch(wdec_epoch),
    .chk_valid(chk_valid),
    .chk_target(chk_target),
    .chk_epoch(chk_epoch),
    .rel_valid(rel_valid),
    .rel_target(rel_target),
    .rel_epoch(rel_epoch),
    .fold_chk_room(fold_chk_room),
    .rpt_valid(rpt_valid),
    .rpt_row(rpt_row),
    .rpt_checked(rpt_checked),
    .rpt_touched(rpt_touched),
    .rpt_zero(rpt_zero),
    .release_valid(release_valid),
    .release_kind(release_kind),
    .release_object(release_object)
  );

  // target count folds, selected by target bit 8
  act_fold u_fold_lo (
    .clk(clk),
    .rst_n(core_rst_n),
    .inc_valid(open_take && !open_target[8]),
    .inc_target(open_target[7:0]),
    .inc_epoch(epoch_t),
    .chk_valid(chk_valid && !chk_target[8]),
    .chk_target(chk_target[7:0]),
    .chk_epoch(chk_epoch),
    .rel_valid(rel_valid && !rel_target[8]),
    .rel_target(rel_target[7:0]),
    .rel_epoch(rel_epoch),
    .inc_credit(fold_inc_credit[0]),
    .chk_room(fold_chk_room[0]),
    .dec_valid(tdec_valid & ~{tdec_target[3][8], tdec_target[2][8], tdec_target[1][8], tdec_target[0][8]}),
    .dec_target({tdec_target[3][7:0], tdec_target[2][7:0], tdec_target[1][7:0], tdec_target[0][7:0]}),
    .dec_epoch(tdec_epoch),
    .dec_ready(fold_dec_ready[0]),
    .rpt_valid(rpt_valid[0]),
    .rpt_row(rpt_row[0]),
    .rpt_checked(rpt_checked[0]),
    .rpt_touched(rpt_touched[0]),
    .rpt_zero(rpt_zero[0]),
    .ren(target_ren[0]),
    .raddr(target_raddr[0]),
    .rdata(target_rdata[0]),
    .wen(target_wen[0]),
    .waddr(target_waddr[0]),
    .wdata(target_wdata[0]),
    .init_done(fold_init_done[0])
  );

  act_fold u_fold_hi (
    .clk(clk),
    .rst_n(core_rst_n),
    .inc_valid(open_take && open_target[8]),
    .inc_target(open_target[7:0]),
    .inc_epoch(epoch_t),
    .chk_valid(chk_valid && chk_target[8]),
    .chk_target(chk_target[7:0]),
    .chk_epoch(chk_epoch),
    .rel_valid(rel_valid && rel_target[8]),
    .rel_target(rel_target[7:0]),
    .rel_epoch(rel_epoch),
    .inc_credit(fold_inc_credit[1]),
    .chk_room(fold_chk_room[1]),
    .dec_valid(tdec_valid & {tdec_target[3][8], tdec_target[2][8], tdec_target[1][8], tdec_target[0][8]}),
    .dec_target({tdec_target[3][7:0], tdec_target[2][7:0], tdec_target[1][7:0], tdec_target[0][7:0]}),
    .dec_epoch(tdec_epoch),
    .dec_ready(fold_dec_ready[1]),
    .rpt_valid(rpt_valid[1]),
    .rpt_row(rpt_row[1]),
    .rpt_checked(rpt_checked[1]),
    .rpt_touched(rpt_touched[1]),
    .rpt_zero(rpt_zero[1]),
    .ren(target_ren[1]),
    .raddr(target_raddr[1]),
    .rdata(target_rdata[1]),
    .wen(target_wen[1]),
    .waddr(target_waddr[1]),
    .wdata(target_wdata[1]),
    .init_done(fold_init_done[1])
  );

  for (genvar p = 0; p < 4; p++) begin : g_tdec_ready
    assign tdec_ready[p] = tdec_target[p][8] ? fold_dec_ready[1][p] : fold_dec_ready[0][p];
  end

  // target count macros and their controller
  act_mem_collar u_target_lo (
    .clk(clk),
    .bist_mode(bist_mode),
    .scan_en(scan_en),
    .clearing(!fold_init_done[0]),
    .ren(target_ren[0]),
    .raddr(target_raddr[0]),
    .wen(target_wen[0]),
    .waddr(target_waddr[0]),
    .wdata(target_wdata[0]),
    .bist_ren(mbist_ren && mbist_select[0]),
    .bist_raddr(mbist_raddr),
    .bist_wen(mbist_wen && mbist_select[0]),
    .bist_waddr(mbist_waddr),
    .bist_wdata(mbist_wdata),
    .rdata(target_rdata[0])
  );

  act_mem_collar u_target_hi (
    .clk(clk),
    .bist_mode(bist_mode),
    .scan_en(scan_en),
    .clearing(!fold_init_done[1]),
    .ren(target_ren[1]),
    .raddr(target_raddr[1]),
    .wen(target_wen[1]),
    .waddr(target_waddr[1]),
    .wdata(target_wdata[1]),
    .bist_ren(mbist_ren && mbist_select[1]),
    .bist_raddr(mbist_raddr),
    .bist_wen(mbist_wen && mbist_select[1]),
    .bist_waddr(mbist_waddr),
    .bist_wdata(mbist_wdata),
    .rdata(target_rdata[1])
  );

  act_mbist #(
    .MACROS(2)
  ) u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .bist_mode(bist_mode),
    .bist_start(bist_start_sampled),
    .ren(mbist_ren),
    .raddr(mbist_raddr),
    .wen(mbist_wen),
    .waddr(mbist_waddr),
    .wdata(mbist_wdata),
    .select(mbist_select),
    .rdata(target_rdata),
    .done(mbist_done),
    .fail(mbist_fail)
  );

  // completions and count decrements
  act_retire u_retire (
    .clk(clk),
    .rst_n(core_rst_n),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ret_credit(ret_credit),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .tdec_valid(tdec_valid),
    .tdec_target(tdec_target),
    .tdec_epoch(tdec_epoch),
    .tdec_ready(tdec_ready),
    .wdec_valid(wdec_valid),
    .wdec_window(wdec_window),
    .wdec_epoch(wdec_epoch),
    .ded_valid(ded_valid),
    .ded_handle(ded_handle),
    .lost_window(lost_window),
    .lost_target(lost_target)
  );

  // bist results, captured from the five controllers before the pins
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_ctrl_done <= '0;
      bist_macro_fail <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_ctrl_done <= {mbist_done, tracker_bist_done};
      bist_macro_fail <= {mbist_fail, tracker_bist_fail};
      bist_done <= &bist_ctrl_done;
      bist_fail <= |bist_macro_fail;
    end
  end

  // registers
  act_axi_regs u_axi_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .init_done(init_done),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_macro_fail(bist_macro_fail),
    .bist_ctrl_done(bist_ctrl_done),
    .proto_err(proto_err),
    .stale(stale),
    .ecc_corr(ecc_corr),
    .ecc_uncorr(ecc_uncorr),
    .ded_valid(ded_valid),
    .ded_handle(ded_handle),
    .inject_valid(inject_valid),
    .inject_handle(inject_handle),
    .inject_mask(inject_mask),
    .release_valid(release_valid),
    .release_kind(release_kind),
    .release_object(release_object)
  );

endmodule
