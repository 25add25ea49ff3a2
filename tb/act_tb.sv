`timescale 1ns/1ps

module act_tb;

  import act_pkg::*;

  localparam int HANDLES = 1024;
  localparam int INIT_LIMIT = 140;
  localparam int CLEAR_CYCLES = 128;
  localparam int IDLE_LATENCY = 10;
  localparam int LATENCY_LIMIT = 10;
  localparam int RESET_GRACE = 2;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam string VECTOR_FILE = "tests/cases/act_events.hex";

  // clock and pins

  real period_ns = 1.176;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic tx_valid = 1'b0;
  logic tx_ready;
  logic [63:0] tx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_ready;
  logic [63:0] rx_data = '0;
  logic rt_valid = 1'b0;
  logic rt_ready;
  logic [63:0] rt_data = '0;

  logic cpl_valid;
  logic cpl_ready = 1'b1;
  logic [47:0] cpl_data;

  logic flreq_valid = 1'b0;
  logic flreq_ready;
  logic [15:0] flreq_data = '0;
  logic flrsp_valid;
  logic flrsp_ready = 1'b1;
  logic [15:0] flrsp_data;

  logic axi_phase;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;

  act_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .rt_valid(rt_valid),
    .rt_ready(rt_ready),
    .rt_data(rt_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .flreq_valid(flreq_valid),
    .flreq_ready(flreq_ready),
    .flreq_data(flreq_data),
    .flrsp_valid(flrsp_valid),
    .flrsp_ready(flrsp_ready),
    .flrsp_data(flrsp_data),
    .axi_rst_n(axi_rst_n),
    .axi_phase(axi_phase),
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always begin
    #(period_ns / 2.0);
    clk = ~clk;
  end

  // bench state

  string test_name = "workload";
  bit trace = 1'b0;
  int errors = 0;
  longint cycle = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % int'(limit));
  endfunction

  // event formats, with fields that the event does not use filled from noise

  logic [63:0] noise = 64'h0123_4567_89AB_CDEF;

  function automatic logic [63:0] ev_open(input int handle, input int count, input int target,
                                          input int window, input int cookie);
    logic [63:0] data;
    data = noise;
    data[9:0] = handle[9:0];
    data[10] = 1'b1;
    data[17:11] = count[6:0];
    data[26:18] = target[8:0];
    data[31:27] = window[4:0];
    data[56:32] = cookie[24:0];
    return data;
  endfunction

  function automatic logic [63:0] ev_sent(input int handle, input int cookie);
    logic [63:0] data;
    data = noise;
    data[9:0] = handle[9:0];
    data[10] = 1'b0;
    data[56:32] = cookie[24:0];
    return data;
  endfunction

  function automatic logic [63:0] ev_remote(input int handle, input int index, input int cookie);
    logic [63:0] data;
    data = noise;
    data[9:0] = handle[9:0];
    data[15:10] = index[5:0];
    data[56:32] = cookie[24:0];
    return data;
  endfunction

  function automatic logic [15:0] fl_request(input int kind, input int object, input int tag);
    logic [15:0] data;
    data[8:0] = object[8:0];
    data[9] = kind[0];
    data[15:10] = tag[5:0];
    return data;
  endfunction

  function automatic logic [47:0] cpl_word(input int handle, input int cookie, input int target,
                                           input bit retransmitted, input bit error);
    logic [47:0] data;
    data = '0;
    data[9:0] = handle[9:0];
    data[34:10] = cookie[24:0];
    data[43:35] = target[8:0];
    data[44] = retransmitted;
    data[45] = error;
    return data;
  endfunction

  // reference model: handle state

  bit model_open [HANDLES];
  int model_local [HANDLES];
  int model_remote [HANDLES];
  int model_target [HANDLES];
  int model_window [HANDLES];
  bit model_retx [HANDLES];
  int model_cookie [HANDLES];
  logic [63:0] model_acks [HANDLES];
  logic [6:0] model_inject [HANDLES];
  longint model_open_cycle [HANDLES];
  int model_damage [HANDLES];
  int model_flip [HANDLES];
  longint closing_cycle [HANDLES];

  // reference model: flushes and lost operations

  typedef struct {
    int tag;
    int kind;
    int object;
    int epoch;
    bit released;
    bit malformed;
    longint accepted;
  } flush_t;

  // an operation lost to a double-bit error keeps each count that its error completion marks held
  typedef struct {
    int target;
    int window;
    bit target_held;
    bit window_held;
    bit target_released;
    bit window_released;
    longint opened;
  } lost_t;

  lost_t lost_ops [$];

  flush_t pending_flush [$];

  // reference model: counters and completions

  longint proto_count = 0;
  longint stale_count = 0;
  longint corr_count = 0;
  longint uncorr_count = 0;
  logic [31:0] ecc_status = '0;

  logic [47:0] expected_cpl [HANDLES][$];
  logic [47:0] grace_cpl [$];
  int outstanding_cpl = 0;
  longint completions_seen = 0;
  longint responses_seen = 0;
  longint last_latency = 0;
  bit core_initialized = 1'b0;
  longint initialized_cycle = 0;
  longint reset_cycle = 0;
  bit bist_started = 1'b0;
  bit bist_complete = 1'b0;
  longint bist_done_cycle = 0;
  longint bist_rise_cycle = 0;
  longint bist_fall_cycle = 0;
  longint bist_fail_rise_cycle = 0;
  bit bist_done_before = 1'b0;
  bit bist_fail_before = 1'b0;

  // stuck read data bits that the register file model arms from the same plusarg, one bist
  // pass each (+bist_fault=PATH:BIT:VALUE:FROM:UNTIL, entries separated by commas)
  typedef struct {
    string path;
    int index;
    longint start_cycle;
    longint end_cycle;
  } bist_fault_t;

  bist_fault_t bist_faults [$];
  bit bist_fault_armed = 1'b0;
  bit record_cpl = 1'b0;
  logic [47:0] seen_cpl [$];

  localparam int COUNT_PROTO = 0;
  localparam int COUNT_STALE = 1;
  localparam int COUNT_CORR = 2;
  localparam int COUNT_UNCORR = 3;

  function automatic void count_event(input int which);
    case (which)
      COUNT_PROTO: proto_count = proto_count < 64'hFFFF_FFFF ? proto_count + 1 : proto_count;
      COUNT_STALE: stale_count = stale_count < 64'hFFFF_FFFF ? stale_count + 1 : stale_count;
      COUNT_CORR: corr_count = corr_count < 64'hFFFF_FFFF ? corr_count + 1 : corr_count;
      default: uncorr_count = uncorr_count < 64'hFFFF_FFFF ? uncorr_count + 1 : uncorr_count;
    endcase
  endfunction

  function automatic void expect_cpl(input int handle, input logic [47:0] data);
    expected_cpl[handle].push_back(data);
    outstanding_cpl++;
    closing_cycle[handle] = cycle;
  endfunction

  // data bit that the decoder flips for a syndrome, -1 when the syndrome names a check bit
  function automatic int corrected_bit(input int syndrome);
    int checks;
    if ((syndrome & (syndrome - 1)) == 0) begin
      return -1;
    end
    checks = 0;
    for (int k = 0; k < 6; k++) begin /* verilator unroll_disable */
      if ((1 << k) < syndrome) begin
        checks++;
      end
    end
    return syndrome - checks - 1;
  endfunction

  // a mask of odd weight above one reads as a single-bit error in the data bit at its
  // syndrome, which the decoder then flips
  function automatic void miscorrect(input int handle, input int bit_index);
    if (bit_index == ST_OPEN) begin
      model_open[handle] = !model_open[handle];
    end else if (bit_index < ST_REMOTE_LSB) begin
      model_local[handle] ^= 1 << (bit_index - ST_LOCAL_LSB);
    end else if (bit_index < ST_TARGET_LSB) begin
      model_remote[handle] ^= 1 << (bit_index - ST_REMOTE_LSB);
    end else if (bit_index < ST_WINDOW_LSB) begin
      model_target[handle] ^= 1 << (bit_index - ST_TARGET_LSB);
    end else if (bit_index == ST_RETX) begin
      model_retx[handle] = !model_retx[handle];
    end else if (bit_index >= ST_COOKIE_LSB) begin
      model_cookie[handle] ^= 1 << (bit_index - ST_COOKIE_LSB);
    end else begin
      fail($sformatf("bench: miscorrected bit %0d of handle %0d is not modelled", bit_index, handle));
    end
  endfunction

  // a single-bit error is counted on the read and cleared by the write-back, and the flags
  // beside the macro (target held and window held, from the counts) decide what a double-bit
  // error does
  function automatic bit read_state(input int handle);
    logic [47:0] word;
    bit target_held;
    bit window_held;
    if (model_damage[handle] == 1) begin
      count_event(COUNT_CORR);
      model_damage[handle] = 0;
      if (model_flip[handle] >= 0) begin
        miscorrect(handle, model_flip[handle]);
      end
    end else if (model_damage[handle] == 2) begin
      count_event(COUNT_UNCORR);
      model_damage[handle] = 0;
      model_inject[handle] = '0;
      target_held = model_local[handle] != 0;
      window_held = model_remote[handle] != 0;
      if (!target_held && !window_held) begin
        close_handle(handle);
        return 1'b1;
      end
      if (!ecc_status[31]) begin
        ecc_status = {1'b1, 21'b0, handle[9:0]};
      end
      word = cpl_word(handle, 0, 0, 1'b0, 1'b1);
      word[46] = window_held;
      word[47] = target_held;
      expect_cpl(handle, word);
      lost_ops.push_back('{model_target[handle], model_window[handle], target_held, window_held, 1'b0, 1'b0,
                           model_open_cycle[handle]});
      close_handle(handle);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void close_handle(input int handle);
    model_open[handle] = 1'b0;
    model_local[handle] = 0;
    model_remote[handle] = 0;
  endfunction

  function automatic void write_back(input int handle);
    if (model_inject[handle] != '0) begin
      model_damage[handle] = ^model_inject[handle] ? 1 : 2;
      model_flip[handle] = corrected_bit(int'(model_inject[handle][5:0]));
      model_inject[handle] = '0;
    end
  endfunction

  // an event that changes no state leaves open whether the word is written back
  function automatic void ambiguous_write(input int handle);
    if (model_inject[handle] != '0) begin
      fail($sformatf("bench: unchanged event on handle %0d with an injection armed", handle));
    end
  endfunction

  function automatic void model_transmit(input logic [63:0] data);
    int handle;
    int count;
    int target;
    int window;
    handle = int'(data[9:0]);
    if (data[10] && model_damage[handle] == 2 && model_open[handle]) begin
      fail($sformatf("bench: open of handle %0d reads a double-bit error", handle));
    end
    if (!read_state(handle)) begin
      return;
    end
    if (data[10]) begin
      count = int'(data[17:11]);
      target = int'(data[26:18]);
      window = int'(data[31:27]);
      if (model_open[handle] || count == 0 || count > MAX_FRAGMENTS) begin
        count_event(COUNT_PROTO);
        ambiguous_write(handle);
        return;
      end
      model_open[handle] = 1'b1;
      model_open_cycle[handle] = cycle;
      model_local[handle] = count;
      model_remote[handle] = count;
      model_target[handle] = target;
      model_window[handle] = window;
      model_retx[handle] = 1'b0;
      model_cookie[handle] = int'(data[56:32]);
      model_acks[handle] = count == 64 ? 64'd0 : ~((64'd1 << count) - 64'd1);
      write_back(handle);
      return;
    end
    if (model_open[handle] && model_cookie[handle] != int'(data[56:32])) begin
      count_event(COUNT_STALE);
      ambiguous_write(handle);
      return;
    end
    if (!model_open[handle] || model_local[handle] == 0) begin
      count_event(COUNT_PROTO);
      ambiguous_write(handle);
      return;
    end
    model_local[handle]--;
    if (model_local[handle] == 0 && model_remote[handle] == 0) begin
      complete(handle);
    end
    write_back(handle);
  endfunction

  // the handle closes and completes at whichever of its last fragment sent and last ack comes later
  function automatic void complete(input int handle);
    expect_cpl(handle, cpl_word(handle, model_cookie[handle], model_target[handle], model_retx[handle], 1'b0));
    close_handle(handle);
  endfunction

  function automatic bit remote_applies(input logic [63:0] data);
    int handle;
    int index;
    handle = int'(data[9:0]);
    index = int'(data[15:10]);
    if (!read_state(handle)) begin
      return 1'b0;
    end
    if (!model_open[handle] || model_cookie[handle] != int'(data[56:32]) || model_acks[handle][index]) begin
      count_event(COUNT_STALE);
      ambiguous_write(handle);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void model_ack(input logic [63:0] data);
    int handle;
    handle = int'(data[9:0]);
    if (!remote_applies(data)) begin
      return;
    end
    model_acks[handle][data[15:10]] = 1'b1;
    model_remote[handle]--;
    if (model_remote[handle] == 0 && model_local[handle] == 0) begin
      complete(handle);
    end
    write_back(handle);
  endfunction

  function automatic void model_resend(input logic [63:0] data);
    int handle;
    handle = int'(data[9:0]);
    if (!remote_applies(data)) begin
      return;
    end
    model_retx[handle] = 1'b1;
    write_back(handle);
  endfunction

  // operations on an object opened at or before a cycle and not yet complete for it (locally
  // for a target, remotely for a window), where a word opened by a miscorrection has no counts
  // and holds nothing
  function automatic int waiting_ops(input int kind, input int object, input longint bound);
    int count;
    count = 0;
    for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
      if (model_open[h] && model_open_cycle[h] <= bound) begin
        if (kind == 1 ? model_window[h] == object && model_remote[h] != 0 : model_target[h] == object && model_local[h] != 0) begin
          count++;
        end
      end
    end
    foreach (lost_ops[i]) begin
      if (lost_ops[i].opened <= bound) begin
        if (kind == 1 ? lost_ops[i].window == object && lost_ops[i].window_held && !lost_ops[i].window_released
                      : lost_ops[i].target == object && lost_ops[i].target_held && !lost_ops[i].target_released) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic bit earlier_flush_waits(input flush_t flush);
    foreach (pending_flush[i]) begin
      if (pending_flush[i].accepted < flush.accepted && !pending_flush[i].malformed && pending_flush[i].kind == flush.kind
          && pending_flush[i].object == flush.object) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a flush must never answer while an operation opened at or before its edge is outstanding,
  // but one held in the request buffer may also wait for later opens, so only an object with
  // nothing outstanding surely frees it
  function automatic bit answerable(input flush_t flush);
    if (flush.malformed) begin
      return 1'b1;
    end
    if (earlier_flush_waits(flush)) begin
      return 1'b0;
    end
    return waiting_ops(flush.kind, flush.object, cycle) == 0;
  endfunction

  function automatic void model_flush(input logic [15:0] data);
    flush_t flush;
    flush.tag = int'(data[15:10]);
    flush.kind = int'(data[9]);
    flush.object = int'(data[8:0]);
    flush.released = 1'b0;
    flush.malformed = flush.kind == 1 && flush.object >= WINDOWS;
    flush.accepted = cycle;
    foreach (pending_flush[i]) begin
      if (pending_flush[i].tag == flush.tag) begin
        fail($sformatf("bench: flush tag %0d reused while pending", flush.tag));
      end
    end
    pending_flush.push_back(flush);
  endfunction

  // a release goes to the oldest flush of its object accepted and not yet answered, in the
  // request buffer or pending
  function automatic void model_release(input int kind, input int object);
    foreach (pending_flush[i]) begin
      if (!pending_flush[i].malformed && pending_flush[i].kind == kind && pending_flush[i].object == object) begin
        pending_flush[i].released = 1'b1;
        foreach (lost_ops[j]) begin
          if (lost_ops[j].opened <= pending_flush[i].accepted) begin
            if (kind == 1 && lost_ops[j].window == object && lost_ops[j].window_held && !lost_ops[j].window_released) begin
              lost_ops[j].window_released = 1'b1;
              return;
            end
            if (kind == 0 && lost_ops[j].target == object && lost_ops[j].target_held && !lost_ops[j].target_released) begin
              lost_ops[j].target_released = 1'b1;
              return;
            end
          end
        end
        fail($sformatf("bench: release of object %0d kind %0d with no lost operation before its flush", object, kind));
        return;
      end
    end
  endfunction

  function automatic void model_reset();
    // loops are kept rolled because Verilator would unroll them with every call inlined,
    // and the bench would then take minutes to compile
    for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
      close_handle(h);
      model_inject[h] = '0;
      model_damage[h] = 0;
      while (expected_cpl[h].size() != 0) begin
        grace_cpl.push_back(expected_cpl[h].pop_front());
      end
    end
    pending_flush.delete();
    lost_ops.delete();
    outstanding_cpl = 0;
    proto_count = 0;
    stale_count = 0;
    corr_count = 0;
    uncorr_count = 0;
    ecc_status = '0;
    bist_started = 1'b0;
    bist_complete = 1'b0;
  endfunction

  // stream drivers

  typedef struct {
    logic [63:0] data;
    longint not_before;
    longint after_tx;
  } item_t;

  item_t tx_items [$];
  item_t rx_items [$];
  item_t rt_items [$];
  item_t fl_items [$];
  bit streams_enabled = 1'b0;
  bit tx_fired = 1'b0;
  bit rx_fired = 1'b0;
  bit rt_fired = 1'b0;
  bit fl_fired = 1'b0;
  longint tx_accepted = 0;
  longint rx_accepted = 0;
  longint rt_accepted = 0;
  longint fl_accepted = 0;
  longint tx_last_cycle = 0;
  longint rx_last_cycle = 0;
  longint rt_last_cycle = 0;
  longint fl_last_cycle = 0;
  int cpl_ready_percent = 100;
  bit bool_open = 1'b0;
  int flrsp_ready_percent = 100;
  bit cpl_hold = 1'b0;

  // inputs change a little after the falling edge, after the sequencer has acted
  always @(negedge clk) begin
    #0.05;
    if (tx_fired && tx_items.size() != 0) begin
      void'(tx_items.pop_front());
    end
    if (rx_fired && rx_items.size() != 0) begin
      void'(rx_items.pop_front());
    end
    if (rt_fired && rt_items.size() != 0) begin
      void'(rt_items.pop_front());
    end
    if (fl_fired && fl_items.size() != 0) begin
      void'(fl_items.pop_front());
    end
    tx_fired = 1'b0;
    rx_fired = 1'b0;
    rt_fired = 1'b0;
    fl_fired = 1'b0;

    noise = {random32(), random32()};
    tx_valid = streams_enabled && tx_items.size() != 0 && tx_items[0].not_before <= cycle;
    tx_data = tx_valid ? tx_items[0].data : noise;
    rx_valid = streams_enabled && rx_items.size() != 0 && rx_items[0].not_before <= cycle
               && rx_items[0].after_tx <= tx_accepted;
    rx_data = rx_valid ? rx_items[0].data : ~noise;
    rt_valid = streams_enabled && rt_items.size() != 0 && rt_items[0].not_before <= cycle;
    rt_data = rt_valid ? rt_items[0].data : {noise[31:0], noise[63:32]};
    flreq_valid = streams_enabled && fl_items.size() != 0 && fl_items[0].not_before <= cycle
                  && fl_items[0].after_tx <= tx_accepted;
    flreq_data = flreq_valid ? fl_items[0].data[15:0] : noise[47:32];

    cpl_ready = !cpl_hold && random_below(100) < cpl_ready_percent;
    flrsp_ready = random_below(100) < flrsp_ready_percent;
  end

  // axi4-lite master state

  bit axi_edge_now = 1'b0;
  bit aw_fire_now = 1'b0;
  bit w_fire_now = 1'b0;
  bit b_fire_now = 1'b0;
  bit ar_fire_now = 1'b0;
  bit r_fire_now = 1'b0;
  logic [1:0] b_resp_seen;
  logic [31:0] r_data_seen;
  logic [1:0] r_resp_seen;

  bit write_open = 1'b0;
  bit aw_taken = 1'b0;
  bit w_taken = 1'b0;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  bit write_check = 1'b0;
  logic [1:0] write_expect;
  bit read_open = 1'b0;
  logic [11:0] read_addr;
  longint read_taken_cycle = 0;
  longint write_taken_cycle = 0;
  longint axi_reset_edges = 0;
  longint axi_released_edges = 0;
  int axi_power_up_edges = 0;
  bit axi_outputs_defined = 1'b0;

  function automatic bit listed(input logic [11:0] addr);
    case (addr)
      REG_ID, REG_STATUS, REG_ECC_STATUS, REG_ECC_INJECT, REG_FLUSH_RELEASE,
      REG_PROTO_ERR_COUNT, REG_STALE_COUNT, REG_ECC_CORR_COUNT, REG_ECC_UNCORR_COUNT,
      REG_BIST_FAIL, REG_BIST_DONE: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // a write takes effect in the model when both of its channels have been taken
  function automatic void model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    bit command;
    bit settled;
    command = data[31] && strb[3];
    settled = core_initialized ? cycle - initialized_cycle > 8 : cycle - reset_cycle > 4;
    write_check = 1'b1;
    write_expect = RESP_OKAY;
    case (addr)
      REG_ECC_STATUS: begin
        if (command) begin
          ecc_status = '0;
        end
      end
      REG_ECC_INJECT, REG_FLUSH_RELEASE: begin
        write_check = settled;
        write_expect = core_initialized ? RESP_OKAY : RESP_SLVERR;
        if (core_initialized && command) begin
          if (addr == REG_ECC_INJECT) begin
            model_inject[int'(data[9:0])] = data[22:16];
          end else begin
            model_release(int'(data[9]), int'(data[8:0]));
          end
        end
      end
      REG_PROTO_ERR_COUNT: proto_count = 0;
      REG_STALE_COUNT: stale_count = 0;
      REG_ECC_CORR_COUNT: corr_count = 0;
      REG_ECC_UNCORR_COUNT: uncorr_count = 0;
      REG_ID, REG_STATUS, REG_BIST_FAIL, REG_BIST_DONE: write_check = 1'b0;
      default: write_expect = RESP_DECERR;
    endcase
  endfunction

  // monitor: every check that follows the pins sits here, in a fixed order per edge

  int power_up_edges = 0;
  bit core_outputs_defined = 1'b0;
  logic [3:0] core_reset_history = '0;
  logic [3:0] both_reset_history = '0;
  logic [3:0] bist_history = '0;
  longint core_release_cycle = 0;
  bit waiting_init = 1'b0;
  bit previous_phase = 1'b0;
  bit previous_defined = 1'b0;
  bit cpl_stall = 1'b0;
  logic [47:0] cpl_stall_data;
  bit flrsp_stall = 1'b0;
  logic [15:0] flrsp_stall_data;
  bit b_stall = 1'b0;
  logic [1:0] b_stall_resp;
  bit r_stall = 1'b0;
  logic [33:0] r_stall_data;
  logic [7:0] axi_outputs_between;
  logic [7:0] axi_outputs_now;
  bit axi_between_valid = 1'b0;
  longint events_this_cycle = 0;
  longint events_total = 0;

  // transmit holds while the receive and retransmit streams, which visit every event queue,
  // keep moving; the older of the last two transmit events taken is the one that waits
  bit fold_probe = 1'b0;
  bit tx_older_open = 1'b0;
  bit tx_newer_open = 1'b0;
  longint fold_holds = 0;
  longint other_holds = 0;
  longint probe_stalls = 0;
  longint probe_events = 0;
  longint grace_until = 0;
  longint response_cycle [64];

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL");
      $finish;
    end

    // outputs seen at this edge were launched at the previous one, and from power-up they are
    // undefined until two earlier edges have sampled rst_n low; later resets do not undefine them
    core_outputs_defined = power_up_edges >= 2;
    if (!rst_n && power_up_edges < 2) begin
      power_up_edges++;
    end

    core_reset_history = {core_reset_history[2:0], !rst_n};
    both_reset_history = {both_reset_history[2:0], !rst_n && !axi_rst_n};
    bist_history = {bist_history[2:0], bist_mode};

    // clock divider
    if (core_outputs_defined && both_reset_history[2:1] == 2'b11) begin
      if (!axi_phase) begin
        fail("axi_phase low while both resets are held");
      end
    end else if (core_outputs_defined && previous_defined && both_reset_history[3:1] == 3'b000 && axi_phase == previous_phase) begin
      fail($sformatf("axi_phase did not alternate (%0b twice)", axi_phase));
    end
    previous_phase = axi_phase;
    previous_defined = core_outputs_defined;

    // ports of the core domain during reset, clear and bist
    if (core_outputs_defined && (core_reset_history[2:1] == 2'b11 || bist_history[2:1] == 2'b11)) begin
      if (tx_ready || rx_ready || rt_ready || flreq_ready) begin
        fail($sformatf("event or flush port ready during reset or bist (%b%b%b%b)", tx_ready, rx_ready, rt_ready, flreq_ready));
      end
    end
    if (core_outputs_defined && core_reset_history[2:1] == 2'b11 && (cpl_valid || flrsp_valid)) begin
      fail("completion or flush response valid during reset");
    end
    if (!rst_n && core_reset_history[1] == 1'b0) begin
      reset_cycle = cycle;
      grace_until = cycle + RESET_GRACE;
      core_initialized = 1'b0;
      waiting_init = 1'b0;
    end
    if (rst_n && core_reset_history[1]) begin
      core_release_cycle = cycle;
      waiting_init = 1'b1;
      core_initialized = 1'b0;
    end
    if (waiting_init && rst_n) begin
      if (tx_ready && rx_ready && rt_ready && flreq_ready && !bist_mode) begin
        waiting_init = 1'b0;
        core_initialized = 1'b1;
        initialized_cycle = cycle;
        if (cycle - core_release_cycle > INIT_LIMIT) begin
          fail($sformatf("ports ready %0d cycles after reset release", cycle - core_release_cycle));
        end
      end else if (tx_ready || rx_ready || rt_ready || flreq_ready) begin
        if (!bist_mode) begin
          fail($sformatf("ports ready one by one after reset (%b%b%b%b)", tx_ready, rx_ready, rt_ready, flreq_ready));
        end
      end else if (cycle - core_release_cycle > INIT_LIMIT + 1 && !bist_mode) begin
        fail("ports not ready 140 cycles after reset release");
        waiting_init = 1'b0;
      end
    end

    // bist pins
    if (core_outputs_defined && bist_fail && !bist_fault_armed) begin
      fail("bist_fail high");
    end
    if (core_outputs_defined && bist_done != bist_done_before) begin
      if (bist_done) begin
        bist_rise_cycle = cycle;
      end else begin
        bist_fall_cycle = cycle;
      end
    end
    if (core_outputs_defined && bist_fail && !bist_fail_before) begin
      bist_fail_rise_cycle = cycle;
    end
    bist_done_before = core_outputs_defined && bist_done;
    bist_fail_before = core_outputs_defined && bist_fail;
    if (core_outputs_defined && bist_done && !bist_started && core_reset_history[2:0] == 3'b000) begin
      fail("bist_done high with no bist run since reset");
    end
    if (core_outputs_defined && bist_done && bist_started) begin
      bist_complete = 1'b1;
      if (bist_done_cycle == 0) begin
        bist_done_cycle = cycle;
      end
    end

    // completions
    if (core_outputs_defined && cpl_valid && !cpl_data[45] && cpl_data[47:46] != 2'b00) begin
      fail($sformatf("held bits set in a completion without error: %h", cpl_data));
    end
    if (cpl_stall && (!cpl_valid || cpl_data != cpl_stall_data) && core_reset_history[2:0] == 3'b000) begin
      fail($sformatf("completion changed while held: %h then %0b %h", cpl_stall_data, cpl_valid, cpl_data));
    end
    if (trace && cpl_valid && cpl_ready) begin
      $display("%0d cpl %h", cycle, cpl_data);
    end
    if (trace && flrsp_valid && flrsp_ready) begin
      $display("%0d flrsp %h", cycle, flrsp_data);
    end
    if (trace && tx_valid && tx_ready) begin
      $display("%0d tx %h", cycle, tx_data);
    end
    if (trace && rx_valid && rx_ready) begin
      $display("%0d rx %h", cycle, rx_data);
    end
    if (trace && rt_valid && rt_ready) begin
      $display("%0d rt %h", cycle, rt_data);
    end
    if (trace && flreq_valid && flreq_ready) begin
      $display("%0d flreq %h", cycle, flreq_data);
    end
    if (core_outputs_defined && cpl_valid && cpl_ready) begin
      check_completion(cpl_data);
    end
    cpl_stall = core_outputs_defined && cpl_valid && !cpl_ready;
    cpl_stall_data = cpl_data;

    // flush responses
    if (flrsp_stall && (!flrsp_valid || flrsp_data != flrsp_stall_data) && core_reset_history[2:0] == 3'b000) begin
      fail($sformatf("flush response changed while held: %h then %0b %h", flrsp_stall_data, flrsp_valid, flrsp_data));
    end
    if (core_outputs_defined && flrsp_valid && flrsp_ready) begin
      check_response(flrsp_data);
    end
    flrsp_stall = core_outputs_defined && flrsp_valid && !flrsp_ready;
    flrsp_stall_data = flrsp_data;

    if (fold_probe) begin
      if ((rx_valid && !rx_ready) || (rt_valid && !rt_ready)) begin
        probe_stalls++;
      end
      probe_events += longint'(rx_valid && rx_ready) + longint'(rt_valid && rt_ready);
      if (tx_valid && !tx_ready) begin
        if (tx_older_open) begin
          fold_holds++;
        end else begin
          other_holds++;
        end
      end
    end

    // events in stream order, then the flush request
    events_this_cycle = 0;
    if (tx_valid && tx_ready) begin
      tx_fired = 1'b1;
      tx_accepted++;
      tx_last_cycle = cycle;
      events_this_cycle++;
      tx_older_open = tx_newer_open;
      tx_newer_open = tx_data[10];
      model_transmit(tx_data);
    end
    if (rx_valid && rx_ready) begin
      rx_fired = 1'b1;
      rx_accepted++;
      rx_last_cycle = cycle;
      events_this_cycle++;
      model_ack(rx_data);
    end
    if (rt_valid && rt_ready) begin
      rt_fired = 1'b1;
      rt_accepted++;
      rt_last_cycle = cycle;
      events_this_cycle++;
      model_resend(rt_data);
    end
    events_total += events_this_cycle;
    if (flreq_valid && flreq_ready) begin
      fl_fired = 1'b1;
      fl_accepted++;
      fl_last_cycle = cycle;
      model_flush(flreq_data);
    end

    // axi4-lite, on edges of axi_clk only
    axi_outputs_now = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp[1]};
    axi_edge_now = core_outputs_defined && axi_phase;
    aw_fire_now = 1'b0;
    w_fire_now = 1'b0;
    b_fire_now = 1'b0;
    ar_fire_now = 1'b0;
    r_fire_now = 1'b0;
    if (axi_edge_now) begin
      if (axi_between_valid && axi_outputs_defined && both_reset_history[1:0] == 2'b00 && axi_outputs_now != axi_outputs_between) begin
        fail($sformatf("axi outputs changed on an edge that is not an axi_clk edge (%b to %b)", axi_outputs_between, axi_outputs_now));
      end
      axi_monitor();
      axi_between_valid = 1'b0;
    end else begin
      axi_outputs_between = axi_outputs_now;
      axi_between_valid = 1'b1;
    end

    if (!rst_n) begin
      model_reset();
    end
    if (cycle > grace_until && grace_cpl.size() != 0) begin
      grace_cpl.delete();
    end
  end

  function automatic void check_completion(input logic [47:0] data);
    int handle;
    handle = int'(data[9:0]);
    completions_seen++;
    if (record_cpl) begin
      seen_cpl.push_back(data);
    end
    if (expected_cpl[handle].size() == 0) begin
      foreach (grace_cpl[i]) begin
        if (grace_cpl[i] == data) begin
          grace_cpl.delete(i);
          return;
        end
      end
      fail($sformatf("unexpected completion %h (handle %0d)", data, handle));
      return;
    end
    if (expected_cpl[handle][0] != data) begin
      fail($sformatf("completion %h, expected %h", data, expected_cpl[handle][0]));
    end
    void'(expected_cpl[handle].pop_front());
    outstanding_cpl--;
    last_latency = cycle - closing_cycle[handle];
  endfunction

  function automatic void check_response(input logic [15:0] data);
    int tag;
    int status;
    tag = int'(data[15:10]);
    responses_seen++;
    if (data[8:2] != '0) begin
      fail($sformatf("flush response bits 8:2 set: %h", data));
    end
    foreach (pending_flush[i]) begin
      if (pending_flush[i].tag == tag) begin
        status = pending_flush[i].malformed ? 2 : pending_flush[i].released ? 1 : 0;
        if (int'(data[9]) != pending_flush[i].kind || int'(data[1:0]) != status) begin
          fail($sformatf("flush response %h, expected kind %0d status %0d", data, pending_flush[i].kind, status));
        end
        if (!pending_flush[i].malformed && earlier_flush_waits(pending_flush[i])) begin
          fail($sformatf("flush tag %0d answered ahead of an earlier flush of its object", tag));
        end
        if (!pending_flush[i].malformed && waiting_ops(pending_flush[i].kind, pending_flush[i].object, pending_flush[i].accepted) != 0) begin
          fail($sformatf("flush tag %0d (kind %0d object %0d, taken at cycle %0d) answered while %0d operations opened before it are outstanding",
                         tag, pending_flush[i].kind, pending_flush[i].object, pending_flush[i].accepted,
                         waiting_ops(pending_flush[i].kind, pending_flush[i].object, pending_flush[i].accepted)));
        end
        response_cycle[tag] = cycle;
        pending_flush.delete(i);
        return;
      end
    end
    if (cycle > grace_until) begin
      fail($sformatf("unexpected flush response %h", data));
    end
  endfunction

  // from power-up the axi outputs wait for two axi_clk edges that sample axi_rst_n low
  function automatic void axi_monitor();
    axi_outputs_defined = axi_power_up_edges >= 2;
    if (!axi_rst_n && axi_power_up_edges < 2) begin
      axi_power_up_edges++;
    end
    if (!axi_rst_n) begin
      axi_reset_edges++;
      axi_released_edges = 0;
      if (axi_outputs_defined && axi_reset_edges >= 2 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        fail($sformatf("axi ready or valid during axi reset (aw %b w %b ar %b b %b r %b)",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      write_open = 1'b0;
      aw_taken = 1'b0;
      w_taken = 1'b0;
      read_open = 1'b0;
      b_stall = 1'b0;
      r_stall = 1'b0;
      return;
    end
    axi_reset_edges = 0;
    axi_released_edges++;
    if (!axi_outputs_defined) begin
      return;
    end

    if (b_stall && (!axi_bvalid || axi_bresp != b_stall_resp)) begin
      fail("write response changed while held");
    end
    if (r_stall && (!axi_rvalid || {axi_rresp, axi_rdata} != r_stall_data)) begin
      fail("read data changed while held");
    end

    if (axi_awvalid && axi_awready) begin
      aw_fire_now = 1'b1;
      if (aw_taken) begin
        fail("second write address taken before the write response");
      end
      aw_taken = 1'b1;
      write_addr = axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      w_fire_now = 1'b1;
      if (w_taken) begin
        fail("second write data taken before the write response");
      end
      w_taken = 1'b1;
      write_data = axi_wdata;
      write_strb = axi_wstrb;
    end
    if (axi_bvalid) begin
      if (!write_open) begin
        fail("write response with no write taken");
      end else if (axi_bready) begin
        b_fire_now = 1'b1;
        b_resp_seen = axi_bresp;
        if (write_check && axi_bresp != write_expect) begin
          fail($sformatf("write of %h to %h: response %0d, expected %0d", write_data, write_addr, axi_bresp, write_expect));
        end
        write_open = 1'b0;
        aw_taken = 1'b0;
        w_taken = 1'b0;
      end
    end
    if (aw_taken && w_taken && !write_open) begin
      write_open = 1'b1;
      write_taken_cycle = cycle;
      model_write(write_addr, write_data, write_strb);
    end
    b_stall = axi_bvalid && !axi_bready;
    b_stall_resp = axi_bresp;

    if (axi_rvalid) begin
      if (!read_open) begin
        fail("read data with no read taken");
      end else if (axi_rready) begin
        r_fire_now = 1'b1;
        r_data_seen = axi_rdata;
        r_resp_seen = axi_rresp;
        read_open = 1'b0;
        if (!listed(read_addr)) begin
          if (axi_rresp != RESP_DECERR || axi_rdata != '0) begin
            fail($sformatf("read of unlisted %h: %h response %0d", read_addr, axi_rdata, axi_rresp));
          end
        end else if (axi_rresp != RESP_OKAY) begin
          fail($sformatf("read of %h: response %0d", read_addr, axi_rresp));
        end else if (read_addr == REG_ID && axi_rdata != ID_VALUE) begin
          fail($sformatf("ID reads %h", axi_rdata));
        end else if ((read_addr == REG_ECC_INJECT || read_addr == REG_FLUSH_RELEASE) && axi_rdata != '0) begin
          fail($sformatf("command register %h reads %h", read_addr, axi_rdata));
        end
      end
    end
    if (axi_arvalid && axi_arready) begin
      ar_fire_now = 1'b1;
      if (read_open) begin
        fail("second read address taken before the read data");
      end
      read_open = 1'b1;
      read_addr = axi_araddr;
      read_taken_cycle = cycle;
    end
    r_stall = axi_rvalid && !axi_rready;
    r_stall_data = {axi_rresp, axi_rdata};
  endfunction

  // axi4-lite master tasks, acting on the falling edge after an axi_clk edge

  int bready_delay = 0;
  int rready_delay = 0;

  task automatic axi_slot();
    do begin
      @(negedge clk);
    end while (!axi_edge_now);
  endtask

  task automatic axi_idle_inputs();
    axi_awaddr = 12'(random32());
    axi_wdata = random32();
    axi_wstrb = 4'(random32());
    axi_araddr = 12'(random32());
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int order = 0);
    bit address_done;
    bit data_done;
    int guard;
    axi_slot();
    address_done = 1'b0;
    data_done = 1'b0;
    guard = 0;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_awvalid = order != 2;
    axi_wvalid = order != 1;
    while (!(address_done && data_done)) begin
      axi_slot();
      if (aw_fire_now) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
        axi_awaddr = 12'(random32());
        if (order == 1) begin
          axi_wvalid = 1'b1;
        end
      end
      if (w_fire_now) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
        axi_wdata = random32();
        axi_wstrb = 4'(random32());
        if (order == 2) begin
          axi_awvalid = 1'b1;
        end
      end
      guard++;
      if (guard > 200) begin
        fail($sformatf("axi write to %h not taken", addr));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        resp = 2'bxx;
        return;
      end
    end
    repeat (bready_delay) begin
      axi_slot();
    end
    axi_bready = 1'b1;
    guard = 0;
    do begin
      axi_slot();
      guard++;
    end while (!b_fire_now && guard < 200);
    axi_bready = 1'b0;
    resp = b_resp_seen;
    if (!b_fire_now) begin
      fail($sformatf("no write response for %h", addr));
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int guard;
    axi_slot();
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    guard = 0;
    do begin
      axi_slot();
      guard++;
    end while (!ar_fire_now && guard < 200);
    axi_arvalid = 1'b0;
    axi_araddr = 12'(random32());
    if (!ar_fire_now) begin
      fail($sformatf("axi read of %h not taken", addr));
      data = 'x;
      resp = 2'bxx;
      return;
    end
    repeat (rready_delay) begin
      axi_slot();
    end
    axi_rready = 1'b1;
    guard = 0;
    do begin
      axi_slot();
      guard++;
    end while (!r_fire_now && guard < 200);
    axi_rready = 1'b0;
    data = r_data_seen;
    resp = r_resp_seen;
    if (!r_fire_now) begin
      fail($sformatf("no read data for %h", addr));
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (data !== value) begin
      fail($sformatf("%s (%h) reads %h, expected %h", what, addr, data, value));
    end
  endtask

  task automatic command_pause();
    repeat (12) begin
      @(negedge clk);
    end
  endtask

  task automatic inject(input int handle, input logic [6:0] mask);
    write_reg(REG_ECC_INJECT, {1'b1, 8'b0, mask, 6'b0, handle[9:0]});
    command_pause();
  endtask

  task automatic release_flush(input int kind, input int object);
    write_reg(REG_FLUSH_RELEASE, {1'b1, 21'b0, kind[0], object[8:0]});
    command_pause();
  endtask

  task automatic check_counters(input string where);
    logic [31:0] status_word;
    logic [1:0] resp;
    expect_reg(REG_PROTO_ERR_COUNT, 32'(proto_count), {where, ": PROTO_ERR_COUNT"});
    expect_reg(REG_STALE_COUNT, 32'(stale_count), {where, ": STALE_COUNT"});
    expect_reg(REG_ECC_CORR_COUNT, 32'(corr_count), {where, ": ECC_CORR_COUNT"});
    expect_reg(REG_ECC_UNCORR_COUNT, 32'(uncorr_count), {where, ": ECC_UNCORR_COUNT"});
    expect_reg(REG_ECC_STATUS, ecc_status, {where, ": ECC_STATUS"});
    axi_read(REG_STATUS, status_word, resp);
    if (status_word[0] != core_initialized || status_word[1] != bist_complete || status_word[2] != 1'b0
        || status_word[3] != ecc_status[31] || status_word[31:4] != '0) begin
      fail($sformatf("%s: STATUS reads %h", where, status_word));
    end
  endtask

  task automatic clear_counters();
    write_reg(REG_PROTO_ERR_COUNT, 32'h0);
    write_reg(REG_STALE_COUNT, 32'hFFFF_FFFF);
    write_reg(REG_ECC_CORR_COUNT, 32'h0, 4'h1);
    write_reg(REG_ECC_UNCORR_COUNT, 32'h0);
  endtask

  // sequencing helpers

  task automatic cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic send_tx(input logic [63:0] data, input longint not_before = 0);
    tx_items.push_back('{data, not_before, 0});
  endtask

  task automatic send_rx(input logic [63:0] data, input longint not_before = 0, input longint after_tx = 0);
    rx_items.push_back('{data, not_before, after_tx});
  endtask

  task automatic send_rt(input logic [63:0] data, input longint not_before = 0);
    rt_items.push_back('{data, not_before, 0});
  endtask

  task automatic send_flush(input int kind, input int object, input int tag, input longint not_before = 0,
                            input longint after_tx = 0);
    fl_items.push_back('{64'(fl_request(kind, object, tag)), not_before, after_tx});
  endtask

  function automatic bit streams_empty();
    return tx_items.size() == 0 && rx_items.size() == 0 && rt_items.size() == 0 && fl_items.size() == 0;
  endfunction

  function automatic bit events_empty();
    return tx_items.size() == 0 && rx_items.size() == 0 && rt_items.size() == 0;
  endfunction

  // a flush may legally wait at the pins behind one that waits for these events, so only they are awaited
  task automatic wait_events(input int timeout = 4000);
    longint start;
    start = cycle;
    while (!events_empty()) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("events not taken: tx %0d rx %0d rt %0d left", tx_items.size(), rx_items.size(), rt_items.size()));
        tx_items.delete();
        rx_items.delete();
        rt_items.delete();
        return;
      end
    end
    @(negedge clk);
  endtask

  task automatic wait_streams(input int timeout = 4000);
    longint start;
    start = cycle;
    while (!streams_empty()) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("events not taken: tx %0d rx %0d rt %0d flush %0d left",
                       tx_items.size(), rx_items.size(), rt_items.size(), fl_items.size()));
        tx_items.delete();
        rx_items.delete();
        rt_items.delete();
        fl_items.delete();
        return;
      end
    end
    @(negedge clk);
  endtask

  // events offered together at one edge, which every ready port must take together
  task automatic one_edge(input bit use_tx, input logic [63:0] tx, input bit use_rx, input logic [63:0] rx,
                          input bit use_rt, input logic [63:0] rt);
    longint before_tx;
    longint before_rx;
    longint before_rt;
    before_tx = tx_accepted;
    before_rx = rx_accepted;
    before_rt = rt_accepted;
    if (use_tx) begin
      send_tx(tx);
    end
    if (use_rx) begin
      send_rx(rx);
    end
    if (use_rt) begin
      send_rt(rt);
    end
    wait_streams();
    if ((use_tx && use_rx && tx_last_cycle != rx_last_cycle) || (use_rx && use_rt && rx_last_cycle != rt_last_cycle)
        || (use_tx && use_rt && tx_last_cycle != rt_last_cycle)) begin
      fail($sformatf("events offered together were taken at cycles %0d %0d %0d", tx_last_cycle, rx_last_cycle, rt_last_cycle));
    end
  endtask

  // the flush stream can move while nothing that waits ahead of it is held by an outstanding operation
  function automatic bit flushes_can_move();
    foreach (pending_flush[i]) begin
      if (!answerable(pending_flush[i])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit flush_waiting_answer();
    foreach (pending_flush[i]) begin
      if (answerable(pending_flush[i])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic drain(input string where, input int timeout = 4000);
    longint start;
    wait_events(timeout);
    start = cycle;
    while (outstanding_cpl != 0 || flush_waiting_answer() || (fl_items.size() != 0 && flushes_can_move())) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: %0d completions and answerable flushes still outstanding", where, outstanding_cpl));
        for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
          if (expected_cpl[h].size() != 0) begin
            $display("  missing completion %h", expected_cpl[h][0]);
          end
        end
        foreach (pending_flush[i]) begin
          $display("  pending flush tag %0d kind %0d object %0d waits for %0d", pending_flush[i].tag,
                   pending_flush[i].kind, pending_flush[i].object,
                   waiting_ops(pending_flush[i].kind, pending_flush[i].object, cycle));
        end
        for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
          expected_cpl[h].delete();
        end
        outstanding_cpl = 0;
        break;
      end
    end
    cycles(60);
  endtask

  task automatic expect_flush_waits(input int tag, input int duration);
    repeat (duration) begin
      @(negedge clk);
    end
    foreach (pending_flush[i]) begin
      if (pending_flush[i].tag == tag) begin
        return;
      end
    end
    foreach (fl_items[i]) begin
      if (int'(fl_items[i].data[15:10]) == tag) begin
        return;
      end
    end
    fail($sformatf("flush tag %0d was not pending after %0d cycles", tag, duration));
  endtask

  function automatic bit flush_pending(input int tag);
    foreach (pending_flush[i]) begin
      if (pending_flush[i].tag == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic expect_flush_answered(input int tag, input int limit);
    longint start;
    start = cycle;
    while (flush_pending(tag) || fl_items.size() != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("flush tag %0d not answered within %0d cycles", tag, limit));
        return;
      end
    end
  endtask

  task automatic close_all(input string where);
    bool_open = 1'b1;
    for (int pass = 0; pass < 4 && bool_open; pass++) begin /* verilator unroll_disable */
      bool_open = 1'b0;
      for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
        if (model_open[h]) begin
          bool_open = 1'b1;
          for (int f = 0; f < model_local[h]; f++) begin /* verilator unroll_disable */
            send_tx(ev_sent(h, model_cookie[h]));
          end
          for (int f = 0; f < 64; f++) begin /* verilator unroll_disable */
            if (!model_acks[h][f]) begin
              send_rx(ev_remote(h, f, model_cookie[h]));
            end
          end
        end
      end
      drain(where);
    end
  endtask

  // every object with nothing outstanding must answer a flush at once
  task automatic sweep_flushes();
    int object;
    int kind;
    for (int i = 0; i < TARGETS + WINDOWS; i++) begin /* verilator unroll_disable */
      kind = i >= TARGETS;
      object = kind == 1 ? i - TARGETS : i;
      if (waiting_ops(kind, object, cycle) == 0) begin
        while (fl_items.size() >= 4) begin
          @(negedge clk);
        end
        send_flush(kind, object, tag());
      end
    end
    drain("flush sweep");
  endtask

  task automatic finish_run();
    drain("end of run");
    if (fl_items.size() != 0) begin
      fail($sformatf("%0d flush requests never taken", fl_items.size()));
    end
    sweep_flushes();
    check_counters("end of run");
    if (outstanding_cpl != 0) begin
      fail($sformatf("%0d completions never seen", outstanding_cpl));
    end
    foreach (pending_flush[i]) begin
      fail($sformatf("flush tag %0d never answered", pending_flush[i].tag));
    end
    $display("completions %0d, flush responses %0d, events %0d, protocol errors %0d, stale %0d",
             completions_seen, responses_seen, events_total, proto_count, stale_count);
  endtask

  // resets

  task automatic assert_core_reset();
    @(negedge clk);
    streams_enabled = 1'b0;
    tx_items.delete();
    rx_items.delete();
    rt_items.delete();
    fl_items.delete();
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    streams_enabled = 1'b1;
  endtask

  task automatic wait_ready(input int limit = 200);
    longint start;
    start = cycle;
    while (!(core_initialized && !waiting_init)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail("core not ready after reset");
        return;
      end
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cycles(12);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    streams_enabled = 1'b1;
    wait_ready();
    cycles(4);
  endtask

  // operations

  int next_tag = 0;
  int next_cookie = 1;

  function automatic bit tag_busy(input int chosen);
    foreach (fl_items[i]) begin
      if (int'(fl_items[i].data[15:10]) == chosen) begin
        return 1'b1;
      end
    end
    return flush_pending(chosen);
  endfunction

  // at most eight flushes wait, so a free tag is always found
  function automatic int tag();
    int chosen;
    chosen = next_tag;
    while (tag_busy(chosen)) begin
      chosen = (chosen + 1) % 64;
    end
    next_tag = (chosen + 1) % 64;
    return chosen;
  endfunction

  function automatic int cookie();
    next_cookie = (next_cookie * 1103515245 + 12345) & 32'h01FF_FFFF;
    return next_cookie;
  endfunction

  // operation helpers for directed runs

  int op_cookie [HANDLES];

  task automatic open_and_send(input int handle, input int count, input int target, input int window,
                               input int sent);
    op_cookie[handle] = cookie();
    send_tx(ev_open(handle, count, target, window, op_cookie[handle]));
    for (int f = 0; f < sent; f++) begin /* verilator unroll_disable */
      send_tx(ev_sent(handle, op_cookie[handle]));
    end
  endtask

  task automatic send_acks(input int handle, input int first, input int last);
    for (int f = first; f <= last; f++) begin /* verilator unroll_disable */
      send_rx(ev_remote(handle, f, op_cookie[handle]));
    end
  endtask

  task automatic full_operation(input int handle, input int count, input int target, input int window);
    open_and_send(handle, count, target, window, count);
    wait_streams();
    send_acks(handle, 0, count - 1);
    wait_streams();
  endtask

  // sustained workload: eight operations a batch, acknowledgements two batches behind

  int batches = 44;
  int fragments = 7;
  int lag = 2;
  int window_start = 200;
  int window_cycles = 2400;

  task automatic test_workload();
    int handle;
    int k;
    longint start;
    longint events_start;
    longint events_end;
    real rate;

    for (int b = 0; b < batches; b++) begin /* verilator unroll_disable */
      for (int j = 0; j < 8; j++) begin /* verilator unroll_disable */
        handle = (b * 8 + j) % 512;
        op_cookie[handle] = cookie();
        send_tx(ev_open(handle, fragments, (handle * 37) % TARGETS, handle % WINDOWS, op_cookie[handle]));
      end
      for (int f = 0; f < fragments; f++) begin /* verilator unroll_disable */
        for (int j = 0; j < 8; j++) begin /* verilator unroll_disable */
          send_tx(ev_sent((b * 8 + j) % 512, op_cookie[(b * 8 + j) % 512]));
        end
      end
    end

    // closed handles make stale events that fill the lag
    for (int i = 0; i < lag * 64; i++) begin /* verilator unroll_disable */
      send_rx(ev_remote(512 + i, i % 64, 0));
      send_rt(ev_remote(640 + i, i % 64, 0));
    end
    for (int b = 0; b < batches; b++) begin /* verilator unroll_disable */
      for (int f = 0; f < fragments; f++) begin /* verilator unroll_disable */
        for (int j = 0; j < 8; j++) begin /* verilator unroll_disable */
          handle = (b * 8 + j) % 512;
          send_rx(ev_remote(handle, f, op_cookie[handle]));
          send_rt(ev_remote(handle, fragments - 1 - f, op_cookie[handle]));
        end
      end
      for (int j = 0; j < 8; j++) begin /* verilator unroll_disable */
        handle = (b * 8 + j) % 512;
        send_rx(ev_remote(handle, 0, op_cookie[handle]));
        send_rt(ev_remote(handle, 3, op_cookie[handle]));
      end
    end

    start = cycle;
    k = 0;
    events_start = 0;
    while (cycle < start + window_start + window_cycles) begin
      @(negedge clk);
      if (cycle == start + window_start) begin
        events_start = events_total;
      end
      if ((cycle - start) % 48 == 0) begin
        k++;
        if (k % 2 == 0) begin
          send_flush(1, k % WINDOWS, tag());
        end else begin
          send_flush(0, (((k * 8) % 512) * 37) % TARGETS, tag());
        end
      end
    end
    events_end = events_total;
    if (tx_items.size() == 0 || rx_items.size() == 0 || rt_items.size() == 0) begin
      fail("bench: a stream ran dry inside the measured window");
    end
    rate = real'(events_end - events_start) / real'(window_cycles);
    $display("FIGURE events_per_cycle %0.3f", rate);
    if (events_end - events_start < 3 * window_cycles) begin
      fail($sformatf("%0d events in %0d cycles, short of three a cycle", events_end - events_start, window_cycles));
    end
    drain("workload", 8000);
    if (proto_count != 0) begin
      fail("bench: workload made protocol errors");
    end
  endtask

  // idle latency for every bank, closed by the ack and by the fragment sent

  task automatic test_latency();
    int handle;
    string closer;
    longint worst;
    worst = 0;
    for (int b = 0; b < 16; b++) begin /* verilator unroll_disable */
      handle = b + 8 * (3 * b + 1);
      if (b < 8) begin
        open_and_send(handle, 1, 100 + b, b, 1);
        wait_streams();
        cycles(30);
        send_acks(handle, 0, 0);
      end else begin
        open_and_send(handle, 1, 100 + b, b, 0);
        wait_streams();
        send_acks(handle, 0, 0);
        wait_streams();
        cycles(30);
        send_tx(ev_sent(handle, op_cookie[handle]));
      end
      wait_streams();
      drain("latency");
      closer = b < 8 ? "ack" : "fragment sent";
      if (last_latency != IDLE_LATENCY) begin
        fail($sformatf("idle latency of bank %0d, closed by its %s, is %0d cycles, specified %0d", b % 8, closer,
                       last_latency, IDLE_LATENCY));
      end
      if (last_latency > worst) begin
        worst = last_latency;
      end
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("idle latency %0d over the limit of %0d", worst, LATENCY_LIMIT));
    end
  endtask

  // back-to-back and one-edge updates of one handle

  task automatic test_ordering();
    int h;
    int value;
    int handles [3];
    int rows;
    longint start;

    // one edge: sent, ack and resend of one fragment
    h = 100;
    open_and_send(h, 2, 7, 1, 0);
    wait_streams();
    one_edge(1, ev_sent(h, op_cookie[h]), 1, ev_remote(h, 0, op_cookie[h]), 1, ev_remote(h, 0, op_cookie[h]));
    one_edge(1, ev_sent(h, op_cookie[h]), 1, ev_remote(h, 1, op_cookie[h]), 1, ev_remote(h, 1, op_cookie[h]));

    // one edge: open, its ack and a resend
    h = 101;
    value = cookie();
    op_cookie[h] = value;
    one_edge(1, ev_open(h, 1, 8, 2, value), 1, ev_remote(h, 0, value), 1, ev_remote(h, 0, value));
    one_edge(1, ev_sent(h, op_cookie[h]), 0, '0, 0, '0);

    // one edge: resend of a fragment not yet acknowledged
    h = 102;
    open_and_send(h, 3, 9, 3, 0);
    wait_streams();
    one_edge(1, ev_sent(h, op_cookie[h]), 1, ev_remote(h, 2, op_cookie[h]), 1, ev_remote(h, 1, op_cookie[h]));
    one_edge(1, ev_sent(h, op_cookie[h]), 1, ev_remote(h, 0, op_cookie[h]), 1, ev_remote(h, 0, op_cookie[h]));
    one_edge(1, ev_sent(h, op_cookie[h]), 1, ev_remote(h, 1, op_cookie[h]), 0, '0);

    // one edge: reopen behind the closing ack
    h = 103;
    open_and_send(h, 1, 10, 4, 1);
    wait_streams();
    value = cookie();
    one_edge(1, ev_open(h, 2, 11, 5, value), 1, ev_remote(h, 0, op_cookie[h]), 1, ev_remote(h, 1, value));
    op_cookie[h] = value;
    one_edge(1, ev_open(h, 2, 11, 5, value), 1, ev_remote(h, 1, value), 0, '0);
    send_tx(ev_sent(h, op_cookie[h]));
    send_tx(ev_sent(h, op_cookie[h]));
    send_acks(h, 0, 0);
    wait_streams();

    // three handles of one bank at one edge
    for (int k = 0; k < 3; k++) begin /* verilator unroll_disable */
      open_and_send(200 + 8 * k, 2, 20 + k, 6, 0);
    end
    wait_streams();
    one_edge(1, ev_sent(200, op_cookie[200]), 1, ev_remote(208, 0, op_cookie[208]), 1, ev_remote(216, 1, op_cookie[216]));
    one_edge(1, ev_sent(208, op_cookie[208]), 1, ev_remote(216, 0, op_cookie[216]), 1, ev_remote(200, 1, op_cookie[200]));
    for (int k = 0; k < 3; k++) begin /* verilator unroll_disable */
      send_tx(ev_sent(200 + 8 * k, op_cookie[200 + 8 * k]));
      send_tx(ev_sent(200 + 8 * k, op_cookie[200 + 8 * k]));
      send_acks(200 + 8 * k, 0, 1);
    end
    drain("one edge");

    // every stream on one handle at every edge
    h = 300;
    open_and_send(h, 64, 30, 7, 0);
    wait_streams();
    for (int f = 0; f < 64; f++) begin /* verilator unroll_disable */
      send_tx(ev_sent(h, op_cookie[h]));
      send_rx(ev_remote(h, f, op_cookie[h]));
      send_rt(ev_remote(h, 63 - f, op_cookie[h]));
    end
    drain("one handle back to back");

    // back to back over two and three rows of one bank, and one row of two banks
    for (int round = 0; round < 3; round++) begin /* verilator unroll_disable */
      handles[0] = 400;
      handles[1] = round == 2 ? 404 : 408;
      handles[2] = 416;
      rows = round == 0 ? 2 : 3;
      for (int k = 0; k < rows; k++) begin /* verilator unroll_disable */
        open_and_send(handles[k], 16, 40 + k, 8 + k, 0);
      end
      for (int f = 0; f < 16; f++) begin /* verilator unroll_disable */
        for (int k = 0; k < rows; k++) begin /* verilator unroll_disable */
          send_tx(ev_sent(handles[k], op_cookie[handles[k]]));
        end
      end
      wait_streams();
      for (int f = 0; f < 16; f++) begin /* verilator unroll_disable */
        for (int k = 0; k < rows; k++) begin /* verilator unroll_disable */
          send_rx(ev_remote(handles[k], f, op_cookie[handles[k]]));
          send_rt(ev_remote(handles[k], 15 - f, op_cookie[handles[k]]));
        end
      end
      drain("rows back to back");
    end

    // events behind a full queue keep the order in which their ports took them
    for (int round = 0; round < 6; round++) begin /* verilator unroll_disable */
      h = 600 + 8 * round;
      open_and_send(h, 1, 90 + round, 9, 0);
      drain("behind a full queue");
      for (int k = 0; k < 40; k++) begin /* verilator unroll_disable */
        if (round < 2 || round == 4) begin
          send_rt(ev_remote(8 * k + 512, 0, 0));
        end else begin
          send_tx(ev_sent(8 * k + 512, 0));
        end
      end
      case (round)
        0: begin
          send_tx(ev_sent(h, op_cookie[h]), cycle + 6);
          send_rx(ev_remote(h, 0, op_cookie[h]), cycle + 7);
        end
        1: begin
          send_rx(ev_remote(h, 0, op_cookie[h]), cycle + 6);
          send_tx(ev_sent(h, op_cookie[h]), cycle + 7);
        end
        2: begin
          send_rx(ev_remote(h, 0, op_cookie[h]), cycle + 6);
          send_rt(ev_remote(h, 0, op_cookie[h]), cycle + 7);
        end
        3: begin
          send_rt(ev_remote(h, 0, op_cookie[h]), cycle + 6);
          send_rx(ev_remote(h, 0, op_cookie[h]), cycle + 7);
        end
        4: begin
          send_tx(ev_sent(h, op_cookie[h]), cycle + 6);
          send_rx(ev_remote(h, 0, op_cookie[h]), cycle + 6);
        end
        default: begin
          send_rx(ev_remote(h, 0, op_cookie[h]), cycle + 6);
          send_rt(ev_remote(h, 0, op_cookie[h]), cycle + 6);
        end
      endcase
      drain("behind a full queue");
      check_counters("behind a full queue");
    end
    close_all("behind a full queue");

    // one handle on every stream at each edge, over eight handles in eight banks, and no stream waits
    for (int k = 0; k < 8; k++) begin /* verilator unroll_disable */
      open_and_send(320 + k, 2, 32, 10, 0);
    end
    drain("one handle per edge");
    start = cycle + 2;
    for (int k = 0; k < 8; k++) begin /* verilator unroll_disable */
      send_tx(ev_sent(320 + k, op_cookie[320 + k]), start);
      send_rx(ev_remote(320 + k, 0, op_cookie[320 + k]), start);
      send_rt(ev_remote(320 + k, 1, op_cookie[320 + k]), start);
    end
    wait_streams();
    if (tx_last_cycle != start + 8 || rx_last_cycle != start + 8 || rt_last_cycle != start + 8) begin
      fail($sformatf("eight events a stream, one handle on every stream at each edge, took %0d %0d %0d cycles, not 8",
                     tx_last_cycle - start, rx_last_cycle - start, rt_last_cycle - start));
    end
    for (int k = 0; k < 8; k++) begin /* verilator unroll_disable */
      send_tx(ev_sent(320 + k, op_cookie[320 + k]));
      send_acks(320 + k, 1, 1);
    end
    drain("one handle per edge");

    // two banks of one partition at one event a cycle each, one of them with a decrement for
    // every event and the other with stale events, which retire nothing
    for (int r = 0; r < 96; r++) begin /* verilator unroll_disable */
      open_and_send(8 * r, 1, 2 * r, r % WINDOWS, 0);
    end
    drain("two banks of one partition");
    start = cycle + 2;
    for (int r = 0; r < 96; r++) begin /* verilator unroll_disable */
      send_tx(ev_sent(8 * r, op_cookie[8 * r]), start);
      send_rx(ev_remote(8 * r + 4, 0, 0), start);
    end
    wait_streams();
    if (tx_last_cycle > start + 96 || rx_last_cycle > start + 96) begin
      fail($sformatf("two banks of one partition took %0d and %0d cycles for 96 events each",
                     tx_last_cycle - start, rx_last_cycle - start));
    end
    for (int r = 0; r < 96; r++) begin /* verilator unroll_disable */
      send_acks(8 * r, 0, 0);
    end
    drain("two banks of one partition");

    // same-handle events a few cycles apart
    for (int gap = 1; gap <= 4; gap++) begin /* verilator unroll_disable */
      h = 500 + gap * 8;
      open_and_send(h, 4, 50, 9, 0);
      wait_streams();
      for (int f = 0; f < 4; f++) begin /* verilator unroll_disable */
        send_tx(ev_sent(h, op_cookie[h]), cycle + longint'(f * gap));
        send_rx(ev_remote(h, f, op_cookie[h]), cycle + longint'(f * gap + 1));
      end
      drain("same handle with gaps");
    end
  endtask

  // stale events, fragment counts and protocol errors

  task automatic test_stale();
    int h;
    int old_cookie;
    logic [1:0] resp;
    logic [1:0] write_resp;
    logic [31:0] data;
    longint count_before;

    // a late ack and a late resend after the handle is reused
    h = 12;
    open_and_send(h, 1, 12, 12, 0);
    wait_streams();
    send_rt(ev_remote(h, 0, op_cookie[h]));
    wait_streams();
    send_tx(ev_sent(h, op_cookie[h]));
    send_acks(h, 0, 0);
    wait_streams();
    old_cookie = op_cookie[h];
    open_and_send(h, 2, 13, 13, 0);
    wait_streams();
    send_rx(ev_remote(h, 0, old_cookie));
    send_rt(ev_remote(h, 0, old_cookie));
    wait_streams();
    send_tx(ev_sent(h, op_cookie[h]));
    send_tx(ev_sent(h, op_cookie[h]));
    send_acks(h, 0, 1);
    drain("reuse");
    check_counters("reuse");

    // duplicate acks and resends, a wrong cookie, a closed handle
    h = 20;
    open_and_send(h, 3, 14, 14, 3);
    wait_streams();
    send_acks(h, 0, 0);
    send_acks(h, 0, 0);
    send_rx(ev_remote(h, 1, op_cookie[h] ^ 32'h0010_0000));
    send_rt(ev_remote(h, 1, op_cookie[h] ^ 32'h1));
    wait_streams();
    send_rt(ev_remote(h, 0, op_cookie[h]));
    send_acks(h, 1, 2);
    wait_streams();
    send_rx(ev_remote(h, 2, op_cookie[h]));
    send_rt(ev_remote(h, 2, op_cookie[h]));
    send_rx(ev_remote(777, 0, 0));
    drain("duplicates");
    check_counters("duplicates");

    // fragment counts 0, 1, 64 and 65, with events at and above the count
    open_and_send(30, 0, 15, 15, 0);
    open_and_send(31, 65, 15, 15, 0);
    open_and_send(32, 127, 15, 15, 0);
    wait_streams();
    send_tx(ev_sent(30, 0));
    send_rx(ev_remote(31, 0, op_cookie[31]));
    h = 33;
    open_and_send(h, 1, 16, 16, 1);
    wait_streams();
    send_rx(ev_remote(h, 1, op_cookie[h]));
    send_rt(ev_remote(h, 63, op_cookie[h]));
    wait_streams();
    send_acks(h, 0, 0);
    h = 34;
    open_and_send(h, 64, 17, 17, 64);
    wait_streams();
    send_rt(ev_remote(h, 63, op_cookie[h]));
    send_acks(h, 0, 63);
    h = 35;
    open_and_send(h, 8, 18, 18, 8);
    wait_streams();
    send_acks(h, 0, 6);
    send_rx(ev_remote(h, 40, op_cookie[h]));
    send_rx(ev_remote(h, 8, op_cookie[h]));
    send_rt(ev_remote(h, 9, op_cookie[h]));
    send_rt(ev_remote(h, 63, op_cookie[h]));
    drain("counts");
    if (expected_cpl[35].size() != 0 || !model_open[35]) begin
      fail("bench: eight-fragment operation closed by acks outside it");
    end
    send_acks(h, 7, 7);
    drain("counts");
    check_counters("counts");

    // protocol errors
    send_tx(ev_sent(40, 0));
    open_and_send(41, 2, 19, 19, 2);
    send_tx(ev_sent(41, op_cookie[41]));
    send_tx(ev_open(41, 2, 19, 19, cookie()));
    wait_streams();
    send_acks(41, 0, 1);
    wait_streams();
    send_tx(ev_sent(41, op_cookie[41]));
    drain("protocol errors");
    check_counters("protocol errors");

    // counters clear on any write, and count again at once
    clear_counters();
    check_counters("cleared");
    write_reg(REG_PROTO_ERR_COUNT, 32'h0);
    send_tx(ev_sent(60, 0));
    write_reg(REG_STALE_COUNT, 32'h1);
    send_rx(ev_remote(61, 0, 0));
    send_rt(ev_remote(62, 0, 0));
    drain("count after a clear");
    check_counters("count after a clear");
    send_tx(ev_sent(63, 0));
    send_rx(ev_remote(64, 0, 0));
    drain("two clears");
    write_reg(REG_STALE_COUNT, 32'h0);
    write_reg(REG_PROTO_ERR_COUNT, 32'h0);
    check_counters("two clears");
    send_tx(ev_sent(65, 0));
    drain("two clears");
    check_counters("two clears");

    // register map
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_BIST_DONE, 32'h0, "BIST_DONE");
    expect_reg(REG_BIST_FAIL, 32'h0, "BIST_FAIL");
    expect_reg(REG_ECC_INJECT, 32'h0, "ECC_INJECT");
    expect_reg(REG_FLUSH_RELEASE, 32'h0, "FLUSH_RELEASE");
    foreach (unlisted_addresses[i]) begin
      axi_read(unlisted_addresses[i], data, resp);
      axi_write(unlisted_addresses[i], 32'hFFFF_FFFF, 4'hF, resp, i % 3);
    end
    bready_delay = 3;
    rready_delay = 2;
    send_tx(ev_sent(50, 0));
    drain("register map");
    for (int order = 0; order < 3; order++) begin /* verilator unroll_disable */
      axi_write(REG_PROTO_ERR_COUNT, 32'h5, 4'hF, resp, order);
      expect_reg(REG_PROTO_ERR_COUNT, 32'h0, "PROTO_ERR_COUNT after a clear");
    end
    bready_delay = 0;
    rready_delay = 0;
    expect_reg(REG_ID, ID_VALUE, "ID");

    // a read and a write of one register at one axi edge
    send_tx(ev_sent(51, 0));
    send_tx(ev_sent(52, 0));
    drain("read beside a write");
    count_before = proto_count;
    fork
      axi_read(REG_PROTO_ERR_COUNT, data, resp);
      axi_write(REG_PROTO_ERR_COUNT, 32'h0, 4'hF, write_resp);
    join
    if (read_taken_cycle == write_taken_cycle && data != 32'(count_before)) begin
      fail($sformatf("read at the edge of a clear returned %h, expected %h", data, count_before));
    end else if (read_taken_cycle != write_taken_cycle) begin
      $display("note: read and write taken at cycles %0d and %0d", read_taken_cycle, write_taken_cycle);
    end
    check_counters("read beside a write");

    // a read taken at the axi edge after a clear returns the cleared count
    send_tx(ev_sent(53, 0));
    drain("read after a clear");
    fork
      axi_write(REG_PROTO_ERR_COUNT, 32'h0, 4'hF, write_resp);
      begin
        axi_slot();
        axi_read(REG_PROTO_ERR_COUNT, data, resp);
      end
    join
    if (read_taken_cycle != write_taken_cycle + 2) begin
      fail($sformatf("bench: read taken at cycle %0d, not one axi edge after the write at %0d", read_taken_cycle, write_taken_cycle));
    end else if (data != 32'h0) begin
      fail($sformatf("read one axi edge after a clear returned %h", data));
    end
    check_counters("read after a clear");
  endtask

  logic [11:0] unlisted_addresses [10] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h048, 12'h080, 12'h100,
                                           12'h420, 12'h800, 12'hFFC};

  // sec-ded through the injection register

  task automatic corrupt(input int handle, input logic [6:0] mask);
    inject(handle, mask);
    send_tx(ev_sent(handle, op_cookie[handle]));
    wait_streams();
    cycles(12);
  endtask

  task automatic arm_injection(input int handle, input logic [6:0] mask);
    write_reg(REG_ECC_INJECT, {1'b1, 8'b0, mask, 6'b0, handle[9:0]});
  endtask

  function automatic logic [6:0] double_mask(input int handle);
    int first;
    int second;
    first = handle % 7;
    second = (first + 1 + (handle / 7) % 6) % 7;
    return 7'((1 << first) | (1 << second));
  endfunction

  function automatic logic [6:0] miscorrection_mask(input int bit_index);
    logic [5:0] syndrome;
    for (int position = 3; position < 64; position++) begin /* verilator unroll_disable */
      if (corrected_bit(position) == bit_index) begin
        syndrome = 6'(position);
        return {~^syndrome, syndrome};
      end
    end
    return '0;
  endfunction

  // the flags of every row: a double-bit error on an open and on a closed handle
  task automatic ecc_flag_sweep();
    for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
      if (model_open[h]) begin
        fail($sformatf("bench: handle %0d open before the flag sweep", h));
      end
    end

    for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
      open_and_send(h, 2, 500 + h % 12, 28 + h % 4, ((h >> 2) ^ (h >> 3)) % 2 == 1 ? 1 : 2);
    end
    drain("flag sweep open");
    // each read follows an update of the next row of its bank
    for (int h = 0; h < HANDLES + 8; h++) begin /* verilator unroll_disable */
      if (h < HANDLES) begin
        arm_injection(h, double_mask(h));
        send_rt(ev_remote(h, 1, op_cookie[h]));
        wait_streams();
      end
      if (h >= 8) begin
        send_rx(ev_remote(h - 8, 0, op_cookie[h - 8]));
      end
      cycles(10);
    end
    drain("flag sweep open");
    check_counters("flag sweep open");

    // every row with its local count above zero and its remote count at zero, so that target
    // held alone keeps the handle open
    for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
      open_and_send(h, 2, 500 + h % 12, 28 + h % 4, 1);
      send_acks(h, 0, 0);
    end
    drain("flag sweep target held");
    for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
      arm_injection(h, double_mask(h + 5));
      send_acks(h, 1, 1);
      wait_streams();
      cycles(6);
    end
    drain("flag sweep target held");
    for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
      send_tx(ev_sent(h, op_cookie[h]));
    end
    drain("flag sweep target held");
    check_counters("flag sweep target held");

    for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
      open_and_send(h, 1, 500 + h % 12, 28 + h % 4, 1);
    end
    drain("flag sweep closed");
    for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
      arm_injection(h, double_mask(h + 3));
      send_rx(ev_remote(h, 0, op_cookie[h]));
      wait_streams();
      cycles(10);
    end
    drain("flag sweep closed");
    for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
      open_and_send(h, 1 + h % 3, 500 + h % 12, 28 + h % 4, 1 + h % 3);
    end
    wait_streams();
    for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
      send_acks(h, 0, h % 3);
    end
    drain("flag sweep closed");
    check_counters("flag sweep closed");
  endtask

  // masks of three or more bits miscorrect one data bit each. Window and epoch bits would move
  // counts between objects and remote bit 6 cannot be cleared, so they are left out.
  task automatic ecc_miscorrection();
    int h;
    int count;
    for (int b = 0; b < ST_DATA_W; b++) begin /* verilator unroll_disable */
      for (int bank = 0; bank < 2; bank++) begin /* verilator unroll_disable */
        h = 8 * ((79 + b) % ROWS) + 4 * bank;
        if (b == ST_REMOTE_LSB + 6 || (b >= ST_WINDOW_LSB && b < ST_RETX)) begin
          continue;
        end
        if (b == ST_OPEN) begin
          open_and_send(h, 1, 420 + bank, 20, 1);
        end else if (b < ST_REMOTE_LSB) begin
          open_and_send(h, 3, 420 + bank, 20, 0);
        end else if (b < ST_TARGET_LSB) begin
          count = b == ST_REMOTE_LSB ? 3 : (1 << (b - ST_REMOTE_LSB)) + 1;
          open_and_send(h, count, 420 + bank, 21, count - 1);
        end else if (b < ST_COOKIE_LSB) begin
          open_and_send(h, 2, 422 + bank, 22, 1);
        end else begin
          open_and_send(h, 3, 424 + bank, 23, 1);
        end
      end
    end
    drain("miscorrection");
    for (int b = 0; b < ST_DATA_W; b++) begin /* verilator unroll_disable */
      for (int bank = 0; bank < 2; bank++) begin /* verilator unroll_disable */
        h = 8 * ((79 + b) % ROWS) + 4 * bank;
        if (b == ST_REMOTE_LSB + 6 || (b >= ST_WINDOW_LSB && b < ST_RETX)) begin
          continue;
        end
        inject(h, miscorrection_mask(b));
        if (b < ST_REMOTE_LSB) begin
          send_rx(ev_remote(h, 0, op_cookie[h]));
        end else begin
          send_tx(ev_sent(h, op_cookie[h]));
        end
        wait_streams();
        cycles(12);
        if (b == ST_OPEN) begin
          send_tx(ev_open(h, 2, 426, 23, cookie()));
        end else if (b < ST_COOKIE_LSB) begin
          send_rx(ev_remote(h, 1, op_cookie[h]));
        end else begin
          send_tx(ev_sent(h, op_cookie[h]));
        end
        wait_streams();
        cycles(12);
      end
    end
    drain("miscorrection");
    check_counters("miscorrection");
    close_all("miscorrection");
    check_counters("miscorrection closed");
  endtask

  // events that follow the corrupting write-back of their handle take the forwarded state, which
  // must read as the corrupted word
  task automatic ecc_forwarding();
    int h;
    longint start;
    logic [6:0] mask;
    for (int d = 1; d <= 4; d++) begin /* verilator unroll_disable */
      for (int bank = 0; bank < 2; bank++) begin /* verilator unroll_disable */
        for (int kind = 0; kind < 2; kind++) begin /* verilator unroll_disable */
          h = 8 * (62 + 2 * d + kind) + 4 * bank;
          open_and_send(h, 4, 430 + bank, 24, 0);
        end
      end
    end
    for (int bank = 0; bank < 2; bank++) begin /* verilator unroll_disable */
      for (int kind = 0; kind < 2; kind++) begin /* verilator unroll_disable */
        h = 8 * (72 + kind) + 4 * bank;
        open_and_send(h, 4, 430 + bank, 24, 0);
      end
    end
    drain("forwarding");

    for (int d = 1; d <= 4; d++) begin /* verilator unroll_disable */
      for (int bank = 0; bank < 2; bank++) begin /* verilator unroll_disable */
        for (int kind = 0; kind < 2; kind++) begin /* verilator unroll_disable */
          h = 8 * (62 + 2 * d + kind) + 4 * bank;
          mask = kind == 0 ? 7'(1 << ((d + bank) % 7)) : double_mask(h);
          inject(h, mask);
          start = cycle;
          send_tx(ev_sent(h, op_cookie[h]), start);
          send_tx(ev_sent(h, op_cookie[h]), start + d);
          send_tx(ev_sent(h, op_cookie[h]), start + d + 1);
          wait_streams();
          if (tx_last_cycle != start + d + 2) begin
            fail($sformatf("bench: events of handle %0d taken %0d cycles apart, not %0d", h, tx_last_cycle - start - 2, d));
          end
          cycles(12);
        end
      end
    end

    // a write, an ack and a resend at one edge
    for (int bank = 0; bank < 2; bank++) begin /* verilator unroll_disable */
      for (int kind = 0; kind < 2; kind++) begin /* verilator unroll_disable */
        h = 8 * (72 + kind) + 4 * bank;
        inject(h, kind == 0 ? 7'(1 << (4 + bank)) : double_mask(h));
        one_edge(1'b1, ev_sent(h, op_cookie[h]), 1'b1, ev_remote(h, 0, op_cookie[h]), 1'b1, ev_remote(h, 1, op_cookie[h]));
        cycles(12);
      end
    end
    drain("forwarding");
    check_counters("forwarding");
    close_all("forwarding");
    check_counters("forwarding closed");
  endtask

  task automatic test_ecc();
    int h;
    int lost [4];

    // every mask bit in every bank of every partition gives one corrected error
    for (int k = 0; k < 7; k++) begin /* verilator unroll_disable */
      for (int p = 0; p < 4; p++) begin /* verilator unroll_disable */
        h = 160 + 32 * k + 8 * p + p + 4 * ((k + p) % 2);
        open_and_send(h, 3, 60 + k, 20, 0);
      end
    end
    drain("single");
    for (int k = 0; k < 7; k++) begin /* verilator unroll_disable */
      for (int p = 0; p < 4; p++) begin /* verilator unroll_disable */
        h = 160 + 32 * k + 8 * p + p + 4 * ((k + p) % 2);
        corrupt(h, 7'(1 << k));
        send_tx(ev_sent(h, op_cookie[h]));
        wait_streams();
      end
    end
    for (int k = 0; k < 7; k++) begin /* verilator unroll_disable */
      for (int p = 0; p < 4; p++) begin /* verilator unroll_disable */
        h = 160 + 32 * k + 8 * p + p + 4 * ((k + p) % 2);
        send_tx(ev_sent(h, op_cookie[h]));
        send_acks(h, 0, 2);
      end
    end
    drain("single");
    check_counters("single-bit errors");

    // a second injection replaces the first, and writes that are no command
    h = 140;
    open_and_send(h, 3, 70, 21, 0);
    drain("replace");
    write_reg(REG_ECC_INJECT, {1'b1, 8'b0, 7'b0000011, 6'b0, h[9:0]});
    write_reg(REG_ECC_INJECT, {1'b1, 8'b0, 7'b0000100, 6'b0, h[9:0]});
    write_reg(REG_ECC_INJECT, {1'b0, 8'b0, 7'b0011000, 6'b0, 10'd141});
    write_reg(REG_ECC_INJECT, {1'b1, 8'b0, 7'b0011000, 6'b0, 10'd142}, 4'b0111);
    command_pause();
    open_and_send(141, 2, 71, 21, 2);
    open_and_send(142, 2, 72, 21, 2);
    send_tx(ev_sent(h, op_cookie[h]));
    wait_streams();
    cycles(12);
    send_tx(ev_sent(h, op_cookie[h]));
    send_tx(ev_sent(h, op_cookie[h]));
    send_acks(h, 0, 2);
    send_acks(141, 0, 1);
    send_acks(142, 0, 1);
    drain("replace");
    check_counters("replace");

    // a double-bit error in each partition loses its operation's counts
    lost[0] = 148;
    lost[1] = 149;
    lost[2] = 150;
    lost[3] = 151;
    open_and_send(lost[0], 3, 80, 22, 0);
    open_and_send(lost[1], 3, 300, 22, 0);
    open_and_send(lost[2], 2, 81, 25, 1);
    open_and_send(lost[3], 3, 301, 26, 0);
    drain("double");
    for (int p = 0; p < 4; p++) begin /* verilator unroll_disable */
      corrupt(lost[p], p == 2 ? 7'b1000001 : 7'(3 << p));
      send_acks(lost[p], 0, 0);
      drain("double");
    end
    send_acks(lost[0], 1, 1);
    send_tx(ev_sent(lost[0], op_cookie[lost[0]]));
    drain("double");
    check_counters("double-bit errors");

    // flushes of the lost objects wait for their releases
    release_flush(0, 80);
    send_flush(1, 22, 10);
    send_flush(0, 80, 11);
    send_flush(0, 300, 12);
    send_flush(1, 25, 13);
    send_flush(0, 81, 14);
    expect_flush_waits(10, 150);
    expect_flush_waits(11, 1);
    expect_flush_waits(12, 1);
    expect_flush_waits(13, 1);
    expect_flush_answered(14, 60);
    write_reg(REG_FLUSH_RELEASE, {1'b1, 21'b0, 1'b1, 9'd22});
    write_reg(REG_FLUSH_RELEASE, {1'b1, 21'b0, 1'b0, 9'd80});
    write_reg(REG_FLUSH_RELEASE, {1'b1, 21'b0, 1'b0, 9'd300});
    command_pause();
    expect_flush_answered(11, 60);
    expect_flush_answered(12, 60);
    expect_flush_waits(10, 40);
    expect_flush_waits(13, 1);
    write_reg(REG_FLUSH_RELEASE, {1'b1, 21'b0, 1'b1, 9'd25});
    write_reg(REG_FLUSH_RELEASE, {1'b1, 21'b0, 1'b1, 9'd22});
    expect_flush_answered(10, 60);
    expect_flush_answered(13, 60);
    write_reg(REG_FLUSH_RELEASE, {1'b0, 21'b0, 1'b0, 9'd301});
    write_reg(REG_FLUSH_RELEASE, {1'b1, 21'b0, 1'b0, 9'd301}, 4'b0111);
    send_flush(0, 301, 15);
    send_flush(1, 26, 16);
    expect_flush_waits(15, 100);
    expect_flush_waits(16, 1);
    release_flush(0, 301);
    expect_flush_answered(15, 60);
    release_flush(1, 26);
    expect_flush_answered(16, 60);

    // a full pending table of lost windows, released out of order, window 0 three times
    for (int k = 0; k < 10; k++) begin /* verilator unroll_disable */
      open_and_send(400 + k, 2, 100 + k, k < 3 ? 0 : k - 2, 1);
    end
    drain("full table");
    for (int k = 0; k < 10; k++) begin /* verilator unroll_disable */
      corrupt(400 + k, 7'(3 << (k % 6)));
      send_acks(400 + k, 0, 0);
      drain("full table");
    end
    for (int w = 0; w < 8; w++) begin /* verilator unroll_disable */
      send_flush(1, w, 20 + w);
    end
    expect_flush_waits(27, 100);
    for (int w = 7; w >= 5; w--) begin /* verilator unroll_disable */
      release_flush(1, w);
      expect_flush_answered(20 + w, 60);
    end
    write_reg(REG_FLUSH_RELEASE, {1'b1, 21'b0, 1'b1, 9'd0});
    write_reg(REG_FLUSH_RELEASE, {1'b1, 21'b0, 1'b1, 9'd0});
    expect_flush_waits(20, 60);
    for (int w = 1; w < 5; w++) begin /* verilator unroll_disable */
      write_reg(REG_FLUSH_RELEASE, {1'b1, 21'b0, 1'b1, 9'(w)});
    end
    for (int w = 1; w < 5; w++) begin /* verilator unroll_disable */
      expect_flush_answered(20 + w, 60);
    end
    expect_flush_waits(20, 1);
    release_flush(1, 0);
    expect_flush_answered(20, 60);
    check_counters("full table");

    // the status keeps the first double-bit error until it is cleared
    write_reg(REG_ECC_STATUS, 32'h7FFF_FFFF);
    check_counters("status kept");
    write_reg(REG_ECC_STATUS, 32'hFFFF_FFFF, 4'b0111);
    check_counters("status kept by its strobe");
    write_reg(REG_ECC_STATUS, 32'h8000_0000);
    check_counters("status cleared");
    h = 155;
    open_and_send(h, 2, 82, 27, 1);
    drain("after clear");
    corrupt(h, 7'b0110000);
    send_acks(h, 1, 1);
    drain("after clear");
    check_counters("status refilled");

    // double-bit errors on closed handles lose nothing
    for (int k = 0; k < 2; k++) begin /* verilator unroll_disable */
      h = 156 + k;
      open_and_send(h, 1, 84 + k, 28, 1);
      drain("closed handle");
      inject(h, 7'b0000101);
      send_acks(h, 0, 0);
      drain("closed handle");
      if (k == 1) begin
        send_acks(h, 0, 0);
        wait_streams();
        cycles(12);
      end
      full_operation(h, 2, 86 + k, 28);
      drain("closed handle");
    end
    check_counters("closed handles");

    // an operation opened after the flush is not released
    send_flush(1, 27, 17);
    expect_flush_waits(17, 100);
    open_and_send(152, 1, 83, 27, 1);
    wait_streams();
    release_flush(1, 27);
    expect_flush_answered(17, 60);
    send_flush(1, 27, 18);
    expect_flush_waits(18, 60);
    send_acks(152, 0, 0);
    expect_flush_answered(18, 80);
    drain("release");

    ecc_flag_sweep();
    ecc_miscorrection();
    ecc_forwarding();
  endtask

  // flush and flush-local

  task automatic test_flush();
    int t;
    int ft;
    int object;

    // flushes with operations in flight
    open_and_send(1, 4, 5, 3, 2);
    open_and_send(2, 2, 5, 3, 2);
    open_and_send(3, 3, 261, 3, 0);
    wait_streams();
    send_flush(0, 5, tag());
    send_flush(1, 3, tag());
    send_flush(0, 261, tag());
    wait_streams();
    cycles(40);
    send_tx(ev_sent(1, op_cookie[1]));
    send_tx(ev_sent(1, op_cookie[1]));
    send_tx(ev_sent(3, op_cookie[3]));
    send_tx(ev_sent(3, op_cookie[3]));
    send_tx(ev_sent(3, op_cookie[3]));
    cycles(40);
    send_acks(1, 0, 3);
    send_acks(2, 0, 1);
    send_acks(3, 0, 2);
    drain("in flight");

    // a flush one edge after an open of its object, at the same edge, and one edge before
    for (int kind = 0; kind < 2; kind++) begin /* verilator unroll_disable */
      for (int offset = 1; offset >= -1; offset--) begin /* verilator unroll_disable */
        t = 300 + offset;
        object = kind == 1 ? 10 + offset + 4 * kind : t;
        ft = tag();
        op_cookie[10] = cookie();
        @(negedge clk);
        send_tx(ev_open(10, 1, t, 10 + offset + 4 * kind, op_cookie[10]), cycle + 2 + longint'(offset < 0));
        send_flush(kind, object, ft, cycle + 2 + longint'(offset > 0));
        wait_streams();
        if (fl_last_cycle - tx_last_cycle != longint'(offset)) begin
          fail($sformatf("bench: flush taken %0d cycles after the open, meant %0d", fl_last_cycle - tx_last_cycle, offset));
        end
        if (offset < 0) begin
          expect_flush_answered(ft, 60);
        end else begin
          expect_flush_waits(ft, 60);
        end
        send_tx(ev_sent(10, op_cookie[10]));
        if (kind == 1 && offset >= 0) begin
          expect_flush_waits(ft, 30);
        end
        send_acks(10, 0, 0);
        drain("flush beside an open");
      end
    end
    for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
      if (model_open[h]) begin
        fail($sformatf("bench: handle %0d left open", h));
      end
    end

    // a second flush of one object waits in the request buffer behind the first, and holds the stream
    open_and_send(20, 1, 40, 20, 0);
    wait_streams();
    send_flush(0, 40, 20);
    wait_streams();
    open_and_send(21, 1, 40, 20, 0);
    wait_streams();
    send_flush(0, 40, 21);
    send_flush(1, 20, 22);
    send_flush(0, 41, 23);
    expect_flush_waits(20, 80);
    if (fl_items.size() != 1) begin
      fail($sformatf("%0d flushes held at the pins behind a full request buffer, expected one", fl_items.size()));
    end
    send_tx(ev_sent(20, op_cookie[20]));
    expect_flush_answered(20, 60);
    expect_flush_waits(21, 60);
    send_tx(ev_sent(21, op_cookie[21]));
    expect_flush_answered(21, 60);
    expect_flush_waits(22, 60);
    send_acks(20, 0, 0);
    cycles(30);
    send_acks(21, 0, 0);
    expect_flush_answered(22, 80);
    expect_flush_answered(23, 80);

    // a rejected open is undone, so flushes of its objects are answered
    open_and_send(5, 2, 3, 1, 0);
    wait_streams();
    send_tx(ev_open(5, 1, 9, 4, cookie()));
    send_flush(0, 9, 30);
    send_flush(1, 4, 31);
    expect_flush_answered(30, 80);
    expect_flush_answered(31, 80);
    send_tx(ev_open(6, 0, 9, 4, cookie()));
    send_tx(ev_open(7, 65, 9, 4, cookie()));
    send_flush(0, 9, 32);
    send_flush(1, 4, 33);
    expect_flush_answered(32, 80);
    expect_flush_answered(33, 80);
    send_tx(ev_sent(5, op_cookie[5]));
    send_tx(ev_sent(5, op_cookie[5]));
    send_acks(5, 0, 1);
    drain("rejected opens");

    // malformed window flushes
    send_flush(1, 40, 34);
    send_flush(1, 511, 35);
    send_flush(1, 32, 36);
    expect_flush_answered(36, 60);

    // eight flushes wait, two more fill the request buffer, the eleventh is held
    for (int w = 0; w < 8; w++) begin /* verilator unroll_disable */
      open_and_send(64 + w, 1, 400 + w, w, 1);
    end
    wait_streams();
    for (int w = 0; w < 8; w++) begin /* verilator unroll_disable */
      send_flush(1, w, 40 + w);
    end
    send_flush(0, 480, 48);
    send_flush(0, 481, 49);
    send_flush(0, 482, 50);
    cycles(80);
    if (fl_items.size() != 1) begin
      fail($sformatf("%0d flushes held at the pins behind eight waiting ones, expected one", fl_items.size()));
    end
    send_acks(64, 0, 0);
    expect_flush_answered(40, 60);
    expect_flush_answered(48, 60);
    send_acks(65, 0, 0);
    expect_flush_answered(49, 60);
    expect_flush_answered(50, 60);
    for (int w = 2; w < 8; w++) begin /* verilator unroll_disable */
      send_acks(64 + w, 0, 0);
    end
    drain("eight pending");

    // slow response port
    flrsp_ready_percent = 30;
    for (int k = 0; k < 12; k++) begin /* verilator unroll_disable */
      open_and_send(80 + k, 1, 100 + k, k, 1);
      send_flush(k % 2, 100 + k - (k % 2) * 100, tag());
    end
    wait_streams();
    for (int k = 0; k < 12; k++) begin /* verilator unroll_disable */
      send_acks(80 + k, 0, 0);
    end
    drain("slow responses");
    flrsp_ready_percent = 100;
  endtask

  // single-fragment operations on targets of one macro, flush-locals mixed in

  task automatic test_fold();
    int h;
    int t;
    int probe;
    int batch;
    for (int round = 0; round < 4; round++) begin /* verilator unroll_disable */
      for (int i = 0; i < 64; i++) begin /* verilator unroll_disable */
        h = round * 64 + i;
        t = round == 3 ? 256 + (i * 5) % 256 : (i % 3 == 0) ? 10 : (i * 13 + round) % 256;
        op_cookie[h] = cookie();
        send_tx(ev_open(h, 1, t, i % WINDOWS, op_cookie[h]));
        send_tx(ev_sent(h, op_cookie[h]));
        if (i % 6 == 5) begin
          send_flush(0, i % 4 == 1 ? 10 : t ^ 1, tag());
        end
      end
      wait_streams(8000);
      for (int i = 0; i < 64; i++) begin /* verilator unroll_disable */
        h = round * 64 + i;
        send_rx(ev_remote(h, 0, op_cookie[h]));
      end
      drain("fold");
    end

    // flush-locals while every open and sent falls in one target word
    for (int i = 0; i < 48; i++) begin /* verilator unroll_disable */
      h = 600 + i;
      op_cookie[h] = cookie();
      send_tx(ev_open(h, 1, 30 + (i % 2), 1, op_cookie[h]));
      send_tx(ev_sent(h, op_cookie[h]));
      send_flush(0, 30 + (i % 2), tag());
    end
    wait_streams(8000);
    for (int i = 0; i < 48; i++) begin /* verilator unroll_disable */
      send_rx(ev_remote(600 + i, 0, op_cookie[600 + i]));
    end
    drain("one word");

    // flush-locals one edge behind their opens, while decrements from two streams back up the queue
    for (int i = 0; i < 64; i++) begin /* verilator unroll_disable */
      open_and_send(700 + i, 2, 2 * i + 1, i % WINDOWS, i % 2);
    end
    drain("backlog");
    for (int i = 0; i < 64; i++) begin /* verilator unroll_disable */
      if (i % 2 == 1) begin
        send_tx(ev_sent(700 + i, op_cookie[700 + i]));
      end else begin
        send_acks(700 + i, 0, 1);
      end
      if (i % 8 == 7) begin
        h = 780 + i / 8;
        op_cookie[h] = cookie();
        send_tx(ev_open(h, 1, 4 * i, 3, op_cookie[h]));
        send_flush(0, 4 * i, tag(), 0, tx_accepted + longint'(tx_items.size()));
      end
    end
    wait_streams(8000);
    cycles(20);
    for (int i = 0; i < 8; i++) begin /* verilator unroll_disable */
      send_tx(ev_sent(780 + i, op_cookie[780 + i]));
    end
    for (int i = 0; i < 64; i++) begin /* verilator unroll_disable */
      if (i % 2 == 1) begin
        send_acks(700 + i, 0, 1);
      end
    end
    close_all("backlog");

    // runs of opens with the flush of the last one right behind, while closing acks keep the queue full
    for (int i = 0; i < 64; i++) begin /* verilator unroll_disable */
      open_and_send(800 + i, 1, 2 * i + 1, i % WINDOWS, 0);
    end
    drain("runs of opens");
    for (int i = 0; i < 64; i++) begin /* verilator unroll_disable */
      send_acks(800 + i, 0, 0);
    end
    for (int j = 0; j < 48; j++) begin /* verilator unroll_disable */
      h = 900 + j;
      op_cookie[h] = cookie();
      send_tx(ev_open(h, 1, 130 + 2 * j, 4, op_cookie[h]));
      if (j % 6 == 5) begin
        send_flush(0, 130 + 2 * j, tag(), 0, tx_accepted + longint'(tx_items.size()));
      end
    end
    wait_streams(8000);
    cycles(20);
    for (int j = 0; j < 48; j++) begin /* verilator unroll_disable */
      send_tx(ev_sent(900 + j, op_cookie[900 + j]));
    end
    close_all("runs of opens");

    // fresh opens behind a full increment queue. Duplicate opens of open handles in every
    // partition each raise a count at steering and lower it again from their bank, which keeps
    // every decrement queue of the target word macro busy. Flush-locals come in pairs right
    // behind the opens of their targets, so that the second check waits behind the first, and
    // the pairs are spaced unevenly to meet the queue in several phases.
    for (int k = 0; k < 32; k++) begin /* verilator unroll_disable */
      open_and_send(960 + k, 1, 300 + k, 5, 0);
    end
    drain("flush behind duplicate opens");
    for (int j = 0; j < 144; j++) begin /* verilator unroll_disable */
      if (j < 128) begin
        send_tx(ev_open(960 + j % 32, 1, 2 * (j % 64), 6, cookie()));
      end
      for (int pair = 0; pair < 2; pair++) begin /* verilator unroll_disable */
        if (j % 8 == 7 && j >= 16) begin
          h = 992 + 2 * ((j - 16) / 8) + pair;
          send_tx(ev_sent(h, op_cookie[h]));
        end
      end
      for (int pair = 0; pair < 2; pair++) begin /* verilator unroll_disable */
        if (j % 8 == 3 + (j / 8) % 4 && j < 128) begin
          h = 992 + 2 * (j / 8) + pair;
          t = 129 + 2 * (2 * (j / 8) + pair);
          op_cookie[h] = cookie();
          send_tx(ev_open(h, 1, t, 7, op_cookie[h]));
          send_flush(0, t, tag(), 0, tx_accepted + longint'(tx_items.size()));
        end
      end
    end
    wait_streams(8000);
    close_all("flush behind duplicate opens");

    // the same with an ack one edge behind each fresh open, once the queue has filled
    for (int j = 0; j < 96; j++) begin /* verilator unroll_disable */
      send_tx(ev_open(960 + j % 32, 1, 2 * (j % 64), 6, cookie()));
      if (j >= 32 && j % 4 == (j / 4) % 4) begin
        h = 32 + (j - 32) / 4;
        op_cookie[h] = cookie();
        send_tx(ev_open(h, 1, 192 + 2 * ((j - 32) / 4), 7, op_cookie[h]));
        send_rx(ev_remote(h, 0, op_cookie[h]), 0, tx_accepted + longint'(tx_items.size()));
      end
    end
    wait_streams(8000);
    for (int i = 0; i < 16; i++) begin /* verilator unroll_disable */
      send_tx(ev_sent(32 + i, op_cookie[32 + i]));
    end
    close_all("ack behind duplicate opens");

    // Runs of eight single-fragment opens on distinct words of u_target_lo, each run followed
    // by its fragments sent, with a flush-local right behind every other open. Increments
    // wait in their lane while the fold serves the decrements and checks, so the transmit
    // stream runs out of increment credit. Stale acks and resends to closed handles visit
    // every event queue meanwhile, and since those streams are never held, every queue had
    // credit.
    fold_probe = 1'b1;
    fold_holds = 0;
    other_holds = 0;
    probe_stalls = 0;
    probe_events = 0;
    probe = 0;
    batch = 0;
    for (int k = 0; (batch < 48 || tx_items.size() != 0) && k < 8000; k++) begin /* verilator unroll_disable */
      if (batch < 48 && tx_items.size() < 8 && fl_items.size() < 12) begin
        for (int j = 0; j < 8; j++) begin /* verilator unroll_disable */
          h = 8 * batch + j;
          t = 2 * ((8 * batch + 3 * j) % 128);
          op_cookie[h] = cookie();
          send_tx(ev_open(h, 1, t, (batch + j) % WINDOWS, op_cookie[h]));
          if (j % 2 == 1) begin
            send_flush(0, t, tag(), 0, tx_accepted + longint'(tx_items.size()));
          end
        end
        for (int j = 0; j < 8; j++) begin /* verilator unroll_disable */
          h = 8 * batch + j;
          send_tx(ev_sent(h, op_cookie[h]));
        end
        batch++;
      end
      while (rx_items.size() < 4 || rt_items.size() < 4) begin
        send_rx(ev_remote(384 + probe % 128, probe % 64, probe));
        send_rt(ev_remote(384 + (probe + 43) % 128, (probe + 7) % 64, probe));
        probe++;
      end
      @(negedge clk);
    end
    fold_probe = 1'b0;
    $display("fold credit: transmit held %0d cycles on an open, %0d on a fragment sent; %0d probe events, %0d probe stalls",
             fold_holds, other_holds, probe_events, probe_stalls);
    if (tx_items.size() != 0) begin
      fail("transmit events of the fold credit run not taken within 8000 cycles");
    end
    if (fold_holds < 16) begin
      fail($sformatf("transmit stream held only %0d cycles for fold credit", fold_holds));
    end
    if (probe_stalls != 0) begin
      fail($sformatf("receive or retransmit stream held %0d cycles during the fold credit run", probe_stalls));
    end
    wait_streams();
    for (h = 0; h < 384; h++) begin /* verilator unroll_disable */
      send_rx(ev_remote(h, 0, op_cookie[h]));
    end
    drain("fold credit");
  endtask

  // back-pressure at the completion port and same-bank bursts

  task automatic test_backpressure();
    int h;

    // two banks of one partition completing at one edge
    open_and_send(0, 1, 1, 1, 1);
    open_and_send(4, 1, 2, 2, 1);
    open_and_send(8, 2, 3, 3, 1);
    wait_streams();
    cycles(20);
    send_acks(8, 0, 0);
    wait_streams();
    one_edge(1, ev_sent(8, op_cookie[8]), 1, ev_remote(0, 0, op_cookie[0]), 0, '0);
    send_acks(4, 0, 0);
    send_acks(8, 1, 1);
    drain("two banks");

    // completion port held while closing acks arrive over both banks of each partition, a
    // bank at a time so that its output queue takes a record every cycle, with the
    // retransmitted flag set in every other pair
    for (int p = 0; p < 4; p++) begin /* verilator unroll_disable */
      for (int k = 0; k < 24; k++) begin /* verilator unroll_disable */
        open_and_send(4 * k + p + 128 * (p % 2), 1, k, k, 1);
      end
      wait_streams();
      for (int k = 0; k < 24; k += 4) begin /* verilator unroll_disable */
        for (int j = k; j < k + 2; j++) begin /* verilator unroll_disable */
          h = 4 * j + p + 128 * (p % 2);
          send_rt(ev_remote(h, 0, op_cookie[h]));
        end
      end
      wait_streams();
      cycles(20);
      @(negedge clk);
      cpl_hold = 1'b1;
      for (int k = 0; k < 48; k += 2) begin /* verilator unroll_disable */
        send_acks(4 * (k % 24 + k / 24) + p + 128 * (p % 2), 0, 0);
      end
      cycles(p == 0 ? 30 : 60 + 60 * p);
      cpl_hold = 1'b0;
      drain("held completions");
    end

    // each bank closes more operations than the path behind it holds, so that completions wait
    // in every entry of its output queue while later ones pass. The retransmitted flag is drawn
    // at random for each operation, because a regular pattern can repeat in step with the queue.
    for (int b = 0; b < 8; b++) begin /* verilator unroll_disable */
      for (int k = 0; k < 20; k++) begin /* verilator unroll_disable */
        open_and_send(8 * (k + 40) + b, 1, 100 + k, k % WINDOWS, 1);
      end
      wait_streams();
      for (int k = 0; k < 20; k++) begin /* verilator unroll_disable */
        h = 8 * (k + 40) + b;
        if (random32() % 2 == 1) begin
          send_rt(ev_remote(h, 0, op_cookie[h]));
        end
      end
      wait_streams();
      cycles(20);
      @(negedge clk);
      cpl_hold = 1'b1;
      for (int k = 0; k < 20; k++) begin /* verilator unroll_disable */
        send_acks(8 * (k + 40) + b, 0, 0);
      end
      cycles(80);
      cpl_hold = 1'b0;
      drain("queued completions");
    end

    // a long stall must reach the streams without loss
    for (int k = 0; k < 120; k++) begin /* verilator unroll_disable */
      open_and_send(4 * k + 514, 1, k, k % WINDOWS, 1);
    end
    wait_streams();
    @(negedge clk);
    cpl_hold = 1'b1;
    for (int k = 0; k < 120; k++) begin /* verilator unroll_disable */
      send_acks(4 * k + 514, 0, 0);
    end
    cycles(400);
    if (rx_items.size() == 0) begin
      fail("completion port held 400 cycles but every closing ack was taken");
    end
    cpl_hold = 1'b0;
    drain("long stall");

    // bursts into each bank beyond the queue depth, every stream at once
    cpl_ready_percent = 40;
    for (int b = 0; b < 8; b++) begin /* verilator unroll_disable */
      for (int k = 0; k < 20; k++) begin /* verilator unroll_disable */
        h = 8 * k + b;
        op_cookie[h] = cookie();
        send_tx(ev_open(h, 2, 200 + k, k, op_cookie[h]));
        send_tx(ev_sent(h, op_cookie[h]));
        send_tx(ev_sent(h, op_cookie[h]));
      end
      for (int k = 0; k < 20; k++) begin /* verilator unroll_disable */
        h = 8 * k + b;
        send_rx(ev_remote(h, 0, op_cookie[h]), cycle + 30);
        send_rx(ev_remote(h, 1, op_cookie[h]), cycle + 30);
        send_rt(ev_remote(h, 1, op_cookie[h]), cycle + 30);
        send_rt(ev_remote(h, 0, op_cookie[h]), cycle + 30);
      end
      drain("same bank");
    end

    // the same, with every stream racing for one bank from the start
    for (int b = 0; b < 8; b += 3) begin /* verilator unroll_disable */
      for (int k = 0; k < 16; k++) begin /* verilator unroll_disable */
        h = 8 * k + b + 512;
        op_cookie[h] = cookie();
        send_tx(ev_open(h, 2, 220 + k, k, op_cookie[h]));
        send_rx(ev_remote(h, 0, op_cookie[h]));
        send_tx(ev_sent(h, op_cookie[h]));
        send_rt(ev_remote(h, 1, op_cookie[h]));
        send_tx(ev_sent(h, op_cookie[h]));
        send_rx(ev_remote(h, 1, op_cookie[h]));
        send_rt(ev_remote(h, 0, op_cookie[h]));
      end
      drain("racing streams");
    end
    close_all("racing streams");

    // random completion and flush response ports under mixed traffic
    flrsp_ready_percent = 50;
    for (int k = 0; k < 64; k++) begin /* verilator unroll_disable */
      open_and_send(k * 5 % HANDLES + 256, 3, k, k % WINDOWS, 3);
      if (k % 8 == 0) begin
        send_flush(k % 16 == 0, k % WINDOWS, tag());
      end
    end
    wait_events();
    for (int k = 0; k < 64; k++) begin /* verilator unroll_disable */
      send_acks(k * 5 % HANDLES + 256, 0, 2);
    end
    drain("random ready");
    cpl_ready_percent = 100;
    flrsp_ready_percent = 100;
  endtask

  // resets of one domain and of both

  task automatic traffic_burst(input int base, input int count);
    for (int k = 0; k < count; k++) begin /* verilator unroll_disable */
      open_and_send(base + k, 3, base + k, k % WINDOWS, 3);
      for (int f = 0; f < 3; f++) begin /* verilator unroll_disable */
        send_rx(ev_remote(base + k, f, op_cookie[base + k]), cycle + longint'(4 * k + 16));
      end
    end
  endtask

  // a read, and a write when one is offered, held from the release of a reset
  task automatic take_held_access(input logic [31:0] expected, input string what, input bit after_axi_reset);
    bit write_held;
    write_held = axi_awvalid;
    if (after_axi_reset) begin
      axi_slot();
      if (ar_fire_now || aw_fire_now || w_fire_now) begin
        fail("address or data taken on the edge that releases the axi reset");
      end
    end
    axi_slot();
    if (!ar_fire_now) begin
      fail($sformatf("%s: address not taken at the first axi_clk edge after reset", what));
    end
    if (write_held && !(aw_fire_now && w_fire_now)) begin
      fail($sformatf("%s: write address or data not taken at the first axi_clk edge after reset", what));
    end
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      axi_slot();
    end while (!r_fire_now);
    axi_rready = 1'b0;
    if (r_data_seen !== expected) begin
      fail($sformatf("%s: read %h, expected %h", what, r_data_seen, expected));
    end
    if (write_held) begin
      axi_bready = 1'b1;
      do begin
        axi_slot();
      end while (!b_fire_now);
      axi_bready = 1'b0;
    end
  endtask

  task automatic test_reset();
    logic [1:0] resp;
    logic [31:0] data;
    int flush_tag;

    // core reset alone in mid-traffic, with command fields written ahead of it
    write_reg(REG_ECC_INJECT, {1'b0, 8'b0, 7'b0000001, 6'b0, 10'd930}, 4'h7);
    send_tx(ev_sent(900, 0));
    send_rx(ev_remote(901, 0, 0));
    traffic_burst(0, 40);

    // the flush of window 3 is taken after the open of handle 3, so that it waits at the reset
    flush_tag = tag();
    send_flush(1, 3, flush_tag, 0, tx_accepted + 14);
    cycles(25);
    if (!flush_pending(flush_tag)) begin
      fail("bench: flush of window 3 not pending at the core reset");
    end
    assert_core_reset();
    cycles(6);
    expect_reg(REG_STATUS, 32'h0, "STATUS in core reset");
    expect_reg(REG_PROTO_ERR_COUNT, 32'h0, "PROTO_ERR_COUNT in core reset");
    expect_reg(REG_STALE_COUNT, 32'h0, "STALE_COUNT in core reset");
    expect_reg(REG_ECC_STATUS, 32'h0, "ECC_STATUS in core reset");
    axi_write(REG_ECC_INJECT, {1'b1, 8'b0, 7'b0000011, 6'b0, 10'd7}, 4'hF, resp);
    if (resp != RESP_SLVERR) begin
      fail("command write in core reset not refused");
    end
    cycles(4);

    // first cycle after the release: events and a read are offered
    axi_slot();
    rst_n = 1'b1;
    streams_enabled = 1'b1;
    op_cookie[7] = cookie();
    send_tx(ev_open(7, 2, 7, 7, op_cookie[7]));
    send_rx(ev_remote(3, 0, op_cookie[3]));
    send_rt(ev_remote(5, 1, op_cookie[5]));
    send_flush(0, 3, tag());
    axi_araddr = REG_STATUS;
    axi_arvalid = 1'b1;
    take_held_access(32'h0, "STATUS after core reset", 1'b0);
    axi_write(REG_FLUSH_RELEASE, 32'h8000_0003, 4'hF, resp);
    if (resp != RESP_SLVERR) begin
      fail("command write during the clear not refused");
    end
    axi_write(REG_ECC_INJECT, {1'b1, 8'b0, 7'b0000011, 6'b0, 10'd7}, 4'hF, resp);
    wait_ready();
    if (tx_last_cycle != initialized_cycle || rx_last_cycle != initialized_cycle || rt_last_cycle != initialized_cycle
        || fl_last_cycle != initialized_cycle) begin
      fail($sformatf("requests offered at the release taken at cycles %0d %0d %0d %0d, ports ready at %0d",
                     tx_last_cycle, rx_last_cycle, rt_last_cycle, fl_last_cycle, initialized_cycle));
    end
    if (initialized_cycle - core_release_cycle < CLEAR_CYCLES) begin
      fail($sformatf("ports ready %0d cycles after reset release, before the clear of %0d rows",
                     initialized_cycle - core_release_cycle, CLEAR_CYCLES));
    end
    cycles(12);
    send_tx(ev_sent(7, op_cookie[7]));
    send_tx(ev_sent(7, op_cookie[7]));
    send_acks(7, 0, 1);
    drain("after core reset");

    // a command that writes only its arm byte uses the fields written before the reset
    write_reg(REG_ECC_INJECT, {1'b1, 8'b0, 7'b0000001, 6'b0, 10'd930}, 4'h8);
    command_pause();
    full_operation(930, 1, 9, 9);
    drain("command fields across core reset");
    check_counters("after core reset");

    // axi reset alone in mid-traffic, with a read held through it
    send_tx(ev_sent(910, 0));
    send_tx(ev_sent(911, 0));
    drain("errors before axi reset");
    write_reg(REG_ECC_INJECT, {22'b0, 10'd920}, 4'h3);
    traffic_burst(100, 60);
    cycles(20);
    axi_slot();
    axi_rst_n = 1'b0;
    axi_araddr = REG_PROTO_ERR_COUNT;
    axi_arvalid = 1'b1;
    axi_awaddr = REG_STALE_COUNT;
    axi_awvalid = 1'b1;
    axi_wdata = 32'h0;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    repeat (5) begin
      axi_slot();
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_slot();

    // first cycle after the release: the held read and a command that writes no handle byte,
    // which must arm handle 0 and not handle 920 because the reset clears the fields
    axi_rst_n = 1'b1;
    axi_awaddr = REG_ECC_INJECT;
    axi_wdata = {1'b1, 8'b0, 7'b0000010, 16'b0};
    axi_wstrb = 4'hC;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    take_held_access(32'(proto_count), "PROTO_ERR_COUNT after axi reset", 1'b1);
    command_pause();
    full_operation(0, 1, 13, 13);
    drain("after axi reset");
    check_counters("after axi reset");

    // both resets, released at one edge
    traffic_burst(200, 30);
    cycles(30);
    axi_slot();
    streams_enabled = 1'b0;
    tx_items.delete();
    rx_items.delete();
    rt_items.delete();
    fl_items.delete();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_araddr = REG_ID;
    axi_arvalid = 1'b1;
    cycles(12);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    streams_enabled = 1'b1;
    send_tx(ev_sent(200, 0));
    send_rx(ev_remote(201, 0, op_cookie[201]));
    take_held_access(ID_VALUE, "ID after both resets", 1'b1);
    wait_ready();
    cycles(4);
    full_operation(200, 2, 1, 1);
    drain("after both resets");
    check_counters("after both resets");

    // core reset again with a flush pending and completions held
    open_and_send(300, 1, 50, 5, 1);
    wait_streams();
    send_flush(0, 50, tag());
    send_flush(1, 5, tag());
    @(negedge clk);
    cpl_hold = 1'b1;
    send_acks(300, 0, 0);
    cycles(20);
    assert_core_reset();
    cpl_hold = 1'b0;
    cycles(8);
    release_core_reset();
    wait_ready();
    send_flush(0, 50, tag());
    send_flush(1, 5, tag());
    full_operation(300, 1, 50, 5);
    drain("flush across reset");
  endtask

  // random event vectors written by the reference model

  logic [255:0] vectors [0:4095];

  task automatic test_vectors();
    int groups;
    int total;
    longint file_proto;
    longint file_stale;
    logic [255:0] word;
    logic [47:0] expected;
    bit found;

    $readmemh(VECTOR_FILE, vectors);
    groups = int'(vectors[0][31:0]);
    total = int'(vectors[0][63:32]);
    file_proto = longint'(vectors[0][95:64]);
    file_stale = longint'(vectors[0][127:96]);
    if (groups == 0 || groups + total + 1 > 4096) begin
      fail("vector file empty or too long");
      return;
    end
    record_cpl = 1'b1;
    cpl_ready_percent = 70;
    for (int g = 1; g <= groups; g++) begin /* verilator unroll_disable */
      word = vectors[g];
      if (word[192]) begin
        send_tx(word[191:128]);
      end
      if (word[193]) begin
        send_rx(word[127:64]);
      end
      if (word[194]) begin
        send_rt(word[63:0]);
      end
      wait_streams();
      cycles(int'(word[207:200]));
    end
    drain("vectors");
    cpl_ready_percent = 100;
    record_cpl = 1'b0;
    if (proto_count != file_proto || stale_count != file_stale) begin
      fail($sformatf("model counts %0d %0d, vector file %0d %0d", proto_count, stale_count, file_proto, file_stale));
    end
    for (int c = 0; c < total; c++) begin /* verilator unroll_disable */
      expected = vectors[groups + 1 + c][47:0];
      found = 1'b0;
      foreach (seen_cpl[i]) begin
        if (seen_cpl[i] == expected) begin
          seen_cpl.delete(i);
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        fail($sformatf("vector completion %h not seen", expected));
      end
    end
    foreach (seen_cpl[i]) begin
      fail($sformatf("completion %h not in the vector file", seen_cpl[i]));
    end
    $display("vectors: %0d groups, %0d completions", groups, total);
  endtask

  // random mix of every event, flush and register read

  task automatic test_random();
    int h;
    int count;
    int pool [48];
    logic [31:0] data;
    logic [1:0] resp;
    for (int i = 0; i < 48; i++) begin /* verilator unroll_disable */
      pool[i] = (i * 37 + 5) % HANDLES;
    end
    for (int round = 0; round < 40; round++) begin /* verilator unroll_disable */
      cpl_ready_percent = 40 + random_below(61);
      flrsp_ready_percent = 40 + random_below(61);
      for (int k = 0; k < 6; k++) begin /* verilator unroll_disable */
        h = pool[random_below(48)];
        count = random_below(10) == 0 ? 64 : 1 + random_below(6);
        if (random_below(20) == 0) begin
          count = random_below(2) == 0 ? 0 : 65 + random_below(60);
        end
        open_and_send(h, count, random_below(16) * 32 + random_below(2), random_below(8), count > 64 ? 2 : count);
        for (int f = 0; f < count && f < 64; f++) begin /* verilator unroll_disable */
          if (random_below(12) == 0) begin
            send_rt(ev_remote(h, f, op_cookie[h]), cycle + longint'(random_below(40)));
          end
          send_rx(ev_remote(h, f, random_below(30) == 0 ? cookie() : op_cookie[h]), cycle + longint'(random_below(60)));
          if (random_below(15) == 0) begin
            send_rx(ev_remote(h, f, op_cookie[h]), cycle + longint'(random_below(60)));
          end
        end
        if (random_below(4) == 0 && fl_items.size() < 4) begin
          send_flush(random_below(2), random_below(2) == 0 ? random_below(8) : random_below(16) * 32, tag(),
                     cycle + longint'(random_below(30)));
        end
      end
      bready_delay = random_below(3);
      rready_delay = random_below(3);
      axi_read(random_below(2) == 0 ? REG_STATUS : REG_STALE_COUNT, data, resp);
      while (tx_items.size() > 10) begin
        @(negedge clk);
      end
    end
    bready_delay = 0;
    rready_delay = 0;
    cpl_ready_percent = 100;
    flrsp_ready_percent = 100;
    wait_events(20000);

    // close what the random acks left open
    for (int pass = 0; pass < 3; pass++) begin /* verilator unroll_disable */
      foreach (pool[i]) begin
        h = pool[i];
        if (model_open[h]) begin
          for (int f = 0; f < model_local[h]; f++) begin /* verilator unroll_disable */
            send_tx(ev_sent(h, model_cookie[h]));
          end
          for (int f = 0; f < 64; f++) begin /* verilator unroll_disable */
            if (!model_acks[h][f]) begin
              send_rx(ev_remote(h, f, model_cookie[h]));
            end
          end
        end
      end
      drain("random close");
    end
  endtask

  // review cases: the transmit stream held behind a stalled bank, stale fragment sent events,
  // a flush accepted after an open that waits at the pins, and releases after double-bit errors

  // completions of single-fragment operations in partition 0, bank 0 fill its output path while
  // cpl_ready is held low, so that the bank stops issuing and returns no credits. The closing
  // acks fill every queue behind the bank and half of its event queue, so that none of them
  // waits in the receive input register and holds the stream.
  task automatic stall_first_bank();
    int count;
    count = OUT_QUEUE_DEPTH + RETIRE_QUEUE_DEPTH + EVENT_QUEUE_DEPTH / 2;
    for (int k = 1; k <= count; k++) begin /* verilator unroll_disable */
      open_and_send(8 * k, 1, 300 + k, 20, 1);
    end
    wait_streams();
    cycles(20);
    @(negedge clk);
    cpl_hold = 1'b1;
    for (int k = 1; k <= count; k++) begin /* verilator unroll_disable */
      send_acks(8 * k, 0, 0);
    end
    wait_events(200);
    cycles(30);
  endtask

  // waits for the items of one stream (tx, rx or fl) only, while other streams may be held
  task automatic wait_accepted(input string stream, input string what, input int limit);
    longint start;
    int left;
    start = cycle;
    do begin
      left = stream == "tx" ? tx_items.size() : stream == "rx" ? rx_items.size() : fl_items.size();
      if (left != 0) begin
        @(negedge clk);
      end
    end while (left != 0 && cycle - start < limit);
    if (left != 0) begin
      fail($sformatf("bench: %s not accepted within %0d cycles", what, limit));
    end
  endtask

  // a double-bit error written back by a resend and found by the next ack
  task automatic lose(input int handle);
    inject(handle, double_mask(handle));
    send_rt(ev_remote(handle, 0, op_cookie[handle]));
    wait_streams();
    cycles(12);
    send_rx(ev_remote(handle, 0, op_cookie[handle]));
    drain("lost operation");
    if (model_open[handle]) begin
      fail($sformatf("bench: handle %0d not closed by its double-bit error", handle));
    end
  endtask

  task automatic test_close_order();
    int flush_tag;
    open_and_send(0, 40, 50, 2, 0);
    open_and_send(1, 1, 40, 3, 0);
    wait_streams();
    flush_tag = tag();
    send_flush(0, 40, flush_tag);
    wait_streams();
    stall_first_bank();

    // handle 1's fragment sent waits at the pins behind events for the stalled bank
    for (int f = 0; f < 40; f++) begin /* verilator unroll_disable */
      send_tx(ev_sent(0, op_cookie[0]));
    end
    send_tx(ev_sent(1, op_cookie[1]));
    cycles(60);
    if (tx_items.size() == 0) begin
      fail("bench: transmit stream not held by the stalled bank");
    end

    // its ack comes first, and neither the completion nor the flush answer may follow it
    send_acks(1, 0, 0);
    wait_accepted("rx", "ack of handle 1 beside the held transmit stream", 100);
    expect_flush_waits(flush_tag, 60);
    if (tx_items.size() == 0) begin
      fail("bench: fragment sent of handle 1 taken before the transmit stream was released");
    end
    @(negedge clk);
    cpl_hold = 1'b0;
    drain("close order");
    if (flush_pending(flush_tag) || expected_cpl[1].size() != 0 || model_open[1]) begin
      fail("handle 1 not completed, or its flush not answered, once its fragment sent was taken");
    end
    send_acks(0, 0, 39);
    drain("close order");
    check_counters("close order");
  endtask

  // a flush accepted at the edge of an open that then waits in the ingress, one edge after
  // and 20 edges after, each of which must wait for the open
  task automatic test_flush_overtake();
    int flush_tag;
    int delays [3];
    longint opened;
    longint held_from;
    delays = '{0, 1, 20};
    foreach (delays[d]) begin
      stall_first_bank();

      // stale resends for the stalled bank use its last credits and hold the retransmit stream
      for (int k = 0; k < 30; k++) begin /* verilator unroll_disable */
        send_rt(ev_remote(8 * (90 + k), 0, 0));
      end
      cycles(60);
      if (rt_items.size() == 0) begin
        fail("bench: retransmit stream not held by the stalled bank");
      end
      held_from = rt_last_cycle;

      op_cookie[0] = cookie();
      flush_tag = tag();
      @(negedge clk);
      send_tx(ev_open(0, 2, 7, 4, op_cookie[0]), cycle + 2);
      send_flush(0, 7, flush_tag, cycle + 2 + longint'(delays[d]));
      wait_accepted("tx", "open of handle 0", 20);
      opened = tx_last_cycle;
      wait_accepted("fl", "flush of target 7", 40);
      if (fl_last_cycle != opened + longint'(delays[d])) begin
        fail($sformatf("bench: flush taken %0d cycles after the open, meant %0d", fl_last_cycle - opened, delays[d]));
      end
      if (rt_last_cycle != held_from || rt_items.size() == 0) begin
        fail("bench: retransmit stream moved before the flush was taken, so the open may not have waited");
      end
      expect_flush_waits(flush_tag, 60);
      @(negedge clk);
      cpl_hold = 1'b0;
      wait_events();
      expect_flush_waits(flush_tag, 60);
      send_tx(ev_sent(0, op_cookie[0]));
      send_tx(ev_sent(0, op_cookie[0]));
      expect_flush_answered(flush_tag, 80);
      send_acks(0, 0, 1);
      drain("flush overtake");
    end
    check_counters("flush overtake");
  endtask

  task automatic test_stale_sent();
    int h;
    int old_cookie;
    int flush_tag;
    int target_tag;
    int window_tag;
    h = 5;
    open_and_send(h, 64, 60, 6, 3);
    wait_streams();
    cycles(12);
    old_cookie = op_cookie[h];
    corrupt(h, double_mask(h));
    send_tx(ev_sent(h, old_cookie));
    drain("stale sent");
    if (model_open[h]) begin
      fail("bench: handle 5 not closed by its double-bit error");
    end

    // the new operation is counted by its own fragments only
    open_and_send(h, 4, 61, 7, 0);
    wait_streams();
    flush_tag = tag();
    send_flush(0, 61, flush_tag);
    wait_streams();
    for (int f = 0; f < 6; f++) begin /* verilator unroll_disable */
      send_tx(ev_sent(h, old_cookie));
    end
    wait_streams();
    expect_flush_waits(flush_tag, 40);
    check_counters("stale sent, old cookie");
    send_tx(ev_sent(h, op_cookie[h]));
    send_tx(ev_sent(h, op_cookie[h]));
    for (int f = 0; f < 3; f++) begin /* verilator unroll_disable */
      send_tx(ev_sent(h, old_cookie));
    end
    wait_streams();
    expect_flush_waits(flush_tag, 40);
    send_tx(ev_sent(h, op_cookie[h]));
    send_tx(ev_sent(h, op_cookie[h]));
    expect_flush_answered(flush_tag, 80);
    send_tx(ev_sent(h, old_cookie));
    send_acks(h, 0, 3);
    drain("stale sent");
    send_tx(ev_sent(h, old_cookie));
    drain("stale sent");
    check_counters("stale sent");

    // the lost operation still holds its target and window
    target_tag = tag();
    send_flush(0, 60, target_tag);
    window_tag = tag();
    send_flush(1, 6, window_tag);
    expect_flush_waits(target_tag, 60);
    expect_flush_waits(window_tag, 1);
    release_flush(0, 60);
    release_flush(1, 6);
    expect_flush_answered(target_tag, 60);
    expect_flush_answered(window_tag, 60);
  endtask

  task automatic test_release();
    int tags [8];
    int buffered [4];

    // A and B in one epoch of target 7, A lost with target and window held; released early
    open_and_send(20, 3, 7, 8, 1);
    open_and_send(21, 2, 7, 9, 0);
    wait_streams();
    cycles(12);
    lose(20);
    tags[0] = tag();
    send_flush(0, 7, tags[0]);
    expect_flush_waits(tags[0], 40);
    release_flush(0, 7);
    expect_flush_waits(tags[0], 60);
    send_tx(ev_sent(21, op_cookie[21]));
    send_tx(ev_sent(21, op_cookie[21]));
    expect_flush_answered(tags[0], 80);
    send_acks(21, 0, 1);
    tags[1] = tag();
    send_flush(1, 8, tags[1]);
    expect_flush_waits(tags[1], 40);
    release_flush(1, 8);
    expect_flush_answered(tags[1], 60);
    drain("release before completion");

    // a release with no flush outstanding does nothing, and one after the rest has completed
    // answers at once
    open_and_send(22, 2, 7, 10, 1);
    open_and_send(23, 1, 7, 11, 0);
    wait_streams();
    cycles(12);
    lose(22);
    release_flush(0, 7);
    tags[2] = tag();
    send_flush(0, 7, tags[2]);
    wait_streams();
    send_tx(ev_sent(23, op_cookie[23]));
    expect_flush_waits(tags[2], 60);
    release_flush(0, 7);
    expect_flush_answered(tags[2], 60);
    send_acks(23, 0, 0);
    drain("release after completion");

    // a release while the flush waits in the request buffer behind a second flush of target 8
    open_and_send(24, 1, 7, 10, 0);
    open_and_send(25, 1, 8, 12, 0);
    wait_streams();
    cycles(12);
    lose(24);
    tags[3] = tag();
    send_flush(0, 8, tags[3]);
    tags[4] = tag();
    send_flush(0, 8, tags[4]);
    tags[5] = tag();
    send_flush(0, 7, tags[5]);
    wait_accepted("fl", "three flushes", 40);
    release_flush(0, 7);
    expect_flush_waits(tags[5], 60);
    send_tx(ev_sent(25, op_cookie[25]));
    expect_flush_answered(tags[3], 80);
    expect_flush_answered(tags[4], 80);
    expect_flush_answered(tags[5], 80);
    if (response_cycle[tags[5]] < response_cycle[tags[3]]) begin
      fail("flush of target 7 answered before the flush of target 8 ahead of it in the request buffer");
    end
    send_acks(25, 0, 0);
    drain("release in the request buffer");

    // the same with a window flush in the request buffer
    open_and_send(27, 1, 9, 14, 0);
    open_and_send(28, 1, 8, 15, 0);
    wait_streams();
    cycles(12);
    lose(27);
    buffered[0] = tag();
    send_flush(0, 8, buffered[0]);
    buffered[1] = tag();
    send_flush(0, 8, buffered[1]);
    buffered[2] = tag();
    send_flush(1, 14, buffered[2]);
    wait_accepted("fl", "three flushes", 40);
    release_flush(1, 14);
    expect_flush_waits(buffered[2], 60);
    send_tx(ev_sent(28, op_cookie[28]));
    expect_flush_answered(buffered[0], 80);
    expect_flush_answered(buffered[1], 80);
    expect_flush_answered(buffered[2], 80);
    send_acks(28, 0, 0);
    buffered[3] = tag();
    send_flush(0, 9, buffered[3]);
    expect_flush_waits(buffered[3], 40);
    release_flush(0, 9);
    expect_flush_answered(buffered[3], 60);
    drain("window release in the request buffer");

    // two lost operations of window 10, one flush and two releases
    tags[6] = tag();
    send_flush(1, 10, tags[6]);
    expect_flush_waits(tags[6], 40);
    release_flush(1, 10);
    expect_flush_waits(tags[6], 40);
    release_flush(1, 10);
    expect_flush_answered(tags[6], 60);

    // every ack before the last fragments: only the target is held
    open_and_send(26, 3, 7, 13, 1);
    wait_streams();
    send_acks(26, 0, 2);
    wait_streams();
    cycles(12);
    corrupt(26, double_mask(26));
    send_tx(ev_sent(26, op_cookie[26]));
    drain("target held alone");
    tags[7] = tag();
    send_flush(1, 13, tags[7]);
    expect_flush_answered(tags[7], 60);
    tags[7] = tag();
    send_flush(0, 7, tags[7]);
    expect_flush_waits(tags[7], 40);
    release_flush(0, 7);
    expect_flush_answered(tags[7], 60);
    check_counters("release");
  endtask

  // 2,048 counts of window 0 in one epoch: 1,023 open operations and 1,025 lost ones
  task automatic test_count_wrap();
    int lost;
    lost = HANDLES + 1;

    // handles 1 to 1023 sent and not acknowledged
    for (int h = 1; h < HANDLES; h++) begin /* verilator unroll_disable */
      send_tx(ev_open(h, 1, 6, 0, h));
      send_tx(ev_sent(h, h));
    end
    wait_streams(8 * HANDLES);

    // handle 0 lost again and again, its open taking the injection and its resend finding it
    for (int k = 0; k < lost; k++) begin /* verilator unroll_disable */
      inject(0, 7'h03);
      send_tx(ev_open(0, 1, 5, 0, k));
      wait_streams();
      send_rt(ev_remote(0, 0, k));
      wait_streams();
      cycles(12);
    end
    drain("lost operations");
    if (uncorr_count != lost || lost_ops.size() != lost) begin
      fail($sformatf("bench: %0d double-bit errors and %0d lost operations, meant %0d", uncorr_count, lost_ops.size(), lost));
    end
    expect_reg(REG_ECC_UNCORR_COUNT, 32'(lost), "ECC_UNCORR_COUNT after the losses");

    // the flush waits for the acks and for every release
    send_flush(1, 0, 1);
    wait_accepted("fl", "flush of window 0", 40);
    expect_flush_waits(1, 400);
    for (int h = 1; h < HANDLES; h++) begin /* verilator unroll_disable */
      send_rx(ev_remote(h, 0, h));
    end
    wait_events(8 * HANDLES);
    expect_flush_waits(1, 100);
    for (int k = 0; k < lost; k++) begin /* verilator unroll_disable */
      write_reg(REG_FLUSH_RELEASE, {1'b1, 21'b0, 1'b1, 9'd0});
      if (k == lost - 2) begin
        expect_flush_waits(1, 40);
      end
    end
    expect_flush_answered(1, 60);
  endtask

  // a stale resend (index 5 of a two-fragment operation) writes the word back and takes the
  // injection. The model leaves open whether an unchanged word is written back, so the test
  // applies the injection itself once the resend is taken.
  task automatic lose_by_stale_resend(input int handle, input logic [6:0] mask);
    logic [6:0] armed;
    inject(handle, mask);
    armed = model_inject[handle];
    model_inject[handle] = '0;
    send_rt(ev_remote(handle, 5, op_cookie[handle]));
    wait_streams();
    model_inject[handle] = armed;
    write_back(handle);
    cycles(12);
    send_rt(ev_remote(handle, 5, op_cookie[handle]));
    drain("lost by a stale resend");
    if (model_open[handle] || lost_ops.size() == 0 || !lost_ops[$].target_held || !lost_ops[$].window_held) begin
      fail($sformatf("bench: handle %0d not lost with its target and window held", handle));
    end
  endtask

  // four releases of target 220, then of window 11, written while the flush waits in the
  // request buffer behind a full pending table
  task automatic test_release_depth();
    int lost [4];
    int object;
    lost = '{100, 108, 116, 124};
    for (int kind = 0; kind < 2; kind++) begin /* verilator unroll_disable */
      if (kind == 1) begin
        restart();
      end
      object = kind == 1 ? 11 : 220;

      foreach (lost[i]) begin
        open_and_send(lost[i], 2, 220, 11, 0);
      end
      drain("release depth");
      foreach (lost[i]) begin
        lose_by_stale_resend(lost[i], 7'h0C);
      end

      // eight flush-locals fill the pending table
      for (int k = 0; k < 8; k++) begin /* verilator unroll_disable */
        open_and_send(300 + k, 1, 400 + k, 0, 0);
      end
      wait_streams();
      for (int k = 0; k < 8; k++) begin /* verilator unroll_disable */
        send_flush(0, 400 + k, 40 + k);
      end
      send_flush(kind, object, 1);
      wait_accepted("fl", "flush of the lost object", 100);
      for (int k = 0; k < 8; k++) begin /* verilator unroll_disable */
        expect_flush_waits(40 + k, k == 0 ? 40 : 0);
      end

      // four releases while the flush waits, each after the response of the one before
      for (int r = 0; r < 4; r++) begin /* verilator unroll_disable */
        release_flush(kind, object);
      end
      expect_flush_waits(1, 40);

      for (int k = 0; k < 8; k++) begin /* verilator unroll_disable */
        send_tx(ev_sent(300 + k, op_cookie[300 + k]));
        send_acks(300 + k, 0, 0);
      end
      for (int k = 0; k < 8; k++) begin /* verilator unroll_disable */
        expect_flush_answered(40 + k, 200);
      end
      expect_flush_answered(1, 200);
      drain("release depth");
    end
  endtask

  // lost operations of one kind left unreleased, at which steering takes no open
  localparam int HELD_LIMIT = 2048;

  // the fragment sent takes the injection and the ack finds the error, so the loss holds its
  // window alone
  task automatic lose_holding_window(input int handle);
    longint start;
    arm_injection(handle, double_mask(handle));
    send_tx(ev_sent(handle, op_cookie[handle]));
    send_rx(ev_remote(handle, 0, op_cookie[handle]), 0, tx_accepted + 1);
    start = cycle;
    while (tx_items.size() != 0 && cycle - start < 100) begin
      @(negedge clk);
    end
    // the next command arms at least ten edges after the fragment sent is taken, three
    // after its write-back
    cycles(4);
  endtask

  // 2,048 lost operations that hold window counts, two of them on window 5 and the rest on
  // window 3, and one before them that holds target 7. The last error completion is held at
  // cpl_ready, because the figure rises only when it is accepted.
  task automatic test_lost_hold();
    int lost;
    int held;
    int last;
    longint start;
    longint phase_start;
    longint accepted;
    lost = 0;
    last = HANDLES - 1;
    phase_start = cycle;

    op_cookie[0] = cookie();
    send_tx(ev_open(0, 1, 7, 3, op_cookie[0]));
    wait_streams();
    lose_holding_target(0);

    while (lost < HELD_LIMIT - 1) begin
      for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
        op_cookie[h] = cookie();
        send_tx(ev_open(h, 1, h % TARGETS, lost + h < 2 ? 5 : 3, op_cookie[h]));
      end
      wait_streams(8 * HANDLES);
      for (int h = 0; h < HANDLES && lost < HELD_LIMIT - 1; h++) begin /* verilator unroll_disable */
        lose_holding_window(h);
        lost++;
      end
      drain("lost operations");
    end

    // the last loss, with its error completion waiting at the port
    if (!model_open[last] || expected_cpl[last].size() != 0) begin
      fail($sformatf("bench: handle %0d not open for the last loss", last));
    end
    @(negedge clk);
    cpl_hold = 1'b1;
    lose_holding_window(last);
    lost++;
    start = cycle;
    while (!cpl_valid && cycle - start < 100) begin
      @(negedge clk);
    end
    if (!cpl_valid || cpl_data[9:0] != last[9:0] || cpl_data[47:45] != 3'b011) begin
      fail($sformatf("bench: error completion of handle %0d with window held alone not waiting at cpl_ready (%b %h)",
                     last, cpl_valid, cpl_data));
    end
    $display("lost_hold: %0d losses in %0d cycles", lost, cycle - phase_start);
    held = 0;
    foreach (lost_ops[i]) begin
      if (lost_ops[i].window_held && !lost_ops[i].target_held) begin
        held++;
      end
    end
    if (held != HELD_LIMIT || lost_ops.size() != HELD_LIMIT + 1 || !lost_ops[0].target_held || lost_ops[0].window_held) begin
      fail($sformatf("bench: %0d of %0d lost operations hold their window alone, meant %0d and one that holds its target",
                     held, lost_ops.size(), HELD_LIMIT));
    end

    // 2,047 are counted while it waits, so an open with more fragments behind it than the
    // input register holds is still steered
    cycles(20);
    op_cookie[2] = cookie();
    send_tx(ev_open(2, 3, 20, 7, op_cookie[2]));
    for (int f = 0; f < 3; f++) begin /* verilator unroll_disable */
      send_tx(ev_sent(2, op_cookie[2]));
    end
    start = cycle;
    while (tx_items.size() != 0 && cycle - start < 60) begin
      @(negedge clk);
    end
    if (tx_items.size() != 0 || !cpl_valid || expected_cpl[last].size() == 0) begin
      fail($sformatf("open held while the error completion of the %0dth window loss waited at cpl_ready: %0d transmit events left, cpl_valid %b",
                     HELD_LIMIT, tx_items.size(), cpl_valid));
    end

    // the next open waits with its fragment sent in the input register, and the stream stalls
    @(negedge clk);
    cpl_hold = 1'b0;
    start = cycle;
    while (expected_cpl[last].size() != 0 && cycle - start < 40) begin
      @(negedge clk);
    end
    accepted = cycle;
    op_cookie[0] = cookie();
    op_cookie[1] = cookie();
    send_tx(ev_open(0, 1, 40, 5, op_cookie[0]));
    send_tx(ev_sent(0, op_cookie[0]));
    send_tx(ev_open(1, 1, 41, 6, op_cookie[1]));
    send_rx(ev_remote(0, 0, op_cookie[0]), 0, tx_accepted + 2);
    cycles(300);
    if (rx_items.size() != 0) begin
      fail("bench: ack of handle 0 not taken beside the held open");
    end
    if (tx_items.size() != 1 || tx_ready || expected_cpl[0].size() == 0) begin
      fail($sformatf("open not held at %0d lost operations (completion accepted at cycle %0d): %0d transmit events left, tx_ready %b, completion %0s",
                     HELD_LIMIT, accepted, tx_items.size(), tx_ready, expected_cpl[0].size() == 0 ? "seen" : "not seen"));
    end

    // a target release lowers the target figure alone, and its flush-local waits behind the open
    send_flush(0, 7, 2);
    wait_accepted("fl", "flush-local of target 7 while opens are held", 40);
    release_flush(0, 7);
    cycles(100);
    if (tx_items.size() != 1 || tx_ready || expected_cpl[0].size() == 0) begin
      fail("open not held after a target release to a waiting flush-local");
    end
    expect_flush_waits(2, 0);

    // a flush of window 5 is still accepted, and one release lets the open go on
    send_flush(1, 5, 1);
    wait_accepted("fl", "flush of window 5 while opens are held", 40);
    cycles(100);
    if (tx_items.size() != 1 || tx_ready || expected_cpl[0].size() == 0) begin
      fail("open not held after the flush was accepted");
    end
    expect_flush_waits(2, 0);
    release_flush(1, 5);
    start = cycle;
    while ((tx_items.size() != 0 || expected_cpl[0].size() != 0) && cycle - start < 200) begin
      @(negedge clk);
    end
    if (tx_items.size() != 0 || expected_cpl[0].size() != 0) begin
      fail("held open did not go on after a release to the waiting flush");
    end
    expect_flush_answered(2, 60);
    expect_flush_waits(1, 60);
    release_flush(1, 5);
    expect_flush_answered(1, 100);
    send_tx(ev_sent(1, op_cookie[1]));
    send_acks(1, 0, 0);
    send_acks(2, 0, 2);
    drain("lost hold");

    restart();
    lose_targets();
  endtask

  // the ack takes the injection and leaves the fragment unsent, and a second ack of the same
  // index finds the error, so the loss holds its target alone
  task automatic lose_holding_target(input int handle);
    longint start;
    arm_injection(handle, double_mask(handle));
    send_rx(ev_remote(handle, 0, op_cookie[handle]));
    send_rx(ev_remote(handle, 0, op_cookie[handle]));
    start = cycle;
    while (rx_items.size() != 0 && cycle - start < 100) begin
      @(negedge clk);
    end
    cycles(4);
  endtask

  // 2,048 lost operations that hold target counts, two of them on target 40 and the rest on
  // targets 64 to 319, and one before them that holds window 9. The last error completion is
  // held at cpl_ready, because the figure rises only when it is accepted.
  task automatic lose_targets();
    int lost;
    int held;
    int last;
    longint start;
    longint phase_start;
    longint accepted;
    longint taken_before;
    lost = 0;
    last = HANDLES - 1;
    phase_start = cycle;

    op_cookie[0] = cookie();
    send_tx(ev_open(0, 1, 30, 9, op_cookie[0]));
    wait_streams();
    lose_holding_window(0);

    while (lost < HELD_LIMIT - 1) begin
      for (int h = 0; h < HANDLES; h++) begin /* verilator unroll_disable */
        op_cookie[h] = cookie();
        send_tx(ev_open(h, 1, lost + h < 2 ? 40 : 64 + h % 256, h % WINDOWS, op_cookie[h]));
      end
      wait_streams(8 * HANDLES);
      for (int h = 0; h < HANDLES && lost < HELD_LIMIT - 1; h++) begin /* verilator unroll_disable */
        lose_holding_target(h);
        lost++;
      end
      drain("lost target operations");
    end

    // the last loss, with its error completion waiting at the port
    if (!model_open[last] || expected_cpl[last].size() != 0) begin
      fail($sformatf("bench: handle %0d not open for the last loss", last));
    end
    @(negedge clk);
    cpl_hold = 1'b1;
    lose_holding_target(last);
    lost++;
    start = cycle;
    while (!cpl_valid && cycle - start < 100) begin
      @(negedge clk);
    end
    if (!cpl_valid || cpl_data[9:0] != last[9:0] || cpl_data[47:45] != 3'b101) begin
      fail($sformatf("bench: error completion of handle %0d with target held alone not waiting at cpl_ready (%b %h)",
                     last, cpl_valid, cpl_data));
    end
    $display("lost_hold: %0d target losses in %0d cycles", lost, cycle - phase_start);
    held = 0;
    foreach (lost_ops[i]) begin
      if (lost_ops[i].target_held && !lost_ops[i].window_held) begin
        held++;
      end
    end
    if (held != HELD_LIMIT || lost_ops.size() != HELD_LIMIT + 1 || lost_ops[0].target_held || !lost_ops[0].window_held) begin
      fail($sformatf("bench: %0d of %0d lost operations hold their target alone, meant %0d and one that holds its window",
                     held, lost_ops.size(), HELD_LIMIT));
    end

    // 2,047 are counted while it waits, so opens are still steered. The open is offered well
    // after the completion is first valid, and the three fragments behind it are more than
    // the input register holds behind a waiting open.
    cycles(20);
    op_cookie[2] = cookie();
    send_tx(ev_open(2, 3, 20, 7, op_cookie[2]));
    for (int f = 0; f < 3; f++) begin /* verilator unroll_disable */
      send_tx(ev_sent(2, op_cookie[2]));
    end
    start = cycle;
    while (tx_items.size() != 0 && cycle - start < 60) begin
      @(negedge clk);
    end
    if (tx_items.size() != 0 || !cpl_valid || expected_cpl[last].size() == 0) begin
      fail($sformatf("open held while the error completion of the %0dth loss waited at cpl_ready: %0d transmit events left, cpl_valid %b",
                     HELD_LIMIT, tx_items.size(), cpl_valid));
    end

    // the open offered at the first edge after the completion is accepted waits
    @(negedge clk);
    cpl_hold = 1'b0;
    start = cycle;
    while (expected_cpl[last].size() != 0 && cycle - start < 40) begin
      @(negedge clk);
    end
    accepted = cycle;
    taken_before = tx_accepted;
    op_cookie[0] = cookie();
    op_cookie[1] = cookie();
    send_tx(ev_open(0, 1, 40, 5, op_cookie[0]));
    send_tx(ev_sent(0, op_cookie[0]));
    send_tx(ev_open(1, 1, 41, 6, op_cookie[1]));
    send_rx(ev_remote(0, 0, op_cookie[0]), 0, tx_accepted + 2);
    @(negedge clk);
    if (tx_accepted == taken_before) begin
      $display("lost_hold: the open after the error completion was not taken at the first edge after it");
    end
    cycles(300);
    if (rx_items.size() != 0) begin
      fail("bench: ack of handle 0 not taken beside the held open");
    end
    if (tx_items.size() != 1 || tx_ready || expected_cpl[0].size() == 0) begin
      fail($sformatf("open not held at %0d lost target operations (completion accepted at cycle %0d): %0d transmit events left, tx_ready %b, completion %0s",
                     HELD_LIMIT, accepted, tx_items.size(), tx_ready, expected_cpl[0].size() == 0 ? "seen" : "not seen"));
    end

    // a window release lowers the window figure alone, and its flush waits behind the open
    send_flush(1, 9, 2);
    wait_accepted("fl", "flush of window 9 while opens are held", 40);
    release_flush(1, 9);
    cycles(100);
    if (tx_items.size() != 1 || tx_ready || expected_cpl[0].size() == 0) begin
      fail("open not held after a window release to a waiting flush");
    end
    expect_flush_waits(2, 0);

    // a flush-local of target 40 is still accepted, and one release lets the open go on
    send_flush(0, 40, 1);
    wait_accepted("fl", "flush-local of target 40 while opens are held", 40);
    cycles(100);
    if (tx_items.size() != 1 || tx_ready || expected_cpl[0].size() == 0) begin
      fail("open not held after the flush-local was accepted");
    end
    expect_flush_waits(2, 0);
    release_flush(0, 40);
    start = cycle;
    while ((tx_items.size() != 0 || expected_cpl[0].size() != 0) && cycle - start < 200) begin
      @(negedge clk);
    end
    if (tx_items.size() != 0 || expected_cpl[0].size() != 0) begin
      fail("held open did not go on after a target release to the waiting flush");
    end
    expect_flush_answered(2, 60);
    expect_flush_waits(1, 60);
    release_flush(0, 40);
    expect_flush_answered(1, 100);
    send_tx(ev_sent(1, op_cookie[1]));
    send_acks(1, 0, 0);
    send_acks(2, 0, 2);
    drain("lost target hold");
  endtask

  // memory bist over all 18 macros

  function automatic int bist_index(input string path);
    string partitions [4];
    string macros [4];
    partitions = '{"u_tracker_se", "u_tracker_ne", "u_tracker_sw", "u_tracker_nw"};
    macros = '{"u_bank0_state", "u_bank0_acks", "u_bank1_state", "u_bank1_acks"};
    if (path == "u_target_lo") begin
      return 16;
    end
    if (path == "u_target_hi") begin
      return 17;
    end
    for (int p = 0; p < 4; p++) begin
      for (int m = 0; m < 4; m++) begin
        if (path == {partitions[p], ".", macros[m]}) begin
          return 4 * p + m;
        end
      end
    end
    return -1;
  endfunction

  function automatic void parse_bist_faults(input string list);
    string fields [$];
    int first;
    bist_fault_t fault;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin /* verilator unroll_disable */
      if (i == list.len() || list[i] == "," || list[i] == ":") begin
        fields.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
      if (fields.size() == 5) begin
        fault.path = fields[0];
        fault.index = bist_index(fields[0]);
        fault.start_cycle = longint'(fields[3].atoi());
        fault.end_cycle = longint'(fields[4].atoi());
        if (fault.index < 0) begin
          fail($sformatf("bench: bist fault in %s names no macro with a BIST index", fault.path));
        end
        if (bist_faults.size() != 0 && fault.start_cycle < bist_faults[$].end_cycle) begin
          fail($sformatf("bench: bist fault in %s overlaps the one before it", fault.path));
        end
        bist_faults.push_back(fault);
        fields.delete();
      end
    end
    if (fields.size() != 0) begin
      fail($sformatf("bench: +bist_fault entry without five fields in %s", list));
    end
  endfunction

  // a pass with one stuck bit fails that macro alone, on the pin and in BIST_FAIL, and takes
  // as long as a clean pass
  task automatic fault_pass(input bist_fault_t fault, input longint clean_cycles);
    longint start;
    while (cycle < fault.start_cycle + 2) begin
      @(negedge clk);
    end
    bist_fault_armed = 1'b1;
    bist_start = 1'b1;
    start = cycle;
    cycles(2);
    bist_start = 1'b0;
    while (bist_rise_cycle <= start && cycle - start < 60000) begin
      @(negedge clk);
    end
    if (bist_rise_cycle <= start) begin
      fail($sformatf("bist_done not seen within 60000 cycles with a fault in %s", fault.path));
      return;
    end
    if (bist_fall_cycle <= start) begin
      fail($sformatf("bist_done did not fall when the pass with a fault in %s started", fault.path));
    end
    if (bist_rise_cycle - start != clean_cycles) begin
      fail($sformatf("pass with a fault in %s took %0d cycles, the clean pass %0d", fault.path,
                     bist_rise_cycle - start, clean_cycles));
    end
    if (!bist_fail) begin
      fail($sformatf("bist_fail low at bist_done with a fault in %s", fault.path));
    end else if (bist_fail_rise_cycle <= start) begin
      fail($sformatf("bist_fail did not rise during the pass with a fault in %s", fault.path));
    end
    $display("bist pass with a fault in %s: bist_fail rose %0d cycles and bist_done %0d cycles after the start",
             fault.path, bist_fail_rise_cycle - start, bist_rise_cycle - start);
    cycles(8);
    expect_reg(REG_BIST_DONE, 32'h1F, $sformatf("BIST_DONE with a fault in %s", fault.path));
    expect_reg(REG_BIST_FAIL, 32'h1 << fault.index, $sformatf("BIST_FAIL with a fault in %s", fault.path));
    expect_reg(REG_STATUS, 32'h7, $sformatf("STATUS with a fault in %s", fault.path));
    if (cycle >= fault.end_cycle) begin
      fail($sformatf("bench: the fault in %s was lifted at cycle %0d, before its pass was read", fault.path, fault.end_cycle));
    end
  endtask

  task automatic test_mbist();
    longint start;
    longint bist_cycles;
    longint all_done_cycle;
    logic [31:0] seen;
    logic [31:0] data;
    logic [1:0] resp;
    expect_reg(REG_BIST_DONE, 32'h0, "BIST_DONE before the run");

    // a pass abandoned by lowering bist_mode, which the next start must not see
    @(negedge clk);
    bist_mode = 1'b1;
    cycles(4);
    bist_started = 1'b1;
    bist_start = 1'b1;
    cycles(2);
    bist_start = 1'b0;
    cycles(1500);
    bist_mode = 1'b0;
    cycles(8);
    expect_reg(REG_BIST_DONE, 32'h0, "BIST_DONE after an abandoned pass");
    if (bist_done_cycle != 0) begin
      fail("bist_done rose in an abandoned pass");
    end

    @(negedge clk);
    bist_mode = 1'b1;
    cycles(4);
    send_tx(ev_open(9, 1, 1, 1, 1));
    send_rx(ev_remote(9, 0, 1));
    send_flush(1, 1, tag());
    cycles(4);
    bist_started = 1'b1;
    bist_start = 1'b1;
    start = cycle;
    cycles(2);
    bist_start = 1'b0;

    // the top controller has two macros and each partition four, tested one after another
    seen = '0;
    all_done_cycle = 0;
    while (bist_done_cycle == 0 && cycle - start < 60000) begin
      axi_read(REG_BIST_DONE, data, resp);
      if ((data & seen) != seen || data[31:5] != '0) begin
        fail($sformatf("BIST_DONE went from %h to %h", seen, data));
      end
      if (data[3:0] != '0 && data[3:0] != 4'hF && seen[3:0] == '0) begin
        fail($sformatf("partition controllers finished apart: BIST_DONE %h", data));
      end
      if (data[3:0] != '0 && !seen[4] && !data[4]) begin
        fail("a partition controller finished before the top controller");
      end
      if (data == 32'h1F && seen != 32'h1F) begin
        all_done_cycle = cycle;
      end
      seen = data;
      expect_reg(REG_BIST_FAIL, 32'h0, "BIST_FAIL during the run");
    end
    if (bist_done_cycle == 0) begin
      fail("bist_done not seen within 60000 cycles");
    end
    bist_cycles = bist_done_cycle - start;
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles < 3 * 1024) begin
      fail($sformatf("bist_done after %0d cycles, too few for March C- over four macros of 128 rows", bist_cycles));
    end
    if (bist_cycles > 50000) begin
      fail($sformatf("bist took %0d cycles", bist_cycles));
    end
    if (all_done_cycle != 0 && all_done_cycle + 12 < bist_done_cycle) begin
      fail($sformatf("BIST_DONE read 1F at cycle %0d, bist_done rose at %0d", all_done_cycle, bist_done_cycle));
    end
    cycles(8);
    expect_reg(REG_BIST_DONE, 32'h1F, "BIST_DONE");
    expect_reg(REG_BIST_FAIL, 32'h0, "BIST_FAIL");
    expect_reg(REG_STATUS, 32'h3, "STATUS after bist");

    // passes with a stuck bit, each in its own window of the model
    if (bist_faults.size() != 0 && cycle >= bist_faults[0].start_cycle) begin
      fail($sformatf("bench: clean pass read at cycle %0d, inside the first fault window", cycle));
    end
    foreach (bist_faults[i]) begin
      if (bist_faults[i].index >= 0) begin
        fault_pass(bist_faults[i], bist_cycles);
      end
    end
    if (bist_faults.size() != 0) begin
      while (cycle < bist_faults[$].end_cycle) begin
        @(negedge clk);
      end
    end
    if (tx_items.size() != 1 || rx_items.size() != 1 || fl_items.size() != 1) begin
      fail("event or flush taken in bist mode");
    end

    assert_core_reset();
    @(negedge clk);
    bist_mode = 1'b0;
    cycles(6);
    bist_fault_armed = 1'b0;
    release_core_reset();
    wait_ready();
    expect_reg(REG_BIST_DONE, 32'h0, "BIST_DONE after core reset");
    expect_reg(REG_BIST_FAIL, 32'h0, "BIST_FAIL after core reset");
    for (int b = 0; b < 8; b++) begin /* verilator unroll_disable */
      full_operation(b * 129 % HANDLES, 2, b, b);
    end
    full_operation(16, 1, 300, 2);
    send_flush(0, 300, tag());
    drain("after bist");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "ordering": test_ordering();
      "mbist": test_mbist();
      "stale": test_stale();
      "ecc": test_ecc();
      "flush": test_flush();
      "fold": test_fold();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "vectors": test_vectors();
      "random": test_random();
      "close_order": test_close_order();
      "flush_overtake": test_flush_overtake();
      "stale_sent": test_stale_sent();
      "release": test_release();
      "count_wrap": test_count_wrap();
      "release_depth": test_release_depth();
      "lost_hold": test_lost_hold();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // a run may name several tests, separated by commas, each after a core reset of its own
  task automatic restart();
    assert_core_reset();
    cpl_hold = 1'b0;
    cpl_ready_percent = 100;
    flrsp_ready_percent = 100;
    cycles(6);
    release_core_reset();
    wait_ready();
    cycles(4);
  endtask

  initial begin
    int seed;
    int first;
    int errors_before;
    string names [$];
    string fault_list;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("bist_fault=%s", fault_list)) begin
      parse_bist_faults(fault_list);
    end
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    end
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin /* verilator unroll_disable */
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    model_reset();
    power_on();
    foreach (names[i]) begin
      if (i > 0) begin
        restart();
      end
      errors_before = errors;
      run_test(names[i]);
      finish_run();
      if (names.size() > 1) begin
        $display("test %s: %0d errors", names[i], errors - errors_before);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
