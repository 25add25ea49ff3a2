module act_bank
  import act_pkg::*;
#(
  parameter bit BANK = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 tx_valid,
  input  logic [TX_LANE_W-1:0] tx_data,
  input  logic                 rx_valid,
  input  logic [RX_LANE_W-1:0] rx_data,
  input  logic                 rt_valid,
  input  logic [RX_LANE_W-1:0] rt_data,
  output logic                 issue,
  output logic                 out_valid,
  output logic [RET_W-1:0]     out_data,
  input  logic                 out_ready,
  output logic                 proto_err,
  output logic                 stale,
  output logic                 ecc_corr,
  output logic                 ecc_uncorr,
  input  logic                 inject_armed,
  input  logic [9:0]           inject_handle,
  input  logic [6:0]           inject_mask,
  output logic                 inject_taken,
  output logic                 init_done,
  output logic                 mem_ren,
  output logic [6:0]           mem_raddr,
  output logic                 mem_wen,
  output logic [6:0]           mem_waddr,
  output logic [63:0]          state_wdata,
  output logic [63:0]          acks_wdata,
  input  logic [63:0]          state_rdata,
  input  logic [63:0]          acks_rdata,
  output logic [63:0]          state_read,
  output logic [63:0]          acks_read
);

  localparam int LANE_EPOCH_T = EV_COOKIE_LSB + COOKIE_W;
  localparam int LANE_EPOCH_W = LANE_EPOCH_T + 1;
  localparam int RX_COOKIE_LSB = RX_INDEX_LSB + 6;

  // info holds the fragment count of an open and the fragment index of an ack or resend, and
  // handle bit 2 is the bank itself
  typedef struct packed {
    logic                epoch_w;
    logic                epoch_t;
    logic [4:0]          window;
    logic [8:0]          target;
    logic [6:0]          info;
    logic [COOKIE_W-1:0] cookie;
    logic [6:0]          row;
    logic [1:0]          partition;
    logic [1:0]          kind;
  } event_t;

  // lanes to queue entries
  event_t tx_event;
  event_t rx_event;
  event_t rt_event;

  assign tx_event.kind = tx_data[TX_KIND_BIT] ? KIND_OPEN : KIND_SENT;
  assign tx_event.row = tx_data[9:3];
  assign tx_event.partition = tx_data[1:0];
  assign tx_event.cookie = tx_data[EV_COOKIE_LSB +: COOKIE_W];
  assign tx_event.info = tx_data[TX_COUNT_LSB +: 7];
  assign tx_event.target = tx_data[TX_TARGET_LSB +: 9];
  assign tx_event.window = tx_data[TX_WINDOW_LSB +: 5];
  assign tx_event.epoch_t = tx_data[LANE_EPOCH_T];
  assign tx_event.epoch_w = tx_data[LANE_EPOCH_W];

  assign rx_event.kind = KIND_ACK;
  assign rx_event.row = rx_data[9:3];
  assign rx_event.partition = rx_data[1:0];
  assign rx_event.cookie = rx_data[RX_COOKIE_LSB +: COOKIE_W];
  assign rx_event.info = {1'b0, rx_data[RX_INDEX_LSB +: 6]};
  assign rx_event.target = '0;
  assign rx_event.window = '0;
  assign rx_event.epoch_t = 1'b0;
  assign rx_event.epoch_w = 1'b0;

  assign rt_event.kind = KIND_RESEND;
  assign rt_event.row = rt_data[9:3];
  assign rt_event.partition = rt_data[1:0];
  assign rt_event.cookie = rt_data[RX_COOKIE_LSB +: COOKIE_W];
  assign rt_event.info = {1'b0, rt_data[RX_INDEX_LSB +: 6]};
  assign rt_event.target = '0;
  assign rt_event.window = '0;
  assign rt_event.epoch_t = 1'b0;
  assign rt_event.epoch_w = 1'b0;

  // event queue
  logic   head_valid;
  event_t head_event;

  act_event_queue #(
    .WIDTH($bits(event_t)),
    .DEPTH(EVENT_QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid({rt_valid, rx_valid, tx_valid}),
    .in_data({rt_event, rx_event, tx_event}),
    .pop(issue),
    .head_valid(head_valid),
    .head_data(head_event)
  );

  // issue only with output room for every event in flight
  logic       issued_valid;
  event_t     issued_event;
  logic       read_valid;
  event_t     read_event;
  logic       update_valid;
  logic       update_record_valid;
  logic [2:0] out_count;
  logic [3:0] committed;

  assign committed = 4'(out_count) + 4'(issued_valid) + 4'(read_valid) + 4'(update_record_valid);
  assign issue = head_valid && committed < 4'(OUT_QUEUE_DEPTH);

  assign mem_ren = issue;
  assign mem_raddr = head_event.row;

  // issued stage, macro read in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issued_event <= head_event;
  end

  // forwarding selects, resolved one stage ahead of the update
  logic [6:0] update_row;
  logic       writeback1_valid;
  logic [6:0] writeback1_row;
  logic       read_from_update;
  logic       read_from_writeback1;
  logic       read_from_writeback2;
  logic       read_from_macro;
  logic       hit_update;
  logic       hit_writeback1;
  logic       hit_writeback2;

  assign hit_update = read_valid && issued_event.row == read_event.row;
  assign hit_writeback1 = update_valid && issued_event.row == update_row;
  assign hit_writeback2 = writeback1_valid && issued_event.row == writeback1_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_event <= issued_event;
    read_from_update <= hit_update;
    read_from_writeback1 <= !hit_update && hit_writeback1;
    read_from_writeback2 <= !hit_update && !hit_writeback1 && hit_writeback2;
    read_from_macro <= !hit_update && !hit_writeback1 && !hit_writeback2;
  end

  // read data registers, nothing between the macro and them
  always_ff @(posedge clk) begin
    state_read <= state_rdata;
    acks_read <= acks_rdata;
  end

  // ecc decode ahead of the forwarding mux
  logic [ST_DATA_W-1:0] decoded_state;
  logic                 decoded_single;
  logic                 decoded_double;

  act_ecc_decode u_decode (
    .word(state_read),
    .data(decoded_state),
    .single_error(decoded_single),
    .double_error(decoded_double)
  );

  // forwarding mux
  logic [ST_DATA_W-1:0] update_state;
  logic [63:0]          update_acks;
  logic [6:0]           update_inject;
  logic                 update_single;
  logic                 update_double;
  logic [ST_DATA_W-1:0] writeback1_state;
  logic [63:0]          writeback1_acks;
  logic                 writeback1_single;
  logic                 writeback1_double;
  logic [ST_DATA_W-1:0] writeback2_state;
  logic [63:0]          writeback2_acks;
  logic                 writeback2_single;
  logic                 writeback2_double;
  logic [ST_DATA_W-1:0] base_state;
  logic [63:0]          base_acks;
  logic                 single_error;
  logic                 double_error;

  assign base_state = ({ST_DATA_W{read_from_update}} & update_state)
                    | ({ST_DATA_W{read_from_writeback1}} & writeback1_state)
                    | ({ST_DATA_W{read_from_writeback2}} & writeback2_state)
                    | ({ST_DATA_W{read_from_macro}} & decoded_state);
  assign base_acks = ({64{read_from_update}} & update_acks)
                   | ({64{read_from_writeback1}} & writeback1_acks)
                   | ({64{read_from_writeback2}} & writeback2_acks)
                   | ({64{read_from_macro}} & acks_read);

  // a forwarded word carries the outcome that a read of the injected word would have had
  assign update_single = ^update_inject;
  assign update_double = !(^update_inject) && update_inject[5:0] != '0;

  assign single_error = (read_from_update && update_single)
                     || (read_from_writeback1 && writeback1_single)
                     || (read_from_writeback2 && writeback2_single)
                     || (read_from_macro && decoded_single);
  assign double_error = (read_from_update && update_double)
                     || (read_from_writeback1 && writeback1_double)
                     || (read_from_writeback2 && writeback2_double)
                     || (read_from_macro && decoded_double);

  // handle flags beside the state macro, written with every update
  // A handle is open exactly while one of its counts is above zero, so the two count flags also
  // give the open state.
  logic [ROWS-1:0] flag_target;
  logic [ROWS-1:0] flag_window;
  logic            row_target;
  logic            row_window;
  logic            lost;

  assign row_target = flag_target[read_event.row];
  assign row_window = flag_window[read_event.row];
  assign lost = double_error && (row_target || row_window);

  // a word with a double-bit error is taken as a closed handle unless the flags say it was open
  logic [ST_DATA_W-1:0] state_used;
  logic [63:0]          acks_used;

  assign state_used = base_state & {ST_DATA_W{!double_error}};
  assign acks_used = base_acks & {64{!double_error}};

  // state fields
  logic                base_open;
  logic [6:0]          base_local;
  logic [6:0]          base_remote;

  assign base_open = state_used[ST_OPEN];
  assign base_local = state_used[ST_LOCAL_LSB +: 7];
  assign base_remote = state_used[ST_REMOTE_LSB +: 7];

  // event decode, outside the loop
  logic        is_open;
  logic        is_sent;
  logic        is_ack;
  logic        is_resend;
  logic        count_legal;
  logic [63:0] index_bit;
  logic [63:0] open_acks;

  assign is_open = read_event.kind == KIND_OPEN;
  assign is_sent = read_event.kind == KIND_SENT;
  assign is_ack = read_event.kind == KIND_ACK;
  assign is_resend = read_event.kind == KIND_RESEND;
  assign count_legal = read_event.info != '0 && read_event.info <= 7'(MAX_FRAGMENTS);
  assign index_bit = 64'd1 << read_event.info[5:0];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      open_acks[i] = 7'(i) >= read_event.info;
    end
  end

  // checks
  logic cookie_match;
  logic ack_seen;
  logic local_zero;
  logic local_last;
  logic remote_zero;
  logic remote_last;
  logic open_taken;
  logic open_rejected;
  logic sent_stale;
  logic sent_taken;
  logic fragment_taken;
  logic local_done;
  logic remote_done;
  logic closing;

  // compare the cookie of every source before the mux, to keep it out of the decode path
  assign cookie_match = (read_from_update && update_state[ST_COOKIE_LSB +: COOKIE_W] == read_event.cookie)
                     || (read_from_writeback1 && writeback1_state[ST_COOKIE_LSB +: COOKIE_W] == read_event.cookie)
                     || (read_from_writeback2 && writeback2_state[ST_COOKIE_LSB +: COOKIE_W] == read_event.cookie)
                     || (read_from_macro && decoded_state[ST_COOKIE_LSB +: COOKIE_W] == read_event.cookie);
  assign ack_seen = |(acks_used & index_bit);
  assign local_zero = base_local == '0;
  assign local_last = base_local == 7'd1;
  assign remote_zero = base_remote == '0;
  assign remote_last = base_remote == 7'd1;

  assign open_taken = is_open && !base_open && count_legal && !lost;
  assign open_rejected = is_open && !open_taken;
  assign sent_stale = is_sent && base_open && !cookie_match;
  assign sent_taken = is_sent && base_open && cookie_match && !local_zero;
  assign fragment_taken = (is_ack || is_resend) && base_open && cookie_match && !ack_seen;
  assign local_done = sent_taken && local_last;
  assign remote_done = is_ack && fragment_taken && remote_last;

  // the handle closes at whichever of its two completions comes last
  assign closing = (local_done && remote_zero) || (remote_done && local_zero);

  // merge
  logic [ST_DATA_W-1:0] next_state;
  logic [63:0]          next_acks;

  always_comb begin
    next_state = state_used;
    next_acks = acks_used;
    if (lost) begin
      next_state = '0;
      next_acks = '0;
    end else if (open_taken) begin
      next_state[ST_OPEN] = 1'b1;
      next_state[ST_LOCAL_LSB +: 7] = read_event.info;
      next_state[ST_REMOTE_LSB +: 7] = read_event.info;
      next_state[ST_TARGET_LSB +: 9] = read_event.target;
      next_state[ST_WINDOW_LSB +: 5] = read_event.window;
      next_state[ST_EPOCH_T] = read_event.epoch_t;
      next_state[ST_EPOCH_W] = read_event.epoch_w;
      next_state[ST_RETX] = 1'b0;
      next_state[ST_COOKIE_LSB +: COOKIE_W] = read_event.cookie;
      next_acks = open_acks;
    end else if (sent_taken) begin
      next_state[ST_OPEN] = !(local_last && remote_zero);
      next_state[ST_LOCAL_LSB +: 7] = base_local - 7'd1;
    end else if (fragment_taken && is_ack) begin
      next_state[ST_OPEN] = !(remote_last && local_zero);
      next_state[ST_REMOTE_LSB +: 7] = base_remote - 7'd1;
      next_acks = acks_used | index_bit;
    end else if (fragment_taken) begin
      next_state[ST_RETX] = 1'b1;
    end
  end

  // error injection on the next write-back of the armed handle
  assign inject_taken = inject_armed && read_valid
                     && inject_handle == {read_event.row, BANK, read_event.partition};

  // update register
  logic [1:0]  update_partition;
  logic        update_cpl;
  logic        update_error;
  logic        update_window_held;
  logic        update_target_held;
  logic        update_dec_target;
  logic        update_dec_window;
  logic        update_from_event;
  logic [15:0] update_object;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_record_valid <= 1'b0;
      proto_err <= 1'b0;
      stale <= 1'b0;
      ecc_corr <= 1'b0;
      ecc_uncorr <= 1'b0;
    end else begin
      update_valid <= read_valid;
      update_record_valid <= read_valid && (lost || open_rejected || local_done || remote_done);
      proto_err <= read_valid && (open_rejected || (!lost && is_sent && !sent_taken && !sent_stale));
      stale <= read_valid && !lost && (((is_ack || is_resend) && !fragment_taken) || sent_stale);
      ecc_corr <= read_valid && single_error;
      ecc_uncorr <= read_valid && double_error;
    end
  end

  always_ff @(posedge clk) begin
    update_row <= read_event.row;
    update_partition <= read_event.partition;
    update_state <= next_state;
    update_acks <= next_acks;
    update_inject <= inject_taken ? inject_mask : '0;
    update_cpl <= lost || closing;
    update_error <= lost;
    update_window_held <= lost && row_window;
    update_target_held <= lost && row_target;
    update_dec_target <= open_rejected || local_done;
    update_dec_window <= open_rejected || remote_done;
    update_from_event <= open_rejected;
    update_object <= {read_event.epoch_w, read_event.epoch_t, read_event.window, read_event.target};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_target <= '0;
      flag_window <= '0;
    end else if (read_valid) begin
      flag_target[read_event.row] <= next_state[ST_LOCAL_LSB +: 7] != '0;
      flag_window[read_event.row] <= next_state[ST_REMOTE_LSB +: 7] != '0;
    end
  end

  // write-back registers, forwarding only
  logic writeback2_valid;
  logic [6:0] writeback2_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback1_valid <= 1'b0;
      writeback2_valid <= 1'b0;
    end else begin
      writeback1_valid <= update_valid;
      writeback2_valid <= writeback1_valid;
    end
  end

  always_ff @(posedge clk) begin
    writeback1_row <= update_row;
    writeback1_state <= update_state;
    writeback1_acks <= update_acks;
    writeback1_single <= update_single;
    writeback1_double <= update_double;
    writeback2_row <= writeback1_row;
    writeback2_state <= writeback1_state;
    writeback2_acks <= writeback1_acks;
    writeback2_single <= writeback1_single;
    writeback2_double <= writeback1_double;
  end

  // row clear after reset
  logic [6:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_row <= clear_row + 7'd1;
      init_done <= clear_row == 7'(ROWS - 1);
    end
  end

  // ecc encode and write-back
  logic [63:0] encoded_state;

  act_ecc_encode u_encode (
    .data(update_state),
    .word(encoded_state)
  );

  assign mem_wen = !init_done || update_valid;
  assign mem_waddr = init_done ? update_row : clear_row;
  assign state_wdata = init_done ? encoded_state ^ {update_inject, {ST_DATA_W{1'b0}}} : '0;
  assign acks_wdata = init_done ? update_acks : '0;

  // retire record
  logic [RET_W-1:0] update_record;
  logic [15:0]      record_object;

  assign record_object = update_from_event
                       ? update_object
                       : {update_state[ST_EPOCH_W], update_state[ST_EPOCH_T],
                          update_state[ST_WINDOW_LSB +: 5], update_state[ST_TARGET_LSB +: 9]};
  assign update_record = {update_target_held,
                          update_window_held,
                          record_object,
                          update_dec_window,
                          update_dec_target,
                          update_error,
                          update_state[ST_RETX],
                          update_state[ST_COOKIE_LSB +: COOKIE_W],
                          update_row,
                          BANK,
                          update_partition,
                          update_cpl};

  // output queue, bypassed when empty
  logic             queue_out_valid;
  logic [RET_W-1:0] queue_out_data;
  logic             queue_room;

  act_fifo #(
    .WIDTH(RET_W),
    .DEPTH(OUT_QUEUE_DEPTH)
  ) u_out_queue (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(update_record_valid && (queue_out_valid || !out_ready)),
    .in_ready(queue_room),
    .in_data(update_record),
    .out_valid(queue_out_valid),
    .out_ready(out_ready),
    .out_data(queue_out_data),
    .count(out_count)
  );

  assign out_valid = queue_out_valid || update_record_valid;
  assign out_data = queue_out_valid ? queue_out_data : update_record;

endmodule
