const
  FAULT : 0;

  -- seeded faults, selected by FAULT
  STALL_AT_T5 : 1;
  COMPARE_AT_CYCLE_4 : 2;
  WAIT_THREE_AHEAD : 3;
  RESPONSE_AT_ADMISSION : 4;
  ADMIT_WITHOUT_GRANT : 5;
  COUNTER_UPDATES_UNCOMPARED : 6;
  NO_WRITE_HISTORY : 7;
  FULL_LIST_STALL_AT_T1 : 8;

  QUADS : 2;
  WAITS : 2;
  PASS_ENTRIES : 3;
  READBACKS : 2;
  QUEUE : 2;
  RESPONSES : 1;
  COUNTER_OPS : 2;
  VALUES : 2;

type
  address_t : 0..QUADS-1;
  address_or_none_t : 0..QUADS;
  value_t : 0..VALUES-1;
  pass_index_t : 0..PASS_ENTRIES-1;
  wait_count_t : 0..WAITS;
  readback_index_t : 0..READBACKS-1;
  readback_or_none_t : 0..READBACKS;

  -- one quad of one line in each bank, so the bank is the address
  quad_t : record
    valid : boolean;
    address : address_t;
    expect : value_t;
    data : value_t;
    entry : pass_index_t;
    replayed : boolean;
    sequence : 0..3;
  end;

  write_t : record
    valid : boolean;
    address : address_t;
    data : value_t;
  end;

  counter_op_kind_t : enum { op_clear, op_increment, op_decrement };
  counter_op_t : record
    kind : counter_op_kind_t;
    address : address_t;
  end;

  readback_stage_t : enum { rb_free, rb_ingress, rb_input, rb_cycle2, rb_cycle3, rb_cycle4, rb_queued, rb_response };
  readback_t : record
    stage : readback_stage_t;
    address : address_t;
    allowed : array [value_t] of boolean;
    data : value_t;
    blocked : boolean;
  end;

var
  -- reference: pixel value after every accepted quad
  reference : array [address_t] of value_t;
  sequence : 0..3;

  -- rasterizer input and test pipe
  quad_ready : boolean;
  skid : quad_t;
  t0 : quad_t;
  t1 : quad_t;
  t2 : quad_t;
  t3 : quad_t;
  t4 : quad_t;
  t5 : quad_t;
  history : write_t;
  bank : array [address_t] of value_t;

  -- pass-mask fifo
  pass_done : array [pass_index_t] of boolean;
  pass_head : pass_index_t;
  pass_count : 0..PASS_ENTRIES;

  -- line, fill, wait list and counters
  line_valid : boolean;
  fill_arrived : boolean;
  fill_written : array [address_t] of boolean;
  waits : array [0..WAITS-1] of quad_t;
  wait_count : wait_count_t;
  counter : array [address_t] of wait_count_t;
  counter_ops : array [0..COUNTER_OPS-1] of counter_op_t;
  counter_op_count : 0..COUNTER_OPS;

  -- readback lane
  readbacks : array [readback_index_t] of readback_t;
  responses_held : 0..RESPONSES;

function bypass(address : address_t; data : value_t) : value_t;
begin
  if t5.valid & t5.address = address then
    return t5.data;
  end;
  if FAULT != NO_WRITE_HISTORY & history.valid & history.address = address then
    return history.data;
  end;
  return data;
end;

-- address compare: quads from the skid to T2 and counter updates not yet written
function compare_hit(address : address_t) : boolean;
begin
  if (skid.valid & skid.address = address) | (t0.valid & t0.address = address)
     | (t1.valid & t1.address = address) | (t2.valid & t2.address = address) then
    return true;
  end;
  if FAULT = COUNTER_UPDATES_UNCOMPARED then
    return false;
  end;
  for i := 0 to COUNTER_OPS - 1 do
    if i < counter_op_count then
      if counter_ops[i].kind != op_clear & counter_ops[i].address = address then
        return true;
      end;
    end;
  end;
  return false;
end;

function counter_clear_pending() : boolean;
begin
  for i := 0 to COUNTER_OPS - 1 do
    if i < counter_op_count then
      if counter_ops[i].kind = op_clear then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a queued readback retries once what blocked it has gone
function retry_ready(r : readback_index_t) : boolean;
begin
  return readbacks[r].stage = rb_queued & line_valid & !compare_hit(readbacks[r].address)
    & (wait_count = 0 | counter[readbacks[r].address] = 0);
end;

function readback_at(stage : readback_stage_t) : readback_or_none_t;
begin
  for r : readback_index_t do
    if readbacks[r].stage = stage then
      return r;
    end;
  end;
  return READBACKS;
end;

function stage_count(stage : readback_stage_t) : 0..READBACKS;
var
  n : 0..READBACKS;
begin
  n := 0;
  for r : readback_index_t do
    if readbacks[r].stage = stage then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_quad(var q : quad_t);
begin
  undefine q;
  q.valid := false;
end;

procedure push_counter_op(kind : counter_op_kind_t; address : address_t);
begin
  assert counter_op_count < COUNTER_OPS "counter unit overflow";
  counter_ops[counter_op_count].kind := kind;
  counter_ops[counter_op_count].address := address;
  counter_op_count := counter_op_count + 1;
end;

function idle() : boolean;
begin
  return !skid.valid & !t0.valid & !t1.valid & !t2.valid & !t3.valid & !t4.valid & !t5.valid
    & wait_count = 0 & pass_count = 0 & counter_op_count = 0
    & forall r : readback_index_t do readbacks[r].stage = rb_free end;
end;

startstate "line allocated, fill outstanding"
begin
  for a : address_t do
    reference[a] := 0;
    undefine bank[a];
    fill_written[a] := false;
  end;
  if FAULT = WAIT_THREE_AHEAD then
    sequence := 0;
  else
    undefine sequence;
  end;
  quad_ready := true;
  clear_quad(skid);
  clear_quad(t0);
  clear_quad(t1);
  clear_quad(t2);
  clear_quad(t3);
  clear_quad(t4);
  clear_quad(t5);
  undefine history;
  history.valid := false;
  for i : pass_index_t do
    pass_done[i] := false;
  end;
  pass_head := 0;
  pass_count := 0;
  line_valid := false;
  fill_arrived := false;
  undefine waits;
  wait_count := 0;
  undefine counter;
  undefine counter_ops;
  counter_op_count := 0;
  push_counter_op(op_clear, 0);
  for r : readback_index_t do
    undefine readbacks[r];
    readbacks[r].stage := rb_free;
  end;
  responses_held := 0;
end;

ruleset quad_in : 0..QUADS; readback_in : 0..QUADS; pass_ready : boolean; grant : boolean; beat : boolean do
  rule "clock"
    (quad_in = QUADS | quad_ready)
    & (readback_in = QUADS | readback_at(rb_free) != READBACKS & readback_at(rb_ingress) = READBACKS)
    & (!pass_ready | pass_count > 0)
    & (!grant | readback_at(rb_response) != READBACKS)
    & (!beat | !line_valid & !fill_arrived)
  ==>
  var
    port_quad : quad_t;
    stall : boolean;
    t1_leaves : boolean;
    old : value_t;
    fill_address : address_or_none_t;
    r : readback_or_none_t;
    queued_retry : readback_or_none_t;
    test_read : address_or_none_t;
    test_write : address_or_none_t;
    readback_read : address_or_none_t;
    readback_granted : boolean;
    next_history : write_t;
  begin
    -- rasterizer port and reference
    clear_quad(port_quad);
    if quad_in != QUADS then
      port_quad.valid := true;
      port_quad.address := quad_in;
      port_quad.expect := reference[quad_in];
      port_quad.replayed := false;
      if FAULT = WAIT_THREE_AHEAD then
        port_quad.sequence := sequence;
        sequence := (sequence + 1) % 4;
      end;
      reference[quad_in] := (reference[quad_in] + 1) % VALUES;
      for k : readback_index_t do
        if readbacks[k].stage != rb_free & readbacks[k].address = quad_in then
          readbacks[k].allowed[reference[quad_in]] := true;
        end;
      end;
      if FAULT != STALL_AT_T5 then
        assert pass_count < PASS_ENTRIES "quad accepted with no pass-mask entry";
        port_quad.entry := (pass_head + pass_count) % PASS_ENTRIES;
        pass_count := pass_count + 1;
      end;
    end;

    -- pass-mask port
    if pass_ready & pass_count > 0 then
      if pass_done[pass_head] then
        pass_done[pass_head] := false;
        pass_head := (pass_head + 1) % PASS_ENTRIES;
        pass_count := pass_count - 1;
      end;
    end;

    -- only with the seeded fault can a full pass-mask fifo hold T5
    stall := FAULT = STALL_AT_T5 & t5.valid & pass_count = PASS_ENTRIES;

    -- bank arbiter: test write, test read, fill write, readback
    test_write := QUADS;
    if t5.valid & !stall then
      test_write := t5.address;
    end;
    test_read := QUADS;
    if t2.valid & !stall then
      test_read := t2.address;
    end;
    assert test_write = QUADS | test_read != test_write "bank read and written by the test pipe in one cycle";
    fill_address := QUADS;
    if fill_arrived & !line_valid then
      for a : address_t do
        if fill_address = QUADS & !fill_written[a] & a != test_write & a != test_read then
          fill_address := a;
        end;
      end;
    end;
    r := readback_at(rb_cycle2);
    readback_read := QUADS;
    readback_granted := false;
    if r != READBACKS & line_valid then
      readback_read := readbacks[r].address;
      readback_granted := readback_read != test_write & readback_read != test_read & readback_read != fill_address;
    end;

    -- readback cycle 4: admission and bypass
    r := readback_at(rb_cycle4);
    if r != READBACKS then
      if FAULT = COMPARE_AT_CYCLE_4 & compare_hit(readbacks[r].address) then
        readbacks[r].blocked := true;
      end;
      if FAULT = RESPONSE_AT_ADMISSION & responses_held = RESPONSES & !readbacks[r].blocked then
        -- held after its bank read until a response entry frees
      elsif readbacks[r].blocked then
        readbacks[r].stage := rb_queued;
        undefine readbacks[r].data;
        readbacks[r].blocked := false;
        if FAULT != RESPONSE_AT_ADMISSION then
          responses_held := responses_held - 1;
        end;
      else
        old := bypass(readbacks[r].address, readbacks[r].data);
        assert readbacks[r].allowed[old] "readback returned a value older than the ordering rule allows";
        readbacks[r].stage := rb_response;
        readbacks[r].data := old;
        if FAULT = RESPONSE_AT_ADMISSION then
          responses_held := responses_held + 1;
        end;
      end;
    end;

    -- readback cycle 3
    r := readback_at(rb_cycle3);
    if r != READBACKS & readback_at(rb_cycle4) = READBACKS then
      readbacks[r].stage := rb_cycle4;
    end;

    -- readback cycle 2: lookup, counter read, bank read and address compare
    r := readback_at(rb_cycle2);
    if r != READBACKS then
      if readback_at(rb_cycle3) = READBACKS then
        readbacks[r].blocked := !line_valid | (!readback_granted & FAULT != ADMIT_WITHOUT_GRANT);
        if line_valid & wait_count > 0 then
          readbacks[r].blocked := readbacks[r].blocked | counter[readbacks[r].address] != 0;
        end;
        if FAULT != COMPARE_AT_CYCLE_4 & compare_hit(readbacks[r].address) then
          readbacks[r].blocked := true;
        end;
        if readback_granted then
          readbacks[r].data := bank[readbacks[r].address];
        elsif FAULT = ADMIT_WITHOUT_GRANT then
          undefine readbacks[r].data;
        end;
        readbacks[r].stage := rb_cycle3;
      end;
    end;

    -- test write and fill write
    if test_write != QUADS then
      bank[test_write] := t5.data;
    end;
    if fill_address != QUADS then
      bank[fill_address] := 0;
      fill_written[fill_address] := true;
    end;

    -- T4: bypass, test and operation
    if t4.valid & !stall then
      old := bypass(t4.address, t4.data);
      assert old = t4.expect "test quad read a stale value";
      t4.data := (old + 1) % VALUES;
    end;

    -- T5: pass mask into its reserved entry
    undefine next_history;
    next_history.valid := false;
    if t5.valid & !stall then
      if FAULT = STALL_AT_T5 then
        pass_done[(pass_head + pass_count) % PASS_ENTRIES] := true;
        pass_count := pass_count + 1;
      else
        assert !pass_done[t5.entry] "pass mask written twice";
        pass_done[t5.entry] := true;
      end;
      next_history.valid := true;
      next_history.address := t5.address;
      next_history.data := t5.data;
    end;
    history := next_history;

    -- advance T2 to T5; T2 reads its bank
    if !stall then
      t5 := t4;
      t4 := t3;
      t3 := t2;
      if t2.valid then
        t3.data := bank[t2.address];
      end;
      clear_quad(t2);
    end;

    -- counter unit, one row a cycle; an update issued now is written next cycle
    if counter_op_count > 0 then
      switch counter_ops[0].kind
        case op_clear:
          for a : address_t do
            counter[a] := 0;
          end;
        case op_increment:
          counter[counter_ops[0].address] := counter[counter_ops[0].address] + 1;
        case op_decrement:
          assert counter[counter_ops[0].address] > 0 "counter below its parked quads";
          counter[counter_ops[0].address] := counter[counter_ops[0].address] - 1;
      end;
      for i := 0 to COUNTER_OPS - 2 do
        counter_ops[i] := counter_ops[i + 1];
      end;
      undefine counter_ops[COUNTER_OPS - 1];
      counter_op_count := counter_op_count - 1;
    end;

    -- T1: lookup, park, bank wait or issue
    t1_leaves := false;
    if t1.valid & !stall then
      if !line_valid | (!t1.replayed & wait_count > 0) then
        if wait_count < WAITS then
          waits[wait_count] := t1;
          wait_count := wait_count + 1;
          push_counter_op(op_increment, t1.address);
          t1_leaves := true;
        end;
      elsif FAULT = WAIT_THREE_AHEAD then
        if !(t5.valid & t5.address = t1.address & t5.sequence = (t1.sequence + 1) % 4) then
          t2 := t1;
          t1_leaves := true;
        end;
      elsif !(t5.valid & t5.address = t1.address) then
        t2 := t1;
        t1_leaves := true;
      end;
    end;
    -- replays take T1 ahead of new quads, and a full wait list holds new quads
    -- in T0 so that T1 stays free for the replays
    if t1_leaves | !t1.valid then
      clear_quad(t1);
      if line_valid & wait_count > 0 & !stall then
        t1 := waits[0];
        t1.replayed := true;
        for i := 0 to WAITS - 2 do
          waits[i] := waits[i + 1];
        end;
        undefine waits[WAITS - 1];
        wait_count := wait_count - 1;
        push_counter_op(op_decrement, t1.address);
      elsif t0.valid & (wait_count < WAITS | FAULT = FULL_LIST_STALL_AT_T1) then
        t1 := t0;
        clear_quad(t0);
      end;
    end;

    -- T0 and skid
    if !t0.valid & skid.valid then
      t0 := skid;
      clear_quad(skid);
    end;
    if port_quad.valid then
      if !t0.valid then
        t0 := port_quad;
      else
        assert !skid.valid "quad accepted with the skid full";
        skid := port_quad;
      end;
    end;
    quad_ready := !skid.valid & (FAULT = STALL_AT_T5 | pass_count < PASS_ENTRIES);

    -- fill beats and line valid
    if beat then
      fill_arrived := true;
    end;
    if !line_valid & fill_arrived & (forall a : address_t do fill_written[a] end) & !counter_clear_pending() then
      line_valid := true;
    end;

    -- readback lane: response port, entry into cycle 2 and ingress
    r := readback_at(rb_response);
    if grant & r != READBACKS then
      undefine readbacks[r];
      readbacks[r].stage := rb_free;
      responses_held := responses_held - 1;
    end;
    queued_retry := READBACKS;
    for k : readback_index_t do
      if retry_ready(k) then
        queued_retry := k;
      end;
    end;
    if readback_at(rb_cycle2) = READBACKS & (responses_held < RESPONSES | FAULT = RESPONSE_AT_ADMISSION) then
      r := queued_retry;

      -- a new readback needs a queue entry in case it is refused in cycle 4
      if r = READBACKS & stage_count(rb_queued) + stage_count(rb_cycle3) + stage_count(rb_cycle4) < QUEUE then
        r := readback_at(rb_input);
        if r = READBACKS then
          r := readback_at(rb_ingress);
        end;
      end;
      if r != READBACKS then
        readbacks[r].stage := rb_cycle2;
        if FAULT != RESPONSE_AT_ADMISSION then
          responses_held := responses_held + 1;
        end;
      end;
    end;
    r := readback_at(rb_ingress);
    if r != READBACKS & readback_at(rb_input) = READBACKS then
      readbacks[r].stage := rb_input;
    end;
    if readback_in != QUADS then
      r := readback_at(rb_free);
      readbacks[r].stage := rb_ingress;
      readbacks[r].address := readback_in;
      for v : value_t do
        readbacks[r].allowed[v] := v = reference[readback_in];
      end;
      readbacks[r].blocked := false;
    end;
    assert stage_count(rb_queued) <= QUEUE "readback queue overflow";
  end;
end;

function parked(address : address_t) : wait_count_t;
var
  n : wait_count_t;
begin
  n := 0;
  for i := 0 to WAITS - 1 do
    if i < wait_count then
      if waits[i].address = address then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function pending(address : address_t) : -COUNTER_OPS..COUNTER_OPS;
var
  n : -COUNTER_OPS..COUNTER_OPS;
begin
  n := 0;
  for i := 0 to COUNTER_OPS - 1 do
    if i < counter_op_count then
      if counter_ops[i].kind = op_increment & counter_ops[i].address = address then
        n := n + 1;
      elsif counter_ops[i].kind = op_decrement & counter_ops[i].address = address then
        n := n - 1;
      end;
    end;
  end;
  return n;
end;

invariant "parked quads counted"
  counter_clear_pending()
  | forall a : address_t do counter[a] + pending(a) = parked(a) end;

liveness "work drains"
  idle();
