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
  OPERATIONS: ISSUE_READS ? 3 : 2;

  -- set to 2 to let the scheduler take a second fetch after the first sector of the first, so
  -- that two entries can open at consecutive edges
  HELD_FETCHES: 1;

  -- cycles that a register file window stays readable after its data SRAM write
  RF_HOLD: 2;

  -- decoder registers, then the two copies of its output
  EAST: 0;
  SYNDROME: 1;
  LOCATION: 2;
  OUTPUT: 3;
  COPY1: 4;
  COPY2: 5;

  -- edges from the last reset edge until mrq_up is high
  RECOVERY: 3;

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
  Choice: 0..LINES*2*OPERATIONS;
  FillChoice: enum {NO_SECTOR, SECTOR0_CLEAN, SECTOR0_POISONED, SECTOR1};
  EntryState: enum {INVALID, FILLING, OPEN};
  Row: array [Window] of Value;
  DecoderStage: EAST..COPY2;

  Request: record
    line: Line;
    window: Window;
    opcode: Opcode;
    sequence: Sequence;
  end;

  -- present is not in the hardware, it marks a row that holds the fill data
  Held: record
    row: Row;
    poison: boolean;
    present: boolean;
  end;

  Stage: record
    valid: boolean;
    request: Request;
    entry: Entry;
    held: Held;
    changed: boolean;
    replayed: boolean;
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

  -- line is not in the hardware, it names the fetch that the sector answers
  Decoded: record
    valid: boolean;
    entry: Entry;
    sector: Sector;
    line: Line;
    row: Row;
    poison: boolean;
  end;

  HeldFetch: record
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
  decoder: array [DecoderStage] of Decoded;
  sram: array [Entry] of Row;
  filled: array [Entry] of boolean;
  poison_bits: array [Entry] of boolean;
  rf: array [RfIndex] of RfEntry;
  rf_reserved: 0..RF_ENTRIES;
  fetch_count: 0..FETCH_DEPTH;
  fetch_queue: array [0..FETCH_DEPTH-1] of Entry;
  response_count: 0..RESPONSE_DEPTH;
  responses: array [0..RESPONSE_DEPTH-1] of Response;
  response_reserved: 0..RESPONSE_DEPTH;
  mrq_credits: 0..MRQ_CREDITS;
  wrd_credits: 0..WRD_CREDITS;
  recovery: 0..RECOVERY;

  -- scheduler, fetches in the order taken
  held_count: 0..HELD_FETCHES;
  held: array [0..HELD_FETCHES-1] of HeldFetch;
  memory: array [Line] of Row;
  wrd_owed: 0..WRD_CREDITS;

  -- reference
  reference: array [Line] of Row;
  reference_poison: array [Line] of boolean;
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
    if p[i].valid & p[i].entry = e & p[i].changed & p[i].request.opcode = FADD then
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

function leg_holds(i: DecoderStage; e: Entry): boolean;
begin
  return decoder[i].valid & decoder[i].entry = e & decoder[i].sector = 0;
end;

-- poison bit read at P1 and by a waiting P2
function poison_read(e: Entry): boolean;
begin
  if leg_holds(OUTPUT, e) then
    return decoder[OUTPUT].poison;
  endif;
  return poison_bits[e];
end;

-- bypass at P3, newest source first
function bypass(): Held;
var
  result: Held;
  e: Entry;
  taken: boolean;
begin
  e := p[3].entry;
  result := p[3].held;

  -- decoder output and its copies, above the held row only
  taken := false;
  for i: OUTPUT..COPY2 do
    if !taken & leg_holds(i, e) then
      result.row := decoder[i].row;
      result.poison := decoder[i].poison;
      result.present := true;
      taken := true;
    endif;
  endfor;

  -- a changed sector is never poisoned
  if p[4].valid & p[4].entry = e & p[4].changed & p[4].request.opcode != FADD then
    result.row := execute(p[4].request.opcode, p[4].held.row, p[4].request.window);
    result.poison := false;
    return result;
  endif;

  for i: 5..8 do
    if p[i].valid & p[i].entry = e & p[i].changed then
      result.row := p[i].held.row;
      result.poison := false;
      return result;
    endif;
  endfor;

  for i: RfIndex do
    if rf[i].valid & rf[i].entry = e then
      result.row[rf[i].window] := rf[i].value;
      result.poison := false;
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
    if !isundefined(r[w]) then
      r[w] := (r[w] + VALUES - d[w]) % VALUES;
    endif;
  endfor;
end;

-- data values are kept relative to the scheduler's memory
procedure rebase(l: Line);
var d: Row;
    e: 0..ENTRIES;
begin
  d := memory[l];
  if d[0] = 0 & d[1] = 0 then
    return;
  endif;
  e := find_entry(l);
  rotate_row(memory[l], d);
  rotate_row(reference[l], d);
  if e < ENTRIES then
    if filled[e] then
      rotate_row(sram[e], d);
    endif;
    for i: RfIndex do
      if rf[i].valid & rf[i].entry = e then
        rf[i].value := (rf[i].value + VALUES - d[rf[i].window]) % VALUES;
      endif;
    endfor;
  endif;
  for i: DecoderStage do
    if decoder[i].valid & decoder[i].line = l & decoder[i].sector = 0 then
      rotate_row(decoder[i].row, d);
    endif;
  endfor;
  for i: 2..8 do
    if p[i].valid & p[i].request.line = l then
      rotate_row(p[i].held.row, d);
    endif;
  endfor;
end;

-- fields of idle registers are undefined where they go idle, or the states explode
procedure clear_stage(i: 0..8);
begin
  undefine p[i];
  p[i].valid := false;
end;

procedure clear_decoder(i: DecoderStage);
begin
  undefine decoder[i];
  decoder[i].valid := false;
end;

procedure clear_rf(i: RfIndex);
begin
  undefine rf[i];
  rf[i].valid := false;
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

procedure clear_held(i: 0..HELD_FETCHES-1);
begin
  undefine held[i].entry;
  undefine held[i].line;
  for k: Sector do
    held[i].sent[k] := false;
  endfor;
end;

procedure remove_held(h: 0..HELD_FETCHES-1);
begin
  for i: 0..HELD_FETCHES-1 do
    if i >= h & i + 1 < held_count then
      held[i] := held[i+1];
    endif;
  endfor;
  held_count := held_count - 1;
  clear_held(held_count);
end;

procedure evict(e: Entry);
begin
  table[e].state := INVALID;
  undefine table[e].line;
  for k: Sector do
    table[e].sectors[k] := false;
  endfor;
  table[e].count := 0;
  undefine table[e].list;
  undefine sram[e];
  filled[e] := false;
  poison_bits[e] := false;
end;

procedure clear_block();
begin
  for i: 0..6 do
    clear_stage(i);
  endfor;
  for e: Entry do
    evict(e);
  endfor;
  undefine reference_poison;
  for s: Slot do
    slot_used[s] := false;
  endfor;
  undefine slots;
  for i: DecoderStage do
    clear_decoder(i);
  endfor;
  for i: RfIndex do
    clear_rf(i);
  endfor;
  rf_reserved := 0;
  fetch_count := 0;
  undefine fetch_queue;
  response_count := 0;
  undefine responses;
  response_reserved := 0;
  held_count := 0;
  for i: 0..HELD_FETCHES-1 do
    clear_held(i);
  endfor;
end;

startstate "idle"
begin
  undefine table;
  clear_block();
  clear_stage(7);
  clear_stage(8);
  mrq_credits := MRQ_CREDITS;
  wrd_credits := WRD_CREDITS;
  recovery := 0;
  wrd_owed := 0;
  for l: Line do
    for w: Window do
      memory[l][w] := 0;
      reference[l][w] := 0;
    endfor;
    outstanding[l] := 0;
  endfor;
  draining := false;
end;

-- the sector in the east register is the second of its fetch
function completes(): boolean;
begin
  if !decoder[EAST].valid then
    return false;
  endif;
  alias target: table[decoder[EAST].entry] do
    return target.state != INVALID & target.sectors[1 - decoder[EAST].sector] & target.count > 0;
  endalias;
end;

procedure edge(incoming: Decoded);
var
  port_busy: boolean;
  p7_written: boolean;
  drain: 0..RF_ENTRIES;
  merged: Held;
  p3_moves: boolean;
  p2_moves: boolean;
  p1_moves: boolean;
  p1_parks: boolean;
  p1_misses: boolean;
  e: 0..ENTRIES;
  f: 0..ENTRIES;
  s: 0..SLOTS;
  replay: 0..ENTRIES;
  walking: boolean;
  walk_entry: 0..ENTRIES;
  written: 0..LINES;
  was_open: array [Entry] of boolean;
  sram_next: array [Entry] of Row;
  filled_next: array [Entry] of boolean;
  poison_next: array [Entry] of boolean;
begin
  sram_next := sram;
  filled_next := filled;
  poison_next := poison_bits;
  for r: Entry do
    was_open[r] := table[r].state = OPEN;
  endfor;

  -- data SRAM write port: fill, then P7, then drain
  port_busy := decoder[OUTPUT].valid;
  p7_written := false;
  if p[7].valid & p[7].changed & !port_busy then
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
  -- a write or atomic waits for a credit and a reservation even when poison will stop it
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
  walking := false;
  if p[1].valid then
    e := find_entry(p[1].request.line);
    s := free_slot();
    if p[1].replayed then
      walking := true;
      walk_entry := e;
      p1_moves := (!p[2].valid | p2_moves) & response_count + response_reserved < RESPONSE_DEPTH;
    elsif e < ENTRIES then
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

  -- P8 leaves on wrd_, and the scheduler owes a credit only while mrq_up is high
  written := LINES;
  if p[8].valid & p[8].changed then
    written := p[8].request.line;
    memory[written] := p[8].held.row;
    if recovery = 0 then
      wrd_owed := wrd_owed + 1;
    endif;
  endif;

  -- register file grants, holds and the P6 write
  for i: RfIndex do
    if rf[i].valid & !rf[i].pending then
      if rf[i].hold = 1 then
        clear_rf(i);
      else
        rf[i].hold := rf[i].hold - 1;
      endif;
    endif;
  endfor;
  if p7_written then
    sram_next[p[7].entry] := p[7].held.row;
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
  if p[6].valid & p[6].changed then
    if p[6].request.opcode = FADD then
      p[6].held.row := execute(FADD, p[6].held.row, p[6].request.window);
    endif;
    rf_write(p[6].entry, p[6].request.window, p[6].held.row[p[6].request.window]);
    rf_reserved := rf_reserved - 1;
  endif;

  -- the sector leaving the decoder is written with its poison bit
  alias out: decoder[OUTPUT] do
    if out.valid & out.sector = 0 then
      sram_next[out.entry] := out.row;
      filled_next[out.entry] := true;
      poison_next[out.entry] := out.poison;
    endif;
  endalias;

  -- P4 to P8 never stall
  p[8] := p[7];
  p[7] := p[6];
  p[6] := p[5];
  p[5] := p[4];
  if p[5].valid & p[5].changed & p[5].request.opcode = ADD then
    p[5].held.row := execute(ADD, p[5].held.row, p[5].request.window);
  endif;
  clear_stage(4);

  -- P3 issue with the data checks at the serialization point
  if p3_moves then
    alias request: p[3].request do
      assert merged.present "request takes effect before its fill data is visible";
      assert merged.poison = reference_poison[request.line] "poison bit is stale at P3";
      assert merged.row = reference[request.line] "operand or sibling window is stale at P3";
      p[4] := p[3];
      p[4].held := merged;
      p[4].changed := modifies(request.opcode) & !merged.poison;
      if p[4].changed then
        reference[request.line] := execute(request.opcode, merged.row, request.window);
        wrd_credits := wrd_credits - 1;
        rf_reserved := rf_reserved + 1;
      endif;
      undefine p[4].request.sequence;
      undefine p[4].held.poison;
      undefine p[4].held.present;
      if !p[4].changed then
        undefine p[4].held.row;
      endif;
      responses[response_count].line := request.line;
      responses[response_count].sequence := request.sequence;
      response_count := response_count + 1;
      response_reserved := response_reserved - 1;
    endalias;
    clear_stage(3);
  elsif p[3].valid then
    p[3].held := merged;
  endif;

  -- P2 holds the data SRAM output, read again every cycle it waits
  if p[2].valid then
    if p2_moves then
      p[3] := p[2];
      clear_stage(2);
    else
      p[2].held.row := sram[p[2].entry];
      p[2].held.present := filled[p[2].entry];
      p[2].held.poison := poison_read(p[2].entry);
    endif;
  endif;

  -- P1 tag compare, data SRAM read, allocation and parking
  if p1_moves then
    p[2] := p[1];
    p[2].entry := e;
    p[2].held.row := sram[e];
    p[2].held.present := filled[e];
    p[2].held.poison := poison_read(e);
    undefine p[2].replayed;
    response_reserved := response_reserved + 1;
    clear_stage(1);
  elsif p1_parks | p1_misses then
    if p1_misses then
      e := f;
      table[e].state := FILLING;
      table[e].line := p[1].request.line;
      filled_next[e] := false;
      poison_next[e] := false;
      fetch_queue[fetch_count] := e;
      fetch_count := fetch_count + 1;
    endif;
    slot_used[s] := true;
    slots[s] := p[1].request;
    table[e].list[table[e].count] := s;
    table[e].count := table[e].count + 1;
    clear_stage(1);
  endif;

  -- replay walk
  -- a walk keeps to one entry until its list is empty, and a new one starts only while no replay
  -- is in P1. It takes the lowest OPEN entry with a list, or else the entry whose second sector is
  -- in the east register, which opens only at the end of this cycle.
  if !p[1].valid then
    replay := ENTRIES;
    if walking then
      if table[walk_entry].count > 0 then
        replay := walk_entry;
      endif;
    else
      for r: Entry do
        if replay = ENTRIES & was_open[r] & table[r].count > 0 then
          replay := r;
        endif;
      endfor;
      if replay = ENTRIES & completes() then
        replay := decoder[EAST].entry;
      endif;
    endif;
    if replay < ENTRIES then
      s := table[replay].list[0];
      p[1].valid := true;
      p[1].request := slots[s];
      p[1].replayed := true;
      slot_used[s] := false;
      undefine slots[s];
      for i: 0..SLOTS-2 do
        if i + 1 < table[replay].count then
          table[replay].list[i] := table[replay].list[i+1];
        endif;
      endfor;
      table[replay].count := table[replay].count - 1;
      undefine table[replay].list[table[replay].count];
    elsif p[0].valid then
      p[1] := p[0];
      p[1].replayed := false;
      clear_stage(0);
    endif;
  endif;

  -- fetch queue to mrq_
  if fetch_count > 0 & mrq_credits > 0 then
    assert held_count < HELD_FETCHES "scheduler receives a fetch beyond its credits";
    mrq_credits := mrq_credits - 1;
    held[held_count].entry := fetch_queue[0];
    held[held_count].line := table[fetch_queue[0]].line;
    for k: Sector do
      held[held_count].sent[k] := false;
    endfor;
    held_count := held_count + 1;
    for i: 0..FETCH_DEPTH-2 do
      if i + 1 < fetch_count then
        fetch_queue[i] := fetch_queue[i+1];
      endif;
    endfor;
    fetch_count := fetch_count - 1;
    undefine fetch_queue[fetch_count];
  endif;

  -- decoder advances, and the copies drop sector 1, which no request of the model reads
  decoder[COPY2] := decoder[COPY1];
  decoder[COPY1] := decoder[OUTPUT];
  if decoder[COPY1].valid & decoder[COPY1].sector = 1 then
    clear_decoder(COPY1);
  endif;
  decoder[OUTPUT] := decoder[LOCATION];
  decoder[LOCATION] := decoder[SYNDROME];

  -- the east register marks its sector, and the entry opens at the end of the register's cycle
  alias arriving: decoder[EAST] do
    if arriving.valid then
      alias target: table[arriving.entry] do
        assert target.state = FILLING & !target.sectors[arriving.sector] "fill sector for an entry that is not waiting for it";
        target.sectors[arriving.sector] := true;
        if target.sectors[0] & target.sectors[1] then
          target.state := OPEN;
        endif;
      endalias;
    endif;
  endalias;
  decoder[SYNDROME] := decoder[EAST];
  clear_decoder(EAST);

  -- a sector that transfers on rdd_ only enters the east register
  if incoming.valid then
    decoder[EAST] := incoming;
  endif;

  sram := sram_next;
  filled := filled_next;
  poison_bits := poison_next;
  for r: Entry do
    if !filled[r] then
      undefine sram[r];
    endif;
  endfor;

  -- mrq_up rises three edges after the last reset edge, and the scheduler grants every credit again
  if recovery > 0 then
    recovery := recovery - 1;
    if recovery = 0 then
      mrq_credits := MRQ_CREDITS;
      wrd_owed := WRD_CREDITS;
    endif;
  endif;

  if written < LINES then
    rebase(written);
  endif;
end;

procedure respond();
var r: Response;
begin
  r := responses[0];
  assert r.sequence = 0 "same-line response out of order";
  remove_response();
  retire(r.line);
end;

procedure send_sector(h: 0..HELD_FETCHES-1; k: Sector; poisoned: boolean; var sector: Decoded);
begin
  sector.valid := true;
  sector.entry := held[h].entry;
  sector.sector := k;
  sector.line := held[h].line;
  undefine sector.row;
  undefine sector.poison;
  if k = 0 then
    sector.row := memory[held[h].line];
    sector.poison := poisoned;
    assert sector.row = reference[held[h].line] "fill carries stale data";
    reference_poison[held[h].line] := poisoned;
  endif;

  -- the fetch credit returns with the second sector, or with the first when the scheduler has
  -- room for another fetch, since a later return only delays the next fetch
  if held[h].sent[1 - k] = (HELD_FETCHES = 1) then
    assert mrq_credits < MRQ_CREDITS "mrq credit counter overflows";
    mrq_credits := mrq_credits + 1;
  endif;
  held[h].sent[k] := true;
  if held[h].sent[0] & held[h].sent[1] then
    remove_held(h);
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

function evictable(e: Entry): boolean;
begin
  return table[e].state = OPEN & table[e].count = 0 & !in_flight(e);
end;

-- inputs of one cycle, then its clock edge
-- the scheduler sends a sector in every cycle in which it holds two fetches, to keep the run short
-- eviction of any entry that the victim rule allows covers every LRU order
-- request choice 0 is an idle port
ruleset q: Choice; k: FillChoice; h: 0..HELD_FETCHES-1; ev: 0..ENTRIES; wc: boolean; stall: 0..(RESPONSE_STALLS ? 1 : 0) do
  rule "cycle"
    (wc -> wrd_owed > 0)
    & (k = NO_SECTOR -> (h = 0 & held_count < 2))
    & ((k = SECTOR0_CLEAN | k = SECTOR0_POISONED) -> (h < held_count & !held[h].sent[0]))
    & (k = SECTOR1 -> (h < held_count & !held[h].sent[1]))
    & (stall = 1 -> response_count > 0)
    & (q > 0 -> (!draining & !p[0].valid & recovery < RECOVERY & outstanding[0] + outstanding[1] < OUTSTANDING))
    & (ev < ENTRIES -> evictable(ev))
  ==>
  var sector: Decoded;
      operation: 0..2;
  begin
    if response_count > 0 & stall = 0 then
      respond();
    endif;
    if wc then
      wrd_owed := wrd_owed - 1;
      assert wrd_credits < WRD_CREDITS "wrd credit counter overflows";
      wrd_credits := wrd_credits + 1;
    endif;
    undefine sector;
    sector.valid := false;
    switch k
      case SECTOR0_CLEAN: send_sector(h, 0, false, sector);
      case SECTOR0_POISONED: send_sector(h, 0, true, sector);
      case SECTOR1: send_sector(h, 1, false, sector);
    endswitch;
    if q > 0 then
      operation := (q - 1) % OPERATIONS + 3 - OPERATIONS;
      switch operation
        case 0: accept((q - 1) / (2 * OPERATIONS), ((q - 1) / OPERATIONS) % 2, READ);
        case 1: accept((q - 1) / (2 * OPERATIONS), ((q - 1) / OPERATIONS) % 2, ADD);
        else accept((q - 1) / (2 * OPERATIONS), ((q - 1) / OPERATIONS) % 2, FADD);
      endswitch;
    endif;
    if ev < ENTRIES then
      undefine reference_poison[table[ev].line];
      evict(ev);
    endif;
    edge(sector);
  end;
end;

-- a reset edge clears every unit but P7 and P8, whose requests finish their wrd_ transfers
rule "core reset edge"
  !draining
==>
var written: 0..LINES;
begin
  written := LINES;
  if p[8].valid & p[8].changed then
    written := p[8].request.line;
    memory[written] := p[8].held.row;
  endif;

  -- the reference keeps only the updates that still leave on wrd_
  for l: Line do
    reference[l] := memory[l];
  endfor;
  if p[7].valid & p[7].changed then
    reference[p[7].request.line] := p[7].held.row;
  endif;
  if p[6].valid & p[6].changed then
    if p[6].request.opcode = FADD then
      p[6].held.row := execute(FADD, p[6].held.row, p[6].request.window);
    endif;
    reference[p[6].request.line] := p[6].held.row;
  endif;
  p[8] := p[7];
  p[7] := p[6];

  clear_block();
  mrq_credits := 0;
  wrd_credits := 0;
  wrd_owed := 0;
  recovery := RECOVERY;
  for l: Line do
    outstanding[l] := 0;
  endfor;
  if written < LINES then
    rebase(written);
  endif;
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
    (forall i: 4..8 do !(p[i].valid & p[i].request.line = l & p[i].changed) end)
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

-- the writes drained from P7 and P8 after a reset have left before mrq_up rises
invariant "pipeline request matches its entry"
  forall i: 2..8 do
    (p[i].valid & (i < 7 | recovery = 0))
    -> (table[p[i].entry].state = OPEN & table[p[i].entry].line = p[i].request.line)
  end;

invariant "decoder sector belongs to its entry"
  forall i: DecoderStage do
    decoder[i].valid
    -> (table[decoder[i].entry].state != INVALID & table[decoder[i].entry].line = decoder[i].line)
  end;

-- a stalled state with a request outstanding has no move but the idle edge, which the
-- verifier reports as a deadlock; the idle state leaves by letting requests resume
rule "resume requests"
  draining & recovery = 0 & response_count = 0 & fetch_count = 0 & held_count = 0
  & (forall l: Line do outstanding[l] = 0 end)
  & (forall i: RfIndex do !(rf[i].valid & rf[i].pending) end)
==>
begin
  draining := false;
end;
