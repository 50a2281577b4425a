-- -----------------------------------------------------------------------------
-- l1d_messages.m
-- Miss, fill, replay and credit messages of one bank
-- -----------------------------------------------------------------------------
--
-- One bank with one set of two ways, three line tags of two sectors each and
-- three miss entries, with the data SRAM of the set, the top's request
-- credits, fetch queue and fill buffer, and an L2 that reads its memory for a
-- beat when it sends it. Each request does its whole B3 work in one step and
-- is accepted in the step that grants it. The cycle timing of the bank
-- pipeline and of the replay handshake is checked in l1d_pipeline.m.
--
-- Data is checked by age. Every copy of a sector (a beat, or the data SRAM
-- word of a V sector) counts the store writes that reached the L2 after it
-- was read, up to two, and one store is in flight at a time. The cache may
-- not hold a V sector that misses an acknowledged store, and a load that
-- hits may not return one. A fill writes the data SRAM whether its sector is
-- P or D. A load that its fill wakes with leave to take the data reads the
-- data SRAM at the way and sector it waited on, whatever their state, and
-- the word there must be of its own line and may miss only stores
-- acknowledged after the load was accepted.
--
-- Progress is checked in two parts. While a miss entry is busy, or a store
-- or the fill link reset is in progress, some rule other than a new request
-- from a port must be enabled. Between two LOAD, PREFETCH or CONFIG requests,
-- no load is replayed more than REPLAY_LIMIT times, however many stores go
-- on. Together they show that every load is answered once no new load,
-- prefetch or CONFIG arrives, also while stores to its sector continue. Not
-- covered: a load that new loads or prefetches to its set keep overtaking,
-- and a ready load that the replay arbitration never grants.
--
-- Two start states keep the run within five minutes. The first has three
-- miss entries and one-sector prefetches, and neither the reset nor
-- invalidate-all, so a sector turns D there only under a store. The second
-- has two entries and adds the reset of the cache alone, invalidate-all and
-- the two-sector prefetch. A prefetch needs PREFETCH_FREE free credits, so
-- there a two-sector prefetch starts only while no miss entry is busy. Left
-- out: the reset, invalidate-all and the two-sector prefetch with three
-- entries.
--
-- Not modelled: port buffers and crossbar arbitration, the order of requests
-- inside the bank pipeline, the oldest-first order of replays (any ready
-- entry may be granted), the ways held for blocked loads, eviction records
-- with the touched and prefetched bits, the prefetcher and history table,
-- CONFIG other than invalidate-all, the latency of the fill link, and more
-- than one set or bank.

-- -----------------------------------------------------------------------------
-- Sizes and rules
-- -----------------------------------------------------------------------------

const
  WAYS          : 2;
  ENTRIES       : 3;
  FILL_SLOTS    : 2;
  FETCH_SLOTS   : 2;
  PREFETCH_FREE : 2;
  INVALIDATES   : 1;
  RESETS        : 1;

  -- Without new loads, prefetches or CONFIG requests, each other entry can
  -- wake a blocked load at most three times (a fill whose data its load may
  -- not take, the second fill and its retire), which with the load's own two
  -- replays gives 3 x (ENTRIES - 1) + 2. Stores add none, since a woken load
  -- that may take its fill's data does not fetch again.
  REPLAY_LIMIT  : 8;

  -- Protocol rules that the checks depend on. Each one set to its other value
  -- gives a counterexample.
  STORE_DATA_FIRST    : true;   -- STORE is sent after the L2 took its data
  FILL_RESET_HOLD     : true;   -- l2_fill_reset falls after the L2 acted on it
  FETCH_IN_FILL_RESET : false;  -- fetches leave while l2_fill_reset is high

type
  tag_t     : scalarset(3);
  sector_t  : scalarset(2);
  entry_t   : scalarset(ENTRIES);
  way_t     : 0 .. WAYS - 1;
  way_pick  : 0 .. WAYS;
  slot_t    : 0 .. ENTRIES - 1;
  age_t     : 0 .. 2;
  epoch_t   : 0 .. RESETS;
  mask_t    : array [sector_t] of boolean;
  loads_t   : array [entry_t] of boolean;

  sector_state : enum { I, V, P, D };
  entry_state  : enum { FREE, WAIT, BLOCKED, READY, ISSUED, PREFETCH };
  store_step   : enum { STORE_IDLE, DATA_DONE, REQUEST_DONE };

  copy_rec : record
    tag   : tag_t;
    age   : age_t;
    stale : loads_t;
  end;

  line_rec : record
    tag     : tag_t;
    sectors : array [sector_t] of sector_state;
  end;

  entry_rec : record
    state   : entry_state;
    tag     : tag_t;
    sector  : sector_t;
    mask    : mask_t;
    way     : way_t;
    allowed : boolean;   -- may take its fill's data
    answer  : boolean;   -- woken by a fill whose data it takes
    replays : 0 .. REPLAY_LIMIT;
  end;

  fetch_rec : record
    tag  : tag_t;
    mask : mask_t;
  end;

  beat_rec : record
    tag    : tag_t;
    sector : sector_t;
    age    : age_t;
    epoch  : epoch_t;
    stale  : loads_t;
  end;

  pending_rec : record
    valid : boolean;
    epoch : epoch_t;
  end;

  store_rec : record
    step   : store_step;
    tag    : tag_t;
    sector : sector_t;
  end;

var
  -- bank
  lines              : array [way_t] of line_rec;
  data_sram          : array [way_t] of array [sector_t] of copy_rec;
  victim_pointer     : way_t;
  entries            : array [entry_t] of entry_rec;
  bank_fetches       : array [slot_t] of fetch_rec;
  bank_fetch_count   : 0 .. ENTRIES;
  bank_fetch_credits : 0 .. FETCH_SLOTS;

  -- top
  entry_limit     : 1 .. ENTRIES;
  reset_start     : boolean;
  request_credits : 0 .. ENTRIES;
  top_fetches     : array [0 .. FETCH_SLOTS - 1] of fetch_rec;
  top_fetch_count : 0 .. FETCH_SLOTS;
  fill_buffer     : array [0 .. FILL_SLOTS - 1] of beat_rec;
  fill_count      : 0 .. FILL_SLOTS;
  fill_reset      : boolean;
  epoch           : epoch_t;

  -- L2
  l2_pending    : array [tag_t] of array [sector_t] of pending_rec;
  l2_credits    : 0 .. FILL_SLOTS;
  l2_sees_reset : boolean;

  -- load-store unit and configuration
  store            : store_rec;
  invalidates_left : 0 .. INVALIDATES;
  resets_left      : 0 .. RESETS;

-- -----------------------------------------------------------------------------
-- Line state
-- -----------------------------------------------------------------------------

function present(w : way_t) : boolean;
begin
  return exists s : sector_t do lines[w].sectors[s] != I end;
end;

function pending(w : way_t; s : sector_t) : boolean;
begin
  return lines[w].sectors[s] = P | lines[w].sectors[s] = D;
end;

-- An entry woken from BLOCKED has no way yet.
function waits_on(e : entry_t; w : way_t) : boolean;
begin
  return (entries[e].state = WAIT | entries[e].state = READY
          | entries[e].state = ISSUED | entries[e].state = PREFETCH)
         & !isundefined(entries[e].way) & entries[e].way = w;
end;

-- Woken with leave to take the data of the fill of way w, sector s
function answering(e : entry_t; w : way_t; s : sector_t) : boolean;
begin
  return (entries[e].state = READY | entries[e].state = ISSUED)
         & entries[e].answer & entries[e].way = w & entries[e].sector = s;
end;

-- A present way is protected by a pending sector or by any entry that names
-- it. An absent way is protected only by an entry that will read its data
-- SRAM without a compare; one that looks its sector up again needs none.
-- The entry of a REPLAY in B3 does not protect a way against itself.
function protected(w : way_t; self : entry_t) : boolean;
begin
  if !present(w) then
    return exists e : entry_t do
      e != self & exists s : sector_t do answering(e, w, s) end
    end;
  end;
  return (exists s : sector_t do pending(w, s) end)
         | (exists e : entry_t do e != self & waits_on(e, w) end);
end;

function find_line(t : tag_t) : way_pick;
begin
  for w : way_t do
    if present(w) & lines[w].tag = t then
      return w;
    end;
  end;
  return WAYS;
end;

-- Lowest unprotected absent way, else first unprotected way from the
-- rotating pointer
procedure choose_victim(self : entry_t; var victim : way_pick);
var w : way_t;
begin
  victim := WAYS;
  for candidate : way_t do
    if victim = WAYS & !present(candidate) & !protected(candidate, self) then
      victim := candidate;
    end;
  end;
  if victim != WAYS then
    return;
  end;

  for step : way_t do
    w := (victim_pointer + step) % WAYS;
    if victim = WAYS & !protected(w, self) then
      victim := w;
    end;
  end;
  if victim != WAYS then
    victim_pointer := (victim + 1) % WAYS;
  end;
end;

-- What no load can read any more is forgotten, so that states that differ
-- only in dead data are one state. The age of a copy outside V serves no
-- check, since a woken load never returns a copy that was in the data SRAM
-- before it was accepted.
procedure release_data(w : way_t; s : sector_t);
begin
  if lines[w].sectors[s] != V then
    undefine data_sram[w][s].age;
    if !(exists e : entry_t do answering(e, w, s) end) then
      undefine data_sram[w][s];
    end;
  end;
end;

procedure clear_line(w : way_t);
begin
  undefine lines[w].tag;
  for s : sector_t do
    lines[w].sectors[s] := I;
    release_data(w, s);
  end;
end;

procedure allocate(w : way_t; t : tag_t; self : entry_t);
begin
  assert !protected(w, self) "victim is a protected line";
  assert find_line(t) = WAYS "a line is held in two ways";
  clear_line(w);
  lines[w].tag := t;
end;

procedure invalidate_sector(w : way_t; s : sector_t);
begin
  switch lines[w].sectors[s]
  case V:
    lines[w].sectors[s] := I;
    release_data(w, s);
  case P:
    lines[w].sectors[s] := D;
  end;
end;

procedure drop_empty_tag(w : way_t);
begin
  if !present(w) then
    undefine lines[w].tag;
  end;
end;

-- -----------------------------------------------------------------------------
-- Data freshness
-- -----------------------------------------------------------------------------

-- A copy may miss only the store whose data has reached the L2 and whose
-- STORE is still on its way to the bank.
function fresh(t : tag_t; s : sector_t; age : age_t) : boolean;
begin
  if store.step = STORE_IDLE | store.tag != t | store.sector != s then
    return age = 0;
  elsif store.step = DATA_DONE then
    return age <= 1;
  else
    return false;
  end;
end;

procedure age_copies(t : tag_t; s : sector_t);
begin
  for w : way_t do
    if present(w) & lines[w].tag = t & lines[w].sectors[s] = V then
      if data_sram[w][s].age < 2 then
        data_sram[w][s].age := data_sram[w][s].age + 1;
      end;
    end;
  end;
  for slot : 0 .. FILL_SLOTS - 1 do
    if slot < fill_count then
      if fill_buffer[slot].tag = t & fill_buffer[slot].sector = s
         & fill_buffer[slot].age < 2 then
        fill_buffer[slot].age := fill_buffer[slot].age + 1;
      end;
    end;
  end;
end;

-- A beat that misses an acknowledged store when a load takes miss entry e
-- is marked stale for e, and so is the data SRAM copy that it writes. A
-- woken load may not return a copy marked for it. Beats that the L2 reads
-- later are not marked, which is exact while every STORE follows its data.
procedure mark_stale(e : entry_t; t : tag_t; s : sector_t);
begin
  for slot : 0 .. FILL_SLOTS - 1 do
    if slot < fill_count then
      if fill_buffer[slot].tag = t & fill_buffer[slot].sector = s
         & !fresh(t, s, fill_buffer[slot].age) then
        fill_buffer[slot].stale[e] := true;
      end;
    end;
  end;
end;

procedure clear_stale(e : entry_t);
begin
  for w : way_t do
    for s : sector_t do
      if !isundefined(data_sram[w][s].tag) then
        data_sram[w][s].stale[e] := false;
      end;
    end;
  end;
  for slot : 0 .. FILL_SLOTS - 1 do
    if slot < fill_count then
      fill_buffer[slot].stale[e] := false;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Miss entries
-- -----------------------------------------------------------------------------

function busy_entries() : 0 .. ENTRIES;
var count : 0 .. ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if entries[e].state != FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure take_entry(e : entry_t);
begin
  assert entries[e].state = FREE "miss entry taken twice";
end;

procedure wake_blocked();
begin
  for e : entry_t do
    if entries[e].state = BLOCKED then
      entries[e].state := READY;
    end;
  end;
end;

procedure return_credit();
begin
  assert request_credits < entry_limit "request credit returned twice";
  request_credits := request_credits + 1;
end;

procedure retire(e : entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
  clear_stale(e);
  return_credit();
  wake_blocked();
end;

-- A LOAD, PREFETCH or CONFIG request restarts the replay count of every
-- load. A store does not, so that the count also bounds the replays of a
-- load while stores to its sector go on.
procedure new_traffic();
begin
  for e : entry_t do
    if entries[e].state != FREE & entries[e].state != PREFETCH then
      entries[e].replays := 0;
    end;
  end;
end;

-- Fetches of the current epoch from the bank queue up to the FILL in B3
function outstanding(t : tag_t; s : sector_t) : 0 .. 8;
var count : 0 .. 8;
begin
  count := 0;
  for slot : slot_t do
    if slot < bank_fetch_count then
      if bank_fetches[slot].tag = t & bank_fetches[slot].mask[s] then
        count := count + 1;
      end;
    end;
  end;
  for slot : 0 .. FETCH_SLOTS - 1 do
    if slot < top_fetch_count then
      if top_fetches[slot].tag = t & top_fetches[slot].mask[s] then
        count := count + 1;
      end;
    end;
  end;
  if l2_pending[t][s].valid then
    if l2_pending[t][s].epoch = epoch then
      count := count + 1;
    end;
  end;
  for slot : 0 .. FILL_SLOTS - 1 do
    if slot < fill_count then
      if fill_buffer[slot].tag = t & fill_buffer[slot].sector = s
         & fill_buffer[slot].epoch = epoch then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function sector_pending(t : tag_t; s : sector_t) : boolean;
var w : way_pick;
begin
  w := find_line(t);
  return w != WAYS & pending(w, s);
end;

procedure queue_fetch(t : tag_t; mask : mask_t);
begin
  for s : sector_t do
    if mask[s] & outstanding(t, s) != 0 then
      error "a sector is fetched twice at once";
    end;
  end;
  assert bank_fetch_count < ENTRIES "bank fetch queue overflow";
  bank_fetches[bank_fetch_count].tag := t;
  bank_fetches[bank_fetch_count].mask := mask;
  bank_fetch_count := bank_fetch_count + 1;
end;

procedure fetch_sector(t : tag_t; s : sector_t);
var mask : mask_t;
begin
  for other : sector_t do
    mask[other] := (other = s);
  end;
  queue_fetch(t, mask);
end;

-- -----------------------------------------------------------------------------
-- B3 work of each request
-- -----------------------------------------------------------------------------

-- LOAD on its first pass, with e a free entry, or REPLAY of entry e that
-- looks its sector up
procedure demand(e : entry_t; t : tag_t; s : sector_t; replay : boolean);
var w : way_pick;
begin
  w := find_line(t);

  -- Hit
  if w != WAYS then
    if lines[w].sectors[s] = V then
      assert fresh(t, s, data_sram[w][s].age)
        "load returns data older than an acknowledged store";
      if replay then
        retire(e);
      else
        return_credit();
      end;
      return;
    end;
  end;

  if !replay then
    take_entry(e);
    entries[e].tag := t;
    entries[e].sector := s;
    entries[e].replays := 0;
    mark_stale(e, t, s);
  end;
  entries[e].answer := false;

  -- Line present, sector missing or pending. A first-pass LOAD that finds D
  -- may be younger than the STORE_ACK of the store that marked it, so it
  -- may not take that fill's data.
  if w != WAYS then
    entries[e].allowed := replay | lines[w].sectors[s] != D;
    if lines[w].sectors[s] = I then
      lines[w].sectors[s] := P;
      fetch_sector(t, s);
    end;
    entries[e].state := WAIT;
    entries[e].way := w;
    return;
  end;

  -- No line
  choose_victim(e, w);
  if w = WAYS then
    entries[e].state := BLOCKED;
    undefine entries[e].way;
    undefine entries[e].allowed;
    return;
  end;
  allocate(w, t, e);
  lines[w].sectors[s] := P;
  fetch_sector(t, s);
  entries[e].state := WAIT;
  entries[e].way := w;
  entries[e].allowed := true;
end;

-- REPLAY of entry e woken with leave to take its fill's data. It reads the
-- data SRAM at the way and sector it waited on, whatever their state now.
procedure answer_replay(e : entry_t);
var w : way_t;
    s : sector_t;
begin
  w := entries[e].way;
  s := entries[e].sector;
  if isundefined(data_sram[w][s].tag) then
    error "woken load reads a sector that no fill wrote";
  end;
  assert data_sram[w][s].tag = entries[e].tag "woken load returns data of another line";
  assert !data_sram[w][s].stale[e] "woken load returns data older than an acknowledged store";
  retire(e);
  release_data(w, s);
end;

procedure store_request(t : tag_t; s : sector_t);
var w : way_pick;
begin
  w := find_line(t);
  if w != WAYS then
    invalidate_sector(w, s);
    drop_empty_tag(w);
  end;
end;

procedure prefetch(e : entry_t; t : tag_t; mask : mask_t);
var w : way_pick;
    wanted : mask_t;
begin
  w := find_line(t);
  if w = WAYS then
    choose_victim(e, w);
    if w = WAYS then
      return_credit();
      return;
    end;
    allocate(w, t, e);
  end;

  for s : sector_t do
    wanted[s] := mask[s] & lines[w].sectors[s] = I;
  end;
  if !(exists s : sector_t do wanted[s] end) then
    return_credit();
    return;
  end;

  for s : sector_t do
    if wanted[s] then
      lines[w].sectors[s] := P;
    end;
  end;
  queue_fetch(t, wanted);
  take_entry(e);
  entries[e].state := PREFETCH;
  entries[e].tag := t;
  entries[e].mask := wanted;
  entries[e].way := w;
end;

procedure fill(beat : beat_rec);
var w : way_pick;
    s : sector_t;
begin
  s := beat.sector;
  w := find_line(beat.tag);
  if w = WAYS then
    return;
  end;
  if !pending(w, s) then
    return;
  end;

  -- Data written also when the sector was dropped
  assert beat.epoch = epoch "beat fetched before the reset is written";
  data_sram[w][s].tag := beat.tag;
  data_sram[w][s].age := beat.age;
  data_sram[w][s].stale := beat.stale;

  -- Line state
  if lines[w].sectors[s] = P then
    assert fresh(beat.tag, s, beat.age) "fill writes data older than an acknowledged store";
    lines[w].sectors[s] := V;
  else
    lines[w].sectors[s] := I;
  end;

  -- Waiters
  for e : entry_t do
    if entries[e].state = WAIT & entries[e].way = w & entries[e].sector = s then
      entries[e].answer := entries[e].allowed;
      entries[e].state := READY;
    end;
  end;
  wake_blocked();
  for e : entry_t do
    if entries[e].state = PREFETCH & entries[e].way = w then
      if entries[e].mask[s] then
        entries[e].mask[s] := false;
        if !(exists other : sector_t do entries[e].mask[other] end) then
          retire(e);
        end;
      end;
    end;
  end;
  release_data(w, s);
  drop_empty_tag(w);
end;

-- -----------------------------------------------------------------------------
-- Requests from the ports and the prefetcher
-- -----------------------------------------------------------------------------

ruleset t : tag_t; s : sector_t do

  rule "LOAD"
    request_credits > 0
  ==>
  var e : entry_t;
  begin
    new_traffic();
    request_credits := request_credits - 1;
    undefine e;
    for candidate : entry_t do
      if entries[candidate].state = FREE then
        e := candidate;
      end;
    end;
    assert !isundefined(e) "LOAD granted with no free miss entry";
    demand(e, t, s, false);
  end;

  rule "store data reaches the L2"
    store.step = STORE_IDLE
  ==>
  begin
    age_copies(t, s);
    store.step := DATA_DONE;
    store.tag := t;
    store.sector := s;
  end;

  rule "STORE before its data"
    !STORE_DATA_FIRST & store.step = STORE_IDLE
  ==>
  begin
    store_request(t, s);
    store.step := REQUEST_DONE;
    store.tag := t;
    store.sector := s;
  end;

  ruleset both : boolean do
    rule "PREFETCH"
      request_credits >= PREFETCH_FREE & (!both | reset_start)
    ==>
    var e : entry_t;
        mask : mask_t;
    begin
      new_traffic();
      request_credits := request_credits - 1;
      for other : sector_t do
        mask[other] := both | other = s;
      end;
      undefine e;
      for candidate : entry_t do
        if entries[candidate].state = FREE then
          e := candidate;
        end;
      end;
      assert !isundefined(e) "PREFETCH granted with no free miss entry";
      prefetch(e, t, mask);
    end;
  end;

end;

rule "STORE after its data"
  store.step = DATA_DONE
==>
begin
  store_request(store.tag, store.sector);
  undefine store;
  store.step := STORE_IDLE;
end;

rule "late store data reaches the L2"
  store.step = REQUEST_DONE
==>
var w : way_pick;
begin
  age_copies(store.tag, store.sector);
  w := find_line(store.tag);
  if w != WAYS then
    if lines[w].sectors[store.sector] = V then
      error "cache holds data older than an acknowledged store";
    end;
  end;
  undefine store;
  store.step := STORE_IDLE;
end;

-- Every V sector becomes I and every P sector D.
rule "CONFIG write of INVALIDATE"
  invalidates_left > 0
==>
begin
  new_traffic();
  invalidates_left := invalidates_left - 1;
  for w : way_t do
    for s : sector_t do
      invalidate_sector(w, s);
    end;
    drop_empty_tag(w);
  end;
end;

-- -----------------------------------------------------------------------------
-- Replays
-- -----------------------------------------------------------------------------

-- Any ready entry may be granted, which covers oldest first.
ruleset e : entry_t do
  rule "REPLAY granted"
    entries[e].state = READY
  ==>
  begin
    entries[e].state := ISSUED;
  end;
end;

ruleset e : entry_t do
  rule "REPLAY in B3"
    entries[e].state = ISSUED
  ==>
  begin
    if entries[e].replays = REPLAY_LIMIT then
      error "load replayed too often without new loads";
    end;
    entries[e].replays := entries[e].replays + 1;
    if entries[e].answer then
      answer_replay(e);
    else
      demand(e, entries[e].tag, entries[e].sector, true);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Fetches
-- -----------------------------------------------------------------------------

function can_pulse_fetch() : boolean;
begin
  return bank_fetch_count > 0 & bank_fetch_credits > 0;
end;

function can_send_fetch() : boolean;
begin
  return top_fetch_count > 0 & (FETCH_IN_FILL_RESET | !fill_reset);
end;

rule "bank pulses fetch_valid"
  can_pulse_fetch()
==>
begin
  assert top_fetch_count < FETCH_SLOTS "top fetch queue overflow";
  top_fetches[top_fetch_count] := bank_fetches[0];
  top_fetch_count := top_fetch_count + 1;
  bank_fetch_credits := bank_fetch_credits - 1;
  for slot : slot_t do
    if slot + 1 < bank_fetch_count then
      bank_fetches[slot] := bank_fetches[slot + 1];
    end;
  end;
  bank_fetch_count := bank_fetch_count - 1;
  undefine bank_fetches[bank_fetch_count];
end;

rule "fetch leaves for the L2"
  can_send_fetch()
==>
begin
  for s : sector_t do
    if top_fetches[0].mask[s] then
      if l2_pending[top_fetches[0].tag][s].valid then
        error "two fetches outstanding for one sector";
      end;
      l2_pending[top_fetches[0].tag][s].valid := true;
      l2_pending[top_fetches[0].tag][s].epoch := epoch;
    end;
  end;
  if top_fetch_count > 1 then
    top_fetches[0] := top_fetches[1];
  end;
  top_fetch_count := top_fetch_count - 1;
  undefine top_fetches[top_fetch_count];
  assert bank_fetch_credits < FETCH_SLOTS "fetch credit returned twice";
  bank_fetch_credits := bank_fetch_credits + 1;
end;

-- -----------------------------------------------------------------------------
-- L2 and fill link
-- -----------------------------------------------------------------------------

function l2_holds_fetch() : boolean;
begin
  return exists t : tag_t do exists s : sector_t do l2_pending[t][s].valid end end;
end;

procedure discard_fetches();
begin
  for t : tag_t do
    for s : sector_t do
      if l2_pending[t][s].valid then
        if l2_pending[t][s].epoch = epoch & sector_pending(t, s) then
          error "a pending sector lost its fetch";
        end;
      end;
      undefine l2_pending[t][s];
      l2_pending[t][s].valid := false;
    end;
  end;
end;

-- A beat that reaches the pins while l2_fill_reset is high is ignored.
ruleset t : tag_t; s : sector_t do
  rule "L2 sends a beat"
    l2_pending[t][s].valid & l2_credits > 0 & !l2_sees_reset
  ==>
  begin
    l2_credits := l2_credits - 1;
    if fill_reset then
      if l2_pending[t][s].epoch = epoch & sector_pending(t, s) then
        error "a pending sector lost its fetch";
      end;
    else
      if fill_count = FILL_SLOTS then
        error "fill beat with the fill buffer full";
      end;
      fill_buffer[fill_count].tag := t;
      fill_buffer[fill_count].sector := s;
      fill_buffer[fill_count].age := 0;
      fill_buffer[fill_count].epoch := l2_pending[t][s].epoch;
      for e : entry_t do
        fill_buffer[fill_count].stale[e] := false;
      end;
      fill_count := fill_count + 1;
    end;
    undefine l2_pending[t][s];
    l2_pending[t][s].valid := false;
  end;
end;

rule "L2 sees l2_fill_reset rise"
  fill_reset & !l2_sees_reset
==>
begin
  l2_sees_reset := true;
  l2_credits := 0;
  discard_fetches();
end;

rule "L2 discards a fetch taken while l2_fill_reset is high"
  l2_sees_reset & l2_holds_fetch()
==>
begin
  discard_fetches();
end;

-- The credit pulse leaves with the FILL.
rule "FILL in B3"
  fill_count > 0
==>
begin
  fill(fill_buffer[0]);
  for slot : 0 .. FILL_SLOTS - 1 do
    if slot + 1 < fill_count then
      fill_buffer[slot] := fill_buffer[slot + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill_buffer[fill_count];
  if l2_credits = FILL_SLOTS then
    error "L2 holds more fill credits than the fill buffer";
  end;
  l2_credits := l2_credits + 1;
end;

-- -----------------------------------------------------------------------------
-- Reset of the cache alone
-- -----------------------------------------------------------------------------

procedure reset_cache();
begin
  for e : entry_t do
    undefine entries[e];
    entries[e].state := FREE;
  end;
  for w : way_t do
    clear_line(w);
  end;
  victim_pointer := 0;
  undefine bank_fetches;
  bank_fetch_count := 0;
  bank_fetch_credits := FETCH_SLOTS;

  request_credits := entry_limit;
  undefine top_fetches;
  top_fetch_count := 0;
  undefine fill_buffer;
  fill_count := 0;
  fill_reset := true;
end;

rule "reset of the cache alone"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_cache();
  epoch := epoch + 1;
end;

-- The first credit pulse goes out as l2_fill_reset falls, and the L2 gets
-- the whole count with it.
function can_end_fill_reset() : boolean;
begin
  return fill_reset & (!FILL_RESET_HOLD | l2_sees_reset);
end;

rule "l2_fill_reset falls"
  can_end_fill_reset()
==>
begin
  fill_reset := false;
  l2_sees_reset := false;
  if l2_credits != 0 then
    error "L2 holds more fill credits than the fill buffer";
  end;
  l2_credits := FILL_SLOTS;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

-- The second start has one entry fewer, the reset, invalidate-all and the
-- two-sector prefetch.
ruleset with_reset : boolean do
  startstate "empty cache"
  begin
    reset_start := with_reset;
    entry_limit := with_reset ? ENTRIES - 1 : ENTRIES;
    reset_cache();
    fill_reset := false;
    epoch := 0;
    for t : tag_t do
      for s : sector_t do
        undefine l2_pending[t][s];
        l2_pending[t][s].valid := false;
      end;
    end;
    l2_credits := FILL_SLOTS;
    l2_sees_reset := false;
    undefine store;
    store.step := STORE_IDLE;
    invalidates_left := with_reset ? INVALIDATES : 0;
    resets_left := with_reset ? RESETS : 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Progress
-- -----------------------------------------------------------------------------

function work_outstanding() : boolean;
begin
  return busy_entries() > 0 | fill_reset | store.step != STORE_IDLE;
end;

function system_can_move() : boolean;
begin
  return fill_count > 0
         | can_pulse_fetch()
         | can_send_fetch()
         | store.step != STORE_IDLE
         | (fill_reset & !l2_sees_reset)
         | can_end_fill_reset()
         | (exists e : entry_t do entries[e].state = READY | entries[e].state = ISSUED end)
         | (l2_credits > 0 & !l2_sees_reset & l2_holds_fetch());
end;

invariant "no deadlock while work is outstanding"
  work_outstanding() -> system_can_move();
