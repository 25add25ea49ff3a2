module act_fold_queue #(
  parameter int DEPTH = 16,
  parameter int DELTA_W = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable,
  input  logic                    inc_valid,
  input  logic [7:0]              inc_target,
  input  logic                    inc_epoch,
  input  logic                    chk_valid,
  input  logic [7:0]              chk_target,
  input  logic                    chk_epoch,
  input  logic                    rel_valid,
  input  logic [7:0]              rel_target,
  input  logic                    rel_epoch,
  input  logic [3:0]              dec_valid,
  input  logic [3:0][7:0]         dec_target,
  input  logic [3:0]              dec_epoch,
  output logic                    inc_room,
  output logic                    chk_room,
  output logic                    dec_room,
  output logic                    head_valid,
  output logic [6:0]              head_row,
  output logic [3:0][DELTA_W-1:0] head_delta,
  output logic [3:0]              head_checked,
  output logic [3:0]              head_touched
);

  localparam int UPDATES = 7;
  localparam int INC = 0;
  localparam int CHK = 1;
  localparam int REL = 2;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int LOAD_W = $clog2(DEPTH + 2 * UPDATES + 1);

  // input register, in the same-edge order increment, check, release, decrements
  logic [UPDATES-1:0]      in_valid;
  logic [UPDATES-1:0][6:0] in_row;
  logic [UPDATES-1:0][1:0] in_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid[INC] <= inc_valid && inc_room;
      in_valid[CHK] <= chk_valid && chk_room;
      in_valid[REL] <= rel_valid && chk_room;
      for (int i = 0; i < 4; i++) begin
        in_valid[REL + 1 + i] <= dec_valid[i] && dec_room;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_row[INC] <= inc_target[7:1];
    in_slot[INC] <= {inc_target[0], inc_epoch};
    in_row[CHK] <= chk_target[7:1];
    in_slot[CHK] <= {chk_target[0], chk_epoch};
    in_row[REL] <= rel_target[7:1];
    in_slot[REL] <= {rel_target[0], rel_epoch};
    for (int i = 0; i < 4; i++) begin
      in_row[REL + 1 + i] <= dec_target[i][7:1];
      in_slot[REL + 1 + i] <= {dec_target[i][0], dec_epoch[i]};
    end
  end

  // queue entries, oldest at index 0
  logic [COUNT_W-1:0]                count;
  logic [DEPTH-1:0][6:0]             entry_row;
  logic [DEPTH-1:0][3:0][DELTA_W-1:0] entry_delta;
  logic [DEPTH-1:0][3:0]             entry_checked;
  logic [DEPTH-1:0][3:0]             entry_touched;

  assign head_valid = count != '0;
  assign head_row = entry_row[0];
  assign head_delta = entry_delta[0];
  assign head_checked = entry_checked[0];
  assign head_touched = entry_touched[0];

  // match against the newest entry of the row
  // The head leaves at every edge at which it is valid, so it never takes a merge.
  logic [UPDATES-1:0][DEPTH-1:0] match;
  logic [UPDATES-1:0][DEPTH-1:0] hit;
  logic [UPDATES-1:0]            merged;

  always_comb begin
    for (int j = 0; j < UPDATES; j++) begin
      for (int i = 0; i < DEPTH; i++) begin
        match[j][i] = in_valid[j] && i >= 1 && COUNT_W'(i) < count && entry_row[i] == in_row[j];
      end
      merged[j] = 1'b0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        hit[j][i] = match[j][i] && !merged[j];
        merged[j] = merged[j] || match[j][i];
      end
    end
  end

  // merge into existing entries
  logic [DEPTH-1:0][3:0][DELTA_W-1:0] merged_delta;
  logic [DEPTH-1:0][3:0]              merged_checked;
  logic [DEPTH-1:0][3:0]              merged_touched;
  logic [DEPTH-1:0][3:0]              up;
  logic [DEPTH-1:0][3:0][2:0]         down;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int s = 0; s < 4; s++) begin
        up[i][s] = hit[INC][i] && in_slot[INC] == 2'(s);
        down[i][s] = '0;
        for (int j = REL; j < UPDATES; j++) begin
          down[i][s] = down[i][s] + 3'(hit[j][i] && in_slot[j] == 2'(s));
        end
        merged_delta[i][s] = entry_delta[i][s] + DELTA_W'(up[i][s]) - DELTA_W'(down[i][s]);
        merged_checked[i][s] = entry_checked[i][s] || (hit[CHK][i] && in_slot[CHK] == 2'(s));
        merged_touched[i][s] = entry_touched[i][s] || down[i][s] != '0;
      end
    end
  end

  // new entries behind the survivors, in input order
  logic [COUNT_W-1:0]                   survivors;
  logic [UPDATES-1:0]                   alloc;
  logic [UPDATES-1:0][COUNT_W-1:0]      position;
  logic [COUNT_W-1:0]                   count_next;
  logic [UPDATES-1:0][3:0][DELTA_W-1:0] fresh_delta;
  logic [UPDATES-1:0][3:0]              fresh_checked;
  logic [UPDATES-1:0][3:0]              fresh_touched;

  always_comb begin
    survivors = head_valid ? count - 1'b1 : '0;
    count_next = survivors;
    for (int j = 0; j < UPDATES; j++) begin
      alloc[j] = in_valid[j] && !merged[j];
      position[j] = count_next;
      count_next = count_next + COUNT_W'(alloc[j]);
      for (int s = 0; s < 4; s++) begin
        if (in_slot[j] != 2'(s)) begin
          fresh_delta[j][s] = '0;
        end else if (j == INC) begin
          fresh_delta[j][s] = DELTA_W'(1);
        end else if (j >= REL) begin
          fresh_delta[j][s] = '1;
        end else begin
          fresh_delta[j][s] = '0;
        end
        fresh_checked[j][s] = j == CHK && in_slot[j] == 2'(s);
        fresh_touched[j][s] = j >= REL && in_slot[j] == 2'(s);
      end
    end
  end

  // shift by one and fill
  logic [DEPTH-1:0][6:0]              row_next;
  logic [DEPTH-1:0][3:0][DELTA_W-1:0] delta_next;
  logic [DEPTH-1:0][3:0]              checked_next;
  logic [DEPTH-1:0][3:0]              touched_next;

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      row_next[p] = '0;
      delta_next[p] = '0;
      checked_next[p] = '0;
      touched_next[p] = '0;
      if (p + 1 < DEPTH && COUNT_W'(p + 1) < count) begin
        row_next[p] = entry_row[(p + 1) % DEPTH];
        delta_next[p] = merged_delta[(p + 1) % DEPTH];
        checked_next[p] = merged_checked[(p + 1) % DEPTH];
        touched_next[p] = merged_touched[(p + 1) % DEPTH];
      end else begin
        for (int j = 0; j < UPDATES; j++) begin
          if (alloc[j] && position[j] == COUNT_W'(p)) begin
            row_next[p] = row_next[p] | in_row[j];
            delta_next[p] = delta_next[p] | fresh_delta[j];
            checked_next[p] = checked_next[p] | fresh_checked[j];
            touched_next[p] = touched_next[p] | fresh_touched[j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    entry_row <= row_next;
    entry_delta <= delta_next;
    entry_checked <= checked_next;
    entry_touched <= touched_next;
  end

  // room for the edge after next
  // Entries now queued leave one an edge, the input register may allocate one entry per update,
  // and the room now shown may bring as many more, so room is granted against that bound.
  logic [LOAD_W-1:0] load;
  logic [LOAD_W-1:0] free;
  logic [LOAD_W-1:0] rest;
  logic              chk_room_next;
  logic              dec_room_next;
  logic              inc_room_next;

  always_comb begin
    load = count > COUNT_W'(3) ? LOAD_W'(count - COUNT_W'(3)) : '0;
    for (int j = 0; j < UPDATES; j++) begin
      load = load + LOAD_W'(in_valid[j]);
    end
    load = load + LOAD_W'(inc_room) + (chk_room ? LOAD_W'(2) : '0) + (dec_room ? LOAD_W'(4) : '0);
    free = load < LOAD_W'(DEPTH) ? LOAD_W'(DEPTH) - load : '0;
    chk_room_next = free >= LOAD_W'(2);
    rest = chk_room_next ? free - LOAD_W'(2) : free;
    dec_room_next = rest >= LOAD_W'(4);
    rest = dec_room_next ? rest - LOAD_W'(4) : rest;
    inc_room_next = rest >= LOAD_W'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      chk_room <= 1'b0;
      dec_room <= 1'b0;
      inc_room <= 1'b0;
    end else begin
      chk_room <= chk_room_next;
      dec_room <= dec_room_next;
      inc_room <= inc_room_next;
    end
  end

endmodule
