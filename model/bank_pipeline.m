const
  ROWS: 2;
  QUEUE_DEPTH: 2;
  OUT_DEPTH: 4;
  FORWARD_DEPTH: 3;
  TAGS: 2;

type
  row_t: scalarset(ROWS);
  state_t: boolean;
  kind_t: enum { open, ack };
  tag_t: 0..TAGS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  out_index_t: 0..OUT_DEPTH-1;
  out_count_t: 0..OUT_DEPTH;
  write_index_t: 1..FORWARD_DEPTH-1;

  event_t: record
    row: row_t;
    kind: kind_t;
  end;

  read_t: record
    valid: boolean;
    row: row_t;
    kind: kind_t;
    data: state_t;
  end;

  update_t: record
    valid: boolean;
    row: row_t;
    value: state_t;
    output: boolean;
    tag: tag_t;
  end;

  write_t: record
    valid: boolean;
    row: row_t;
    value: state_t;
  end;

  retire_t: record
    valid: boolean;
    ours: boolean;
    tag: tag_t;
  end;

var
  queue: array [queue_index_t] of event_t;
  queue_count: queue_count_t;
  sampled: read_t;
  captured: read_t;
  update: update_t;
  written: array [write_index_t] of write_t;
  memory: array [row_t] of state_t;
  out_queue: array [out_index_t] of tag_t;
  out_count: out_count_t;
  retire: retire_t;
  favour_other: boolean;
  reference: array [row_t] of state_t;
  produced: tag_t;
  expected: tag_t;

-- sequential semantics of one event, with the handle state cut to its open bit
function apply(kind: kind_t; state: state_t): state_t;
begin
  return kind = open;
end;

-- a rejected open or a closing ack leaves a record in the output queue
function emits(state: state_t): boolean;
begin
  return state;
end;

function in_flight(): out_count_t;
var
  total: out_count_t;
begin
  total := out_count;
  if sampled.valid then total := total + 1; endif;
  if captured.valid then total := total + 1; endif;
  if update.valid then total := total + 1; endif;
  return total;
end;

function issues(): boolean;
begin
  return queue_count > 0 & in_flight() < OUT_DEPTH;
end;

-- read data is undefined when the macro writes the row that it reads at the same edge
function collides(): boolean;
begin
  return issues() & update.valid & update.row = queue[0].row;
end;

procedure clear_read(var stage: read_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_write(var stage: write_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_update(var stage: update_t);
begin
  undefine stage;
  stage.valid := false;
end;

startstate
begin
  undefine queue;
  queue_count := 0;
  clear_read(sampled);
  clear_read(captured);
  clear_update(update);
  for i: write_index_t do
    clear_write(written[i]);
  endfor;
  for r: row_t do
    memory[r] := false;
    reference[r] := false;
  endfor;
  undefine out_queue;
  out_count := 0;
  undefine retire;
  retire.valid := false;
  favour_other := false;
  produced := 0;
  expected := 0;
end;

procedure clock_edge(ready: boolean; other: boolean; undefined_data: state_t);
var
  next_sampled: read_t;
  next_update: update_t;
  next_retire: retire_t;
  next_out: array [out_index_t] of tag_t;
  next_out_count: out_count_t;
  state: state_t;
  found: boolean;
  head: event_t;
  issue: boolean;
  bypass: boolean;
begin
  -- consumer takes the retire register
  next_retire := retire;
  if retire.valid & ready then
    if retire.ours then
      assert retire.tag = expected "record lost, duplicated or reordered";
      expected := (expected + 1) % TAGS;
    endif;
    undefine next_retire;
    next_retire.valid := false;
  endif;

  -- merge of the two banks into the retire register
  next_out := out_queue;
  next_out_count := out_count;
  bypass := false;
  if !next_retire.valid then
    if out_count > 0 & !(other & favour_other) then
      next_retire.valid := true;
      next_retire.ours := true;
      next_retire.tag := out_queue[0];
      for i: out_index_t do
        if i + 1 < out_count then
          next_out[i] := out_queue[i + 1];
        endif;
      endfor;
      undefine next_out[out_count - 1];
      next_out_count := out_count - 1;
      favour_other := true;
    elsif out_count = 0 & update.valid & update.output & !(other & favour_other) then
      next_retire.valid := true;
      next_retire.ours := true;
      next_retire.tag := update.tag;
      bypass := true;
      favour_other := true;
    elsif other then
      next_retire.valid := true;
      next_retire.ours := false;
      undefine next_retire.tag;
      favour_other := false;
    endif;
  endif;

  -- write-back into the output queue
  if update.valid & update.output & !bypass then
    assert next_out_count < OUT_DEPTH "output queue overflow";
    next_out[next_out_count] := update.tag;
    next_out_count := next_out_count + 1;
  endif;

  -- macro samples the read address of the queue head
  issue := issues();
  clear_read(next_sampled);
  if issue then
    head := queue[0];
    next_sampled.valid := true;
    next_sampled.row := head.row;
    next_sampled.kind := head.kind;
    if update.valid & update.row = head.row then
      next_sampled.data := undefined_data;
    else
      next_sampled.data := memory[head.row];
    endif;
    for i: queue_index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  endif;

  -- newest matching write forwarded into the update register
  clear_update(next_update);
  if captured.valid then
    found := false;
    if update.valid & update.row = captured.row then
      state := update.value;
      found := true;
    endif;
    for i: write_index_t do
      if !found & written[i].valid then
        if written[i].row = captured.row then
          state := written[i].value;
          found := true;
        endif;
      endif;
    endfor;
    if !found then
      state := captured.data;
    endif;
    assert state = reference[captured.row] "event sees a state that sequential application does not give";
    next_update.valid := true;
    next_update.row := captured.row;
    next_update.value := apply(captured.kind, state);
    next_update.output := emits(state);
    if next_update.output then
      next_update.tag := produced;
      produced := (produced + 1) % TAGS;
    else
      undefine next_update.tag;
    endif;
    reference[captured.row] := next_update.value;
  endif;

  -- macro write and write-back registers
  if update.valid then
    memory[update.row] := update.value;
  endif;
  for i: write_index_t do
    if i > 1 then
      written[FORWARD_DEPTH + 1 - i] := written[FORWARD_DEPTH - i];
    endif;
  endfor;
  clear_write(written[1]);
  if update.valid then
    written[1].valid := true;
    written[1].row := update.row;
    written[1].value := update.value;
  endif;

  captured := sampled;
  sampled := next_sampled;
  update := next_update;
  retire := next_retire;
  out_queue := next_out;
  out_count := next_out_count;

end;

-- one rule is one clock edge, with the inputs of that edge as parameters
ruleset ready: boolean; other: boolean; undefined_data: state_t do

rule "edge without event"
  !undefined_data | collides()
==>
begin
  clock_edge(ready, other, undefined_data);
end;

ruleset row: row_t; kind: kind_t do
rule "edge with event"
  !undefined_data | collides()
==>
begin
  clock_edge(ready, other, undefined_data);

  -- queue write when the bank has a credit for it
  if queue_count < QUEUE_DEPTH then
    queue[queue_count].row := row;
    queue[queue_count].kind := kind;
    queue_count := queue_count + 1;
  endif;
end;
endruleset;

endruleset;

invariant "output queue within depth"
  out_count <= OUT_DEPTH;

liveness "bank drains"
  queue_count = 0 & !sampled.valid & !captured.valid & !update.valid & out_count = 0 & !retire.valid;
