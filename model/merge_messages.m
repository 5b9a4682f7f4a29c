-- Merge of both planes' copies by sequence number: park, release, expiry

const
  FLOWS: 1;
  SEQ: 8;
  WINDOW: 3;
  LAG: 3;
  SLOTS: 2;
  FIFO: 2;

  -- design choices; the fault runs of make model change them
  -- HANDOFF 0 parks a d = 0 header of a drained flow, 1 hands it to the
  -- engine unless the engine still has copies behind E to free, 2 always
  HANDOFF: 0;
  LOOKUP_CANCEL: true;
  HOLD_COVERS_DELAY: true;
  MARKER_REPLACE: true;
  WAITING_PARKS: true;
  READ_AFTER_WRITE: true;
  -- RUN_COPIES keeps the run of a flow's parked copies; RUN_CLEAR ends it at
  -- a park that does not extend it
  RUN_COPIES: true;
  RUN_CLEAR: true;
  -- MARKER_YIELDS lets a flow that starts to park give a pending marker up
  -- for a run. The design does so once the flow has measured a delay, which
  -- the model leaves open, so a header may take either branch.
  MARKER_YIELDS: true;

type
  flow_t: scalarset(FLOWS);
  seq_t: 0..SEQ-1;
  plane_t: scalarset(2);
  slot_t: scalarset(SLOTS);
  queue_t: 0..SLOTS-1;
  count_t: 0..SLOTS;

  cell_t: enum { Unsent, Live, Released, Skipped };
  slot_state_t: enum { Free, Reserved, Full };
  mode_t: enum { Idle, Drain, Search };
  answer_t: enum { None, Hit, Miss };

  channel_t: record
    count: 0..LAG-1;
    entry: array [0..LAG-2] of seq_t;
  end;

  entry_t: record
    learn: boolean;
    expect: seq_t;
    parked: count_t;
    armed: boolean;
    pending: boolean;
    rejecting: boolean;
    stale: boolean;
    marker: boolean;
    marker_seq: seq_t;
    run: boolean;
    run_start: seq_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    flow: flow_t;
    seq: seq_t;
    data_flow: flow_t;
    data_seq: seq_t;
  end;

  write_t: record
    slot: slot_t;
    flow: flow_t;
    seq: seq_t;
  end;

  engine_t: record
    mode: mode_t;
    flow: flow_t;
    expect: seq_t;
    behind: boolean;
    answer: answer_t;
    asked: seq_t;
    skips: 0..WINDOW;
  end;

  ghost_t: record
    next: seq_t;
    status: array [seq_t] of cell_t;
    marker_current: boolean;
  end;

var
  channel: array [plane_t] of array [flow_t] of channel_t;
  table: array [flow_t] of entry_t;
  park: array [slot_t] of slot_rec_t;
  writes: array [queue_t] of write_t;
  write_count: 0..SLOTS;
  engine: engine_t;
  fifo: 0..FIFO;
  ghost: array [flow_t] of ghost_t;


-- helpers

function add(s: seq_t; n: 0..SEQ): seq_t;
begin
  return (s + n) % SEQ;
end;

function distance(s: seq_t; base: seq_t): seq_t;
begin
  return (s + SEQ - base) % SEQ;
end;

function owned(f: flow_t): boolean;
begin
  return engine.mode != Idle & engine.flow = f;
end;

function current(f: flow_t): seq_t;
begin
  if owned(f) then
    return engine.expect;
  end;
  return table[f].expect;
end;

function copies(f: flow_t; s: seq_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if park[i].state != Free & park[i].flow = f & park[i].seq = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function parked_of(f: flow_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if park[i].state != Free & park[i].flow = f then
      n := n + 1;
    end;
  end;
  return n;
end;

function all_written(f: flow_t; s: seq_t): boolean;
begin
  return forall i: slot_t do
    !(park[i].state = Reserved & park[i].flow = f & park[i].seq = s)
  end;
end;

function in_flight(f: flow_t; s: seq_t): boolean;
begin
  return exists p: plane_t do
    exists k: 0..LAG-2 do
      k < channel[p][f].count & channel[p][f].entry[k] = s
    end
  end;
end;

function late_copy_in_flight(f: flow_t): boolean;
begin
  return exists s: seq_t do
    in_flight(f, s) & (ghost[f].status[s] = Released | ghost[f].status[s] = Skipped)
  end;
end;

-- age in send order, 0 for the newest cell
function age(f: flow_t; s: seq_t): seq_t;
begin
  return distance(add(ghost[f].next, SEQ - 1), s);
end;


-- release into the egress FIFO

procedure release(f: flow_t; s: seq_t);
begin
  switch ghost[f].status[s]
    case Unsent:   error "released a cell that was never sent";
    case Released: error "released a cell twice";
    case Skipped:  error "released a cell after a newer one";
  end;

  ghost[f].status[s] := Released;
  for t: seq_t do
    if ghost[f].status[t] = Live & age(f, t) > age(f, s) then
      ghost[f].status[t] := Skipped;
    end;
  end;

  assert fifo < FIFO "egress FIFO overflow";
  fifo := fifo + 1;

  -- marker, which shares its fields with the run
  if !table[f].marker & (!RUN_COPIES | table[f].parked = 0) then
    table[f].marker := true;
    table[f].marker_seq := s;
    ghost[f].marker_current := true;
  elsif MARKER_REPLACE & table[f].marker & table[f].marker_seq = s then
    ghost[f].marker_current := true;
  end;
end;

procedure clear_marker(f: flow_t);
begin
  table[f].marker := false;
  undefine table[f].marker_seq;
  undefine ghost[f].marker_current;
end;

procedure end_run(f: flow_t);
begin
  table[f].run := false;
  undefine table[f].run_start;
end;

procedure reject(f: flow_t);
begin
  if table[f].parked = 0 then
    table[f].rejecting := true;
  end;
end;

procedure free_copies(f: flow_t; s: seq_t);
begin
  for i: slot_t do
    if park[i].state != Free & park[i].flow = f & park[i].seq = s then
      if park[i].state = Full then
        assert park[i].data_flow = f & park[i].data_seq = s "parked data differs from its tag";
      end;
      park[i].state := Free;
      undefine park[i].flow;
      undefine park[i].seq;
      undefine park[i].data_flow;
      undefine park[i].data_seq;
      table[f].parked := table[f].parked - 1;
    end;
  end;
  if table[f].parked = 0 then
    end_run(f);
  end;
end;

procedure engine_idle();
begin
  engine.mode := Idle;
  undefine engine.flow;
  undefine engine.expect;
  undefine engine.behind;
  engine.answer := None;
  undefine engine.asked;
  undefine engine.skips;
end;


startstate "reset"
begin
  for p: plane_t do
    for f: flow_t do
      channel[p][f].count := 0;
      undefine channel[p][f].entry;
    end;
  end;

  for f: flow_t do
    table[f].learn := true;
    undefine table[f].expect;
    table[f].parked := 0;
    table[f].armed := false;
    table[f].pending := false;
    table[f].rejecting := false;
    table[f].stale := false;
    table[f].marker := false;
    undefine table[f].marker_seq;
    table[f].run := false;
    undefine table[f].run_start;

    ghost[f].next := 0;
    for s: seq_t do
      ghost[f].status[s] := Unsent;
    end;
    undefine ghost[f].marker_current;
  end;

  for i: slot_t do
    park[i].state := Free;
    undefine park[i].flow;
    undefine park[i].seq;
    undefine park[i].data_flow;
    undefine park[i].data_seq;
  end;
  undefine writes;
  write_count := 0;

  engine_idle();
  fifo := 0;
end;


-- ingress: both planes get a copy, either may lose it

function busy(f: flow_t): boolean;
begin
  return table[f].parked > 0 | table[f].pending | owned(f);
end;

-- the flow's state never falls half the sequence space behind while it waits
function may_send(f: flow_t): boolean;
begin
  if copies(f, ghost[f].next) > 0 | in_flight(f, ghost[f].next) then
    return false;
  end;
  if in_flight(f, add(ghost[f].next, SEQ - LAG + 1)) then
    return false;
  end;
  if busy(f) then
    return distance(ghost[f].next, current(f)) < SEQ / 2;
  end;
  return true;
end;

procedure new_cell(f: flow_t);
var s: seq_t;
begin
  s := ghost[f].next;
  ghost[f].status[s] := Live;
  ghost[f].next := add(s, 1);
  if table[f].marker then
    if table[f].marker_seq = s then
      ghost[f].marker_current := false;
    end;
  end;
end;

procedure deliver(p: plane_t; f: flow_t; s: seq_t);
begin
  channel[p][f].entry[channel[p][f].count] := s;
  channel[p][f].count := channel[p][f].count + 1;
end;

ruleset f: flow_t do
  rule "send on both planes"
    may_send(f) & forall p: plane_t do channel[p][f].count < LAG - 1 end
  ==>
  var s: seq_t;
  begin
    s := ghost[f].next;
    new_cell(f);
    for p: plane_t do
      deliver(p, f, s);
    end;
  end;

  rule "send, both copies lost"
    may_send(f)
  ==>
  begin
    new_cell(f);
  end;
end;

ruleset f: flow_t; p: plane_t do
  rule "send, one copy lost"
    may_send(f) & channel[p][f].count < LAG - 1
  ==>
  var s: seq_t;
  begin
    s := ghost[f].next;
    new_cell(f);
    deliver(p, f, s);
  end;
end;


-- merge pipe: one header, the merge rule

ruleset p: plane_t; f: flow_t; yield: boolean do
  rule "header"
    channel[p][f].count > 0 & fifo < FIFO
    & (yield -> (MARKER_YIELDS & table[f].marker & table[f].parked = 0))
  ==>
  var s: seq_t;
      d: seq_t;
      mine: boolean;
      waiting: boolean;
      hand: boolean;
      slot_found: boolean;
      slot: slot_t;
  begin
    s := channel[p][f].entry[0];
    for k: 0..LAG-2 do
      if k + 1 < channel[p][f].count then
        channel[p][f].entry[k] := channel[p][f].entry[k + 1];
      end;
    end;
    channel[p][f].count := channel[p][f].count - 1;
    undefine channel[p][f].entry[channel[p][f].count];

    mine := owned(f);
    waiting := table[f].pending & WAITING_PARKS;
    hand := mine & (HANDOFF = 2 | (HANDOFF = 1 & !engine.behind));

    -- stale relearn
    if table[f].stale then
      assert !mine & table[f].parked = 0 "stale flow with a drain or parked copies";
      table[f].stale := false;
      table[f].rejecting := false;
      table[f].learn := true;
      clear_marker(f);
    end;

    if table[f].learn then
      assert !mine "flow in learn is being drained";
      table[f].learn := false;
      table[f].expect := s;
    end;

    d := distance(s, current(f));

    if d = 0 then
      table[f].rejecting := false;
      if mine | waiting then
        if hand then
          release(f, s);
          engine.expect := add(s, 1);
          engine.behind := true;
          if LOOKUP_CANCEL then
            engine.answer := None;
            undefine engine.asked;
          end;
        end;
      else
        release(f, s);
        table[f].expect := add(s, 1);
        if table[f].parked > 0 then
          -- a run that starts later leaves nothing at the new E
          if !table[f].run | table[f].run_start = add(s, 1) then
            table[f].pending := true;
          end;
        else
          table[f].armed := false;
        end;
      end;
    end;

    if ((d = 0 & waiting & !mine) | (d > 0 & d < WINDOW))
       & table[f].run & distance(s, table[f].run_start) < table[f].parked then
      -- the other plane's copy of a cell in the run
      table[f].rejecting := false;
    elsif (d = 0 & waiting & !mine) | (d = 0 & mine & !hand) | (d > 0 & d < WINDOW) then
      table[f].rejecting := false;
      slot_found := false;
      for i: slot_t do
        if !slot_found & park[i].state = Free then
          slot_found := true;
          slot := i;
        end;
      end;
      if slot_found then
        park[slot].state := Reserved;
        park[slot].flow := f;
        park[slot].seq := s;
        writes[write_count].slot := slot;
        writes[write_count].flow := f;
        writes[write_count].seq := s;
        write_count := write_count + 1;
        if RUN_COPIES & !mine then
          if table[f].parked = 0 then
            if !table[f].marker | yield then
              clear_marker(f);
              table[f].run := true;
              table[f].run_start := s;
            end;
          elsif table[f].run & s != add(table[f].run_start, table[f].parked) & RUN_CLEAR then
            end_run(f);
          end;
        end;
        table[f].parked := table[f].parked + 1;
        if !mine & !waiting then
          table[f].armed := true;
        end;
        -- a park at the sequence being looked up voids the answer
        if LOOKUP_CANCEL & mine & engine.answer != None then
          if engine.asked = s then
            engine.answer := None;
            undefine engine.asked;
          end;
        end;
      end;
    elsif d >= WINDOW & d < SEQ / 2 then
      reject(f);
    elsif d >= SEQ / 2 then
      if table[f].marker & table[f].marker_seq = s then
        if ghost[f].status[s] = Released then
          assert ghost[f].marker_current
            "delay measured against another cell's first copy";
        end;
        clear_marker(f);
        table[f].rejecting := false;
      else
        reject(f);
      end;
    end;
  end;
end;


-- park buffer write queue

rule "park write"
  write_count > 0
==>
var w: write_t;
begin
  w := writes[0];
  for k: 0..SLOTS-2 do
    if k + 1 < write_count then
      writes[k] := writes[k + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine writes[write_count];

  if park[w.slot].state != Reserved | park[w.slot].flow != w.flow | park[w.slot].seq != w.seq then
    error "park write for a slot not reserved for it";
  end;
  park[w.slot].state := Full;
  park[w.slot].data_flow := w.flow;
  park[w.slot].data_seq := w.seq;
end;


-- release engine

ruleset f: flow_t do
  rule "drain start"
    engine.mode = Idle & table[f].pending
  ==>
  begin
    table[f].pending := false;
    end_run(f);
    engine.mode := Drain;
    engine.flow := f;
    engine.expect := table[f].expect;
    engine.behind := false;
    engine.answer := None;
    engine.skips := 0;
  end;

  rule "deadline expiry"
    engine.mode = Idle & !table[f].pending & table[f].armed & !table[f].learn
  ==>
  begin
    end_run(f);
    engine.mode := Search;
    engine.flow := f;
    engine.expect := table[f].expect;
    engine.behind := false;
    engine.answer := None;
    engine.skips := 0;
  end;

  rule "stale timeout"
    table[f].rejecting & !table[f].stale & table[f].parked = 0
    & !owned(f) & !table[f].pending & (!HOLD_COVERS_DELAY | !late_copy_in_flight(f))
  ==>
  begin
    table[f].stale := true;
  end;
end;

rule "engine lookup"
  engine.mode != Idle & engine.answer = None
==>
var target: seq_t;
begin
  if engine.behind then
    target := add(engine.expect, SEQ - 1);
  else
    target := engine.expect;
  end;
  engine.asked := target;
  if copies(engine.flow, target) > 0 then
    engine.answer := Hit;
  else
    engine.answer := Miss;
  end;
end;

rule "engine hit"
  engine.mode != Idle & engine.answer = Hit
  & (!READ_AFTER_WRITE | all_written(engine.flow, engine.asked))
  & (engine.behind | fifo < FIFO)
==>
var f: flow_t;
    target: seq_t;
begin
  f := engine.flow;
  if engine.behind then
    target := add(engine.expect, SEQ - 1);
  else
    target := engine.expect;
  end;
  if engine.asked != target then
    error "lookup answer for a sequence the engine is not draining";
  end;
  if copies(f, target) = 0 then
    error "lookup hit for a sequence with no parked copy";
  end;

  if !engine.behind then
    release(f, target);
    engine.expect := add(target, 1);
  end;
  free_copies(f, target);
  engine.behind := false;
  engine.mode := Drain;
  engine.skips := 0;
  engine.answer := None;
  undefine engine.asked;
end;

rule "engine miss"
  engine.mode != Idle & engine.answer = Miss
==>
var f: flow_t;
    target: seq_t;
begin
  f := engine.flow;
  if engine.behind then
    target := add(engine.expect, SEQ - 1);
  else
    target := engine.expect;
  end;
  if engine.asked != target then
    error "lookup answer for a sequence the engine is not draining";
  end;
  engine.answer := None;
  undefine engine.asked;

  if engine.behind then
    engine.behind := false;
  elsif engine.mode = Search & table[f].parked > 0 then
    -- expired gap, step over it
    if engine.skips = WINDOW - 1 then
      error "expiry search found no parked copy in the window";
    end;
    engine.skips := engine.skips + 1;
    engine.expect := add(engine.expect, 1);
  else
    table[f].expect := engine.expect;
    table[f].armed := table[f].parked > 0;
    engine_idle();
  end;
end;


-- egress

rule "egress send"
  fifo > 0
==>
begin
  fifo := fifo - 1;
end;


-- properties

invariant "parked count matches the buffer"
  forall f: flow_t do table[f].parked = parked_of(f) end;

invariant "no orphaned copy"
  forall f: flow_t do
    (!owned(f) & !table[f].pending & !table[f].armed) -> table[f].parked = 0
  end;

invariant "parked copies lie ahead of the expected sequence"
  forall i: slot_t do
    park[i].state != Free ->
      (distance(park[i].seq, current(park[i].flow)) < WINDOW
       | (owned(park[i].flow) & engine.behind & park[i].seq = add(engine.expect, SEQ - 1)))
  end;

invariant "a run holds one copy of each of its sequences"
  forall f: flow_t do
    table[f].run ->
      (!owned(f) & !table[f].marker
       & (forall i: slot_t do
            (park[i].state != Free & park[i].flow = f)
              -> distance(park[i].seq, table[f].run_start) < table[f].parked
          end)
       & (forall s: seq_t do copies(f, s) <= 1 end))
  end;

invariant "learning flow holds nothing"
  forall f: flow_t do
    table[f].learn -> (table[f].parked = 0 & !owned(f) & !table[f].pending)
  end;
