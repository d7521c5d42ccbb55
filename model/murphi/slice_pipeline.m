-- Slice lookup, allocation, FIFO and fill pipeline, one rule firing per clock

const
  -- the half-capacity derivative: three bricks for two slots, so that one
  -- request can need more bricks than the directory holds
  HALF_CAPACITY: false;

  -- sizes
  KEYS: HALF_CAPACITY ? 3 : 2;
  SLOTS: 2;
  BEATS: 2;
  FIFO_DEPTH: 2;
  INVALIDATIONS: 1;
  MAX_REFS: 7;

  -- timing kept or cut to bound the run time
  CREDIT_STALLS: true;
  BEAT_GAPS: false;
  BANK_REGISTER: false;
  MERGED_PAIRS: false;
  OVERLAPPING_BOXES: true;

  -- protocol rules; each is switched off once to see its check fail
  FORWARD_ALLOCATION: true;
  SPARE_OWN_MATCHES: true;
  HOLD_MATCHES: true;
  STALE_STATE: true;
  HOLD_SECOND_MISS: true;
  RELEASE_AT_CROSSBAR: true;
  VALID_AFTER_WRITE: true;
  SPLIT_PAIRS: true;
  RECOMPARE_SECOND: true;

  -- with HOLD_MATCHES on, whether a stale entry that the waiting request
  -- holds stays until the push or is freed as an unheld one would be
  HOLD_STALE: true;

  -- with RECOMPARE_SECOND off, whether the kept hits of sample 1 take their
  -- references at the split or only when its own pass is pushed
  KEPT_HITS_REFERENCED: true;

type
  Key: 0..KEYS-1;
  Slot: 0..SLOTS-1;
  Beat: 0..BEATS-1;
  Epoch: 0..INVALIDATIONS;
  FifoIndex: 0..FIFO_DEPTH-1;

  Data: record
    key: Key;
    epoch: Epoch;
  end;

  EntryState: enum { Invalid, Pending, Valid, Stale };
  MissState: enum { NoMiss, ToSend, InPort, Sent };

  Entry: record
    state: EntryState;
    key: Key;
    miss: MissState;
    filled: boolean;
    next: Beat;
    refs: 0..MAX_REFS;
    uniform: boolean;
    value: Data;
  end;

  KeyFlags: array [Key] of boolean;
  KeySlots: array [Key] of Slot;
  KeyEpochs: array [Key] of Epoch;

  -- which samples a FIFO entry carries; a split pair leaves as two entries
  Present: enum { Both, OnlyFirst, OnlySecond };

  -- a request needs one or more bricks; its two samples issue together when
  -- merged and one after the other when they conflict
  Request: record
    valid: boolean;
    need: KeyFlags;
    slot: KeySlots;
    oldest: KeyEpochs;
    merged: boolean;
    first_done: boolean;
    parity: boolean;
    present: Present;
    referenced: KeyFlags;
  end;

  -- sample 1 of a split pair, held in the address register
  Held: record
    valid: boolean;
    need: KeyFlags;
    parity: boolean;
    slot: KeySlots;
    oldest: KeyEpochs;
  end;

  -- one issued footprint beat between the scheduler and the crossbar
  Flight: record
    valid: boolean;
    need: KeyFlags;
    slot: KeySlots;
    oldest: KeyEpochs;
    uniform: KeyFlags;
    last: boolean;
    ends: boolean;
    second: boolean;
    parity: boolean;
  end;

  Kind: enum { DataFill, UniformFill, Invalidate };

  FillBeat: record
    valid: boolean;
    kind: Kind;
    key: Key;
    beat: Beat;
    data: Data;
  end;

  FillWrite: record
    valid: boolean;
    slot: Slot;
    beat: Beat;
    data: Data;
  end;

  MissPort: record
    valid: boolean;
    slot: Slot;
    key: Key;
  end;

  Done: record
    valid: boolean;
    slot: Slot;
  end;

  -- the spine and L2 as seen from one slice
  Outside: record
    owed: KeyFlags;
    oldest: KeyEpochs;
    active: boolean;
    key: Key;
    beat: Beat;
    epoch_read: Epoch;
    epoch: KeyEpochs;
    invalidations_left: 0..INVALIDATIONS;
  end;

  State: record
    entry: array [Slot] of Entry;
    word: array [Slot] of array [Beat] of Data;
    compare: Request;
    held: Held;
    fifo: array [FifoIndex] of Request;
    count: 0..FIFO_DEPTH;
    head: Request;
    issue: Flight;
    write: FillWrite;
    macro: Flight;
    bank: Flight;
    crossbar: Flight;
    done: Done;
    fill_in: FillBeat;
    fill_write: FillWrite;
    miss: MissPort;
    seen: KeyEpochs;
    accept_parity: boolean;
    return_parity: boolean;
    return_second: boolean;
    outside: Outside;
    in_reset: boolean;
    draining: boolean;
    accepts: boolean;
    issues: boolean;
    allocating: boolean;
    kept: KeySlots;
  end;

  -- environment choices of one cycle
  RequestChoice: 0..(HALF_CAPACITY ? 7 : 4);
  FillChoice: enum { NoBeat, NextBeat, StartData, StartUniform, SendInvalidate };
  Choice: record
    request: RequestChoice;
    fill: FillChoice;
    key: Key;
    epoch: Epoch;
    credit: boolean;
    victim: Slot;
  end;

var
  st: State;

-- clearing

procedure clear_entry(var e: Entry);
begin
  e.state := Invalid;
  undefine e.key;
  e.miss := NoMiss;
  e.filled := false;
  undefine e.next;
  e.refs := 0;
  e.uniform := false;
  undefine e.value;
end;

procedure clear_request(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_flight(var f: Flight);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_outside(var o: Outside);
begin
  for k: Key do o.owed[k] := false; end;
  undefine o.oldest;
  o.active := false;
  undefine o.key;
  undefine o.beat;
  undefine o.epoch_read;
end;

procedure clear_slice(var s: State);
begin
  for i: Slot do clear_entry(s.entry[i]); end;
  undefine s.word;
  clear_request(s.compare);
  undefine s.held;
  s.held.valid := false;
  for q: FifoIndex do clear_request(s.fifo[q]); end;
  s.count := 0;
  clear_request(s.head);
  clear_flight(s.issue);
  undefine s.write;
  s.write.valid := false;
  clear_flight(s.macro);
  clear_flight(s.bank);
  clear_flight(s.crossbar);
  undefine s.done;
  s.done.valid := false;
  undefine s.fill_in;
  s.fill_in.valid := false;
  undefine s.fill_write;
  s.fill_write.valid := false;
  undefine s.miss;
  s.miss.valid := false;
  s.accept_parity := false;
  s.return_parity := false;
  s.return_second := false;
end;

-- directory views

function live(i: Slot; k: Key): boolean;
begin
  return (st.entry[i].state = Pending | st.entry[i].state = Valid) & st.entry[i].key = k;
end;

function awaits_fill(i: Slot; k: Key): boolean;
begin
  return st.entry[i].state != Invalid & st.entry[i].key = k
       & (st.entry[i].miss = InPort | st.entry[i].miss = Sent) & !st.entry[i].filled;
end;

function data_ready(i: Slot): boolean;
begin
  return st.entry[i].state = Valid | (st.entry[i].state = Stale & st.entry[i].filled);
end;

-- a stale entry is freed once no request references or holds it and no fill
-- is owed to it
procedure settle(var s: State; i: Slot);
var hold: boolean;
begin
  hold := false;
  if HOLD_MATCHES & HOLD_STALE & s.compare.valid then
    for k: Key do
      if s.compare.need[k] & !isundefined(s.compare.slot[k]) then
        if s.compare.slot[k] = i then hold := true; end;
      end;
    end;
  end;
  if s.entry[i].state = Stale & s.entry[i].refs = 0 & !hold
     & (s.entry[i].filled | s.entry[i].miss = ToSend) then
    clear_entry(s.entry[i]);
    undefine s.word[i];
  end;
end;

-- request kinds

-- The bricks lie in a row, and a sample's box is the brick of its first
-- texel and, across a brick boundary, the next one. Two bricks are a full
-- box, as 8 bricks are in the slice.
procedure box_range(kind: RequestChoice; sample: 0..1; var low: 0..2; var high: 0..2);
begin
  switch kind
  case 1:
    low := 0;
    high := 0;
  case 2:
    low := 1;
    high := 1;
  case 5:
    low := sample = 0 ? 0 : 2;
    high := sample = 0 ? 1 : 2;
  case 6:
    low := sample = 0 ? 0 : 1;
    high := sample = 0 ? 1 : 2;
  case 7:
    low := sample = 0 ? 2 : 0;
    high := sample = 0 ? 2 : 1;
  else
    low := 0;
    high := 1;
  endswitch;
end;

function box(kind: RequestChoice; sample: 0..1): KeyFlags;
var b: KeyFlags;
    low: 0..2;
    high: 0..2;
begin
  box_range(kind, sample, low, high);
  for k: Key do
    b[k] := low <= k & k <= high;
  end;
  return b;
end;

-- split when one box is full and the other is not inside it
function splits(kind: RequestChoice): boolean;
var low: array [0..1] of 0..2;
    high: array [0..1] of 0..2;
begin
  for sample: 0..1 do
    box_range(kind, sample, low[sample], high[sample]);
  end;
  return SPLIT_PAIRS
       & ((high[0] - low[0] + 1 = SLOTS & (low[1] < low[0] | high[1] > high[0]))
          | (high[1] - low[1] + 1 = SLOTS & (low[0] < low[1] | high[0] > high[1])));
end;

function offered(kind: RequestChoice): boolean;
begin
  if HALF_CAPACITY then
    return kind = 3 | kind = 5 | kind = 7 | (kind = 6 & OVERLAPPING_BOXES);
  end;
  return kind != 4 | MERGED_PAIRS;
end;

-- a kept match of sample 1 that took its reference at the split
function early_reference(k: Key): boolean;
begin
  return !RECOMPARE_SECOND & KEPT_HITS_REFERENCED
       & st.compare.present = OnlySecond & st.compare.referenced[k];
end;

-- result stage: the registered slots stand while the request waits. With
-- HOLD_MATCHES off, a match on an entry that is no longer live is dropped
-- every cycle and its brick handled as a miss again.
function kept_slots(): KeySlots;
var r: KeySlots;
begin
  r := st.compare.slot;
  if !HOLD_MATCHES then
    for k: Key do
      if st.compare.need[k] & !isundefined(r[k]) then
        if !live(r[k], k) & !early_reference(k) then
          undefine r[k];
        end;
      end;
    end;
  end;
  return r;
end;

-- a victim is an invalid entry, else a valid one that nothing references;
-- the waiting request's own matches are spared
function allocatable(i: Slot): boolean;
begin
  if SPARE_OWN_MATCHES & st.compare.valid then
    for k: Key do
      if st.compare.need[k] & !isundefined(st.kept[k]) then
        if st.kept[k] = i then return false; end;
      end;
    end;
  end;
  return st.entry[i].state = Invalid
       | (!exists j: Slot do st.entry[j].state = Invalid endexists
          & st.entry[i].state = Valid & st.entry[i].refs = 0);
end;

-- the number of needed bricks without a slot
function missing(): 0..KEYS;
var n: 0..KEYS;
begin
  n := 0;
  for k: Key do
    if st.compare.need[k] & isundefined(st.kept[k]) then n := n + 1; end;
  end;
  return n;
end;

-- the request leaves the result stage in a cycle in which its last brick
-- gets a slot, or has one already
function pushes(): boolean;
begin
  return st.compare.valid & st.count < FIFO_DEPTH
       & (missing() = 0 | (missing() = 1 & exists i: Slot do allocatable(i) endexists));
end;

-- the lowest needed brick without a slot, or KEYS when none
function missing_key(): 0..KEYS;
var m: 0..KEYS;
begin
  m := KEYS;
  if st.compare.valid then
    for k: Key do
      if m = KEYS & st.compare.need[k] & isundefined(st.kept[k]) then m := k; end;
    end;
  end;
  return m;
end;

function allocates(): boolean;
begin
  return missing_key() < KEYS & exists i: Slot do allocatable(i) endexists;
end;

function compare_moves(): boolean;
begin
  return !st.compare.valid | pushes();
end;

function head_ready(): boolean;
begin
  return st.head.valid & !st.fill_write.valid
       & forall k: Key do !st.head.need[k] | data_ready(st.head.slot[k]) endforall;
end;

function holders(i: Slot): 0..MAX_REFS;
var n: 0..MAX_REFS;
begin
  n := 0;
  for q: FifoIndex do
    if q < st.count then
      for k: Key do
        if st.fifo[q].need[k] then if st.fifo[q].slot[k] = i then n := n + 1; end; end;
      end;
    end;
  end;
  if st.head.valid then
    for k: Key do
      if st.head.need[k] then if st.head.slot[k] = i then n := n + 1; end; end;
    end;
  end;
  if !RECOMPARE_SECOND & KEPT_HITS_REFERENCED then
    if st.held.valid then
      for k: Key do
        if st.held.need[k] & !isundefined(st.held.slot[k]) then
          if st.held.slot[k] = i then n := n + 1; end;
        end;
      end;
    end;
    if st.compare.valid then
      for k: Key do
        if st.compare.need[k] & early_reference(k) then
          if st.compare.slot[k] = i then n := n + 1; end;
        end;
      end;
    end;
  end;
  if RELEASE_AT_CROSSBAR then
    if st.issue.valid then if st.issue.last then
      for k: Key do
        if st.issue.need[k] then if st.issue.slot[k] = i then n := n + 1; end; end;
      end;
    end; end;
    if st.macro.valid then if st.macro.last then
      for k: Key do
        if st.macro.need[k] then if st.macro.slot[k] = i then n := n + 1; end; end;
      end;
    end; end;
    if st.bank.valid then if st.bank.last then
      for k: Key do
        if st.bank.need[k] then if st.bank.slot[k] = i then n := n + 1; end; end;
      end;
    end; end;
    if st.crossbar.valid then if st.crossbar.last then
      for k: Key do
        if st.crossbar.need[k] then if st.crossbar.slot[k] = i then n := n + 1; end; end;
      end;
    end; end;
  end;
  return n;
end;

procedure check_word(d: Data; k: Key; oldest: Epoch);
begin
  if isundefined(d.key) then
    error "read of a word that no fill of the slot wrote";
  end;
  if d.key != k then
    error "request reads data of another brick";
  end;
  if d.epoch < oldest then
    error "lookup after an invalidation reads data fetched before it";
  end;
end;

-- flags of the current state that the choices depend on
procedure derive();
begin
  if st.compare.valid then
    st.kept := kept_slots();
  else
    undefine st.kept;
  end;
  st.accepts := compare_moves();
  st.issues := head_ready();
  st.allocating := allocates();
end;

-- compare of one box, with the result stage's allocation of the same cycle
-- forwarded; a hit records the invalidation count that its lookup saw
procedure look_up(var slot: KeySlots; var oldest: KeyEpochs; need: KeyFlags;
                  forwarding: boolean; forward_slot: Slot; forward_key: Key);
var hits: 0..SLOTS;
begin
  for k: Key do
    if need[k] then
      hits := 0;
      for i: Slot do
        if live(i, k) & !(forwarding & forward_slot = i) then
          hits := hits + 1;
          slot[k] := i;
        end;
      end;
      if forwarding & forward_key = k then
        hits := hits + 1;
        slot[k] := forward_slot;
      end;
      if hits > 1 then
        error "lookup matches two entries";
      end;
      if hits = 1 then
        oldest[k] := st.seen[k];
      end;
    end;
  end;
end;

-- one clock edge; every stage reads the registers as they were before it

procedure clock(c: Choice);
var n: State;
    r: KeySlots;
    o: KeyEpochs;
    m: 0..KEYS;
    found: 0..SLOTS;
    first_box: KeyFlags;
    second_box: KeyFlags;
    forward_slot: Slot;
    forward_key: Key;
    forwarding: boolean;
    allocated: boolean;
    taken: boolean;
    arriving: Flight;
begin
  n := st;

  -- The compare takes these as arguments even when nothing is forwarded, and
  -- an undefined argument stops the checker.
  forward_slot := 0;
  forward_key := 0;

  -- crossbar register: release after the last footprint
  if st.crossbar.valid & st.crossbar.last & RELEASE_AT_CROSSBAR then
    for k: Key do
      if st.crossbar.need[k] then
        n.entry[st.crossbar.slot[k]].refs := n.entry[st.crossbar.slot[k]].refs - 1;
      end;
    end;
  end;

  -- crossbar: uniform values, then the return in order
  if BANK_REGISTER then
    arriving := st.bank;
  else
    arriving := st.macro;
  end;
  if arriving.valid then
    for k: Key do
      if arriving.need[k] & arriving.uniform[k] then
        if !st.entry[arriving.slot[k]].uniform then
          error "uniform brick lost its value under a request in flight";
        end;
        check_word(st.entry[arriving.slot[k]].value, k, arriving.oldest[k]);
      end;
    end;
    if arriving.parity != st.return_parity | arriving.second != st.return_second then
      error "return out of request order";
    end;
    if arriving.ends then
      n.return_parity := !st.return_parity;
      n.return_second := false;
    else
      n.return_second := true;
    end;
  end;
  clear_flight(n.crossbar);
  if arriving.valid & arriving.last then
    n.crossbar.valid := true;
    n.crossbar.last := true;
    n.crossbar.need := arriving.need;
    n.crossbar.slot := arriving.slot;
  end;
  if BANK_REGISTER then
    n.bank := st.macro;
  end;

  -- SRAM cycle: a read of the issued beat, or a fill write
  clear_flight(n.macro);
  if st.issue.valid then
    for k: Key do
      if st.issue.need[k] & !st.issue.uniform[k] then
        for b: Beat do
          check_word(st.word[st.issue.slot[k]][b], k, st.issue.oldest[k]);
        end;
      end;
    end;
    n.macro := st.issue;
    for k: Key do
      if !n.macro.need[k] | !n.macro.uniform[k] then
        undefine n.macro.oldest[k];
        if !n.macro.last then
          n.macro.need[k] := false;
        end;
      end;
      if !n.macro.need[k] then
        undefine n.macro.slot[k];
        undefine n.macro.uniform[k];
      end;
    end;
  end;
  undefine n.done;
  n.done.valid := false;
  if st.write.valid then
    if st.entry[st.write.slot].state = Invalid
       | st.entry[st.write.slot].key != st.write.data.key then
      error "fill write to a slot that no longer holds its brick";
    end;
    n.word[st.write.slot][st.write.beat] := st.write.data;
    if st.write.beat = BEATS - 1 then
      n.done.valid := true;
      n.done.slot := st.write.slot;
    end;
  end;

  -- fill completes once its last write has reached the macro
  if st.done.valid & VALID_AFTER_WRITE then
    n.entry[st.done.slot].filled := true;
    n.entry[st.done.slot].miss := NoMiss;
    undefine n.entry[st.done.slot].next;
    if n.entry[st.done.slot].state = Pending then
      n.entry[st.done.slot].state := Valid;
    end;
  end;

  -- scheduler: a fill write takes the cycle ahead of any read
  clear_flight(n.issue);
  undefine n.write;
  n.write.valid := false;
  taken := false;
  if st.fill_write.valid then
    n.write := st.fill_write;
  elsif st.issues & c.credit then
    n.issue.valid := true;
    n.issue.need := st.head.need;
    n.issue.slot := st.head.slot;
    n.issue.oldest := st.head.oldest;
    for k: Key do
      if st.head.need[k] then
        n.issue.uniform[k] := st.entry[st.head.slot[k]].uniform;
      end;
    end;
    n.issue.parity := st.head.parity;
    n.issue.second := st.head.first_done | st.head.present = OnlySecond;
    n.issue.last := st.head.merged | st.head.first_done | st.head.present != Both;
    n.issue.ends := n.issue.last & st.head.present != OnlyFirst;
    if n.issue.last then
      taken := true;
      if !RELEASE_AT_CROSSBAR then
        for k: Key do
          if st.head.need[k] then
            n.entry[st.head.slot[k]].refs := n.entry[st.head.slot[k]].refs - 1;
          end;
        end;
      end;
    else
      n.head.first_done := true;
    end;
  end;

  -- FIFO and head register
  if taken | !st.head.valid then
    if st.count > 0 then
      n.head := st.fifo[0];
      for q: FifoIndex do
        if q + 1 < st.count then n.fifo[q] := st.fifo[q + 1]; end;
      end;
      n.count := st.count - 1;
      clear_request(n.fifo[n.count]);
    else
      clear_request(n.head);
    end;
  end;

  -- result stage: allocate one slot, and push once every brick has one. A
  -- brick's data may be as old as the invalidation count seen when it got
  -- its slot.
  forwarding := false;
  allocated := false;
  if st.compare.valid then
    r := st.kept;
    o := st.compare.oldest;
    m := missing_key();
    if m < KEYS & allocatable(c.victim) then
      -- A brick that loses its slot here can lose it again at every packet
      -- that comes before its fill, so the request could wait for ever.
      if !isundefined(o[m]) then
        error "waiting request lost a slot and allocates its brick again";
      end;
      clear_entry(n.entry[c.victim]);
      undefine n.word[c.victim];
      n.entry[c.victim].state := Pending;
      n.entry[c.victim].key := m;
      n.entry[c.victim].miss := ToSend;
      n.entry[c.victim].next := 0;
      r[m] := c.victim;
      o[m] := st.seen[m];
      allocated := true;
      forwarding := FORWARD_ALLOCATION;
      forward_slot := c.victim;
      forward_key := m;
    end;
    if st.accepts then
      n.fifo[n.count] := st.compare;
      n.fifo[n.count].slot := r;
      n.fifo[n.count].oldest := o;
      undefine n.fifo[n.count].referenced;
      for k: Key do
        if st.compare.need[k] then
          if !early_reference(k) then
            n.entry[r[k]].refs := n.entry[r[k]].refs + 1;
          end;
        end;
      end;
      n.count := n.count + 1;
      clear_request(n.compare);
    else
      n.compare.slot := r;
      n.compare.oldest := o;
    end;
  end;

  -- request and address stages, then the compare with the result stage's
  -- allocation forwarded
  if st.accepts & (st.held.valid | c.request > 0) then
    clear_request(n.compare);
    n.compare.valid := true;
    n.compare.first_done := false;
    if st.held.valid then
      n.compare.need := st.held.need;
      n.compare.merged := false;
      n.compare.parity := st.held.parity;
      n.compare.present := OnlySecond;
      undefine n.held;
      n.held.valid := false;
    else
      n.compare.merged := c.request = 1 | c.request = 2 | c.request = 4;
      n.compare.parity := st.accept_parity;
      n.accept_parity := !st.accept_parity;
      if splits(c.request) then
        n.compare.need := box(c.request, 0);
        n.compare.present := OnlyFirst;
        n.held.valid := true;
        n.held.need := box(c.request, 1);
        n.held.parity := st.accept_parity;
      else
        first_box := box(c.request, 0);
        second_box := box(c.request, 1);
        for k: Key do
          n.compare.need[k] := first_box[k] | second_box[k];
        end;
        n.compare.present := Both;
      end;
    end;
    if RECOMPARE_SECOND | !st.held.valid then
      look_up(n.compare.slot, n.compare.oldest, n.compare.need,
              forwarding, forward_slot, forward_key);
    end;

    -- RECOMPARE_SECOND off: sample 1 keeps the matches of the split cycle
    if !RECOMPARE_SECOND then
      if st.held.valid then
        n.compare.slot := st.held.slot;
        n.compare.oldest := st.held.oldest;
        for k: Key do
          n.compare.referenced[k] := st.held.need[k] & !isundefined(st.held.slot[k]);
        end;
      elsif n.held.valid then
        look_up(n.held.slot, n.held.oldest, n.held.need,
                forwarding, forward_slot, forward_key);
        for k: Key do
          if KEPT_HITS_REFERENCED & n.held.need[k] & !isundefined(n.held.slot[k]) then
            n.entry[n.held.slot[k]].refs := n.entry[n.held.slot[k]].refs + 1;
          end;
        end;
      end;
    end;
  end;

  -- fill input register to the directory
  undefine n.fill_write;
  n.fill_write.valid := false;
  if st.fill_in.valid then
    switch st.fill_in.kind
    case Invalidate:
      -- an allocation in the same cycle wins over the packet
      for i: Slot do
        if live(i, st.fill_in.key) & !(allocated & forward_slot = i) then
          if STALE_STATE then
            n.entry[i].state := Stale;
          elsif n.entry[i].refs = 0 & n.entry[i].state = Valid then
            n.entry[i].state := Stale;
          end;
        end;
      end;
      if st.seen[st.fill_in.key] < st.fill_in.data.epoch then
        n.seen[st.fill_in.key] := st.fill_in.data.epoch;
      end;
    else
      found := 0;
      for i: Slot do
        if awaits_fill(i, st.fill_in.key) then found := found + 1; end;
      end;
      if found = 0 then
        error "fill beat that no entry awaits";
      end;
      if found > 1 then
        error "fill beat that two entries await";
      end;
      for i: Slot do
        if awaits_fill(i, st.fill_in.key) then
          if st.fill_in.beat != st.entry[i].next then
            error "fill beat out of order";
          end;
          if st.fill_in.kind = UniformFill then
            n.entry[i].uniform := true;
            n.entry[i].value := st.fill_in.data;
            n.entry[i].filled := true;
            n.entry[i].miss := NoMiss;
            undefine n.entry[i].next;
            if n.entry[i].state = Pending then n.entry[i].state := Valid; end;
          else
            n.fill_write.valid := true;
            n.fill_write.slot := i;
            n.fill_write.beat := st.fill_in.beat;
            n.fill_write.data := st.fill_in.data;
            if st.fill_in.beat < BEATS - 1 then
              n.entry[i].next := st.fill_in.beat + 1;
            elsif !VALID_AFTER_WRITE then
              n.entry[i].filled := true;
              n.entry[i].miss := NoMiss;
              undefine n.entry[i].next;
              if n.entry[i].state = Pending then n.entry[i].state := Valid; end;
            end;
          end;
        end;
      end;
    endswitch;
  end;

  -- miss port, always ready: hand over, then load the lowest entry that may send
  if st.miss.valid then
    if st.outside.owed[st.miss.key] then
      error "second miss for a brick whose fill is still owed";
    end;
    n.outside.owed[st.miss.key] := true;
    n.outside.oldest[st.miss.key] := st.outside.epoch[st.miss.key];
    if n.entry[st.miss.slot].miss = InPort then
      n.entry[st.miss.slot].miss := Sent;
    end;
    undefine n.miss;
    n.miss.valid := false;
  end;
  for i: Slot do
    if !n.miss.valid & st.entry[i].miss = ToSend & n.entry[i].miss = ToSend
       & !(HOLD_SECOND_MISS
           & exists j: Slot do j != i & awaits_fill(j, st.entry[i].key) endexists) then
      n.miss.valid := true;
      n.miss.slot := i;
      n.miss.key := st.entry[i].key;
      n.entry[i].miss := InPort;
    end;
  end;

  -- fill bus from the spine
  undefine n.fill_in;
  n.fill_in.valid := false;
  switch c.fill
  case NextBeat:
    n.fill_in.valid := true;
    n.fill_in.kind := DataFill;
    n.fill_in.key := st.outside.key;
    n.fill_in.beat := st.outside.beat;
    n.fill_in.data.key := st.outside.key;
    n.fill_in.data.epoch := st.outside.epoch_read;
    if st.outside.beat = BEATS - 1 then
      n.outside.owed[st.outside.key] := false;
      undefine n.outside.oldest[st.outside.key];
      n.outside.active := false;
      undefine n.outside.key;
      undefine n.outside.beat;
      undefine n.outside.epoch_read;
    else
      n.outside.beat := st.outside.beat + 1;
    end;
  case StartData, StartUniform:
    n.fill_in.valid := true;
    n.fill_in.key := c.key;
    n.fill_in.beat := 0;
    n.fill_in.data.key := c.key;
    n.fill_in.data.epoch := c.epoch;
    if c.fill = StartUniform then
      n.fill_in.kind := UniformFill;
      n.outside.owed[c.key] := false;
      undefine n.outside.oldest[c.key];
    else
      n.fill_in.kind := DataFill;
      n.outside.active := true;
      n.outside.key := c.key;
      n.outside.beat := 1;
      n.outside.epoch_read := c.epoch;
    end;
  case SendInvalidate:
    n.outside.invalidations_left := st.outside.invalidations_left - 1;
    n.outside.epoch[c.key] := st.outside.epoch[c.key] + 1;
    n.fill_in.valid := true;
    n.fill_in.kind := Invalidate;
    n.fill_in.key := c.key;
    n.fill_in.beat := 0;
    n.fill_in.data.key := c.key;
    n.fill_in.data.epoch := n.outside.epoch[c.key];
  else
  endswitch;

  for i: Slot do settle(n, i); end;
  st := n;
  derive();
end;

-- which choices are real in a state; the others are left out to keep the
-- branching small

function fill_ok(fill: FillChoice; key: Key; epoch: Epoch): boolean;
begin
  switch fill
  case NoBeat:
    return key = 0 & epoch = 0
         & !((st.draining | !BEAT_GAPS) & st.outside.active)
         & !(st.draining & (st.outside.active
                            | exists k: Key do st.outside.owed[k] endexists));
  case NextBeat:
    return st.outside.active & key = 0 & epoch = 0;
  case StartData, StartUniform:
    return !st.outside.active & st.outside.owed[key]
         & st.outside.oldest[key] <= epoch & epoch <= st.outside.epoch[key];
  case SendInvalidate:
    return !st.draining & !st.outside.active & st.outside.invalidations_left > 0
         & epoch = 0;
  endswitch;
  return false;
end;

function quiet(): boolean;
begin
  return !st.compare.valid & !st.held.valid & st.count = 0 & !st.head.valid
       & !st.issue.valid & !st.macro.valid & !st.bank.valid & !st.crossbar.valid
       & !st.write.valid & !st.fill_write.valid & !st.fill_in.valid & !st.done.valid
       & !st.miss.valid & !st.outside.active
       & forall k: Key do !st.outside.owed[k] endforall
       & forall i: Slot do st.entry[i].state = Invalid | st.entry[i].state = Valid endforall;
end;

procedure restart();
begin
  clear_slice(st);
  for k: Key do st.seen[k] := 0; end;
  clear_outside(st.outside);
  for k: Key do st.outside.epoch[k] := 0; end;
  st.outside.invalidations_left := INVALIDATIONS;
  derive();
end;

startstate
begin
  restart();
  st.in_reset := false;
  st.draining := false;
end;

ruleset request: RequestChoice; fill: FillChoice; key: Key; epoch: Epoch;
        credit: boolean; victim: Slot do
  rule "clock"
    (st.allocating | victim = 0)
    & (credit | (CREDIT_STALLS & st.issues & !st.draining))
    & (request = 0 | (st.accepts & !st.held.valid & !st.draining & offered(request)))
    & !st.in_reset
    & fill_ok(fill, key, epoch)
    & (st.allocating -> allocatable(victim))
  ==>
  var c: Choice;
  begin
    c.request := request;
    c.fill := fill;
    c.key := key;
    c.epoch := epoch;
    c.credit := credit;
    c.victim := victim;
    clock(c);
  end;
end;

-- reset: the spine and L2 are reset with the slice, and L2's late fills are
-- dropped at the spine, so the slice sees none after it. Nothing that holds
-- data survives, so the count of invalidations starts again.
rule "reset asserted"
  !st.in_reset & !st.draining
==>
begin
  restart();
  st.in_reset := true;
end;

rule "reset released"
  st.in_reset
==>
begin
  st.in_reset := false;
end;

-- deadlock freedom

-- From any state, new requests, packets and resets stop, and the spine, L2 and
-- the return link answer at once. The checker is built to fail on a state
-- whose every rule leads back to itself, so a drain that stalls shows up.
rule "inputs stop"
  !st.draining
==>
begin
  st.draining := true;
end;

rule "inputs resume"
  st.draining & quiet()
==>
begin
  st.draining := false;
end;

-- ownership

invariant "references count the requests that hold a slot"
  forall i: Slot do st.entry[i].refs = holders(i) endforall;

invariant "a held slot keeps the brick of its requests"
  (st.compare.valid ->
      forall k: Key do
        (st.compare.need[k] & !isundefined(st.kept[k])) ->
          (st.entry[st.kept[k]].state != Invalid & st.entry[st.kept[k]].key = k)
      endforall)
  & forall q: FifoIndex do
    q < st.count ->
      forall k: Key do
        st.fifo[q].need[k] ->
          (st.entry[st.fifo[q].slot[k]].state != Invalid
           & st.entry[st.fifo[q].slot[k]].key = k)
      endforall
  endforall
  & (st.head.valid ->
      forall k: Key do
        st.head.need[k] ->
          (st.entry[st.head.slot[k]].state != Invalid & st.entry[st.head.slot[k]].key = k)
      endforall);

invariant "one live entry per brick"
  forall k: Key do
    forall i: Slot do
      forall j: Slot do
        (i != j & live(i, k)) -> !live(j, k)
      endforall
    endforall
  endforall;

invariant "one entry per brick awaits a fill"
  forall k: Key do
    forall i: Slot do
      forall j: Slot do
        (i != j & awaits_fill(i, k)) -> !awaits_fill(j, k)
      endforall
    endforall
  endforall;
