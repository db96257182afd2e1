-- Kalimba-LOD tag and edge-agreement pipeline, cycle by cycle
--
-- One rule firing is one clk edge. The state is the registers: the stage 6
-- output (fp) with the match vectors that edge agreement registers beside
-- it, the edge table, the stage 7 output (ea), the slot
-- tags and locks, the miss queue, the replay register, the stage 8 output
-- (s8), the stage 9 bank address register (s9) and front_hold. The inputs
-- of each cycle are the next hit or invalidation token, the freeze bit,
-- which fill the cache reports complete and which victim the LRU picks.
-- Fills may complete in any cycle after their slot is claimed, which covers
-- every L1 and decoder latency.

const
  SLOTS : 2;
  SUBTRIS : 2;
  ENTRIES : 2;
  QUEUE : 2;

  -- Planted faults, one at a time, for the self-test of the model
  --   1  the early search does not bypass the write of the hit ahead
  --   2  front_hold judged on this cycle's free slots and queue entries
  --      without a margin for this cycle's own claim
  --   3  a hit that joins a slot in the cycle its fill completes is queued
  --      as not ready
  --   4  front_hold does not cover a replay that takes the stage 8 register
  --   5  the lock of the hit in stage 9 is released in a frozen cycle
  --   6  an invalidation token does not clear the match vectors behind it
  BUG : 0;

type
  slot_t : scalarset(SLOTS);
  subtri_t : scalarset(SUBTRIS);
  entry_t : 0..ENTRIES - 1;
  queue_t : 0..QUEUE - 1;
  level_t : 0..1;
  lock_t : 0..QUEUE + 2;
  inflight_t : 0..QUEUE + 4;
  input_t : enum { NO_INPUT, HIT_INPUT, TOKEN_INPUT };

  key_t : record
    subtri : subtri_t;
    depth : level_t;
    edge : level_t;
  end;

  -- Stage 6 register. own and nbr are the match vectors found a cycle early.
  front_t : record
    valid : boolean;
    token : boolean;
    subtri : subtri_t;
    depth : level_t;
    has_nbr : boolean;
    nbr : subtri_t;
    own : array[entry_t] of boolean;
    near : array[entry_t] of boolean;
    expect : level_t;
  end;

  agreed_t : record
    valid : boolean;
    token : boolean;
    key : key_t;
  end;

  entry_rec_t : record
    valid : boolean;
    subtri : subtri_t;
    level : level_t;
  end;

  table_t : record
    entries : array[entry_t] of entry_rec_t;
    next : entry_t;
  end;

  read_t : record
    valid : boolean;
    slot : slot_t;
    key : key_t;
  end;

  slot_state_t : enum { INVALID, FILLING, VALID };

  slot_rec_t : record
    state : slot_state_t;
    drop : boolean;
    key : key_t;
    count : lock_t;
    content_ok : boolean;
    content : key_t;
  end;

  queue_rec_t : record
    valid : boolean;
    ready : boolean;
    slot : slot_t;
    key : key_t;
  end;

var
  fp : front_t;
  reference : table_t;
  table : table_t;
  ea : agreed_t;
  slots : array[slot_t] of slot_rec_t;
  queue : array[queue_t] of queue_rec_t;
  rp : read_t;
  s8 : read_t;
  s9 : read_t;
  front_hold : boolean;
  inflight : inflight_t;

-- Idle fields are left undefined so that states differ only in what matters

procedure idle_front(var f : front_t);
begin
  undefine f;
  f.valid := false;
end;

procedure idle_agreed(var a : agreed_t);
begin
  undefine a;
  a.valid := false;
end;

procedure idle_read(var r : read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure idle_queue(var q : queue_rec_t);
begin
  undefine q;
  q.valid := false;
end;

-- The RTL clears only the valid bits. Fault 6 needs the stale levels, the
-- checked model leaves them undefined.
procedure empty_table(var t : table_t);
begin
  if BUG = 6 then
    for e : entry_t do
      t.entries[e].valid := false;
    end;
    t.next := 0;
    return;
  end;
  for e : entry_t do
    undefine t.entries[e];
    t.entries[e].valid := false;
  end;
  t.next := 0;
end;

procedure idle_slot(var s : slot_rec_t);
begin
  undefine s;
  s.state := INVALID;
  s.drop := false;
  s.count := 0;
  s.content_ok := false;
end;

function matchable(s : slot_rec_t; k : key_t) : boolean;
begin
  return s.state != INVALID & !s.drop & s.key = k;
end;

function eligible(s : slot_rec_t) : boolean;
begin
  return s.state != FILLING & s.count = 0;
end;

function free_slots(t : array[slot_t] of slot_rec_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if eligible(t[s]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_entries(q : array[queue_t] of queue_rec_t) : 0..QUEUE;
var n : 0..QUEUE;
begin
  n := 0;
  for i : queue_t do
    if !q[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The edge table as the specification defines it: every hit, in
-- acceptance order, reads its neighbor's level and writes its own depth.
procedure reference_hit(var t : table_t; st : subtri_t; d : level_t; hn : boolean; n : subtri_t; var agreed : level_t);
var found : boolean;
begin
  agreed := d;
  if hn then
    for e : entry_t do
      if t.entries[e].valid then
        if t.entries[e].subtri = n & t.entries[e].level < agreed then
          agreed := t.entries[e].level;
        end;
      end;
    end;
  end;
  found := false;
  for e : entry_t do
    if t.entries[e].valid then
      if t.entries[e].subtri = st then
        t.entries[e].level := d;
        found := true;
      end;
    end;
  end;
  if !found then
    t.entries[t.next].valid := true;
    t.entries[t.next].subtri := st;
    t.entries[t.next].level := d;
    t.next := (t.next + 1) % ENTRIES;
  end;
end;

-- Guard helper: the LRU's pick v is only looked at when stage 8 claims a slot
function claims_slot() : boolean;
begin
  return !front_hold & ea.valid & !ea.token
    & !(exists s : slot_t do matchable(slots[s], ea.key) end);
end;

function victim_allowed(v : slot_t) : boolean;
begin
  return eligible(slots[v]) | free_slots(slots) = 0;
end;

procedure clock(frozen : boolean;
                input : input_t; st : subtri_t; d : level_t; hn : boolean; n : subtri_t;
                fill_done : boolean; fill : slot_t;
                victim : slot_t);
var
  run : boolean;
  nslots : array[slot_t] of slot_rec_t;
  nqueue : array[queue_t] of queue_rec_t;
  nrp : read_t;
  ns8 : read_t;
  nea : agreed_t;
  nfp : front_t;
  ntable : table_t;
  s : slot_t;
  picked : boolean;
  found : boolean;
  wrote : boolean;
  own : entry_t;
  agreed : level_t;
  expect : level_t;
  done : boolean;
  k : key_t;
begin
  -- A frozen cycle holds every register of these stages and of the cache
  if frozen then
    if BUG = 5 & s9.valid then
      s := s9.slot;
      if slots[s].count > 0 then
        slots[s].count := slots[s].count - 1;
      end;
    end;
    return;
  end;

  run := !front_hold;
  nslots := slots;
  nqueue := queue;
  nea := ea;
  nfp := fp;
  ntable := table;
  idle_read(ns8);

  -- Bank read of the hit in s9 releases its lock
  if s9.valid then
    s := s9.slot;
    if !slots[s].content_ok | slots[s].content != s9.key then
      error "row read from a slot that does not hold its lattice";
    end;
    if nslots[s].count = 0 then
      error "lock count underflow";
    end;
    nslots[s].count := nslots[s].count - 1;
    inflight := inflight - 1;
  end;

  -- Fill completion reported by the cache. A dropped lattice turns invalid
  -- at once and only serves the hits already queued on it.
  if fill_done then
    if slots[fill].state != FILLING then
      error "fill completion for a slot that is not filling";
    end;
    if slots[fill].drop then
      nslots[fill].state := INVALID;
      nslots[fill].drop := false;
      undefine nslots[fill].key;
    else
      nslots[fill].state := VALID;
    end;
    nslots[fill].content_ok := true;
    nslots[fill].content := slots[fill].key;
    for i : queue_t do
      if queue[i].valid then
        if queue[i].slot = fill then
          nqueue[i].ready := true;
        end;
      end;
    end;
  end;

  -- Replay register: the lowest ready entry of the miss queue
  idle_read(nrp);
  picked := false;
  for i : queue_t do
    if !picked & queue[i].valid then
      if queue[i].ready then
        nrp.valid := true;
        nrp.slot := queue[i].slot;
        nrp.key := queue[i].key;
        idle_queue(nqueue[i]);
        picked := true;
      end;
    end;
  end;

  -- A replay takes the stage 8 register ahead of a new hit
  if rp.valid then
    ns8 := rp;
  end;

  -- Stage 8: tag compare, join or claim, and the invalidation token
  if run & ea.valid then
    if ea.token then
      for t : slot_t do
        if slots[t].state = VALID then
          nslots[t].state := INVALID;
          nslots[t].drop := false;
          undefine nslots[t].key;
        elsif slots[t].state = FILLING then
          nslots[t].drop := true;
        end;
      end;
    else
      k := ea.key;
      found := false;
      for t : slot_t do
        if matchable(slots[t], k) then
          found := true;
          s := t;
        end;
      end;
      if found & slots[s].state = VALID then
        if ns8.valid then
          error "a replay and a new hit both take the stage 8 register";
        end;
        ns8.valid := true;
        ns8.slot := s;
        ns8.key := k;
        nslots[s].count := nslots[s].count + 1;
      else
        if !found then
          if !eligible(slots[victim]) then
            error "tag stage runs with no slot free";
          end;
          s := victim;
          nslots[s].state := FILLING;
          nslots[s].drop := false;
          nslots[s].key := k;
          nslots[s].count := 0;
          nslots[s].content_ok := false;
          undefine nslots[s].content;
        end;
        if free_entries(queue) = 0 then
          error "tag stage runs with the miss queue full";
        end;
        done := false;
        for i : queue_t do
          if !done & !queue[i].valid then
            nqueue[i].valid := true;
            nqueue[i].ready := found & fill_done & fill = s & BUG != 3;
            nqueue[i].slot := s;
            nqueue[i].key := k;
            done := true;
          end;
        end;
        nslots[s].count := nslots[s].count + 1;
      end;
    end;
    idle_agreed(nea);
  end;

  -- Slots that nobody waits on any more
  for t : slot_t do
    if nslots[t].count = 0 & nslots[t].state = INVALID then
      idle_slot(nslots[t]);
    end;
  end;

  -- Stage 7: edge agreement from the registered match vectors
  wrote := false;
  if run then
    if fp.valid & fp.token then
      empty_table(ntable);
      nea.valid := true;
      nea.token := true;
      undefine nea.key;
    elsif fp.valid then
      found := false;
      agreed := fp.depth;
      for e : entry_t do
        if fp.own[e] then
          found := true;
          own := e;
        end;
        if fp.near[e] then
          if table.entries[e].level < agreed then
            agreed := table.entries[e].level;
          end;
        end;
      end;
      if agreed != fp.expect then
        error "agreed level differs from the acceptance-order result";
      end;
      if !found then
        own := table.next;
        ntable.next := (table.next + 1) % ENTRIES;
      end;
      ntable.entries[own].valid := true;
      ntable.entries[own].subtri := fp.subtri;
      ntable.entries[own].level := fp.depth;
      wrote := true;
      nea.valid := true;
      nea.token := false;
      nea.key.subtri := fp.subtri;
      nea.key.depth := fp.depth;
      nea.key.edge := agreed;
    else
      idle_agreed(nea);
    end;

    -- Stage 6 takes the next hit or token and registers its search. The
    -- entry written at this edge is matched by index instead of by the
    -- table, and a token leaving stage 6 clears the vectors behind it.
    idle_front(nfp);
    if input = HIT_INPUT then
      reference_hit(reference, st, d, hn, n, expect);
      nfp.valid := true;
      nfp.token := false;
      nfp.subtri := st;
      nfp.depth := d;
      nfp.has_nbr := hn;
      if hn then
        nfp.nbr := n;
      end;
      for e : entry_t do
        nfp.own[e] := false;
        nfp.near[e] := false;
        if fp.valid & fp.token & BUG != 6 then
          -- cleared
        elsif wrote & own = e & BUG != 1 then
          nfp.own[e] := fp.subtri = st;
          nfp.near[e] := hn & fp.subtri = n;
        elsif table.entries[e].valid then
          nfp.own[e] := table.entries[e].subtri = st;
          if hn then
            nfp.near[e] := table.entries[e].subtri = n;
          end;
        end;
      end;
      nfp.expect := expect;
      inflight := inflight + 1;
    elsif input = TOKEN_INPUT then
      empty_table(reference);
      nfp.valid := true;
      nfp.token := true;
    end;
  end;

  -- front_hold for the next cycle. The model holds only when the next
  -- cycle could not place a hit. The RTL judges this cycle's state with a
  -- margin for the slot and queue entry that this cycle may take, which
  -- must never let through a hit that the model would hold.
  front_hold := free_slots(nslots) = 0 | free_entries(nqueue) = 0;
  if !(free_slots(slots) < 2 | free_entries(queue) < 2) & front_hold then
    error "the margin rule of front_hold lets a hit through that cannot be placed";
  end;
  if BUG = 2 then
    front_hold := free_slots(slots) = 0 | free_entries(queue) = 0;
  end;
  if BUG != 4 then
    front_hold := front_hold | nrp.valid;
  end;

  slots := nslots;
  queue := nqueue;
  rp := nrp;
  s9 := s8;
  s8 := ns8;
  ea := nea;
  fp := nfp;
  table := ntable;
end;

startstate "reset"
begin
  idle_front(fp);
  empty_table(reference);
  empty_table(table);
  idle_agreed(ea);
  for s : slot_t do
    idle_slot(slots[s]);
  end;
  for i : queue_t do
    idle_queue(queue[i]);
  end;
  idle_read(rp);
  idle_read(s8);
  idle_read(s9);
  front_hold := false;
  inflight := 0;
end;

-- One clk edge per rule. The subtriangle and neighbor arguments are unused
-- where the input has none, and the fill where none completes. The victim
-- v is a rule parameter only in the cycles in which stage 8 claims a slot,
-- so that the LRU may pick any slot that is free.

rule "frozen cycle"
  true
==>
var any : subtri_t;
var none : slot_t;
begin
  clock(true, NO_INPUT, any, 0, false, any, false, none, none);
end;

ruleset v : slot_t do
  rule "claim, idle input"
    claims_slot() & victim_allowed(v)
  ==>
  var any : subtri_t;
  begin
    clock(false, NO_INPUT, any, 0, false, any, false, v, v);
  end;

  rule "claim, invalidation token"
    claims_slot() & victim_allowed(v)
  ==>
  var any : subtri_t;
  begin
    clock(false, TOKEN_INPUT, any, 0, false, any, false, v, v);
  end;

  ruleset st : subtri_t; d : level_t do
    rule "claim, hit without a known neighbor"
      claims_slot() & victim_allowed(v)
    ==>
    begin
      clock(false, HIT_INPUT, st, d, false, st, false, v, v);
    end;
  end;

  ruleset st : subtri_t; d : level_t do
    ruleset n : subtri_t do
      rule "claim, hit with a neighbor"
        claims_slot() & victim_allowed(v)
      ==>
      begin
        clock(false, HIT_INPUT, st, d, true, n, false, v, v);
      end;
    end;
  end;

  ruleset f : slot_t do
    rule "claim, idle input, fill completes"
      claims_slot() & victim_allowed(v) & slots[f].state = FILLING
    ==>
    var any : subtri_t;
    begin
      clock(false, NO_INPUT, any, 0, false, any, true, f, v);
    end;
  end;

  ruleset f : slot_t do
    rule "claim, invalidation token, fill completes"
      claims_slot() & victim_allowed(v) & slots[f].state = FILLING
    ==>
    var any : subtri_t;
    begin
      clock(false, TOKEN_INPUT, any, 0, false, any, true, f, v);
    end;
  end;

  ruleset f : slot_t do
    ruleset st : subtri_t; d : level_t do
      rule "claim, hit without a known neighbor, fill completes"
        claims_slot() & victim_allowed(v) & slots[f].state = FILLING
      ==>
      begin
        clock(false, HIT_INPUT, st, d, false, st, true, f, v);
      end;
    end;
  end;

  ruleset f : slot_t do
    ruleset st : subtri_t; d : level_t do
      ruleset n : subtri_t do
        rule "claim, hit with a neighbor, fill completes"
          claims_slot() & victim_allowed(v) & slots[f].state = FILLING
        ==>
        begin
          clock(false, HIT_INPUT, st, d, true, n, true, f, v);
        end;
      end;
    end;
  end;

end;

rule "idle input"
  !claims_slot()
==>
var any : subtri_t;
var none : slot_t;
begin
  clock(false, NO_INPUT, any, 0, false, any, false, none, none);
end;

rule "invalidation token"
  !claims_slot() & !front_hold
==>
var any : subtri_t;
var none : slot_t;
begin
  clock(false, TOKEN_INPUT, any, 0, false, any, false, none, none);
end;

ruleset st : subtri_t; d : level_t do
  rule "hit without a known neighbor"
    !claims_slot() & !front_hold
  ==>
  var none : slot_t;
  begin
    clock(false, HIT_INPUT, st, d, false, st, false, none, none);
  end;
end;

ruleset st : subtri_t; d : level_t do
  ruleset n : subtri_t do
    rule "hit with a neighbor"
      !claims_slot() & !front_hold
    ==>
    var none : slot_t;
    begin
      clock(false, HIT_INPUT, st, d, true, n, false, none, none);
    end;
  end;
end;

ruleset f : slot_t do
  rule "idle input, fill completes"
    !claims_slot() & slots[f].state = FILLING
  ==>
  var any : subtri_t;
  begin
    clock(false, NO_INPUT, any, 0, false, any, true, f, f);
  end;
end;

ruleset f : slot_t do
  rule "invalidation token, fill completes"
    !claims_slot() & !front_hold & slots[f].state = FILLING
  ==>
  var any : subtri_t;
  begin
    clock(false, TOKEN_INPUT, any, 0, false, any, true, f, f);
  end;
end;

ruleset f : slot_t do
  ruleset st : subtri_t; d : level_t do
    rule "hit without a known neighbor, fill completes"
      !claims_slot() & !front_hold & slots[f].state = FILLING
    ==>
    begin
      clock(false, HIT_INPUT, st, d, false, st, true, f, f);
    end;
  end;
end;

ruleset f : slot_t do
  ruleset st : subtri_t; d : level_t do
    ruleset n : subtri_t do
      rule "hit with a neighbor, fill completes"
        !claims_slot() & !front_hold & slots[f].state = FILLING
      ==>
      begin
        clock(false, HIT_INPUT, st, d, true, n, true, f, f);
      end;
    end;
  end;
end;

-- Properties

function held_hits() : inflight_t;
var h : inflight_t;
begin
  h := 0;
  if fp.valid & !fp.token then h := h + 1; end;
  if ea.valid & !ea.token then h := h + 1; end;
  if s8.valid then h := h + 1; end;
  if rp.valid then h := h + 1; end;
  if s9.valid then h := h + 1; end;
  for i : queue_t do
    if queue[i].valid then h := h + 1; end;
  end;
  return h;
end;

function waiting_on(s : slot_t) : lock_t;
var c : lock_t;
begin
  c := 0;
  if s8.valid then if s8.slot = s then c := c + 1; end; end;
  if rp.valid then if rp.slot = s then c := c + 1; end; end;
  if s9.valid then if s9.slot = s then c := c + 1; end; end;
  for i : queue_t do
    if queue[i].valid then
      if queue[i].slot = s then c := c + 1; end;
    end;
  end;
  return c;
end;

invariant "each hit is held in exactly one place"
  inflight = held_hits();

invariant "a slot is locked by exactly the hits that will read it"
  BUG = 5 | forall s : slot_t do slots[s].count = waiting_on(s) end;

invariant "a hit queued on a filled slot is ready for replay"
  forall i : queue_t do
    queue[i].valid -> (slots[queue[i].slot].state != FILLING -> queue[i].ready)
  end;

invariant "a filling slot has a waiting hit"
  forall s : slot_t do slots[s].state = FILLING -> slots[s].count > 0 end;

invariant "one matchable slot per key"
  forall s1 : slot_t do forall s2 : slot_t do
    (s1 != s2 & slots[s1].state != INVALID & !slots[s1].drop
      & slots[s2].state != INVALID & !slots[s2].drop) -> slots[s1].key != slots[s2].key
  end end;

invariant "one edge table entry per subtriangle"
  forall e1 : entry_t do forall e2 : entry_t do
    (e1 != e2 & table.entries[e1].valid & table.entries[e2].valid)
      -> table.entries[e1].subtri != table.entries[e2].subtri
  end end;

liveness "every accepted hit gets its row"
  inflight = 0;
