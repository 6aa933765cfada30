const
  IDS: 2;
  MISS_ENTRIES: 2;
  FILL_CREDITS: 1;
  L2_DEPTH: 1;
  QUEUE_DEPTH: 2;
  TLB_OUTSTANDING: 2;
  WRITES: 3;
  SHOOTDOWNS: 2;
  RESET_SKEW: 4;
  CREDIT_WAIT: 8;

  -- fixes, each switched off in one broken variant
  FIX_CREDIT_WAIT: true;
  FIX_FENCED_NO_JOIN: true;
  FIX_DROP_OLD_ANSWERS: true;
  FIX_ACK_WAITS_STORES: true;
  FIX_DRAIN: true;
  FIX_MMU_READY: true;
  FIX_BUSY_WHILE_SEEN: true;
  FIX_STALE: true;
  FIX_REPLAY_ORDER: true;
  FIX_REPLAY_QUEUE: true;
  FIX_TLB_PORT_RESET: true;

  -- The clk_mmu side as the RTL builds it: its synchronizers run through both resets, mmu_ready follows the
  -- synchronized levels alone, and core_busy follows the core's sequence alone. The RTL then rests on time:
  -- after each fall of the request the core sees the fall, and the clk_mmu side samples both levels again,
  -- before the request can rise (FALL_SEEN).
  RTL_HANDSHAKE: false;
  FALL_SEEN: true;

type
  Page: 0..1;
  Id: 1..IDS;
  Slot: 0..IDS-1;
  Count: 0..IDS;
  Entry: 0..MISS_ENTRIES-1;
  Write: 0..WRITES-1;
  Writes: 0..WRITES;
  Version: 0..WRITES;
  Cycle: 0..RESET_SKEW;
  QueueSlot: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  L2Slot: 0..L2_DEPTH-1;
  L2Count: 0..L2_DEPTH;
  FillCount: 0..FILL_CREDITS;
  TlbSlot: 0..TLB_OUTSTANDING-1;
  TlbCount: 0..TLB_OUTSTANDING;

  Scenario: enum { HANDSHAKE, TRAFFIC, RESTART };
  Op: enum { LOAD, STORE };
  Place: enum { FREE, FRONT, MID, REPLAY, WAITING };
  Kind: enum { READ, WRITE };
  MmuState: enum { MMU_IDLE, MMU_REQUEST };
  CoreState: enum { CORE_IDLE, CORE_DRAIN, CORE_WALK, CORE_FINISH, CORE_ACK };

  Request: record
    place: Place;
    op: Op;
    page: Page;
    old: boolean;
    again: boolean;
    write: Write;
    seen: Writes;
    allowed: array[Page] of boolean;
  end;

  WriteRecord: record
    translated: boolean;
    page: Page;
    sent: boolean;
    counted: boolean;
    external: boolean;
  end;

  Message: record
    kind: Kind;
    page: Page;
    entry: Entry;
    write: Write;
  end;

  MissEntry: record
    valid: boolean;
    page: Page;
    fence: boolean;
    stale: boolean;
    filled: boolean;
    waiting: array[Id] of boolean;
  end;

  Fill: record
    valid: boolean;
    entry: Entry;
    page: Page;
    version: Version;
  end;

var
  -- what the scenario still allows
  scenario: Scenario;
  ids_allowed: 0..IDS;
  writes_limit: Writes;
  shootdowns_left: 0..SHOOTDOWNS;
  mmu_resets_left: 0..1;
  core_resets_left: 0..1;

  -- load-store unit and the cache's request path
  requests: array[Id] of Request;
  front: array[Slot] of Id;
  front_count: Count;
  mid: Id;
  replay: array[Slot] of Id;
  replay_count: Count;

  -- memory order reference
  writes: array[Write] of WriteRecord;
  writes_used: Writes;
  reset_mark: Writes;
  base: array[Page] of Version;
  mem: array[Page] of Version;

  -- cache contents and miss table
  line_valid: boolean;
  line_page: Page;
  line_version: Version;
  entries: array[Entry] of MissEntry;

  -- L2 request port
  queue: array[QueueSlot] of Message;
  queue_count: QueueCount;
  cache_credits: L2Count;
  l2_owed: L2Count;
  l2_queue: array[L2Slot] of Message;
  l2_count: L2Count;

  -- fill port
  fill_owed: FillCount;
  l2_fill_credits: FillCount;
  buffer: Fill;

  -- micro-TLB and the L2 TLB port
  utlb_valid: boolean;
  utlb_page: Page;
  tlb_requests: TlbCount;
  answers: array[TlbSlot] of Page;
  answer_count: TlbCount;
  tlb_drop: TlbCount;
  tlb_live: boolean;

  -- page table and the clk_mmu side
  map: Page;
  unacked: array[Page] of boolean;
  retired: array[Page] of boolean;
  mmu_state: MmuState;
  page_register: Page;
  view_busy: boolean;
  view_ack: boolean;
  fresh_busy: boolean;
  fresh_ack: boolean;
  settling: boolean;

  -- clk_core side of the shootdown
  core_state: CoreState;
  core_page: Page;
  acked_page: Page;
  view_request: boolean;
  seen_low: boolean;
  saw_drop: boolean;

  -- reset release of the cache and the L2 side
  in_reset: boolean;
  reset_cycle: Cycle;
  core_release: Cycle;
  l2_release: Cycle;

-- busy also while the synchronized request is seen high, so that a clk_mmu reset waits until the core has seen the request fall
function core_busy(): boolean;
begin
  if in_reset then
    return true;
  elsif FIX_BUSY_WHILE_SEEN & !RTL_HANDSHAKE then
    return core_state != CORE_IDLE | view_request;
  else
    return core_state != CORE_IDLE;
  end;
end;

function core_ack(): boolean;
begin
  return !in_reset & core_state = CORE_ACK;
end;

function mmu_ready(): boolean;
begin
  if RTL_HANDSHAKE then
    return mmu_state = MMU_IDLE & !view_busy & !view_ack & !settling;
  elsif FIX_MMU_READY then
    return mmu_state = MMU_IDLE & !view_busy & !view_ack & fresh_busy & fresh_ack;
  else
    return mmu_state = MMU_IDLE & !view_busy & !view_ack;
  end;
end;

function release_time(): Cycle;
begin
  if core_release > l2_release then
    return core_release;
  else
    return l2_release;
  end;
end;

function credit_wait(): 0..CREDIT_WAIT;
begin
  if FIX_CREDIT_WAIT then
    return CREDIT_WAIT;
  else
    return 0;
  end;
end;

-- queues

procedure front_pop();
begin
  for i: Slot do
    if i + 1 < front_count then
      front[i] := front[i + 1];
    end;
  end;
  front_count := front_count - 1;
  undefine front[front_count];
end;

procedure replay_push(id: Id; at_head: boolean);
begin
  if at_head then
    for i: Slot do
      if IDS - 1 - i > 0 & IDS - 1 - i <= replay_count then
        replay[IDS - 1 - i] := replay[IDS - 2 - i];
      end;
    end;
    replay[0] := id;
  else
    replay[replay_count] := id;
  end;
  replay_count := replay_count + 1;
end;

procedure replay_pop();
begin
  for i: Slot do
    if i + 1 < replay_count then
      replay[i] := replay[i + 1];
    end;
  end;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

procedure queue_push(kind: Kind; page: Page; entry: Entry; write: Write);
begin
  queue[queue_count].kind := kind;
  queue[queue_count].page := page;
  if kind = READ then
    queue[queue_count].entry := entry;
  else
    queue[queue_count].write := write;
  end;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for i: QueueSlot do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure l2_pop();
begin
  for i: L2Slot do
    if i + 1 < l2_count then
      l2_queue[i] := l2_queue[i + 1];
    end;
  end;
  l2_count := l2_count - 1;
  undefine l2_queue[l2_count];
end;

procedure answer_pop();
begin
  for i: TlbSlot do
    if i + 1 < answer_count then
      answers[i] := answers[i + 1];
    end;
  end;
  answer_count := answer_count - 1;
  undefine answers[answer_count];
end;

-- returns and their checks

procedure free_request(id: Id);
begin
  undefine requests[id];
  requests[id].place := FREE;
end;

-- a write of the page's new owner after the load was accepted may be seen too
procedure return_load(id: Id; page: Page; version: Version);
var expected: Version;
var later: boolean;
begin
  assert requests[id].place = MID | requests[id].place = WAITING "return beat for a request that is not waiting";
  assert requests[id].op = LOAD "load data returned to a store";
  assert requests[id].allowed[page] "load returned data of a page whose shootdown was acknowledged before it was accepted";
  expected := base[page];
  for w: Write do
    if w >= reset_mark & w < requests[id].seen then
      assert writes[w].translated "load returned ahead of an older store to the same address";
      if writes[w].page = page then
        expected := w + 1;
      end;
    end;
  end;
  later := version > requests[id].seen & writes[version - 1].external & writes[version - 1].page = page;
  assert version = expected | later "load did not see the last store accepted before it";
  free_request(id);
end;

function page_entry(page: Page): Entry;
begin
  for e: Entry do
    if entries[e].valid & entries[e].page = page then
      return e;
    end;
  end;
  return 0;
end;

function has_entry(page: Page): boolean;
begin
  return exists e: Entry do entries[e].valid & entries[e].page = page end;
end;

function joinable(e: Entry): boolean;
begin
  if entries[e].filled | entries[e].stale then
    return false;
  end;
  if FIX_FENCED_NO_JOIN & entries[e].fence then
    return false;
  end;
  return true;
end;

function has_free_entry(): boolean;
begin
  return exists e: Entry do !entries[e].valid end;
end;

function free_entry(): Entry;
begin
  for e: Entry do
    if !entries[e].valid then
      return e;
    end;
  end;
  return 0;
end;

-- an older request in the replay queue that a younger one must not pass
function conflict(id: Id): boolean;
begin
  if !FIX_REPLAY_ORDER | requests[id].again then
    return false;
  end;
  if requests[id].op = STORE then
    return replay_count > 0;
  end;
  return exists i: Slot do i < replay_count & requests[replay[i]].op = STORE end;
end;

function hit(id: Id): boolean;
begin
  return line_valid & line_page = requests[id].page;
end;

-- a miss that can neither join nor allocate
function must_replay(id: Id): boolean;
var page: Page;
begin
  page := requests[id].page;
  if conflict(id) then
    return true;
  end;
  if requests[id].op = STORE | hit(id) then
    return false;
  end;
  if has_entry(page) then
    return !joinable(page_entry(page));
  end;
  return !has_free_entry();
end;

function quiet(): boolean;
begin
  return (forall id: Id do requests[id].place = FREE end) & mmu_state = MMU_IDLE & core_state = CORE_IDLE;
end;

function slots_free(): boolean;
begin
  return FIX_REPLAY_QUEUE | isundefined(mid);
end;

procedure translate(id: Id; from_replay: boolean);
begin
  requests[id].again := from_replay;
  if utlb_valid then
    requests[id].place := MID;
    requests[id].page := utlb_page;
    requests[id].old := false;
    mid := id;
  else
    requests[id].place := REPLAY;
    replay_push(id, from_replay);
    undefine requests[id].again;
    if !tlb_live & tlb_requests + answer_count < TLB_OUTSTANDING then
      tlb_requests := tlb_requests + 1;
      tlb_live := true;
    end;
  end;
end;

-- clears the clk_core domain and the L2 sides of both L2 ports
procedure core_reset(delay: Cycle; core_first: boolean);
begin
  for id: Id do
    free_request(id);
  end;
  undefine front;
  front_count := 0;
  undefine mid;
  undefine replay;
  replay_count := 0;

  for w: Write do
    if w < writes_used then
      undefine writes[w];
    end;
  end;
  reset_mark := writes_used;
  base := mem;

  line_valid := false;
  undefine line_page;
  undefine line_version;
  for e: Entry do
    undefine entries[e];
    entries[e].valid := false;
  end;

  undefine queue;
  queue_count := 0;
  cache_credits := 0;
  l2_owed := L2_DEPTH;
  undefine l2_queue;
  l2_count := 0;

  fill_owed := FILL_CREDITS;
  l2_fill_credits := 0;
  undefine buffer;
  buffer.valid := false;

  utlb_valid := false;
  undefine utlb_page;
  tlb_drop := 0;
  tlb_live := false;
  if FIX_TLB_PORT_RESET then
    tlb_requests := 0;
    undefine answers;
    answer_count := 0;
  end;

  core_state := CORE_IDLE;
  undefine core_page;
  seen_low := true;
  saw_drop := false;

  in_reset := true;
  reset_cycle := 0;
  if core_first then
    core_release := 0;
    l2_release := delay;
  else
    core_release := delay;
    l2_release := 0;
  end;
end;

procedure power_up(which: Scenario; delay: Cycle; core_first: boolean);
begin
  scenario := which;
  undefine requests;
  undefine writes;
  writes_used := 0;
  reset_mark := 0;
  for p: Page do
    mem[p] := 0;
    unacked[p] := false;
    retired[p] := false;
  end;
  tlb_requests := 0;
  undefine answers;
  answer_count := 0;

  map := 0;
  mmu_state := MMU_IDLE;
  page_register := 0;
  view_busy := false;
  view_ack := false;
  fresh_busy := true;
  fresh_ack := true;
  settling := false;
  undefine acked_page;
  view_request := false;

  core_reset(delay, core_first);
end;

-- shootdowns against clk_mmu and clk_core resets, with no traffic
startstate "handshake"
begin
  ids_allowed := 0;
  writes_limit := 0;
  shootdowns_left := SHOOTDOWNS;
  mmu_resets_left := 1;
  core_resets_left := 1;
  power_up(HANDSHAKE, 0, true);
end;

-- loads, stores and shootdowns
startstate "traffic"
begin
  ids_allowed := IDS;
  writes_limit := WRITES;
  shootdowns_left := SHOOTDOWNS;
  mmu_resets_left := 0;
  core_resets_left := 0;
  power_up(TRAFFIC, 0, true);
end;

-- loads and stores across a clk_core reset, with every release skew
ruleset delay: Cycle; core_first: boolean do
  startstate "restart"
  begin
    ids_allowed := IDS;
    writes_limit := WRITES - 1;
    shootdowns_left := 0;
    mmu_resets_left := 0;
    core_resets_left := 1;
    power_up(RESTART, delay, core_first);
  end;
end;

-- reset release

rule "reset cycle"
  in_reset & reset_cycle < release_time()
==>
begin
  reset_cycle := reset_cycle + 1;
end;

rule "reset done"
  in_reset & reset_cycle = release_time()
==>
begin
  in_reset := false;
  undefine reset_cycle;
  undefine core_release;
  undefine l2_release;
end;

-- a credit sent while the receiver is still in reset is lost
rule "l2 grants first request credits"
  l2_owed > 0 & (!in_reset | (reset_cycle >= l2_release & reset_cycle >= l2_release + credit_wait()))
==>
begin
  l2_owed := l2_owed - 1;
  if !in_reset | reset_cycle >= core_release then
    cache_credits := cache_credits + 1;
  end;
end;

ruleset delay: Cycle; core_first: boolean do
  rule "core reset"
    !in_reset & core_resets_left > 0 & (scenario = RESTART | (delay = 0 & core_first))
  ==>
  begin
    core_resets_left := 0;
    core_reset(delay, core_first);
  end;
end;

-- requests

ruleset id: Id; op: Op do
  rule "accept"
    !in_reset & id <= ids_allowed & requests[id].place = FREE & (op = LOAD | writes_used < writes_limit)
  ==>
  begin
    requests[id].place := FRONT;
    requests[id].op := op;
    for p: Page do
      requests[id].allowed[p] := !retired[p];
    end;
    if op = LOAD then
      requests[id].seen := writes_used;
    else
      requests[id].write := writes_used;
      writes[writes_used].translated := false;
      writes[writes_used].sent := false;
      writes[writes_used].counted := false;
      writes[writes_used].external := false;
      writes_used := writes_used + 1;
    end;
    front[front_count] := id;
    front_count := front_count + 1;
  end;
end;

rule "translate"
  !in_reset & front_count > 0 & isundefined(mid)
==>
var id: Id;
begin
  id := front[0];
  front_pop();
  translate(id, false);
end;

rule "reissue"
  !in_reset & replay_count > 0 & isundefined(mid) & (utlb_valid | !tlb_live)
==>
var id: Id;
begin
  id := replay[0];
  replay_pop();
  translate(id, true);
end;

rule "to replay queue"
  !in_reset & !isundefined(mid) & (FIX_REPLAY_QUEUE | conflict(mid)) & must_replay(mid)
==>
var id: Id;
begin
  id := mid;
  undefine mid;
  requests[id].place := REPLAY;
  undefine requests[id].page;
  undefine requests[id].old;
  replay_push(id, requests[id].again);
  undefine requests[id].again;
end;

rule "load hit"
  !in_reset & !isundefined(mid) & requests[mid].op = LOAD & !conflict(mid) & hit(mid)
==>
var id: Id;
begin
  id := mid;
  undefine mid;
  return_load(id, line_page, line_version);
end;

rule "load joins"
  !in_reset & !isundefined(mid) & requests[mid].op = LOAD & !conflict(mid) & !hit(mid)
  & has_entry(requests[mid].page) & joinable(page_entry(requests[mid].page))
==>
var id: Id;
begin
  id := mid;
  undefine mid;
  entries[page_entry(requests[id].page)].waiting[id] := true;
  requests[id].place := WAITING;
  undefine requests[id].page;
  undefine requests[id].old;
  undefine requests[id].again;
end;

rule "load allocates"
  !in_reset & !isundefined(mid) & requests[mid].op = LOAD & !conflict(mid) & !hit(mid)
  & !has_entry(requests[mid].page) & has_free_entry() & queue_count < QUEUE_DEPTH
==>
var id: Id;
var e: Entry;
begin
  id := mid;
  undefine mid;
  e := free_entry();
  entries[e].valid := true;
  entries[e].page := requests[id].page;
  entries[e].fence := false;
  entries[e].stale := false;
  entries[e].filled := false;
  for other: Id do
    entries[e].waiting[other] := other = id;
  end;
  queue_push(READ, requests[id].page, e, 0);
  requests[id].place := WAITING;
  undefine requests[id].page;
  undefine requests[id].old;
  undefine requests[id].again;
end;

rule "store"
  !in_reset & !isundefined(mid) & requests[mid].op = STORE & !conflict(mid) & queue_count < QUEUE_DEPTH
==>
var id: Id;
var w: Write;
var page: Page;
begin
  id := mid;
  undefine mid;
  w := requests[id].write;
  page := requests[id].page;
  assert requests[id].allowed[page] "store went to a page whose shootdown was acknowledged before it was accepted";
  writes[w].translated := true;
  writes[w].page := page;
  if line_valid & line_page = page then
    line_version := w + 1;
  end;
  if FIX_STALE then
    for e: Entry do
      if entries[e].valid & entries[e].page = page then
        entries[e].stale := true;
      end;
    end;
  end;
  queue_push(WRITE, page, 0, w);
  free_request(id);
end;

-- L2 request port

rule "send to l2"
  !in_reset & cache_credits > 0 & queue_count > 0
==>
begin
  assert l2_count < L2_DEPTH "l2 request beyond the L2's credits";
  if queue[0].kind = WRITE then
    assert !retired[queue[0].page] "store left on l2req_ after its page's shootdown was acknowledged";
    writes[queue[0].write].sent := true;
    writes[queue[0].write].counted := false;
  end;
  l2_queue[l2_count] := queue[0];
  l2_count := l2_count + 1;
  cache_credits := cache_credits - 1;
  queue_pop();
end;

rule "l2 applies write"
  !in_reset & l2_count > 0 & l2_queue[0].kind = WRITE
==>
begin
  mem[l2_queue[0].page] := l2_queue[0].write + 1;
  l2_pop();
  cache_credits := cache_credits + 1;
end;

-- a fill beat that a state does not expect is an error
rule "l2 answers read"
  !in_reset & l2_count > 0 & l2_queue[0].kind = READ & l2_fill_credits > 0
==>
var e: Entry;
begin
  e := l2_queue[0].entry;
  assert !buffer.valid "fill beat without a free fill buffer entry";
  assert entries[e].valid & !entries[e].filled & entries[e].page = l2_queue[0].page "fill beat for an entry that waits for none";
  buffer.valid := true;
  buffer.entry := e;
  buffer.page := l2_queue[0].page;
  buffer.version := mem[l2_queue[0].page];
  l2_fill_credits := l2_fill_credits - 1;
  l2_pop();
  cache_credits := cache_credits + 1;
end;

rule "fill operation"
  !in_reset & buffer.valid & !entries[buffer.entry].filled & slots_free()
==>
var e: Entry;
begin
  e := buffer.entry;
  if !entries[e].fence & !entries[e].stale then
    assert !retired[buffer.page] "fill allocated a line of a page after its shootdown was acknowledged";
    line_valid := true;
    line_page := buffer.page;
    line_version := buffer.version;
  end;
  entries[e].filled := true;
end;

ruleset id: Id do
  rule "fill return"
    !in_reset & buffer.valid & entries[buffer.entry].filled & entries[buffer.entry].waiting[id] & slots_free()
  ==>
  begin
    entries[buffer.entry].waiting[id] := false;
    return_load(id, buffer.page, buffer.version);
  end;
end;

rule "fill release"
  !in_reset & buffer.valid & entries[buffer.entry].filled
  & (forall id: Id do !entries[buffer.entry].waiting[id] end)
==>
begin
  undefine entries[buffer.entry];
  entries[buffer.entry].valid := false;
  undefine buffer;
  buffer.valid := false;
  l2_fill_credits := l2_fill_credits + 1;
end;

rule "cache grants first fill credits"
  !in_reset & fill_owed > 0
==>
begin
  fill_owed := fill_owed - 1;
  l2_fill_credits := l2_fill_credits + 1;
end;

-- L2 TLB port

rule "l2 tlb answers"
  tlb_requests > 0 & answer_count < TLB_OUTSTANDING
==>
begin
  answers[answer_count] := map;
  answer_count := answer_count + 1;
  tlb_requests := tlb_requests - 1;
end;

rule "translation answer"
  !in_reset & answer_count > 0
==>
begin
  assert tlb_drop > 0 | tlb_live "translation answer that no request waits for";
  if tlb_drop > 0 then
    tlb_drop := tlb_drop - 1;
  else
    utlb_valid := true;
    utlb_page := answers[0];
    tlb_live := false;
  end;
  answer_pop();
end;

-- clk_mmu side

procedure mmu_takes_acknowledge();
begin
  assert !isundefined(acked_page) & acked_page = page_register "acknowledge taken for another page";
  unacked[page_register] := false;
  retired[page_register] := map != page_register;
  mmu_state := MMU_IDLE;
end;

-- outside the handshake scenario both sides see each other's levels at once
rule "mmu offers shootdown"
  shootdowns_left > 0 & (scenario = HANDSHAKE & mmu_ready() | scenario != HANDSHAKE & mmu_state = MMU_IDLE & core_state = CORE_IDLE)
==>
var old: Page;
begin
  old := map;
  map := 1 - old;
  retired[map] := false;
  for id: Id do
    if requests[id].place != FREE then
      requests[id].allowed[map] := true;
    end;
  end;
  unacked[old] := true;
  page_register := old;
  mmu_state := MMU_REQUEST;
  shootdowns_left := shootdowns_left - 1;
  if scenario != HANDSHAKE then
    view_request := true;
  elsif FIX_MMU_READY & !RTL_HANDSHAKE then
    fresh_busy := false;
    fresh_ack := false;
  end;
end;

rule "mmu samples busy"
  scenario = HANDSHAKE & (view_busy != core_busy() | !fresh_busy)
==>
begin
  view_busy := core_busy();
  fresh_busy := true;
end;

rule "mmu samples acknowledge"
  scenario = HANDSHAKE & (view_ack != core_ack() | !fresh_ack)
==>
begin
  view_ack := core_ack();
  fresh_ack := true;
end;

rule "mmu acknowledge"
  mmu_state = MMU_REQUEST & view_ack
==>
begin
  mmu_takes_acknowledge();
  if RTL_HANDSHAKE then
    settling := FALL_SEEN;
  elsif FIX_MMU_READY then
    fresh_busy := false;
    fresh_ack := false;
  end;
end;

rule "mmu reset"
  mmu_resets_left > 0
==>
begin
  mmu_resets_left := 0;
  mmu_state := MMU_IDLE;
  if RTL_HANDSHAKE then
    settling := FALL_SEEN;
  else
    page_register := 0;
    if FIX_MMU_READY then
      fresh_busy := false;
      fresh_ack := false;
    else
      view_busy := false;
      view_ack := false;
    end;
  end;
end;

rule "mmu sees the fall settle"
  settling & !view_request & view_busy = core_busy() & view_ack = core_ack()
==>
begin
  settling := false;
end;

-- the page's new owner writes it once its shootdown is acknowledged, after every store of the cache reached the L2
ruleset page: Page do
  rule "page rewritten"
    retired[page] & writes_used < writes_limit & !(exists i: L2Slot do i < l2_count & l2_queue[i].kind = WRITE end)
    & (forall w: Write do (w >= reset_mark & w < writes_used) -> writes[w].sent end)
  ==>
  begin
    writes[writes_used].translated := true;
    writes[writes_used].page := page;
    writes[writes_used].sent := true;
    writes[writes_used].counted := false;
    writes[writes_used].external := true;
    writes_used := writes_used + 1;
    mem[page] := writes_used;
  end;
end;

-- clk_core side of the shootdown

-- the RTL's synchronizer also runs while the core is in reset
rule "core samples request"
  scenario = HANDSHAKE & (!in_reset | RTL_HANDSHAKE) & view_request != (mmu_state = MMU_REQUEST)
==>
begin
  view_request := mmu_state = MMU_REQUEST;
  if !view_request then
    if core_state = CORE_IDLE then
      seen_low := true;
    elsif core_state != CORE_ACK then
      saw_drop := true;
    end;
  end;
end;

rule "core starts shootdown"
  !in_reset & core_state = CORE_IDLE & view_request & seen_low
==>
begin
  core_page := page_register;
  seen_low := false;
  saw_drop := false;

  utlb_valid := false;
  undefine utlb_page;
  if FIX_DROP_OLD_ANSWERS then
    tlb_drop := tlb_requests + answer_count;
    tlb_live := false;
  end;
  if !isundefined(mid) then
    requests[mid].old := true;
  end;

  for w: Write do
    if w >= reset_mark & w < writes_used then
      writes[w].counted := !writes[w].sent;
    end;
  end;
  core_state := CORE_DRAIN;
end;

rule "core fences"
  !in_reset & core_state = CORE_DRAIN
  & (!FIX_DRAIN | isundefined(mid) | requests[mid].place != MID | !requests[mid].old)
==>
begin
  for e: Entry do
    if entries[e].valid & entries[e].page = core_page then
      entries[e].fence := true;
    end;
  end;
  core_state := CORE_WALK;
end;

rule "core walks"
  !in_reset & core_state = CORE_WALK
==>
begin
  if line_valid & line_page = core_page then
    line_valid := false;
    undefine line_page;
    undefine line_version;
  end;
  core_state := CORE_FINISH;
end;

rule "core finishes"
  !in_reset & core_state = CORE_FINISH & tlb_drop = 0
  & (!FIX_ACK_WAITS_STORES | !(exists w: Write do w >= reset_mark & w < writes_used & writes[w].counted & !writes[w].sent end))
==>
begin
  if view_request & !saw_drop then
    assert !(line_valid & line_page = core_page) "line of the page valid at the acknowledge";
    core_state := CORE_ACK;
    acked_page := core_page;
    if scenario != HANDSHAKE then
      mmu_takes_acknowledge();
      view_request := false;
      core_state := CORE_IDLE;
      seen_low := true;
    end;
  else
    core_state := CORE_IDLE;
    seen_low := true;
  end;
  undefine core_page;
  saw_drop := false;
end;

rule "core drops acknowledge"
  !in_reset & core_state = CORE_ACK & !view_request
==>
begin
  core_state := CORE_IDLE;
  seen_low := true;
end;

-- a finished scenario rests here, so any other state without a move is a deadlock
rule "rest"
  quiet()
==>
begin
end;

-- checks

invariant "l2req credits neither lost nor made"
  l2_owed + cache_credits + l2_count = L2_DEPTH;

invariant "fill credits neither lost nor made"
  fill_owed + l2_fill_credits + (buffer.valid ? 1 : 0) = FILL_CREDITS;

invariant "one miss-table entry per line"
  forall e: Entry do forall f: Entry do
    (e != f & entries[e].valid & entries[f].valid) -> entries[e].page != entries[f].page
  end end;

invariant "a waiting request is listed exactly once"
  forall id: Id do
    (requests[id].place = WAITING) = (exists e: Entry do entries[e].valid & entries[e].waiting[id] end)
  end;

liveness "every request answered and every shootdown finished"
  quiet();
