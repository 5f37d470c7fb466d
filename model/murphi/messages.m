const
  ITEMS: 4;
  LANES: 2;
  SLOTS: 4;
  PENDING: 1;
  EVENT_DEPTH: 4;
  FETCH_DEPTH: 4;
  REPLY_DEPTH: 5;

  -- false gives the ordering rules as first written
  release_recorded_slots: true;
  defer_response_clear: true;

type
  item_t: 0..ITEMS-1;
  count_t: 0..ITEMS;
  lane_t: 0..LANES-1;
  ctx_t: 0..1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..SLOTS;
  dir_t: 0..1;
  seq_t: 0..1;
  state_t: 0..ITEMS;
  pending_t: 0..PENDING-1;

  item_record: record
    is_clear: boolean;
    dir: dir_t;
    seq: seq_t;
    accept: boolean;
    expect_state: state_t;
    expect_verdict: boolean;
  end;

  slot_status: enum { FREE, HELD, SENT, FETCHED, SAVED };

  slot_record: record
    status: slot_status;
    item: item_t;
    depends: array [entry_t] of boolean;
  end;

  context_record: record
    used: boolean;
    started: boolean;
    wait: boolean;
    accepted: boolean;
  end;

  lane_record: record
    context: array [ctx_t] of context_record;
    head: ctx_t;
    next: ctx_t;
  end;

  event_record: record
    is_save: boolean;
    slot: slot_t;
    wait: boolean;
  end;

  event_queue: record
    count: 0..EVENT_DEPTH;
    entry: array [0..EVENT_DEPTH-1] of event_record;
  end;

  reply_record: record
    slot: slot_t;
    state: state_t;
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

  pending_record: record
    valid: boolean;
    expect_verdict: boolean;
  end;

var
  item: array [item_t] of item_record;
  arrived: count_t;
  issued: count_t;
  clear_used: boolean;

  slot: array [entry_t] of slot_record;
  lane: array [lane_t] of lane_record;

  fetch_count: 0..FETCH_DEPTH;
  fetch_queue: array [0..FETCH_DEPTH-1] of entry_t;
  event: array [lane_t] of event_queue;
  reply_count: 0..REPLY_DEPTH;
  reply_queue: array [0..REPLY_DEPTH-1] of reply_record;
  done_count: 0..REPLY_DEPTH;
  done_queue: array [0..REPLY_DEPTH-1] of entry_t;

  row: row_record;
  pending: array [pending_t] of pending_record;
  reference: row_record;
  response_matches: count_t;
  decided: count_t;

-- helpers

function slot_dir(s: entry_t): dir_t;
begin
  return item[slot[s].item].dir;
end;

function is_issued(s: entry_t): boolean;
begin
  return slot[s].status = SENT | slot[s].status = FETCHED | slot[s].status = SAVED;
end;

function may_issue(s: entry_t): boolean;
begin
  for t: entry_t do
    if slot[s].depends[t] then
      if s = SLOTS | t = SLOTS then
        if slot[t].status != FREE then return false; end;
      else
        if slot[t].status = HELD then return false; end;
        if is_issued(t) & (slot_dir(t) = slot_dir(s) | (slot_dir(s) = 0 & slot_dir(t) = 1)) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function all_done(): boolean;
begin
  return arrived = ITEMS
    & (forall s: entry_t do slot[s].status = FREE end)
    & fetch_count = 0 & reply_count = 0 & done_count = 0
    & (forall l: lane_t do event[l].count = 0 end);
end;

procedure clear_slot(s: entry_t);
begin
  slot[s].status := FREE;
  undefine slot[s].item;
  for t: entry_t do
    slot[s].depends[t] := false;
  end;
end;

procedure clear_row(var r: row_record);
begin
  for d: dir_t do
    r.side[d].state := 0;
    r.side[d].next_seq := 0;
    r.side[d].busy := false;
    r.side[d].valid := false;
  end;
  r.restarted := false;
  r.match := false;
  r.clear_on_save := false;
end;

procedure initialise();
begin
  undefine item;
  arrived := 0;
  issued := 0;
  clear_used := false;
  for s: entry_t do
    clear_slot(s);
  end;
  for l: lane_t do
    for c: ctx_t do
      lane[l].context[c].used := false;
      undefine lane[l].context[c].started;
      undefine lane[l].context[c].wait;
      undefine lane[l].context[c].accepted;
    end;
    lane[l].head := 0;
    lane[l].next := 0;
    event[l].count := 0;
    undefine event[l].entry;
  end;
  fetch_count := 0;
  undefine fetch_queue;
  reply_count := 0;
  undefine reply_queue;
  done_count := 0;
  undefine done_queue;
  clear_row(row);
  clear_row(reference);
  for p: pending_t do
    pending[p].valid := false;
    undefine pending[p].expect_verdict;
  end;
  response_matches := 0;
  decided := 0;
end;

-- reference: every item fetched, scanned and saved before the next one arrives

procedure reference_item(i: item_t);
var d: dir_t;
begin
  if item[i].is_clear then
    clear_row(reference);
    return;
  end;
  d := item[i].dir;
  if reference.side[d].valid & reference.side[d].next_seq = item[i].seq then
    item[i].expect_state := reference.side[d].state;
  else
    item[i].expect_state := ITEMS;
    if reference.side[d].valid then
      if d = 0 then
        reference.match := false;
        reference.restarted := true;
      elsif !reference.restarted then
        reference.match := false;
      end;
    end;
  end;
  if d = 1 then
    reference.restarted := false;
  end;
  if item[i].accept then
    if d = 0 then
      reference.match := true;
    else
      item[i].expect_verdict := reference.match;
      response_matches := response_matches + 1;
    end;
  end;
  reference.side[d].state := i;
  reference.side[d].next_seq := 1 - item[i].seq;
  reference.side[d].valid := true;
end;

-- condition unit, one operation at a time

procedure decide(verdict: boolean; expect_verdict: boolean);
begin
  if verdict then
    assert expect_verdict "verdict that the ingress order does not give";
  else
    assert !expect_verdict "earned verdict dropped";
  end;
  decided := decided + 1;
end;

procedure decide_pending();
begin
  for p: pending_t do
    if pending[p].valid then
      decide(row.match, pending[p].expect_verdict);
      pending[p].valid := false;
      undefine pending[p].expect_verdict;
    end;
  end;
end;

procedure push_reply(s: slot_t; state: state_t; wait: boolean);
begin
  assert reply_count < REPLY_DEPTH "reply queue overflow";
  reply_queue[reply_count].slot := s;
  reply_queue[reply_count].state := state;
  reply_queue[reply_count].wait := wait;
  reply_count := reply_count + 1;
end;

procedure push_done(s: entry_t);
begin
  assert done_count < REPLY_DEPTH "done queue overflow";
  done_queue[done_count] := s;
  done_count := done_count + 1;
end;

procedure unit_fetch(s: entry_t);
var d: dir_t; state: state_t; i: item_t;
begin
  if s = SLOTS then
    assert slot[s].status = SENT "flow clear that was not issued";
    assert !row.side[0].busy & !row.side[1].busy "flow clear while a direction is busy";
    assert forall p: pending_t do !pending[p].valid end "flow clear with pending matches";
    clear_row(row);
    slot[s].status := SAVED;
    push_done(s);
    return;
  end;

  assert slot[s].status = SENT "fetch for a slot that did not issue one";
  i := slot[s].item;
  d := item[i].dir;
  assert !row.side[d].busy "fetch while its direction is busy";

  if row.side[d].valid & row.side[d].next_seq = item[i].seq then
    state := row.side[d].state;
  else
    state := ITEMS;
    if row.side[d].valid then
      if d = 0 then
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
  if d = 1 then
    row.restarted := false;
  end;
  assert state = item[i].expect_state "fetch returns a state that the ingress order does not give";

  row.side[d].busy := true;
  slot[s].status := FETCHED;
  push_reply(s, state, d = 1 & row.side[0].busy);
end;

procedure unit_accept(s: slot_t; wait: boolean);
var d: dir_t; i: item_t; placed: boolean;
begin
  assert slot[s].status = FETCHED "accept from a slot that is not scanning";
  i := slot[s].item;
  d := item[i].dir;
  assert row.side[d].busy "accept while its direction is not busy";
  if d = 0 then
    row.match := true;
  elsif row.clear_on_save then
    decide(false, item[i].expect_verdict);
  elsif row.match then
    decide(true, item[i].expect_verdict);
  elsif !wait | !row.side[0].busy then
    decide(false, item[i].expect_verdict);
  else
    placed := false;
    for p: pending_t do
      if !placed & !pending[p].valid then
        pending[p].valid := true;
        pending[p].expect_verdict := item[i].expect_verdict;
        placed := true;
      end;
    end;
    if !placed then
      decided := decided + 1;
    end;
  end;
end;

procedure unit_save(s: slot_t);
var d: dir_t; i: item_t;
begin
  assert slot[s].status = FETCHED "save from a slot that is not scanning";
  i := slot[s].item;
  d := item[i].dir;
  assert row.side[d].busy "save while its direction is not busy";
  row.side[d].state := i;
  row.side[d].next_seq := 1 - item[i].seq;
  row.side[d].valid := true;
  row.side[d].busy := false;
  if d = 0 then
    decide_pending();
    if row.clear_on_save then
      row.match := false;
      row.clear_on_save := false;
    end;
  end;
  slot[s].status := SAVED;
  push_done(s);
end;

-- ingress

ruleset l: lane_t; d: dir_t; q: seq_t; a: boolean do
  rule "segment arrives"
    arrived < ITEMS & slot[l * 2 + lane[l].next].status = FREE
  ==>
  var s: slot_t; i: item_t;
  begin
    i := arrived;
    s := l * 2 + lane[l].next;
    assert !lane[l].context[lane[l].next].used "free slot whose lane context is still in use";

    item[i].is_clear := false;
    item[i].dir := d;
    item[i].seq := q;
    item[i].accept := a;
    reference_item(i);

    slot[s].item := i;
    for t: entry_t do
      slot[s].depends[t] := slot[t].status != FREE;
    end;
    slot[s].status := HELD;

    lane[l].context[lane[l].next].used := true;
    lane[l].context[lane[l].next].started := false;
    lane[l].context[lane[l].next].accepted := false;
    lane[l].next := 1 - lane[l].next;
    arrived := arrived + 1;
  end;
end;

rule "flow clear arrives"
  arrived < ITEMS & !clear_used & slot[SLOTS].status = FREE
==>
var i: item_t;
begin
  i := arrived;
  item[i].is_clear := true;
  undefine item[i].dir;
  undefine item[i].seq;
  undefine item[i].accept;
  reference_item(i);
  slot[SLOTS].item := i;
  for t: entry_t do
    slot[SLOTS].depends[t] := slot[t].status != FREE;
  end;
  slot[SLOTS].status := HELD;
  clear_used := true;
  arrived := arrived + 1;
end;

-- dispatcher

ruleset s: entry_t do
  rule "fetch issues"
    slot[s].status = HELD & fetch_count < FETCH_DEPTH & may_issue(s)
  ==>
  begin
    assert slot[s].item = issued "fetches of one flow leave out of ingress order";
    issued := issued + 1;
    fetch_queue[fetch_count] := s;
    fetch_count := fetch_count + 1;
    slot[s].status := SENT;
  end;
end;

rule "start field reaches the lane"
  reply_count > 0
==>
var s: slot_t; l: lane_t; c: ctx_t;
begin
  s := reply_queue[0].slot;
  l := s / 2;
  c := s % 2;
  assert lane[l].context[c].used & !lane[l].context[c].started "start field for a context that does not wait for one";
  lane[l].context[c].started := true;
  lane[l].context[c].wait := reply_queue[0].wait;
  for k: 0..REPLY_DEPTH-2 do
    if k + 1 < reply_count then
      reply_queue[k] := reply_queue[k + 1];
    end;
  end;
  reply_count := reply_count - 1;
  undefine reply_queue[reply_count];
end;

rule "save done reaches the dispatcher"
  done_count > 0
==>
var s: entry_t;
begin
  s := done_queue[0];
  assert slot[s].status = SAVED "save done for a slot that has no save";
  if s < SLOTS then
    assert !lane[s / 2].context[s % 2].used "save done before the lane released its context";
  end;
  clear_slot(s);
  if release_recorded_slots then
    for t: entry_t do
      slot[t].depends[s] := false;
    end;
  end;
  for k: 0..REPLY_DEPTH-2 do
    if k + 1 < done_count then
      done_queue[k] := done_queue[k + 1];
    end;
  end;
  done_count := done_count - 1;
  undefine done_queue[done_count];
end;

-- lanes

ruleset l: lane_t do
  rule "lane emits an event"
    lane[l].context[lane[l].head].used & lane[l].context[lane[l].head].started
  ==>
  var c: ctx_t; s: slot_t; n: 0..EVENT_DEPTH;
  begin
    c := lane[l].head;
    s := l * 2 + c;
    n := event[l].count;
    assert n < EVENT_DEPTH "event queue overflow";
    event[l].entry[n].slot := s;
    if item[slot[s].item].accept & !lane[l].context[c].accepted then
      event[l].entry[n].is_save := false;
      event[l].entry[n].wait := lane[l].context[c].wait;
      lane[l].context[c].accepted := true;
    else
      event[l].entry[n].is_save := true;
      event[l].entry[n].wait := false;
      lane[l].context[c].used := false;
      undefine lane[l].context[c].started;
      undefine lane[l].context[c].wait;
      undefine lane[l].context[c].accepted;
      lane[l].head := 1 - c;
    end;
    event[l].count := n + 1;
  end;
end;

-- condition unit input arbitration

rule "unit takes a fetch"
  fetch_count > 0
==>
begin
  unit_fetch(fetch_queue[0]);
  for k: 0..FETCH_DEPTH-2 do
    if k + 1 < fetch_count then
      fetch_queue[k] := fetch_queue[k + 1];
    end;
  end;
  fetch_count := fetch_count - 1;
  undefine fetch_queue[fetch_count];
end;

ruleset l: lane_t do
  rule "unit takes an event"
    event[l].count > 0
  ==>
  begin
    if event[l].entry[0].is_save then
      unit_save(event[l].entry[0].slot);
    else
      unit_accept(event[l].entry[0].slot, event[l].entry[0].wait);
    end;
    for k: 0..EVENT_DEPTH-2 do
      if k + 1 < event[l].count then
        event[l].entry[k] := event[l].entry[k + 1];
      end;
    end;
    event[l].count := event[l].count - 1;
    undefine event[l].entry[event[l].count];
  end;
end;

rule "run ends"
  all_done()
==>
begin
  initialise();
end;

startstate "reset"
begin
  initialise();
end;

-- ownership

invariant "one scanning segment per direction"
  forall d: dir_t do
    (row.side[d].busy -> exists s: slot_t do slot[s].status = FETCHED & slot_dir(s) = d end)
    & (forall s: slot_t do forall t: slot_t do
        (s != t & slot[s].status = FETCHED & slot[t].status = FETCHED & slot_dir(s) = d) -> slot_dir(t) != d
      end end)
    & (forall s: slot_t do (slot[s].status = FETCHED & slot_dir(s) = d) -> row.side[d].busy end)
  end;

invariant "request fetch never meets a scanning response"
  forall s: slot_t do forall t: slot_t do
    (slot[s].status = FETCHED & slot[t].status = FETCHED & slot_dir(s) = 0) -> slot_dir(t) = 0 | slot[s].item < slot[t].item
  end end;

-- pending matches never outlive the request scan

invariant "pending entries wait for a busy request"
  forall p: pending_t do pending[p].valid -> row.side[0].busy end;

-- data at the end of a run

invariant "last save wins"
  all_done() ->
    (forall d: dir_t do
      row.side[d].valid = reference.side[d].valid
      & (row.side[d].valid -> row.side[d].state = reference.side[d].state & row.side[d].next_seq = reference.side[d].next_seq)
    end)
    & row.match = reference.match & row.restarted = reference.restarted & !row.clear_on_save;

invariant "every response match decided once"
  all_done() -> decided = response_matches & forall p: pending_t do !pending[p].valid end;

liveness "every run completes"
  all_done();
