module act_flush_windows (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                open_valid,
  input  logic [4:0]                          open_window,
  input  logic                                open_epoch,
  input  logic [3:0]                          dec_valid,
  input  logic [3:0][4:0]                     dec_window,
  input  logic [3:0]                          dec_epoch,
  input  logic                                release_valid,
  input  logic [4:0]                          release_window,
  input  logic                                release_epoch,
  output logic [2*act_pkg::WINDOWS-1:0]       settled_zero
);

  localparam int WINDOWS = act_pkg::WINDOWS;
  localparam int COUNT_W = act_pkg::WINDOW_COUNT_W;
  localparam int DOWNS = 5;

  // input register: the open, four decrements and a release
  logic                  held_open;
  logic [4:0]            held_open_window;
  logic                  held_open_epoch;
  logic [DOWNS-1:0]      held_down;
  logic [DOWNS-1:0][4:0] held_down_window;
  logic [DOWNS-1:0]      held_down_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_open <= 1'b0;
      held_down <= '0;
    end else begin
      held_open <= open_valid;
      held_down <= {release_valid, dec_valid};
    end
  end

  always_ff @(posedge clk) begin
    held_open_window <= open_window;
    held_open_epoch <= open_epoch;
    held_down_window <= {release_window, dec_window};
    held_down_epoch <= {release_epoch, dec_epoch};
  end

  // counts, one for each window and epoch
  logic [WINDOWS-1:0][1:0][COUNT_W-1:0] count;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    for (genvar e = 0; e < 2; e++) begin : g_epoch
      logic               up;
      logic [2:0]         down;
      logic [DOWNS-1:0]   hits;

      assign up = held_open && held_open_window == w && held_open_epoch == e;

      for (genvar d = 0; d < DOWNS; d++) begin : g_down
        assign hits[d] = held_down[d] && held_down_window[d] == w && held_down_epoch[d] == e;
      end

      assign down = 3'(hits[0]) + 3'(hits[1]) + 3'(hits[2]) + 3'(hits[3]) + 3'(hits[4]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[w][e] <= '0;
        end else begin
          count[w][e] <= count[w][e] + COUNT_W'(up) - COUNT_W'(down);
        end
      end

      // zero once the held open is counted
      assign settled_zero[2 * w + e] = count[w][e] == '0 && !up;
    end
  end

endmodule
