-- -----------------------------------------------------------------------------
-- l1d_pipeline.m
-- Bank tag pipeline and history table, cycle by cycle
-- -----------------------------------------------------------------------------
--
-- Three machines, chosen by the start state, each run cycle by cycle and
-- checked at every edge against a reference that takes one operation at a
-- time.
--
-- The bank machine takes any sequence of LOAD, STORE and FILL requests and
-- bubbles, one a cycle, and inv_all pulses, on one set of two ways with three
-- line tags of two sectors. The tag SRAM is read at the edge that ends B1 and
-- its words are registered at the edge that ends B2. B3 compares them, after
-- forwarding the tag words written by the two older requests, against the
-- line state, and writes the tag word, line state and victim pointer at the
-- edge that ends B3. The reference makes the same decision from the tag
-- words as every older request left them, and both must agree in outcome,
-- way, eviction record, tag write and next line state. inv_all on the pins
-- in cycle c is applied at edge c+2 after the update of the request then
-- completing B3, and a request on the pins in cycle c must find no V or P
-- sector.
--
-- The history machine takes lookups and training operations on one set of
-- two ways. An operation reads at edge n and registers the words at edge
-- n+1, and a training operation writes one way at edge n+2. A write has the
-- SRAM port at its edge and a read waits. The registered words, after the
-- forward from a write at the same edge, must equal the table as left by
-- every older operation.
--
-- The replay machine has two miss entries that fills make ready at any
-- edge, the bank's registered offer and pin register, and the top's grant
-- with its mask of REPLAY_MASK cycles. No REPLAY may reach the bank for an
-- entry that is not ready.
--
-- Not modelled: PREFETCH, which shares the LOAD compare and victim path, and
-- the prediction record in the tag word; miss entries in the bank machine,
-- so a way is protected only by a pending sector and the REPLAY of a load
-- woken with its fill's data, which writes no tag word or line state, is
-- left out; the data SRAM and fill bus, whose accesses all fall at the edge
-- that ends B3 and so keep request order; touched and prefetched bits; more
-- than one set; and the history table's reset sweep.

-- -----------------------------------------------------------------------------
-- Sizes and rules
-- -----------------------------------------------------------------------------

const
  WAYS            : 2;
  FORWARD_DEPTH   : 2;
  HISTORY_FORWARD : true;
  REPLAY_MASK     : 2;
  CONFIDENCE_MAX  : 3;
  CONFIDENCE_NEW  : 2;

type
  unit_t   : enum { BANK_UNIT, HISTORY_UNIT, REPLAY_UNIT };
  way_t    : 0 .. WAYS - 1;
  way_pick : 0 .. WAYS;

-- -----------------------------------------------------------------------------
-- Bank types
-- -----------------------------------------------------------------------------

  tag_t        : scalarset(3);
  sector_t     : scalarset(2);
  sector_state : enum { I, V, P, D };
  request_kind : enum { NONE, LOAD, STORE, FILL };
  outcome_t    : enum { HIT, WAIT, FETCH, ALLOCATE, BLOCKED,
                        STORE_DONE, FILL_WRITE, FILL_DROP };

  tag_word : record
    tag : tag_t;
  end;

  words_t : array [way_t] of tag_word;
  state_t : array [way_t] of array [sector_t] of sector_state;

  request_rec : record
    kind   : request_kind;
    tag    : tag_t;
    sector : sector_t;
  end;

  stage_rec : record
    request   : request_rec;
    words     : words_t;
    after_inv : boolean;
  end;

  tag_write : record
    valid : boolean;
    way   : way_t;
    word  : tag_word;
  end;

  decision_rec : record
    outcome : outcome_t;
    way     : way_pick;
    evict   : boolean;
    evicted : tag_word;
    write   : tag_write;
    state   : state_t;
    pointer : way_t;
  end;

-- -----------------------------------------------------------------------------
-- History types
-- -----------------------------------------------------------------------------

  pc_t          : scalarset(2);
  footprint_t   : 0 .. 1;
  confidence_t  : 0 .. CONFIDENCE_MAX;
  operation_kind : enum { NO_OPERATION, LOOKUP, FOOTPRINT, ADJUST };

  history_word : record
    valid      : boolean;
    tag        : pc_t;
    footprint  : footprint_t;
    confidence : confidence_t;
  end;

  table_t : array [way_t] of history_word;

  operation_rec : record
    kind      : operation_kind;
    tag       : pc_t;
    footprint : footprint_t;
    way       : way_t;
    up        : boolean;
  end;

  history_stage : record
    operation : operation_rec;
    words     : table_t;
  end;

-- -----------------------------------------------------------------------------
-- Replay handshake types
-- -----------------------------------------------------------------------------

  entry_t     : scalarset(2);
  entry_state : enum { IDLE, READY, ISSUED };

  replay_rec : record
    valid : boolean;
    entry : entry_t;
  end;

var
  unit : unit_t;

  -- bank
  tag_sram       : words_t;
  line_state     : state_t;
  victim_pointer : way_t;
  b2             : stage_rec;
  b3             : stage_rec;
  older_write    : array [1 .. FORWARD_DEPTH] of tag_write;
  inv_pins       : boolean;

  -- history
  history_sram   : table_t;
  waiting_read   : operation_rec;
  read_stage     : operation_rec;
  write_stage    : history_stage;

  -- replay handshake, each register as seen in the current cycle
  entries        : array [entry_t] of entry_state;
  replay_offer   : replay_rec;
  replay_pins    : replay_rec;
  replay_b2      : replay_rec;
  replay_b3      : replay_rec;
  replay_mask    : 0 .. REPLAY_MASK;

-- -----------------------------------------------------------------------------
-- Bank B3 decision
-- -----------------------------------------------------------------------------

function present(state : state_t; w : way_t) : boolean;
begin
  return exists s : sector_t do state[w][s] != I end;
end;

function protected(state : state_t; w : way_t) : boolean;
begin
  return exists s : sector_t do state[w][s] = P | state[w][s] = D end;
end;

function same_word(a : tag_word; b : tag_word) : boolean;
begin
  if isundefined(a.tag) | isundefined(b.tag) then
    return isundefined(a.tag) & isundefined(b.tag);
  end;
  return a.tag = b.tag;
end;

procedure decide(request : request_rec; words : words_t; var result : decision_rec);
var w : way_pick;
    s : sector_t;
begin
  s := request.sector;
  undefine result;
  result.evict := false;
  result.write.valid := false;
  result.state := line_state;
  result.pointer := victim_pointer;

  -- Compare
  w := WAYS;
  for candidate : way_t do
    if w = WAYS & present(line_state, candidate) & !isundefined(words[candidate].tag) then
      if words[candidate].tag = request.tag then
        w := candidate;
      end;
    end;
  end;
  result.way := w;

  switch request.kind
  case STORE:
    result.outcome := STORE_DONE;
    if w != WAYS then
      if line_state[w][s] = V then
        result.state[w][s] := I;
      elsif line_state[w][s] = P then
        result.state[w][s] := D;
      end;
    end;
    return;

  -- A fill writes its data also when the sector was dropped, for the loads
  -- that waited on it.
  case FILL:
    result.outcome := FILL_DROP;
    if w != WAYS then
      if line_state[w][s] = P then
        result.outcome := FILL_WRITE;
        result.state[w][s] := V;
      elsif line_state[w][s] = D then
        result.outcome := FILL_WRITE;
        result.state[w][s] := I;
      end;
    end;
    return;
  end;

  -- LOAD on a present line
  if w != WAYS then
    switch line_state[w][s]
    case V:
      result.outcome := HIT;
    case P, D:
      result.outcome := WAIT;
    case I:
      result.outcome := FETCH;
      result.state[w][s] := P;
    end;
    return;
  end;

  -- Victim
  for candidate : way_t do
    if w = WAYS & !present(line_state, candidate) then
      w := candidate;
    end;
  end;
  if w = WAYS then
    for step : way_t do
      if w = WAYS & !protected(line_state, (victim_pointer + step) % WAYS) then
        w := (victim_pointer + step) % WAYS;
      end;
    end;
    if w != WAYS then
      result.pointer := (w + 1) % WAYS;
    end;
  end;
  result.way := w;
  if w = WAYS then
    result.outcome := BLOCKED;
    return;
  end;

  -- Allocate
  if present(line_state, w) then
    result.evict := true;
    result.evicted := words[w];
  end;
  result.outcome := ALLOCATE;
  result.write.valid := true;
  result.write.way := w;
  result.write.word.tag := request.tag;
  for other : sector_t do
    result.state[w][other] := I;
  end;
  result.state[w][s] := P;
end;

function same_decision(a : decision_rec; b : decision_rec) : boolean;
begin
  if a.outcome != b.outcome | a.way != b.way | a.evict != b.evict
     | a.write.valid != b.write.valid | a.state != b.state | a.pointer != b.pointer then
    return false;
  end;
  if a.evict & !same_word(a.evicted, b.evicted) then
    return false;
  end;
  if a.write.valid then
    return a.write.way = b.write.way & same_word(a.write.word, b.write.word);
  end;
  return true;
end;

-- -----------------------------------------------------------------------------
-- Bank clock edge
-- -----------------------------------------------------------------------------

procedure bank_edge(request : request_rec; inv_all : boolean);
var forwarded : words_t;
    pipelined : decision_rec;
    reference : decision_rec;
    read_words : words_t;
begin
  -- B3 compare, oldest forward first so that the younger one wins
  if b3.request.kind != NONE then
    if b3.after_inv then
      assert forall w : way_t do forall s : sector_t do
               line_state[w][s] = I | line_state[w][s] = D end end
        "request behind inv_all finds a valid or pending sector";
    end;
    forwarded := b3.words;
    for depth : 1 .. FORWARD_DEPTH do
      alias older : older_write[FORWARD_DEPTH + 1 - depth] do
        if older.valid then
          forwarded[older.way] := older.word;
        end;
      end;
    end;
    decide(b3.request, forwarded, pipelined);
    decide(b3.request, tag_sram, reference);
    if !same_decision(pipelined, reference) then
      error "B3 decision differs from the sequential reference";
    end;
  end;

  -- B1 read sees the SRAM before this edge's write
  read_words := tag_sram;

  -- B3 update
  if b3.request.kind != NONE then
    line_state := pipelined.state;
    victim_pointer := pipelined.pointer;
    if pipelined.write.valid then
      tag_sram[pipelined.write.way] := pipelined.write.word;
    end;
  end;

  -- inv_all after the update
  if inv_pins then
    for w : way_t do
      for s : sector_t do
        if line_state[w][s] = V then
          line_state[w][s] := I;
        elsif line_state[w][s] = P then
          line_state[w][s] := D;
        end;
      end;
    end;
  end;

  -- Forward registers
  for depth : 1 .. FORWARD_DEPTH do
    if depth < FORWARD_DEPTH then
      older_write[FORWARD_DEPTH + 1 - depth] := older_write[FORWARD_DEPTH - depth];
    end;
  end;
  undefine older_write[1];
  older_write[1].valid := false;
  if b3.request.kind != NONE then
    if pipelined.write.valid then
      older_write[1] := pipelined.write;
    end;
  end;

  -- Stages
  b3 := b2;
  undefine b2;
  b2.request := request;
  if request.kind != NONE then
    b2.words := read_words;
    b2.after_inv := inv_all;
  end;
  inv_pins := inv_all;
end;

ruleset inv_all : boolean do
  rule "bank clock edge with a bubble"
    unit = BANK_UNIT
  ==>
  var request : request_rec;
  begin
    undefine request;
    request.kind := NONE;
    bank_edge(request, inv_all);
  end;
end;

ruleset kind : request_kind; t : tag_t; s : sector_t; inv_all : boolean do
  rule "bank clock edge with a request"
    unit = BANK_UNIT & kind != NONE
  ==>
  var request : request_rec;
  begin
    request.kind := kind;
    request.tag := t;
    request.sector := s;
    bank_edge(request, inv_all);
  end;
end;

-- -----------------------------------------------------------------------------
-- History table
-- -----------------------------------------------------------------------------

function lowest_confidence(words : table_t) : way_t;
var pick : way_t;
begin
  pick := 0;
  for w : way_t do
    if words[w].confidence < words[pick].confidence then
      pick := w;
    end;
  end;
  return pick;
end;

-- Way and new word written by a training operation
procedure train(operation : operation_rec; words : table_t;
                var way : way_t; var word : history_word);
var found : way_pick;
begin
  if operation.kind = ADJUST then
    way := operation.way;
    word := words[way];
    if word.valid then
      if operation.up then
        if word.confidence < CONFIDENCE_MAX then
          word.confidence := word.confidence + 1;
        end;
      elsif word.confidence > 0 then
        word.confidence := word.confidence - 1;
      end;
    end;
    return;
  end;

  found := WAYS;
  for w : way_t do
    if found = WAYS & words[w].valid then
      if words[w].tag = operation.tag then
        found := w;
      end;
    end;
  end;
  if found != WAYS then
    way := found;
    word := words[way];
    word.footprint := operation.footprint;
    return;
  end;

  for w : way_t do
    if found = WAYS & !words[w].valid then
      found := w;
    end;
  end;
  if found = WAYS then
    found := lowest_confidence(words);
  end;
  way := found;
  word.valid := true;
  word.tag := operation.tag;
  word.footprint := operation.footprint;
  word.confidence := CONFIDENCE_NEW;
end;

function training(operation : operation_rec) : boolean;
begin
  return operation.kind = FOOTPRINT | operation.kind = ADJUST;
end;

function same_table(a : table_t; b : table_t) : boolean;
begin
  for w : way_t do
    if a[w].valid != b[w].valid then
      return false;
    end;
    if a[w].valid then
      if a[w].tag != b[w].tag | a[w].footprint != b[w].footprint
         | a[w].confidence != b[w].confidence then
        return false;
      end;
    end;
  end;
  return true;
end;

ruleset kind : operation_kind; t : pc_t; footprint : footprint_t; w : way_t; up : boolean do
  rule "history clock edge"
    unit = HISTORY_UNIT
    & (kind = NO_OPERATION | waiting_read.kind = NO_OPERATION | !training(write_stage.operation))
    & (kind = LOOKUP -> (footprint = 0 & w = 0 & !up))
    & (kind = FOOTPRINT -> (w = 0 & !up))
    & (kind = ADJUST -> footprint = 0)
  ==>
  var write_way : way_t;
      write_word : history_word;
      writing : boolean;
      registered : table_t;
      operation : operation_rec;
  begin
    -- Write from the registered words
    writing := training(write_stage.operation);
    if writing then
      train(write_stage.operation, write_stage.words, write_way, write_word);
    end;

    -- Words registered at this edge, with the forward from this edge's write
    if read_stage.kind != NO_OPERATION then
      registered := history_sram;
      if writing then
        history_sram[write_way] := write_word;
        if HISTORY_FORWARD then
          registered[write_way] := write_word;
        end;
      end;
    elsif writing then
      history_sram[write_way] := write_word;
    end;

    -- Registered words against the table left by every older operation
    undefine write_stage;
    write_stage.operation.kind := NO_OPERATION;
    if read_stage.kind != NO_OPERATION then
      if !same_table(registered, history_sram) then
        error "history words differ from the sequential reference";
      end;
      write_stage.operation := read_stage;
      write_stage.words := registered;
    end;

    -- Read, unless the port is written at this edge
    undefine read_stage;
    read_stage.kind := NO_OPERATION;
    if waiting_read.kind != NO_OPERATION & !writing then
      read_stage := waiting_read;
      undefine waiting_read;
      waiting_read.kind := NO_OPERATION;
    end;

    -- New operation, held at the source while a read waits
    if kind != NO_OPERATION then
      assert waiting_read.kind = NO_OPERATION "history operation lost";
      undefine operation;
      operation.kind := kind;
      if kind = ADJUST then
        operation.way := w;
        operation.up := up;
      else
        operation.tag := t;
        if kind = FOOTPRINT then
          operation.footprint := footprint;
        end;
      end;
      waiting_read := operation;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Replay handshake
-- -----------------------------------------------------------------------------

-- One edge of the replay path, with the REPLAY launched at edge c:
--   c    top launches it and starts ignoring replay_valid
--   c+1  bank pin register takes it (B2 in the next cycle)
--   c+2  entry becomes ISSUED and the offer is refreshed
--   c+3  B3, after which the entry retires or waits again
-- A fill or a retire may make any waiting entry ready at an edge where no
-- REPLAY completes B3.
ruleset grant : boolean; wake : boolean; woken : entry_t do
  rule "replay clock edge"
    unit = REPLAY_UNIT
    & (!grant | (replay_offer.valid & replay_mask = 0))
    & (!wake | (entries[woken] = IDLE & !replay_b3.valid))
  ==>
  var launch : replay_rec;
      offer : replay_rec;
  begin
    -- Top grant from the offer seen in the ending cycle
    undefine launch;
    launch.valid := grant;
    if grant then
      launch.entry := replay_offer.entry;
    end;

    -- B3 of the REPLAY issued at the last edge
    if replay_b3.valid then
      entries[replay_b3.entry] := IDLE;
    end;

    -- Bank marks the REPLAY in B2 and refreshes its offer
    offer := replay_offer;
    if replay_b2.valid then
      if entries[replay_b2.entry] != READY then
        error "REPLAY granted for an entry that is not ready";
      end;
      assert offer.valid & offer.entry = replay_b2.entry
        "REPLAY names an entry that is not offered";
      entries[replay_b2.entry] := ISSUED;
      undefine offer;
      offer.valid := false;
    end;
    if !offer.valid then
      for e : entry_t do
        if !offer.valid & entries[e] = READY then
          offer.valid := true;
          offer.entry := e;
        end;
      end;
    end;

    -- Fill or retire in B3
    if wake then
      entries[woken] := READY;
    end;

    -- Registers
    replay_offer := offer;
    replay_b3 := replay_b2;
    replay_b2 := replay_pins;
    replay_pins := launch;
    if grant then
      replay_mask := REPLAY_MASK;
    elsif replay_mask > 0 then
      replay_mask := replay_mask - 1;
    end;
  end;
end;

invariant "the replay offer names a ready entry"
  unit = REPLAY_UNIT & replay_offer.valid -> entries[replay_offer.entry] = READY;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

ruleset chosen : unit_t do
  startstate "empty"
  begin
    unit := chosen;

    undefine tag_sram;
    undefine b2;
    undefine b3;
    undefine older_write;
    undefine history_sram;
    undefine waiting_read;
    undefine read_stage;
    undefine write_stage;
    undefine line_state;
    undefine victim_pointer;
    undefine inv_pins;
    undefine entries;
    undefine replay_offer;
    undefine replay_pins;
    undefine replay_b2;
    undefine replay_b3;
    undefine replay_mask;

    if chosen = BANK_UNIT then
      for w : way_t do
        for s : sector_t do
          line_state[w][s] := I;
        end;
      end;
      victim_pointer := 0;
      b2.request.kind := NONE;
      b3.request.kind := NONE;
      for depth : 1 .. FORWARD_DEPTH do
        older_write[depth].valid := false;
      end;
      inv_pins := false;
    elsif chosen = REPLAY_UNIT then
      for e : entry_t do
        entries[e] := IDLE;
      end;
      replay_offer.valid := false;
      replay_pins.valid := false;
      replay_b2.valid := false;
      replay_b3.valid := false;
      replay_mask := 0;
    else
      for w : way_t do
        history_sram[w].valid := false;
      end;
      waiting_read.kind := NO_OPERATION;
      read_stage.kind := NO_OPERATION;
      write_stage.operation.kind := NO_OPERATION;
    end;
  end;
end;
