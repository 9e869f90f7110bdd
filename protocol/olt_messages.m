const
  LINES: 2;
  ENTRIES: 2;
  SLOTS: 2;
  FETCH_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  MRQ_CREDITS: 1;
  WRD_CREDITS: 1;
  VALUES: 4;
  SEQUENCES: 6;

  -- set to false to let mrq_up rise with the end of reset
  HOLD_MRQ_UP_FOR_DRAIN: true;

type
  Line: 0..LINES-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  Sector: 0..1;
  Value: 0..VALUES-1;
  Sequence: 0..SEQUENCES-1;
  Opcode: enum {READ, ATOMIC};
  EntryState: enum {INVALID, FILLING, OPEN};

  Request: record
    line: Line;
    opcode: Opcode;
    sequence: Sequence;
  end;

  OpenLine: record
    state: EntryState;
    line: Line;
    sectors: array [Sector] of boolean;
    data: Value;
    count: 0..SLOTS;
    list: array [0..SLOTS-1] of Slot;
  end;

  FillSector: record
    valid: boolean;
    entry: Entry;
    line: Line;
    data: Value;
  end;

  PendingWrite: record
    valid: boolean;
    line: Line;
    data: Value;
    old: Value;
    sequence: Sequence;
    answered: boolean;
  end;

  Response: record
    line: Line;
    sequence: Sequence;
  end;

  HeldFetch: record
    valid: boolean;
    entry: Entry;
    line: Line;
    sent: array [Sector] of boolean;
  end;

var
  -- block
  table: array [Entry] of OpenLine;
  slots: array [Slot] of Request;
  slot_used: array [Slot] of boolean;
  pipe_valid: boolean;
  pipe: Request;
  fetch_count: 0..FETCH_DEPTH;
  fetch_queue: array [0..FETCH_DEPTH-1] of Entry;
  response_count: 0..RESPONSE_DEPTH;
  responses: array [0..RESPONSE_DEPTH-1] of Response;
  write_out: PendingWrite;
  mrq_credits: 0..MRQ_CREDITS;
  wrd_credits: 0..WRD_CREDITS;
  in_reset: boolean;
  mrq_up: boolean;

  -- links
  mrq_credit_pulse: boolean;
  wrd_credit_pulse: boolean;
  rdd: array [Sector] of FillSector;

  -- scheduler
  held: HeldFetch;
  memory: array [Line] of Value;
  mrq_free: 0..MRQ_CREDITS;
  wrd_free: 0..WRD_CREDITS;
  wrd_buffered: 0..WRD_CREDITS+1;

  -- reference
  reference: array [Line] of Value;
  outstanding: array [Line] of 0..SEQUENCES;
  draining: boolean;

function find_entry(l: Line): 0..ENTRIES;
begin
  for e: Entry do
    if table[e].state != INVALID & table[e].line = l then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_slot(): 0..SLOTS;
begin
  for s: Slot do
    if !slot_used[s] then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: Entry do
    if table[e].state = INVALID then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

procedure clear_entry(e: Entry);
begin
  table[e].state := INVALID;
  undefine table[e].line;
  undefine table[e].data;
  for k: Sector do
    table[e].sectors[k] := false;
  endfor;
  table[e].count := 0;
  undefine table[e].list;
end;

procedure park(e: Entry; r: Request);
var s: Slot;
begin
  s := free_slot();
  slot_used[s] := true;
  slots[s] := r;
  table[e].list[table[e].count] := s;
  table[e].count := table[e].count + 1;
end;

-- sequences count from the oldest outstanding request of the line
procedure retire(l: Line);
begin
  outstanding[l] := outstanding[l] - 1;
  for s: Slot do
    if slot_used[s] & slots[s].line = l then
      slots[s].sequence := slots[s].sequence - 1;
    endif;
  endfor;
  if pipe_valid & pipe.line = l then
    pipe.sequence := pipe.sequence - 1;
  endif;
  for i: 0..RESPONSE_DEPTH-1 do
    if i < response_count & responses[i].line = l then
      responses[i].sequence := responses[i].sequence - 1;
    endif;
  endfor;
end;

-- data values are kept relative to the scheduler's memory
procedure rotate(l: Line);
var d: Value;
begin
  d := memory[l];
  if d = 0 then
    return;
  endif;
  memory[l] := 0;
  reference[l] := (reference[l] + VALUES - d) % VALUES;
  for e: Entry do
    if table[e].state != INVALID & table[e].line = l & !isundefined(table[e].data) then
      table[e].data := (table[e].data + VALUES - d) % VALUES;
    endif;
  endfor;
  for k: Sector do
    if rdd[k].valid & rdd[k].line = l then
      rdd[k].data := (rdd[k].data + VALUES - d) % VALUES;
    endif;
  endfor;
  if write_out.valid & write_out.line = l then
    write_out.data := (write_out.data + VALUES - d) % VALUES;
    write_out.old := (write_out.old + VALUES - d) % VALUES;
  endif;
end;

procedure undefine_idle();
begin
  for l: Line do
    rotate(l);
  endfor;
  for k: Sector do
    if !rdd[k].valid then
      undefine rdd[k].entry;
      undefine rdd[k].line;
      undefine rdd[k].data;
    endif;
  endfor;
  if write_out.valid & write_out.answered then
    undefine write_out.sequence;
  endif;
  if !write_out.valid then
    undefine write_out.line;
    undefine write_out.data;
    undefine write_out.old;
    undefine write_out.sequence;
    write_out.answered := false;
  endif;
  if !held.valid then
    undefine held.entry;
    undefine held.line;
    for k: Sector do
      held.sent[k] := false;
    endfor;
  endif;
  if !pipe_valid then
    undefine pipe;
  endif;
  for s: Slot do
    if !slot_used[s] then
      undefine slots[s];
    endif;
  endfor;
  for i: 0..FETCH_DEPTH-1 do
    if i >= fetch_count then
      undefine fetch_queue[i];
    endif;
  endfor;
  for i: 0..RESPONSE_DEPTH-1 do
    if i >= response_count then
      undefine responses[i];
    endif;
  endfor;
end;

procedure core_reset();
begin
  for e: Entry do
    clear_entry(e);
  endfor;
  for s: Slot do
    slot_used[s] := false;
  endfor;
  pipe_valid := false;
  fetch_count := 0;
  response_count := 0;
  mrq_credits := 0;
  wrd_credits := 0;
  in_reset := true;
  mrq_up := false;
  mrq_credit_pulse := false;
  wrd_credit_pulse := false;
  for k: Sector do
    rdd[k].valid := false;
  endfor;

  -- scheduler drops fetches and keeps its credits
  held.valid := false;
  mrq_free := 0;
  wrd_free := 0;

  -- requests without a response are forgotten
  for l: Line do
    outstanding[l] := 0;
  endfor;
  undefine_idle();
end;

procedure raise_mrq_up();
begin
  mrq_up := true;
  mrq_free := MRQ_CREDITS;
  wrd_free := WRD_CREDITS - wrd_buffered;
end;

startstate "idle"
begin
  for e: Entry do
    clear_entry(e);
  endfor;
  for s: Slot do
    slot_used[s] := false;
  endfor;
  pipe_valid := false;
  fetch_count := 0;
  response_count := 0;
  write_out.valid := false;
  mrq_credits := MRQ_CREDITS;
  wrd_credits := WRD_CREDITS;
  in_reset := false;
  mrq_up := true;
  mrq_credit_pulse := false;
  wrd_credit_pulse := false;
  for k: Sector do
    rdd[k].valid := false;
  endfor;
  held.valid := false;
  mrq_free := 0;
  wrd_free := 0;
  wrd_buffered := 0;
  for l: Line do
    memory[l] := 0;
    reference[l] := 0;
    outstanding[l] := 0;
  endfor;
  draining := false;
  undefine_idle();
end;

-- transaction layer

ruleset l: Line; o: Opcode do
  rule "request"
    !in_reset & !draining & outstanding[l] < SEQUENCES - 1
  ==>
  var e: 0..ENTRIES;
      r: Request;
  begin
    e := find_entry(l);
    r.line := l;
    r.opcode := o;
    r.sequence := outstanding[l];

    if e < ENTRIES then
      if table[e].state = OPEN & table[e].count = 0 then
        if pipe_valid then
          return;
        endif;
        pipe := r;
        pipe_valid := true;
      else
        if free_slot() = SLOTS then
          return;
        endif;
        park(e, r);
      endif;
    else
      e := free_entry();
      if e = ENTRIES | free_slot() = SLOTS | fetch_count = FETCH_DEPTH then
        return;
      endif;
      table[e].state := FILLING;
      table[e].line := l;
      park(e, r);
      fetch_queue[fetch_count] := e;
      fetch_count := fetch_count + 1;
    endif;

    outstanding[l] := outstanding[l] + 1;
    undefine_idle();
  end;
end;

rule "response"
  response_count > 0
==>
var r: Response;
begin
  r := responses[0];
  assert r.sequence = 0 "same-line response out of order";
  if write_out.valid & write_out.line = r.line & !write_out.answered then
    if write_out.sequence = 0 then
      write_out.answered := true;
    else
      write_out.sequence := write_out.sequence - 1;
    endif;
  endif;
  for i: 0..RESPONSE_DEPTH-2 do
    if i + 1 < response_count then
      responses[i] := responses[i+1];
    endif;
  endfor;
  response_count := response_count - 1;
  retire(r.line);
  undefine_idle();
end;

rule "stop new requests"
  !draining
==>
begin
  draining := true;
end;

-- block

rule "execute"
  pipe_valid & response_count < RESPONSE_DEPTH
==>
var e: 0..ENTRIES;
begin
  e := find_entry(pipe.line);
  assert e < ENTRIES "request executes on a line that is not in the table";
  assert table[e].state = OPEN "request executes on a line that is not open";
  assert table[e].data = reference[pipe.line] "stale line data at execute";

  if pipe.opcode = ATOMIC then
    if wrd_credits = 0 | write_out.valid then
      return;
    endif;
    wrd_credits := wrd_credits - 1;
    write_out.valid := true;
    write_out.line := pipe.line;
    write_out.old := table[e].data;
    write_out.data := (table[e].data + 1) % VALUES;
    write_out.sequence := pipe.sequence;
    write_out.answered := false;
    table[e].data := write_out.data;
    reference[pipe.line] := write_out.data;
  endif;

  responses[response_count].line := pipe.line;
  responses[response_count].sequence := pipe.sequence;
  response_count := response_count + 1;
  pipe_valid := false;
  undefine_idle();
end;

ruleset e: Entry do
  rule "replay"
    !in_reset & table[e].state = OPEN & table[e].count > 0 & !pipe_valid
  ==>
  var s: Slot;
  begin
    s := table[e].list[0];
    pipe := slots[s];
    pipe_valid := true;
    slot_used[s] := false;
    for i: 0..SLOTS-2 do
      if i + 1 < table[e].count then
        table[e].list[i] := table[e].list[i+1];
      endif;
    endfor;
    table[e].count := table[e].count - 1;
    undefine table[e].list[table[e].count];
    undefine_idle();
  end;

  -- any entry that the victim rule allows may be chosen, which covers every LRU order
  rule "evict"
    !in_reset & table[e].state = OPEN & table[e].count = 0
    & !(pipe_valid & pipe.line = table[e].line)
    & !(write_out.valid & write_out.line = table[e].line)
  ==>
  begin
    clear_entry(e);
  end;
end;

rule "send fetch"
  !in_reset & fetch_count > 0 & mrq_credits > 0
==>
begin
  mrq_credits := mrq_credits - 1;
  assert !held.valid "scheduler receives a fetch beyond its credits";
  held.valid := true;
  held.entry := fetch_queue[0];
  held.line := table[fetch_queue[0]].line;
  for i: 0..FETCH_DEPTH-2 do
    if i + 1 < fetch_count then
      fetch_queue[i] := fetch_queue[i+1];
    endif;
  endfor;
  fetch_count := fetch_count - 1;
  undefine_idle();
end;

-- answered writes in P6 to P8 still leave during reset
rule "send write"
  write_out.valid
==>
begin
  assert wrd_buffered < WRD_CREDITS "scheduler receives a write beyond its credits";
  wrd_buffered := wrd_buffered + 1;
  memory[write_out.line] := write_out.data;
  write_out.valid := false;
  undefine_idle();
end;

ruleset k: Sector do
  rule "fill sector arrives"
    rdd[k].valid
  ==>
  var e: Entry;
  begin
    e := rdd[k].entry;
    assert table[e].state = FILLING & table[e].line = rdd[k].line & !table[e].sectors[k]
      "fill sector for an entry that is not waiting for it";
    assert rdd[k].data = reference[rdd[k].line] "fill carries stale data";
    table[e].sectors[k] := true;
    if k = 0 then
      table[e].data := rdd[k].data;
    endif;
    if table[e].sectors[0] & table[e].sectors[1] then
      table[e].state := OPEN;
    endif;
    rdd[k].valid := false;
    undefine_idle();
  end;
end;

rule "mrq credit arrives"
  mrq_credit_pulse
==>
begin
  assert mrq_credits < MRQ_CREDITS "mrq credit counter overflows";
  mrq_credits := mrq_credits + 1;
  mrq_credit_pulse := false;
end;

rule "wrd credit arrives"
  wrd_credit_pulse
==>
begin
  assert wrd_credits < WRD_CREDITS "wrd credit counter overflows";
  wrd_credits := wrd_credits + 1;
  wrd_credit_pulse := false;
end;

-- reset

ruleset drop: boolean do
  rule "core reset asserts"
    !in_reset & !draining & (drop -> (write_out.valid & !write_out.answered))
  ==>
  begin
    if drop then
      reference[write_out.line] := write_out.old;
      write_out.valid := false;
    endif;
    core_reset();
  end;
end;

rule "core reset ends"
  in_reset
==>
begin
  in_reset := false;
  if !HOLD_MRQ_UP_FOR_DRAIN then
    raise_mrq_up();
  endif;
end;

rule "mrq_up rises"
  HOLD_MRQ_UP_FOR_DRAIN & !in_reset & !mrq_up & !write_out.valid
==>
begin
  raise_mrq_up();
end;

-- scheduler

ruleset k: Sector do
  rule "scheduler sends fill sector"
    mrq_up & held.valid & !held.sent[k] & !rdd[k].valid
  ==>
  begin
    rdd[k].valid := true;
    rdd[k].entry := held.entry;
    rdd[k].line := held.line;
    rdd[k].data := memory[held.line];
    held.sent[k] := true;
    if held.sent[0] & held.sent[1] then
      held.valid := false;
      mrq_free := mrq_free + 1;
    endif;
    undefine_idle();
  end;
end;

rule "scheduler returns mrq credit"
  mrq_up & mrq_free > 0 & !mrq_credit_pulse
==>
begin
  mrq_free := mrq_free - 1;
  mrq_credit_pulse := true;
end;

rule "scheduler completes write"
  wrd_buffered > 0
==>
begin
  wrd_buffered := wrd_buffered - 1;
  if mrq_up then
    wrd_free := wrd_free + 1;
  endif;
end;

rule "scheduler returns wrd credit"
  mrq_up & wrd_free > 0 & !wrd_credit_pulse
==>
begin
  wrd_free := wrd_free - 1;
  wrd_credit_pulse := true;
end;

-- properties

invariant "open line holds the current data"
  forall e: Entry do
    table[e].state = OPEN -> table[e].data = reference[table[e].line]
  end;

invariant "one entry per line"
  forall e: Entry do forall f: Entry do
    (e != f & table[e].state != INVALID & table[f].state != INVALID) -> table[e].line != table[f].line
  end end;

invariant "memory is current when no write is pending"
  forall l: Line do
    !(write_out.valid & write_out.line = l) -> memory[l] = reference[l]
  end;

invariant "parked request belongs to its entry"
  forall e: Entry do forall i: 0..SLOTS-1 do
    i < table[e].count -> (slot_used[table[e].list[i]] & slots[table[e].list[i]].line = table[e].line)
  end end;

invariant "filling entry has a parked request"
  forall e: Entry do
    table[e].state = FILLING -> table[e].count > 0
  end;

invariant "mrq credits are conserved"
  mrq_credits + (mrq_credit_pulse ? 1 : 0) + (held.valid ? 1 : 0) + mrq_free <= MRQ_CREDITS;

invariant "wrd credits are conserved"
  wrd_credits + (wrd_credit_pulse ? 1 : 0) + (write_out.valid ? 1 : 0) + wrd_buffered + wrd_free <= WRD_CREDITS;

liveness "every accepted request is answered"
  draining & !in_reset & mrq_up
  & (forall l: Line do outstanding[l] = 0 end)
  & mrq_credits = MRQ_CREDITS & wrd_credits = WRD_CREDITS;
