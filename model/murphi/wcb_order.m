-- ============================================================================
-- wcb_order.m  Write combining and ordering, one message per step
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS  : 3;
  LINES  : 2;
  BYTES  : 2;
  BEATS  : 5;
  FENCES : 2;

  -- Fault switch, 0 for the design. 1 counts outstanding writes from the AW
  -- handshake instead of the grant. 2 leaves pending fences out of the
  -- dependency row of a relaxed write.
  FAULT  : 0;

type
  -- Slots, lines and bytes are interchangeable, which the checker exploits.
  slot_t  : scalarset(SLOTS);
  line_t  : scalarset(LINES);
  byte_t  : scalarset(BYTES);
  rank_t  : 0..SLOTS-1;
  slot_n  : 0..SLOTS;
  id_t    : 1..BEATS;
  value_t : 0..BEATS;
  count_t : 0..BEATS;
  kind_t  : enum { RELAXED, STRICT, FLUSH };
  state_t : enum { FREE, OPEN, CLOSED, DRAINING };

  beat_t : record
    kind   : kind_t;
    line   : line_t;
    enable : array [byte_t] of boolean;
    id     : id_t;
  end;

  -- Bytes never written stay undefined and go out with strobe 0.
  slot_rec : record
    state : state_t;
    line  : line_t;
    fence : boolean;
    flush : boolean;
    data  : array [byte_t] of value_t;
    dep   : array [slot_t] of boolean;
    age   : rank_t;
  end;

var
  -- transaction layer
  req             : beat_t;
  req_valid       : boolean;
  next_id         : 1..BEATS+1;
  fences_sent     : 0..FENCES;
  flushes_waiting : 0..FENCES;
  expect          : array [line_t] of array [byte_t] of value_t;

  -- buffer
  slot        : array [slot_t] of slot_rec;
  drain       : array [rank_t] of slot_t;
  drain_count : slot_n;
  outstanding : count_t;

  -- NoC
  b_waiting : count_t;
  mem       : array [line_t] of array [byte_t] of value_t;

  -- ghost record of each beat
  kind_of    : array [id_t] of kind_t;
  held_in    : array [id_t] of slot_t;
  axi_index  : array [id_t] of count_t;
  flush_done : array [id_t] of boolean;
  axi_issued : count_t;
  b_seen     : count_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function pending(s : slot_t) : boolean;
begin
  return slot[s].state = OPEN | slot[s].state = CLOSED;
end;

function pending_count() : slot_n;
var n : slot_n;
begin
  n := 0;
  for s : slot_t do
    if pending(s) then
      n := n + 1;
    end;
  end;
  return n;
end;

function has_free() : boolean;
begin
  return exists s : slot_t do slot[s].state = FREE end;
end;

function open_slot_of(l : line_t) : boolean;
begin
  return exists s : slot_t do slot[s].state = OPEN & slot[s].line = l end;
end;

-- A fence holds no tag entry, so only relaxed slots are found by line.
function closed_slot_of(l : line_t) : boolean;
begin
  return exists s : slot_t do
    slot[s].state = CLOSED & !slot[s].fence & slot[s].line = l
  end;
end;

function full_line() : boolean;
begin
  return forall b : byte_t do req.enable[b] end;
end;

function ready(s : slot_t) : boolean;
begin
  return slot[s].state = CLOSED
       & !(exists d : slot_t do slot[s].dep[d] end)
       & (!slot[s].flush | outstanding = 0);
end;

function quiescent() : boolean;
begin
  return !req_valid
       & (forall s : slot_t do slot[s].state = FREE end)
       & drain_count = 0
       & b_waiting = 0
       & outstanding = 0
       & flushes_waiting = 0;
end;

procedure free_slot(s : slot_t);
begin
  slot[s].state := FREE;
  undefine slot[s].line;
  undefine slot[s].fence;
  undefine slot[s].flush;
  undefine slot[s].data;
  undefine slot[s].dep;
  undefine slot[s].age;
end;

procedure close_open();
begin
  for s : slot_t do
    if slot[s].state = OPEN then
      slot[s].state := CLOSED;
    end;
  end;
end;

procedure take_beat();
begin
  req_valid := false;
  undefine req;
end;

procedure reset();
begin
  undefine req;
  req_valid := false;
  next_id := 1;
  fences_sent := 0;
  flushes_waiting := 0;
  for l : line_t do
    for b : byte_t do
      expect[l][b] := 0;
      mem[l][b] := 0;
    end;
  end;
  for s : slot_t do
    free_slot(s);
  end;
  undefine drain;
  drain_count := 0;
  outstanding := 0;
  b_waiting := 0;
  undefine kind_of;
  undefine held_in;
  undefine axi_index;
  undefine flush_done;
  axi_issued := 0;
  b_seen := 0;
end;

-- ----------------------------------------------------------------------------
-- Merge and allocation
-- ----------------------------------------------------------------------------

procedure merge(s : slot_t);
begin
  assert slot[s].state = OPEN "merge into a slot that is not open";
  assert slot[s].line = req.line "merge into a slot of another line";
  for b : byte_t do
    if req.enable[b] then
      slot[s].data[b] := req.id;
    end;
  end;
  if full_line() then
    slot[s].state := CLOSED;
  end;
  held_in[req.id] := s;
  take_beat();
end;

procedure allocate(n : slot_t; has_after : boolean; after : slot_t);
var fence : boolean;
begin
  assert slot[n].state = FREE "allocation of a slot in use";
  fence := req.kind != RELAXED;

  -- dependency row and age
  if fence then
    close_open();
  end;
  for d : slot_t do
    if fence then
      slot[n].dep[d] := pending(d);
    elsif pending(d) & FAULT != 2 then
      slot[n].dep[d] := slot[d].fence;
    else
      slot[n].dep[d] := false;
    end;
  end;
  if has_after then
    slot[n].dep[after] := true;
  end;
  slot[n].age := pending_count();

  -- contents
  slot[n].fence := fence;
  slot[n].flush := req.kind = FLUSH;
  if req.kind != FLUSH then
    slot[n].line := req.line;
    for b : byte_t do
      if req.enable[b] then
        slot[n].data[b] := req.id;
      end;
    end;
  end;
  if fence | full_line() then
    slot[n].state := CLOSED;
  else
    slot[n].state := OPEN;
  end;
  held_in[req.id] := n;
  take_beat();
end;

-- ----------------------------------------------------------------------------
-- Transaction layer
-- ----------------------------------------------------------------------------

ruleset strict : boolean; l : line_t; first : byte_t; whole : boolean do
  rule "transaction layer sends a write"
    !req_valid & next_id <= BEATS
    & (!strict | fences_sent < FENCES)
  ==>
  begin
    if strict then
      req.kind := STRICT;
      fences_sent := fences_sent + 1;
    else
      req.kind := RELAXED;
    end;
    req.id := next_id;
    req.line := l;
    for b : byte_t do
      req.enable[b] := whole | b = first;
      if req.enable[b] then
        expect[l][b] := next_id;
      end;
    end;
    kind_of[next_id] := req.kind;
    next_id := next_id + 1;
    req_valid := true;
  end;
end;

rule "transaction layer sends a flush"
  !req_valid & next_id <= BEATS & fences_sent < FENCES
==>
begin
  req.kind := FLUSH;
  req.id := next_id;
  kind_of[next_id] := FLUSH;
  fences_sent := fences_sent + 1;
  flushes_waiting := flushes_waiting + 1;
  next_id := next_id + 1;
  req_valid := true;
end;

-- ----------------------------------------------------------------------------
-- Buffer takes the beat
-- ----------------------------------------------------------------------------

ruleset s : slot_t do
  rule "relaxed write merges into the open slot of its line"
    req_valid & req.kind = RELAXED
    & slot[s].state = OPEN & slot[s].line = req.line
  ==>
  begin
    merge(s);
  end;
end;

-- Any free slot and any closed slot of the line may be chosen, so every
-- choice that the lookup can make is covered.
ruleset n : slot_t do
  rule "relaxed write allocates a slot"
    req_valid & req.kind = RELAXED & slot[n].state = FREE
    & !open_slot_of(req.line) & !closed_slot_of(req.line)
  ==>
  begin
    allocate(n, false, n);
  end;

  ruleset after : slot_t do
    rule "relaxed write allocates a slot behind a closed one"
      req_valid & req.kind = RELAXED & slot[n].state = FREE
      & !open_slot_of(req.line)
      & slot[after].state = CLOSED & !slot[after].fence
      & slot[after].line = req.line
    ==>
    begin
      allocate(n, true, after);
    end;
  end;

  rule "fence allocates a slot"
    req_valid & req.kind != RELAXED & slot[n].state = FREE
  ==>
  begin
    allocate(n, false, n);
  end;
end;

rule "fence closes open slots while it waits for a slot"
  req_valid & req.kind != RELAXED & !has_free()
  & (exists s : slot_t do slot[s].state = OPEN end)
==>
begin
  close_open();
end;

ruleset s : slot_t do
  rule "combining timeout closes a slot"
    slot[s].state = OPEN
  ==>
  begin
    slot[s].state := CLOSED;
  end;
end;

-- ----------------------------------------------------------------------------
-- Pick
-- ----------------------------------------------------------------------------

rule "pick oldest ready slot"
  exists s : slot_t do ready(s) end
==>
var g : slot_t;
begin
  for s : slot_t do
    if ready(s)
       & (forall t : slot_t do ready(t) -> slot[t].age >= slot[s].age end)
    then
      g := s;
    end;
  end;

  -- column clear and age shift
  for s : slot_t do
    if pending(s) & s != g then
      slot[s].dep[g] := false;
      if slot[s].age > slot[g].age then
        slot[s].age := slot[s].age - 1;
      end;
    end;
  end;

  if slot[g].flush then
    -- tl_flush_done
    for f : id_t do
      if !isundefined(held_in[f]) then
        if held_in[f] = g then
          for w : id_t do
            if w < f & kind_of[w] != FLUSH then
              assert !isundefined(axi_index[w]) & axi_index[w] < b_seen
                "tl_flush_done before an earlier write has its B response";
            end;
            if w < f & kind_of[w] = FLUSH then
              assert !isundefined(flush_done[w]) "flushes complete out of order";
            end;
          end;
          flush_done[f] := true;
          undefine held_in[f];
        end;
      end;
    end;
    if flushes_waiting = 0 then
      error "tl_flush_done with no flush outstanding";
    end;
    flushes_waiting := flushes_waiting - 1;
    free_slot(g);
  else
    slot[g].state := DRAINING;
    undefine slot[g].dep;
    undefine slot[g].age;
    drain[drain_count] := g;
    drain_count := drain_count + 1;
    if FAULT != 1 then
      outstanding := outstanding + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Drain and NoC
-- ----------------------------------------------------------------------------

-- The NoC keeps writes of one ID in order, so memory is written here, in AW
-- order, and only the B response is left in flight.
rule "drain issues AW and W"
  drain_count > 0
==>
var s : slot_t;
begin
  s := drain[0];
  for i : rank_t do
    if i + 1 < drain_count then
      drain[i] := drain[i + 1];
    end;
  end;
  drain_count := drain_count - 1;
  undefine drain[drain_count];

  -- order of every beat that this write carries
  for x : id_t do
    if !isundefined(held_in[x]) then
      if held_in[x] = s then
        for w : id_t do
          if w < x & kind_of[x] = STRICT & kind_of[w] != FLUSH then
            assert !isundefined(axi_index[w])
              "strict write issued ahead of an earlier write";
          end;
          if w < x & kind_of[w] = STRICT then
            assert !isundefined(axi_index[w])
              "write issued ahead of an earlier strict write";
          end;
          if w < x & kind_of[w] = FLUSH then
            assert !isundefined(flush_done[w])
              "write issued ahead of an earlier flush";
          end;
        end;
        axi_index[x] := axi_issued;
        undefine held_in[x];
      end;
    end;
  end;

  -- memory
  for b : byte_t do
    if !isundefined(slot[s].data[b]) then
      assert mem[slot[s].line][b] < slot[s].data[b]
        "byte overwritten by an earlier write or written twice";
      mem[slot[s].line][b] := slot[s].data[b];
    end;
  end;
  axi_issued := axi_issued + 1;
  b_waiting := b_waiting + 1;
  if FAULT = 1 then
    outstanding := outstanding + 1;
  end;
  free_slot(s);
end;

rule "buffer takes a B response"
  b_waiting > 0
==>
begin
  if outstanding = 0 then
    error "B response with no write outstanding";
  end;
  outstanding := outstanding - 1;
  b_waiting := b_waiting - 1;
  b_seen := b_seen + 1;
end;

-- Returning to reset keeps a finished run from reading as a deadlock, so
-- any other state without a successor is one.
rule "run complete"
  quiescent() & next_id > BEATS
==>
begin
  assert forall l : line_t do forall b : byte_t do
    mem[l][b] = expect[l][b]
  end end "final memory differs from program order";
  reset();
end;

startstate "reset"
begin
  reset();
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "a line is open in at most one slot"
  forall s : slot_t do forall t : slot_t do
    (s != t & slot[s].state = OPEN & slot[t].state = OPEN)
      -> slot[s].line != slot[t].line
  end end;

invariant "dependencies point to older slots not yet picked"
  forall s : slot_t do forall d : slot_t do
    (pending(s) & slot[s].dep[d])
      -> (pending(d) & slot[d].age < slot[s].age)
  end end;

invariant "memory equals program order whenever the buffer is empty"
  quiescent() -> (forall l : line_t do forall b : byte_t do
    mem[l][b] = expect[l][b]
  end end);
