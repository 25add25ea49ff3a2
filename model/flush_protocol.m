const
  HANDLES: 2;
  FRAGMENTS: 1;
  QUEUE_DEPTH: 1;
  RETIRE_DEPTH: 1;
  FOLD_DEPTH: 2;
  COUNT_MODULUS: 8;
  WINDOW_LIMIT: 7;
  OPENS: 3;
  FLUSHES: 2;
  BAD_OPENS: 1;
  RESENDS: 0;
  DOUBLE_BIT_ERRORS: 1;
  HANDLE_FLAGS: 1;
  CLOSE_ON_BOTH: 1;
  SENT_COOKIE: 1;
  WAITING_FLUSH_EPOCH: 1;
  LATE_SENT: 1;

type
  handle_t: scalarset(HANDLES);
  index_t: 0..FRAGMENTS-1;
  fragments_t: 0..FRAGMENTS;
  length_t: 1..FRAGMENTS;
  count_t: 0..COUNT_MODULUS-1;
  window_count_t: 0..WINDOW_LIMIT;
  queue_count_t: 0..QUEUE_DEPTH;
  retire_count_t: 0..RETIRE_DEPTH;
  fold_count_t: 0..FOLD_DEPTH;
  copies_t: 0..2;
  kind_t: enum { open, open_bad, sent, ack, resend };
  fold_kind_t: enum { increment, check, release };
  object_t: enum { none, target, window };

  event_t: record
    kind: kind_t;
    count: length_t;
    cookie: boolean;
    index: index_t;
    epoch_target: boolean;
    epoch_window: boolean;
  end;

  handle_state_t: record
    open: boolean;
    local: fragments_t;
    remote: fragments_t;
    epoch_target: boolean;
    epoch_window: boolean;
    cookie: boolean;
    acked: array [index_t] of boolean;
  end;

  retire_t: record
    completion: boolean;
    uncorrectable: boolean;
    target_held: boolean;
    window_held: boolean;
    cookie: boolean;
    decrement_target: boolean;
    decrement_window: boolean;
    epoch_target: boolean;
    epoch_window: boolean;
  end;

  fold_entry_t: record
    kind: fold_kind_t;
    epoch: boolean;
  end;

  pending_t: record
    active: boolean;
    epoch: boolean;
    armed: boolean;
  end;

  operation_t: record
    open: boolean;
    cookie: boolean;
    count: length_t;
    sent: fragments_t;
    acked: array [index_t] of boolean;
    lost_target: boolean;
    lost_window: boolean;
    before_target: boolean;
    before_window: boolean;
  end;

  -- facts about the operation on a handle that only the checker sees
  ghost_t: record
    local_pending: boolean;
    remote_pending: boolean;
    cover_target: boolean;
    cover_window: boolean;
    lost: boolean;
    applied: fragments_t;
  end;

var
  -- banks, one handle each
  queue: array [handle_t] of array [0..QUEUE_DEPTH-1] of event_t;
  queue_count: array [handle_t] of queue_count_t;
  word: array [handle_t] of handle_state_t;
  corrupt: array [handle_t] of boolean;
  retire: array [handle_t] of array [0..RETIRE_DEPTH-1] of retire_t;
  retire_count: array [handle_t] of retire_count_t;

  -- top level
  epoch_target: boolean;
  epoch_window: boolean;
  target_count: array [boolean] of count_t;
  window_count: array [boolean] of window_count_t;
  fold: array [0..FOLD_DEPTH-1] of fold_entry_t;
  fold_count: fold_count_t;
  decrements: array [boolean] of 0..HANDLES+BAD_OPENS;
  request: object_t;
  pending_target: pending_t;
  pending_window: pending_t;
  owed_target: 0..HANDLES;
  owed_window: 0..HANDLES;

  -- engines, network and software
  operation: array [handle_t] of operation_t;
  network: array [handle_t] of array [index_t] of array [boolean] of copies_t;
  sent_wire: array [handle_t] of array [boolean] of fragments_t;
  opens: 0..OPENS;
  flushes: 0..FLUSHES;
  bad_opens: 0..BAD_OPENS;
  resends: 0..RESENDS;
  double_bit_errors: 0..DOUBLE_BIT_ERRORS;
  ghost: array [handle_t] of ghost_t;

procedure push_event(h: handle_t; event: event_t);
begin
  queue[h][queue_count[h]] := event;
  queue_count[h] := queue_count[h] + 1;
end;

procedure pop_event(h: handle_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count[h] then
      queue[h][i] := queue[h][i + 1];
    endif;
  endfor;
  undefine queue[h][queue_count[h] - 1];
  queue_count[h] := queue_count[h] - 1;
end;

procedure push_retire(h: handle_t; result: retire_t);
begin
  assert retire_count[h] < RETIRE_DEPTH "retire queue overflow";
  retire[h][retire_count[h]] := result;
  retire_count[h] := retire_count[h] + 1;
end;

procedure push_fold(kind: fold_kind_t; epoch: boolean);
begin
  fold[fold_count].kind := kind;
  fold[fold_count].epoch := epoch;
  fold_count := fold_count + 1;
end;

procedure close_word(h: handle_t);
begin
  undefine word[h];
  word[h].open := false;
end;

function blank_retire(): retire_t;
var
  result: retire_t;
begin
  undefine result;
  result.completion := false;
  result.uncorrectable := false;
  result.target_held := false;
  result.window_held := false;
  result.decrement_target := false;
  result.decrement_window := false;
  return result;
end;

function blank_event(kind: kind_t): event_t;
var
  event: event_t;
begin
  undefine event;
  event.kind := kind;
  return event;
end;

-- a flush answer must find every operation opened before it finished, lost ones aside
procedure answer(object: object_t);
begin
  for h: handle_t do
    if object = target then
      assert !ghost[h].cover_target "flush-local answered while an operation opened before it is not locally complete";
      ghost[h].cover_target := false;
      operation[h].before_target := false;
    else
      assert !ghost[h].cover_window "flush answered while an operation opened before it is not remotely complete";
      ghost[h].cover_window := false;
      operation[h].before_window := false;
    endif;
  endfor;
  if object = target then
    undefine pending_target;
    pending_target.active := false;
  else
    undefine pending_window;
    pending_window.active := false;
  endif;
end;

-- what the flush logic does with one fold report
procedure report(epoch: boolean; checked: boolean; touched: boolean);
var
  zero: boolean;
begin
  zero := target_count[epoch] = 0;
  if checked then
    assert pending_target.active "fold reports a check that no flush asked for";
    assert pending_target.epoch = epoch & !pending_target.armed "fold reports a check twice";
    if zero then
      answer(target);
    else
      pending_target.armed := true;
    endif;
  elsif touched & pending_target.active then
    if pending_target.armed & pending_target.epoch = epoch & zero then
      answer(target);
    endif;
  endif;
end;

-- every budget is finite and every rule consumes something, so the state graph has no
-- cycle, and a flush that can never be answered shows as a stuck state that is not settled
function settled(): boolean;
begin
  return request = none & !pending_target.active & !pending_window.active & fold_count = 0
    & owed_target = 0 & owed_window = 0
    & forall e: boolean do decrements[e] = 0 endforall
    & forall h: handle_t do
        queue_count[h] = 0 & retire_count[h] = 0 & !operation[h].open
        & forall c: boolean do sent_wire[h][c] = 0 endforall
        & forall i: index_t do forall c: boolean do network[h][i][c] = 0 endforall endforall
      endforall;
end;

-- the operation that software has open on the handle, not lost, with this cookie
function live(h: handle_t; cookie: boolean): boolean;
begin
  return operation[h].open & operation[h].cookie = cookie & !ghost[h].lost;
end;

function owed(object: object_t): 0..HANDLES;
var
  total: 0..HANDLES;
begin
  total := 0;
  for h: handle_t do
    if object = target & operation[h].lost_target | object = window & operation[h].lost_window then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

startstate
begin
  for h: handle_t do
    undefine queue[h];
    queue_count[h] := 0;
    close_word(h);
    corrupt[h] := false;
    undefine retire[h];
    retire_count[h] := 0;
    undefine operation[h];
    operation[h].open := false;
    operation[h].cookie := false;
    operation[h].lost_target := false;
    operation[h].lost_window := false;
    operation[h].before_target := false;
    operation[h].before_window := false;
    for i: index_t do
      for c: boolean do
        network[h][i][c] := 0;
      endfor;
    endfor;
    for c: boolean do
      sent_wire[h][c] := 0;
    endfor;
    ghost[h].local_pending := false;
    ghost[h].remote_pending := false;
    ghost[h].cover_target := false;
    ghost[h].cover_window := false;
    ghost[h].lost := false;
    ghost[h].applied := 0;
  endfor;
  epoch_target := false;
  epoch_window := false;
  for e: boolean do
    target_count[e] := 0;
    window_count[e] := 0;
    decrements[e] := 0;
  endfor;
  undefine fold;
  fold_count := 0;
  request := none;
  undefine pending_target;
  pending_target.active := false;
  undefine pending_window;
  pending_window.active := false;
  owed_target := 0;
  owed_window := 0;
  opens := OPENS;
  flushes := FLUSHES;
  bad_opens := BAD_OPENS;
  resends := RESENDS;
  double_bit_errors := DOUBLE_BIT_ERRORS;
end;

-- steering reads the epochs once and raises the counts in those epochs
procedure steer_open(h: handle_t; event: event_t);
var
  lane: event_t;
begin
  lane := event;
  lane.epoch_target := epoch_target;
  lane.epoch_window := epoch_window;
  -- an open after a flush that still waits in the request buffer counts after it
  if WAITING_FLUSH_EPOCH = 1 & request = target & !pending_target.active then
    lane.epoch_target := !epoch_target;
  endif;
  if WAITING_FLUSH_EPOCH = 1 & request = window & !pending_window.active then
    lane.epoch_window := !epoch_window;
  endif;
  push_fold(increment, lane.epoch_target);
  assert window_count[lane.epoch_window] < WINDOW_LIMIT "window count overflow";
  window_count[lane.epoch_window] := window_count[lane.epoch_window] + 1;
  push_event(h, lane);
end;

ruleset h: handle_t do

  -- transmit engine
  -- software keeps a handle out of use until the operation lost on it is released
  ruleset count: length_t; cookie: boolean do
  rule "open"
    opens > 0 & !operation[h].open & !operation[h].lost_target & !operation[h].lost_window
    & queue_count[h] < QUEUE_DEPTH & fold_count < FOLD_DEPTH
    & forall i: index_t do network[h][i][cookie] = 0 endforall & sent_wire[h][cookie] = 0
  ==>
  var
    event: event_t;
  begin
    opens := opens - 1;
    event := blank_event(open);
    event.count := count;
    event.cookie := cookie;
    steer_open(h, event);
    operation[h].open := true;
    operation[h].cookie := cookie;
    operation[h].count := count;
    operation[h].sent := 0;
    operation[h].before_target := false;
    operation[h].before_window := false;
    for i: index_t do
      operation[h].acked[i] := false;
    endfor;
    ghost[h].local_pending := true;
    ghost[h].remote_pending := true;
    ghost[h].lost := false;
    ghost[h].applied := 0;
  end;
  endruleset;

  -- a count outside 1 to 64, or a second open while the first cannot have closed
  -- a double-bit error on the same handle would hide the duplicate, so that pair is left out
  ruleset duplicate: boolean do
  rule "rejected open"
    bad_opens > 0 & queue_count[h] < QUEUE_DEPTH & fold_count < FOLD_DEPTH
    & (!duplicate | operation[h].open & !corrupt[h] & !ghost[h].lost
       & exists i: index_t do i < operation[h].count & !operation[h].acked[i] endexists)
  ==>
  var
    event: event_t;
  begin
    bad_opens := bad_opens - 1;
    if duplicate then
      event := blank_event(open);
      event.count := 1;
      event.cookie := !operation[h].cookie;
    else
      event := blank_event(open_bad);
    endif;
    steer_open(h, event);
  end;
  endruleset;

  -- the fragment goes on the wire, and its fragment sent event may reach the bank after its ack,
  -- or after the handle has been opened again
  rule "fragment sent"
    operation[h].open & operation[h].sent < operation[h].count
    & (LATE_SENT = 1 | queue_count[h] < QUEUE_DEPTH)
  ==>
  var
    event: event_t;
  begin
    network[h][operation[h].sent][operation[h].cookie] := network[h][operation[h].sent][operation[h].cookie] + 1;
    operation[h].sent := operation[h].sent + 1;
    if LATE_SENT = 1 then
      sent_wire[h][operation[h].cookie] := sent_wire[h][operation[h].cookie] + 1;
    else
      event := blank_event(sent);
      event.cookie := operation[h].cookie;
      push_event(h, event);
    endif;
  end;

  ruleset cookie: boolean do
  rule "fragment sent event"
    sent_wire[h][cookie] > 0 & queue_count[h] < QUEUE_DEPTH
  ==>
  var
    event: event_t;
  begin
    sent_wire[h][cookie] := sent_wire[h][cookie] - 1;
    event := blank_event(sent);
    event.cookie := cookie;
    push_event(h, event);
  end;
  endruleset;

  -- a resend puts a second copy on the wire, and a second ack can come back
  ruleset i: index_t do
  rule "fragment resent"
    resends > 0 & operation[h].open & i < operation[h].sent & queue_count[h] < QUEUE_DEPTH
    & network[h][i][operation[h].cookie] < 2
  ==>
  var
    event: event_t;
  begin
    resends := resends - 1;
    network[h][i][operation[h].cookie] := network[h][i][operation[h].cookie] + 1;
    event := blank_event(resend);
    event.index := i;
    event.cookie := operation[h].cookie;
    push_event(h, event);
  end;
  endruleset;

  -- any ack on the wire, in any order, late ones included
  ruleset i: index_t; cookie: boolean do
  rule "ack"
    network[h][i][cookie] > 0 & queue_count[h] < QUEUE_DEPTH
  ==>
  var
    event: event_t;
  begin
    network[h][i][cookie] := network[h][i][cookie] - 1;
    event := blank_event(ack);
    event.index := i;
    event.cookie := cookie;
    push_event(h, event);
    if operation[h].open & operation[h].cookie = cookie then
      operation[h].acked[i] := true;
    endif;
  end;
  endruleset;

  rule "double-bit error"
    double_bit_errors > 0 & !corrupt[h]
  ==>
  begin
    double_bit_errors := double_bit_errors - 1;
    corrupt[h] := true;
  end;

  -- bank applies one event to the handle word
  rule "bank"
    queue_count[h] > 0 & retire_count[h] < RETIRE_DEPTH
  ==>
  var
    event: event_t;
    result: retire_t;
  begin
    event := queue[h][0];
    pop_event(h);
    result := blank_retire();

    if corrupt[h] & HANDLE_FLAGS = 0 then
      corrupt[h] := false;
      if word[h].open | event.kind = open & operation[h].open & event.cookie = operation[h].cookie then
        ghost[h].local_pending := false;
        ghost[h].remote_pending := false;
        ghost[h].cover_target := false;
        ghost[h].cover_window := false;
        ghost[h].lost := true;
      endif;
      close_word(h);
      result.completion := true;
      result.uncorrectable := true;
      push_retire(h, result);

    -- open and local-count flags kept in flip-flops beside the word say what was lost
    elsif corrupt[h] then
      corrupt[h] := false;
      if word[h].open then
        ghost[h].local_pending := false;
        ghost[h].remote_pending := false;
        ghost[h].cover_target := false;
        ghost[h].cover_window := false;
        ghost[h].lost := true;
        result.completion := true;
        result.uncorrectable := true;
        result.target_held := word[h].local > 0;
        result.window_held := word[h].remote > 0;
        if event.kind = open | event.kind = open_bad then
          result.decrement_target := true;
          result.decrement_window := true;
          result.epoch_target := event.epoch_target;
          result.epoch_window := event.epoch_window;
        endif;
        push_retire(h, result);
        close_word(h);
      elsif event.kind = open then
        word[h].open := true;
        word[h].local := event.count;
        word[h].remote := event.count;
        word[h].epoch_target := event.epoch_target;
        word[h].epoch_window := event.epoch_window;
        word[h].cookie := event.cookie;
        for i: index_t do
          word[h].acked[i] := i >= event.count;
        endfor;
      elsif event.kind = open_bad then
        result.decrement_target := true;
        result.decrement_window := true;
        result.epoch_target := event.epoch_target;
        result.epoch_window := event.epoch_window;
        push_retire(h, result);
      endif;

    else
      switch event.kind
      case open:
        if word[h].open then
          assert event.cookie != operation[h].cookie "open finds its handle open";
          result.decrement_target := true;
          result.decrement_window := true;
          result.epoch_target := event.epoch_target;
          result.epoch_window := event.epoch_window;
          push_retire(h, result);
        else
          word[h].open := true;
          word[h].local := event.count;
          word[h].remote := event.count;
          word[h].epoch_target := event.epoch_target;
          word[h].epoch_window := event.epoch_window;
          word[h].cookie := event.cookie;
          for i: index_t do
            word[h].acked[i] := i >= event.count;
          endfor;
        endif;

      case open_bad:
        result.decrement_target := true;
        result.decrement_window := true;
        result.epoch_target := event.epoch_target;
        result.epoch_window := event.epoch_window;
        push_retire(h, result);

      case sent:
        -- only an event of the operation that software still has open may change the handle
        if !word[h].open then
          assert !live(h, event.cookie) "fragment sent finds its handle closed";
        elsif word[h].cookie != event.cookie & SENT_COOKIE = 1 then
          assert !live(h, event.cookie) "fragment sent of the open operation is taken as stale";
        elsif word[h].local = 0 then
          assert !live(h, event.cookie) "fragment sent finds no local count";
        else
          assert live(h, event.cookie) "fragment sent of another operation is applied";
          ghost[h].applied := ghost[h].applied + 1;
          word[h].local := word[h].local - 1;
          if word[h].local = 0 then
            result.decrement_target := true;
            result.epoch_target := word[h].epoch_target;
            ghost[h].local_pending := false;
            ghost[h].cover_target := false;
            if word[h].remote = 0 then
              result.completion := true;
              result.cookie := word[h].cookie;
              close_word(h);
            endif;
            push_retire(h, result);
          endif;
        endif;

      case ack:
        if word[h].open then
          if word[h].cookie = event.cookie & !word[h].acked[event.index] then
            word[h].acked[event.index] := true;
            word[h].remote := word[h].remote - 1;
            if word[h].remote = 0 then
              result.decrement_window := true;
              result.epoch_window := word[h].epoch_window;
              ghost[h].remote_pending := false;
              ghost[h].cover_window := false;
              if word[h].local = 0 | CLOSE_ON_BOTH = 0 then
                result.completion := true;
                result.cookie := word[h].cookie;
                if word[h].local > 0 then
                  result.decrement_target := true;
                  result.epoch_target := word[h].epoch_target;
                  ghost[h].local_pending := false;
                  ghost[h].cover_target := false;
                endif;
                close_word(h);
              endif;
              push_retire(h, result);
            endif;
          endif;
        endif;

      case resend:
      endswitch;
    endif;
  end;

  -- retire record dispatched at the top
  rule "retire"
    retire_count[h] > 0 & (!retire[h][0].decrement_target | decrements[retire[h][0].epoch_target] < HANDLES + BAD_OPENS)
  ==>
  var
    result: retire_t;
  begin
    result := retire[h][0];
    for i: 0..RETIRE_DEPTH-1 do
      if i + 1 < retire_count[h] then
        retire[h][i] := retire[h][i + 1];
      endif;
    endfor;
    undefine retire[h][retire_count[h] - 1];
    retire_count[h] := retire_count[h] - 1;

    if result.decrement_target then
      decrements[result.epoch_target] := decrements[result.epoch_target] + 1;
    endif;
    if result.decrement_window then
      assert window_count[result.epoch_window] > 0 "window decrement without an increment";
      window_count[result.epoch_window] := window_count[result.epoch_window] - 1;
    endif;

    if result.completion then
      if result.uncorrectable then
        -- software takes an error completion as the loss of the operation it has open on the handle
        if HANDLE_FLAGS = 1 then
          assert operation[h].open "error completion for no operation";
        endif;
        if operation[h].open then
          operation[h].open := false;
          operation[h].lost_target := HANDLE_FLAGS = 0 | result.target_held;
          operation[h].lost_window := HANDLE_FLAGS = 0 | result.window_held;
        endif;
      else
        assert operation[h].open & operation[h].cookie = result.cookie "completion for no operation";
        assert forall i: index_t do i >= operation[h].count | operation[h].acked[i] endforall
          "completion before every fragment was acknowledged";
        assert ghost[h].applied = operation[h].count "completion before every fragment sent was applied";
        operation[h].open := false;
      endif;
    endif;
  end;

  -- software releases a lost operation opened before the only outstanding flush of the object,
  -- which may still wait in the request buffer
  ruleset object: object_t do
  rule "release"
    object = target & (pending_target.active | request = target) & operation[h].lost_target
      & operation[h].before_target
    | object = window & (pending_window.active | request = window) & operation[h].lost_window
      & operation[h].before_window
  ==>
  begin
    if object = target then
      operation[h].lost_target := false;
      operation[h].before_target := false;
      owed_target := owed_target + 1;
    else
      operation[h].lost_window := false;
      operation[h].before_window := false;
      owed_window := owed_window + 1;
    endif;
  end;
  endruleset;

endruleset;

-- software flushes an object only when it has no flush of that object outstanding, and
-- marks the operations opened before the request
ruleset object: object_t do
rule "flush request"
  flushes > 0 & request = none
  & (object = target & !pending_target.active | object = window & !pending_window.active)
==>
begin
  flushes := flushes - 1;
  request := object;
  for h: handle_t do
    if object = target then
      ghost[h].cover_target := ghost[h].local_pending;
      operation[h].before_target := operation[h].lost_target | operation[h].open;
    else
      ghost[h].cover_window := ghost[h].remote_pending;
      operation[h].before_window := operation[h].lost_window | operation[h].open;
    endif;
  endfor;
end;
endruleset;

-- a flush toggles its epoch after any open steered at the same edge
rule "take flush"
  request = target & fold_count < FOLD_DEPTH | request = window
==>
begin
  if request = target then
    pending_target.active := true;
    pending_target.epoch := epoch_target;
    pending_target.armed := false;
    push_fold(check, epoch_target);
    epoch_target := !epoch_target;
  else
    pending_window.active := true;
    pending_window.epoch := epoch_window;
    pending_window.armed := false;
    epoch_window := !epoch_window;
  endif;
  request := none;
end;

-- releases reach a flush once it is taken, a target one through the fold behind the check
rule "apply target release"
  pending_target.active & owed_target > 0 & fold_count < FOLD_DEPTH
==>
begin
  owed_target := owed_target - 1;
  push_fold(release, pending_target.epoch);
end;

rule "apply window release"
  pending_window.active & owed_window > 0
==>
begin
  assert window_count[pending_window.epoch] > 0 "release takes a window count below zero";
  window_count[pending_window.epoch] := window_count[pending_window.epoch] - 1;
  owed_window := owed_window - 1;
end;

-- fold queue head: one read-modify-write of the target word
rule "fold update"
  fold_count > 0
==>
var
  entry: fold_entry_t;
begin
  entry := fold[0];
  for i: 0..FOLD_DEPTH-1 do
    if i + 1 < fold_count then
      fold[i] := fold[i + 1];
    endif;
  endfor;
  undefine fold[fold_count - 1];
  fold_count := fold_count - 1;

  switch entry.kind
  case increment:
    target_count[entry.epoch] := (target_count[entry.epoch] + 1) % COUNT_MODULUS;
    report(entry.epoch, false, false);
  case check:
    report(entry.epoch, true, false);
  case release:
    target_count[entry.epoch] := (target_count[entry.epoch] + COUNT_MODULUS - 1) % COUNT_MODULUS;
    report(entry.epoch, false, true);
  endswitch;
end;

-- decrements reach the fold in any order against increments
ruleset e: boolean do
rule "fold decrement"
  decrements[e] > 0
==>
begin
  decrements[e] := decrements[e] - 1;
  target_count[e] := (target_count[e] + COUNT_MODULUS - 1) % COUNT_MODULUS;
  report(e, false, true);
end;
endruleset;

-- window counts are registers, checked every cycle
rule "window flush answer"
  pending_window.active & owed_window = 0 & window_count[pending_window.epoch] = 0
==>
begin
  answer(window);
end;

rule "settled"
  settled()
==>
begin
end;

-- an operation lost to a double-bit error keeps one count of its target and window until released
invariant "counts return to zero"
  settled() -> (target_count[false] + target_count[true]) % COUNT_MODULUS = owed(target)
    & window_count[false] + window_count[true] = owed(window);
