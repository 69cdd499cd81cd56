-- lookup, gather and return pipelines of the position cache, one rule per clock

const
  SLOT_COUNT: 2;
  BANK_COUNT: 2;
  VERTEX_COUNT: 3;
  OVERFLOW_COUNT: 1;
  QUEUE_DEPTH: 2;
  RELEASE_DEPTH: 2;
  DRAW_COUNT: 2;
  FIRST_DRAW_TRIANGLES: 2;
  TRIANGLE_COUNT: 3;
  REQUEST_LIMIT: 3;
  AGE_LIMIT: 2;

type
  slot_t: 0..SLOT_COUNT - 1;
  bank_t: 0..BANK_COUNT - 1;
  vertex_t: 0..VERTEX_COUNT - 1;
  entry_t: 0..OVERFLOW_COUNT - 1;
  corner_t: 0..2;
  draw_t: 0..DRAW_COUNT - 1;
  sequence_t: 0..TRIANGLE_COUNT;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  release_index_t: 0..RELEASE_DEPTH - 1;
  release_count_t: 0..RELEASE_DEPTH;
  request_index_t: 0..REQUEST_LIMIT - 1;
  age_t: 0..AGE_LIMIT;
  slot_state_t: enum { invalid, pending, valid, locked };
  entry_state_t: enum { free, waiting, filled };
  kind_t: enum { by_slot, by_overflow, by_reuse, by_copy };
  owner_t: enum { idle, by_allocation, by_return_write, by_return_read, by_gather, by_lookup };
  result_t: enum { no_result, hit, join, allocate, stall };

  position_t: record
    vertex: vertex_t;
    draw: draw_t;
  end;

  line_t: record
    tag: vertex_t;
    position: position_t;
  end;

  corner_set_t: array [corner_t] of boolean;

  triangle_t: record
    vertex: array [corner_t] of vertex_t;
    kind: array [corner_t] of kind_t;
    source: array [corner_t] of corner_t;
    entry: array [corner_t] of entry_t;
    number: sequence_t;
    draw: draw_t;
    first: boolean;
  end;

  request_t: record
    busy: boolean;
    vertex: vertex_t;
    overflow: boolean;
    slot: slot_t;
    entry: entry_t;
    draw: draw_t;
  end;

var
  -- cache tables
  slot_state: array [slot_t] of slot_state_t;
  line: array [slot_t] of line_t;
  read_valid: array [bank_t] of boolean;
  read_data: array [bank_t] of line_t;
  allocation_valid: array [bank_t] of boolean;
  allocation_slot: array [bank_t] of slot_t;
  allocation_tag: array [bank_t] of vertex_t;
  overflow_state: array [entry_t] of entry_state_t;
  overflow_position: array [entry_t] of position_t;
  overflow_vertex: array [entry_t] of vertex_t;

  -- index stream and lookup
  stream_valid: boolean;
  stream: triangle_t;
  look_valid: boolean;
  look_cleared: boolean;
  look: triangle_t;
  eval_valid: boolean;
  eval: triangle_t;
  eval_resolved: corner_set_t;
  eval_flight: corner_set_t;
  eval_fast: boolean;

  -- triangle queue and gather
  queue: array [queue_index_t] of triangle_t;
  queue_count: queue_count_t;
  gather_offset: queue_count_t;
  gather_issued: corner_set_t;
  flight_valid: boolean;
  flight_mask: corner_set_t;
  flight_last: boolean;
  partial_valid: corner_set_t;
  partial: array [corner_t] of position_t;
  output_valid: boolean;
  output_fast: boolean;
  output: array [corner_t] of position_t;
  output_previous_valid: boolean;
  release: array [release_index_t] of slot_t;
  release_count: release_count_t;

  -- returns
  port_valid: boolean;
  port: request_t;
  return_read_valid: boolean;
  return_read: request_t;
  return_read_age: age_t;
  return_tag_valid: boolean;
  return_tag_held: boolean;
  return_tag: request_t;
  return_tag_value: vertex_t;
  return_write_valid: boolean;
  return_write: request_t;
  return_write_tag: vertex_t;
  return_write_age: age_t;
  request: array [request_index_t] of request_t;

  -- stream bookkeeping
  draw: draw_t;
  draw_left: 0..FIRST_DRAW_TRIANGLES;
  issued: sequence_t;
  emitted: sequence_t;
  previous_valid: boolean;
  previous_vertex: array [corner_t] of vertex_t;

function slot_of(v: vertex_t): slot_t;
begin
  return v % SLOT_COUNT;
end;

function bank_of(s: slot_t): bank_t;
begin
  return s % BANK_COUNT;
end;

function slot_ready(s: slot_t): boolean;
begin
  return slot_state[s] = valid | slot_state[s] = locked;
end;

function in_flight(v: vertex_t): boolean;
begin
  if port_valid & port.vertex = v then return true; end;
  if return_read_valid & return_read.vertex = v then return true; end;
  if return_tag_valid & return_tag.vertex = v then return true; end;
  if return_write_valid & return_write.vertex = v then return true; end;
  for m: request_index_t do
    if request[m].busy & request[m].vertex = v then return true; end;
  end;
  return false;
end;

function outstanding(): boolean;
begin
  if port_valid | return_read_valid | return_tag_valid | return_write_valid then return true; end;
  for m: request_index_t do
    if request[m].busy then return true; end;
  end;
  return false;
end;

procedure send(v: vertex_t; d: draw_t; is_overflow: boolean; s: slot_t; e: entry_t);
var placed: boolean;
begin
  assert !in_flight(v) "vertex requested twice while pending";
  placed := false;
  for m: request_index_t do
    if !placed & !request[m].busy then
      request[m].busy := true;
      request[m].vertex := v;
      request[m].overflow := is_overflow;
      request[m].draw := d;
      if is_overflow then
        request[m].entry := e;
        undefine request[m].slot;
      else
        request[m].slot := s;
        undefine request[m].entry;
      end;
      placed := true;
    end;
  end;
  assert placed "request table full";
end;

-- a slot is held while a queued triangle, or a lookup that resolved it, uses it
function slot_used(s: slot_t): boolean;
begin
  for q: queue_index_t do
    if q < queue_count then
      for c: corner_t do
        if queue[q].kind[c] = by_slot & slot_of(queue[q].vertex[c]) = s then return true; end;
      end;
    end;
  end;
  if eval_valid then
    for c: corner_t do
      if eval.kind[c] = by_slot & eval_resolved[c] & slot_of(eval.vertex[c]) = s then return true; end;
    end;
  end;
  return false;
end;

-- assembles and checks one triangle at the output register
procedure place_output(t: triangle_t; fresh: array [corner_t] of position_t; fast: boolean);
var p: array [corner_t] of position_t;
begin
  for c: corner_t do
    switch t.kind[c]
    case by_slot:
      p[c] := fresh[c];
    case by_overflow:
      assert overflow_state[t.entry[c]] = filled "overflow entry gathered before its return";
      p[c] := overflow_position[t.entry[c]];
    case by_reuse:
      assert output_previous_valid "reuse across a draw boundary";
      p[c] := output[t.source[c]];
    case by_copy:
      p[c] := p[t.source[c]];
    end;
    assert p[c].vertex = t.vertex[c] "position of another vertex";
    assert p[c].draw = t.draw "position of an earlier draw";
  end;
  assert t.number = emitted "triangles out of order";
  emitted := emitted + 1;
  output := p;
  output_valid := true;
  output_fast := fast;
  output_previous_valid := true;
  for c: corner_t do
    if t.kind[c] = by_overflow then
      overflow_state[t.entry[c]] := free;
      undefine overflow_position[t.entry[c]];
      undefine overflow_vertex[t.entry[c]];
    end;
  end;
end;

-- the banks power up with any tag in every line
ruleset garbage: vertex_t do
startstate
begin
  undefine slot_state;
  for s: slot_t do slot_state[s] := invalid; end;
  undefine line;
  for s: slot_t do line[s].tag := (garbage + s) % VERTEX_COUNT; end;
  undefine read_valid;
  undefine read_data;
  undefine allocation_slot;
  undefine allocation_tag;
  for b: bank_t do
    read_valid[b] := false;
    allocation_valid[b] := false;
  end;
  undefine overflow_position;
  undefine overflow_vertex;
  for e: entry_t do overflow_state[e] := free; end;
  stream_valid := false;
  undefine stream;
  look_valid := false;
  look_cleared := false;
  undefine look;
  eval_valid := false;
  undefine eval;
  undefine eval_resolved;
  undefine eval_flight;
  eval_fast := false;
  undefine queue;
  queue_count := 0;
  gather_offset := 0;
  for c: corner_t do
    gather_issued[c] := false;
    partial_valid[c] := false;
  end;
  flight_valid := false;
  undefine flight_mask;
  flight_last := false;
  undefine partial;
  output_valid := false;
  output_fast := false;
  undefine output;
  output_previous_valid := false;
  undefine release;
  release_count := 0;
  port_valid := false;
  undefine port;
  return_read_valid := false;
  undefine return_read;
  return_read_age := 0;
  return_tag_valid := false;
  return_tag_held := false;
  undefine return_tag;
  undefine return_tag_value;
  return_write_valid := false;
  undefine return_write;
  undefine return_write_tag;
  return_write_age := 0;
  undefine request;
  for m: request_index_t do request[m].busy := false; end;
  draw := 0;
  draw_left := FIRST_DRAW_TRIANGLES;
  issued := 0;
  emitted := 0;
  previous_valid := false;
  undefine previous_vertex;
end;
end;

-- unpacker output: the next triangle of the index stream, with its reuse, copy and overflow marks
procedure next_triangle(a: vertex_t; b: vertex_t; c: vertex_t);
var v: array [corner_t] of vertex_t;
begin
  if draw_left = 0 then
    draw := draw + 1;
    draw_left := TRIANGLE_COUNT - FIRST_DRAW_TRIANGLES;
    previous_valid := false;
    undefine previous_vertex;
    stream.first := true;
  else
    stream.first := issued = 0;
  end;
  v[0] := a;
  v[1] := b;
  v[2] := c;
  stream.vertex := v;
  stream.number := issued;
  stream.draw := draw;
  undefine stream.source;
  undefine stream.entry;
  for i: corner_t do
    stream.kind[i] := by_slot;
    if previous_valid then
      for j: corner_t do
        if stream.kind[i] = by_slot & previous_vertex[j] = v[i] then
          stream.kind[i] := by_reuse;
          stream.source[i] := j;
        end;
      end;
    end;
    for j: corner_t do
      if j < i & stream.kind[i] = by_slot & v[j] = v[i] then
        stream.kind[i] := by_copy;
        stream.source[i] := j;
      end;
    end;
    for j: corner_t do
      if j < i & stream.kind[i] = by_slot & v[j] != v[i] & slot_of(v[j]) = slot_of(v[i]) then
        stream.kind[i] := by_overflow;
      end;
    end;
  end;
  stream_valid := true;
  issued := issued + 1;
  draw_left := draw_left - 1;
  previous_vertex := v;
  previous_valid := true;
end;

-- one clock; the environment picks the next triangle, a return and whether setup takes the output
ruleset first: vertex_t; second: vertex_t; third: vertex_t; pick: 0..REQUEST_LIMIT; take: boolean do
rule "clock"
  (stream_valid | (draw_left = 0 & draw = DRAW_COUNT - 1) -> first = 0 & second = 0 & third = 0)
  & (pick < REQUEST_LIMIT -> request[pick].busy & !port_valid)
  & (take -> output_valid)
==>
var
  owner: array [bank_t] of owner_t;
  gather_read: corner_set_t;
  eval_read: corner_set_t;
  look_read: corner_set_t;
  result: array [corner_t] of result_t;
  fresh: array [corner_t] of position_t;
  gather_ready: boolean;
  gather_last: boolean;
  gather_slots: 0..3;
  look_issue: boolean;
  read_blocked: boolean;
  eval_done: boolean;
  eval_all_hit: boolean;
  eval_take: boolean;
  fast: boolean;
  need: 0..3;
  free_count: 0..OVERFLOW_COUNT;
  drop: boolean;
  pop: boolean;
  look_move: boolean;
  boundary_clear: boolean;
  tag: vertex_t;
  s: slot_t;
  b: bank_t;
  next_read_valid: array [bank_t] of boolean;
  next_read_data: array [bank_t] of line_t;
  next_allocation_valid: array [bank_t] of boolean;
  next_allocation_slot: array [bank_t] of slot_t;
  next_allocation_tag: array [bank_t] of vertex_t;
  release_slot: slot_t;
  release_do: boolean;
  queued: triangle_t;
begin
  if !stream_valid & (draw_left > 0 | draw < DRAW_COUNT - 1) then
    next_triangle(first, second, third);
  end;
  if pick < REQUEST_LIMIT then
    port := request[pick];
    port_valid := true;
    undefine request[pick];
    request[pick].busy := false;
  end;
  if take then
    output_valid := false;
    output_fast := false;
  end;
  undefine fresh;
  undefine next_read_data;
  undefine next_allocation_slot;
  undefine next_allocation_tag;
  for k: bank_t do
    owner[k] := idle;
    next_read_valid[k] := false;
    next_allocation_valid[k] := false;
  end;
  for c: corner_t do
    gather_read[c] := false;
    eval_read[c] := false;
    look_read[c] := false;
    result[c] := no_result;
  end;

  -- bank arbitration
  for k: bank_t do
    if allocation_valid[k] then owner[k] := by_allocation; end;
  end;
  read_blocked := return_tag_valid
    | (return_read_valid & !return_read.overflow & return_write_valid & return_write.slot = return_read.slot);
  if return_write_valid & return_write_age >= AGE_LIMIT
     & owner[bank_of(return_write.slot)] = idle then
    owner[bank_of(return_write.slot)] := by_return_write;
  end;
  if return_read_valid & !return_read.overflow & !read_blocked & return_read_age >= AGE_LIMIT
     & owner[bank_of(return_read.slot)] = idle then
    owner[bank_of(return_read.slot)] := by_return_read;
  end;

  gather_ready := gather_offset < queue_count;
  if gather_ready then
    queued := queue[gather_offset];
    for c: corner_t do
      if queued.kind[c] = by_slot & !slot_ready(slot_of(queued.vertex[c])) then gather_ready := false; end;
      if queued.kind[c] = by_overflow & overflow_state[queued.entry[c]] != filled then gather_ready := false; end;
    end;
  end;
  gather_last := false;
  if gather_ready then
    gather_last := true;
    for c: corner_t do
      if queued.kind[c] = by_slot & !gather_issued[c] then
        b := bank_of(slot_of(queued.vertex[c]));
        if owner[b] = idle then
          owner[b] := by_gather;
          gather_read[c] := true;
        else
          gather_last := false;
        end;
      end;
    end;
  end;

  if eval_valid then
    for c: corner_t do
      if eval.kind[c] = by_slot & !eval_resolved[c] & !eval_flight[c] then
        b := bank_of(slot_of(eval.vertex[c]));
        if owner[b] = idle then
          owner[b] := by_lookup;
          eval_read[c] := true;
        end;
      end;
    end;
  end;

  look_issue := look_valid & (!look.first | look_cleared);
  if eval_valid then
    for c: corner_t do
      if eval.kind[c] = by_slot & !eval_resolved[c] & !eval_flight[c] then look_issue := false; end;
    end;
  end;
  if look_issue then
    for c: corner_t do
      if look.kind[c] = by_slot then
        b := bank_of(slot_of(look.vertex[c]));
        if owner[b] = idle then
          owner[b] := by_lookup;
          look_read[c] := true;
        end;
      end;
    end;
  end;

  if return_write_valid & owner[bank_of(return_write.slot)] = idle then
    owner[bank_of(return_write.slot)] := by_return_write;
  end;
  if return_read_valid & !return_read.overflow & !read_blocked
     & owner[bank_of(return_read.slot)] = idle then
    owner[bank_of(return_read.slot)] := by_return_read;
  end;

  -- bank accesses of this cycle
  for k: bank_t do
    if owner[k] = by_allocation then
      s := allocation_slot[k];
      line[s].tag := allocation_tag[k];
      undefine line[s].position;
    end;
  end;
  for c: corner_t do
    if gather_read[c] | eval_read[c] | look_read[c] then
      if gather_read[c] then s := slot_of(queued.vertex[c]);
      elsif eval_read[c] then s := slot_of(eval.vertex[c]);
      else s := slot_of(look.vertex[c]);
      end;
      next_read_valid[bank_of(s)] := true;
      next_read_data[bank_of(s)] := line[s];
    end;
  end;
  if return_read_valid & !return_read.overflow & owner[bank_of(return_read.slot)] = by_return_read then
    next_read_valid[bank_of(return_read.slot)] := true;
    next_read_data[bank_of(return_read.slot)] := line[return_read.slot];
  end;

  -- lookup compare on the reads of the previous cycle
  eval_all_hit := true;
  if eval_valid then
    for c: corner_t do
      if eval_flight[c] then
        s := slot_of(eval.vertex[c]);
        b := bank_of(s);
        assert read_valid[b] "lookup compare without a read";
        tag := read_data[b].tag;
        if allocation_valid[b] & allocation_slot[b] = s then
          tag := allocation_tag[b];
        end;
        if slot_ready(s) & tag = eval.vertex[c] then
          result[c] := hit;
          fresh[c] := read_data[b].position;
        elsif slot_state[s] = pending & tag = eval.vertex[c] then
          result[c] := join;
        elsif slot_state[s] = invalid | (slot_state[s] = valid & tag != eval.vertex[c]) then
          result[c] := allocate;
        else
          result[c] := stall;
        end;
        if result[c] != hit then eval_all_hit := false; end;
      end;
    end;
  end;

  -- gather arrival
  drop := false;
  pop := false;
  if flight_valid & flight_last then
    queued := queue[0];
    gather_slots := 0;
    for c: corner_t do
      if queued.kind[c] = by_slot then
        gather_slots := gather_slots + 1;
        b := bank_of(slot_of(queued.vertex[c]));
        if flight_mask[c] then
          assert read_valid[b] "gather arrival without a read";
          fresh[c] := read_data[b].position;
        else
          assert partial_valid[c] "gather lost a partial read";
          fresh[c] := partial[c];
        end;
      end;
    end;
    if !output_valid & release_count + gather_slots <= RELEASE_DEPTH then
      pop := true;
      place_output(queued, fresh, false);
      for c: corner_t do
        if queued.kind[c] = by_slot then
          release[release_count] := slot_of(queued.vertex[c]);
          release_count := release_count + 1;
        end;
      end;
    else
      drop := true;
    end;
  elsif flight_valid then
    for c: corner_t do
      if flight_mask[c] then
        partial_valid[c] := true;
        partial[c] := read_data[bank_of(slot_of(queue[gather_offset].vertex[c]))].position;
      end;
    end;
  end;

  -- lookup completion, fast path and queue entry
  eval_done := false;
  fast := false;
  if eval_valid then
    free_count := 0;
    for e: entry_t do
      if overflow_state[e] = free then free_count := free_count + 1; end;
    end;
    need := 0;
    for c: corner_t do
      if eval.kind[c] = by_overflow & !eval_resolved[c] then need := need + 1; end;
    end;
    for c: corner_t do
      if eval.kind[c] = by_overflow & !eval_resolved[c] then
        for j: corner_t do
          if j < c & eval.kind[j] = by_slot & slot_of(eval.vertex[j]) = slot_of(eval.vertex[c]) & !eval_resolved[j] then
            need := 0;
          end;
        end;
        for e: entry_t do
          if overflow_state[e] = waiting & overflow_vertex[e] = eval.vertex[c] then
            need := 0;
          end;
        end;
      end;
    end;
    if need > 0 & need <= free_count then
      for c: corner_t do
        if eval.kind[c] = by_overflow & !eval_resolved[c] then
          for e: entry_t do
            if !eval_resolved[c] & overflow_state[e] = free then
              overflow_state[e] := waiting;
              overflow_vertex[e] := eval.vertex[c];
              eval.entry[c] := e;
              eval_resolved[c] := true;
              send(eval.vertex[c], eval.draw, true, 0, e);
            end;
          end;
        end;
      end;
    end;
    for c: corner_t do
      s := slot_of(eval.vertex[c]);
      switch result[c]
      case hit, join:
        eval_resolved[c] := true;
      case allocate:
        eval_resolved[c] := true;
        slot_state[s] := pending;
        next_allocation_valid[bank_of(s)] := true;
        next_allocation_slot[bank_of(s)] := s;
        next_allocation_tag[bank_of(s)] := eval.vertex[c];
        send(eval.vertex[c], eval.draw, false, s, 0);
      else
      end;
    end;
    eval_done := forall c: corner_t do eval_resolved[c] endforall;
    fast := eval_done & eval_fast & eval_all_hit & queue_count = 0 & !output_valid & !pop;
    if !fast then
      for c: corner_t do
        if result[c] = hit then
          slot_state[slot_of(eval.vertex[c])] := locked;
        end;
      end;
    end;
    if fast then
      place_output(eval, fresh, true);
    elsif eval_done & queue_count - (pop ? 1 : 0) < QUEUE_DEPTH then
      queue[queue_count - (pop ? 1 : 0)] := eval;
    else
      eval_done := false;
    end;
  end;

  -- queue pop after the arrival
  if pop then
    for q: queue_index_t do
      if q + 1 < QUEUE_DEPTH then
        queue[q] := queue[q + 1];
      end;
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
  end;
  if eval_done & !fast then
    queue_count := queue_count + 1;
  end;

  -- gather issue bookkeeping
  if drop then
    gather_offset := 0;
    for c: corner_t do
      gather_issued[c] := false;
      partial_valid[c] := false;
    end;
    undefine partial;
    flight_valid := false;
    flight_last := false;
    undefine flight_mask;
  else
    if pop then
      for c: corner_t do partial_valid[c] := false; end;
      undefine partial;
      gather_offset := gather_offset - 1;
    end;
    flight_valid := gather_ready;
    flight_last := gather_ready & gather_last;
    if gather_ready then
      flight_mask := gather_read;
    else
      undefine flight_mask;
    end;
    if gather_ready & gather_last then
      gather_offset := gather_offset + 1;
      for c: corner_t do gather_issued[c] := false; end;
    elsif gather_ready then
      for c: corner_t do
        gather_issued[c] := gather_issued[c] | gather_read[c];
      end;
    end;
  end;

  -- returns: read, tag capture, write
  if return_tag_valid then
    b := bank_of(return_tag.slot);
    if !return_tag_held then
      assert read_valid[b] "return tag without a read";
      return_tag_value := read_data[b].tag;
    end;
    assert slot_state[return_tag.slot] = pending "return to a slot that is not pending";
    assert return_tag_value = return_tag.vertex "return applied to another vertex";
  end;
  if return_write_valid & owner[bank_of(return_write.slot)] = by_return_write then
    s := return_write.slot;
    assert slot_state[s] = pending "return write to a slot that is not pending";
    line[s].tag := return_write_tag;
    line[s].position.vertex := return_write.vertex;
    line[s].position.draw := return_write.draw;
    slot_state[s] := locked;
    return_write_valid := false;
    undefine return_write;
    undefine return_write_tag;
    return_write_age := 0;
  elsif return_write_valid & return_write_age < AGE_LIMIT then
    return_write_age := return_write_age + 1;
  end;
  if return_tag_valid & !return_write_valid then
    return_write := return_tag;
    return_write_tag := return_tag_value;
    return_write_valid := true;
    return_write_age := 0;
    return_tag_valid := false;
    return_tag_held := false;
    undefine return_tag;
    undefine return_tag_value;
  elsif return_tag_valid then
    return_tag_held := true;
  end;
  if return_read_valid & return_read.overflow then
    assert overflow_state[return_read.entry] = waiting "return to an overflow entry that is not waiting";
    overflow_state[return_read.entry] := filled;
    overflow_position[return_read.entry].vertex := return_read.vertex;
    overflow_position[return_read.entry].draw := return_read.draw;
    return_read_valid := false;
    undefine return_read;
    return_read_age := 0;
  elsif return_read_valid & owner[bank_of(return_read.slot)] = by_return_read then
    return_tag := return_read;
    return_tag_valid := true;
    return_tag_held := false;
    return_read_valid := false;
    undefine return_read;
    return_read_age := 0;
  elsif return_read_valid & return_read_age < AGE_LIMIT then
    return_read_age := return_read_age + 1;
  end;
  if port_valid & !return_read_valid then
    return_read := port;
    return_read_valid := true;
    return_read_age := 0;
    port_valid := false;
    undefine port;
  end;

  -- one lock release a cycle
  release_do := release_count > 0;
  if release_do then
    release_slot := release[0];
    for r: release_index_t do
      if r + 1 < release_count then
        release[r] := release[r + 1];
      else
        undefine release[r];
      end;
    end;
    release_count := release_count - 1;
    if slot_state[release_slot] = locked & !slot_used(release_slot)
       & !(eval_valid & exists c: corner_t do result[c] != no_result & slot_of(eval.vertex[c]) = release_slot endexists) then
      slot_state[release_slot] := valid;
    end;
  end;

  -- draw boundary: every slot becomes invalid once the previous draw has drained
  boundary_clear := look_valid & look.first & !look_cleared & !eval_valid & queue_count = 0
    & !flight_valid & !outstanding() & !exists k: bank_t do allocation_valid[k] endexists;

  -- stage moves
  look_move := look_valid & (!look.first | look_cleared) & (!eval_valid | eval_done);
  if eval_valid & eval_done then
    eval_valid := false;
    undefine eval;
    undefine eval_resolved;
    undefine eval_flight;
    eval_fast := false;
  end;
  if eval_valid then
    eval_flight := eval_read;
  end;
  if look_move then
    eval_valid := true;
    eval := look;
    eval_flight := look_read;
    eval_fast := true;
    for c: corner_t do
      eval_resolved[c] := look.kind[c] = by_reuse | look.kind[c] = by_copy;
      if look.kind[c] = by_overflow | (look.kind[c] = by_slot & !look_read[c]) then
        eval_fast := false;
      end;
    end;
    look_valid := false;
    look_cleared := false;
    undefine look;
  end;
  if boundary_clear then
    for k: slot_t do slot_state[k] := invalid; end;
    look_cleared := true;
    output_previous_valid := false;
  end;
  if stream_valid & !look_valid then
    look := stream;
    look_valid := true;
    look_cleared := false;
    stream_valid := false;
    undefine stream;
  end;

  read_valid := next_read_valid;
  read_data := next_read_data;
  allocation_valid := next_allocation_valid;
  allocation_slot := next_allocation_slot;
  allocation_tag := next_allocation_tag;
end;
end;

rule "finished"
  emitted = TRIANGLE_COUNT & !output_valid
==>
begin
end;

invariant "queued slot never replaced"
  forall q: queue_index_t do
    q < queue_count ->
      forall c: corner_t do
        (queue[q].kind[c] = by_slot & slot_state[slot_of(queue[q].vertex[c])] != pending)
          -> line[slot_of(queue[q].vertex[c])].tag = queue[q].vertex[c]
      endforall
  endforall;

invariant "pending slots are held"
  forall s: slot_t do
    slot_state[s] = pending -> slot_used(s) | (eval_valid & exists c: corner_t do
      eval.kind[c] = by_slot & slot_of(eval.vertex[c]) = s endexists)
  endforall;
