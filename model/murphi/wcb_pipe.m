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
  --   3  the hit compare in S1 has no bypass of the beat in S2
  --   4  a held S1 beat keeps its tag words instead of reading them again
  --   5  the last-write bypass adds a compare instead of replacing the word
  --   6  a beat stalled without a way never looks at the live bits again
  --   7  the outstanding count runs from the AW handshake, not the grant
  --   8  flush ready uses the current outstanding count, not the next one
  --   9  the drain reads a slot's macros at the grant edge (P1 skipped)
  --  10  a takeover leaves the old slot as owner of the tag entry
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

  -- lookup result of a write beat, undefined for a flush
  s2_t : record
    beat       : beat_t;
    match      : boolean;
    match_slot : slot_t;
    way_ok     : boolean;
    way        : bank_t;
  end;

  -- tag write of the last edge
  write_t : record
    valid : boolean;
    bank  : bank_t;
    index : index_t;
    line  : line_t;
    slot  : slot_t;
  end;

  -- Owner marks a slot whose tag entry still points to it. Read marks a
  -- draining slot whose macros have been read.
  slot_rec : record
    state : state_t;
    line  : line_t;
    owner : boolean;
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

  -- drain stage, the slot in P1 and the line read from it in P2 and the
  -- AW and W slice
  drain_t : record
    valid : boolean;
    slot  : slot_t;
    flush : boolean;
    line  : line_t;
    data  : array [byte_t] of value_t;
    ids   : array [id_t] of boolean;
  end;

  free_t : record
    valid : boolean;
    slot  : slot_t;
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
  last : write_t;

  -- tables
  tag     : array [bank_t] of array [index_t] of tag_t;
  live    : array [bank_t] of array [index_t] of boolean;
  slot    : array [slot_t] of slot_rec;
  ready_q : array [slot_t] of boolean;

  -- drain
  p1          : drain_t;
  p2          : drain_t;
  p3          : array [0..1] of drain_t;
  free_q      : free_t;
  done_q      : done_t;
  b_q         : boolean;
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

-- Bank 0 maps every line to entry 0, bank 1 maps lines 0 and 2 to entry 0.
-- Lines 1 and 2 can then hold both entries of line 0, which stalls it for a
-- way.
function hash(b : bank_t; l : line_t) : index_t;
begin
  if b = 0 then
    return 0;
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

function none_free() : boolean;
begin
  return !(exists s : slot_t do slot[s].state = FREE end);
end;

function quiescent() : boolean;
begin
  return !s0.valid & !s1.beat.valid & !s2.beat.valid
       & (forall s : slot_t do slot[s].state = FREE end)
       & !p1.valid & !p2.valid & !p3[0].valid & !free_q.valid & !done_q.valid
       & !b_q & noc_count = 0 & outstanding = 0 & flushes_waiting = 0;
end;

-- A relaxed beat in S2 whose line is open in the slot it found
function merge_hit() : boolean;
begin
  return s2.beat.valid & s2.beat.kind = RELAXED & s2.match
       & slot[s2.match_slot].state = OPEN;
end;

-- A beat in S2 that needs a slot stalls when none is free, and a write also
-- when it holds no way.
function stall() : boolean;
begin
  if !s2.beat.valid | merge_hit() then
    return false;
  end;
  return none_free() | (s2.beat.kind != FLUSH & !s2.way_ok);
end;

-- S1 takes a new beat when it is empty or S2 moves
function s1_ready() : boolean;
begin
  return !s1.beat.valid | !s2.beat.valid | !stall();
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
  if slot[s].owner then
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
  clear_drain(p3[0]);
  clear_drain(p3[1]);
  undefine free_q;
  free_q.valid := false;
  undefine done_q;
  done_q.valid := false;
  b_q := false;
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
  -- pick and drain
  grant_valid : boolean;
  g           : slot_t;
  grant_flush : boolean;
  drain_ready : boolean;
  p1_moves    : boolean;
  p2_moves    : boolean;
  idle_next   : boolean;
  count_now   : count_t;
  pending_now : slot_n;

  -- S2
  stalled     : boolean;
  s2_moves    : boolean;
  s1_moves    : boolean;
  close_all   : boolean;
  merge_valid : boolean;
  m           : slot_t;
  alloc_valid : boolean;
  alloc_found : boolean;
  n           : slot_t;
  tag_write   : boolean;
  way_bank    : bank_t;
  way_index   : index_t;
  after_valid : boolean;
  retry_ok    : boolean;
  retry_bank  : bank_t;

  -- S1
  i         : index_t;
  next_s2   : s2_t;
  word      : array [bank_t] of tag_t;
  now_valid : boolean;
  now_hit   : boolean;
  now_here  : boolean;
  last_here : boolean;
  hit       : boolean;
  hits      : 0..BANKS;
  hit_bank  : bank_t;
  hit_slot  : slot_t;
  free_ok   : boolean;
  free_bank : bank_t;
begin
  count_now := outstanding;

  -- flush completion seen at the port
  if done_q.valid then
    flush_complete(done_q.id);
  end;

  -- AXI handshake and B response
  if axi then
    axi_write(p3[0]);
  end;
  if bresp then
    if outstanding - (b_q ? 1 : 0) <= 0 then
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
  p2_moves := p2.valid & !p3[1].valid;
  p1_moves := p1.valid & (!p2.valid | !p3[1].valid);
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
  s2_moves := !s2.beat.valid | !stalled;
  s1_moves := !s1.beat.valid | s2_moves;
  close_all := s2.beat.valid & s2.beat.kind != RELAXED;
  merge_valid := merge_hit();
  if merge_valid then
    m := s2.match_slot;
  end;
  alloc_valid := s2.beat.valid & !merge_valid & !stalled;
  alloc_found := false;
  if alloc_valid then
    for s : slot_t do
      if slot[s].state = FREE & !alloc_found then
        alloc_found := true;
        n := s;
      end;
    end;
  end;
  tag_write := alloc_valid & s2.beat.kind != FLUSH;
  after_valid := false;
  if alloc_valid & s2.beat.kind = RELAXED & s2.match then
    after_valid := slot[s2.match_slot].state = CLOSED;
  end;
  if tag_write then
    way_bank := s2.way;
    way_index := hash(way_bank, s2.beat.line);
    if live[way_bank][way_index] then
      assert s2.match & tag[way_bank][way_index].line = s2.beat.line
        "allocation into a live tag entry of another line";
    end;
  end;

  -- way retry of a write stalled without a way, from the live bits
  retry_ok := false;
  if stalled & s2.beat.kind != FLUSH then
    if !s2.way_ok then
      for b : bank_t do
        if !retry_ok & !live[b][hash(b, s2.beat.line)] then
          retry_ok := true;
          retry_bank := b;
        end;
      end;
    end;
  end;

  -- S1: compare of the words with both bypasses, and the way choice
  undefine next_s2;
  next_s2.beat := s1.beat;
  if s2_moves & s1.beat.valid & s1.beat.kind != FLUSH then
    now_valid := s2.beat.valid & s2.beat.kind != FLUSH;
    now_hit := FAULT != 3 & now_valid & s2.beat.line = s1.beat.line;
    hits := 0;
    free_ok := false;
    for b : bank_t do
      i := hash(b, s1.beat.line);
      last_here := last.valid & last.bank = b & last.index = i;
      if FAULT = 5 then
        hit := false;
        if live[b][i] & !isundefined(s1.word[b].line) then
          if s1.word[b].line = s1.beat.line then
            hit := true;
            hit_slot := s1.word[b].slot;
          end;
        end;
        if live[b][i] & last_here then
          if last.line = s1.beat.line then
            hit := true;
            hit_slot := last.slot;
          end;
        end;
      elsif last_here then
        hit := live[b][i] & last.line = s1.beat.line;
        if hit then
          hit_slot := last.slot;
        end;
      else
        hit := live[b][i] & s1.word[b].line = s1.beat.line;
        if hit then
          hit_slot := s1.word[b].slot;
        end;
      end;
      if hit then
        hits := hits + 1;
        hit_bank := b;
      end;

      -- lowest free way, not the one that S2 allocates
      now_here := FAULT != 2 & now_valid & s2.way = b & hash(b, s2.beat.line) = i;
      if !free_ok & !live[b][i] & !now_here then
        free_ok := true;
        free_bank := b;
      end;
    end;
    assert hits <= 1 "a line hits in two tag entries";

    if now_hit then
      next_s2.match := true;
      if merge_valid then
        next_s2.match_slot := m;
      else
        next_s2.match_slot := n;
      end;
      next_s2.way_ok := true;
      next_s2.way := s2.way;
    elsif hits = 1 then
      next_s2.match := true;
      next_s2.match_slot := hit_slot;
      next_s2.way_ok := true;
      next_s2.way := hit_bank;
    else
      next_s2.match := false;
      next_s2.way_ok := free_ok;
      if free_ok then
        next_s2.way := free_bank;
      end;
    end;
  end;

  -- Tag read at this edge, before its write: S0's beat when S1 takes it,
  -- else the held S1 beat again
  undefine word;
  if s1_moves then
    if s0.valid & s0.kind != FLUSH then
      for b : bank_t do
        word[b] := tag[b][hash(b, s0.line)];
      end;
    end;
  elsif s1.beat.kind != FLUSH then
    if FAULT = 4 then
      word := s1.word;
    else
      for b : bank_t do
        word[b] := tag[b][hash(b, s1.beat.line)];
      end;
    end;
  end;

  -- writes_idle_next, ignoring this cycle's grant
  idle_next := outstanding = 0 | (outstanding = 1 & b_q);

  -- clock edge

  -- B registered, then the outstanding count
  if b_q & outstanding > 0 then
    outstanding := outstanding - 1;
  end;
  b_q := bresp;
  if axi & FAULT = 7 then
    outstanding := outstanding + 1;
  end;

  -- drain pipeline: P3, the free, P2, P1 and the grant
  if axi then
    p3[0] := p3[1];
    clear_drain(p3[1]);
  end;
  if free_q.valid then
    free_slot(free_q.slot);
  end;
  undefine free_q;
  free_q.valid := false;
  if p2_moves then
    if p3[0].valid then
      p3[1] := p2;
    else
      p3[0] := p2;
    end;
    clear_drain(p2);
  end;
  undefine done_q;
  done_q.valid := false;
  if p1_moves then
    free_q.valid := true;
    free_q.slot := p1.slot;
    if p1.flush then
      for x : id_t do
        if !isundefined(held_in[x]) then
          if held_in[x] = p1.slot then
            done_q.valid := true;
            done_q.id := x;
            undefine held_in[x];
          end;
        end;
      end;
    elsif FAULT = 9 then
      p2 := p1;
      undefine p2.slot;
    else
      read_slot(p2, p1.slot);
    end;
    clear_drain(p1);
  end;
  if grant_valid then
    p1.valid := true;
    p1.slot := g;
    p1.flush := grant_flush;
    if FAULT = 9 & !grant_flush then
      read_slot(p1, g);
    end;
    if !grant_flush & FAULT != 7 then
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

  -- A write for a line with a live entry takes the entry over, and the old
  -- slot then frees without clearing the live bit.
  if tag_write & s2.match & FAULT != 10 then
    if slot[s2.match_slot].state != FREE then
      slot[s2.match_slot].owner := false;
      undefine slot[s2.match_slot].bank;
      undefine slot[s2.match_slot].index;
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
      slot[n].dep[s2.match_slot] := true;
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
    slot[n].owner := tag_write;
    if tag_write then
      slot[n].bank := way_bank;
      slot[n].index := way_index;
      tag[way_bank][way_index].line := s2.beat.line;
      tag[way_bank][way_index].slot := n;
      live[way_bank][way_index] := true;
    end;
    held_in[s2.beat.id] := n;
  end;

  -- last tag write, for the S1 bypass of the next cycle
  undefine last;
  last.valid := tag_write;
  if tag_write then
    last.bank := way_bank;
    last.index := way_index;
    last.line := s2.beat.line;
    last.slot := n;
  end;

  -- pipeline registers
  if s2_moves then
    s2 := next_s2;
    if !s2.beat.valid then
      undefine s2;
      s2.beat.valid := false;
    end;
  elsif s2.beat.kind != FLUSH & !s2.way_ok & FAULT != 6 then
    s2.way_ok := retry_ok;
    if retry_ok then
      s2.way := retry_bank;
    end;
  end;
  if s1_moves then
    s1.beat := s0;
    clear_beat(s0);
  end;
  s1.word := word;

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
  for s : slot_t do
    ready_q[s] := (slot[s].state = CLOSED
                   | (EARLY_CLOSE = 1 & slot[s].state = OPEN & none_free()))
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
  return (axi -> p3[0].valid)
       & (bresp -> noc_count > 0)
       & ((offer = 1 | offer_strict(offer)) -> fences_sent < FENCES)
       & (offer != 0 -> (next_id <= BEATS & (!s0.valid | s1_ready())));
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

invariant "a live tag points to a slot that owns it"
  forall b : bank_t do forall i : index_t do
    live[b][i] ->
      (slot[tag[b][i].slot].state != FREE
       & slot[tag[b][i].slot].owner
       & slot[tag[b][i].slot].bank = b
       & slot[tag[b][i].slot].index = i
       & slot[tag[b][i].slot].line = tag[b][i].line
       & hash(b, tag[b][i].line) = i)
  end end;

invariant "an owner finds its tag entry live and pointing to it"
  forall s : slot_t do
    (slot[s].state != FREE & slot[s].owner)
      -> (live[slot[s].bank][slot[s].index]
          & tag[slot[s].bank][slot[s].index].slot = s)
  end;

invariant "a line is live in at most one tag entry"
  forall b : bank_t do forall i : index_t do
  forall c : bank_t do forall j : index_t do
    (live[b][i] & live[c][j] & (b != c | i != j))
      -> tag[b][i].line != tag[c][j].line
  end end end end;

invariant "dependencies point to older slots not yet picked"
  forall s : slot_t do forall d : slot_t do
    (pending(s) & slot[s].dep[d])
      -> (pending(d) & slot[d].age < slot[s].age)
  end end;

invariant "memory equals program order whenever the buffer is empty"
  quiescent() -> (forall l : line_t do forall x : byte_t do
    isundefined(expect[l][x])
  end end);
