module act_ingress
  import act_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       init_done,
  input  logic                       bist_mode,
  input  logic                       tx_valid,
  output logic                       tx_ready,
  input  logic [63:0]                tx_data,
  input  logic                       rx_valid,
  output logic                       rx_ready,
  input  logic [63:0]                rx_data,
  input  logic                       rt_valid,
  output logic                       rt_ready,
  input  logic [63:0]                rt_data,
  input  logic [3:0][1:0]            credit_return,
  output logic [3:0]                 lane_tx_valid,
  output logic [TX_LANE_W-1:0]       lane_tx_data,
  output logic [3:0]                 lane_rx_valid,
  output logic [RX_LANE_W-1:0]       lane_rx_data,
  output logic [3:0]                 lane_rt_valid,
  output logic [RX_LANE_W-1:0]       lane_rt_data,
  output logic [8:0]                 open_target,
  output logic [4:0]                 open_window,
  input  logic                       epoch_t,
  input  logic                       epoch_w,
  output logic                       open_take,
  input  logic                       open_hold,
  output logic [1:0]                 open_waiting,
  input  logic [1:0]                 fold_inc_credit
);

  localparam int STREAMS = 3;
  localparam int TX = 0;
  localparam int RX = 1;
  localparam int RT = 2;
  localparam int QUEUES = 8;
  localparam int ENTRY_W = TX_LANE_W - 2;
  localparam int CREDIT_W = $clog2(EVENT_QUEUE_DEPTH + 1);
  localparam int FOLD_CREDIT_W = $clog2(FOLD_INC_DEPTH + 1);

  logic [STREAMS-1:0] in_valid;
  logic [STREAMS-1:0][ENTRY_W-1:0] in_entry;
  logic [STREAMS-1:0] ready;
  logic [STREAMS-1:0] accept;
  logic active;

  // two entries per stream; older counts the entries of each later stream
  // that were accepted strictly before the entry and are still waiting
  logic [STREAMS-1:0] head_valid;
  logic [STREAMS-1:0][ENTRY_W-1:0] head_entry;
  logic [STREAMS-1:0][STREAMS-1:0][1:0] head_older;
  logic [STREAMS-1:0] spare_valid;
  logic [STREAMS-1:0][ENTRY_W-1:0] spare_entry;
  logic [STREAMS-1:0][STREAMS-1:0][1:0] spare_older;

  logic [STREAMS-1:0][9:0] handle;
  logic [STREAMS-1:0][2:0] queue;
  logic [STREAMS-1:0][1:0] waiting;
  logic [STREAMS-1:0] go;

  logic [QUEUES-1:0][CREDIT_W-1:0] credit;
  logic [QUEUES-1:0] has_one;
  logic [QUEUES-1:0] has_two;
  logic [QUEUES-1:0] has_three;
  logic [QUEUES-1:0] returned;

  logic [STREAMS-1:0][9:0] spare_handle;
  logic [STREAMS-1:0][STREAMS-1:0] wait_later;
  logic [STREAMS-1:0][STREAMS-1:0] wait_first;

  logic [1:0][FOLD_CREDIT_W-1:0] fold_credit;
  logic tx_open;
  logic tx_fold_room;
  logic [1:0] rt_ahead;
  logic rx_credit;
  logic rt_credit;

  // input formats
  assign in_valid = {rt_valid, rx_valid, tx_valid};
  assign in_entry[TX] = tx_data[ENTRY_W-1:0];
  assign in_entry[RX] = ENTRY_W'({rx_data[EV_COOKIE_LSB +: COOKIE_W], rx_data[15:0]});
  assign in_entry[RT] = ENTRY_W'({rt_data[EV_COOKIE_LSB +: COOKIE_W], rt_data[15:0]});
  // ready falls with the reset register itself, so no event is taken at the
  // edge where the registers behind it are cleared
  assign {rt_ready, rx_ready, tx_ready} = rst_n ? ready : '0;
  assign accept = in_valid & ready;
  assign active = init_done && !bist_mode;

  // input registers
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic advance;
    logic [STREAMS-1:0][1:0] arrival_older;
    logic [STREAMS-1:0][1:0] head_aged;
    logic [STREAMS-1:0][1:0] spare_aged;
    logic spare_next;

    assign advance = go[s] || !head_valid[s];
    assign spare_next = advance ? 1'b0 : spare_valid[s] || accept[s];

    always_comb begin
      for (int y = 0; y < STREAMS; y++) begin
        if (y <= s) begin
          arrival_older[y] = '0;
          head_aged[y] = '0;
          spare_aged[y] = '0;
        end else begin
          arrival_older[y] = waiting[y] - 2'(go[y]);
          head_aged[y] = head_older[s][y] - 2'(go[y] && head_older[s][y] != '0);
          spare_aged[y] = spare_older[s][y] - 2'(go[y] && spare_older[s][y] != '0);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[s] <= 1'b0;
        spare_valid[s] <= 1'b0;
        ready[s] <= 1'b0;
      end else begin
        if (advance) begin
          head_valid[s] <= spare_valid[s] || accept[s];
        end
        spare_valid[s] <= spare_next;
        ready[s] <= active && !spare_next;
      end
    end

    // a full spare holds ready low, so no event arrives while it moves up
    always_ff @(posedge clk) begin
      if (advance && spare_valid[s]) begin
        head_entry[s] <= spare_entry[s];
        head_older[s] <= spare_aged;
      end else if (advance) begin
        head_entry[s] <= in_entry[s];
        head_older[s] <= arrival_older;
      end else begin
        head_older[s] <= head_aged;
      end
      if (!advance && !spare_valid[s] && accept[s]) begin
        spare_entry[s] <= in_entry[s];
        spare_older[s] <= arrival_older;
      end else begin
        spare_older[s] <= spare_aged;
      end
    end

    assign waiting[s] = 2'(head_valid[s]) + 2'(spare_valid[s]);
    assign handle[s] = head_entry[s][9:0];
    assign spare_handle[s] = spare_entry[s][9:0];
    assign queue[s] = {handle[s][1:0], handle[s][2]};
  end

  // credits
  assign returned = credit_return;

  for (genvar q = 0; q < QUEUES; q++) begin : g_credit
    logic [1:0] taken;

    assign has_one[q] = credit[q] >= CREDIT_W'(1);
    assign has_two[q] = credit[q] >= CREDIT_W'(2);
    assign has_three[q] = credit[q] >= CREDIT_W'(3);

    always_comb begin
      taken = '0;
      for (int s = 0; s < STREAMS; s++) begin
        taken = taken + 2'(go[s] && queue[s] == 3'(q));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[q] <= CREDIT_W'(EVENT_QUEUE_DEPTH);
      end else begin
        credit[q] <= credit[q] - CREDIT_W'(taken) + CREDIT_W'(returned[q]);
      end
    end
  end

  // fold increment credits, one for each entry of a target macro's increment lane
  for (genvar m = 0; m < 2; m++) begin : g_fold_credit
    logic spent;

    assign spent = open_take && open_target[8] == 1'(m);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fold_credit[m] <= FOLD_CREDIT_W'(FOLD_INC_DEPTH);
      end else begin
        fold_credit[m] <= fold_credit[m] - FOLD_CREDIT_W'(spent) + FOLD_CREDIT_W'(fold_inc_credit[m]);
      end
    end
  end

  // order between streams for one handle: a head waits for every entry of
  // the same handle that was accepted before it, or at the same edge on an
  // earlier stream, unless that entry is queued ahead of it at this edge
  for (genvar x = 0; x < STREAMS; x++) begin : g_first
    for (genvar y = 0; y < STREAMS; y++) begin : g_later
      if (y > x) begin : g_pair
        logic head_head;
        logic head_spare;
        logic spare_head;

        assign head_head = head_valid[x] && head_valid[y] && handle[x] == handle[y];
        assign head_spare = head_valid[x] && spare_valid[y] && handle[x] == spare_handle[y];
        assign spare_head = spare_valid[x] && head_valid[y] && spare_handle[x] == handle[y];
        assign wait_later[x][y] = (head_head && head_older[x][y] != 2'd0) || (head_spare && head_older[x][y] == 2'd2);
        assign wait_first[x][y] = (head_head && head_older[x][y] == 2'd0 && !go[x]) || (spare_head && spare_older[x][y] == 2'd0);
      end else begin : g_none
        assign wait_later[x][y] = 1'b0;
        assign wait_first[x][y] = 1'b0;
      end
    end
  end

  // steering, one credit per event in the order tx, rx, rt
  assign tx_open = head_entry[TX][TX_KIND_BIT];
  assign tx_fold_room = fold_credit[head_entry[TX][TX_TARGET_LSB + 8]] != '0;
  assign go[TX] = head_valid[TX] && has_one[queue[TX]] && (!tx_open || (tx_fold_room && !open_hold)) && !wait_later[TX][RX] && !wait_later[TX][RT];

  assign rx_credit = (go[TX] && queue[TX] == queue[RX]) ? has_two[queue[RX]] : has_one[queue[RX]];
  assign go[RX] = head_valid[RX] && rx_credit && !wait_first[TX][RX] && !wait_later[RX][RT];

  assign rt_ahead = 2'(go[TX] && queue[TX] == queue[RT]) + 2'(go[RX] && queue[RX] == queue[RT]);
  assign rt_credit = rt_ahead == 2'd0 ? has_one[queue[RT]] : rt_ahead == 2'd1 ? has_two[queue[RT]] : has_three[queue[RT]];
  assign go[RT] = head_valid[RT] && rt_credit && !wait_first[TX][RT] && !wait_first[RX][RT];

  // epoch lookup for the open at the head
  assign open_target = head_entry[TX][TX_TARGET_LSB +: 9];
  assign open_window = head_entry[TX][TX_WINDOW_LSB +: 5];
  assign open_take = go[TX] && tx_open;

  // opens still waiting, so that a flush accepted after them is not taken before them
  assign open_waiting = 2'(head_valid[TX] && head_entry[TX][TX_KIND_BIT]) + 2'(spare_valid[TX] && spare_entry[TX][TX_KIND_BIT]);

  // lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_tx_valid <= '0;
      lane_rx_valid <= '0;
      lane_rt_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        lane_tx_valid[p] <= go[TX] && handle[TX][1:0] == 2'(p);
        lane_rx_valid[p] <= go[RX] && handle[RX][1:0] == 2'(p);
        lane_rt_valid[p] <= go[RT] && handle[RT][1:0] == 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go[TX]) begin
      lane_tx_data <= {epoch_w, epoch_t, head_entry[TX]};
    end
    if (go[RX]) begin
      lane_rx_data <= head_entry[RX][RX_LANE_W-1:0];
    end
    if (go[RT]) begin
      lane_rt_data <= head_entry[RT][RX_LANE_W-1:0];
    end
  end

endmodule
