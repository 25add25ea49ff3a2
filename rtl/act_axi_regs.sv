module act_axi_regs
  import act_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        init_done,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [17:0] bist_macro_fail,
  input  logic [4:0]  bist_ctrl_done,
  input  logic [7:0]  proto_err,
  input  logic [7:0]  stale,
  input  logic [7:0]  ecc_corr,
  input  logic [7:0]  ecc_uncorr,
  input  logic        ded_valid,
  input  logic [9:0]  ded_handle,
  output logic        inject_valid,
  output logic [9:0]  inject_handle,
  output logic [6:0]  inject_mask,
  output logic        release_valid,
  output logic        release_kind,
  output logic [8:0]  release_object
);

  // core actions of a write, one bit each
  localparam int ACTION_CLEAR_PROTO = 0;
  localparam int ACTION_CLEAR_STALE = 1;
  localparam int ACTION_CLEAR_CORR = 2;
  localparam int ACTION_CLEAR_UNCORR = 3;
  localparam int ACTION_CLEAR_ECC = 4;
  localparam int ACTION_INJECT = 5;
  localparam int ACTION_RELEASE = 6;
  localparam int ACTIONS = 7;

  logic axi_active;

  logic aw_held;
  logic [9:0] aw_word;
  logic w_held;
  logic [31:0] w_data;
  logic [3:0] w_strb;

  logic aw_take;
  logic w_take;
  logic write_go;
  logic [9:0] write_word;
  logic [31:0] write_data;
  logic [3:0] write_strb;

  logic write_mapped;
  logic write_is_command;
  logic write_refused;
  logic write_done;
  logic [ACTIONS-1:0] write_action;

  logic [9:0] inject_handle_field;
  logic [6:0] inject_mask_field;
  logic [8:0] release_object_field;
  logic release_kind_field;

  logic [ACTIONS-1:0] action;
  logic action_seen;
  logic [ACTIONS-1:0] action_pulse;

  logic [3:0][31:0] counter;
  logic [3:0][3:0] increment;
  logic [3:0][7:0] event_pulse;

  logic ecc_valid;
  logic [9:0] ecc_handle;

  logic read_take;
  logic [9:0] read_word;
  logic [31:0] read_value;
  logic read_mapped;

  // out of axi reset
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_active <= 1'b0;
    end else begin
      axi_active <= 1'b1;
    end
  end

  // write address and data, either first
  assign axi_awready = axi_active && !aw_held && !axi_bvalid;
  assign axi_wready = axi_active && !w_held && !axi_bvalid;
  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign write_go = (aw_held || aw_take) && (w_held || w_take);
  assign write_word = aw_held ? aw_word : axi_awaddr[11:2];
  assign write_data = w_held ? w_data : axi_wdata;
  assign write_strb = w_held ? w_strb : axi_wstrb;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      aw_held <= (aw_held || aw_take) && !write_go;
      w_held <= (w_held || w_take) && !write_go;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_word <= axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
  end

  // write decode
  always_comb begin
    write_mapped = 1'b1;
    write_is_command = 1'b0;
    write_action = '0;
    case (write_word)
      REG_ID[11:2], REG_STATUS[11:2], REG_BIST_FAIL[11:2], REG_BIST_DONE[11:2]: begin
      end
      REG_ECC_STATUS[11:2]: begin
        write_action[ACTION_CLEAR_ECC] = write_strb[3] && write_data[31];
      end
      REG_ECC_INJECT[11:2]: begin
        write_is_command = 1'b1;
        write_action[ACTION_INJECT] = write_strb[3] && write_data[31];
      end
      REG_FLUSH_RELEASE[11:2]: begin
        write_is_command = 1'b1;
        write_action[ACTION_RELEASE] = write_strb[3] && write_data[31];
      end
      REG_PROTO_ERR_COUNT[11:2]: begin
        write_action[ACTION_CLEAR_PROTO] = |write_strb;
      end
      REG_STALE_COUNT[11:2]: begin
        write_action[ACTION_CLEAR_STALE] = |write_strb;
      end
      REG_ECC_CORR_COUNT[11:2]: begin
        write_action[ACTION_CLEAR_CORR] = |write_strb;
      end
      REG_ECC_UNCORR_COUNT[11:2]: begin
        write_action[ACTION_CLEAR_UNCORR] = |write_strb;
      end
      default: begin
        write_mapped = 1'b0;
      end
    endcase
  end

  assign write_refused = write_is_command && !init_done;
  assign write_done = write_go && !write_refused;

  // write response
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (write_go) begin
      axi_bvalid <= 1'b1;
      if (!write_mapped) begin
        axi_bresp <= RESP_DECERR;
      end else if (write_refused) begin
        axi_bresp <= RESP_SLVERR;
      end else begin
        axi_bresp <= RESP_OKAY;
      end
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // command fields, byte by byte
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      inject_handle_field <= '0;
      inject_mask_field <= '0;
      release_object_field <= '0;
      release_kind_field <= 1'b0;
    end else if (write_done) begin
      if (write_word == REG_ECC_INJECT[11:2]) begin
        if (write_strb[0]) begin
          inject_handle_field[7:0] <= write_data[7:0];
        end
        if (write_strb[1]) begin
          inject_handle_field[9:8] <= write_data[9:8];
        end
        if (write_strb[2]) begin
          inject_mask_field <= write_data[22:16];
        end
      end
      if (write_word == REG_FLUSH_RELEASE[11:2]) begin
        if (write_strb[0]) begin
          release_object_field[7:0] <= write_data[7:0];
        end
        if (write_strb[1]) begin
          release_object_field[8] <= write_data[8];
          release_kind_field <= write_data[9];
        end
      end
    end
  end

  // actions are held for one axi cycle, which spans two core edges, so the
  // core side takes the first edge only; both clocks come from one source
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      action <= '0;
    end else if (write_done) begin
      action <= write_action;
    end else begin
      action <= '0;
    end
  end

  always_ff @(posedge clk) begin
    action_seen <= |action;
  end

  assign action_pulse = action_seen ? '0 : action;

  // commands to the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      inject_valid <= action_pulse[ACTION_INJECT];
      release_valid <= action_pulse[ACTION_RELEASE];
    end
  end

  always_ff @(posedge clk) begin
    if (action_pulse[ACTION_INJECT]) begin
      inject_handle <= inject_handle_field;
      inject_mask <= inject_mask_field;
    end
    if (action_pulse[ACTION_RELEASE]) begin
      release_object <= release_object_field;
      release_kind <= release_kind_field;
    end
  end

  // event counters
  assign event_pulse[0] = proto_err;
  assign event_pulse[1] = stale;
  assign event_pulse[2] = ecc_corr;
  assign event_pulse[3] = ecc_uncorr;

  for (genvar k = 0; k < 4; k++) begin : g_counter
    logic [3:0] pulse_sum;
    logic [32:0] counter_sum;

    always_comb begin
      pulse_sum = '0;
      for (int i = 0; i < 8; i++) begin
        pulse_sum = pulse_sum + 4'(event_pulse[k][i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        increment[k] <= '0;
      end else begin
        increment[k] <= pulse_sum;
      end
    end

    assign counter_sum = {1'b0, counter[k]} + {29'd0, increment[k]};

    // a clear keeps the increment of its own edge
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[k] <= '0;
      end else if (action_pulse[k]) begin
        counter[k] <= {28'd0, increment[k]};
      end else if (counter_sum[32]) begin
        counter[k] <= '1;
      end else begin
        counter[k] <= counter_sum[31:0];
      end
    end
  end

  // sticky double-bit error, cleared before a new one at the same edge is recorded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_valid <= 1'b0;
      ecc_handle <= '0;
    end else if (ded_valid && (!ecc_valid || action_pulse[ACTION_CLEAR_ECC])) begin
      ecc_valid <= 1'b1;
      ecc_handle <= ded_handle;
    end else if (action_pulse[ACTION_CLEAR_ECC]) begin
      ecc_valid <= 1'b0;
      ecc_handle <= '0;
    end
  end

  // read
  assign axi_arready = axi_active && !axi_rvalid;
  assign read_take = axi_arvalid && axi_arready;
  assign read_word = axi_araddr[11:2];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_word)
      REG_ID[11:2]: begin
        read_value = ID_VALUE;
      end
      REG_STATUS[11:2]: begin
        read_value[3:0] = {ecc_valid, bist_fail, bist_done, init_done};
      end
      REG_ECC_STATUS[11:2]: begin
        read_value[31] = ecc_valid;
        read_value[9:0] = ecc_handle;
      end
      REG_ECC_INJECT[11:2], REG_FLUSH_RELEASE[11:2]: begin
      end
      REG_PROTO_ERR_COUNT[11:2]: begin
        read_value = counter[0];
      end
      REG_STALE_COUNT[11:2]: begin
        read_value = counter[1];
      end
      REG_ECC_CORR_COUNT[11:2]: begin
        read_value = counter[2];
      end
      REG_ECC_UNCORR_COUNT[11:2]: begin
        read_value = counter[3];
      end
      REG_BIST_FAIL[11:2]: begin
        read_value[17:0] = bist_macro_fail;
      end
      REG_BIST_DONE[11:2]: begin
        read_value[4:0] = bist_ctrl_done;
      end
      default: begin
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else if (read_take) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= read_value;
      axi_rresp <= read_mapped ? RESP_OKAY : RESP_DECERR;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
