-- Miss and fill messages between two slices, the spine and L2

const
  -- sizes
  BEATS: 2;
  QUEUE: 2;
  SKID: 1;
  BUS: 1;
  INVALIDATIONS: 1;

  -- protocol rules; each is switched off once to see its check fail
  CLOSE_ON_INVALIDATE: true;
  HOLD_SECOND_MISS: true;
  FIRST_BEAT_COMPARE: true;
  L2_DONE_BEFORE_RESET_END: true;

type
  SliceId: scalarset(2);
  Key: scalarset(2);
  Slot: scalarset(2);
  Id: scalarset(2);
  Epoch: 0..INVALIDATIONS;
  SliceMask: array [SliceId] of boolean;
  Beat: 0..BEATS-1;
  QueueIndex: 0..QUEUE-1;
  SkidIndex: 0..SKID-1;
  BusIndex: 0..BUS-1;

  -- data carry the brick they belong to and the invalidation count of that
  -- brick's volume when L2 read them
  Data: record
    key: Key;
    epoch: Epoch;
  end;

  EntryState: enum { Invalid, Pending, Valid, Stale };
  MissState: enum { NoMiss, ToSend, Sent };

  Entry: record
    state: EntryState;
    key: Key;
    miss: MissState;
    filled: boolean;
    next: Beat;
    refs: 0..QUEUE;
    word: array [Beat] of Data;
  end;

  Request: record
    key: Key;
    slot: Slot;
    oldest: Epoch;
  end;

  Kind: enum { DataFill, UniformFill, Invalidate };

  -- an invalidate packet names its volume by the key of its one brick, and
  -- carries in data.epoch the count it brings that volume to
  BusBeat: record
    kind: Kind;
    key: Key;
    sel: boolean;
    beat: Beat;
    data: Data;
  end;

  Slice: record
    entry: array [Slot] of Entry;
    queue: array [QueueIndex] of Request;
    count: 0..QUEUE;
    seen: array [Key] of Epoch;
    skid: array [SkidIndex] of Key;
    skids: 0..SKID;
    bus: array [BusIndex] of BusBeat;
    buses: 0..BUS;
  end;

  TableState: enum { Free, Requested, Filling };

  TableEntry: record
    state: TableState;
    key: Key;
    mask: SliceMask;
    closed: boolean;
  end;

  InputRegister: record
    full: boolean;
    kind: Kind;
    id: Id;
    key: Key;
    beat: Beat;
    data: Data;
    sel: SliceMask;
  end;

  Owed: record
    owed: boolean;
    key: Key;
    oldest: Epoch;
  end;

  Phase: enum { Run, SpineReset, AllReset, SliceReset };

var
  slice: array [SliceId] of Slice;
  table: array [Id] of TableEntry;
  input: InputRegister;
  l2: array [Id] of Owed;
  l2_active: boolean;
  l2_id: Id;
  l2_beat: Beat;
  epoch: array [Key] of Epoch;
  invalidations_left: 0..INVALIDATIONS;
  phase: Phase;
  draining: boolean;

-- functions

procedure clear_entry(var e: Entry);
begin
  e.state := Invalid;
  undefine e.key;
  e.miss := NoMiss;
  e.filled := false;
  undefine e.next;
  e.refs := 0;
  undefine e.word;
end;

procedure clear_slice(var s: Slice);
begin
  for i: Slot do clear_entry(s.entry[i]); end;
  undefine s.queue;
  s.count := 0;
  for k: Key do s.seen[k] := 0; end;
  undefine s.skid;
  s.skids := 0;
  undefine s.bus;
  s.buses := 0;
end;

procedure clear_table_entry(var t: TableEntry);
begin
  t.state := Free;
  undefine t.key;
  for s: SliceId do t.mask[s] := false; end;
  t.closed := false;
end;

procedure clear_input();
begin
  input.full := false;
  undefine input.kind;
  undefine input.id;
  undefine input.key;
  undefine input.beat;
  undefine input.data;
  undefine input.sel;
end;

procedure clear_spine();
begin
  for i: Id do clear_table_entry(table[i]); end;
  clear_input();
  for s: SliceId do
    undefine slice[s].skid;
    slice[s].skids := 0;
  end;
end;

procedure clear_owed(var o: Owed);
begin
  o.owed := false;
  undefine o.key;
  undefine o.oldest;
end;

-- a stale entry is freed once no request holds it and no fill is owed to it
procedure settle(var e: Entry);
begin
  if e.state = Stale & e.refs = 0 & (e.filled | e.miss = ToSend) then
    clear_entry(e);
  end;
end;

function slice_running(): boolean;
begin
  return phase = Run | phase = SpineReset;
end;

function spine_running(): boolean;
begin
  return phase = Run | phase = SliceReset;
end;

function l2_idle(): boolean;
begin
  return !l2_active & forall i: Id do !l2[i].owed endforall;
end;

function matches(e: Entry; k: Key): boolean;
begin
  return (e.state = Pending | e.state = Valid) & e.key = k;
end;

function awaits_fill(e: Entry; k: Key): boolean;
begin
  return e.state != Invalid & e.key = k & e.miss = Sent & !e.filled;
end;

function data_ready(e: Entry): boolean;
begin
  return e.state = Valid | (e.state = Stale & e.filled);
end;

function hit_count(s: SliceId; k: Key): 0..2;
var n: 0..2;
begin
  n := 0;
  for i: Slot do
    if matches(slice[s].entry[i], k) then n := n + 1; end;
  end;
  return n;
end;

function has_invalid(s: SliceId): boolean;
begin
  return exists i: Slot do slice[s].entry[i].state = Invalid endexists;
end;

function can_allocate(s: SliceId; i: Slot): boolean;
begin
  return slice[s].entry[i].state = Invalid
       | (!has_invalid(s) & slice[s].entry[i].state = Valid & slice[s].entry[i].refs = 0);
end;

function held(s: SliceId; i: Slot): boolean;
begin
  return HOLD_SECOND_MISS
       & exists j: Slot do j != i & awaits_fill(slice[s].entry[j], slice[s].entry[i].key) endexists;
end;

function joinable(i: Id; k: Key): boolean;
begin
  return table[i].state = Requested & table[i].key = k & !table[i].closed
       & !(FIRST_BEAT_COMPARE & input.full & input.kind != Invalidate & input.id = i);
end;

procedure push_request(s: SliceId; k: Key; i: Slot);
begin
  slice[s].queue[slice[s].count].key := k;
  slice[s].queue[slice[s].count].slot := i;
  slice[s].queue[slice[s].count].oldest := slice[s].seen[k];
  slice[s].count := slice[s].count + 1;
  slice[s].entry[i].refs := slice[s].entry[i].refs + 1;
end;

procedure pop_request(s: SliceId);
begin
  for q: QueueIndex do
    if q + 1 < slice[s].count then
      slice[s].queue[q] := slice[s].queue[q + 1];
    end;
  end;
  slice[s].count := slice[s].count - 1;
  undefine slice[s].queue[slice[s].count];
end;

procedure pop_skid(s: SliceId);
begin
  for q: SkidIndex do
    if q + 1 < slice[s].skids then
      slice[s].skid[q] := slice[s].skid[q + 1];
    end;
  end;
  slice[s].skids := slice[s].skids - 1;
  undefine slice[s].skid[slice[s].skids];
end;

procedure pop_bus(s: SliceId);
begin
  for q: BusIndex do
    if q + 1 < slice[s].buses then
      slice[s].bus[q] := slice[s].bus[q + 1];
    end;
  end;
  slice[s].buses := slice[s].buses - 1;
  undefine slice[s].bus[slice[s].buses];
end;

function bus_space(): boolean;
begin
  return forall s: SliceId do !slice_running() | slice[s].buses < BUS endforall;
end;

-- slices in reset ignore the fill bus
procedure broadcast(b: BusBeat; sel: SliceMask);
begin
  for s: SliceId do
    if slice_running() then
      slice[s].bus[slice[s].buses] := b;
      slice[s].bus[slice[s].buses].sel := sel[s];
      slice[s].buses := slice[s].buses + 1;
    end;
  end;
end;

-- a fill beat reaches the spine's input register; beats are dropped in reset
-- and for IDs that are not outstanding
procedure l2_send_fill(k: Kind; i: Id; b: Beat; d: Data);
begin
  if !spine_running() | table[i].state = Free then
    return;
  end;

  if (b = 0) != (table[i].state = Requested) then
    error "fill beat out of order at the spine";
  end;

  input.full := true;
  input.kind := k;
  input.id := i;
  input.key := table[i].key;
  input.beat := b;
  input.data := d;
  input.sel := table[i].mask;
end;

procedure l2_send_packet(d: Data);
begin
  if !spine_running() then
    return;
  end;

  input.full := true;
  input.kind := Invalidate;
  undefine input.id;
  input.key := d.key;
  input.beat := 0;
  input.data := d;
  for s: SliceId do input.sel[s] := true; end;
end;

function references(s: SliceId; i: Slot): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for q: QueueIndex do
    if q < slice[s].count then
      if slice[s].queue[q].slot = i then n := n + 1; end;
    end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return phase = Run & l2_idle() & !input.full
       & forall i: Id do table[i].state = Free endforall
       & forall s: SliceId do
           slice[s].count = 0 & slice[s].skids = 0 & slice[s].buses = 0
           & forall i: Slot do
               slice[s].entry[i].state = Invalid | slice[s].entry[i].state = Valid
             endforall
         endforall;
end;

-- start

startstate
begin
  for s: SliceId do clear_slice(slice[s]); end;
  clear_spine();
  for i: Id do clear_owed(l2[i]); end;
  l2_active := false;
  undefine l2_id;
  undefine l2_beat;
  for k: Key do epoch[k] := 0; end;
  invalidations_left := INVALIDATIONS;
  phase := Run;
  draining := false;
end;

-- slice lookup

ruleset s: SliceId; k: Key do
  rule "lookup hits"
    !draining & slice_running() & slice[s].count < QUEUE & hit_count(s, k) > 0
  ==>
  begin
    assert hit_count(s, k) = 1 "two entries match one key";
    for i: Slot do
      if matches(slice[s].entry[i], k) then
        push_request(s, k, i);
      end;
    end;
  end;
end;

ruleset s: SliceId; k: Key; i: Slot do
  rule "lookup misses and allocates"
    !draining & slice_running() & slice[s].count < QUEUE & hit_count(s, k) = 0
    & can_allocate(s, i)
  ==>
  begin
    assert slice[s].entry[i].refs = 0 "slot given to a new key while referenced";
    clear_entry(slice[s].entry[i]);
    slice[s].entry[i].state := Pending;
    slice[s].entry[i].key := k;
    slice[s].entry[i].miss := ToSend;
    slice[s].entry[i].next := 0;
    push_request(s, k, i);
  end;
end;

-- slice miss port; the skid buffer belongs to the spine

ruleset s: SliceId; i: Slot do
  rule "slice sends a miss"
    slice_running() & spine_running() & slice[s].entry[i].miss = ToSend
    & !held(s, i) & slice[s].skids < SKID
  ==>
  begin
    slice[s].skid[slice[s].skids] := slice[s].entry[i].key;
    slice[s].skids := slice[s].skids + 1;
    slice[s].entry[i].miss := Sent;
  end;
end;

-- slice return

ruleset s: SliceId do
  rule "slice returns the oldest request"
    slice_running() & slice[s].count > 0
    & data_ready(slice[s].entry[slice[s].queue[0].slot])
  ==>
  var i: Slot;
  begin
    i := slice[s].queue[0].slot;
    for b: Beat do
      if isundefined(slice[s].entry[i].word[b].key) then
        error "request reads a word that no fill wrote";
      end;
      if slice[s].entry[i].word[b].key != slice[s].queue[0].key then
        error "request returns data of another brick";
      end;
      if slice[s].entry[i].word[b].epoch < slice[s].queue[0].oldest then
        error "request returns data fetched before an invalidation its lookup saw";
      end;
    end;
    slice[s].entry[i].refs := slice[s].entry[i].refs - 1;
    settle(slice[s].entry[i]);
    pop_request(s);
  end;
end;

-- slice fill input

ruleset s: SliceId do
  rule "slice takes a fill bus beat"
    slice_running() & slice[s].buses > 0
  ==>
  var b: BusBeat;
      n: 0..2;
  begin
    b := slice[s].bus[0];
    pop_bus(s);

    if b.kind = Invalidate then
      for i: Slot do
        if matches(slice[s].entry[i], b.key) then
          slice[s].entry[i].state := Stale;
          settle(slice[s].entry[i]);
        end;
      end;
      if slice[s].seen[b.key] < b.data.epoch then
        slice[s].seen[b.key] := b.data.epoch;
      end;

    elsif b.sel then
      n := 0;
      for i: Slot do
        if awaits_fill(slice[s].entry[i], b.key) then n := n + 1; end;
      end;
      if n = 0 then
        error "fill beat that no entry awaits";
      end;
      if n > 1 then
        error "fill beat that two entries await";
      end;

      for i: Slot do
        if awaits_fill(slice[s].entry[i], b.key) then
          if b.beat != slice[s].entry[i].next then
            error "fill beat out of order at the slice";
          end;
          if b.kind = UniformFill then
            for w: Beat do slice[s].entry[i].word[w] := b.data; end;
          else
            slice[s].entry[i].word[b.beat] := b.data;
          end;
          if b.kind = UniformFill | b.beat = BEATS - 1 then
            slice[s].entry[i].filled := true;
            slice[s].entry[i].miss := NoMiss;
            undefine slice[s].entry[i].next;
            if slice[s].entry[i].state = Pending then
              slice[s].entry[i].state := Valid;
            end;
            settle(slice[s].entry[i]);
          else
            slice[s].entry[i].next := b.beat + 1;
          end;
        end;
      end;
    end;
  end;
end;

-- spine merge table

ruleset s: SliceId; i: Id do
  rule "merge table joins a miss"
    spine_running() & slice[s].skids > 0 & joinable(i, slice[s].skid[0])
  ==>
  begin
    table[i].mask[s] := true;
    pop_skid(s);
  end;
end;

ruleset s: SliceId; i: Id do
  rule "merge table requests a miss from L2"
    spine_running() & slice[s].skids > 0 & table[i].state = Free
    & !exists j: Id do joinable(j, slice[s].skid[0]) endexists
  ==>
  var k: Key;
  begin
    k := slice[s].skid[0];
    pop_skid(s);
    table[i].state := Requested;
    table[i].key := k;
    table[i].mask[s] := true;
    table[i].closed := false;

    if l2[i].owed then
      error "L2 request on an ID whose fill L2 still owes";
    end;
    l2[i].owed := true;
    l2[i].key := k;
    l2[i].oldest := epoch[k];
  end;
end;

-- spine fill broadcast

rule "spine broadcasts its input register"
  spine_running() & input.full & bus_space()
==>
var b: BusBeat;
begin
  b.kind := input.kind;
  b.key := input.key;
  b.sel := false;
  b.beat := input.beat;
  b.data := input.data;

  if input.kind = Invalidate then
    if CLOSE_ON_INVALIDATE then
      for i: Id do
        if table[i].state = Requested & table[i].key = input.key then
          table[i].closed := true;
        end;
      end;
    end;
  else
    if input.beat = 0 then
      table[input.id].state := Filling;
    end;
    if input.kind = UniformFill | input.beat = BEATS - 1 then
      clear_table_entry(table[input.id]);
    end;
  end;

  broadcast(b, input.sel);
  clear_input();
end;

-- L2; its memory reads may return any data from the request's acceptance on

ruleset i: Id; e: Epoch; uniform: boolean do
  rule "L2 starts a fill"
    !l2_active & l2[i].owed & !input.full
    & l2[i].oldest <= e & e <= epoch[l2[i].key]
  ==>
  var d: Data;
  begin
    d.key := l2[i].key;
    d.epoch := e;
    if uniform then
      l2_send_fill(UniformFill, i, 0, d);
      clear_owed(l2[i]);
    else
      l2_send_fill(DataFill, i, 0, d);
      l2_active := true;
      l2_id := i;
      l2_beat := 1;
    end;
  end;
end;

ruleset e: Epoch do
  rule "L2 sends the next beat"
    l2_active & !input.full
    & l2[l2_id].oldest <= e & e <= epoch[l2[l2_id].key]
  ==>
  var d: Data;
  begin
    d.key := l2[l2_id].key;
    d.epoch := e;
    l2_send_fill(DataFill, l2_id, l2_beat, d);
    if l2_beat = BEATS - 1 then
      clear_owed(l2[l2_id]);
      l2_active := false;
      undefine l2_id;
      undefine l2_beat;
    else
      l2_beat := l2_beat + 1;
    end;
  end;
end;

-- the volume's data are rewritten before its packet is sent
ruleset k: Key do
  rule "L2 sends an invalidate packet"
    !draining & !l2_active & !input.full & invalidations_left > 0
  ==>
  var d: Data;
  begin
    invalidations_left := invalidations_left - 1;
    epoch[k] := epoch[k] + 1;
    d.key := k;
    d.epoch := epoch[k];
    l2_send_packet(d);
  end;
end;

-- reset: the spine enters and leaves reset ahead of the slices

rule "reset asserted at the spine"
  !draining & phase = Run
==>
begin
  phase := SpineReset;
  clear_spine();
end;

rule "reset reaches the slices"
  phase = SpineReset
==>
begin
  phase := AllReset;
  for s: SliceId do clear_slice(slice[s]); end;
end;

rule "reset released at the spine"
  phase = AllReset & (l2_idle() | !L2_DONE_BEFORE_RESET_END)
==>
begin
  phase := SliceReset;
end;

-- No data older than the reset is left anywhere once the slices leave reset
-- and L2 owes nothing, so the invalidation count starts again unless a packet
-- still waits in the spine's input register.
rule "reset released at the slices"
  phase = SliceReset
==>
begin
  phase := Run;
  if !input.full & l2_idle() then
    for k: Key do epoch[k] := 0; end;
    invalidations_left := INVALIDATIONS;
  end;
  for s: SliceId do
    for k: Key do slice[s].seen[k] := epoch[k]; end;
  end;
end;

-- ownership

invariant "references count the waiting requests"
  forall s: SliceId do
    forall i: Slot do slice[s].entry[i].refs = references(s, i) endforall
  endforall;

invariant "a referenced slot holds the key of its requests"
  forall s: SliceId do
    forall q: QueueIndex do
      q < slice[s].count ->
        (slice[s].entry[slice[s].queue[q].slot].state != Invalid
         & slice[s].entry[slice[s].queue[q].slot].key = slice[s].queue[q].key)
    endforall
  endforall;

invariant "one live entry per key in a slice"
  forall s: SliceId do
    forall k: Key do hit_count(s, k) <= 1 endforall
  endforall;

invariant "one entry per key awaits a fill in a slice"
  forall s: SliceId do
    forall i: Slot do
      forall j: Slot do
        (i != j & slice[s].entry[i].state != Invalid & slice[s].entry[j].state != Invalid
         & slice[s].entry[i].key = slice[s].entry[j].key)
          -> !(slice[s].entry[i].miss = Sent & !slice[s].entry[i].filled
               & slice[s].entry[j].miss = Sent & !slice[s].entry[j].filled)
      endforall
    endforall
  endforall;

invariant "one open merge entry per key"
  forall i: Id do
    forall j: Id do
      (i != j & table[i].state = Requested & table[j].state = Requested)
        -> !(joinable(i, table[i].key) & joinable(j, table[i].key))
    endforall
  endforall;

-- deadlock freedom

-- From any state, new lookups, packets and resets stop and the rest must run
-- to an idle cluster. The checker is built to fail on a state with no rule to
-- fire, and every rule left while draining uses up queued work, so a drain
-- that cannot finish shows up as such a state.
rule "inputs stop"
  !draining
==>
begin
  draining := true;
end;

rule "inputs resume"
  draining & quiet()
==>
begin
  draining := false;
end;
