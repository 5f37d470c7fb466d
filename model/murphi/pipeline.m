const
  FLOWS: 2;
  PENDING: 2;
  FETCH_DEPTH: 1;
  EVENT_DEPTH: 1;
  QUEUES: 2;
  EXPECT_DEPTH: 6;
  INITIAL: 2;
  BANK_WAIT_LIMIT: 2;

  -- false gives the ordering rules as first written
  defer_response_clear: true;

type
  flow_t: 0..FLOWS-1;
  dir_t: 0..1;
  seq_t: 0..1;
  state_t: 0..INITIAL;
  queue_t: 0..QUEUES-1;
  pending_t: 0..PENDING-1;
  choice_t: 0..QUEUES+1;

  op_kind: enum { FETCH, ACCEPT, SAVE, REPLAY };
  outcome_t: enum { NONE, VERDICT, DROP, DROP_FULL, INSERT };

  op_record: record
    kind: op_kind;
    flow: flow_t;
    dir: dir_t;
    wait: boolean;
  end;

  direction_record: record
    state: state_t;
    next_seq: seq_t;
    busy: boolean;
    valid: boolean;
  end;

  row_record: record
    side: array [dir_t] of direction_record;
    restarted: boolean;
    match: boolean;
    clear_on_save: boolean;
  end;

  read_stage: record
    valid: boolean;
    op: op_record;
  end;

  decide_stage: record
    valid: boolean;
    op: op_record;
    entry: row_record;
  end;

  write_stage: record
    valid: boolean;
    op: op_record;
    row: row_record;
    writes: boolean;
    outcome: outcome_t;
    reply_state: state_t;
    reply_wait: boolean;
    slot: pending_t;
  end;

  pending_record: record
    valid: boolean;
    flow: flow_t;
    written: boolean;
  end;

  pending_array: array [pending_t] of pending_record;

  queue_record: record
    count: 0..FETCH_DEPTH;
    entry: array [0..FETCH_DEPTH-1] of op_record;
  end;

  segment_status: enum { IDLE, FETCHING, SCANNING, SAVING };

  segment_record: record
    status: segment_status;
    seq: seq_t;
    queue: queue_t;
    accept: boolean;
    accepted: boolean;
    wait: boolean;
  end;

  expect_record: record
    flow: flow_t;
    outcome: outcome_t;
  end;

  reply_record: record
    valid: boolean;
    state: state_t;
    wait: boolean;
  end;

var
  bank: array [flow_t] of row_record;
  pending: pending_array;
  r: read_stage;
  d: decide_stage;
  w: write_stage;
  bank_wait: 0..BANK_WAIT_LIMIT+1;
  replay_wait: 0..PENDING+2;
  verdict_full: boolean;

  fetch_queue: queue_record;
  event_queue: array [queue_t] of queue_record;
  segment: array [flow_t] of array [dir_t] of segment_record;

  shadow: array [flow_t] of row_record;
  shadow_pending: pending_array;
  expect_count: 0..EXPECT_DEPTH;
  expect: array [0..EXPECT_DEPTH-1] of expect_record;
  expect_reply: array [flow_t] of array [dir_t] of reply_record;

-- one operation on a row, shared by the pipeline and the reference

procedure operate(op: op_record; var row: row_record; full: boolean;
                  var outcome: outcome_t; var reply_state: state_t; var reply_wait: boolean);
var e: direction_record;
begin
  outcome := NONE;
  undefine reply_state;
  undefine reply_wait;
  e := row.side[op.dir];
  switch op.kind
  case FETCH:
    assert !e.busy "fetch while its direction is busy";
    if e.valid & e.next_seq = segment[op.flow][op.dir].seq then
      reply_state := e.state;
    else
      reply_state := INITIAL;
      if e.valid then
        if op.dir = 0 then
          row.match := false;
          row.restarted := true;
        elsif !row.restarted then
          if defer_response_clear & row.side[0].busy then
            row.clear_on_save := true;
          else
            row.match := false;
          end;
        end;
      end;
    end;
    if op.dir = 1 then
      row.restarted := false;
    end;
    row.side[op.dir].busy := true;
    reply_wait := op.dir = 1 & row.side[0].busy;
  case ACCEPT:
    assert e.busy "accept while its direction is not busy";
    if op.dir = 0 then
      row.match := true;
    elsif row.clear_on_save then
      outcome := DROP;
    elsif row.match then
      outcome := VERDICT;
    elsif !op.wait | !row.side[0].busy then
      outcome := DROP;
    elsif full then
      outcome := DROP_FULL;
    else
      outcome := INSERT;
    end;
  case SAVE:
    assert e.busy "save while its direction is not busy";
    row.side[op.dir].state := segment[op.flow][op.dir].seq;
    row.side[op.dir].next_seq := 1 - segment[op.flow][op.dir].seq;
    row.side[op.dir].valid := true;
    row.side[op.dir].busy := false;
    if op.dir = 0 & row.clear_on_save then
      row.match := false;
      row.clear_on_save := false;
    end;
  else
    error "unexpected operation";
  end;
end;

function writes_row(op: op_record): boolean;
begin
  return op.kind = FETCH | op.kind = SAVE | (op.kind = ACCEPT & op.dir = 0);
end;

function is_full(p: pending_array): boolean;
begin
  return forall i: pending_t do p[i].valid end;
end;

function has_pending(p: pending_array; f: flow_t): boolean;
begin
  return exists i: pending_t do p[i].valid & p[i].flow = f end;
end;

procedure push_expect(f: flow_t; o: outcome_t);
begin
  assert expect_count < EXPECT_DEPTH "expected decision queue overflow";
  expect[expect_count].flow := f;
  expect[expect_count].outcome := o;
  expect_count := expect_count + 1;
end;

procedure check_decision(f: flow_t; o: outcome_t);
begin
  assert expect_count > 0 "decision that the reference did not make";
  assert expect[0].flow = f & expect[0].outcome = o "decision differs from one operation at a time";
  for k: 0..EXPECT_DEPTH-2 do
    if k + 1 < expect_count then
      expect[k] := expect[k + 1];
    end;
  end;
  expect_count := expect_count - 1;
  undefine expect[expect_count];
end;

-- reference: the same operation executed alone, in arbitration order

procedure reference(op: op_record);
var o: outcome_t; s: state_t; wt: boolean; placed: boolean;
begin
  if op.kind = SAVE & op.dir = 0 then
    for i: pending_t do
      if shadow_pending[i].valid & shadow_pending[i].flow = op.flow then
        if shadow[op.flow].match then
          push_expect(op.flow, VERDICT);
        else
          push_expect(op.flow, DROP);
        end;
        shadow_pending[i].valid := false;
        undefine shadow_pending[i].flow;
      end;
    end;
  end;
  operate(op, shadow[op.flow], is_full(shadow_pending), o, s, wt);
  if op.kind = FETCH then
    expect_reply[op.flow][op.dir].valid := true;
    expect_reply[op.flow][op.dir].state := s;
    expect_reply[op.flow][op.dir].wait := wt;
  end;
  if o = INSERT then
    placed := false;
    for i: pending_t do
      if !placed & !shadow_pending[i].valid then
        shadow_pending[i].valid := true;
        shadow_pending[i].flow := op.flow;
        placed := true;
      end;
    end;
  elsif o != NONE then
    push_expect(op.flow, o);
  end;
end;

procedure pop(var q: queue_record);
begin
  for k: 0..FETCH_DEPTH-1 do
    if k + 1 < q.count then
      q.entry[k] := q.entry[k + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push(var q: queue_record; op: op_record);
begin
  assert q.count < FETCH_DEPTH "queue overflow";
  q.entry[q.count] := op;
  q.count := q.count + 1;
end;

procedure clear_row(var row: row_record);
begin
  for i: dir_t do
    row.side[i].state := 0;
    row.side[i].next_seq := 0;
    row.side[i].busy := false;
    row.side[i].valid := false;
  end;
  row.restarted := false;
  row.match := false;
  row.clear_on_save := false;
end;

-- write back, outputs to the dispatcher and egress

procedure write_back();
var f: flow_t; i: dir_t;
begin
  f := w.op.flow;
  i := w.op.dir;
  if w.writes then
    bank[f] := w.row;
  end;
  switch w.op.kind
  case FETCH:
    assert segment[f][i].status = FETCHING "reply for a direction that has no fetch";
    assert expect_reply[f][i].valid "reply that the reference did not give";
    assert w.reply_state = expect_reply[f][i].state & w.reply_wait = expect_reply[f][i].wait "reply differs from one operation at a time";
    undefine expect_reply[f][i];
    expect_reply[f][i].valid := false;
    segment[f][i].status := SCANNING;
    segment[f][i].wait := w.reply_wait;
  case ACCEPT:
    if w.outcome = INSERT then
      assert pending[w.slot].valid & !pending[w.slot].written "pending entry written twice";
      pending[w.slot].written := true;
    elsif w.outcome != NONE then
      check_decision(f, w.outcome);
    end;
  case REPLAY:
    check_decision(f, w.outcome);
  case SAVE:
    assert segment[f][i].status = SAVING "save done for a direction that has no save";
    if i = 0 then
      assert !has_pending(pending, f) "request save done before its pending matches were decided";
    end;
    segment[f][i].status := IDLE;
    undefine segment[f][i].seq;
    undefine segment[f][i].queue;
    undefine segment[f][i].accept;
    undefine segment[f][i].accepted;
    undefine segment[f][i].wait;
  end;
  if w.outcome = VERDICT then
    verdict_full := true;
  end;
end;

-- one clock cycle

ruleset choice: choice_t do
  rule "clock"
    (r.valid | d.valid | w.valid | fetch_queue.count > 0 | exists q: queue_t do event_queue[q].count > 0 end)
    & (choice = 0 -> (fetch_queue.count = 0 & forall q: queue_t do event_queue[q].count = 0 end))
    & (choice = 1 -> fetch_queue.count > 0)
    & (choice >= 2 -> event_queue[choice - 2].count > 0)
  ==>
  var
    old_w: write_stage;
    old_d: decide_stage;
    d_moves: boolean;
    r_moves: boolean;
    p: pending_t;
    found: boolean;
    entry: row_record;
    op: op_record;
  begin
    if !(w.valid & w.outcome = VERDICT & verdict_full) then
      old_w := w;
      old_d := d;

      if w.valid then
        write_back();
      end;
      w.valid := false;
      undefine w.op;
      undefine w.row;
      undefine w.writes;
      undefine w.outcome;
      undefine w.reply_state;
      undefine w.reply_wait;
      undefine w.slot;

      -- decide, or replay one pending entry of a request save
      d_moves := false;
      if old_d.valid & old_d.op.kind = SAVE & old_d.op.dir = 0 & has_pending(pending, old_d.op.flow) then
        replay_wait := replay_wait + 1;
      else
        replay_wait := 0;
      end;
      if old_d.valid then
        if old_d.op.kind = SAVE & old_d.op.dir = 0 & has_pending(pending, old_d.op.flow) then
          found := false;
          for i: pending_t do
            if !found & pending[i].valid & pending[i].flow = old_d.op.flow then
              found := true;
              p := i;
            end;
          end;
          -- the entry's payload is written one cycle after its slot is taken
          if pending[p].written then
            w.valid := true;
            w.op.kind := REPLAY;
            w.op.flow := old_d.op.flow;
            w.op.dir := 1;
            w.op.wait := true;
            w.writes := false;
            if old_d.entry.match then
              w.outcome := VERDICT;
            else
              w.outcome := DROP;
            end;
            pending[p].valid := false;
            undefine pending[p].flow;
            undefine pending[p].written;
          end;
        else
          w.valid := true;
          w.op := old_d.op;
          w.row := old_d.entry;
          operate(old_d.op, w.row, is_full(pending), w.outcome, w.reply_state, w.reply_wait);
          w.writes := writes_row(old_d.op);
          if w.outcome = INSERT then
            found := false;
            for i: pending_t do
              if !found & !pending[i].valid then
                found := true;
                pending[i].valid := true;
                pending[i].flow := old_d.op.flow;
                pending[i].written := false;
                w.slot := i;
              end;
            end;
          end;
          d_moves := true;
        end;
      end;

      -- read the bank, or take the row from a later stage
      r_moves := false;
      if r.valid & (!old_d.valid | d_moves) then
        if old_d.valid & old_d.op.flow = r.op.flow then
          entry := w.row;
          r_moves := true;
        elsif old_w.valid & old_w.op.kind != REPLAY & old_w.op.flow = r.op.flow then
          entry := old_w.row;
          r_moves := true;
        elsif old_w.valid & old_w.writes then
          bank_wait := bank_wait + 1;
        else
          entry := bank[r.op.flow];
          r_moves := true;
        end;
      end;
      if r_moves then
        d.valid := true;
        d.op := r.op;
        d.entry := entry;
        bank_wait := 0;
      elsif d_moves then
        d.valid := false;
        undefine d.op;
        undefine d.entry;
      end;

      -- arbitration
      if r_moves then
        r.valid := false;
        undefine r.op;
      end;
      if !r.valid & choice != 0 then
        if choice = 1 then
          op := fetch_queue.entry[0];
          pop(fetch_queue);
        else
          op := event_queue[choice - 2].entry[0];
          pop(event_queue[choice - 2]);
        end;
        r.valid := true;
        r.op := op;
        reference(op);
      end;
    end;
  end;
end;

rule "egress takes the verdict"
  verdict_full
==>
begin
  verdict_full := false;
end;

-- dispatcher and lanes, reduced to what the unit sees

ruleset f: flow_t; i: dir_t; q: seq_t; a: boolean do
  rule "fetch"
    segment[f][i].status = IDLE & fetch_queue.count < FETCH_DEPTH
    & (i = 0 -> segment[f][1].status = IDLE)
    & (f = 1 -> q = 0 & !a)
  ==>
  var op: op_record;
  begin
    segment[f][i].status := FETCHING;
    segment[f][i].seq := q;
    segment[f][i].queue := i;
    segment[f][i].accept := a;
    segment[f][i].accepted := false;
    op.kind := FETCH;
    op.flow := f;
    op.dir := i;
    op.wait := false;
    push(fetch_queue, op);
  end;
end;

ruleset f: flow_t; i: dir_t do
  rule "lane event"
    segment[f][i].status = SCANNING & event_queue[segment[f][i].queue].count < EVENT_DEPTH
  ==>
  var op: op_record;
  begin
    op.flow := f;
    op.dir := i;
    if segment[f][i].accept & !segment[f][i].accepted then
      op.kind := ACCEPT;
      op.wait := segment[f][i].wait;
      segment[f][i].accepted := true;
    else
      op.kind := SAVE;
      op.wait := false;
      segment[f][i].status := SAVING;
    end;
    push(event_queue[segment[f][i].queue], op);
  end;
end;

startstate "reset"
begin
  for f: flow_t do
    clear_row(bank[f]);
    clear_row(shadow[f]);
    for i: dir_t do
      segment[f][i].status := IDLE;
      undefine segment[f][i].seq;
      undefine segment[f][i].queue;
      undefine segment[f][i].accept;
      undefine segment[f][i].accepted;
      undefine segment[f][i].wait;
      undefine expect_reply[f][i];
      expect_reply[f][i].valid := false;
    end;
  end;
  for i: pending_t do
    pending[i].valid := false;
    undefine pending[i].flow;
    undefine pending[i].written;
    shadow_pending[i].valid := false;
    undefine shadow_pending[i].flow;
    undefine shadow_pending[i].written;
  end;
  r.valid := false;
  undefine r.op;
  d.valid := false;
  undefine d.op;
  undefine d.entry;
  w.valid := false;
  undefine w.op;
  undefine w.row;
  undefine w.writes;
  undefine w.outcome;
  undefine w.reply_state;
  undefine w.reply_wait;
  undefine w.slot;
  bank_wait := 0;
  replay_wait := 0;
  verdict_full := false;
  fetch_queue.count := 0;
  undefine fetch_queue.entry;
  for q: queue_t do
    event_queue[q].count := 0;
    undefine event_queue[q].entry;
  end;
  expect_count := 0;
  undefine expect;
end;

invariant "bank conflict wait is bounded"
  bank_wait <= BANK_WAIT_LIMIT;

invariant "replay holds the decide stage one cycle per entry"
  replay_wait <= PENDING + 1;

invariant "busy bits agree with the lanes"
  !r.valid & !d.valid & !w.valid ->
    forall f: flow_t do forall i: dir_t do
      bank[f].side[i].busy = (segment[f][i].status = SCANNING | segment[f][i].status = SAVING)
    end end;

invariant "rows and pending buffer match one operation at a time"
  !r.valid & !d.valid & !w.valid ->
    (forall f: flow_t do bank[f] = shadow[f] end)
    & (forall i: pending_t do
        pending[i].valid = shadow_pending[i].valid
        & (pending[i].valid -> pending[i].flow = shadow_pending[i].flow & pending[i].written)
      end)
    & expect_count = 0;

invariant "pending entries wait for a busy request"
  forall i: pending_t do
    pending[i].valid -> bank[pending[i].flow].side[0].busy
      | (d.valid & d.op.kind = SAVE & d.op.dir = 0 & d.op.flow = pending[i].flow)
      | (w.valid & w.op.flow = pending[i].flow)
  end;
