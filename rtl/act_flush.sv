module act_flush (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            init_done,
  input  logic            bist_mode,
  input  logic            flreq_valid,
  output logic            flreq_ready,
  input  logic [15:0]     flreq_data,
  output logic            flrsp_valid,
  input  logic            flrsp_ready,
  output logic [15:0]     flrsp_data,
  input  logic [8:0]      open_target,
  input  logic [4:0]      open_window,
  output logic            epoch_t,
  output logic            epoch_w,
  input  logic            open_take,
  input  logic [1:0]      open_waiting,
  output logic            open_hold,
  input  logic            lost_window,
  input  logic            lost_target,
  input  logic [3:0]      wdec_valid,
  input  logic [3:0][4:0] wdec_window,
  input  logic [3:0]      wdec_epoch,
  output logic            chk_valid,
  output logic [8:0]      chk_target,
  output logic            chk_epoch,
  output logic            rel_valid,
  output logic [8:0]      rel_target,
  output logic            rel_epoch,
  input  logic [1:0]      fold_chk_room,
  input  logic [1:0]      rpt_valid,
  input  logic [1:0][6:0] rpt_row,
  input  logic [1:0][3:0] rpt_checked,
  input  logic [1:0][3:0] rpt_touched,
  input  logic [1:0][3:0] rpt_zero,
  input  logic            release_valid,
  input  logic            release_kind,
  input  logic [8:0]      release_object
);

  import act_pkg::*;

  localparam int ENTRIES = FLUSH_PENDING;
  localparam int ENTRY_W = $clog2(ENTRIES);

  // request input register, head in slot 0
  logic [1:0]       slot_valid;
  logic [15:0]      slot_request [2];
  logic [LOST_W-1:0] slot_releases [2];
  logic [1:0]       slot_fresh;
  logic [1:0]       slot_counted [2];
  logic [1:0]       slot_opens [2];
  logic             head_clear;

  // opens accepted at or before a request's edge and still waiting in the ingress
  // A request is taken only after the edge at which the last of them is steered, so each of them
  // reads the old epoch, and the take reads no steering decision of its own cycle. A slot filled
  // at the last edge takes the ingress count of that edge.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_opens[k] = slot_fresh[k] ? open_waiting : slot_counted[k];
    end
    head_clear = slot_opens[0] == '0;
  end

  logic       head_kind;
  logic [8:0] head_object;
  logic       head_malformed;

  assign head_kind = slot_request[0][FL_KIND_BIT];
  assign head_object = slot_request[0][8:0];
  assign head_malformed = head_kind && head_object[8:5] != '0;

  // pending table
  logic [ENTRIES-1:0]            entry_valid;
  logic [ENTRIES-1:0]            entry_kind;
  logic [8:0]                    entry_object [ENTRIES];
  logic [ENTRIES-1:0]            entry_epoch;
  logic [5:0]                    entry_tag [ENTRIES];
  logic [ENTRIES-1:0]            entry_released;
  logic [ENTRIES-1:0]            entry_armed;
  logic [ENTRIES-1:0]            entry_answered;
  logic [LOST_W-1:0]             entry_releases [ENTRIES];

  // epoch bits
  logic [TARGETS-1:0] target_epoch;
  logic [WINDOWS-1:0] window_epoch;
  logic               head_target_epoch;
  logic               head_window_epoch;
  logic               late_target;
  logic               late_window;

  assign epoch_t = target_epoch[open_target] ^ late_target;
  assign epoch_w = window_epoch[open_window] ^ late_window;
  assign head_target_epoch = target_epoch[head_object];
  assign head_window_epoch = window_epoch[head_object[4:0]];

  // an open accepted after a waiting request of its object reads the epoch that the request will
  // leave, so it counts after the request however long the request waits; not while the object
  // still has an unanswered flush in the table, whose epoch the open would otherwise join
  always_comb begin
    late_target = 1'b0;
    late_window = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (slot_valid[k] && slot_opens[k] == '0) begin
        if (!slot_request[k][FL_KIND_BIT] && slot_request[k][8:0] == open_target) begin
          late_target = 1'b1;
        end
        if (slot_request[k][FL_KIND_BIT] && slot_request[k][8:0] == {4'b0, open_window}) begin
          late_window = 1'b1;
        end
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && !entry_answered[i] && !entry_kind[i] && entry_object[i] == open_target) begin
        late_target = 1'b0;
      end
      if (entry_valid[i] && !entry_answered[i] && entry_kind[i] && entry_object[i] == {4'b0, open_window}) begin
        late_window = 1'b0;
      end
    end
  end

  // release command, to the pending flush of its object, else to a queued request
  logic [ENTRIES-1:0] release_entry;
  logic [1:0]         release_slot;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      release_entry[i] = release_valid && entry_valid[i] && !entry_answered[i]
                         && entry_kind[i] == release_kind && entry_object[i] == release_object;
    end
    for (int k = 0; k < 2; k++) begin
      release_slot[k] = release_valid && release_entry == '0 && slot_valid[k]
                        && slot_request[k][FL_KIND_BIT] == release_kind && slot_request[k][8:0] == release_object;
    end
    release_slot[1] = release_slot[1] && !release_slot[0];
  end

  // lost operations that hold counts unreleased, one figure for each kind of object
  // A release that finds a flush lowers the figure at once, although it may still wait to reach the
  // count, so that a hold that keeps the flush in the request buffer always ends at the release.
  logic [LOST_W-1:0] lost_windows;
  logic [LOST_W-1:0] lost_targets;
  logic [LOST_W-1:0] lost_windows_next;
  logic [LOST_W-1:0] lost_targets_next;
  logic              release_found;

  always_comb begin
    release_found = release_entry != '0 || release_slot != '0;
    lost_windows_next = lost_windows + LOST_W'(lost_window);
    lost_targets_next = lost_targets + LOST_W'(lost_target);
    if (release_found && release_kind && lost_windows_next != '0) begin
      lost_windows_next = lost_windows_next - 1'b1;
    end
    if (release_found && !release_kind && lost_targets_next != '0) begin
      lost_targets_next = lost_targets_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_windows <= '0;
      lost_targets <= '0;
      open_hold <= 1'b0;
    end else begin
      lost_windows <= lost_windows_next;
      lost_targets <= lost_targets_next;
      open_hold <= lost_windows_next >= LOST_W'(LOST_LIMIT) || lost_targets_next >= LOST_W'(LOST_LIMIT);
    end
  end

  // take the head request into the table
  // A request whose object already has a flush in the table waits, and holds every request behind it.
  // A malformed request needs no entry and is answered as soon as the response register can take it.
  logic               conflict;
  logic               free_found;
  logic [ENTRY_W-1:0] free_index;
  logic               take;
  logic               take_entry;
  logic               take_malformed;
  logic               grant_found;
  logic               spare_valid;
  logic [LOST_W-1:0]  head_releases;

  always_comb begin
    conflict = 1'b0;
    free_found = 1'b0;
    free_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_kind[i] == head_kind && entry_object[i] == head_object) begin
        conflict = 1'b1;
      end
      if (!free_found && !entry_valid[i]) begin
        free_found = 1'b1;
        free_index = ENTRY_W'(i);
      end
    end
    take_entry = slot_valid[0] && !bist_mode && !head_malformed && free_found && !conflict && head_clear
                 && (head_kind || fold_chk_room[head_object[8]]);
    take_malformed = slot_valid[0] && !bist_mode && head_malformed && !grant_found && !spare_valid;
    take = take_entry || take_malformed;
    head_releases = slot_releases[0];
    if (release_slot[0]) begin
      head_releases = head_releases + 1'b1;
    end
  end

  // count check of a target flush
  assign chk_valid = take_entry && !head_kind;
  assign chk_target = head_object;
  assign chk_epoch = head_target_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_epoch <= '0;
      window_epoch <= '0;
    end else if (take_entry) begin
      if (head_kind) begin
        window_epoch[head_object[4:0]] <= !head_window_epoch;
      end else begin
        target_epoch[head_object] <= !head_target_epoch;
      end
    end
  end

  // window counts
  logic                    window_lane_found;
  logic [ENTRY_W-1:0]      window_lane;
  logic [2*WINDOWS-1:0]    window_zero;

  act_flush_windows u_windows (
    .clk(clk),
    .rst_n(rst_n),
    .open_valid(open_take),
    .open_window(open_window),
    .open_epoch(epoch_w),
    .dec_valid(wdec_valid),
    .dec_window(wdec_window),
    .dec_epoch(wdec_epoch),
    .release_valid(window_lane_found),
    .release_window(entry_object[window_lane][4:0]),
    .release_epoch(entry_epoch[window_lane]),
    .settled_zero(window_zero)
  );

  // answer on the fold reports and the window counts
  logic [ENTRIES-1:0] arm;
  logic [ENTRIES-1:0] answer;
  logic [7:0]         report_checked;
  logic [7:0]         report_touched;
  logic [7:0]         report_zero;

  assign report_checked = rpt_checked;
  assign report_touched = rpt_touched;
  assign report_zero = rpt_zero;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic       fold;
      logic [1:0] slot;
      logic       here;
      fold = entry_object[i][8];
      slot = {entry_object[i][0], entry_epoch[i]};
      here = fold ? rpt_valid[1] && rpt_row[1] == entry_object[i][7:1] : rpt_valid[0] && rpt_row[0] == entry_object[i][7:1];
      arm[i] = entry_valid[i] && !entry_answered[i] && !entry_kind[i] && !entry_armed[i]
               && here && report_checked[{fold, slot}] && !report_zero[{fold, slot}];
      if (!entry_valid[i] || entry_answered[i]) begin
        answer[i] = 1'b0;
      end else if (entry_kind[i]) begin
        answer[i] = window_zero[{entry_object[i][4:0], entry_epoch[i]}] && entry_releases[i] == '0;
      end else if (entry_armed[i]) begin
        answer[i] = here && report_touched[{fold, slot}] && report_zero[{fold, slot}];
      end else begin
        answer[i] = here && report_checked[{fold, slot}] && report_zero[{fold, slot}];
      end
    end
  end

  // release lanes: windows to their counts, targets to their fold behind the check
  logic               target_lane_found;
  logic [ENTRY_W-1:0] target_lane;

  always_comb begin
    window_lane_found = 1'b0;
    window_lane = '0;
    target_lane_found = 1'b0;
    target_lane = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && !entry_answered[i] && entry_releases[i] != '0) begin
        if (entry_kind[i] && !window_lane_found) begin
          window_lane_found = 1'b1;
          window_lane = ENTRY_W'(i);
        end
        if (!entry_kind[i] && !target_lane_found && fold_chk_room[entry_object[i][8]]) begin
          target_lane_found = 1'b1;
          target_lane = ENTRY_W'(i);
        end
      end
    end
  end

  assign rel_valid = target_lane_found;
  assign rel_target = entry_object[target_lane];
  assign rel_epoch = entry_epoch[target_lane];

  // response arbitration, round robin over answered entries
  logic [ENTRY_W-1:0] pointer;
  logic [ENTRY_W-1:0] grant;
  logic               push;
  logic [1:0]         push_status;
  logic [8:0]         push_response;
  logic               response_valid;
  logic [8:0]         response;
  logic [8:0]         spare;

  always_comb begin
    grant_found = 1'b0;
    grant = pointer;
    for (int k = 0; k < ENTRIES; k++) begin
      logic [ENTRY_W-1:0] index;
      index = pointer + ENTRY_W'(k);
      if (!grant_found && entry_valid[index] && entry_answered[index]) begin
        grant_found = 1'b1;
        grant = index;
      end
    end
  end

  // a malformed request goes straight to the response register
  always_comb begin
    push = (grant_found || take_malformed) && !spare_valid;
    if (take_malformed) begin
      push_status = FLUSH_MALFORMED;
    end else if (entry_released[grant]) begin
      push_status = FLUSH_RELEASED;
    end else begin
      push_status = FLUSH_DONE;
    end
    if (take_malformed) begin
      push_response = {slot_request[0][FL_TAG_LSB +: 6], head_kind, push_status};
    end else begin
      push_response = {entry_tag[grant], entry_kind[grant], push_status};
    end
  end

  // pending table update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_answered <= '0;
      entry_armed <= '0;
      entry_released <= '0;
      pointer <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_releases[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (answer[i]) begin
          entry_answered[i] <= 1'b1;
        end
        if (arm[i]) begin
          entry_armed[i] <= 1'b1;
        end
        if (release_entry[i]) begin
          entry_released[i] <= 1'b1;
        end
        if (release_entry[i] && !(window_lane_found && window_lane == ENTRY_W'(i))
            && !(target_lane_found && target_lane == ENTRY_W'(i))) begin
          entry_releases[i] <= entry_releases[i] + 1'b1;
        end else if (!release_entry[i] && ((window_lane_found && window_lane == ENTRY_W'(i))
                     || (target_lane_found && target_lane == ENTRY_W'(i)))) begin
          entry_releases[i] <= entry_releases[i] - 1'b1;
        end
        if (grant_found && !spare_valid && grant == ENTRY_W'(i)) begin
          entry_valid[i] <= 1'b0;
        end
        if (take_entry && free_index == ENTRY_W'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_answered[i] <= 1'b0;
          entry_armed[i] <= 1'b0;
          entry_released[i] <= head_releases != '0;
          entry_releases[i] <= head_releases;
        end
      end
      if (grant_found && !spare_valid) begin
        pointer <= grant + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (take_entry && free_index == ENTRY_W'(i)) begin
        entry_kind[i] <= head_kind;
        entry_object[i] <= head_object;
        entry_epoch[i] <= head_kind ? head_window_epoch : head_target_epoch;
        entry_tag[i] <= slot_request[0][FL_TAG_LSB +: 6];
      end
    end
  end

  // request input register update
  logic             push_request;
  logic [1:0]       slot_valid_next;
  logic [15:0]      slot_request_next [2];
  logic [LOST_W-1:0] slot_releases_next [2];

  // ready and valid fall with the reset register itself, so nothing passes at the edge that clears them
  logic request_ready;

  assign flreq_ready = request_ready && rst_n;
  assign push_request = flreq_valid && flreq_ready;

  always_comb begin
    slot_valid_next = slot_valid;
    for (int k = 0; k < 2; k++) begin
      slot_request_next[k] = slot_request[k];
      slot_releases_next[k] = slot_releases[k];
      if (release_slot[k]) begin
        slot_releases_next[k] = slot_releases[k] + 1'b1;
      end
    end
    if (take) begin
      slot_valid_next = {1'b0, slot_valid[1]};
      slot_request_next[0] = slot_request[1];
      slot_releases_next[0] = slot_releases_next[1];
    end
    if (push_request) begin
      if (!slot_valid_next[0]) begin
        slot_valid_next[0] = 1'b1;
        slot_request_next[0] = flreq_data;
        slot_releases_next[0] = '0;
      end else begin
        slot_valid_next[1] = 1'b1;
        slot_request_next[1] = flreq_data;
        slot_releases_next[1] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_releases[0] <= '0;
      slot_releases[1] <= '0;
      request_ready <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_releases[0] <= slot_releases_next[0];
      slot_releases[1] <= slot_releases_next[1];
      request_ready <= init_done && !bist_mode && !slot_valid_next[1];
    end
  end

  always_ff @(posedge clk) begin
    slot_request[0] <= slot_request_next[0];
    slot_request[1] <= slot_request_next[1];
  end

  // opens ahead of each slot
  logic [1:0] counted_next [2];
  logic [1:0] fresh_next;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      counted_next[k] = slot_opens[k] - 2'(open_take && slot_opens[k] != '0);
    end
    fresh_next = '0;
    if (take) begin
      counted_next[0] = counted_next[1];
    end
    if (push_request) begin
      if (take ? !slot_valid[1] : !slot_valid[0]) begin
        fresh_next[0] = 1'b1;
      end else begin
        fresh_next[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_fresh <= '0;
      slot_counted[0] <= '0;
      slot_counted[1] <= '0;
    end else begin
      slot_fresh <= fresh_next;
      slot_counted[0] <= counted_next[0];
      slot_counted[1] <= counted_next[1];
    end
  end

  // response register with one spare entry, so that flrsp_ready only moves them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!response_valid || flrsp_ready) begin
      response_valid <= spare_valid || push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  // the response register is reset so that flrsp_data is known from the reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response <= '0;
    end else if ((!response_valid || flrsp_ready) && (spare_valid || push)) begin
      response <= spare_valid ? spare : push_response;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid && !flrsp_ready && push) begin
      spare <= push_response;
    end
  end

  assign flrsp_valid = response_valid && rst_n;
  assign flrsp_data = {response[8:2], 7'b0, response[1:0]};

endmodule
