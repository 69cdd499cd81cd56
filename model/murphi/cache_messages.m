-- position cache miss protocol, one message per step

const
  SLOT_COUNT: 2;
  VERTEX_COUNT: 4;
  OVERFLOW_COUNT: 1;
  QUEUE_DEPTH: 2;
  DRAW_COUNT: 2;
  FIRST_DRAW_TRIANGLES: 3;
  TRIANGLE_COUNT: 4;
  REQUEST_LIMIT: 3;

type
  slot_t: 0..SLOT_COUNT - 1;
  vertex_t: 0..VERTEX_COUNT - 1;
  entry_t: 0..OVERFLOW_COUNT - 1;
  corner_t: 0..2;
  draw_t: 0..DRAW_COUNT - 1;
  sequence_t: 0..TRIANGLE_COUNT;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  request_index_t: 0..REQUEST_LIMIT - 1;
  line_state_t: enum { invalid, pending, valid };
  entry_state_t: enum { free, waiting, filled };
  kind_t: enum { by_slot, by_overflow, by_reuse, by_copy };

  position_t: record
    vertex: vertex_t;
    draw: draw_t;
  end;

  line_t: record
    state: line_state_t;
    tag: vertex_t;
    position: position_t;
  end;

  entry_record_t: record
    state: entry_state_t;
    vertex: vertex_t;
    position: position_t;
  end;

  triangle_t: record
    vertex: array [corner_t] of vertex_t;
    kind: array [corner_t] of kind_t;
    source: array [corner_t] of corner_t;
    entry: array [corner_t] of entry_t;
    resolved: array [corner_t] of boolean;
    waited: boolean;
    number: sequence_t;
  end;

  -- a request on its way to the shader cluster, or a return in flight
  message_t: record
    busy: boolean;
    vertex: vertex_t;
    overflow: boolean;
    slot: slot_t;
    entry: entry_t;
    draw: draw_t;
    read_done: boolean;
    tag_read: vertex_t;
  end;

var
  line: array [slot_t] of line_t;
  overflow_entry: array [entry_t] of entry_record_t;
  lookup_busy: boolean;
  lookup: triangle_t;
  queue: array [queue_index_t] of triangle_t;
  queue_count: queue_count_t;
  message: array [request_index_t] of message_t;
  draw: draw_t;
  draw_started: boolean;
  draw_left: 0..FIRST_DRAW_TRIANGLES;
  issued: sequence_t;
  emitted: sequence_t;
  previous_valid: boolean;
  previous_vertex: array [corner_t] of vertex_t;
  gather_previous_valid: boolean;
  gather_previous: array [corner_t] of position_t;

function slot_of(v: vertex_t): slot_t;
begin
  return v % SLOT_COUNT;
end;

function queue_uses_slot(s: slot_t): boolean;
begin
  for q: queue_index_t do
    if q < queue_count then
      for c: corner_t do
        if queue[q].kind[c] = by_slot & slot_of(queue[q].vertex[c]) = s then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function requested(v: vertex_t): boolean;
begin
  for m: request_index_t do
    if message[m].busy & message[m].vertex = v then
      return true;
    end;
  end;
  return false;
end;

function free_message(): request_index_t;
begin
  for m: request_index_t do
    if !message[m].busy then
      return m;
    end;
  end;
  error "more requests in flight than slots and overflow entries";
end;

function outstanding(): boolean;
begin
  for m: request_index_t do
    if message[m].busy then
      return true;
    end;
  end;
  return false;
end;

function free_entries(): 0..OVERFLOW_COUNT;
var n: 0..OVERFLOW_COUNT;
begin
  n := 0;
  for e: entry_t do
    if overflow_entry[e].state = free then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure send(v: vertex_t; is_overflow: boolean; s: slot_t; e: entry_t);
var m: request_index_t;
begin
  assert !requested(v) "vertex requested twice while pending";
  m := free_message();
  message[m].busy := true;
  message[m].vertex := v;
  message[m].overflow := is_overflow;
  message[m].slot := s;
  message[m].entry := e;
  message[m].draw := draw;
  message[m].read_done := false;
  if is_overflow then
    undefine message[m].slot;
  else
    undefine message[m].entry;
  end;
end;

-- positions of a triangle as the gather or the fast path assembles them
procedure check_positions(t: triangle_t; from_lookup: boolean);
var p: array [corner_t] of position_t;
begin
  for c: corner_t do
    switch t.kind[c]
    case by_slot:
      p[c] := line[slot_of(t.vertex[c])].position;
      assert line[slot_of(t.vertex[c])].state = valid "gather of an entry that is not valid";
    case by_overflow:
      assert overflow_entry[t.entry[c]].state = filled "gather of an empty overflow entry";
      p[c] := overflow_entry[t.entry[c]].position;
    case by_reuse:
      assert gather_previous_valid "reuse without a previous triangle";
      p[c] := gather_previous[t.source[c]];
    case by_copy:
      p[c] := p[t.source[c]];
    end;
    assert p[c].vertex = t.vertex[c] "position of another vertex";
    assert p[c].draw = draw "position of an earlier draw";
  end;
  assert t.number = emitted "triangles out of order";
  emitted := emitted + 1;
  gather_previous := p;
  gather_previous_valid := true;
  for c: corner_t do
    if t.kind[c] = by_overflow then
      overflow_entry[t.entry[c]].state := free;
      undefine overflow_entry[t.entry[c]].vertex;
      undefine overflow_entry[t.entry[c]].position;
    end;
  end;
end;

startstate
begin
  undefine line;
  for s: slot_t do
    line[s].state := invalid;
  end;
  undefine overflow_entry;
  for e: entry_t do
    overflow_entry[e].state := free;
  end;
  lookup_busy := false;
  undefine lookup;
  undefine queue;
  queue_count := 0;
  undefine message;
  for m: request_index_t do
    message[m].busy := false;
  end;
  draw := 0;
  draw_started := false;
  draw_left := FIRST_DRAW_TRIANGLES;
  issued := 0;
  emitted := 0;
  previous_valid := false;
  undefine previous_vertex;
  gather_previous_valid := false;
  undefine gather_previous;
end;

-- draw boundary: the previous draw has drained, every slot becomes invalid
rule "draw boundary"
  draw_left = 0 & draw < DRAW_COUNT - 1 & !lookup_busy & queue_count = 0 & !outstanding()
==>
begin
  draw := draw + 1;
  draw_left := TRIANGLE_COUNT - FIRST_DRAW_TRIANGLES;
  draw_started := false;
  for s: slot_t do
    line[s].state := invalid;
  end;
  previous_valid := false;
  undefine previous_vertex;
  gather_previous_valid := false;
  undefine gather_previous;
end;

-- next triangle of the index stream enters the lookup
ruleset a: vertex_t; b: vertex_t; c: vertex_t do
rule "triangle"
  !lookup_busy & draw_left > 0
==>
var v: array [corner_t] of vertex_t;
begin
  v[0] := a;
  v[1] := b;
  v[2] := c;
  undefine lookup;
  lookup.vertex := v;
  lookup.waited := false;
  lookup.number := issued;
  for i: corner_t do
    lookup.resolved[i] := false;
    lookup.kind[i] := by_slot;
    if previous_valid then
      for j: corner_t do
        if lookup.kind[i] = by_slot & previous_vertex[j] = v[i] then
          lookup.kind[i] := by_reuse;
          lookup.source[i] := j;
        end;
      end;
    end;
    for j: corner_t do
      if j < i & lookup.kind[i] = by_slot & v[j] = v[i] then
        lookup.kind[i] := by_copy;
        lookup.source[i] := j;
      end;
    end;
    for j: corner_t do
      if j < i & lookup.kind[i] = by_slot & v[j] != v[i] & slot_of(v[j]) = slot_of(v[i]) then
        lookup.kind[i] := by_overflow;
      end;
    end;
    if lookup.kind[i] = by_reuse | lookup.kind[i] = by_copy then
      lookup.resolved[i] := true;
    end;
  end;
  lookup_busy := true;
  issued := issued + 1;
  draw_left := draw_left - 1;
  draw_started := true;
  previous_vertex := v;
  previous_valid := true;
end;
end;

-- lookup of one corner against its slot
ruleset i: corner_t do
rule "lookup slot"
  lookup_busy & lookup.kind[i] = by_slot & !lookup.resolved[i]
  & forall j: corner_t do j < i -> lookup.resolved[j] endforall
==>
var s: slot_t;
var v: vertex_t;
begin
  v := lookup.vertex[i];
  s := slot_of(v);
  if line[s].state = valid & line[s].tag = v then
    assert line[s].position.draw = draw "hit on an entry of an earlier draw";
    lookup.resolved[i] := true;
  elsif line[s].state = pending & line[s].tag = v then
    lookup.resolved[i] := true;
    lookup.waited := true;
  elsif !queue_uses_slot(s) then
    line[s].state := pending;
    line[s].tag := v;
    undefine line[s].position;
    send(v, false, s, 0);
    lookup.resolved[i] := true;
    lookup.waited := true;
  end;
end;
end;

-- an overflow corner waits until the slot holds its partner corner and no entry waits for the same vertex
function overflow_blocked(): boolean;
begin
  for i: corner_t do
    if lookup.kind[i] = by_overflow & !lookup.resolved[i] then
      for j: corner_t do
        if j < i & lookup.kind[j] = by_slot & slot_of(lookup.vertex[j]) = slot_of(lookup.vertex[i]) & !lookup.resolved[j] then
          return true;
        end;
      end;
      for e: entry_t do
        if overflow_entry[e].state = waiting & overflow_entry[e].vertex = lookup.vertex[i] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function overflow_need(): 0..3;
var need: 0..3;
begin
  need := 0;
  for i: corner_t do
    if lookup.kind[i] = by_overflow & !lookup.resolved[i] then
      need := need + 1;
    end;
  end;
  return need;
end;

-- a triangle takes every overflow entry it needs at once
rule "take overflow entries"
  lookup_busy & overflow_need() > 0 & overflow_need() <= free_entries() & !overflow_blocked()
==>
begin
  for i: corner_t do
    if lookup.kind[i] = by_overflow then
      for e: entry_t do
        if !lookup.resolved[i] & overflow_entry[e].state = free then
          overflow_entry[e].state := waiting;
          overflow_entry[e].vertex := lookup.vertex[i];
          lookup.entry[i] := e;
          lookup.resolved[i] := true;
          send(lookup.vertex[i], true, 0, e);
        end;
      end;
    end;
  end;
  lookup.waited := true;
end;

rule "lookup done, fast"
  lookup_busy & !lookup.waited & queue_count = 0
  & forall i: corner_t do lookup.resolved[i] endforall
==>
begin
  check_positions(lookup, true);
  lookup_busy := false;
  undefine lookup;
end;

rule "lookup done, queued"
  lookup_busy & (lookup.waited | queue_count > 0) & queue_count < QUEUE_DEPTH
  & forall i: corner_t do lookup.resolved[i] endforall
==>
begin
  queue[queue_count] := lookup;
  queue_count := queue_count + 1;
  lookup_busy := false;
  undefine lookup;
end;

rule "gather"
  queue_count > 0
  & forall c: corner_t do
      (queue[0].kind[c] = by_slot -> line[slot_of(queue[0].vertex[c])].state = valid)
      & (queue[0].kind[c] = by_overflow -> overflow_entry[queue[0].entry[c]].state = filled)
    endforall
==>
begin
  check_positions(queue[0], false);
  for q: queue_index_t do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- the shader cluster returns requests in any order; a slot return reads its entry first
ruleset m: request_index_t do
rule "return read"
  message[m].busy & !message[m].overflow & !message[m].read_done
==>
begin
  assert line[message[m].slot].state = pending "return to a slot that is not pending";
  message[m].tag_read := line[message[m].slot].tag;
  message[m].read_done := true;
end;

rule "return write"
  message[m].busy & !message[m].overflow & message[m].read_done
==>
var s: slot_t;
begin
  s := message[m].slot;
  assert line[s].state = pending "return write to a slot that is not pending";
  assert message[m].tag_read = message[m].vertex "return applied to another vertex";
  line[s].state := valid;
  line[s].tag := message[m].tag_read;
  line[s].position.vertex := message[m].vertex;
  line[s].position.draw := message[m].draw;
  undefine message[m];
  message[m].busy := false;
end;

rule "return to overflow entry"
  message[m].busy & message[m].overflow
==>
var e: entry_t;
begin
  e := message[m].entry;
  assert overflow_entry[e].state = waiting "return to an overflow entry that is not waiting";
  overflow_entry[e].state := filled;
  overflow_entry[e].position.vertex := message[m].vertex;
  overflow_entry[e].position.draw := message[m].draw;
  undefine message[m];
  message[m].busy := false;
end;
end;

rule "finished"
  emitted = TRIANGLE_COUNT
==>
begin
end;

invariant "returns only for pending slots"
  forall m: request_index_t do
    (message[m].busy & !message[m].overflow) -> line[message[m].slot].state = pending
  endforall;

invariant "queued slot never replaced"
  forall q: queue_index_t do
    q < queue_count ->
      forall c: corner_t do
        queue[q].kind[c] = by_slot -> line[slot_of(queue[q].vertex[c])].tag = queue[q].vertex[c]
      endforall
  endforall;
