-- =============================================================================
-- dht_messages.m : ring and pool messages of two partitions
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
-- One slot per bucket and one pool slot per pool bucket, so that the third key
-- of a bucket pair already overflows. The engine has four slots in each.
const
  SLOTS        : 1;
  POOL_BUCKETS : 2;
  PROBE_LIMIT  : 2;
  KEYS         : 3;
  FILLERS      : 3;
  VALUES       : 2;
  OPS          : 3;
  WALKERS      : 2;

  -- rules and drains that can be switched off to see the checks fail
  RULE_RING_SERIAL  : true;
  LIMIT_COUNTS_NEW  : true;
  POOL_EMPTY_ANSWER : true;

type
  Part      : 0..1;
  SlotIndex : 0..SLOTS-1;
  PoolIndex : 0..POOL_BUCKETS-1;
  KeyId     : 0..KEYS+FILLERS-1;
  Value     : 1..VALUES;
  OpIndex   : 0..OPS-1;
  OpCount   : 0..OPS;
  WalkIndex : 0..WALKERS-1;
  Visits    : 0..PROBE_LIMIT;
  Limit     : 1..PROBE_LIMIT;

  OpKind   : enum { LOOKUP, INSERT, BARRIER };
  OpState  : enum { IDLE, QUEUED, ON_RING, WALKING, DONE };
  Status   : enum { STORED, UPDATED, HIT, MISS, FULL, CFG };
  PoolCmd  : enum { POOL_READ, POOL_WRITE, POOL_ALLOC };
  WalkStep : enum { SEND_READ, WAIT_READ, SEND_ALLOC, WAIT_ALLOC,
                    SEND_NEW, SEND_LINK, SEND_UPDATE };

  Slot : record
    valid : boolean;
    key   : KeyId;
    value : Value;
  end;

  Bucket : record
    slot        : array [SlotIndex] of Slot;
    pointer_ok  : boolean;
    pointer     : PoolIndex;
  end;

  Operation : record
    state  : OpState;
    kind   : OpKind;
    key    : KeyId;
    value  : Value;
    status : Status;
    data   : Value;
  end;

  PoolRequest : record
    valid : boolean;
    walk  : WalkIndex;
    cmd   : PoolCmd;
    addr  : PoolIndex;
    data  : Bucket;
  end;

  PoolResponse : record
    valid    : boolean;
    walk     : WalkIndex;
    is_alloc : boolean;
    ok       : boolean;
    addr     : PoolIndex;
    data     : Bucket;
  end;

  -- ring operation walking the chain of the probe bucket
  Walker : record
    busy      : boolean;
    op        : OpIndex;
    step      : WalkStep;
    visits    : Visits;
    at_head   : boolean;
    last      : PoolIndex;
    copy      : Bucket;
    fresh     : PoolIndex;
    result    : Status;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  bucket      : array [Part] of Bucket;
  ring        : array [Part] of record valid : boolean; op : OpIndex; end;
  walker      : array [Part] of array [WalkIndex] of Walker;
  pool_req    : array [Part] of PoolRequest;
  pool_rsp    : array [Part] of PoolResponse;
  pool        : array [PoolIndex] of Bucket;
  pool_used   : array [PoolIndex] of boolean;
  pool_owner  : array [PoolIndex] of Part;
  ops         : array [OpIndex] of Operation;
  accepted    : OpCount;
  probe_limit : Limit;
  stored      : array [KeyId] of boolean;
  latest      : array [KeyId] of Value;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------
-- Keys below KEYS are requested. Key 0 and 1 live in partition 0, key 2 in
-- partition 1. Fillers only occupy slots.
function home(key : KeyId) : Part;
begin
  if key = 2 | key = KEYS + 1 then return 1; else return 0; endif;
end;

function find_key(b : Bucket; key : KeyId) : 0..SLOTS;
begin
  for s : SlotIndex do
    if b.slot[s].valid & b.slot[s].key = key then return s; endif;
  endfor;
  return SLOTS;
end;

function find_free(b : Bucket) : 0..SLOTS;
begin
  for s : SlotIndex do
    if !b.slot[s].valid then return s; endif;
  endfor;
  return SLOTS;
end;

procedure clear_bucket(var b : Bucket);
begin
  for s : SlotIndex do
    b.slot[s].valid := false;
    undefine b.slot[s].key;
    undefine b.slot[s].value;
  endfor;
  b.pointer_ok := false;
  undefine b.pointer;
end;

procedure fill_bucket(var b : Bucket; key : KeyId);
begin
  clear_bucket(b);
  b.slot[0].valid := true;
  b.slot[0].key := key;
  b.slot[0].value := 1;
end;

procedure clear_walker(var walk : Walker);
begin
  walk.busy := false;
  undefine walk.op;
  undefine walk.step;
  undefine walk.visits;
  undefine walk.at_head;
  undefine walk.last;
  undefine walk.copy;
  undefine walk.fresh;
  undefine walk.result;
end;

procedure clear_pool_req(p : Part);
begin
  pool_req[p].valid := false;
  undefine pool_req[p].walk;
  undefine pool_req[p].cmd;
  undefine pool_req[p].addr;
  undefine pool_req[p].data;
end;

procedure clear_pool_rsp(p : Part);
begin
  pool_rsp[p].valid := false;
  undefine pool_rsp[p].walk;
  undefine pool_rsp[p].is_alloc;
  undefine pool_rsp[p].ok;
  undefine pool_rsp[p].addr;
  undefine pool_rsp[p].data;
end;

procedure send_pool(p : Part; w : WalkIndex; cmd : PoolCmd; addr : PoolIndex;
                    data : Bucket);
begin
  assert !pool_req[p].valid "pool request register overrun";
  pool_req[p].valid := true;
  pool_req[p].walk := w;
  pool_req[p].cmd := cmd;
  if cmd = POOL_ALLOC then
    undefine pool_req[p].addr;
  else
    pool_req[p].addr := addr;
  endif;
  if cmd = POOL_WRITE then
    pool_req[p].data := data;
  else
    undefine pool_req[p].data;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Answer and reference check
-- -----------------------------------------------------------------------------
-- An answer is the point at which the operation takes effect. Every earlier
-- operation on the same key must already have taken effect.
procedure answer(i : OpIndex; status : Status; data : Value);
var key : KeyId;
begin
  key := ops[i].key;
  for j : OpIndex do
    if j < i & ops[j].state != IDLE then
      if ops[j].kind != BARRIER then
        if ops[j].key = key then
          assert ops[j].state = DONE "operations on one key out of acceptance order";
        endif;
      endif;
    endif;
  endfor;

  switch status
  case STORED:
    assert ops[i].kind = INSERT "STORED for a lookup";
    assert !stored[key] "key stored twice";
    stored[key] := true;
    latest[key] := ops[i].value;
  case UPDATED:
    assert ops[i].kind = INSERT "UPDATED for a lookup";
    assert stored[key] "UPDATED for a key never stored";
    latest[key] := ops[i].value;
  case HIT:
    assert ops[i].kind = LOOKUP "HIT for an insert";
    assert stored[key] "HIT for a key never stored";
    assert data = latest[key] "lookup returned a stale value";
  case MISS:
    assert ops[i].kind = LOOKUP "MISS for an insert";
    assert !stored[key] "stored key not found";
  case FULL:
    assert ops[i].kind = INSERT "FULL for a lookup";
  endswitch;

  ops[i].state := DONE;
  ops[i].status := status;
  if status = HIT then ops[i].data := data; else undefine ops[i].data; endif;
end;

-- -----------------------------------------------------------------------------
-- Claim on a partition bucket
-- -----------------------------------------------------------------------------
-- Returns true when the operation is finished in this bucket.
function claim(var b : Bucket; i : OpIndex) : boolean;
var s : 0..SLOTS;
begin
  s := find_key(b, ops[i].key);
  if s < SLOTS then
    if ops[i].kind = INSERT then
      b.slot[s].value := ops[i].value;
      answer(i, UPDATED, ops[i].value);
    else
      answer(i, HIT, b.slot[s].value);
    endif;
    return true;
  endif;

  s := find_free(b);
  if s < SLOTS then
    if ops[i].kind = INSERT then
      b.slot[s].valid := true;
      b.slot[s].key := ops[i].key;
      b.slot[s].value := ops[i].value;
      answer(i, STORED, ops[i].value);
    else
      answer(i, MISS, 1);
    endif;
    return true;
  endif;

  return false;
end;

-- -----------------------------------------------------------------------------
-- Pool walk step after a pool bucket has been read
-- -----------------------------------------------------------------------------
procedure walk_read(var walk : Walker; addr : PoolIndex; data : Bucket);
var i : OpIndex;
var s : 0..SLOTS;
begin
  i := walk.op;
  walk.visits := walk.visits + 1;
  walk.at_head := false;
  walk.last := addr;
  walk.copy := data;

  s := find_key(data, ops[i].key);
  if s < SLOTS then
    if ops[i].kind = INSERT then
      walk.copy.slot[s].value := ops[i].value;
      walk.result := UPDATED;
      walk.step := SEND_UPDATE;
    else
      answer(i, HIT, data.slot[s].value);
      clear_walker(walk);
    endif;
    return;
  endif;

  s := find_free(data);
  if s < SLOTS then
    if ops[i].kind = INSERT then
      walk.copy.slot[s].valid := true;
      walk.copy.slot[s].key := ops[i].key;
      walk.copy.slot[s].value := ops[i].value;
      walk.result := STORED;
      walk.step := SEND_UPDATE;
    else
      answer(i, MISS, 1);
      clear_walker(walk);
    endif;
    return;
  endif;

  if data.pointer_ok then
    if walk.visits < probe_limit then
      walk.step := SEND_READ;
      walk.fresh := data.pointer;
    else
      if ops[i].kind = INSERT then answer(i, FULL, 1); else answer(i, MISS, 1); endif;
      clear_walker(walk);
    endif;
    return;
  endif;

  -- A bucket allocated past the limit could never be reached by a lookup.
  if ops[i].kind = LOOKUP then
    answer(i, MISS, 1);
    clear_walker(walk);
  elsif walk.visits < probe_limit | !LIMIT_COUNTS_NEW then
    walk.step := SEND_ALLOC;
  else
    answer(i, FULL, 1);
    clear_walker(walk);
  endif;
end;

-- -----------------------------------------------------------------------------
-- Reachable table
-- -----------------------------------------------------------------------------
function walking(p : Part) : boolean;
begin
  return exists w : WalkIndex do walker[p][w].busy endexists;
end;

-- A pool bucket as the next read will see it, pending write included
function pool_view(q : PoolIndex) : Bucket;
begin
  for p : Part do
    if pool_req[p].valid then
      if pool_req[p].cmd = POOL_WRITE & pool_req[p].addr = q then
        return pool_req[p].data;
      endif;
    endif;
  endfor;
  return pool[q];
end;

function count_key(key : KeyId) : 0..8;
var n : 0..8;
var at : PoolIndex;
var ok : boolean;
var hops : 0..POOL_BUCKETS+1;
var view : Bucket;
begin
  n := 0;
  for p : Part do
    if find_key(bucket[p], key) < SLOTS then n := n + 1; endif;
    ok := bucket[p].pointer_ok;
    if ok then at := bucket[p].pointer; endif;
    hops := 0;
    while ok & hops <= POOL_BUCKETS do
      view := pool_view(at);
      assert !isundefined(view.pointer_ok) "pointer to an unwritten pool bucket";
      if find_key(view, key) < SLOTS then n := n + 1; endif;
      hops := hops + 1;
      ok := view.pointer_ok;
      if ok then at := view.pointer; endif;
    endwhile;
  endfor;
  return n;
end;

function links_to(index : PoolIndex) : 0..4;
var n : 0..4;
var view : Bucket;
begin
  n := 0;
  for p : Part do
    if bucket[p].pointer_ok & bucket[p].pointer = index then n := n + 1; endif;
  endfor;
  for q : PoolIndex do
    if pool_used[q] then
      view := pool_view(q);
      if !isundefined(view.pointer_ok) then
        if view.pointer_ok then
          if view.pointer = index then n := n + 1; endif;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

function quiet() : boolean;
begin
  for i : OpIndex do
    if ops[i].state != IDLE & ops[i].state != DONE then return false; endif;
  endfor;
  for p : Part do
    if ring[p].valid | walking(p) | pool_req[p].valid | pool_rsp[p].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- -----------------------------------------------------------------------------
-- Start states
-- -----------------------------------------------------------------------------
procedure reset_common();
begin
  for p : Part do
    clear_bucket(bucket[p]);
    ring[p].valid := false;
    undefine ring[p].op;
    for w : WalkIndex do clear_walker(walker[p][w]); endfor;
    clear_pool_req(p);
    clear_pool_rsp(p);
  endfor;
  for q : PoolIndex do
    undefine pool[q];
    pool_used[q] := false;
    undefine pool_owner[q];
  endfor;
  for i : OpIndex do
    ops[i].state := IDLE;
    undefine ops[i].kind;
    undefine ops[i].key;
    undefine ops[i].value;
    undefine ops[i].status;
    undefine ops[i].data;
  endfor;
  accepted := 0;
  probe_limit := PROBE_LIMIT;
  for k : KeyId do
    stored[k] := false;
    undefine latest[k];
  endfor;
end;

procedure fill_pair();
begin
  fill_bucket(bucket[0], KEYS);
  fill_bucket(bucket[1], KEYS + 1);
  for k : KeyId do
    if k = KEYS | k = KEYS + 1 then
      stored[k] := true;
      latest[k] := 1;
    endif;
  endfor;
end;

procedure fill_chain();
begin
  fill_bucket(pool[0], KEYS + 2);
  pool_used[0] := true;
  pool_owner[0] := 1;
  bucket[1].pointer_ok := true;
  bucket[1].pointer := 0;
  stored[KEYS + 2] := true;
  latest[KEYS + 2] := 1;
end;

startstate "empty table"
begin
  reset_common();
end;

startstate "both buckets full"
begin
  reset_common();
  fill_pair();
end;

startstate "both buckets full, chain of one full pool bucket"
begin
  reset_common();
  fill_pair();
  fill_chain();
end;

startstate "both buckets full, chain of one full pool bucket, limit 1"
begin
  reset_common();
  fill_pair();
  fill_chain();
  probe_limit := 1;
end;

-- The last pool bucket is held by a partition outside the model.
startstate "both buckets full, one pool bucket left"
begin
  reset_common();
  fill_pair();
  pool_used[1] := true;
end;

-- -----------------------------------------------------------------------------
-- Requests
-- -----------------------------------------------------------------------------
ruleset key : 0..KEYS-1; value : Value do
  rule "accept insert"
    accepted < OPS
  ==>
  begin
    ops[accepted].state := QUEUED;
    ops[accepted].kind := INSERT;
    ops[accepted].key := key;
    ops[accepted].value := value;
    accepted := accepted + 1;
  end;
endruleset;

ruleset key : 0..KEYS-1 do
  rule "accept lookup"
    accepted < OPS
  ==>
  begin
    ops[accepted].state := QUEUED;
    ops[accepted].kind := LOOKUP;
    ops[accepted].key := key;
    accepted := accepted + 1;
  end;
endruleset;

rule "accept clear"
  accepted < OPS
==>
begin
  ops[accepted].state := QUEUED;
  ops[accepted].kind := BARRIER;
  accepted := accepted + 1;
end;

-- -----------------------------------------------------------------------------
-- Clear barrier
-- -----------------------------------------------------------------------------
-- Operations accepted after the clear wait behind it. The sweep empties both
-- buckets and the free bitmap but leaves the pool contents as they were.
ruleset i : OpIndex do
  rule "clear sweeps the table"
    ops[i].state = QUEUED & ops[i].kind = BARRIER &
    forall j : OpIndex do j < i -> ops[j].state = DONE endforall &
    forall p : Part do
      !ring[p].valid & !walking(p) & !pool_req[p].valid & !pool_rsp[p].valid
    endforall
  ==>
  begin
    for p : Part do clear_bucket(bucket[p]); endfor;
    for q : PoolIndex do
      pool_used[q] := false;
      undefine pool_owner[q];
    endfor;
    for k : KeyId do
      stored[k] := false;
      undefine latest[k];
    endfor;
    ops[i].state := DONE;
    ops[i].status := CFG;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Local claim
-- -----------------------------------------------------------------------------
-- An older queued operation of the same partition, or any barrier
function holds_back(j : OpIndex; p : Part) : boolean;
begin
  if ops[j].state != QUEUED then return false; endif;
  if ops[j].kind = BARRIER then return true; endif;
  return home(ops[j].key) = p;
end;

-- The partition queue is in acceptance order, so only its oldest operation
-- issues. A local operation reserves its ring slot before it issues.
ruleset i : OpIndex do
  rule "local claim"
    ops[i].state = QUEUED &
    ops[i].kind != BARRIER &
    !ring[home(ops[i].key)].valid &
    forall j : OpIndex do j < i -> !holds_back(j, home(ops[i].key)) endforall
  ==>
  var p : Part;
  begin
    p := home(ops[i].key);
    if !claim(bucket[p], i) then
      ring[p].valid := true;
      ring[p].op := i;
      ops[i].state := ON_RING;
    endif;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Ring operation at the probe bucket
-- -----------------------------------------------------------------------------
ruleset p : Part; w : WalkIndex do
  rule "ring claim"
    ring[1 - p].valid &
    !walker[p][w].busy &
    (!walking(p) | !RULE_RING_SERIAL)
  ==>
  var i : OpIndex;
  begin
    i := ring[1 - p].op;
    ring[1 - p].valid := false;
    undefine ring[1 - p].op;
    assert home(ops[i].key) != p "ring operation arrived at its home partition";

    if !claim(bucket[p], i) then
      if bucket[p].pointer_ok | ops[i].kind = INSERT then
        alias walk : walker[p][w] do
          walk.busy := true;
          walk.op := i;
          walk.visits := 0;
          walk.at_head := true;
          if bucket[p].pointer_ok then
            walk.step := SEND_READ;
            walk.fresh := bucket[p].pointer;
          else
            walk.step := SEND_ALLOC;
          endif;
        end;
        ops[i].state := WALKING;
      else
        answer(i, MISS, 1);
      endif;
    endif;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Walker requests
-- -----------------------------------------------------------------------------
ruleset p : Part; w : WalkIndex do
  rule "walker sends read"
    walker[p][w].busy & walker[p][w].step = SEND_READ & !pool_req[p].valid
  ==>
  var none : Bucket;
  begin
    undefine none;
    send_pool(p, w, POOL_READ, walker[p][w].fresh, none);
    walker[p][w].step := WAIT_READ;
  end;

  rule "walker sends allocate"
    walker[p][w].busy & walker[p][w].step = SEND_ALLOC & !pool_req[p].valid
  ==>
  var none : Bucket;
  begin
    undefine none;
    send_pool(p, w, POOL_ALLOC, 0, none);
    walker[p][w].step := WAIT_ALLOC;
  end;

  -- The new bucket is written whole and never read first. Its link follows
  -- as a second write, so it lands after the bucket it points to.
  rule "walker writes new bucket"
    walker[p][w].busy & walker[p][w].step = SEND_NEW & !pool_req[p].valid
  ==>
  var fresh : Bucket;
  var i : OpIndex;
  begin
    alias walk : walker[p][w] do
      i := walk.op;
      clear_bucket(fresh);
      fresh.slot[0].valid := true;
      fresh.slot[0].key := ops[i].key;
      fresh.slot[0].value := ops[i].value;
      send_pool(p, w, POOL_WRITE, walk.fresh, fresh);

      if walk.at_head then
        assert !bucket[p].pointer_ok "probe bucket pointer linked twice";
        bucket[p].pointer_ok := true;
        bucket[p].pointer := walk.fresh;
        answer(i, STORED, ops[i].value);
        clear_walker(walk);
      else
        walk.step := SEND_LINK;
      endif;
    end;
  end;

  rule "walker links pool bucket"
    walker[p][w].busy & walker[p][w].step = SEND_LINK & !pool_req[p].valid
  ==>
  var i : OpIndex;
  begin
    alias walk : walker[p][w] do
      i := walk.op;
      assert !walk.copy.pointer_ok "pool bucket pointer linked twice";
      walk.copy.pointer_ok := true;
      walk.copy.pointer := walk.fresh;
      send_pool(p, w, POOL_WRITE, walk.last, walk.copy);
      answer(i, STORED, ops[i].value);
      clear_walker(walk);
    end;
  end;

  rule "walker writes updated bucket"
    walker[p][w].busy & walker[p][w].step = SEND_UPDATE & !pool_req[p].valid
  ==>
  begin
    alias walk : walker[p][w] do
      send_pool(p, w, POOL_WRITE, walk.last, walk.copy);
      answer(walk.op, walk.result, ops[walk.op].value);
      clear_walker(walk);
    end;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Pool responses at the partition
-- -----------------------------------------------------------------------------
ruleset p : Part do
  rule "partition takes pool response"
    pool_rsp[p].valid
  ==>
  begin
    alias walk : walker[p][pool_rsp[p].walk] do
      assert walk.busy "pool response with no walker";
      if pool_rsp[p].is_alloc then
        assert walk.step = WAIT_ALLOC "allocation answer not expected";
        if pool_rsp[p].ok then
          walk.fresh := pool_rsp[p].addr;
          walk.step := SEND_NEW;
        else
          answer(walk.op, FULL, 1);
          clear_walker(walk);
        endif;
      else
        assert walk.step = WAIT_READ "read data not expected";
        assert pool_rsp[p].addr = walk.fresh "read data for another bucket";
        walk_read(walk, pool_rsp[p].addr, pool_rsp[p].data);
      endif;
    end;
    clear_pool_rsp(p);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Pool grant
-- -----------------------------------------------------------------------------
-- Any partition may be granted first. A read or allocation answer waits in the
-- partition's response register, and the grant waits while that is full.
ruleset p : Part do
  rule "pool grants read or write"
    pool_req[p].valid & pool_req[p].cmd != POOL_ALLOC & !pool_rsp[p].valid
  ==>
  var addr : PoolIndex;
  begin
    addr := pool_req[p].addr;
    assert pool_used[addr] "access to a free pool bucket";
    assert pool_owner[addr] = p "pool bucket accessed by two partitions";
    if pool_req[p].cmd = POOL_READ then
      assert !isundefined(pool[addr].pointer_ok) "pool bucket read before written";
      pool_rsp[p].valid := true;
      pool_rsp[p].walk := pool_req[p].walk;
      pool_rsp[p].is_alloc := false;
      pool_rsp[p].addr := addr;
      pool_rsp[p].data := pool[addr];
    else
      pool[addr] := pool_req[p].data;
    endif;
    clear_pool_req(p);
  end;
endruleset;

ruleset p : Part; q : PoolIndex do
  rule "pool allocates"
    pool_req[p].valid & pool_req[p].cmd = POOL_ALLOC & !pool_rsp[p].valid &
    !pool_used[q]
  ==>
  begin
    pool_used[q] := true;
    pool_owner[q] := p;
    undefine pool[q];
    pool_rsp[p].valid := true;
    pool_rsp[p].walk := pool_req[p].walk;
    pool_rsp[p].is_alloc := true;
    pool_rsp[p].ok := true;
    pool_rsp[p].addr := q;
    clear_pool_req(p);
  end;
endruleset;

ruleset p : Part do
  rule "pool is empty"
    POOL_EMPTY_ANSWER &
    pool_req[p].valid & pool_req[p].cmd = POOL_ALLOC & !pool_rsp[p].valid &
    forall q : PoolIndex do pool_used[q] endforall
  ==>
  begin
    pool_rsp[p].valid := true;
    pool_rsp[p].walk := pool_req[p].walk;
    pool_rsp[p].is_alloc := true;
    pool_rsp[p].ok := false;
    undefine pool_rsp[p].addr;
    clear_pool_req(p);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- End of run
-- -----------------------------------------------------------------------------
-- Every other rule moves the state forward, so the state graph has no cycle
-- and a stuck state is the only way an operation can stay unanswered. The
-- checker runs with stuck detection, and only a quiet end state may idle.
rule "all answered"
  accepted = OPS & quiet()
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "no key stored twice"
  forall k : KeyId do count_key(k) <= 1 endforall;

invariant "no pool bucket linked twice"
  forall q : PoolIndex do links_to(q) <= 1 endforall;

invariant "quiet table matches the answers"
  quiet() ->
  forall k : KeyId do
    (stored[k] -> count_key(k) = 1) & (!stored[k] -> count_key(k) = 0)
  endforall;

invariant "quiet pool has no leaked bucket"
  quiet() ->
  forall q : PoolIndex do
    (pool_used[q] & !isundefined(pool_owner[q])) -> links_to(q) = 1
  endforall;
