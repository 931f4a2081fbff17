-- ============================================================================
-- wcb_pipe.m  Lookup pipeline S0 to S2 and the pick, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS   : 3;
  BANKS   : 2;
  ENTRIES : 2;
  LINES   : 3;
  BYTES   : 2;
  BEATS   : 4;
  FENCES  : 1;
  TIMEOUT : 2;
  OFFERS  : 2 + 4 * LINES;

  -- 1 adds the early-close change: while no slot is free, open slots count
  -- as ready to the pick.
  EARLY_CLOSE : 0;

  -- Fault switch, 0 for the design:
  --   1  a dependency set wins over the grant's column clear
  --   2  the way choice in S1 ignores the way that S2 allocates
  --   3  the hit compare in S1 has no bypass of S2's allocation
  --   4  the last-allocation register reloads while the pipeline is stalled
  --   5  the bypasses add a compare instead of replacing the stale tag word
  --   6  a stalled beat keeps the way chosen before the stall
  --   7  the outstanding count runs from the AW handshake, not the grant
  --   8  flush ready uses the current outstanding count, not the next one
  --   9  the drain reads a slot's macros at the grant edge (P1 skipped)
  FAULT : 0;

type
  slot_t  : 0..SLOTS-1;
  slot_n  : 0..SLOTS;
  bank_t  : 0..BANKS-1;
  index_t : 0..ENTRIES-1;
  line_t  : 0..LINES-1;
  byte_t  : scalarset(BYTES);
  id_t    : 1..BEATS;
  value_t : 0..BEATS;
  count_t : 0..BEATS;
  timer_t : 0..TIMEOUT-1;
  kind_t  : enum { RELAXED, STRICT, FLUSH };
  state_t : enum { FREE, OPEN, CLOSED, DRAINING };

  beat_t : record
    valid  : boolean;
    kind   : kind_t;
    line   : line_t;
    enable : array [byte_t] of boolean;
    id     : id_t;
  end;

  -- word of a tag macro entry
  tag_t : record
    line : line_t;
    slot : slot_t;
  end;

  s1_t : record
    beat : beat_t;
    word : array [bank_t] of tag_t;
  end;

  s2_t : record
    beat     : beat_t;
    hit      : array [bank_t] of boolean;
    hit_slot : array [bank_t] of slot_t;
    way_ok   : boolean;
    way      : bank_t;
  end;

  alloc_t : record
    valid : boolean;
    bank  : bank_t;
    index : index_t;
    line  : line_t;
    slot  : slot_t;
  end;

  -- read marks a draining slot whose macros have been read
  slot_rec : record
    state : state_t;
    line  : line_t;
    bank  : bank_t;
    index : index_t;
    timer : timer_t;
    fence : boolean;
    flush : boolean;
    data  : array [byte_t] of value_t;
    dep   : array [slot_t] of boolean;
    age   : slot_t;
    read  : boolean;
  end;

  -- drain stage, slot kept in P2 until the slot is freed
  drain_t : record
    valid : boolean;
    slot  : slot_t;
    flush : boolean;
    line  : line_t;
    data  : array [byte_t] of value_t;
    ids   : array [id_t] of boolean;
  end;

  done_t : record
    valid : boolean;
    id    : id_t;
  end;

var
  -- transaction layer
  next_id         : 1..BEATS+1;
  fences_sent     : 0..FENCES;
  flushes_waiting : 0..FENCES;
  -- Last write accepted to each byte, until it reaches memory. Memory then
  -- reads 0, and a new write to the byte sets it below its own id, so that a
  -- late older write still fails the order check.
  expect          : array [line_t] of array [byte_t] of value_t;

  -- lookup pipeline
  s0   : beat_t;
  s1   : s1_t;
  s2   : s2_t;
  last : alloc_t;

  -- tables
  tag     : array [bank_t] of array [index_t] of tag_t;
  live    : array [bank_t] of array [index_t] of boolean;
  slot    : array [slot_t] of slot_rec;
  ready_q : array [slot_t] of boolean;

  -- drain
  p1          : drain_t;
  p2          : drain_t;
  p3          : drain_t;
  done_q      : done_t;
  outstanding : count_t;

  -- NoC: writes awaiting their B response, oldest first
  noc       : array [0..BEATS-1] of array [id_t] of boolean;
  noc_count : count_t;
  mem       : array [line_t] of array [byte_t] of value_t;

  -- ghost record of each beat, kind_of undefined once the beat is finished
  -- (a write with its B response, a flush with tl_flush_done)
  kind_of : array [id_t] of kind_t;
  held_in : array [id_t] of slot_t;
  issued  : array [id_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

-- Bank 0 maps lines 0 and 1 to entry 0, bank 1 maps lines 0 and 2 to entry 0,
-- so every pair of lines collides in one bank.
function hash(b : bank_t; l : line_t) : index_t;
begin
  if b = 0 then
    return (l = 2 ? 1 : 0);
  else
    return (l = 1 ? 1 : 0);
  end;
end;

function offer_strict(offer : 0..OFFERS-1) : boolean;
begin
  return offer >= 2 & (offer - 2) % 4 >= 2;
end;

function pending(s : slot_t) : boolean;
begin
  return slot[s].state = OPEN | slot[s].state = CLOSED;
end;

function full_line(b : beat_t) : boolean;
begin
  return forall x : byte_t do b.enable[x] end;
end;

function quiescent() : boolean;
begin
  return !s0.valid & !s1.beat.valid & !s2.beat.valid
       & (forall s : slot_t do slot[s].state = FREE end)
       & !p1.valid & !p2.valid & !p3.valid & !done_q.valid
       & noc_count = 0 & outstanding = 0 & flushes_waiting = 0;
end;

-- A stalled beat in S2: a miss that finds no free slot, or a relaxed miss
-- that holds no free way.
function stall() : boolean;
var has_open : boolean;
begin
  if !s2.beat.valid then
    return false;
  end;
  if s2.beat.kind = RELAXED then
    has_open := false;
    for b : bank_t do
      if s2.hit[b] then
        if slot[s2.hit_slot[b]].state = OPEN then
          has_open := true;
        end;
      end;
    end;
    if has_open then
      return false;
    end;
    return !(exists s : slot_t do slot[s].state = FREE end) | !s2.way_ok;
  end;
  return !(exists s : slot_t do slot[s].state = FREE end);
end;

procedure clear_beat(var b : beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_drain(var d : drain_t);
begin
  undefine d;
  d.valid := false;
end;

procedure free_slot(s : slot_t);
begin
  if !slot[s].fence then
    live[slot[s].bank][slot[s].index] := false;
    if FAULT != 5 then
      undefine tag[slot[s].bank][slot[s].index];
    end;
  end;
  undefine slot[s];
  slot[s].state := FREE;
end;

procedure reset();
begin
  next_id := 1;
  fences_sent := 0;
  flushes_waiting := 0;
  for l : line_t do
    for x : byte_t do
      mem[l][x] := 0;
    end;
  end;
  clear_beat(s0);
  undefine s1;
  s1.beat.valid := false;
  undefine s2;
  s2.beat.valid := false;
  undefine last;
  last.valid := false;
  undefine tag;
  for b : bank_t do
    for i : index_t do
      live[b][i] := false;
    end;
  end;
  for s : slot_t do
    undefine slot[s];
    slot[s].state := FREE;
    ready_q[s] := false;
  end;
  clear_drain(p1);
  clear_drain(p2);
  clear_drain(p3);
  undefine done_q;
  done_q.valid := false;
  outstanding := 0;
  undefine noc;
  noc_count := 0;
  undefine expect;
  undefine kind_of;
  undefine held_in;
  undefine issued;
end;

-- Macro read of a slot at this edge, before any write made in the same edge
procedure read_slot(var d : drain_t; s : slot_t);
begin
  d.valid := true;
  d.slot := s;
  d.flush := false;
  d.line := slot[s].line;
  d.data := slot[s].data;
  for x : id_t do
    d.ids[x] := false;
    if !isundefined(held_in[x]) then
      if held_in[x] = s then
        d.ids[x] := true;
        undefine held_in[x];
      end;
    end;
  end;
  slot[s].read := true;
end;

-- ----------------------------------------------------------------------------
-- Port checks
-- ----------------------------------------------------------------------------

procedure axi_write(d : drain_t);
begin
  for x : id_t do
    if d.ids[x] then
      for w : id_t do
        if w < x & !isundefined(kind_of[w]) then
          if kind_of[x] = STRICT & kind_of[w] != FLUSH then
            assert !isundefined(issued[w])
              "strict write issued ahead of an earlier write";
          end;
          if kind_of[w] = STRICT then
            assert !isundefined(issued[w])
              "write issued ahead of an earlier strict write";
          end;
          assert kind_of[w] != FLUSH "write issued ahead of an earlier flush";
        end;
      end;
      issued[x] := true;
    end;
  end;
  for x : byte_t do
    if !isundefined(d.data[x]) then
      assert !isundefined(expect[d.line][x]) & mem[d.line][x] < d.data[x]
        "byte overwritten by an earlier write or written twice";
      mem[d.line][x] := d.data[x];
      if expect[d.line][x] = d.data[x] then
        mem[d.line][x] := 0;
        undefine expect[d.line][x];
      end;
    end;
  end;
  noc[noc_count] := d.ids;
  noc_count := noc_count + 1;
end;

procedure flush_complete(f : id_t);
begin
  if flushes_waiting = 0 then
    error "tl_flush_done with no flush outstanding";
  end;
  for w : id_t do
    if w < f & !isundefined(kind_of[w]) then
      if kind_of[w] = FLUSH then
        error "flushes complete out of order";
      else
        error "tl_flush_done before an earlier write has its B response";
      end;
    end;
  end;
  undefine kind_of[f];
  flushes_waiting := flushes_waiting - 1;
end;

-- ----------------------------------------------------------------------------
-- One core_clk cycle
-- ----------------------------------------------------------------------------

procedure cycle(offer : 0..OFFERS-1; enable : array [byte_t] of boolean;
                axi : boolean; bresp : boolean);
var
  -- pick
  grant_valid : boolean;
  g           : slot_t;
  grant_flush : boolean;
  drain_ready : boolean;
  p1_moves    : boolean;
  p2_moves    : boolean;
  idle_next   : boolean;
  count_now   : count_t;
  none_free   : boolean;

  -- S2
  stalled     : boolean;
  close_all   : boolean;
  merge_valid : boolean;
  m           : slot_t;
  alloc_valid : boolean;
  alloc_found : boolean;
  n           : slot_t;
  way_valid   : boolean;
  way_bank    : bank_t;
  way_index   : index_t;
  after_valid : boolean;
  after       : slot_t;
  pending_now : slot_n;

  -- S1
  i        : index_t;
  next_s2  : s2_t;
  word     : array [bank_t] of tag_t;
begin
  count_now := outstanding;

  -- flush completion seen at the port
  if done_q.valid then
    flush_complete(done_q.id);
  end;

  -- AXI handshake and B response
  if axi then
    axi_write(p3);
  end;
  if bresp then
    if outstanding = 0 then
      error "B response with no write outstanding";
    end;
    for x : id_t do
      if noc[0][x] then
        undefine kind_of[x];
        undefine issued[x];
      end;
    end;
    for k : 0..BEATS-2 do
      if k + 1 < noc_count then
        noc[k] := noc[k + 1];
      end;
    end;
    noc_count := noc_count - 1;
    undefine noc[noc_count];
  end;

  -- drain stage moves, ready from registered state only
  p2_moves := p2.valid & !p3.valid;
  p1_moves := p1.valid & (p1.flush | !p2.valid | p2_moves);
  drain_ready := !p1.valid | p1_moves;

  -- P0: oldest ready slot
  grant_valid := false;
  if drain_ready then
    for s : slot_t do
      if ready_q[s] then
        if !grant_valid then
          grant_valid := true;
          g := s;
        elsif slot[s].age < slot[g].age then
          g := s;
        end;
      end;
    end;
  end;
  if grant_valid then
    assert slot[g].state = CLOSED | (EARLY_CLOSE = 1 & slot[g].state = OPEN)
      "grant of a slot that is not closed";
    assert !(exists d : slot_t do slot[g].dep[d] end)
      "grant of a slot with a dependency";
    grant_flush := slot[g].flush;
  else
    grant_flush := false;
  end;

  -- S2: merge, allocate or stall, from the registered slot state
  stalled := stall();
  close_all := false;
  merge_valid := false;
  alloc_valid := false;
  alloc_found := false;
  way_valid := false;
  after_valid := false;
  if s2.beat.valid then
    if s2.beat.kind = RELAXED then
      for b : bank_t do
        if s2.hit[b] & !merge_valid then
          if slot[s2.hit_slot[b]].state = OPEN then
            merge_valid := true;
            m := s2.hit_slot[b];
          end;
        end;
      end;
      if !merge_valid then
        for b : bank_t do
          if s2.hit[b] & !after_valid then
            if slot[s2.hit_slot[b]].state = CLOSED then
              after_valid := true;
              after := s2.hit_slot[b];
            end;
          end;
        end;
      end;
    else
      close_all := true;
    end;
    if !merge_valid & !stalled then
      alloc_valid := true;
      for s : slot_t do
        if slot[s].state = FREE & !alloc_found then
          alloc_found := true;
          n := s;
        end;
      end;
      if s2.beat.kind = RELAXED then
        way_valid := true;
        way_bank := s2.way;
        way_index := hash(s2.way, s2.beat.line);
      end;
    end;
  end;

  -- S1: four-way compare with both bypasses, and the way choice
  undefine next_s2;
  next_s2.beat := s1.beat;
  if s1.beat.valid & s1.beat.kind = RELAXED then
    next_s2.way_ok := false;
    for b : bank_t do
      i := hash(b, s1.beat.line);

      -- hit
      if FAULT = 5 then
        next_s2.hit[b] := false;
        if live[b][i] & !isundefined(s1.word[b].line) then
          if s1.word[b].line = s1.beat.line then
            next_s2.hit[b] := true;
            next_s2.hit_slot[b] := s1.word[b].slot;
          end;
        end;
        if last.valid & last.bank = b & last.index = i & live[b][i]
           & last.line = s1.beat.line then
          next_s2.hit[b] := true;
          next_s2.hit_slot[b] := last.slot;
        end;
        if way_valid & way_bank = b & way_index = i
           & s2.beat.line = s1.beat.line then
          next_s2.hit[b] := true;
          next_s2.hit_slot[b] := n;
        end;
      elsif way_valid & way_bank = b & way_index = i & FAULT != 3 then
        next_s2.hit[b] := s2.beat.line = s1.beat.line;
        next_s2.hit_slot[b] := n;
      elsif last.valid & last.bank = b & last.index = i then
        next_s2.hit[b] := live[b][i] & last.line = s1.beat.line;
        next_s2.hit_slot[b] := last.slot;
      else
        next_s2.hit[b] := live[b][i] & s1.word[b].line = s1.beat.line;
        if next_s2.hit[b] then
          next_s2.hit_slot[b] := s1.word[b].slot;
        end;
      end;
      if !next_s2.hit[b] then
        undefine next_s2.hit_slot[b];
      end;

      -- lowest free way
      if !next_s2.way_ok & !live[b][i]
         & !(FAULT != 2 & way_valid & way_bank = b & way_index = i) then
        next_s2.way_ok := true;
        next_s2.way := b;
      end;
    end;
  end;

  -- tag read of S0's beat, before this edge's write
  undefine word;
  if s0.valid & s0.kind = RELAXED then
    for b : bank_t do
      word[b] := tag[b][hash(b, s0.line)];
    end;
  end;

  -- writes_idle_next, ignoring this cycle's grant
  idle_next := outstanding - (bresp ? 1 : 0) + (FAULT = 7 & axi ? 1 : 0) = 0;

  -- clock edge

  -- B and the outstanding count
  if axi then
    if FAULT = 7 then
      outstanding := outstanding + 1;
    end;
  end;
  if bresp then
    if outstanding > 0 then
      outstanding := outstanding - 1;
    end;
  end;

  -- drain pipeline: P3, the P2 free, the P1 read, the grant
  if axi then
    clear_drain(p3);
  end;
  if p2.valid & !isundefined(p2.slot) then
    free_slot(p2.slot);
    undefine p2.slot;
  end;
  if p2_moves then
    p3 := p2;
    clear_drain(p2);
  end;
  if p1_moves then
    if p1.flush then
      free_slot(p1.slot);
    elsif FAULT = 9 then
      p2 := p1;
    else
      read_slot(p2, p1.slot);
    end;
    clear_drain(p1);
  end;
  undefine done_q;
  done_q.valid := false;
  if grant_valid then
    p1.valid := true;
    p1.slot := g;
    p1.flush := grant_flush;
    if FAULT = 9 & !grant_flush then
      read_slot(p1, g);
    end;
    if grant_flush then
      for x : id_t do
        if !isundefined(held_in[x]) then
          if held_in[x] = g then
            done_q.valid := true;
            done_q.id := x;
            undefine held_in[x];
          end;
        end;
      end;
    elsif FAULT != 7 then
      outstanding := outstanding + 1;
    end;
  end;

  -- pick: state, column clear, age
  pending_now := 0;
  for s : slot_t do
    if pending(s) then
      pending_now := pending_now + 1;
    end;
  end;
  if grant_valid then
    for s : slot_t do
      if pending(s) & s != g then
        slot[s].dep[g] := false;
        if slot[s].age > slot[g].age then
          slot[s].age := slot[s].age - 1;
        end;
      end;
    end;
    slot[g].state := DRAINING;
    if isundefined(slot[g].read) then
      slot[g].read := false;
    end;
    undefine slot[g].timer;
    undefine slot[g].dep;
    undefine slot[g].age;
    pending_now := pending_now - 1;
  end;

  -- combining timeout, counted from allocation
  for s : slot_t do
    if slot[s].state = OPEN then
      if slot[s].timer = TIMEOUT - 1 then
        slot[s].state := CLOSED;
        undefine slot[s].timer;
      else
        slot[s].timer := slot[s].timer + 1;
      end;
    end;
  end;

  -- S2 actions
  if close_all then
    for s : slot_t do
      if slot[s].state = OPEN then
        slot[s].state := CLOSED;
        undefine slot[s].timer;
      end;
    end;
  end;
  if merge_valid then
    assert slot[m].state != FREE & slot[m].line = s2.beat.line
      "merge into a slot of another line";
    assert isundefined(slot[m].read) | !slot[m].read
      "merge into a slot whose macros have been read";
    for x : byte_t do
      if s2.beat.enable[x] then
        slot[m].data[x] := s2.beat.id;
      end;
    end;
    held_in[s2.beat.id] := m;
    if full_line(s2.beat) & slot[m].state = OPEN then
      slot[m].state := CLOSED;
      undefine slot[m].timer;
    end;
  end;
  if alloc_valid then
    -- dependency row from the registered pending set, then the column clear
    for d : slot_t do
      if d = n then
        slot[n].dep[d] := false;
      elsif s2.beat.kind != RELAXED then
        slot[n].dep[d] := slot[d].state = OPEN | slot[d].state = CLOSED
                          | (grant_valid & d = g);
      elsif (slot[d].state = OPEN | slot[d].state = CLOSED
             | (grant_valid & d = g)) then
        slot[n].dep[d] := slot[d].fence;
      else
        slot[n].dep[d] := false;
      end;
    end;
    if after_valid then
      slot[n].dep[after] := true;
    end;
    if grant_valid & FAULT != 1 then
      slot[n].dep[g] := false;
    end;
    slot[n].age := pending_now;
    slot[n].fence := s2.beat.kind != RELAXED;
    slot[n].flush := s2.beat.kind = FLUSH;
    if s2.beat.kind != FLUSH then
      slot[n].line := s2.beat.line;
      for x : byte_t do
        if s2.beat.enable[x] then
          slot[n].data[x] := s2.beat.id;
        end;
      end;
    end;
    if s2.beat.kind != RELAXED | full_line(s2.beat) then
      slot[n].state := CLOSED;
    else
      slot[n].state := OPEN;
      slot[n].timer := 0;
    end;
    if way_valid then
      assert !live[way_bank][way_index] "allocation into a live tag entry";
      slot[n].bank := way_bank;
      slot[n].index := way_index;
      tag[way_bank][way_index].line := s2.beat.line;
      tag[way_bank][way_index].slot := n;
      live[way_bank][way_index] := true;
    end;
    held_in[s2.beat.id] := n;
  end;

  -- pipeline registers
  if !stalled then
    if way_valid then
      last.valid := true;
      last.bank := way_bank;
      last.index := way_index;
      last.line := s2.beat.line;
      last.slot := n;
    else
      undefine last;
      last.valid := false;
    end;
    s2 := next_s2;
    if !s2.beat.valid then
      undefine s2;
      s2.beat.valid := false;
    end;
    s1.beat := s0;
    s1.word := word;
  else
    -- replay of the way choice from the live bits
    if s2.beat.kind = RELAXED & FAULT != 6 then
      s2.way_ok := false;
      undefine s2.way;
      for b : bank_t do
        if !s2.way_ok & !live[b][hash(b, s2.beat.line)] then
          s2.way_ok := true;
          s2.way := b;
        end;
      end;
    end;
    if FAULT = 4 then
      undefine last;
      last.valid := false;
    end;
  end;
  if !stalled then
    clear_beat(s0);
  end;

  -- transaction layer beat into S0
  if offer != 0 then
    s0.valid := true;
    s0.id := next_id;
    if offer = 1 then
      s0.kind := FLUSH;
      flushes_waiting := flushes_waiting + 1;
      fences_sent := fences_sent + 1;
    else
      if offer_strict(offer) then
        s0.kind := STRICT;
        fences_sent := fences_sent + 1;
      else
        s0.kind := RELAXED;
      end;
      s0.line := (offer - 2) / 4;
      for x : byte_t do
        s0.enable[x] := enable[x];
        if s0.enable[x] then
          if isundefined(expect[s0.line][x]) then
            mem[s0.line][x] := next_id - 1;
          end;
          expect[s0.line][x] := next_id;
        end;
      end;
    end;
    kind_of[next_id] := s0.kind;
    next_id := next_id + 1;
  end;

  -- registered ready vector from the state after this edge
  none_free := !(exists s : slot_t do slot[s].state = FREE end);
  for s : slot_t do
    ready_q[s] := (slot[s].state = CLOSED
                   | (EARLY_CLOSE = 1 & slot[s].state = OPEN & none_free))
                & !(exists d : slot_t do slot[s].dep[d] end);
    if ready_q[s] & slot[s].flush then
      if FAULT = 8 then
        ready_q[s] := count_now = 0;
      else
        ready_q[s] := idle_next & !(grant_valid & !grant_flush);
      end;
    end;
  end;
end;

function offer_ok(offer : 0..OFFERS-1; axi : boolean; bresp : boolean) : boolean;
begin
  return (axi -> p3.valid)
       & (bresp -> noc_count > 0)
       & ((offer = 1 | offer_strict(offer)) -> fences_sent < FENCES)
       & (offer != 0 -> (next_id <= BEATS & !stall()));
end;

function offer_partial(offer : 0..OFFERS-1) : boolean;
begin
  return offer >= 2 & (offer - 2) % 2 = 0;
end;

-- offer 0 is no beat and 1 a flush. Above that, each line has a relaxed
-- and a strict write of one byte and of the whole line. axi is awready and
-- wready together, bresp a B response from the NoC.
ruleset offer : 0..OFFERS-1; axi : boolean; bresp : boolean do
  rule "cycle"
    !offer_partial(offer) & offer_ok(offer, axi, bresp)
  ==>
  var enable : array [byte_t] of boolean;
  begin
    for x : byte_t do
      enable[x] := true;
    end;
    cycle(offer, enable, axi, bresp);
  end;

  ruleset first : byte_t do
    rule "cycle with a partial beat"
      offer_partial(offer) & offer_ok(offer, axi, bresp)
    ==>
    var enable : array [byte_t] of boolean;
    begin
      for x : byte_t do
        enable[x] := x = first;
      end;
      cycle(offer, enable, axi, bresp);
    end;
  end;
end;

-- Returning to reset keeps a finished run from reading as a deadlock, so a
-- state whose only successor is itself is one.
rule "run complete"
  quiescent() & next_id > BEATS
==>
begin
  assert forall l : line_t do forall x : byte_t do
    isundefined(expect[l][x])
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

invariant "a live tag points to a slot that it owns"
  forall b : bank_t do forall i : index_t do
    live[b][i] ->
      (slot[tag[b][i].slot].state != FREE
       & !slot[tag[b][i].slot].fence
       & slot[tag[b][i].slot].bank = b
       & slot[tag[b][i].slot].index = i
       & slot[tag[b][i].slot].line = tag[b][i].line)
  end end;

invariant "a slot in use holds a live tag or is a fence"
  forall s : slot_t do
    (slot[s].state != FREE & !slot[s].fence)
      -> (live[slot[s].bank][slot[s].index]
          & tag[slot[s].bank][slot[s].index].slot = s)
  end;

invariant "dependencies point to older slots not yet picked"
  forall s : slot_t do forall d : slot_t do
    (pending(s) & slot[s].dep[d])
      -> (pending(d) & slot[d].age < slot[s].age)
  end end;

invariant "memory equals program order whenever the buffer is empty"
  quiescent() -> (forall l : line_t do forall x : byte_t do
    isundefined(expect[l][x])
  end end);
