-- Kalimba-LOD miss and replay protocol, message level
--
-- Hits pass from the hit port to the tag stage through an in-order front
-- pipeline. A tag miss claims a slot, parks the hit in the miss queue and
-- asks L1 for the block under the slot's id. L1 returns two lines per id,
-- in order per id but in any order between ids. The decoder turns the
-- staged block into lattice words, the write buffer puts them in the banks,
-- and the last word in its bank turns the slot valid and releases its
-- queued hits as replays. Every event may happen at any time its guard
-- allows, so arbitration and latency are left free.

const
  SLOTS : 2;
  KEYS : 3;
  FRONT : 1;
  QUEUE : 2;
  READS : 2;
  SKID : 2;

  -- Planted faults, one at a time, for the self-test of the model
  --   1  invalidation applied at the tag stage, not in acceptance order,
  --      and no check of the hit's block base
  --   2  L1 request register frozen with the pipeline
  --   3  outstanding L1 requests kept across rst_n
  --   4  fill reported complete when its last word enters the write buffer
  --   5  an invalid slot is taken as a victim while hits still wait on it
  --   6  hits on a valid slot do not lock it until their bank read
  --   7  no check of the hit's block base at the tag stage
  BUG : 0;

type
  slot_t : scalarset(SLOTS);
  key_t : scalarset(KEYS);
  queue_t : scalarset(QUEUE);
  read_t : scalarset(READS);
  base_t : 0..1;
  word_t : 0..1;
  line_t : 0..1;
  lock_t : 0..QUEUE + READS;
  inflight_t : 0..FRONT + QUEUE + READS;

  -- Where a lattice came from: its key and the block base of its fetch.
  -- ok is false for data that no hit may read (stale or mixed lines).
  stamp_t : record
    ok : boolean;
    key : key_t;
    base : base_t;
  end;

  -- A hit at the tag stage. word 0 is the first word of the lattice and
  -- word 1 its last one, which the fill writes last.
  hit_t : record
    key : key_t;
    base : base_t;
    word : word_t;
  end;

  front_t : record
    token : boolean;
    hit : hit_t;
  end;

  slot_state_t : enum { INVALID, FILLING, VALID };

  slot_rec_t : record
    state : slot_state_t;
    drop : boolean;
    key : key_t;
    base : base_t;
    count : lock_t;
    need_req : boolean;
    lines : 0..2;
    staging : array[line_t] of stamp_t;
    decoding : boolean;
    words_sent : 0..2;
    lattice : stamp_t;
    content : array[word_t] of stamp_t;
  end;

  l1_state_t : enum { L1_IDLE, L1_LINE0, L1_LINE1 };

  l1_rec_t : record
    state : l1_state_t;
    data : stamp_t;
  end;

  queue_rec_t : record
    valid : boolean;
    ready : boolean;
    slot : slot_t;
    hit : hit_t;
  end;

  read_rec_t : record
    valid : boolean;
    slot : slot_t;
    hit : hit_t;
  end;

  skid_rec_t : record
    id : slot_t;
    line : line_t;
    data : stamp_t;
  end;

  wbuf_rec_t : record
    valid : boolean;
    slot : slot_t;
    word : word_t;
    data : stamp_t;
  end;

  reqreg_t : record
    valid : boolean;
    id : slot_t;
    data : stamp_t;
  end;

var
  base : base_t;
  front : array[0..FRONT - 1] of front_t;
  front_count : 0..FRONT;
  inv_pending : boolean;
  last_base : base_t;
  slots : array[slot_t] of slot_rec_t;
  queue : array[queue_t] of queue_rec_t;
  reads : array[read_t] of read_rec_t;
  reqreg : reqreg_t;
  l1 : array[slot_t] of l1_rec_t;
  skid : array[0..SKID - 1] of skid_rec_t;
  skid_count : 0..SKID;
  wbuf : wbuf_rec_t;
  freeze : boolean;
  inflight : inflight_t;
  resets : 0..1;

-- Idle fields are left undefined so that states differ only in what matters

procedure stale(var s : stamp_t);
begin
  s.ok := false;
  undefine s.key;
  undefine s.base;
end;

procedure idle_slot(var s : slot_rec_t);
begin
  s.state := INVALID;
  s.drop := false;
  undefine s.key;
  undefine s.base;
  s.count := 0;
  s.need_req := false;
  s.lines := 0;
  stale(s.staging[0]);
  stale(s.staging[1]);
  s.decoding := false;
  s.words_sent := 0;
  stale(s.lattice);
  stale(s.content[0]);
  stale(s.content[1]);
end;

procedure idle_l1(var r : l1_rec_t);
begin
  r.state := L1_IDLE;
  stale(r.data);
end;

procedure reset_block();
begin
  base := 0;
  for i : 0..FRONT - 1 do
    undefine front[i];
  end;
  front_count := 0;
  inv_pending := false;
  last_base := 0;
  for s : slot_t do
    idle_slot(slots[s]);
  end;
  for q : queue_t do
    undefine queue[q];
    queue[q].valid := false;
  end;
  for r : read_t do
    undefine reads[r];
    reads[r].valid := false;
  end;
  undefine reqreg;
  reqreg.valid := false;
  for i : 0..SKID - 1 do
    undefine skid[i];
  end;
  skid_count := 0;
  undefine wbuf;
  wbuf.valid := false;
  freeze := false;
  inflight := 0;
end;

function matchable(s : slot_t; k : key_t) : boolean;
begin
  return slots[s].state != INVALID & !slots[s].drop & slots[s].key = k;
end;

function any_match(k : key_t) : boolean;
begin
  return exists s : slot_t do matchable(s, k) end;
end;

function eligible(s : slot_t) : boolean;
begin
  if BUG = 5 then
    return slots[s].state = INVALID | (slots[s].state = VALID & slots[s].count = 0);
  end;
  return slots[s].state != FILLING & slots[s].count = 0;
end;

-- The tags do not hold the block base. A hit that brings another base than
-- the hit before it empties the cache first, as an invalidation would.
function base_checked(h : hit_t) : boolean;
begin
  return BUG = 1 | BUG = 7 | h.base = last_base;
end;

function queue_room() : boolean;
begin
  return exists q : queue_t do !queue[q].valid end;
end;

function read_room() : boolean;
begin
  return exists r : read_t do !reads[r].valid end;
end;

procedure pop_front();
begin
  for i : 0..FRONT - 1 do
    if i + 1 < FRONT then
      front[i] := front[i + 1];
    end;
  end;
  undefine front[FRONT - 1];
  front_count := front_count - 1;
end;

procedure push_queue(s : slot_t; h : hit_t);
var done : boolean;
begin
  done := false;
  for q : queue_t do
    if !done & !queue[q].valid then
      queue[q].valid := true;
      queue[q].ready := false;
      queue[q].slot := s;
      queue[q].hit := h;
      done := true;
    end;
  end;
  assert done "miss queue overflow";
end;

procedure push_read(s : slot_t; h : hit_t);
var done : boolean;
begin
  done := false;
  for r : read_t do
    if !done & !reads[r].valid then
      reads[r].valid := true;
      reads[r].slot := s;
      reads[r].hit := h;
      done := true;
    end;
  end;
  assert done "read path overflow";
end;

-- Valid slots are emptied at once. A filling slot is marked to drop its
-- lattice, which still serves the hits already queued on it.
procedure clear_tags();
begin
  for s : slot_t do
    if slots[s].state = VALID then
      slots[s].state := INVALID;
      slots[s].drop := false;
      undefine slots[s].key;
      undefine slots[s].base;
      if slots[s].count = 0 then
        idle_slot(slots[s]);
      end;
    elsif slots[s].state = FILLING then
      slots[s].drop := true;
    end;
  end;
end;

-- A dropped lattice turns invalid at once and only serves the hits queued
-- on it, which keep the slot locked until their bank reads.
procedure fill_complete(s : slot_t);
begin
  if slots[s].drop then
    slots[s].state := INVALID;
    slots[s].drop := false;
    undefine slots[s].key;
    undefine slots[s].base;
  else
    slots[s].state := VALID;
  end;
  for q : queue_t do
    if queue[q].valid then
      if queue[q].slot = s then
        queue[q].ready := true;
      end;
    end;
  end;
end;

startstate "reset"
begin
  reset_block();
  for s : slot_t do
    idle_l1(l1[s]);
  end;
  resets := 0;
end;

-- Environment: traversal, the register port, the intersection unit's
-- stalls and the clk reset

ruleset k : key_t; w : word_t do
  -- While an invalidation of fault 1 is pending, hits are held back, so
  -- that every hit the check looks at is accepted before the access or
  -- after its acknowledge.
  rule "accept hit"
    front_count < FRONT & !inv_pending
  ==>
  begin
    front[front_count].token := false;
    front[front_count].hit.key := k;
    front[front_count].hit.base := base;
    front[front_count].hit.word := w;
    front_count := front_count + 1;
    inflight := inflight + 1;
  end;
end;

-- A BLOCK_BASE write followed by an INVALIDATE write. The invalidation
-- enters the front pipeline as a token between two hits.
ruleset b : base_t do
  rule "new base and invalidate"
    BUG != 1 & front_count < FRONT
  ==>
  begin
    base := b;
    front[front_count].token := true;
    undefine front[front_count].hit;
    front_count := front_count + 1;
  end;

  rule "new base and invalidate, applied at the tag stage"
    BUG = 1 & !inv_pending
  ==>
  begin
    base := b;
    inv_pending := true;
  end;
end;

-- A BLOCK_BASE write alone. Fault 1 leaves it out, to show that the
-- invalidation order alone already breaks the data.
ruleset b : base_t do
  rule "new base"
    BUG != 1
  ==>
  begin
    base := b;
  end;
end;

rule "isect_ready toggles freeze"
  true
==>
begin
  freeze := !freeze;
end;

rule "rst_n"
  resets = 0
==>
begin
  reset_block();
  if BUG != 3 then
    for s : slot_t do
      idle_l1(l1[s]);
    end;
  end;
  resets := 1;
end;

-- Tag stage

rule "tag: invalidation token"
  !freeze & front_count > 0 & front[0].token
==>
begin
  clear_tags();
  pop_front();
end;

rule "tag: hit with a new base empties the cache"
  !freeze & front_count > 0 & !front[0].token & !base_checked(front[0].hit)
==>
begin
  clear_tags();
  last_base := front[0].hit.base;
end;

rule "tag: pending invalidation"
  BUG = 1 & !freeze & inv_pending
==>
begin
  clear_tags();
  inv_pending := false;
end;

ruleset s : slot_t do
  rule "tag: hit on a valid slot"
    !freeze & front_count > 0 & !front[0].token & base_checked(front[0].hit)
    & matchable(s, front[0].hit.key) & slots[s].state = VALID & read_room()
  ==>
  begin
    push_read(s, front[0].hit);
    if BUG != 6 then
      slots[s].count := slots[s].count + 1;
    end;
    pop_front();
  end;

  rule "tag: join a filling slot"
    !freeze & front_count > 0 & !front[0].token & base_checked(front[0].hit)
    & matchable(s, front[0].hit.key) & slots[s].state = FILLING & queue_room()
  ==>
  begin
    push_queue(s, front[0].hit);
    slots[s].count := slots[s].count + 1;
    pop_front();
  end;

  rule "tag: miss claims a victim"
    !freeze & front_count > 0 & !front[0].token & base_checked(front[0].hit)
    & !any_match(front[0].hit.key) & eligible(s) & queue_room()
  ==>
  var h : hit_t;
  begin
    h := front[0].hit;
    idle_slot(slots[s]);
    slots[s].state := FILLING;
    slots[s].key := h.key;
    slots[s].base := h.base;
    slots[s].count := 1;
    slots[s].need_req := true;
    push_queue(s, h);
    pop_front();
  end;
end;

-- L1 request and return

ruleset s : slot_t do
  rule "request register loads"
    !freeze & slots[s].need_req & !reqreg.valid
  ==>
  begin
    reqreg.valid := true;
    reqreg.id := s;
    reqreg.data.ok := true;
    reqreg.data.key := slots[s].key;
    reqreg.data.base := slots[s].base;
    slots[s].need_req := false;
  end;
end;

rule "L1 takes the request"
  reqreg.valid
==>
begin
  if l1[reqreg.id].state != L1_IDLE then
    error "L1 id reused while outstanding";
  end;
  l1[reqreg.id].state := L1_LINE0;
  l1[reqreg.id].data := reqreg.data;
  if !(BUG = 2 & freeze) then
    undefine reqreg;
    reqreg.valid := false;
  end;
end;

ruleset s : slot_t do
  rule "L1 returns a line"
    l1[s].state != L1_IDLE & skid_count < SKID
  ==>
  begin
    skid[skid_count].id := s;
    skid[skid_count].data := l1[s].data;
    if l1[s].state = L1_LINE0 then
      skid[skid_count].line := 0;
      l1[s].state := L1_LINE1;
    else
      skid[skid_count].line := 1;
      idle_l1(l1[s]);
    end;
    skid_count := skid_count + 1;
  end;
end;

rule "staging write"
  !freeze & skid_count > 0
==>
var s : slot_t;
begin
  s := skid[0].id;
  if slots[s].state != FILLING | slots[s].decoding | slots[s].lines != skid[0].line then
    error "L1 line that its slot does not expect";
  end;
  slots[s].staging[skid[0].line] := skid[0].data;
  slots[s].lines := slots[s].lines + 1;
  for i : 0..SKID - 1 do
    if i + 1 < SKID then
      skid[i] := skid[i + 1];
    end;
  end;
  undefine skid[SKID - 1];
  skid_count := skid_count - 1;
end;

-- Decoder and cache writes

ruleset s : slot_t do
  rule "decoder starts"
    !freeze & slots[s].state = FILLING & slots[s].lines = 2 & !slots[s].decoding
  ==>
  begin
    slots[s].decoding := true;
    if slots[s].staging[0] = slots[s].staging[1] then
      slots[s].lattice := slots[s].staging[0];
    else
      stale(slots[s].lattice);
    end;
    slots[s].lines := 0;
    stale(slots[s].staging[0]);
    stale(slots[s].staging[1]);
  end;

  rule "decoder writes a word"
    !freeze & slots[s].decoding & !wbuf.valid
  ==>
  begin
    wbuf.valid := true;
    wbuf.slot := s;
    wbuf.word := slots[s].words_sent;
    wbuf.data := slots[s].lattice;
    if slots[s].words_sent = 1 then
      slots[s].decoding := false;
      slots[s].words_sent := 0;
      stale(slots[s].lattice);
      if BUG = 4 then
        fill_complete(s);
      end;
    else
      slots[s].words_sent := 1;
    end;
  end;
end;

rule "bank write"
  !freeze & wbuf.valid
==>
var s : slot_t;
begin
  s := wbuf.slot;
  if slots[s].state != FILLING & !(BUG = 4 & wbuf.word = 1) then
    error "cache write to a slot that is not filling";
  end;
  slots[s].content[wbuf.word] := wbuf.data;
  if wbuf.word = 1 & BUG != 4 then
    fill_complete(s);
  end;
  undefine wbuf;
  wbuf.valid := false;
end;

-- Replays and bank reads

ruleset q : queue_t do
  rule "replay"
    !freeze & queue[q].valid & queue[q].ready & read_room()
  ==>
  begin
    if slots[queue[q].slot].state = FILLING then
      error "replay of a hit whose slot is still filling";
    end;
    push_read(queue[q].slot, queue[q].hit);
    undefine queue[q];
    queue[q].valid := false;
  end;
end;

ruleset r : read_t do
  rule "bank read"
    !freeze & reads[r].valid
  ==>
  var s : slot_t;
  var h : hit_t;
  begin
    s := reads[r].slot;
    h := reads[r].hit;
    if !slots[s].content[h.word].ok then
      error "row read from stale or unwritten words";
    end;
    if slots[s].content[h.word].key != h.key | slots[s].content[h.word].base != h.base then
      error "row data from another lattice";
    end;
    if slots[s].count > 0 then
      slots[s].count := slots[s].count - 1;
    end;
    if slots[s].count = 0 then
      if slots[s].state = INVALID then
        idle_slot(slots[s]);
      end;
    end;
    undefine reads[r];
    reads[r].valid := false;
    inflight := inflight - 1;
  end;
end;

-- Properties

function held_hits() : inflight_t;
var n : 0..FRONT + QUEUE + READS + 2;
begin
  n := 0;
  for i : 0..FRONT - 1 do
    if i < front_count then
      if !front[i].token then
        n := n + 1;
      end;
    end;
  end;
  for q : queue_t do
    if queue[q].valid then
      n := n + 1;
    end;
  end;
  for r : read_t do
    if reads[r].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function waiting_on(s : slot_t) : 0..QUEUE + READS;
var n : 0..QUEUE + READS;
begin
  n := 0;
  for q : queue_t do
    if queue[q].valid then
      if queue[q].slot = s then
        n := n + 1;
      end;
    end;
  end;
  for r : read_t do
    if reads[r].valid then
      if reads[r].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "each hit is held in exactly one place"
  inflight = held_hits();

invariant "a slot is locked by exactly the hits that wait on it"
  BUG = 6 | forall s : slot_t do slots[s].count = waiting_on(s) end;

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

invariant "an outstanding L1 id belongs to a filling slot"
  forall s : slot_t do
    (l1[s].state != L1_IDLE -> slots[s].state = FILLING)
    & ((reqreg.valid & reqreg.id = s) -> slots[s].state = FILLING)
  end;

liveness "every accepted hit gets its row"
  inflight = 0;
