-- Kelowna-RGR scoreboard pipeline, cycle by cycle
--
-- One rule is one clock cycle. The environment picks the request offered on the
-- request link and rsp_ready, and every register then takes its next value from
-- the current state, as the RTL does. Ghost fields record what each get and fence
-- must wait for, independently of the scoreboard, and the asserts compare the two.

const
  SOURCES: 2;
  GRANULES: 2;
  ENTRIES: 2;
  HEADS: 2;
  CREDITS: 2;
  URGENT_WAIT: 1;
  WAITERS: 7;
  AHEAD: 7;

  -- The RTL drains a put four cycles after alloc_valid at the earliest. Two
  -- cycles here give the same meeting with a get right behind the put, because
  -- the model also leaves out the descriptor register on the get path.
  DRAIN_DELAY: 2;

type
  source_t: 0..SOURCES-1;
  granule_t: 0..GRANULES-1;
  entry_t: 0..ENTRIES-1;
  head_t: 0..HEADS-1;
  credit_t: 0..CREDITS;
  queue_credit_t: 0..HEADS;
  slot_t: 0..CREDITS-1;
  pending_t: 0..GRANULES;
  waiters_t: 0..WAITERS;
  ahead_t: 0..AHEAD;
  wait_t: 0..URGENT_WAIT;
  delay_t: 0..DRAIN_DELAY;
  put_count_t: 0..ENTRIES;
  op_t: enum { OP_NONE, OP_GET, OP_PUT, OP_FENCE };

  -- get or fence on its way from the compare stage to the response port
  descriptor_t: record
    valid: boolean;
    kind: op_t;
    first: granule_t;
    last: granule_t;
    failed: boolean;
    hold: boolean;
    hold_index: entry_t;
    must_wait: array [granule_t] of put_count_t;
    own_puts: array [entry_t] of boolean;
    ahead: ahead_t;
  end;

  entry_record: record
    valid: boolean;
    source: source_t;
    first: granule_t;
    last: granule_t;
    pending: pending_t;
    waiters: waiters_t;
    unwritten: array [granule_t] of boolean;
    drain_delay: delay_t;
  end;

  beat_t: record
    source: source_t;
    last: boolean;
    ahead: ahead_t;
  end;

var
  -- ingress decode stage
  ingress_valid: boolean;
  ingress_kind: op_t;
  ingress_source: source_t;
  ingress_first: granule_t;
  ingress_last: granule_t;
  ingress_failed: boolean;
  queue_credit: array [source_t] of queue_credit_t;

  -- decoded put (alloc_valid)
  alloc_valid: boolean;
  alloc_source: source_t;
  alloc_first: granule_t;
  alloc_last: granule_t;

  -- decoded get or fence (cmd_valid), compared in this stage
  compare_source: source_t;
  compare: descriptor_t;

  -- scoreboard
  entries: array [entry_t] of entry_record;
  alloc_index: entry_t;
  retire_index: entry_t;
  youngest_valid: array [source_t] of boolean;
  youngest_index: array [source_t] of entry_t;

  -- head registers and scheduler
  heads: array [source_t] of array [head_t] of descriptor_t;
  round_robin: source_t;
  credit: credit_t;
  pick_source: source_t;
  pick: descriptor_t;

  -- read engine, beats after the first
  engine_source: source_t;
  engine_granule: granule_t;
  engine: descriptor_t;

  -- put drain, one beat per put at this size
  drain_granted: array [granule_t] of boolean;
  drain_wait: wait_t;

  -- response buffer
  buffer_count: credit_t;
  buffer: array [slot_t] of beat_t;

  -- traffic stopped and rsp_ready held high, to check that everything drains
  draining: boolean;

  -- response order ghost
  outstanding: array [source_t] of ahead_t;
  in_message: boolean;
  message_source: source_t;

function covers(first: granule_t; last: granule_t; g: granule_t): boolean;
begin
  return first <= g & g <= last;
end;

function overlaps(a_first: granule_t; a_last: granule_t; b_first: granule_t; b_last: granule_t): boolean;
begin
  return a_first <= b_last & b_first <= a_last;
end;

function next_entry(i: entry_t): entry_t;
begin
  return (i + 1) % ENTRIES;
end;

function next_source(s: source_t): source_t;
begin
  return (s + 1) % SOURCES;
end;

function beats(d: descriptor_t): 1..GRANULES;
begin
  if d.kind = OP_GET & !d.failed then
    return d.last - d.first + 1;
  end;
  return 1;
end;

function hold_ready(d: descriptor_t): boolean;
begin
  return !d.hold | !entries[d.hold_index].valid;
end;

procedure empty_descriptor(var d: descriptor_t);
begin
  undefine d;
  d.valid := false;
end;

-- oldest entry that still has granules to write, as the drain sees it
function drain_entry_valid(): boolean;
begin
  return exists k: entry_t do
    entries[(retire_index + k) % ENTRIES].valid & entries[(retire_index + k) % ENTRIES].pending > 0
  end;
end;

function drain_entry(): entry_t;
var
  found: boolean;
  index: entry_t;
begin
  found := false;
  index := retire_index;
  for k: entry_t do
    if !found & entries[(retire_index + k) % ENTRIES].valid & entries[(retire_index + k) % ENTRIES].pending > 0 then
      found := true;
      index := (retire_index + k) % ENTRIES;
    end;
  end;
  return index;
end;

-- sb_can_alloc, which looks past the entry that a decoded put takes this cycle
function can_alloc(): boolean;
var
  index: entry_t;
begin
  if alloc_valid then
    index := next_entry(alloc_index);
  else
    index := alloc_index;
  end;
  return !entries[index].valid & entries[index].waiters = 0;
end;

-- ghost updates on a granted write
procedure note_write(i: entry_t; g: granule_t);
var
  older: entry_t;
begin
  assert entries[i].unwritten[g] "write granted twice";
  older := retire_index;
  while older != i do
    assert !(entries[older].valid & entries[older].unwritten[g]) "writes to one granule out of arrival order";
    older := next_entry(older);
  end;
  entries[i].unwritten[g] := false;

  if compare.valid & compare.kind = OP_GET & !compare.failed & compare.must_wait[g] > 0 then
    compare.must_wait[g] := compare.must_wait[g] - 1;
  end;
  for s: source_t do
    for h: head_t do
      if heads[s][h].valid & heads[s][h].kind = OP_GET & !heads[s][h].failed & heads[s][h].must_wait[g] > 0 then
        heads[s][h].must_wait[g] := heads[s][h].must_wait[g] - 1;
      end;
    end;
  end;
  if pick.valid & pick.kind = OP_GET & !pick.failed & pick.must_wait[g] > 0 then
    pick.must_wait[g] := pick.must_wait[g] - 1;
  end;
  if engine.valid & engine.must_wait[g] > 0 then
    engine.must_wait[g] := engine.must_wait[g] - 1;
  end;

  if !entries[i].unwritten[0] & !entries[i].unwritten[GRANULES - 1] then
    if compare.valid & compare.kind = OP_FENCE then
      compare.own_puts[i] := false;
    end;
    for s: source_t do
      for h: head_t do
        if heads[s][h].valid & heads[s][h].kind = OP_FENCE then
          heads[s][h].own_puts[i] := false;
        end;
      end;
    end;
    if pick.valid & pick.kind = OP_FENCE then
      pick.own_puts[i] := false;
    end;
  end;
end;

-- a message left the response port
procedure note_answer(s: source_t);
begin
  outstanding[s] := outstanding[s] - 1;
  if compare.valid & compare_source = s then
    compare.ahead := compare.ahead - 1;
  end;
  for h: head_t do
    if heads[s][h].valid then
      heads[s][h].ahead := heads[s][h].ahead - 1;
    end;
  end;
  if pick.valid & pick_source = s then
    pick.ahead := pick.ahead - 1;
  end;
  if engine.valid & engine_source = s then
    engine.ahead := engine.ahead - 1;
  end;
  for b: slot_t do
    if b < buffer_count then
      if buffer[b].source = s then
        buffer[b].ahead := buffer[b].ahead - 1;
      end;
    end;
  end;
end;

procedure push_beat(s: source_t; d: descriptor_t; last: boolean);
begin
  assert buffer_count < CREDITS "response buffer overflow";
  buffer[buffer_count].source := s;
  buffer[buffer_count].last := last;
  buffer[buffer_count].ahead := d.ahead;
  buffer_count := buffer_count + 1;
end;

procedure cycle(op: op_t; op_source: source_t; op_first: granule_t; op_last: granule_t;
                op_failed: boolean; rsp_ready: boolean);
var
  credit_return: boolean;
  out_beat: beat_t;

  read_valid: boolean;
  read_bank_valid: boolean;
  read_bank: granule_t;
  read_from_engine: boolean;
  read_granted: boolean;
  pick_taken: boolean;

  drain_valid: boolean;
  drain_index: entry_t;
  drain_wants: array [granule_t] of boolean;
  drain_grant: array [granule_t] of boolean;
  urgent: boolean;

  retire: boolean;
  picked: boolean;
  picked_source: source_t;
  scan: source_t;
  stop: boolean;
  candidate: descriptor_t;

  put_accept: boolean;
  query_accept: boolean;
  alloc_at: entry_t;
  hold: boolean;
  hold_at: entry_t;
  position: entry_t;
  target: head_t;
begin
  -- response port
  credit_return := false;
  if buffer_count > 0 & rsp_ready then
    out_beat := buffer[0];
    assert out_beat.ahead = 0 "response out of request order";
    if in_message then
      assert out_beat.source = message_source "response messages interleaved";
    end;
    in_message := !out_beat.last;
    message_source := out_beat.source;
    for b: slot_t do
      if b + 1 < buffer_count then
        buffer[b] := buffer[b + 1];
      end;
    end;
    buffer_count := buffer_count - 1;
    undefine buffer[buffer_count];
    credit_return := true;
    if out_beat.last then
      note_answer(out_beat.source);
    end;
    if !in_message then
      undefine message_source;
    end;
  end;

  -- read beat offered to the issue stage
  read_valid := false;
  read_bank_valid := false;
  read_from_engine := false;
  if engine.valid then
    read_valid := true;
    read_from_engine := true;
    read_bank_valid := true;
    read_bank := engine_granule;
  elsif pick.valid then
    read_valid := true;
    if pick.kind = OP_GET & !pick.failed then
      read_bank_valid := true;
      read_bank := pick.first;
    end;
  end;

  -- drain beat offered to the issue stage
  drain_valid := drain_entry_valid();
  if drain_valid then
    drain_valid := entries[drain_entry()].drain_delay = 0;
  end;
  urgent := drain_wait = URGENT_WAIT;
  for g: granule_t do
    drain_wants[g] := false;
    drain_grant[g] := false;
  end;
  if drain_valid then
    drain_index := drain_entry();
    for g: granule_t do
      drain_wants[g] := covers(entries[drain_index].first, entries[drain_index].last, g) & !drain_granted[g];
    end;
  end;

  -- bank grants, read first unless the drain is urgent
  read_granted := read_valid;
  for g: granule_t do
    if drain_wants[g] then
      if read_bank_valid & read_bank = g then
        if urgent then
          drain_grant[g] := true;
          read_granted := false;
        end;
      else
        drain_grant[g] := true;
      end;
    end;
  end;

  -- retire decision from the current counts
  retire := entries[retire_index].valid & entries[retire_index].pending = 0;

  -- scheduler, from the current head registers and credit
  pick_taken := read_granted & !read_from_engine;
  picked := false;
  if !pick.valid | pick_taken then
    stop := false;
    scan := round_robin;
    for k: source_t do
      if !stop & heads[scan][0].valid & hold_ready(heads[scan][0]) then
        stop := true;
        if credit >= beats(heads[scan][0]) then
          picked := true;
          picked_source := scan;
        end;
      end;
      scan := next_source(scan);
    end;
  end;

  -- decode decisions from the current state
  put_accept := ingress_valid & ingress_kind = OP_PUT & can_alloc();
  query_accept := ingress_valid & ingress_kind != OP_PUT & queue_credit[ingress_source] > 0;

  -- allocation checks
  alloc_at := alloc_index;
  if alloc_valid then
    assert !entries[alloc_at].valid & entries[alloc_at].waiters = 0 "entry allocated while in use";
    for s: source_t do
      for h: head_t do
        assert !(heads[s][h].valid & heads[s][h].hold & heads[s][h].hold_index = alloc_at)
          "entry reallocated while a descriptor waits on it";
      end;
    end;
  end;

  -- compare with the valid entries
  -- The ingress decodes a put or a get or fence in a cycle, never both, so an
  -- earlier put is already a valid entry here and the compare needs no term
  -- for an entry allocated in the same cycle.
  hold := false;
  if compare.valid then
    if compare.kind = OP_GET & !compare.failed then
      position := retire_index;
      for k: entry_t do
        if entries[position].valid & overlaps(entries[position].first, entries[position].last, compare.first, compare.last) then
          hold := true;
          hold_at := position;
        end;
        position := next_entry(position);
      end;
    elsif compare.kind = OP_FENCE then
      if youngest_valid[compare_source] then
        hold := true;
        hold_at := youngest_index[compare_source];
      end;
    end;
  end;

  -- read engine and response buffer
  if read_granted then
    if read_from_engine then
      assert engine.must_wait[engine_granule] = 0 "get read a granule before an older put wrote it";
      push_beat(engine_source, engine, engine_granule = engine.last);
      if engine_granule = engine.last then
        empty_descriptor(engine);
        undefine engine_source;
        undefine engine_granule;
      else
        engine_granule := engine_granule + 1;
      end;
    else
      if pick.kind = OP_GET & !pick.failed then
        assert pick.must_wait[pick.first] = 0 "get read a granule before an older put wrote it";
      end;
      if pick.kind = OP_FENCE then
        assert forall i: entry_t do !pick.own_puts[i] end "fence answered before its source's puts were written";
      end;
      push_beat(pick_source, pick, beats(pick) = 1);
      if beats(pick) > 1 then
        engine := pick;
        engine_source := pick_source;
        engine_granule := pick.first + 1;
      end;
      empty_descriptor(pick);
      undefine pick_source;
    end;
  end;

  -- drain writes, counted as written at the grant
  if drain_valid then
    for g: granule_t do
      if drain_grant[g] then
        note_write(drain_index, g);
        entries[drain_index].pending := entries[drain_index].pending - 1;
        drain_granted[g] := true;
      end;
    end;
    if forall g: granule_t do !covers(entries[drain_index].first, entries[drain_index].last, g) | drain_granted[g] end then
      for g: granule_t do
        drain_granted[g] := false;
      end;
      drain_wait := 0;
    elsif drain_wait < URGENT_WAIT then
      drain_wait := drain_wait + 1;
    end;
  end;

  -- retirement
  if retire then
    entries[retire_index].valid := false;
    undefine entries[retire_index].source;
    undefine entries[retire_index].first;
    undefine entries[retire_index].last;
    undefine entries[retire_index].pending;
    undefine entries[retire_index].unwritten;
    undefine entries[retire_index].drain_delay;
    for s: source_t do
      if youngest_valid[s] & youngest_index[s] = retire_index then
        youngest_valid[s] := false;
        undefine youngest_index[s];
      end;
    end;
    retire_index := next_entry(retire_index);
  end;

  -- pick, hold release and queue credit return
  if picked then
    candidate := heads[picked_source][0];
    credit := credit - beats(candidate);
    if candidate.hold then
      entries[candidate.hold_index].waiters := entries[candidate.hold_index].waiters - 1;
    end;
    queue_credit[picked_source] := queue_credit[picked_source] + 1;
    pick := candidate;
    pick_source := picked_source;
    heads[picked_source][0] := heads[picked_source][1];
    empty_descriptor(heads[picked_source][1]);
    round_robin := next_source(picked_source);
  end;
  if credit_return then
    credit := credit + 1;
  end;

  -- compare result into the head registers
  if compare.valid then
    compare.hold := hold;
    if hold then
      compare.hold_index := hold_at;
      assert entries[hold_at].waiters < WAITERS "waiter count overflow";
      entries[hold_at].waiters := entries[hold_at].waiters + 1;
    end;

    if !heads[compare_source][0].valid then
      target := 0;
    else
      target := 1;
    end;
    assert !heads[compare_source][target].valid "head registers full";
    heads[compare_source][target] := compare;
    empty_descriptor(compare);
    undefine compare_source;
  end;

  -- put buffer latency
  for i: entry_t do
    if entries[i].valid & entries[i].drain_delay > 0 then
      entries[i].drain_delay := entries[i].drain_delay - 1;
    end;
  end;

  -- allocation
  if alloc_valid then
    entries[alloc_at].valid := true;
    entries[alloc_at].source := alloc_source;
    entries[alloc_at].first := alloc_first;
    entries[alloc_at].last := alloc_last;
    entries[alloc_at].pending := alloc_last - alloc_first + 1;
    entries[alloc_at].drain_delay := DRAIN_DELAY;
    for g: granule_t do
      entries[alloc_at].unwritten[g] := covers(alloc_first, alloc_last, g);
    end;
    youngest_valid[alloc_source] := true;
    youngest_index[alloc_source] := alloc_at;
    alloc_index := next_entry(alloc_index);
  end;
  alloc_valid := false;
  undefine alloc_source;
  undefine alloc_first;
  undefine alloc_last;

  -- decode into alloc_valid or cmd_valid
  -- The ghosts of a get or fence count every put decoded before it, whether
  -- allocated yet or not, so they do not depend on the timing being checked.
  if put_accept then
    alloc_valid := true;
    alloc_source := ingress_source;
    alloc_first := ingress_first;
    alloc_last := ingress_last;
    ingress_valid := false;
  elsif query_accept then
    queue_credit[ingress_source] := queue_credit[ingress_source] - 1;
    compare.valid := true;
    compare.kind := ingress_kind;
    compare.failed := ingress_failed;
    compare_source := ingress_source;
    compare.ahead := outstanding[ingress_source];
    assert outstanding[ingress_source] < AHEAD "order ghost overflow";
    outstanding[ingress_source] := outstanding[ingress_source] + 1;
    if ingress_kind = OP_GET & !ingress_failed then
      compare.first := ingress_first;
      compare.last := ingress_last;
      for g: granule_t do
        compare.must_wait[g] := 0;
        if covers(ingress_first, ingress_last, g) then
          for i: entry_t do
            if entries[i].valid & entries[i].unwritten[g] then
              compare.must_wait[g] := compare.must_wait[g] + 1;
            end;
          end;
          if alloc_valid & covers(alloc_first, alloc_last, g) then
            compare.must_wait[g] := compare.must_wait[g] + 1;
          end;
        end;
      end;
    end;
    if ingress_kind = OP_FENCE then
      for i: entry_t do
        compare.own_puts[i] := entries[i].valid & entries[i].source = ingress_source &
                               (entries[i].unwritten[0] | entries[i].unwritten[GRANULES - 1]);
      end;
      if alloc_valid & alloc_source = ingress_source then
        compare.own_puts[alloc_index] := true;
      end;
    end;
    ingress_valid := false;
  end;

  -- The skid buffer lets a new request in whenever the decode stage empties.
  if !ingress_valid then
    undefine ingress_kind;
    undefine ingress_source;
    undefine ingress_first;
    undefine ingress_last;
    undefine ingress_failed;
    if op != OP_NONE then
      ingress_valid := true;
      ingress_kind := op;
      ingress_source := op_source;
      ingress_failed := op_failed;
      if op = OP_PUT | (op = OP_GET & !op_failed) then
        ingress_first := op_first;
        ingress_last := op_last;
      end;
    end;
  end;
end;

function quiet(): boolean;
begin
  return !ingress_valid & !alloc_valid & !compare.valid & !pick.valid & !engine.valid & buffer_count = 0 &
         (forall s: source_t do outstanding[s] = 0 end) &
         (forall i: entry_t do !entries[i].valid end);
end;

-- An offer that the ingress cannot take this cycle leaves the same state as no
-- offer, so it is not fired. This only saves time.
function ingress_frees(): boolean;
begin
  if !ingress_valid then
    return true;
  end;
  if ingress_kind = OP_PUT then
    return can_alloc();
  end;
  return queue_credit[ingress_source] > 0;
end;

-- one clock cycle per firing

ruleset op: op_t; s: source_t; first: granule_t; last: granule_t; failed: boolean; ready: boolean do
  rule "cycle"
    first <= last &
    (op = OP_NONE -> s = 0 & first = 0 & last = 0 & !failed) &
    (op = OP_GET -> first = 0 & last = GRANULES - 1) &
    (op = OP_PUT -> first = 0 & last = GRANULES - 1) &
    (op != OP_NONE -> ingress_frees()) &
    (ready -> buffer_count > 0) &
    (draining -> op = OP_NONE & (ready = (buffer_count > 0)) & !quiet()) &
    (op = OP_FENCE -> first = 0 & last = 0 & !failed) &
    !failed
  ==>
  begin
    cycle(op, s, first, last, failed, ready);
  end;
end;

-- With no new requests and rsp_ready high, the pipeline must reach quiet. A
-- state that cannot move on is then reported as a deadlock.
rule "stop traffic"
  !draining & !quiet()
==>
begin
  draining := true;
end;

rule "resume traffic"
  draining & quiet()
==>
begin
  draining := false;
end;

startstate
begin
  draining := false;
  ingress_valid := false;
  undefine ingress_kind;
  undefine ingress_source;
  undefine ingress_first;
  undefine ingress_last;
  undefine ingress_failed;
  alloc_valid := false;
  undefine alloc_source;
  undefine alloc_first;
  undefine alloc_last;
  empty_descriptor(compare);
  undefine compare_source;
  for i: entry_t do
    undefine entries[i];
    entries[i].valid := false;
    entries[i].waiters := 0;
  end;
  alloc_index := 0;
  retire_index := 0;
  for s: source_t do
    queue_credit[s] := HEADS;
    youngest_valid[s] := false;
    undefine youngest_index[s];
    for h: head_t do
      empty_descriptor(heads[s][h]);
    end;
    outstanding[s] := 0;
  end;
  round_robin := 0;
  credit := CREDITS;
  empty_descriptor(pick);
  undefine pick_source;
  empty_descriptor(engine);
  undefine engine_source;
  undefine engine_granule;
  for g: granule_t do
    drain_granted[g] := false;
  end;
  drain_wait := 0;
  buffer_count := 0;
  undefine buffer;
  in_message := false;
  undefine message_source;
end;

invariant "credits match the response buffer"
  credit + buffer_count +
  (pick.valid ? beats(pick) : 0) +
  (engine.valid ? engine.last - engine_granule + 1 : 0) = CREDITS;

invariant "credit never exceeds the buffer"
  credit <= CREDITS & buffer_count <= CREDITS;
