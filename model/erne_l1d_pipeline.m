const
  IDS: 3;
  MISS_ENTRIES: 2;
  STORES: 2;
  AHEAD: 10;

  -- fixes, each switched off in one broken variant
  FIX_ROW_BY_SET: true;
  FIX_STORE_WRITE_BACK: true;
  FIX_RESERVATION: true;
  FIX_BYPASS: true;
  FIX_STORE_PROBE: true;
  FIX_SYNONYM_HOLD: true;
  FIX_PROBE_FENCE: true;
  FIX_STALE: true;
  FIX_FILL_AFTER_STORE: true;
  FIX_FILL_AFTER_PROBE: true;
  FIX_JOIN_CHOSEN: true;
  FIX_FENCED_NO_JOIN: true;
  FIX_FENCED_FILL: true;
  FIX_DRAIN: true;
  FIX_REPLAY_ORDER: true;
  FIX_STALE_NO_ROW: true;
  FIX_EMPTY_TAG: true;

type
  Id: 1..IDS;
  Slot: 0..IDS-1;
  Count: 0..IDS;
  Entry: 0..MISS_ENTRIES-1;
  Sector: 0..1;
  Half: 0..1;
  Value: 0..STORES+1;
  Data: array[Half] of Value;
  Row: 0..1;
  Ahead: 0..AHEAD;

  -- X and Y are synonym sets in tag bank 0 and data row 0, B is in bank 1 and row 1;
  -- line L lives in X or Y, lines M and N compete for the one way of B
  SetName: enum { SET_X, SET_Y, SET_B };
  Line: enum { LINE_L, LINE_M, LINE_N };
  Scenario: enum { DATA, MISS, SYNONYM, SHOOTDOWN };
  Input: enum { NOTHING, LOAD_X0, LOAD_X1, LOAD_Y0, LOAD_M, LOAD_N, STORE_X_PART, STORE_X_FULL, STORE_Y_PART, SHOOT };
  Kind: enum { LOAD, STORE, FILL, FILL_RETURN };
  Mask: enum { PARTIAL, FULL };
  Beat: enum { NO_BEAT, BEAT_0_0, BEAT_0_1, BEAT_1_0, BEAT_1_1 };
  SectorState: enum { IDLE, READING, BUFFERED, CHOSEN };
  Place: enum { FREE, PIPE, WAITING, REPLAY };
  BankWork: enum { BANK_FREE, PROBE_READ, PROBE_WRITE, WALK_READ, WALK_WRITE };
  Shoot: enum { SHOOT_NONE, SHOOT_DRAIN, SHOOT_WALK, SHOOT_DONE };

  Op: record
    kind: Kind;
    set: SetName;
    line: Line;
    sector: Sector;
    id: Id;
    entry: Entry;
    mask: Mask;
    value: Value;
    gone: boolean;
    again: boolean;
    present: boolean;
    bits: array[Sector] of boolean;
    hit: boolean;
    writes: boolean;
    release: boolean;
    data: Data;
  end;

  Request: record
    place: Place;
    kind: Kind;
    set: SetName;
    line: Line;
    sector: Sector;
    mask: Mask;
    value: Value;
    expect: Data;
    gone: boolean;
    either: boolean;
  end;

  MissEntry: record
    line: Line;
    set: SetName;
    fence: boolean;
    image: array[Sector] of boolean;
    state: array[Sector] of SectorState;
    stale: array[Sector] of boolean;
    waiting: array[Sector] of array[Id] of boolean;
    read_data: Data;
    probe_end: Ahead;
  end;

  Tag: record
    present: boolean;
    line: Line;
    valid: array[Sector] of boolean;
  end;

  Buffer: record
    valid: boolean;
    entry: Entry;
    data: Data;
  end;

  Work: record
    work: BankWork;
    set: SetName;
    found: boolean;
  end;

  Pipe: record
    -- operations after edges 2 to 7, a store hit writes back at edge 8
    stage: array[2..7] of Op;
    history: array[1..2] of Op;

    requests: array[Id] of Request;
    replay: array[Slot] of Id;
    replay_count: Count;
    replay_woken: array[Slot] of boolean;
    replay_busy: boolean;

    tags: array[SetName] of Tag;
    data: array[SetName] of Data;
    entries: array[Entry] of MissEntry;
    buffers: array[Sector] of Buffer;
    credits: array[Sector] of boolean;
    merge_valid: boolean;
    merge_set: SetName;
    merge_data: Data;

    -- use of tag bank 0 by probes and walks, from this edge on
    plan: array[Ahead] of Work;
    synonym_hold: Ahead;
    hold_set: SetName;

    -- the last accepted store to each half of sector 0 of line L, and the L2's copy
    reference: Data;
    memory: Data;

    scenario: Scenario;
    requests_left: 0..5;
    stores_left: 0..STORES;
    shoot: Shoot;
  end;

var
  p: Pipe;

-- geometry

function row_of(set: SetName): Row;
begin
  if FIX_ROW_BY_SET & set = SET_B then
    return 1;
  else
    return 0;
  end;
end;

-- the row that the issue stage knows from set[0]
function issue_row(set: SetName): Row;
begin
  if set = SET_B then
    return 1;
  else
    return 0;
  end;
end;

function synonym(set: SetName): SetName;
begin
  if set = SET_X then
    return SET_Y;
  else
    return SET_X;
  end;
end;

function is_valid(o: Op): boolean;
begin
  return !isundefined(o.kind);
end;

function live(e: Entry): boolean;
begin
  return !isundefined(p.entries[e].line);
end;

function entry_of(line: Line): Entry;
begin
  for e: Entry do
    if live(e) then
      if p.entries[e].line = line then
        return e;
      end;
    end;
  end;
  return 0;
end;

function has_entry(line: Line): boolean;
begin
  return exists e: Entry do live(e) & p.entries[e].line = line end;
end;

function waiting_count(e: Entry; s: Sector): Count;
var n: Count;
begin
  n := 0;
  for id: Id do
    if p.entries[e].waiting[s][id] then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_waiting(e: Entry; s: Sector): Id;
begin
  for id: Id do
    if p.entries[e].waiting[s][id] then
      return id;
    end;
  end;
  return 1;
end;

-- answers

procedure answer(id: Id; data: Data; with_data: boolean);
begin
  assert p.requests[id].place = PIPE | p.requests[id].place = WAITING "answer for a request that is not outstanding";
  if with_data & p.requests[id].kind = LOAD & p.requests[id].sector = 0 & p.requests[id].line = LINE_L & !p.requests[id].gone then
    assert data[0] = p.requests[id].expect[0] & data[1] = p.requests[id].expect[1]
           | p.requests[id].either & data[0] = STORES + 1 & data[1] = STORES + 1 "load did not see the last store accepted before it";
  end;
  undefine p.requests[id];
  p.requests[id].place := FREE;
end;

-- replay queue

procedure wake_replays();
begin
  for i: Slot do
    if i < p.replay_count then
      p.replay_woken[i] := true;
    end;
  end;
end;

procedure free_entry_if_done(e: Entry);
begin
  if p.entries[e].state[0] = IDLE & p.entries[e].state[1] = IDLE then
    undefine p.entries[e];
    wake_replays();
  end;
end;

-- a request that replays again keeps its place at the head, since it is the oldest
procedure to_replay(id: Id; head: boolean);
begin
  p.requests[id].place := REPLAY;
  if head then
    for i: Slot do
      if IDS - 1 - i > 0 & IDS - 1 - i <= p.replay_count then
        p.replay[IDS - 1 - i] := p.replay[IDS - 2 - i];
        p.replay_woken[IDS - 1 - i] := p.replay_woken[IDS - 2 - i];
      end;
    end;
    p.replay[0] := id;
    p.replay_woken[0] := false;
  else
    p.replay[p.replay_count] := id;
    p.replay_woken[p.replay_count] := false;
  end;
  p.replay_count := p.replay_count + 1;
end;

procedure replay_pop();
begin
  for i: Slot do
    if i + 1 < p.replay_count then
      p.replay[i] := p.replay[i + 1];
      p.replay_woken[i] := p.replay_woken[i + 1];
    end;
  end;
  p.replay_count := p.replay_count - 1;
  undefine p.replay[p.replay_count];
  undefine p.replay_woken[p.replay_count];
end;

-- a request at its first compare is younger than every request of the replay queue,
-- and must not pass one of the same sector when either of them is a store
function replay_conflict(o: Op): boolean;
begin
  if !FIX_REPLAY_ORDER | o.again then
    return false;
  end;
  return exists i: Slot do
    i < p.replay_count
    & p.requests[p.replay[i]].line = o.line
    & p.requests[p.replay[i]].sector = o.sector
    & (p.requests[p.replay[i]].kind = STORE | o.kind = STORE)
  end;
end;

-- tag bank 0 plan; index a is the edge a cycles from now

function bank_free_at(a: Ahead): boolean;
begin
  return p.plan[a].work = BANK_FREE;
end;

function first_free(from: Ahead): Ahead;
begin
  for a: Ahead do
    if a >= from & a < AHEAD then
      if bank_free_at(a) then
        return a;
      end;
    end;
  end;
  return AHEAD;
end;

procedure plan_work(a: Ahead; work: BankWork; set: SetName);
begin
  assert a < AHEAD "bank plan too short";
  p.plan[a].work := work;
  p.plan[a].set := set;
end;

-- a probe or walk reads a set, and two cycles later writes it if it found line L there;
-- operations issued up to this edge use the bank up to the next edge, so new work starts two edges ahead
procedure plan_read_write(read_work: BankWork; write_work: BankWork; set: SetName; var write: Ahead);
var read: Ahead;
begin
  read := first_free(2);
  while read + 2 < AHEAD & !bank_free_at(read + 2) do
    read := first_free(read + 1);
  end;
  assert read + 2 < AHEAD "bank plan too short";
  plan_work(read, read_work, set);
  plan_work(read + 2, write_work, set);
  write := read + 2;
end;

-- holds at issue

function store_at(age: 1..2): boolean;
begin
  return is_valid(p.history[age]) & p.history[age].kind = STORE & !p.history[age].gone;
end;

-- loads read, fills write and partial stores read the data row at edge 6
function accesses_row(o: Op): boolean;
begin
  if o.sector != 0 then
    return false;
  end;
  if o.kind = LOAD | o.kind = FILL then
    return true;
  end;
  if o.kind = STORE then
    return o.mask = PARTIAL | !FIX_STORE_WRITE_BACK;
  end;
  return false;
end;

function held(o: Op): boolean;
begin
  -- write-back reservation
  if FIX_RESERVATION & accesses_row(o) & store_at(2) then
    if p.history[2].sector = o.sector & issue_row(p.history[2].set) = issue_row(o.set) then
      return true;
    end;
  end;

  -- store spacing
  if FIX_STORE_WRITE_BACK & o.kind = STORE & store_at(1) then
    if p.history[1].sector = o.sector then
      return true;
    end;
  end;

  -- a tag access that meets a probe or walk
  if o.set != SET_B & o.kind != FILL_RETURN & !bank_free_at(1) then
    return true;
  end;

  -- loads of the other set of a recent store's synonym group
  -- a store is not held, since one through the stale copy updates it and writes through before the probe clears it
  if FIX_SYNONYM_HOLD & o.kind = LOAD & o.set != SET_B then
    for age: 1..2 do
      if store_at(age) then
        if p.history[age].set = synonym(o.set) then
          return true;
        end;
      end;
    end;
    if p.synonym_hold > 0 & p.hold_set = o.set then
      return true;
    end;
  end;

  -- holds that the models found necessary
  if FIX_FILL_AFTER_STORE & o.kind = FILL & store_at(1) then
    if p.history[1].sector = o.sector then
      return true;
    end;
  end;
  if FIX_FILL_AFTER_PROBE & o.kind = FILL then
    if p.entries[o.entry].probe_end > 0 then
      return true;
    end;
  end;

  return false;
end;

-- the operation that the issue stage chooses ahead of requests

function fill_op(kind: Kind; f: Entry; t: Sector): Op;
var o: Op;
begin
  undefine o;
  o.kind := kind;
  o.set := p.entries[f].set;
  o.line := p.entries[f].line;
  o.sector := t;
  o.entry := f;
  if kind = FILL_RETURN | !FIX_JOIN_CHOSEN then
    o.id := first_waiting(f, t);
    o.release := waiting_count(f, t) = 1;
  end;
  if t = 0 & p.entries[f].line = LINE_L then
    o.data := p.buffers[t].data;
  end;
  o.gone := false;
  o.again := false;
  return o;
end;

function replay_op(): Op;
var o: Op;
var id: Id;
begin
  id := p.replay[0];
  undefine o;
  o.kind := p.requests[id].kind;
  o.set := p.requests[id].set;
  o.line := p.requests[id].line;
  o.sector := p.requests[id].sector;
  if o.kind = STORE then
    o.mask := p.requests[id].mask;
    o.value := p.requests[id].value;
  end;
  o.id := id;
  o.gone := p.requests[id].gone;
  o.again := true;
  return o;
end;

function internal_op(): Op;
var o: Op;
begin
  for f: Entry do
    for t: Sector do
      if live(f) then
        -- a fill operation at edge 2 has not yet taken its first record
        if p.entries[f].state[t] = CHOSEN & waiting_count(f, t) > 0
           & !(is_valid(p.stage[2]) & p.stage[2].kind = FILL & p.stage[2].entry = f & p.stage[2].sector = t) then
          o := fill_op(FILL_RETURN, f, t);
          if !held(o) then
            return o;
          end;
        end;
      end;
    end;
  end;
  for t: Sector do
    if p.buffers[t].valid then
      if p.entries[p.buffers[t].entry].state[t] = BUFFERED then
        o := fill_op(FILL, p.buffers[t].entry, t);
        if !held(o) then
          return o;
        end;
      end;
    end;
  end;
  if p.replay_count > 0 & !p.replay_busy then
    if p.replay_woken[0] then
      o := replay_op();
      if !held(o) then
        return o;
      end;
    end;
  end;
  undefine o;
  return o;
end;

function free_id(): Id;
begin
  for id: Id do
    if p.requests[id].place = FREE then
      return id;
    end;
  end;
  return 1;
end;

function new_op(input: Input): Op;
var o: Op;
begin
  undefine o;
  o.id := free_id();
  o.gone := false;
  o.again := false;
  o.line := LINE_L;
  switch input
  case LOAD_X0: o.kind := LOAD; o.set := SET_X; o.sector := 0;
  case LOAD_X1: o.kind := LOAD; o.set := SET_X; o.sector := 1;
  case LOAD_Y0: o.kind := LOAD; o.set := SET_Y; o.sector := 0;
  case LOAD_M: o.kind := LOAD; o.set := SET_B; o.sector := 0; o.line := LINE_M;
  case LOAD_N: o.kind := LOAD; o.set := SET_B; o.sector := 0; o.line := LINE_N;
  case STORE_X_PART: o.kind := STORE; o.set := SET_X; o.sector := 0; o.mask := PARTIAL;
  case STORE_X_FULL: o.kind := STORE; o.set := SET_X; o.sector := 0; o.mask := FULL;
  case STORE_Y_PART: o.kind := STORE; o.set := SET_Y; o.sector := 0; o.mask := PARTIAL;
  end;
  if o.kind = STORE then
    o.value := STORES - p.stores_left + 1;
  end;
  return o;
end;

function allowed(input: Input): boolean;
begin
  switch p.scenario
  case DATA:
    return input = LOAD_X0 | input = LOAD_M | input = STORE_X_PART | input = STORE_X_FULL;
  case MISS:
    return input = LOAD_X0 | input = LOAD_X1 | input = LOAD_M | input = LOAD_N | input = STORE_X_PART;
  case SYNONYM:
    return input = LOAD_X0 | input = LOAD_Y0 | input = LOAD_X1 | input = STORE_Y_PART | input = STORE_X_PART;
  case SHOOTDOWN:
    return input = LOAD_X0 | input = LOAD_X1;
  end;
  return false;
end;

-- the load-store unit offers a request only when the slot takes it
function can_accept(input: Input): boolean;
var o: Op;
begin
  if input = NOTHING then
    return true;
  end;
  if input = SHOOT then
    return p.scenario = SHOOTDOWN & p.shoot = SHOOT_NONE;
  end;
  if !allowed(input) | p.requests_left = 0 | !(exists id: Id do p.requests[id].place = FREE end) then
    return false;
  end;
  if p.shoot = SHOOT_DRAIN | p.shoot = SHOOT_WALK then
    return false;
  end;
  o := new_op(input);
  if o.kind = STORE & p.stores_left = 0 then
    return false;
  end;
  return !is_valid(internal_op()) & !held(o);
end;

function beat_entry(beat: Beat): Entry;
begin
  if beat = BEAT_1_0 | beat = BEAT_1_1 then
    return 1;
  end;
  return 0;
end;

function beat_sector(beat: Beat): Sector;
begin
  if beat = BEAT_0_1 | beat = BEAT_1_1 then
    return 1;
  end;
  return 0;
end;

-- the L2 answers a read in any later cycle, against the column's credit
function beat_possible(beat: Beat): boolean;
var e: Entry;
var t: Sector;
begin
  if beat = NO_BEAT then
    return true;
  end;
  e := beat_entry(beat);
  t := beat_sector(beat);
  return live(e) & p.entries[e].state[t] = READING & p.credits[t] & !p.buffers[t].valid;
end;

procedure write_tag(set: SetName; line: Line; present: boolean; valid0: boolean; valid1: boolean);
begin
  p.tags[set].present := present;
  if present then
    p.tags[set].line := line;
  else
    undefine p.tags[set].line;
  end;
  p.tags[set].valid[0] := valid0;
  p.tags[set].valid[1] := valid1;
end;

-- a load miss: join, add the sector, allocate or replay
procedure load_miss(o: Op; issued: Op);
var e: Entry;
var s: Sector;
var id: Id;
var write: Ahead;
begin
  id := o.id;
  s := o.sector;
  if has_entry(o.line) then
    e := entry_of(o.line);
    if p.entries[e].fence & (FIX_FENCED_NO_JOIN | p.entries[e].state[s] = IDLE) then
      to_replay(id, o.again);
    elsif p.entries[e].stale[s] | p.entries[e].state[s] = CHOSEN then
      to_replay(id, o.again);
    elsif p.entries[e].state[s] = IDLE then
      p.entries[e].state[s] := READING;
      p.entries[e].waiting[s][id] := true;
      if s = 0 & o.line = LINE_L then
        p.entries[e].read_data := p.memory;
      end;
      p.requests[id].place := WAITING;
    else
      p.entries[e].waiting[s][id] := true;
      p.requests[id].place := WAITING;
    end;
  elsif !o.present & (exists f: Entry do live(f) & p.entries[f].set = o.set end) then
    -- the set's only way waits for a fill of another line
    to_replay(id, o.again);
  elsif exists f: Entry do !live(f) end then
    e := 0;
    for f: Entry do
      if !live(f) then
        e := f;
      end;
    end;
    p.entries[e].line := o.line;
    p.entries[e].set := o.set;
    p.entries[e].fence := false;
    p.entries[e].probe_end := 0;
    for t: Sector do
      p.entries[e].stale[t] := false;
      p.entries[e].state[t] := IDLE;
      for other: Id do
        p.entries[e].waiting[t][other] := false;
      end;
      p.entries[e].image[t] := o.bits[t];
    end;
    p.entries[e].state[s] := READING;
    p.entries[e].waiting[s][id] := true;
    if s = 0 & o.line = LINE_L then
      p.entries[e].read_data := p.memory;
    end;
    p.requests[id].place := WAITING;
    if !o.present & o.set != SET_B then
      plan_read_write(PROBE_READ, PROBE_WRITE, synonym(o.set), write);
      p.entries[e].probe_end := write;
    end;
  else
    to_replay(id, o.again);
  end;
end;

-- one clk_core cycle: every operation moves one stage at the rising edge

procedure cycle(input: Input; beat: Beat);
var before: Pipe;
var issued: Op;
var o: Op;
var e: Entry;
var s: Sector;
var id: Id;
var rows: array[Row] of 0..3;
var bank: 0..3;
var merged: Data;
var work: Work;
var write: Ahead;
begin
  before := p;
  issued := internal_op();
  if !is_valid(issued) & input != NOTHING & input != SHOOT then
    issued := new_op(input);
  end;
  for r: Row do
    rows[r] := 0;
  end;
  bank := 0;

  -- edge 8: write-back of a store hit from the merge entry
  o := before.stage[7];
  if is_valid(o) then
    rows[row_of(o.set)] := rows[row_of(o.set)] + 1;
    p.data[o.set] := before.merge_data;
    p.merge_valid := false;
    undefine p.merge_set;
    undefine p.merge_data;
  end;

  -- edge 7: capture with the load bypass, merge of a store hit
  o := before.stage[6];
  undefine p.stage[7];
  if is_valid(o) then
    if o.kind = LOAD then
      merged := o.data;
      if FIX_BYPASS & is_valid(before.stage[7]) then
        if before.stage[7].set = o.set then
          merged := before.merge_data;
        end;
      end;
      answer(o.id, merged, true);
    elsif o.kind = STORE then
      if !FIX_STORE_WRITE_BACK & is_valid(before.stage[7]) then
        if before.stage[7].set = o.set then
          o.data := before.merge_data;
        end;
      end;
      assert !p.merge_valid "merge entry taken twice";
      merged[0] := o.value;
      if o.mask = FULL then
        merged[1] := o.value;
      else
        merged[1] := o.data[1];
      end;
      p.merge_valid := true;
      p.merge_set := o.set;
      p.merge_data := merged;
      p.stage[7] := o;
    else
      answer(o.id, o.data, true);
    end;
  end;

  -- edge 6: data row access; the last use of a fill buffer entry releases it
  o := before.stage[5];
  undefine p.stage[6];
  if is_valid(o) then
    if o.kind = LOAD then
      rows[row_of(o.set)] := rows[row_of(o.set)] + 1;
      if o.set != SET_B then
        o.data := before.data[o.set];
      end;
      p.stage[6] := o;
    elsif o.kind = STORE then
      if o.mask = PARTIAL then
        rows[row_of(o.set)] := rows[row_of(o.set)] + 1;
        o.data := before.data[o.set];
        p.stage[6] := o;
      elsif FIX_STORE_WRITE_BACK then
        p.stage[6] := o;
      else
        rows[row_of(o.set)] := rows[row_of(o.set)] + 1;
        p.data[o.set][0] := o.value;
        p.data[o.set][1] := o.value;
      end;
    else
      assert p.buffers[o.sector].valid & p.buffers[o.sector].entry = o.entry "fill buffer entry read after its release";
      -- a synonym load can add a sector that is valid in the entry's way, so a stale fill must not write the row
      if o.kind = FILL & o.sector = 0 & (o.writes | !FIX_STALE_NO_ROW) then
        rows[row_of(o.set)] := rows[row_of(o.set)] + 1;
        if o.set != SET_B then
          p.data[o.set] := o.data;
        end;
      end;
      if o.release then
        undefine p.buffers[o.sector];
        p.buffers[o.sector].valid := false;
        p.credits[o.sector] := true;
        p.entries[o.entry].state[o.sector] := IDLE;
        p.entries[o.entry].stale[o.sector] := false;
        if o.sector = 0 then
          undefine p.entries[o.entry].read_data;
        end;
        wake_replays();
        free_entry_if_done(o.entry);
      end;
      if o.sector = 0 then
        p.stage[6] := o;
      else
        answer(o.id, o.data, false);
      end;
    end;
  end;

  -- edge 5: command registered in the partition
  undefine p.stage[5];
  if is_valid(before.stage[4]) then
    p.stage[5] := before.stage[4];
  end;

  -- edge 4: compare, miss table and write-through
  o := before.stage[3];
  undefine p.stage[4];
  if is_valid(o) then
    if o.kind = LOAD | o.kind = STORE then
      id := o.id;
      s := o.sector;
      if o.again then
        assert p.replay_busy & p.replay[0] = id "replayed request lost its place in the queue";
        replay_pop();
        p.replay_busy := false;
        wake_replays();
      end;
      if o.gone then
        answer(id, o.data, false);
      elsif replay_conflict(o) then
        to_replay(id, false);
      elsif o.kind = STORE then
        o.hit := o.bits[s];
        p.memory[0] := o.value;
        if o.mask = FULL then
          p.memory[1] := o.value;
        end;
        if FIX_STALE & has_entry(LINE_L) then
          e := entry_of(LINE_L);
          if p.entries[e].state[s] != IDLE then
            p.entries[e].stale[s] := true;
          end;
        end;
        if !o.hit & FIX_STORE_PROBE then
          plan_read_write(PROBE_READ, PROBE_WRITE, synonym(o.set), write);
          if write > p.synonym_hold then
            p.synonym_hold := write;
          end;
          p.hold_set := synonym(o.set);
        end;
        answer(id, o.data, false);
        if o.hit then
          p.stage[4] := o;
        end;
      elsif o.bits[s] then
        o.hit := true;
        if s = 0 then
          p.stage[4] := o;
        else
          answer(id, o.data, false);
        end;
      else
        load_miss(o, issued);
      end;
    else
      p.stage[4] := o;
    end;
  end;

  -- edge 3: tag access of the operation issued at the last edge
  o := before.stage[2];
  undefine p.stage[3];
  if is_valid(o) then
    if (o.kind = LOAD | o.kind = STORE) & !o.gone & o.set != SET_B then
      if before.shoot = SHOOT_DRAIN | before.shoot = SHOOT_WALK then
        -- translated after the micro-TLB flush, so no longer to the page
        o.gone := true;
      else
        bank := bank + 1;
      end;
    end;
    if (o.kind = LOAD | o.kind = STORE) & !o.gone then
      -- a tag word with no valid sector holds no line
      o.present := before.tags[o.set].present & (before.tags[o.set].valid[0] | before.tags[o.set].valid[1] | !FIX_EMPTY_TAG);
      if o.present then
        o.present := before.tags[o.set].line = o.line;
      end;
      for t: Sector do
        o.bits[t] := o.present & before.tags[o.set].valid[t];
      end;
    elsif o.kind = FILL then
      if o.set != SET_B then
        bank := bank + 1;
      end;
      e := o.entry;
      if FIX_JOIN_CHOSEN then
        assert waiting_count(e, o.sector) > 0 "fill operation with no waiting request";
        o.id := first_waiting(e, o.sector);
        o.release := waiting_count(e, o.sector) = 1;
        p.entries[e].waiting[o.sector][o.id] := false;
      end;
      o.writes := (!before.entries[e].fence | !FIX_FENCED_FILL) & !before.entries[e].stale[o.sector];
      if o.writes then
        p.entries[e].image[o.sector] := true;
        write_tag(o.set, o.line, true, p.entries[e].image[0], p.entries[e].image[1]);
      end;
    end;
    p.stage[3] := o;
  end;

  -- tag bank 0 work planned for this edge
  work := before.plan[0];
  if work.work != BANK_FREE then
    bank := bank + 1;
    switch work.work
    case PROBE_READ, WALK_READ:
      -- the copy is found at the compare, which also fences the copy's entry
      -- a probe or walk match needs a valid sector
      p.plan[2].found := p.tags[work.set].present & (p.tags[work.set].valid[0] | p.tags[work.set].valid[1]);
      if p.plan[2].found & has_entry(LINE_L) & (FIX_PROBE_FENCE | work.work = WALK_READ) then
        if p.entries[entry_of(LINE_L)].set = work.set then
          p.entries[entry_of(LINE_L)].fence := true;
        end;
      end;
    case PROBE_WRITE, WALK_WRITE:
      -- the word keeps its tag with no sector valid
      if work.found then
        write_tag(work.set, LINE_L, true, false, false);
      end;
    end;
  end;
  for a: Ahead do
    if a < AHEAD then
      p.plan[a] := p.plan[a + 1];
    end;
  end;
  undefine p.plan[AHEAD];
  p.plan[AHEAD].work := BANK_FREE;
  if p.synonym_hold > 0 then
    p.synonym_hold := p.synonym_hold - 1;
  end;
  for f: Entry do
    if live(f) then
      if p.entries[f].probe_end > 0 then
        p.entries[f].probe_end := p.entries[f].probe_end - 1;
      end;
    end;
  end;

  assert bank <= 1 "two accesses to tag bank 0 in one cycle";
  for r: Row do
    assert rows[r] <= 1 "two accesses to one data row in one cycle";
  end;

  -- edge 2: issue
  undefine p.stage[2];
  if is_valid(issued) then
    p.stage[2] := issued;
    if !isundefined(issued.id) then
      id := issued.id;
    end;
    if issued.kind = FILL_RETURN | issued.kind = FILL & !FIX_JOIN_CHOSEN then
      p.entries[issued.entry].waiting[issued.sector][id] := false;
    end;
    if issued.kind = FILL | issued.kind = FILL_RETURN then
      if issued.kind = FILL then
        p.entries[issued.entry].state[issued.sector] := CHOSEN;
        wake_replays();
      end;
    elsif issued.again then
      p.replay_busy := true;
      p.requests[id].place := PIPE;
    else
      p.requests[id].place := PIPE;
      p.requests[id].kind := issued.kind;
      p.requests[id].set := issued.set;
      p.requests[id].line := issued.line;
      p.requests[id].sector := issued.sector;
      p.requests[id].gone := false;
      p.requests[id].either := false;
      if issued.kind = STORE then
        p.stores_left := p.stores_left - 1;
        p.requests[id].mask := issued.mask;
        p.requests[id].value := issued.value;
        p.reference[0] := issued.value;
        if issued.mask = FULL then
          p.reference[1] := issued.value;
        end;
      else
        p.requests[id].expect := p.reference;
      end;
      p.requests_left := p.requests_left - 1;
    end;
  end;
  p.history[2] := before.history[1];
  p.history[1] := issued;

  -- fill beat from the L2 into the column's credited buffer entry
  if beat != NO_BEAT then
    e := beat_entry(beat);
    s := beat_sector(beat);
    assert p.credits[s] "fill beat without a credit";
    assert !p.buffers[s].valid "fill beat without a free fill buffer entry";
    p.credits[s] := false;
    p.buffers[s].valid := true;
    p.buffers[s].entry := e;
    if s = 0 & p.entries[e].line = LINE_L then
      p.buffers[s].data := p.entries[e].read_data;
    end;
    p.entries[e].state[s] := BUFFERED;
  end;

  -- shootdown of the page of line L: fence once drained, then walk sets X and Y
  switch p.shoot
  case SHOOT_DRAIN:
    if !FIX_DRAIN | !(is_valid(before.stage[3]) & (before.stage[3].kind = LOAD | before.stage[3].kind = STORE)
                      & before.stage[3].set != SET_B & !before.stage[3].gone) then
      for f: Entry do
        if live(f) & !isundefined(before.entries[f].line) then
          if before.entries[f].line = LINE_L & p.entries[f].line = LINE_L then
            p.entries[f].fence := true;
          end;
        end;
      end;
      plan_read_write(WALK_READ, WALK_WRITE, SET_X, write);
      plan_read_write(WALK_READ, WALK_WRITE, SET_Y, write);
      p.shoot := SHOOT_WALK;
    end;
  case SHOOT_WALK:
    if !(exists a: Ahead do p.plan[a].work = WALK_READ | p.plan[a].work = WALK_WRITE end) then
      for t: SetName do
        if t != SET_B then
          assert !(p.tags[t].present & (p.tags[t].valid[0] | p.tags[t].valid[1])) "line of the page valid at the acknowledge";
        end;
      end;
      for f: Entry do
        if live(f) then
          assert p.entries[f].line != LINE_L | p.entries[f].fence "miss of the page not fenced at the acknowledge";
        end;
      end;
      -- acknowledge; the page's new owner rewrites it, and later loads map it again,
      -- while loads accepted before may see either data
      p.shoot := SHOOT_DONE;
      for i: Id do
        if p.requests[i].place != FREE then
          p.requests[i].either := true;
        end;
      end;
      p.memory[0] := STORES + 1;
      p.memory[1] := STORES + 1;
      p.reference := p.memory;
    end;
  end;
  if input = SHOOT then
    p.shoot := SHOOT_DRAIN;
    for i: Slot do
      if i < p.replay_count then
        p.requests[p.replay[i]].gone := true;
      end;
    end;
  end;
end;

-- start states

procedure empty(scenario: Scenario; requests: 0..5; stores: 0..STORES);
begin
  undefine p;
  for id: Id do
    p.requests[id].place := FREE;
  end;
  p.replay_count := 0;
  p.replay_busy := false;
  for t: SetName do
    p.tags[t].present := false;
    p.tags[t].valid[0] := false;
    p.tags[t].valid[1] := false;
  end;
  p.data[SET_X][0] := 0;
  p.data[SET_X][1] := 0;
  p.data[SET_Y] := p.data[SET_X];
  for t: Sector do
    p.buffers[t].valid := false;
    p.credits[t] := true;
  end;
  p.merge_valid := false;
  for a: Ahead do
    p.plan[a].work := BANK_FREE;
  end;
  p.synonym_hold := 0;
  p.reference := p.data[SET_X];
  p.memory := p.reference;
  p.scenario := scenario;
  p.requests_left := requests;
  p.stores_left := stores;
  p.shoot := SHOOT_NONE;
end;

procedure line_in_x();
begin
  p.tags[SET_X].present := true;
  p.tags[SET_X].line := LINE_L;
  p.tags[SET_X].valid[0] := true;
end;

-- stores and loads on lines that hit
startstate "data"
begin
  empty(DATA, 5, STORES);
  line_in_x();
  p.tags[SET_B].present := true;
  p.tags[SET_B].line := LINE_M;
  p.tags[SET_B].valid[0] := true;
end;

-- misses, fills and a store on lines that are not cached
startstate "miss"
begin
  empty(MISS, 4, 1);
end;

-- loads and stores through two synonym sets of one physical line
startstate "synonym"
begin
  empty(SYNONYM, 4, 2);
  line_in_x();
end;

-- a shootdown of the page of line L with loads and fills in flight
ruleset cached: boolean do
  startstate "shootdown"
  begin
    empty(SHOOTDOWN, 4, 0);
    if cached then
      line_in_x();
    end;
  end;
end;

ruleset input: Input; beat: Beat do
  rule "cycle"
    can_accept(input) & beat_possible(beat)
  ==>
  begin
    cycle(input, beat);
  end;
end;

invariant "one valid copy of a line in a synonym group"
  !(p.tags[SET_X].present & (p.tags[SET_X].valid[0] | p.tags[SET_X].valid[1])
    & p.tags[SET_Y].present & (p.tags[SET_Y].valid[0] | p.tags[SET_Y].valid[1]));

liveness "every request answered"
  forall id: Id do p.requests[id].place = FREE end;
