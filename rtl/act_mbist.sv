module act_mbist #(
  parameter int MACROS = 4,
  parameter bit READ_REGISTERED = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bist_mode,
  input  logic                   bist_start,
  output logic                   ren,
  output logic [6:0]             raddr,
  output logic                   wen,
  output logic [6:0]             waddr,
  output logic [63:0]            wdata,
  output logic [MACROS-1:0]      select,
  input  logic [MACROS-1:0][63:0] rdata,
  output logic                   done,
  output logic [MACROS-1:0]      fail
);

  // March C- elements, one macro access a cycle
  localparam logic [2:0] W0_UP = 3'd0;
  localparam logic [2:0] R0W1_UP = 3'd1;
  localparam logic [2:0] R1W0_UP = 3'd2;
  localparam logic [2:0] R0W1_DOWN = 3'd3;
  localparam logic [2:0] R1W0_DOWN = 3'd4;
  localparam logic [2:0] R0_UP = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISHED
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic [6:0] address;
  logic       write_turn;
  logic       start_held;
  logic       start;
  logic       paired;
  logic       descending;
  logic       reading;
  logic       writing;
  logic       expect_one;
  logic       write_one;
  logic       row_last;
  logic       step_done;
  logic       element_last;
  logic       macro_last;

  assign start = bist_mode && bist_start && !start_held && (phase == IDLE || phase == FINISHED);

  // current access
  assign paired = element != W0_UP && element != R0_UP;
  assign descending = element == R0W1_DOWN || element == R1W0_DOWN;
  assign reading = phase == RUN && element != W0_UP && !write_turn;
  assign writing = phase == RUN && (element == W0_UP || write_turn);
  assign expect_one = element == R1W0_UP || element == R1W0_DOWN;
  assign write_one = element == R0W1_UP || element == R0W1_DOWN;

  assign row_last = address == 7'd127;
  assign step_done = !paired || write_turn;
  assign element_last = element == R0_UP;
  assign macro_last = select[MACROS-1];

  assign ren = reading;
  assign raddr = descending ? ~address : address;
  assign wen = writing;
  assign waddr = descending ? ~address : address;
  assign wdata = {64{write_one}};

  // sequencer
  logic check_issued;
  logic check_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= W0_UP;
      address <= '0;
      write_turn <= 1'b0;
      select <= '0;
      start_held <= 1'b0;
    end else begin
      start_held <= bist_start;
      if (start) begin
        phase <= RUN;
        element <= W0_UP;
        address <= '0;
        write_turn <= 1'b0;
        select <= MACROS'(1);
      end else if (!bist_mode && (phase == RUN || phase == DRAIN)) begin
        phase <= IDLE;
      end else if (phase == RUN) begin
        write_turn <= paired && !write_turn;
        if (step_done) begin
          address <= address + 7'd1;
          if (row_last) begin
            element <= element_last ? W0_UP : element + 3'd1;
            if (element_last) begin
              select <= select << 1;
              if (macro_last) begin
                phase <= DRAIN;
              end
            end
          end
        end
      end else if (phase == DRAIN && !check_issued && !check_read) begin
        phase <= FINISHED;
      end
    end
  end

  assign done = phase == FINISHED;

  // read compare, two stages behind the access
  logic              expect_issued;
  logic              expect_read;
  logic [MACROS-1:0] select_issued;
  logic [MACROS-1:0] select_read;
  logic [MACROS-1:0][63:0] captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_issued <= 1'b0;
      check_read <= 1'b0;
    end else begin
      check_issued <= reading;
      check_read <= check_issued;
    end
  end

  always_ff @(posedge clk) begin
    expect_issued <= expect_one;
    expect_read <= expect_issued;
    select_issued <= select;
    select_read <= select_issued;
  end

  // with READ_REGISTERED the rdata inputs are already the functional read data registers, which
  // capture the macro outputs with nothing in between, so no second copy is kept here
  if (READ_REGISTERED) begin : g_shared_capture
    assign captured = rdata;
  end else begin : g_own_capture
    always_ff @(posedge clk) begin
      captured <= rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (check_read && select_read[m] && captured[m] != {64{expect_read}}) begin
          fail[m] <= 1'b1;
        end
      end
    end
  end

endmodule
