const
  FAULT : 0;

  -- seeded faults, selected by FAULT
  FILL_BEFORE_EVICT : 1;
  REMISS_NO_HOLD : 2;
  COUNTERS_NOT_CLEARED : 3;
  NO_DRAIN : 4;
  BUSY_VICTIM : 5;

  TILES : 3;
  ENTRIES : 2;
  SLOTS : 2;
  INPUTS : 1;
  WAITS : 2;
  READBACKS : 1;
  QUEUE : 1;
  VALUES : 2;
  RESETS : 2;

type
  tile_t : scalarset(TILES);
  entry_t : 0..ENTRIES-1;
  entry_or_none_t : 0..ENTRIES;
  slot_t : 0..SLOTS-1;
  slot_or_none_t : 0..SLOTS;
  value_t : 0..VALUES-1;
  generation_t : 0..1;
  input_count_t : 0..INPUTS;
  wait_count_t : 0..WAITS;

  line_state_t : enum { invalid, valid, filling };
  evict_state_t : enum { no_evict, evict_waiting, evict_sent };
  fill_state_t : enum { fill_idle, fill_ready, fill_waiting };
  readback_state_t : enum { rb_free, rb_lookup, rb_queued };
  owner_t : enum { nobody, this_slice, other_slice };

  quad_t : record
    tile : tile_t;
    expect : value_t;
  end;

  parked_t : record
    tile : tile_t;
    entry : entry_t;
    expect : value_t;
  end;

  -- holder is the tile whose data the entry holds (checker only)
  line_t : record
    state : line_state_t;
    tile : tile_t;
    dirty : boolean;
    data : value_t;
    holder : tile_t;
    parked : wait_count_t;
    replay : boolean;
  end;

  slot_rec_t : record
    evict : evict_state_t;
    fill : fill_state_t;
    entry : entry_t;
    line : tile_t;
    victim : tile_t;
  end;

  readback_t : record
    state : readback_state_t;
    tile : tile_t;
    allowed : array [value_t] of boolean;
  end;

  -- early marks beats that the memory side sent before the last reset
  beat_t : record
    valid : boolean;
    early : boolean;
    line : tile_t;
    data : value_t;
  end;

  request_t : record
    valid : boolean;
    line : tile_t;
  end;

var
  -- rasterizer and shader side (reference values per tile)
  reference : array [tile_t] of value_t;
  resets : 0..RESETS;

  -- slice
  generation : generation_t;
  inputs : array [0..INPUTS-1] of quad_t;
  input_count : input_count_t;
  waits : array [0..WAITS-1] of parked_t;
  wait_count : wait_count_t;
  lines : array [entry_t] of line_t;
  counter : array [entry_t] of wait_count_t;
  lru : entry_t;
  slots : array [slot_t] of slot_rec_t;
  readbacks : array [0..READBACKS-1] of readback_t;

  -- top
  owner : owner_t;
  evict : beat_t;
  evict_done : boolean;

  -- memory side
  memory : array [tile_t] of value_t;
  requests : array [slot_t] of request_t;
  beats : array [generation_t] of array [slot_t] of beat_t;

function lookup(tile : tile_t) : entry_or_none_t;
begin
  for e : entry_t do
    if lines[e].state != invalid & lines[e].tile = tile then
      return e;
    end;
  end;
  return ENTRIES;
end;

function other(e : entry_t) : entry_t;
begin
  return (e + 1) % ENTRIES;
end;

function busy(e : entry_t) : boolean;
begin
  if FAULT = BUSY_VICTIM then
    return lines[e].state = filling;
  end;
  if lines[e].state = filling | lines[e].parked > 0 | lines[e].replay then
    return true;
  end;
  return exists r : 0..READBACKS-1 do
    readbacks[r].state = rb_queued & readbacks[r].tile = lines[e].tile
  end;
end;

function victim() : entry_or_none_t;
begin
  for e : entry_t do
    if lines[e].state = invalid then
      return e;
    end;
  end;
  if !busy(lru) then
    return lru;
  end;
  if !busy(other(lru)) then
    return other(lru);
  end;
  return ENTRIES;
end;

function free_slot() : slot_or_none_t;
begin
  for s : slot_t do
    if slots[s].evict = no_evict & slots[s].fill = fill_idle then
      return s;
    end;
  end;
  return SLOTS;
end;

function can_allocate() : boolean;
begin
  return victim() != ENTRIES & free_slot() != SLOTS;
end;

procedure allocate(tile : tile_t);
var
  e : entry_t;
  s : slot_t;
begin
  e := victim();
  s := free_slot();
  slots[s].entry := e;
  slots[s].line := tile;
  slots[s].fill := fill_ready;
  if lines[e].state = valid & lines[e].dirty then
    slots[s].evict := evict_waiting;
    slots[s].victim := lines[e].tile;
  end;
  lines[e].state := filling;
  lines[e].tile := tile;
  lines[e].dirty := false;
  lines[e].parked := 0;
  lines[e].replay := false;
  if FAULT != COUNTERS_NOT_CLEARED then
    counter[e] := 0;
  end;
  lru := other(e);
end;

-- the victim's line address stays in its slot until evict_done
function fill_held(s : slot_t) : boolean;
begin
  if slots[s].evict != no_evict & FAULT != FILL_BEFORE_EVICT then
    return true;
  end;
  if FAULT = REMISS_NO_HOLD then
    return false;
  end;
  return exists other_slot : slot_t do
    other_slot != s & slots[other_slot].evict != no_evict & slots[other_slot].victim = slots[s].line
  end;
end;

procedure test_write(e : entry_t; tile : tile_t; expect : value_t);
begin
  assert lines[e].tile = tile & lines[e].holder = tile "quad written into another line";
  assert lines[e].data = expect "test quad read a stale value";
  lines[e].data := (lines[e].data + 1) % VALUES;
  lines[e].dirty := true;
  lru := other(e);
end;

procedure park(tile : tile_t; e : entry_t; expect : value_t);
begin
  waits[wait_count].tile := tile;
  waits[wait_count].entry := e;
  waits[wait_count].expect := expect;
  wait_count := wait_count + 1;
  lines[e].parked := lines[e].parked + 1;
  counter[e] := counter[e] + 1;
end;

procedure pop_input();
var
  i : 0..INPUTS;
begin
  i := 0;
  while i + 1 < INPUTS do
    inputs[i] := inputs[i + 1];
    i := i + 1;
  end;
  undefine inputs[INPUTS - 1];
  input_count := input_count - 1;
end;

function replay_pending() : boolean;
begin
  return exists e : entry_t do lines[e].replay end;
end;

function t1_can_go() : boolean;
var
  e : entry_or_none_t;
begin
  if input_count = 0 | replay_pending() then
    return false;
  end;
  e := lookup(inputs[0].tile);
  if e != ENTRIES & lines[e].state = valid & lines[e].parked = 0 then
    return true;
  end;
  if wait_count = WAITS then
    return false;
  end;
  return e != ENTRIES | can_allocate();
end;

function queued_count() : 0..READBACKS;
var
  n : 0..READBACKS;
begin
  n := 0;
  for r := 0 to READBACKS - 1 do
    if readbacks[r].state = rb_queued then
      n := n + 1;
    end;
  end;
  return n;
end;

function admissible(r : 0..READBACKS-1) : boolean;
var
  e : entry_or_none_t;
begin
  e := lookup(readbacks[r].tile);
  if e = ENTRIES | lines[e].state != valid | lines[e].parked > 0 then
    return false;
  end;

  -- address compare against quads not yet past T1
  for i := 0 to INPUTS - 1 do
    if i < input_count then
      if inputs[i].tile = readbacks[r].tile then
        return false;
      end;
    end;
  end;
  return true;
end;

function in_flight(tile : tile_t) : boolean;
begin
  return exists s : slot_t do slots[s].evict != no_evict & slots[s].victim = tile end
    | (evict.valid & evict.line = tile);
end;

function idle() : boolean;
begin
  return input_count = 0 & wait_count = 0 & !evict.valid & !evict_done & owner != this_slice
    & (forall r : 0..READBACKS-1 do readbacks[r].state = rb_free end)
    & (forall s : slot_t do slots[s].evict = no_evict & slots[s].fill = fill_idle & !requests[s].valid end)
    & (forall g : generation_t do forall s : slot_t do !beats[g][s].valid end end);
end;

procedure clear_slice();
begin
  undefine inputs;
  input_count := 0;
  undefine waits;
  wait_count := 0;
  for e : entry_t do
    undefine lines[e];
    lines[e].state := invalid;
    lines[e].parked := 0;
    lines[e].replay := false;
  end;
  undefine counter;
  lru := 0;
  for s : slot_t do
    undefine slots[s];
    slots[s].evict := no_evict;
    slots[s].fill := fill_idle;
  end;
  for r := 0 to READBACKS - 1 do
    undefine readbacks[r];
    readbacks[r].state := rb_free;
  end;
  owner := nobody;
  undefine evict;
  evict.valid := false;
  evict_done := false;
  for s : slot_t do
    undefine requests[s];
    requests[s].valid := false;
  end;
end;

startstate "power up"
begin
  for t : tile_t do
    reference[t] := 0;
    memory[t] := 0;
  end;
  resets := 0;
  generation := 0;
  clear_slice();
  for g : generation_t do
    for s : slot_t do
      undefine beats[g][s];
      beats[g][s].valid := false;
    end;
  end;
end;

-- rasterizer and shader ports

ruleset t : tile_t do
  rule "accept quad"
    input_count < INPUTS
  ==>
  begin
    inputs[input_count].tile := t;
    inputs[input_count].expect := reference[t];
    input_count := input_count + 1;
    reference[t] := (reference[t] + 1) % VALUES;
    for r := 0 to READBACKS - 1 do
      if readbacks[r].state != rb_free & readbacks[r].tile = t then
        readbacks[r].allowed[reference[t]] := true;
      end;
    end;
  end;
end;

ruleset t : tile_t; r : 0..READBACKS-1 do
  rule "accept readback"
    readbacks[r].state = rb_free & (r = 0 | readbacks[r - 1].state != rb_free)
  ==>
  begin
    readbacks[r].state := rb_lookup;
    readbacks[r].tile := t;
    for v : value_t do
      readbacks[r].allowed[v] := v = reference[t];
    end;
  end;
end;

-- test pipe at T1 and replay

rule "quad at T1"
  t1_can_go()
==>
var
  e : entry_or_none_t;
  tile : tile_t;
  expect : value_t;
begin
  tile := inputs[0].tile;
  expect := inputs[0].expect;
  pop_input();
  e := lookup(tile);
  if e != ENTRIES & lines[e].state = valid & lines[e].parked = 0 then
    test_write(e, tile, expect);
  else
    if e = ENTRIES then
      allocate(tile);
      e := lookup(tile);
    end;
    park(tile, e, expect);
  end;
end;

ruleset e : entry_t do
  rule "replay parked quad"
    lines[e].replay
  ==>
  var
    i : 0..WAITS;
  begin
    i := 0;
    while waits[i].entry != e do
      i := i + 1;
    end;
    test_write(e, waits[i].tile, waits[i].expect);
    for j := 0 to WAITS - 2 do
      if j >= i then
        waits[j] := waits[j + 1];
      end;
    end;
    undefine waits[WAITS - 1];
    wait_count := wait_count - 1;
    assert counter[e] > 0 "counter below its parked quads";
    counter[e] := counter[e] - 1;
    lines[e].parked := lines[e].parked - 1;
    if lines[e].parked = 0 then
      lines[e].replay := false;
    end;
  end;
end;

-- readback lane: lookup, admission and queue

ruleset r : 0..READBACKS-1 do
  rule "readback admitted"
    readbacks[r].state != rb_free & admissible(r)
  ==>
  var
    e : entry_or_none_t;
  begin
    e := lookup(readbacks[r].tile);
    assert lines[e].holder = readbacks[r].tile "readback served from another line";
    assert readbacks[r].allowed[lines[e].data] "readback returned a value older than the ordering rule allows";
    lru := other(e);
    undefine readbacks[r];
    readbacks[r].state := rb_free;
  end;

  rule "readback queued"
    readbacks[r].state = rb_lookup & !admissible(r) & queued_count() < QUEUE
  ==>
  var
    e : entry_or_none_t;
  begin
    e := lookup(readbacks[r].tile);
    if e = ENTRIES & can_allocate() then
      allocate(readbacks[r].tile);
    end;
    readbacks[r].state := rb_queued;
  end;

  rule "queued readback allocates"
    readbacks[r].state = rb_queued & lookup(readbacks[r].tile) = ENTRIES & can_allocate()
  ==>
  begin
    allocate(readbacks[r].tile);
  end;
end;

-- fill and evict engine

rule "top grants evict port"
  owner = nobody & exists s : slot_t do slots[s].evict = evict_waiting end
==>
begin
  owner := this_slice;
end;

rule "other slice takes evict port"
  owner = nobody & exists s : slot_t do slots[s].evict = evict_waiting end
==>
begin
  owner := other_slice;
end;

rule "other slice ends its line"
  owner = other_slice
==>
begin
  owner := nobody;
end;

ruleset s : slot_t do
  rule "evict read"
    owner = this_slice & slots[s].evict = evict_waiting & !evict.valid & !evict_done
    & !exists other_slot : slot_t do slots[other_slot].evict = evict_sent end
  ==>
  var
    e : entry_t;
  begin
    e := slots[s].entry;
    assert lines[e].holder = slots[s].victim "evict read another line's data";
    evict.valid := true;
    evict.line := slots[s].victim;
    evict.data := lines[e].data;
    slots[s].evict := evict_sent;
  end;

  rule "fill request"
    slots[s].fill = fill_ready & !fill_held(s) & !requests[s].valid
    & (FAULT = NO_DRAIN | forall g : generation_t do forall t : slot_t do
         !beats[g][t].valid | !beats[g][t].early end end)
  ==>
  begin
    assert !in_flight(slots[s].line) "fill requested while its line is still being evicted";
    requests[s].valid := true;
    requests[s].line := slots[s].line;
    slots[s].fill := fill_waiting;
  end;
end;

rule "mem_evict takes last beat"
  evict.valid
==>
begin
  memory[evict.line] := evict.data;
  undefine evict;
  evict.valid := false;
  evict_done := true;
end;

rule "evict_done"
  evict_done
==>
var
  found : boolean;
begin
  found := false;
  for s : slot_t do
    if slots[s].evict = evict_sent then
      found := true;
      slots[s].evict := no_evict;
      undefine slots[s].victim;
      if slots[s].fill = fill_idle then
        undefine slots[s].entry;
        undefine slots[s].line;
      end;
    end;
  end;
  assert found & owner = this_slice "evict_done with no line sent";
  owner := nobody;
  evict_done := false;
end;

-- memory side

ruleset s : slot_t do
  rule "memory answers fill"
    requests[s].valid & !beats[generation][s].valid
  ==>
  begin
    beats[generation][s].valid := true;
    beats[generation][s].early := false;
    beats[generation][s].line := requests[s].line;
    beats[generation][s].data := memory[requests[s].line];
    undefine requests[s];
    requests[s].valid := false;
  end;
end;

ruleset g : generation_t; s : slot_t do
  rule "fill beats arrive"
    beats[g][s].valid
  ==>
  var
    e : entry_t;
  begin
    if g = generation & slots[s].fill = fill_waiting then
      assert beats[g][s].line = slots[s].line "fill beats of another line";
      e := slots[s].entry;
      lines[e].state := valid;
      lines[e].data := beats[g][s].data;
      lines[e].holder := slots[s].line;
      lines[e].replay := lines[e].parked > 0;
      slots[s].fill := fill_idle;
      if slots[s].evict = no_evict then
        undefine slots[s].entry;
        undefine slots[s].line;
      end;
    end;
    undefine beats[g][s];
    beats[g][s].valid := false;
  end;
end;

-- rst_rb_n: lines, queues and the memory side's queues are cleared, beats already
-- on their way are discarded by generation
rule "reset"
  resets < RESETS
==>
begin
  clear_slice();
  generation := 1 - generation;
  resets := resets + 1;
  for t : tile_t do
    reference[t] := memory[t];
  end;
  for g : generation_t do
    for s : slot_t do
      if beats[g][s].valid then
        beats[g][s].early := true;
      end;
    end;
  end;
end;

-- checks

function parked_in_list(e : entry_t) : wait_count_t;
var
  n : wait_count_t;
begin
  n := 0;
  for i := 0 to WAITS - 1 do
    if i < wait_count then
      if waits[i].entry = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "parked quads counted"
  forall e : entry_t do
    lines[e].parked = parked_in_list(e)
    & (lines[e].state = invalid | counter[e] = lines[e].parked)
  end;

invariant "one line per tile"
  forall e : entry_t do
    lines[e].state = invalid | lines[other(e)].state = invalid | lines[e].tile != lines[other(e)].tile
  end;

invariant "line valid before its evict ended"
  forall s : slot_t do
    slots[s].evict = no_evict | lookup(slots[s].victim) = ENTRIES
    | lines[lookup(slots[s].victim)].state != valid
  end;

liveness "work drains"
  idle();
