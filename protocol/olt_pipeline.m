const
  LINES: 2;
  ENTRIES: 2;
  SLOTS: 2;
  RF_ENTRIES: 2;
  RESPONSE_DEPTH: 2;
  FETCH_DEPTH: 2;
  MRQ_CREDITS: 1;
  WRD_CREDITS: 2;
  VALUES: 2;
  SEQUENCES: 4;

  -- requests accepted and not yet answered, over both lines
  OUTSTANDING: 2;

  -- set to true to let the transaction layer hold off responses
  RESPONSE_STALLS: false;

  -- set to true to issue reads as well as atomics
  ISSUE_READS: false;

  -- cycles that a register file window stays readable after its data SRAM write
  RF_HOLD: 2;

type
  Line: 0..LINES-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  RfIndex: 0..RF_ENTRIES-1;
  Sector: 0..1;
  Window: 0..1;
  Value: 0..VALUES-1;
  Sequence: 0..SEQUENCES-1;
  Opcode: enum {READ, ADD, FADD};
  Choice: 0..LINES*2*3;
  EntryState: enum {INVALID, FILLING, OPEN};
  Row: array [Window] of Value;

  Request: record
    line: Line;
    window: Window;
    opcode: Opcode;
    sequence: Sequence;
  end;

  Stage: record
    valid: boolean;
    request: Request;
    entry: Entry;
    row: Row;
  end;

  OpenLine: record
    state: EntryState;
    line: Line;
    sectors: array [Sector] of boolean;
    count: 0..SLOTS;
    list: array [0..SLOTS-1] of Slot;
  end;

  RfEntry: record
    valid: boolean;
    entry: Entry;
    window: Window;
    value: Value;
    pending: boolean;
    hold: 0..RF_HOLD;
  end;

  FillWrite: record
    valid: boolean;
    entry: Entry;
    sector: Sector;
    row: Row;
  end;

  HeldFetch: record
    valid: boolean;
    entry: Entry;
    line: Line;
    sent: array [Sector] of boolean;
  end;

  Response: record
    line: Line;
    sequence: Sequence;
  end;

var
  -- pipeline, p[0] is the west-edge register
  p: array [0..8] of Stage;

  table: array [Entry] of OpenLine;
  slots: array [Slot] of Request;
  slot_used: array [Slot] of boolean;
  sram: array [Entry] of Row;
  rf: array [RfIndex] of RfEntry;
  rf_reserved: 0..RF_ENTRIES;
  fill: FillWrite;
  fetch_count: 0..FETCH_DEPTH;
  fetch_queue: array [0..FETCH_DEPTH-1] of Entry;
  response_count: 0..RESPONSE_DEPTH;
  responses: array [0..RESPONSE_DEPTH-1] of Response;
  response_reserved: 0..RESPONSE_DEPTH;
  mrq_credits: 0..MRQ_CREDITS;
  wrd_credits: 0..WRD_CREDITS;

  -- scheduler
  held: HeldFetch;
  memory: array [Line] of Row;
  mrq_owed: 0..MRQ_CREDITS;
  wrd_owed: 0..WRD_CREDITS;

  -- reference
  reference: array [Line] of Row;
  outstanding: array [Line] of 0..SEQUENCES;
  draining: boolean;

function modifies(o: Opcode): boolean;
begin
  return o != READ;
end;

function find_entry(l: Line): 0..ENTRIES;
begin
  for e: Entry do
    if table[e].state != INVALID & table[e].line = l then
      return e;
    endif;
  endfor;
  return ENTRIES;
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

function free_slot(): 0..SLOTS;
begin
  for s: Slot do
    if !slot_used[s] then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function rf_busy(): 0..RF_ENTRIES;
var n: 0..RF_ENTRIES;
begin
  n := 0;
  for i: RfIndex do
    if rf[i].valid & rf[i].pending then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_flight(e: Entry): boolean;
begin
  for i: 1..8 do
    if p[i].valid & p[i].request.line = table[e].line then
      return true;
    endif;
  endfor;
  for i: RfIndex do
    if rf[i].valid & rf[i].entry = e then
      return true;
    endif;
  endfor;
  return false;
end;

-- a FADD result exists only from P7 on
function fp_busy(e: Entry): boolean;
begin
  for i: 4..6 do
    if p[i].valid & p[i].entry = e & p[i].request.opcode = FADD then
      return true;
    endif;
  endfor;
  return false;
end;

function execute(o: Opcode; r: Row; w: Window): Row;
var n: Row;
begin
  n := r;
  if o != READ then
    n[w] := (r[w] + 1) % VALUES;
  endif;
  return n;
end;

-- bypass at P3, newest source first
function bypass(): Row;
var
  result: Row;
  found: array [Window] of boolean;
  e: Entry;
begin
  e := p[3].entry;
  for w: Window do
    found[w] := false;
    result[w] := p[3].row[w];
  endfor;

  if p[4].valid & p[4].entry = e & modifies(p[4].request.opcode) & p[4].request.opcode != FADD then
    result := execute(p[4].request.opcode, p[4].row, p[4].request.window);
    return result;
  endif;

  for i: 5..8 do
    if p[i].valid & p[i].entry = e & modifies(p[i].request.opcode) then
      return p[i].row;
    endif;
  endfor;

  for i: RfIndex do
    if rf[i].valid & rf[i].entry = e then
      result[rf[i].window] := rf[i].value;
    endif;
  endfor;
  return result;
end;

procedure remove_response();
begin
  for i: 0..RESPONSE_DEPTH-2 do
    if i + 1 < response_count then
      responses[i] := responses[i+1];
    endif;
  endfor;
  response_count := response_count - 1;
  undefine responses[response_count];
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
  for i: 0..3 do
    if p[i].valid & p[i].request.line = l then
      p[i].request.sequence := p[i].request.sequence - 1;
    endif;
  endfor;
  for i: 0..RESPONSE_DEPTH-1 do
    if i < response_count & responses[i].line = l then
      responses[i].sequence := responses[i].sequence - 1;
    endif;
  endfor;
end;

procedure rotate_row(var r: Row; d: Row);
begin
  for w: Window do
    r[w] := (r[w] + VALUES - d[w]) % VALUES;
  endfor;
end;

-- data values are kept relative to the scheduler's memory
procedure canonicalize();
var d: Row;
    e: 0..ENTRIES;
begin
  for l: Line do
    d := memory[l];
    e := find_entry(l);
    rotate_row(memory[l], d);
    rotate_row(reference[l], d);
    if e < ENTRIES then
      if !isundefined(sram[e][0]) then
        rotate_row(sram[e], d);
      endif;
      for i: RfIndex do
        if rf[i].valid & rf[i].entry = e then
          rf[i].value := (rf[i].value + VALUES - d[rf[i].window]) % VALUES;
        endif;
      endfor;
      if fill.valid & fill.entry = e & fill.sector = 0 then
        rotate_row(fill.row, d);
      endif;
    endif;
    for i: 2..8 do
      if p[i].valid & p[i].request.line = l & !isundefined(p[i].row[0]) then
        rotate_row(p[i].row, d);
      endif;
    endfor;
  endfor;

  for i: 0..8 do
    if !p[i].valid then
      undefine p[i].request;
      undefine p[i].entry;
      undefine p[i].row;
    elsif i >= 5 & p[i].request.opcode = READ then
      undefine p[i].row;
    endif;
  endfor;
  undefine p[0].entry;
  undefine p[1].entry;
  undefine p[0].row;
  undefine p[1].row;
  for s: Slot do
    if !slot_used[s] then
      undefine slots[s];
    endif;
  endfor;
  for e: Entry do
    if !table[e].sectors[0] then
      undefine sram[e];
    endif;
    for i: 0..SLOTS-1 do
      if i >= table[e].count then
        undefine table[e].list[i];
      endif;
    endfor;
  endfor;
  for i: RfIndex do
    if !rf[i].valid then
      undefine rf[i].entry;
      undefine rf[i].window;
      undefine rf[i].value;
      rf[i].pending := false;
      rf[i].hold := 0;
    endif;
  endfor;
  if !fill.valid | fill.sector = 1 then
    undefine fill.row;
  endif;
  if !fill.valid then
    undefine fill.entry;
    undefine fill.sector;
  endif;
  if !held.valid then
    undefine held.entry;
    undefine held.line;
    for k: Sector do
      held.sent[k] := false;
    endfor;
  endif;
  for i: 0..FETCH_DEPTH-1 do
    if i >= fetch_count then
      undefine fetch_queue[i];
    endif;
  endfor;
end;

procedure rf_write(e: Entry; w: Window; v: Value);
var slot: 0..RF_ENTRIES;
begin
  slot := RF_ENTRIES;
  for i: RfIndex do
    if rf[i].valid & rf[i].entry = e & rf[i].window = w then
      slot := i;
    endif;
  endfor;
  if slot = RF_ENTRIES then
    for i: RfIndex do
      if !rf[i].valid & slot = RF_ENTRIES then
        slot := i;
      endif;
    endfor;
  endif;
  assert slot < RF_ENTRIES "register file has no entry for a reserved window";
  rf[slot].valid := true;
  rf[slot].entry := e;
  rf[slot].window := w;
  rf[slot].value := v;
  rf[slot].pending := true;
  rf[slot].hold := RF_HOLD;
end;

startstate "idle"
begin
  for i: 0..8 do
    p[i].valid := false;
  endfor;
  for e: Entry do
    table[e].state := INVALID;
    undefine table[e].line;
    for k: Sector do
      table[e].sectors[k] := false;
    endfor;
    table[e].count := 0;
  endfor;
  for s: Slot do
    slot_used[s] := false;
  endfor;
  for i: RfIndex do
    rf[i].valid := false;
  endfor;
  rf_reserved := 0;
  fill.valid := false;
  fetch_count := 0;
  response_count := 0;
  response_reserved := 0;
  mrq_credits := MRQ_CREDITS;
  wrd_credits := WRD_CREDITS;
  held.valid := false;
  mrq_owed := 0;
  wrd_owed := 0;
  for l: Line do
    for w: Window do
      memory[l][w] := 0;
      reference[l][w] := 0;
    endfor;
    outstanding[l] := 0;
  endfor;
  draining := false;
  canonicalize();
end;

procedure edge();
var
  port_busy: boolean;
  p7_written: boolean;
  drain: 0..RF_ENTRIES;
  merged: Row;
  p3_moves: boolean;
  p2_moves: boolean;
  p1_moves: boolean;
  p1_parks: boolean;
  p1_misses: boolean;
  e: 0..ENTRIES;
  f: 0..ENTRIES;
  s: 0..SLOTS;
  replay: 0..ENTRIES;
  read_row: Row;
  was_open: array [Entry] of boolean;
  p3_row: Row;
  sram_next: array [Entry] of Row;
begin
  sram_next := sram;
  for r: Entry do
    was_open[r] := table[r].state = OPEN;
  endfor;

  -- data SRAM write port: fill, then P7, then drain
  port_busy := fill.valid;
  p7_written := false;
  if p[7].valid & modifies(p[7].request.opcode) & !port_busy then
    p7_written := true;
    port_busy := true;
  endif;
  drain := RF_ENTRIES;
  if !port_busy then
    for i: RfIndex do
      if rf[i].valid & rf[i].pending & drain = RF_ENTRIES then
        drain := i;
      endif;
    endfor;
  endif;

  -- P3 bypass and issue checks
  p3_moves := false;
  if p[3].valid then
    merged := bypass();
    p3_moves := !fp_busy(p[3].entry);
    if modifies(p[3].request.opcode) then
      p3_moves := p3_moves & wrd_credits > 0 & rf_busy() + rf_reserved < RF_ENTRIES;
    endif;
  endif;
  p2_moves := p[2].valid & (!p[3].valid | p3_moves);

  -- P1 decision on the table as it stands
  p1_moves := false;
  p1_parks := false;
  p1_misses := false;
  if p[1].valid then
    e := find_entry(p[1].request.line);
    s := free_slot();
    if e < ENTRIES then
      if table[e].state = OPEN & table[e].count = 0 then
        p1_moves := (!p[2].valid | p2_moves) & response_count + response_reserved < RESPONSE_DEPTH;
      else
        p1_parks := s < SLOTS;
      endif;
    else
      f := free_entry();
      p1_misses := f < ENTRIES & s < SLOTS & fetch_count < FETCH_DEPTH;
    endif;
  endif;

  -- P8 leaves on wrd_
  if p[8].valid & modifies(p[8].request.opcode) then
    memory[p[8].request.line] := p[8].row;
    wrd_owed := wrd_owed + 1;
  endif;

  -- register file grants, holds and the P6 write
  for i: RfIndex do
    if rf[i].valid & !rf[i].pending then
      if rf[i].hold = 1 then
        rf[i].valid := false;
      else
        rf[i].hold := rf[i].hold - 1;
      endif;
    endif;
  endfor;
  if p7_written then
    sram_next[p[7].entry] := p[7].row;
    for i: RfIndex do
      if rf[i].valid & rf[i].pending & rf[i].entry = p[7].entry & rf[i].window = p[7].request.window then
        rf[i].pending := false;
      endif;
    endfor;
  endif;
  if drain < RF_ENTRIES then
    sram_next[rf[drain].entry][rf[drain].window] := rf[drain].value;
    rf[drain].pending := false;
  endif;
  if p[6].valid & modifies(p[6].request.opcode) then
    if p[6].request.opcode = FADD then
      p[6].row := execute(FADD, p[6].row, p[6].request.window);
    endif;
    rf_write(p[6].entry, p[6].request.window, p[6].row[p[6].request.window]);
    rf_reserved := rf_reserved - 1;
  endif;

  -- fill write
  if fill.valid then
    alias target: table[fill.entry] do
      assert target.state = FILLING & !target.sectors[fill.sector] "fill sector for an entry that is not waiting for it";
      if fill.sector = 0 then
        sram_next[fill.entry] := fill.row;
      endif;
      target.sectors[fill.sector] := true;
      if target.sectors[0] & target.sectors[1] then
        target.state := OPEN;
      endif;
    endalias;
    fill.valid := false;
  endif;

  -- P4 to P8 never stall
  p[8] := p[7];
  p[7] := p[6];
  p[6] := p[5];
  p[5] := p[4];
  if p[5].valid & p[5].request.opcode = ADD then
    p[5].row := execute(ADD, p[5].row, p[5].request.window);
  endif;
  p[4].valid := false;

  -- P3 issue with the data check at the serialization point
  if p3_moves then
    assert merged = reference[p[3].request.line] "operand or sibling window is stale at P3";
    reference[p[3].request.line] := execute(p[3].request.opcode, merged, p[3].request.window);
    if modifies(p[3].request.opcode) then
      wrd_credits := wrd_credits - 1;
      rf_reserved := rf_reserved + 1;
    endif;
    p[4] := p[3];
    p[4].row := merged;
    undefine p[4].request.sequence;
    responses[response_count].line := p[3].request.line;
    responses[response_count].sequence := p[3].request.sequence;
    response_count := response_count + 1;
    response_reserved := response_reserved - 1;
    p[3].valid := false;
  elsif p[3].valid then
    p[3].row := merged;
  endif;

  -- P2 data SRAM read, repeated every cycle it waits
  if p[2].valid then
    read_row := sram[p[2].entry];
    if p2_moves then
      p[3] := p[2];
      p[3].row := p[2].row;
      p[2].valid := false;
    else
      p[2].row := read_row;
    endif;
  endif;

  -- P1 tag compare, allocation and parking
  if p1_moves then
    p[2] := p[1];
    p[2].entry := e;
    p[2].row := sram[e];
    response_reserved := response_reserved + 1;
    p[1].valid := false;
  elsif p1_parks | p1_misses then
    if p1_misses then
      e := f;
      table[e].state := FILLING;
      table[e].line := p[1].request.line;
      fetch_queue[fetch_count] := e;
      fetch_count := fetch_count + 1;
    endif;
    slot_used[s] := true;
    slots[s] := p[1].request;
    table[e].list[table[e].count] := s;
    table[e].count := table[e].count + 1;
    p[1].valid := false;
  endif;

  -- replay ahead of new requests
  if !p[1].valid then
    replay := ENTRIES;
    for r: Entry do
      if replay = ENTRIES & was_open[r] & table[r].count > 0 then
        replay := r;
      endif;
    endfor;
    if replay < ENTRIES then
      s := table[replay].list[0];
      p[1].valid := true;
      p[1].request := slots[s];
      slot_used[s] := false;
      for i: 0..SLOTS-2 do
        if i + 1 < table[replay].count then
          table[replay].list[i] := table[replay].list[i+1];
        endif;
      endfor;
      table[replay].count := table[replay].count - 1;
    elsif p[0].valid then
      p[1] := p[0];
      p[0].valid := false;
    endif;
  endif;

  -- fetch queue to mrq_
  if fetch_count > 0 & mrq_credits > 0 then
    assert !held.valid "scheduler receives a fetch beyond its credits";
    mrq_credits := mrq_credits - 1;
    held.valid := true;
    held.entry := fetch_queue[0];
    held.line := table[fetch_queue[0]].line;
    for i: 0..FETCH_DEPTH-2 do
      if i + 1 < fetch_count then
        fetch_queue[i] := fetch_queue[i+1];
      endif;
    endfor;
    fetch_count := fetch_count - 1;
  endif;

  sram := sram_next;
  canonicalize();
end;

procedure respond();
var r: Response;
begin
  r := responses[0];
  assert r.sequence = 0 "same-line response out of order";
  remove_response();
  retire(r.line);
end;

procedure send_sector(k: Sector);
begin
  fill.valid := true;
  fill.entry := held.entry;
  fill.sector := k;
  if k = 0 then
    fill.row := memory[held.line];
    assert fill.row = reference[held.line] "fill carries stale data";
  endif;
  held.sent[k] := true;
  if held.sent[0] & held.sent[1] then
    held.valid := false;
    mrq_owed := mrq_owed + 1;
  endif;
end;

procedure accept(l: Line; w: Window; o: Opcode);
begin
  p[0].valid := true;
  p[0].request.line := l;
  p[0].request.window := w;
  p[0].request.opcode := o;
  p[0].request.sequence := outstanding[l];
  outstanding[l] := outstanding[l] + 1;
end;

procedure evict(e: Entry);
begin
  table[e].state := INVALID;
  undefine table[e].line;
  for k: Sector do
    table[e].sectors[k] := false;
  endfor;
end;

function evictable(e: Entry): boolean;
begin
  return table[e].state = OPEN & table[e].count = 0 & !in_flight(e);
end;

-- inputs of one cycle, then its clock edge
-- eviction of any entry that the victim rule allows covers every LRU order
-- request choice 0 is an idle port
ruleset q: Choice; k: 0..2; ev: 0..ENTRIES; mc: boolean; wc: boolean; rs: boolean do
  rule "cycle"
    (q > 0 -> (!draining & !p[0].valid & outstanding[0] + outstanding[1] < OUTSTANDING))
    & ((q > 0 & (q - 1) % 3 = 0) -> ISSUE_READS)
    & (k < 2 -> (held.valid & !held.sent[k]))
    & (ev < ENTRIES -> evictable(ev))
    & (mc -> mrq_owed > 0)
    & (wc -> wrd_owed > 0)
    & (RESPONSE_STALLS ? (rs -> response_count > 0) : (rs = (response_count > 0)))
  ==>
  begin
    if rs then
      respond();
    endif;
    if mc then
      mrq_owed := mrq_owed - 1;
      assert mrq_credits < MRQ_CREDITS "mrq credit counter overflows";
      mrq_credits := mrq_credits + 1;
    endif;
    if wc then
      wrd_owed := wrd_owed - 1;
      assert wrd_credits < WRD_CREDITS "wrd credit counter overflows";
      wrd_credits := wrd_credits + 1;
    endif;
    if k < 2 then
      send_sector(k);
    endif;
    if q > 0 then
      switch (q - 1) % 3
        case 0: accept((q - 1) / 6, ((q - 1) / 3) % 2, READ);
        case 1: accept((q - 1) / 6, ((q - 1) / 3) % 2, ADD);
        else accept((q - 1) / 6, ((q - 1) / 3) % 2, FADD);
      endswitch;
    endif;
    if ev < ENTRIES then
      evict(ev);
    endif;
    edge();
  end;
end;

rule "stop new requests"
  !draining
==>
begin
  draining := true;
end;

-- properties

invariant "memory is current when no update is in flight"
  forall l: Line do
    (forall i: 4..8 do !(p[i].valid & p[i].request.line = l & modifies(p[i].request.opcode)) end)
    -> memory[l] = reference[l]
  end;

invariant "one entry per line"
  forall e: Entry do forall f: Entry do
    (e != f & table[e].state != INVALID & table[f].state != INVALID) -> table[e].line != table[f].line
  end end;

invariant "register file keeps one entry per window"
  forall i: RfIndex do forall j: RfIndex do
    (i != j & rf[i].valid & rf[j].valid) -> !(rf[i].entry = rf[j].entry & rf[i].window = rf[j].window)
  end end;

invariant "register file window belongs to a live entry"
  forall i: RfIndex do
    rf[i].valid -> table[rf[i].entry].state = OPEN
  end;

invariant "pipeline request matches its entry"
  forall i: 2..8 do
    p[i].valid -> (table[p[i].entry].state = OPEN & table[p[i].entry].line = p[i].request.line)
  end;

-- a stalled state with a request outstanding has no move but the idle edge, which the
-- verifier reports as a deadlock; the idle state leaves by letting requests resume
rule "resume requests"
  draining & response_count = 0 & fetch_count = 0 & !held.valid
  & (forall l: Line do outstanding[l] = 0 end)
  & (forall i: RfIndex do !rf[i].pending end)
==>
begin
  draining := false;
end;
