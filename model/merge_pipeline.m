-- Merge pipe cycle by cycle: flow table copies, live-value table, forwarding

const
  FLOWS: 2;
  SEQ: 2;
  WINDOW: 2;
  MOST_PARKED: 1;
  DEPTH: 6;
  LANDING: 0;

  -- bypasses and orders; the fault runs of make model turn them off
  FORWARD_RESULT: true;
  FORWARD_WRITTEN: true;
  FORWARD_HANDBACK: true;
  MERGE_PLANES: true;
  ENGINE_PORT_LAST: true;
  LANDING_ENGINE: true;
  STOP_ROOM: 6;

type
  flow_t: scalarset(FLOWS);
  seq_t: 0..SEQ-1;
  plane_t: 0..1;
  writer_t: 0..1;
  order_t: 0..7;
  action_t: enum { Wait, Hit, Miss };

  entry_t: record
    expect: seq_t;
    parked: 0..MOST_PARKED;
    pending: boolean;
  end;

  read_t: record
    valid: boolean;
    flow: flow_t;
    seq: seq_t;
    data: entry_t;
  end;

  stage_t: record
    valid: boolean;
    flow: flow_t;
    seq: seq_t;
    entry: entry_t;
  end;

  write_t: record
    valid: boolean;
    flow: flow_t;
    entry: entry_t;
  end;

  header_t: record
    valid: boolean;
    flow: flow_t;
    seq: seq_t;
  end;


var
  copy: array [writer_t] of array [plane_t] of array [flow_t] of entry_t;
  live: array [flow_t] of writer_t;
  reading: array [plane_t] of read_t;
  comparing: array [plane_t] of stage_t;
  written: array [writer_t] of write_t;
  handback: write_t;
  owns: boolean;
  owned_flow: flow_t;
  work: entry_t;
  landing: array [0..1] of order_t;
  landing_count: 0..2;
  fifo: 0..DEPTH;
  decided: order_t;
  placed: order_t;
  reference: array [flow_t] of entry_t;


-- helpers

function same(x: entry_t; y: entry_t): boolean;
begin
  return x.expect = y.expect & x.parked = y.parked & x.pending = y.pending;
end;

procedure clear_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.flow;
  undefine stage.seq;
  undefine stage.entry;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.flow;
  undefine w.entry;
end;

procedure next_order(var order: order_t);
begin
  order := (order + 1) % 8;
end;

-- merge rule on the abstract entry; parks only count, the buffer is not held
procedure merge(var entry: entry_t; s: seq_t; drained: boolean; var release: boolean);
var d: seq_t;
begin
  d := (s + SEQ - entry.expect) % SEQ;
  release := false;
  if drained | entry.pending then
    if d < WINDOW & entry.parked < MOST_PARKED then
      entry.parked := entry.parked + 1;
    end;
  elsif d = 0 then
    release := true;
    entry.expect := (entry.expect + 1) % SEQ;
    if entry.parked > 0 then
      entry.pending := true;
    end;
  elsif d < WINDOW & entry.parked < MOST_PARKED then
    entry.parked := entry.parked + 1;
  end;
end;


startstate "after init pass"
begin
  for w: writer_t do
    for r: plane_t do
      for f: flow_t do
        copy[w][r][f].expect := 0;
        copy[w][r][f].parked := 0;
        copy[w][r][f].pending := false;
      end;
    end;
  end;
  for f: flow_t do
    live[f] := 0;
    reference[f] := copy[0][0][f];
    for r: plane_t do
      undefine copy[1][r][f];
    end;
  end;

  undefine landing;
  landing_count := 0;
  for p: plane_t do
    reading[p].valid := false;
    undefine reading[p].flow;
    undefine reading[p].seq;
    undefine reading[p].data;
    clear_stage(comparing[p]);
  end;
  for w: writer_t do
    clear_write(written[w]);
  end;
  clear_write(handback);

  owns := false;
  undefine owned_flow;
  undefine work;
  fifo := 0;
  decided := 0;
  placed := 0;
end;


-- one clock cycle: inputs are both planes' headers, eg_ready and the
-- release engine's lookup outcome

procedure cycle(header: array [plane_t] of header_t; ready: boolean; action: action_t);
var
  entry: entry_t;
  result: array [plane_t] of write_t;
  release: boolean;
  drained: boolean;
  start: boolean;
  started: boolean;
  start_flow: flow_t;
  start_entry: entry_t;
  ports: 0..2;
  port_order: array [0..1] of order_t;
  taken: 0..2;
  chosen: array [0..1] of order_t;
  waiting: 0..2;
  direct: boolean;
  free: boolean;
  writes: array [writer_t] of write_t;
  flushed: boolean;
  capture: entry_t;
  held: boolean;
  level: 0..DEPTH;
begin
  held := handback.valid;
  level := fifo;
  ports := 0;
  undefine port_order;
  taken := 0;
  undefine chosen;
  started := false;
  undefine start_flow;
  undefine start_entry;
  for p: plane_t do
    clear_write(result[p]);
  end;

  -- cells decided in the last cycle leave the landing stage now
  if LANDING = 1 then
    for k: 0..1 do
      if k < landing_count then
        port_order[k] := landing[k];
      end;
    end;
    ports := landing_count;
  end;
  waiting := ports;
  direct := LANDING = 1 & !LANDING_ENGINE;

  -- compare stage, plane A before plane B
  for p: plane_t do
    if comparing[p].valid then
      drained := (owns & owned_flow = comparing[p].flow)
                 | (started & start_flow = comparing[p].flow);

      if started & start_flow = comparing[p].flow then
        entry := start_entry;
      elsif owns & owned_flow = comparing[p].flow then
        entry := work;
      elsif MERGE_PLANES & p = 1 & result[0].valid & result[0].flow = comparing[p].flow then
        entry := result[0].entry;
      elsif FORWARD_HANDBACK & handback.valid & handback.flow = comparing[p].flow then
        entry := handback.entry;
      else
        entry := comparing[p].entry;
      end;

      if !same(entry, reference[comparing[p].flow]) then
        error "compare stage judged a header on a stale entry";
      end;

      merge(entry, comparing[p].seq, drained, release);
      reference[comparing[p].flow] := entry;

      if release then
        chosen[taken] := decided;
        taken := taken + 1;
        next_order(decided);
      end;

      start := !drained & entry.pending & !owns & !started;
      if start then
        entry.pending := false;
        reference[comparing[p].flow] := entry;
        started := true;
        start_flow := comparing[p].flow;
        start_entry := entry;
      elsif started & start_flow = comparing[p].flow then
        start_entry := entry;
      elsif owns & owned_flow = comparing[p].flow then
        work := entry;
      else
        result[p].valid := true;
        result[p].flow := comparing[p].flow;
        result[p].entry := entry;
        if MERGE_PLANES & p = 1 & result[0].valid & result[0].flow = comparing[p].flow then
          clear_write(result[0]);
        end;
      end;
    end;
  end;

  -- release engine, after both headers
  if owns then
    if direct then
      free := ports < 2 & fifo + ports < DEPTH;
    else
      free := taken < 2 & fifo + waiting + taken < DEPTH;
    end;
    if action = Hit & work.parked > 0 & free then
      if direct then
        port_order[ports] := decided;
        ports := ports + 1;
      elsif ENGINE_PORT_LAST then
        chosen[taken] := decided;
        taken := taken + 1;
      else
        if taken = 1 then
          chosen[1] := chosen[0];
        end;
        chosen[0] := decided;
        taken := taken + 1;
      end;
      next_order(decided);
      work.expect := (work.expect + 1) % SEQ;
      work.parked := work.parked - 1;
      reference[owned_flow] := work;
    elsif action = Miss & !handback.valid then
      handback.valid := true;
      handback.flow := owned_flow;
      handback.entry := work;
      owns := false;
      undefine owned_flow;
      undefine work;
    end;
  end;
  if started then
    owns := true;
    owned_flow := start_flow;
    work := start_entry;
  end;

  -- egress FIFO writes, at most two, in decision order
  if LANDING = 1 then
    landing := chosen;
    landing_count := taken;
  else
    for k: 0..1 do
      if k < taken then
        port_order[k] := chosen[k];
      end;
    end;
    ports := taken;
  end;

  for k: 0..1 do
    if k < ports then
      if port_order[k] != placed then
        error "egress FIFO written out of decision order";
      end;
      next_order(placed);
    end;
  end;
  assert fifo + ports <= DEPTH "egress FIFO overflow";
  fifo := fifo + ports;
  if ready & level > 0 then
    fifo := fifo - 1;
  end;

  -- count orders from the next one to place
  for k: 0..1 do
    if k < landing_count then
      landing[k] := (landing[k] + 8 - placed) % 8;
    end;
  end;
  decided := (decided + 8 - placed) % 8;
  placed := 0;

  -- table writes at the edge: results through their plane's writer, a
  -- handback through a writer left free unless a result supersedes it
  for w: writer_t do
    writes[w] := result[w];
  end;
  flushed := false;
  if held then
    if (result[0].valid & result[0].flow = handback.flow)
       | (result[1].valid & result[1].flow = handback.flow) then
      clear_write(handback);
    elsif !writes[0].valid then
      writes[0] := handback;
      flushed := true;
    elsif !writes[1].valid then
      writes[1] := handback;
      flushed := true;
    end;
  end;

  if writes[0].valid & writes[1].valid then
    if writes[0].flow = writes[1].flow then
      error "both writers wrote one entry in a cycle";
    end;
  end;

  -- stage 1 to stage 2: the macro data, then the write at the read edge,
  -- then this cycle's writes
  for p: plane_t do
    if reading[p].valid then
      if isundefined(reading[p].data.expect) then
        capture := copy[live[reading[p].flow]][p][reading[p].flow];
      else
        capture := reading[p].data;
      end;
      if FORWARD_WRITTEN then
        for w: writer_t do
          if written[w].valid & written[w].flow = reading[p].flow then
            capture := written[w].entry;
          end;
        end;
      end;
      if FORWARD_RESULT then
        for w: writer_t do
          if writes[w].valid & writes[w].flow = reading[p].flow then
            capture := writes[w].entry;
          end;
        end;
      end;
      comparing[p].valid := true;
      comparing[p].flow := reading[p].flow;
      comparing[p].seq := reading[p].seq;
      comparing[p].entry := capture;
    else
      clear_stage(comparing[p]);
    end;
  end;

  -- entrance to stage 1: the macros and the live-value table are read at
  -- the same edge as the writes, and return the old contents
  for p: plane_t do
    if header[p].valid then
      reading[p].valid := true;
      reading[p].flow := header[p].flow;
      reading[p].seq := header[p].seq;
      undefine reading[p].data;
      for w: writer_t do
        if writes[w].valid & writes[w].flow = header[p].flow then
          reading[p].data := copy[live[header[p].flow]][p][header[p].flow];
        end;
      end;
    else
      reading[p].valid := false;
      undefine reading[p].flow;
      undefine reading[p].seq;
      undefine reading[p].data;
    end;
  end;

  -- the other writer's copies are dead once the live-value table moves
  for w: writer_t do
    if writes[w].valid then
      for r: plane_t do
        copy[w][r][writes[w].flow] := writes[w].entry;
        undefine copy[1 - w][r][writes[w].flow];
      end;
      live[writes[w].flow] := w;
    end;
  end;
  written := writes;
  if flushed then
    clear_write(handback);
  end;
end;


function room(): boolean;
begin
  return fifo + STOP_ROOM <= DEPTH;
end;

-- a stalled egress and an engine action only where they change something
function may_act(ready: boolean; action: action_t): boolean;
begin
  return (ready | fifo > 0) & (action = Wait | owns);
end;

procedure idle(var header: header_t);
begin
  header.valid := false;
  undefine header.flow;
  undefine header.seq;
end;

procedure carry(var header: header_t; f: flow_t; s: seq_t);
begin
  header.valid := true;
  header.flow := f;
  header.seq := s;
end;

ruleset ready: boolean; action: action_t do
  rule "no header"
    may_act(ready, action)
  ==>
  var header: array [plane_t] of header_t;
  begin
    idle(header[0]);
    idle(header[1]);
    cycle(header, ready, action);
  end;

  ruleset p: plane_t; f: flow_t; s: seq_t do
    rule "one plane"
      may_act(ready, action) & room()
    ==>
    var header: array [plane_t] of header_t;
    begin
      idle(header[1 - p]);
      carry(header[p], f, s);
      cycle(header, ready, action);
    end;
  end;

  ruleset fa: flow_t; sa: seq_t; fb: flow_t; sb: seq_t do
    rule "both planes"
      may_act(ready, action) & room()
    ==>
    var header: array [plane_t] of header_t;
    begin
      carry(header[0], fa, sa);
      carry(header[1], fb, sb);
      cycle(header, ready, action);
    end;
  end;
end;


-- properties

invariant "table read through the live-value table is the reference"
  forall f: flow_t do
    ((owns & owned_flow = f) | (handback.valid & handback.flow = f))
    | forall r: plane_t do same(copy[live[f]][r][f], reference[f]) end
  end;

invariant "engine's working copy is the reference"
  owns -> same(work, reference[owned_flow]);

invariant "handback holds the reference"
  handback.valid ->
    ((owns & owned_flow = handback.flow) | same(handback.entry, reference[handback.flow]));
