-- =============================================================================
-- dht_pipeline.m : partition issue, claim and write-back pipeline
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
-- Bucket contents are reduced to one flag per copy that says whether the copy
-- is the newest one. Claim outcomes are chosen freely, because they depend on
-- the contents that the model leaves out.
const
  ENTRIES        : 2;
  BUCKETS        : 3;
  RSP_DEPTH      : 2;
  TX_DEPTH       : 1;
  WALK_VISITS    : 2;
  POOL_DELAY     : 2;
  RING_WAIT      : 8;
  STARVE_LIMIT   : 12;

  -- rules and drains that can be switched off to see the checks fail
  RULE_SPACING   : true;
  RULE_LANDED    : true;
  RULE_RESERVE   : true;
  RULE_RING_RSP  : true;
  RULE_SERIAL    : true;
  RULE_STARVE    : true;
  RSP_DRAINS     : true;

type
  Bkt     : 0..BUCKETS-1;
  Ent     : 0..ENTRIES-1;
  Pins    : 0..4;
  Pending : 0..3;
  RspFill : 0..RSP_DEPTH;
  TxFill  : 0..TX_DEPTH;

  Source  : enum { LOCAL, RING, POOL };
  Outcome : enum { CHANGE, ANSWER, ONWARD };
  Request : 0..4;

  Stage : record
    valid     : boolean;
    source    : Source;
    insert    : boolean;
    bucket    : Bkt;
    has_entry : boolean;
    entry     : Ent;
    fresh     : boolean;
  end;

  WriteBack : record
    valid     : boolean;
    write     : boolean;
    bucket    : Bkt;
    has_entry : boolean;
    entry     : Ent;
    fresh     : boolean;
    respond   : boolean;
    forward   : boolean;
  end;

  Entry : record
    valid     : boolean;
    bucket    : Bkt;
    copy_ok   : boolean;
    copy      : boolean;
    pins      : Pins;
    pending   : Pending;
    walking   : boolean;
    visits    : 0..WALK_VISITS;
    pool      : enum { IDLE, WAITING, READY, CLAIMING };
    pool_age  : 0..POOL_DELAY;
  end;

  Operation : record
    valid  : boolean;
    insert : boolean;
    bucket : Bkt;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  sram_fresh  : array [Bkt] of boolean;
  entry       : array [Ent] of Entry;
  issued      : Stage;
  read        : Stage;
  writeback   : WriteBack;
  local_head  : Operation;
  ring_head   : Operation;
  ring_busy   : array [Bkt] of boolean;
  rsp_used    : RspFill;
  rsp_held    : RspFill;
  tx_used     : TxFill;
  tx_held     : TxFill;
  ring_wait   : 0..RING_WAIT;
  starve      : 0..STARVE_LIMIT;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------
procedure clear_stage(var stage : Stage);
begin
  stage.valid := false;
  undefine stage.source;
  undefine stage.insert;
  undefine stage.bucket;
  undefine stage.has_entry;
  undefine stage.entry;
  undefine stage.fresh;
end;

procedure clear_writeback();
begin
  writeback.valid := false;
  undefine writeback.write;
  undefine writeback.bucket;
  undefine writeback.has_entry;
  undefine writeback.entry;
  undefine writeback.fresh;
  undefine writeback.respond;
  undefine writeback.forward;
end;

procedure clear_entry(e : Ent);
begin
  entry[e].valid := false;
  undefine entry[e].bucket;
  undefine entry[e].copy_ok;
  undefine entry[e].copy;
  undefine entry[e].pins;
  undefine entry[e].pending;
  undefine entry[e].walking;
  undefine entry[e].visits;
  undefine entry[e].pool;
  undefine entry[e].pool_age;
end;

procedure clear_operation(var op : Operation);
begin
  op.valid := false;
  undefine op.insert;
  undefine op.bucket;
end;

function entry_of(b : Bkt) : 0..ENTRIES;
begin
  for e : Ent do
    if entry[e].valid then
      if entry[e].bucket = b then return e; endif;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Ent do
    if !entry[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function first_free() : Ent;
begin
  for e : Ent do
    if !entry[e].valid then return e; endif;
  endfor;
  assert false "no free entry";
  return 0;
end;

-- Issue runs after the stages have advanced, so the operation issued in the
-- previous cycle is now in the read stage.
function too_close(b : Bkt) : boolean;
begin
  if !RULE_SPACING then return false; endif;
  if !read.valid then return false; endif;
  return read.bucket = b;
end;

function quiet() : boolean;
begin
  return !issued.valid & !read.valid & !writeback.valid &
         !local_head.valid & !ring_head.valid &
         rsp_used = 0 & tx_used = 0 &
         forall e : Ent do !entry[e].valid endforall;
end;

-- -----------------------------------------------------------------------------
-- Issue conditions
-- -----------------------------------------------------------------------------
function pool_ready(e : Ent) : boolean;
begin
  if !entry[e].valid then return false; endif;
  if entry[e].pool != READY then return false; endif;
  return !too_close(entry[e].bucket);
end;

-- A ring operation needs an entry, a response slot and no earlier ring
-- operation on its bucket still claiming or walking.
function ring_entry_ok() : boolean;
begin
  return entry_of(ring_head.bucket) < ENTRIES | free_entries() > 0;
end;

function ring_can_issue() : boolean;
begin
  if !ring_head.valid then return false; endif;
  if too_close(ring_head.bucket) then return false; endif;
  if RULE_SERIAL & ring_busy[ring_head.bucket] then return false; endif;
  if RULE_RING_RSP & rsp_used + rsp_held >= RSP_DEPTH then return false; endif;
  return ring_entry_ok();
end;

function local_can_issue() : boolean;
var e : 0..ENTRIES;
begin
  if !local_head.valid then return false; endif;
  if too_close(local_head.bucket) then return false; endif;
  if RULE_STARVE & ring_wait = RING_WAIT then return false; endif;
  if RULE_RESERVE then
    if rsp_used + rsp_held >= RSP_DEPTH then return false; endif;
    if tx_used + tx_held >= TX_DEPTH then return false; endif;
  endif;
  e := entry_of(local_head.bucket);
  if e < ENTRIES then return true; endif;
  if !local_head.insert then return true; endif;
  return free_entries() >= 2;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------
startstate "reset"
begin
  for b : Bkt do
    sram_fresh[b] := true;
    ring_busy[b] := false;
  endfor;
  for e : Ent do clear_entry(e); endfor;
  clear_stage(issued);
  clear_stage(read);
  clear_writeback();
  clear_operation(local_head);
  clear_operation(ring_head);
  rsp_used := 0;
  rsp_held := 0;
  tx_used := 0;
  tx_held := 0;
  ring_wait := 0;
  starve := 0;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------
-- Local requests go to buckets 0 and 1 and ring requests to buckets 1 and 2,
-- so that both kinds meet on bucket 1. A request code of 0 is no request,
-- 1 and 2 a lookup, 3 and 4 an insert.
ruleset local_req : Request; ring_req : Request; rsp_ready : boolean;
        tx_ready : boolean; pool_return : 0..3; outcome : Outcome do
rule "cycle"
  !(local_req > 0 & local_head.valid) &
  !(ring_req > 0 & ring_head.valid)
==>
var captured : Stage;
var landing : WriteBack;
var source : Source;
var e : 0..ENTRIES;
var used : boolean;
var changed : boolean;
var respond : boolean;
var forward : boolean;
var walk_on : boolean;
var head_blocked : boolean;
begin

  -- -------------------------------------------------------------------------
  -- SRAM read, before this cycle's write lands
  -- -------------------------------------------------------------------------
  captured := issued;
  if captured.valid then
    captured.fresh := sram_fresh[captured.bucket];
  endif;
  landing := writeback;
  clear_writeback();

  -- -------------------------------------------------------------------------
  -- Claim
  -- -------------------------------------------------------------------------
  if read.valid then
    source := read.source;

    -- forwarding from the entry, else the SRAM data
    used := read.fresh;
    if read.has_entry then
      alias w : entry[read.entry] do
        assert w.valid & w.bucket = read.bucket "claim lost its entry";
        if w.copy_ok then used := w.copy; endif;
      end;
    endif;
    assert used "claim took a stale copy of its bucket";

    changed := false;
    respond := false;
    forward := false;
    walk_on := false;
    switch outcome
    case CHANGE:
      changed := read.insert | source = POOL;
      respond := true;
    case ANSWER:
      respond := true;
    case ONWARD:
      if source = LOCAL then
        forward := true;
      elsif source = RING then
        walk_on := true;
      elsif entry[read.entry].visits < WALK_VISITS then
        walk_on := true;
      else
        respond := true;
      endif;
    endswitch;
    if changed & !read.has_entry then changed := false; endif;

    -- a write makes every other copy of the bucket stale
    if changed then
      sram_fresh[read.bucket] := false;
      if captured.valid then
        if captured.bucket = read.bucket then captured.fresh := false; endif;
      endif;
    endif;

    if changed then
      if landing.valid then
        if landing.has_entry then
          if landing.entry = read.entry then landing.fresh := false; endif;
        endif;
      endif;
    endif;

    if read.has_entry then
      alias w : entry[read.entry] do
        w.pins := w.pins - 1;
        if changed then
          w.pending := w.pending + 1;
          if w.copy_ok then w.copy := false; endif;
        endif;
        if source = POOL then
          w.pool := IDLE;
          undefine w.pool_age;
        endif;
        if walk_on then
          assert source = POOL | !w.walking "two pool walks on one entry";
          w.walking := true;
          w.visits := w.visits + 1;
          w.pool := WAITING;
          w.pool_age := 0;
        elsif source != LOCAL then
          w.walking := false;
          w.visits := 0;
          ring_busy[read.bucket] := false;
        endif;
      end;
    endif;

    -- release the slot that the claim does not use
    if source = LOCAL then
      if RULE_RESERVE then
        if forward then rsp_held := rsp_held - 1; else tx_held := tx_held - 1; endif;
      else
        if forward then
          assert tx_used + tx_held < TX_DEPTH "claim waits for a ring_tx slot";
          tx_held := tx_held + 1;
        else
          assert rsp_used + rsp_held < RSP_DEPTH "claim waits for a response slot";
          rsp_held := rsp_held + 1;
        endif;
      endif;
    elsif !RULE_RING_RSP & !walk_on then
      assert rsp_used + rsp_held < RSP_DEPTH "claim waits for a response slot";
      rsp_held := rsp_held + 1;
    endif;
    if walk_on then respond := false; endif;

    writeback.valid := true;
    writeback.write := changed;
    writeback.bucket := read.bucket;
    writeback.has_entry := read.has_entry;
    if read.has_entry then writeback.entry := read.entry; endif;
    writeback.fresh := used;
    writeback.respond := respond;
    writeback.forward := forward;
    clear_stage(read);
  endif;

  -- -------------------------------------------------------------------------
  -- Write-back of the previous claim
  -- -------------------------------------------------------------------------
  -- It lands after this cycle's claim has read the entry, because the entry
  -- register is written at the end of the cycle.
  if landing.valid then
    if landing.write then
      sram_fresh[landing.bucket] := landing.fresh;
    endif;
    if landing.has_entry & landing.write & RULE_LANDED then
      assert entry[landing.entry].valid "write-back without its entry";
    endif;
    if landing.has_entry then
      alias w : entry[landing.entry] do
        if w.valid & w.bucket = landing.bucket then
          w.copy_ok := true;
          w.copy := landing.fresh;
          if landing.write then
            assert w.pending > 0 "write-back not counted";
            w.pending := w.pending - 1;
          endif;
        endif;
      end;
    endif;
    if landing.respond then
      assert rsp_held > 0 "response without a reserved slot";
      rsp_held := rsp_held - 1;
      rsp_used := rsp_used + 1;
    endif;
    if landing.forward then
      assert tx_held > 0 "ring_tx push without a reserved slot";
      tx_held := tx_held - 1;
      tx_used := tx_used + 1;
    endif;
  endif;

  -- -------------------------------------------------------------------------
  -- Read stage advance
  -- -------------------------------------------------------------------------
  read := captured;
  clear_stage(issued);

  -- -------------------------------------------------------------------------
  -- Issue: pool response, then ring, then local
  -- -------------------------------------------------------------------------
  head_blocked := ring_head.valid & !ring_can_issue() & !ring_entry_ok();

  e := ENTRIES;
  for f : Ent do
    if e = ENTRIES & pool_ready(f) then e := f; endif;
  endfor;

  if e < ENTRIES then
    entry[e].pins := entry[e].pins + 1;
    issued.valid := true;
    issued.source := POOL;
    issued.insert := true;
    issued.bucket := entry[e].bucket;
    issued.has_entry := true;
    issued.entry := e;
    entry[e].pool := CLAIMING;

  elsif ring_can_issue() then
    e := entry_of(ring_head.bucket);
    if e = ENTRIES then
      e := first_free();
      entry[e].valid := true;
      entry[e].bucket := ring_head.bucket;
      entry[e].copy_ok := false;
      undefine entry[e].copy;
      entry[e].pins := 0;
      entry[e].pending := 0;
      entry[e].walking := false;
      entry[e].visits := 0;
      entry[e].pool := IDLE;
    endif;
    entry[e].pins := entry[e].pins + 1;
    issued.valid := true;
    issued.source := RING;
    issued.insert := ring_head.insert;
    issued.bucket := ring_head.bucket;
    issued.has_entry := true;
    issued.entry := e;
    ring_busy[ring_head.bucket] := true;
    if RULE_RING_RSP then rsp_held := rsp_held + 1; endif;
    clear_operation(ring_head);
    ring_wait := 0;
    starve := 0;

  elsif local_can_issue() then
    e := entry_of(local_head.bucket);
    issued.valid := true;
    issued.source := LOCAL;
    issued.insert := local_head.insert;
    issued.bucket := local_head.bucket;
    if e = ENTRIES & local_head.insert then
      e := first_free();
      entry[e].valid := true;
      entry[e].bucket := local_head.bucket;
      entry[e].copy_ok := false;
      undefine entry[e].copy;
      entry[e].pins := 0;
      entry[e].pending := 0;
      entry[e].walking := false;
      entry[e].visits := 0;
      entry[e].pool := IDLE;
    endif;
    if e < ENTRIES then
      entry[e].pins := entry[e].pins + 1;
      issued.has_entry := true;
      issued.entry := e;
    else
      issued.has_entry := false;
      undefine issued.entry;
    endif;
    if RULE_RESERVE then
      rsp_held := rsp_held + 1;
      tx_held := tx_held + 1;
    endif;
    clear_operation(local_head);
  endif;

  -- -------------------------------------------------------------------------
  -- Ring head waiting for an entry
  -- -------------------------------------------------------------------------
  if ring_head.valid & head_blocked then
    if ring_wait < RING_WAIT then ring_wait := ring_wait + 1; endif;
    assert starve < STARVE_LIMIT "ring head starved of an entry";
    starve := starve + 1;
  elsif ring_head.valid then
    starve := 0;
  endif;

  -- -------------------------------------------------------------------------
  -- Entry release
  -- -------------------------------------------------------------------------
  -- An issue in this cycle has already added its pin, so an entry is never
  -- freed under an operation that has just found it.
  for f : Ent do
    if entry[f].valid then
      if entry[f].pins = 0 & !entry[f].walking &
         (entry[f].pending = 0 | !RULE_LANDED) then
        clear_entry(f);
      endif;
    endif;
  endfor;

  -- -------------------------------------------------------------------------
  -- Pool answers after a free delay
  -- -------------------------------------------------------------------------
  for f : Ent do
    if entry[f].valid then
      if entry[f].pool = WAITING then
        if entry[f].pool_age = POOL_DELAY | (pool_return >> f) % 2 = 1 then
          entry[f].pool := READY;
          undefine entry[f].pool_age;
        else
          entry[f].pool_age := entry[f].pool_age + 1;
        endif;
      endif;
    endif;
  endfor;

  -- -------------------------------------------------------------------------
  -- Queues toward the collector and the next partition
  -- -------------------------------------------------------------------------
  if RSP_DRAINS & rsp_ready & rsp_used > 0 then rsp_used := rsp_used - 1; endif;
  if tx_ready & tx_used > 0 then tx_used := tx_used - 1; endif;
  assert rsp_used + rsp_held <= RSP_DEPTH "response queue over-committed";
  assert tx_used + tx_held <= TX_DEPTH "ring_tx queue over-committed";

  -- -------------------------------------------------------------------------
  -- New requests
  -- -------------------------------------------------------------------------
  if local_req > 0 then
    local_head.valid := true;
    local_head.insert := local_req >= 3;
    local_head.bucket := (local_req - 1) % 2;
  endif;
  if ring_req > 0 then
    ring_head.valid := true;
    ring_head.insert := ring_req >= 3;
    ring_head.bucket := 1 + (ring_req - 1) % 2;
  endif;
end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "an entry per bucket"
  forall e : Ent do forall f : Ent do
    (e != f & entry[e].valid & entry[f].valid) -> entry[e].bucket != entry[f].bucket
  endforall endforall;

liveness "every operation can finish"
  quiet();
