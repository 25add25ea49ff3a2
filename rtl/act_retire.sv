module act_retire
  import act_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0]                ret_valid,
  input  logic [3:0][RET_W-1:0]     ret_data,
  output logic [3:0]                ret_credit,
  output logic                      cpl_valid,
  input  logic                      cpl_ready,
  output logic [CPL_W-1:0]          cpl_data,
  output logic [3:0]                tdec_valid,
  output logic [3:0][8:0]           tdec_target,
  output logic [3:0]                tdec_epoch,
  input  logic [3:0]                tdec_ready,
  output logic [3:0]                wdec_valid,
  output logic [3:0][4:0]           wdec_window,
  output logic [3:0]                wdec_epoch,
  output logic                      ded_valid,
  output logic [9:0]                ded_handle,
  output logic                      lost_window,
  output logic                      lost_target
);

  // retire record fields
  localparam int RET_CPL = 0;
  localparam int RET_HANDLE_LSB = 1;
  localparam int RET_COOKIE_LSB = 11;
  localparam int RET_RETX = 36;
  localparam int RET_ERROR = 37;
  localparam int RET_DEC_TARGET = 38;
  localparam int RET_DEC_WINDOW = 39;
  localparam int RET_TARGET_LSB = 40;
  localparam int RET_WINDOW_LSB = 49;
  localparam int RET_EPOCH_T = 54;
  localparam int RET_EPOCH_W = 55;
  localparam int RET_WINDOW_HELD = 56;
  localparam int RET_TARGET_HELD = 57;

  // completion event fields
  localparam int CPL_ERROR = 45;
  localparam int CPL_WINDOW_HELD = 46;
  localparam int CPL_TARGET_HELD = 47;

  logic [3:0] head_valid;
  logic [3:0][RET_W-1:0] head;
  logic [3:0] eligible;
  logic [3:0] request;
  logic [3:0] grant;
  logic [3:0] pop;
  logic [1:0] last_grant;
  logic granted;
  logic [RET_W-1:0] granted_record;
  logic [CPL_W-1:0] granted_event;

  logic out_valid;
  logic skid_valid;
  logic [CPL_W-1:0] skid_data;

  // arrival registers at the end of the spine run, so that the queues, their bypass and the merge
  // read no partition output directly
  logic [3:0] arrived_valid;
  logic [3:0][RET_W-1:0] arrived_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= '0;
    end else begin
      arrived_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (ret_valid[p]) begin
        arrived_data[p] <= ret_data[p];
      end
    end
  end

  // retire queues, bypassed when empty
  for (genvar p = 0; p < 4; p++) begin : g_queue
    logic queued_valid;
    logic [RET_W-1:0] queued_record;
    logic push;

    // the partition sends only against a credit, so the queue never overflows
    assign push = arrived_valid[p] && !(pop[p] && !queued_valid);

    act_fifo #(
      .WIDTH(RET_W),
      .DEPTH(RETIRE_QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(push),
      .in_ready(),
      .in_data(arrived_data[p]),
      .out_valid(queued_valid),
      .out_ready(pop[p]),
      .out_data(queued_record),
      .count()
    );

    assign head_valid[p] = queued_valid || arrived_valid[p];
    assign head[p] = queued_valid ? queued_record : arrived_data[p];
    assign eligible[p] = head_valid[p] && (!head[p][RET_DEC_TARGET] || tdec_ready[p]);
    assign request[p] = eligible[p] && head[p][RET_CPL] && !skid_valid;
    assign pop[p] = (eligible[p] && !head[p][RET_CPL]) || grant[p];

    // decrements leave with their record
    assign tdec_valid[p] = pop[p] && head[p][RET_DEC_TARGET];
    assign tdec_target[p] = head[p][RET_TARGET_LSB +: 9];
    assign tdec_epoch[p] = head[p][RET_EPOCH_T];
    assign wdec_valid[p] = pop[p] && head[p][RET_DEC_WINDOW];
    assign wdec_window[p] = head[p][RET_WINDOW_LSB +: 5];
    assign wdec_epoch[p] = head[p][RET_EPOCH_W];
  end

  // round-robin grant of one completion
  always_comb begin
    grant = '0;
    for (int i = 1; i <= 4; i++) begin
      if (grant == '0 && request[2'(last_grant + 2'(i))]) begin
        grant[2'(last_grant + 2'(i))] = 1'b1;
      end
    end
  end

  assign granted = |grant;

  always_comb begin
    granted_record = '0;
    for (int p = 0; p < 4; p++) begin
      if (grant[p]) begin
        granted_record = head[p];
      end
    end
  end

  // an error completion may share its record with the decrements of a rejected open, so its target is masked
  assign granted_event = {granted_record[RET_TARGET_HELD],
                          granted_record[RET_WINDOW_HELD],
                          granted_record[RET_ERROR],
                          granted_record[RET_RETX],
                          granted_record[RET_TARGET_LSB +: 9] & {9{!granted_record[RET_ERROR]}},
                          granted_record[RET_COOKIE_LSB +: COOKIE_W],
                          granted_record[RET_HANDLE_LSB +: 10]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (grant[p]) begin
          last_grant <= 2'(p);
        end
      end
    end
  end

  // valid falls with the reset register itself, so no completion leaves at
  // the edge where the output register is cleared
  assign cpl_valid = out_valid && rst_n;

  // output register with a skid entry, so cpl_ready reaches only registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || cpl_ready) begin
      out_valid <= skid_valid || granted;
      skid_valid <= 1'b0;
    end else if (granted) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((!out_valid || cpl_ready) && skid_valid) begin
      cpl_data <= skid_data;
    end else if ((!out_valid || cpl_ready) && granted) begin
      cpl_data <= granted_event;
    end
    if (out_valid && !cpl_ready && granted) begin
      skid_data <= granted_event;
    end
  end

  // credits and double-bit error reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_credit <= '0;
      ded_valid <= 1'b0;
      lost_window <= 1'b0;
      lost_target <= 1'b0;
    end else begin
      ret_credit <= pop;
      ded_valid <= granted && granted_record[RET_ERROR];
      lost_window <= cpl_valid && cpl_ready && cpl_data[CPL_ERROR] && cpl_data[CPL_WINDOW_HELD];
      lost_target <= cpl_valid && cpl_ready && cpl_data[CPL_ERROR] && cpl_data[CPL_TARGET_HELD];
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      ded_handle <= granted_record[RET_HANDLE_LSB +: 10];
    end
  end

endmodule
