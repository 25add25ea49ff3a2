package act_pkg;

  // sizes
  localparam int EVENT_QUEUE_DEPTH = 8;
  localparam int OUT_QUEUE_DEPTH = 4;
  localparam int RETIRE_QUEUE_DEPTH = 8;
  localparam int FLUSH_PENDING = 8;
  localparam int FOLD_INC_DEPTH = 8;
  localparam int TRACKER_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 17;
  localparam int SCAN_CHAINS = 4 * TRACKER_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int ROWS = 128;
  localparam int TARGETS = 512;
  localparam int WINDOWS = 32;
  localparam int TARGET_COUNT_W = 16;
  localparam int WINDOW_COUNT_W = 12;
  // opens are held while this many lost operations hold counts of one kind unreleased
  localparam int LOST_LIMIT = 2048;
  localparam int LOST_W = 12;
  localparam int COOKIE_W = 25;
  localparam int MAX_FRAGMENTS = 64;

  // event kinds inside the partition
  localparam logic [1:0] KIND_SENT = 2'd0;
  localparam logic [1:0] KIND_OPEN = 2'd1;
  localparam logic [1:0] KIND_ACK = 2'd2;
  localparam logic [1:0] KIND_RESEND = 2'd3;

  // tx_data fields
  localparam int TX_KIND_BIT = 10;
  localparam int TX_COUNT_LSB = 11;
  localparam int TX_TARGET_LSB = 18;
  localparam int TX_WINDOW_LSB = 27;
  localparam int EV_COOKIE_LSB = 32;

  // rx_data and rt_data fields
  localparam int RX_INDEX_LSB = 10;

  // transmit lane: {epoch_w, epoch_t, cookie, window, target, count, open, handle}
  localparam int TX_LANE_W = 10 + 1 + 7 + 9 + 5 + COOKIE_W + 2;

  // receive and retransmit lanes: {cookie, index, handle}
  localparam int RX_LANE_W = 10 + 6 + COOKIE_W;

  // handle state word
  localparam int ST_OPEN = 0;
  localparam int ST_LOCAL_LSB = 1;
  localparam int ST_REMOTE_LSB = 8;
  localparam int ST_TARGET_LSB = 15;
  localparam int ST_WINDOW_LSB = 24;
  localparam int ST_EPOCH_T = 29;
  localparam int ST_EPOCH_W = 30;
  localparam int ST_RETX = 31;
  localparam int ST_COOKIE_LSB = 32;
  localparam int ST_DATA_W = 57;
  localparam int ST_CHECK_W = 7;

  // retire record, partition to top:
  // {target_held, window_held, epoch_w, epoch_t, window, target, dec_window, dec_target, error, retx, cookie, handle, cpl}
  localparam int RET_W = 1 + 10 + COOKIE_W + 1 + 1 + 1 + 1 + 9 + 5 + 1 + 1 + 1 + 1;

  // completion event
  localparam int CPL_W = 48;

  // flush request and response
  localparam int FL_KIND_BIT = 9;
  localparam int FL_TAG_LSB = 10;
  localparam logic [1:0] FLUSH_DONE = 2'd0;
  localparam logic [1:0] FLUSH_RELEASED = 2'd1;
  localparam logic [1:0] FLUSH_MALFORMED = 2'd2;

  // AXI4-Lite register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ECC_STATUS = 12'h008;
  localparam logic [11:0] REG_ECC_INJECT = 12'h00C;
  localparam logic [11:0] REG_FLUSH_RELEASE = 12'h010;
  localparam logic [11:0] REG_PROTO_ERR_COUNT = 12'h020;
  localparam logic [11:0] REG_STALE_COUNT = 12'h024;
  localparam logic [11:0] REG_ECC_CORR_COUNT = 12'h028;
  localparam logic [11:0] REG_ECC_UNCORR_COUNT = 12'h02C;
  localparam logic [11:0] REG_BIST_FAIL = 12'h040;
  localparam logic [11:0] REG_BIST_DONE = 12'h044;
  localparam logic [31:0] ID_VALUE = 32'h4143_5401;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
