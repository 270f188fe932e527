const
  LOOKUPS: 4;                 -- two L1 ports, two ids each
  PAGES: 2;                   -- two 4 KB pages of one set, page x in context x
  WAYS: 2;
  WALKERS: 2;
  MISS_ENTRIES: 2;            -- each request holds one from acceptance to its answer
  INV_ENTRIES: 1;
  EPOCHS: 12;
  CORE_RESET: true;           -- one core reset per run

  -- every walk read comes back together with a new invalidation
  STREAM: false;

  -- rules of the specification, each switched off once to show its check fires
  STALE_TAKES_WAITERS: false;
  STALE_WRITES: false;
  READY_DURING_INV: false;
  QUEUE_NO_MERGE: false;
  RESTART_ON_INV: false;
  NO_REFILL_CHECK: false;
  L2_KEEPS_READS: false;
  L1_KEEPS_REQUESTS: false;
  CACHE_CLEARED_AT_WRITE: false;

type
  -- ports and ids are interchangeable here, since slots are not arbitrated in this model
  Lookup: scalarset(LOOKUPS);
  Page: scalarset(PAGES);
  Way: scalarset(WAYS);
  Walker: scalarset(WALKERS);
  Epoch: 0..EPOCHS-1;
  MissCount: 0..MISS_ENTRIES;
  InvCount: 0..INV_ENTRIES;
  ReadCount: 0..2;

  InvKind: enum { INV_ADDRESS, INV_CONTEXT, INV_ALL };

  LookupState: enum { IDLE, PROBED_MISS, QUEUED, OWN, WAITER };

  LookupRecord: record
    state: LookupState;
    page: Page;
    refilled: boolean;        -- its page was refilled after the probe read the set
    walker: Walker;
  end;

  -- what the L1 TLB knows of a request it sent; accepted is the epoch of the page then
  Requester: record
    busy: boolean;
    page: Page;
    accepted: Epoch;
  end;

  WalkerState: enum { W_IDLE, W_READ, W_DONE, W_ANSWER };

  -- born is the epoch of the page when the walk's first table read was sent
  WalkerRecord: record
    state: WalkerState;
    page: Page;
    own: Lookup;
    stale: boolean;
    restart: boolean;
    born: Epoch;
    fault: boolean;
  end;

  Entry: record
    valid: boolean;
    page: Page;
    born: Epoch;
  end;

  InvRecord: record
    kind: InvKind;
    page: Page;
  end;

var
  lookup: array [Lookup] of LookupRecord;
  requester: array [Lookup] of Requester;
  walker: array [Walker] of WalkerRecord;
  reads: array [Walker] of ReadCount;           -- reads the L2 holds for this walk_req_id
  old_read: array [Walker] of boolean;          -- one of them was sent before a core reset
  way: array [Way] of Entry;
  victim: Way;
  cache: Entry;                                 -- walk cache entry of the upper levels
  queue: array [0..MISS_ENTRIES-1] of Lookup;   -- misses waiting for a walker, oldest first
  queued: MissCount;
  inv_queue: array [0..INV_ENTRIES-1] of InvRecord;
  inv_count: InvCount;
  epoch: array [Page] of Epoch;
  sweeping: boolean;
  reset_done: boolean;                          -- one core reset per run, see below

-- EPOCHS
-- Every invalidation of a page starts a new epoch of that page. Only the order of the
-- epochs held in the state matters, so unused values are squeezed out after each change.

function EpochUsed(x: Page; e: Epoch): boolean;
begin
  for l: Lookup do
    if requester[l].busy & requester[l].page = x & requester[l].accepted = e then return true; endif;
  endfor;
  for w: Walker do
    if walker[w].state != W_IDLE & walker[w].page = x & walker[w].born = e then return true; endif;
  endfor;
  for v: Way do
    if way[v].valid & way[v].page = x & way[v].born = e then return true; endif;
  endfor;
  if cache.valid & cache.page = x & cache.born = e then return true; endif;
  return false;
end;

procedure EpochShift(x: Page; e: Epoch);
begin
  for l: Lookup do
    if requester[l].busy & requester[l].page = x & requester[l].accepted > e then
      requester[l].accepted := requester[l].accepted - 1;
    endif;
  endfor;
  for w: Walker do
    if walker[w].state != W_IDLE & walker[w].page = x & walker[w].born > e then
      walker[w].born := walker[w].born - 1;
    endif;
  endfor;
  for v: Way do
    if way[v].valid & way[v].page = x & way[v].born > e then
      way[v].born := way[v].born - 1;
    endif;
  endfor;
  if cache.valid & cache.page = x & cache.born > e then
    cache.born := cache.born - 1;
  endif;
  epoch[x] := epoch[x] - 1;
end;

procedure EpochCompact();
var e: Epoch;
begin
  for x: Page do
    e := 0;
    while e < epoch[x] do
      if EpochUsed(x, e) then
        e := e + 1;
      else
        EpochShift(x, e);
      endif;
    end;
  endfor;
end;

procedure EpochNext(x: Page);
begin
  assert epoch[x] < EPOCHS - 1 "epoch range too small";
  epoch[x] := epoch[x] + 1;
end;

-- HELPERS

procedure ClearLookup(l: Lookup);
begin
  undefine lookup[l];
  lookup[l].state := IDLE;
end;

procedure ClearWalker(w: Walker);
begin
  undefine walker[w];
  walker[w].state := W_IDLE;
end;

procedure ClearEntry(v: Way);
begin
  undefine way[v];
  way[v].valid := false;
end;

procedure ClearCache();
begin
  undefine cache;
  cache.valid := false;
end;

-- miss-queue entries: every lookup holds one from acceptance until it hits or is answered
function MissEntriesUsed(): MissCount;
var n: MissCount;
begin
  n := 0;
  for l: Lookup do
    if lookup[l].state != IDLE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function Walking(w: Walker): boolean;
begin
  return walker[w].state = W_READ | walker[w].state = W_DONE;
end;

function HasWaiter(w: Walker): boolean;
begin
  for l: Lookup do
    if lookup[l].state = WAITER & lookup[l].walker = w then return true; endif;
  endfor;
  return false;
end;

-- the L1 TLB takes a response and checks it
procedure Respond(l: Lookup; fault: boolean; x: Page; born: Epoch);
begin
  assert requester[l].busy "response for an id with no request outstanding";
  assert x = requester[l].page "translation of another page returned";
  assert born >= requester[l].accepted "translation older than an invalidation accepted before the lookup";
  undefine requester[l];
  requester[l].busy := false;
  ClearLookup(l);
end;

-- probe the set in the lookup's own slot
procedure Probe(l: Lookup);
var hit: boolean;
begin
  hit := false;
  for v: Way do
    if !hit & way[v].valid & way[v].page = lookup[l].page then
      hit := true;
      Respond(l, false, way[v].page, way[v].born);
    endif;
  endfor;
  if !hit then
    lookup[l].state := PROBED_MISS;
    lookup[l].refilled := false;
  endif;
end;

procedure SendRead(w: Walker);
begin
  assert reads[w] < 2 "walk_req_id reused";
  reads[w] := reads[w] + 1;
end;

procedure StartWalk(w: Walker; l: Lookup);
var x: Page;
begin
  x := lookup[l].page;
  walker[w].state := W_READ;
  walker[w].page := x;
  walker[w].own := l;
  walker[w].stale := false;
  walker[w].restart := false;
  if cache.valid & cache.page = x then
    walker[w].born := cache.born;
  else
    walker[w].born := epoch[x];
  endif;
  SendRead(w);
  undefine lookup[l].refilled;
  lookup[l].state := OWN;
  lookup[l].walker := w;
end;

-- what every accepted invalidation does at once, before it is queued
procedure InvAccepted();
begin
  for w: Walker do
    if Walking(w) then
      walker[w].stale := true;
      if RESTART_ON_INV then
        walker[w].restart := true;
      endif;
    endif;
  endfor;
end;

procedure InvEnqueue(kind: InvKind; x: Page);
begin
  if inv_count < INV_ENTRIES then
    inv_queue[inv_count].kind := kind;
    inv_queue[inv_count].page := x;
    inv_count := inv_count + 1;
  else
    for i: 0..INV_ENTRIES-1 do
      undefine inv_queue[i];
    endfor;
    inv_queue[0].kind := INV_ALL;
    inv_count := 1;
  endif;
end;

procedure ClearCacheFor(kind: InvKind; x: Page);
begin
  if kind = INV_ADDRESS then
    if cache.valid & cache.page = x then
      ClearCache();
    endif;
  else
    ClearCache();
  endif;
end;

procedure InvArrivePage(kind: InvKind; x: Page);
begin
  EpochNext(x);
  InvAccepted();
  if !CACHE_CLEARED_AT_WRITE then
    ClearCacheFor(kind, x);
  endif;
  InvEnqueue(kind, x);
end;

procedure InvArriveAll();
begin
  for y: Page do
    EpochNext(y);
  endfor;
  InvAccepted();
  if !CACHE_CLEARED_AT_WRITE then
    ClearCache();
  endif;
  if inv_count < INV_ENTRIES then
    inv_queue[inv_count].kind := INV_ALL;
    inv_count := inv_count + 1;
  else
    for i: 0..INV_ENTRIES-1 do
      undefine inv_queue[i];
    endfor;
    inv_queue[0].kind := INV_ALL;
    inv_count := 1;
  endif;
end;

-- START

startstate "reset"
begin
  for l: Lookup do
    ClearLookup(l);
    undefine requester[l];
    requester[l].busy := false;
  endfor;
  for w: Walker do
    ClearWalker(w);
    reads[w] := 0;
    old_read[w] := false;
  endfor;
  for v: Way do
    ClearEntry(v);
  endfor;
  for v: Way do
    victim := v;
  endfor;
  ClearCache();
  undefine queue;
  queued := 0;
  undefine inv_queue;
  inv_count := 0;
  for x: Page do
    epoch[x] := 0;
  endfor;
  sweeping := false;
  reset_done := false;
end;

-- L1 REQUESTS

ruleset l: Lookup; x: Page do
  rule "accept lookup"
    !sweeping & !requester[l].busy
    & (inv_count = 0 | READY_DURING_INV)
    & MissEntriesUsed() < MISS_ENTRIES
  ==>
  begin
    requester[l].busy := true;
    requester[l].page := x;
    requester[l].accepted := epoch[x];
    lookup[l].page := x;
    Probe(l);
    EpochCompact();
  end;
end;

-- MISSES

ruleset l: Lookup do
  rule "miss reaches the walk unit"
    !sweeping & lookup[l].state = PROBED_MISS
  ==>
  var joined: boolean;
  begin
    if lookup[l].refilled then
      Probe(l);
    else
      joined := false;
      for w: Walker do
        if !joined & Walking(w) & walker[w].page = lookup[l].page
           & (!walker[w].stale | STALE_TAKES_WAITERS) then
          joined := true;
          lookup[l].state := WAITER;
          lookup[l].walker := w;
        endif;
      endfor;
      if !joined then
        lookup[l].state := QUEUED;
        queue[queued] := l;
        queued := queued + 1;
      endif;
      undefine lookup[l].refilled;
    endif;
    EpochCompact();
  end;
end;

-- WALKS

ruleset w: Walker do
  rule "walker takes the oldest miss"
    !sweeping & walker[w].state = W_IDLE & queued > 0
  ==>
  var l: Lookup;
  var m: Lookup;
  var kept: MissCount;
  begin
    l := queue[0];
    for i: 0..MISS_ENTRIES-1 do
      if i + 1 < queued then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    queued := queued - 1;
    undefine queue[queued];
    StartWalk(w, l);

    -- queued misses of the same page wait on this walk
    if !QUEUE_NO_MERGE then
      kept := 0;
      for i: 0..MISS_ENTRIES-1 do
        if i < queued then
          m := queue[i];
          if lookup[m].page = walker[w].page then
            lookup[m].state := WAITER;
            lookup[m].walker := w;
          else
            queue[kept] := m;
            kept := kept + 1;
          endif;
        endif;
      endfor;
      for i: 0..MISS_ENTRIES-1 do
        if i >= kept then
          undefine queue[i];
        endif;
      endfor;
      queued := kept;
    endif;
  end;
end;

ruleset w: Walker; stale_read: boolean; fault: boolean do
  rule "walk read response"
    !sweeping & reads[w] > 0
    & (stale_read -> old_read[w])
  ==>
  begin
    assert walker[w].state = W_READ "walk response to a walker with no read outstanding";
    assert !stale_read "walk response from before a core reset taken as the answer to a new read";
    reads[w] := reads[w] - 1;
    if walker[w].restart then
      walker[w].restart := false;
      walker[w].born := epoch[walker[w].page];
      SendRead(w);
    else
      if !walker[w].stale & !fault then
        cache.valid := true;
        cache.page := walker[w].page;
        cache.born := walker[w].born;
      endif;
      walker[w].state := W_DONE;
      walker[w].fault := fault;
    endif;
    if STREAM then
      InvArriveAll();
    endif;
    EpochCompact();
  end;
end;

-- the walk's own slot: refill, and the answer to its own miss
ruleset w: Walker do
  rule "walk completion slot"
    !sweeping & walker[w].state = W_DONE
  ==>
  var l: Lookup;
  var written: boolean;
  begin
    if !walker[w].fault & (!walker[w].stale | STALE_WRITES) then
      written := false;
      for v: Way do
        if !written & v = victim then
          written := true;
          way[v].valid := true;
          way[v].page := walker[w].page;
          way[v].born := walker[w].born;
        endif;
      endfor;
      for v: Way do
        if v != victim then
          victim := v;
        endif;
      endfor;
      if !NO_REFILL_CHECK then
        for m: Lookup do
          if lookup[m].state = PROBED_MISS & lookup[m].page = walker[w].page then
            lookup[m].refilled := true;
          endif;
        endfor;
      endif;
    endif;

    l := walker[w].own;
    assert lookup[l].state = OWN & lookup[l].walker = w "walker answers a miss it does not own";
    Respond(l, walker[w].fault, walker[w].page, walker[w].born);

    if HasWaiter(w) then
      walker[w].state := W_ANSWER;
      undefine walker[w].own;
      undefine walker[w].stale;
      undefine walker[w].restart;
    else
      ClearWalker(w);
    endif;
    EpochCompact();
  end;
end;

ruleset w: Walker; l: Lookup do
  rule "waiter answer slot"
    !sweeping & walker[w].state = W_ANSWER
    & lookup[l].state = WAITER & lookup[l].walker = w
  ==>
  begin
    Respond(l, walker[w].fault, walker[w].page, walker[w].born);
    if !HasWaiter(w) then
      ClearWalker(w);
    endif;
    EpochCompact();
  end;
end;

-- INVALIDATIONS

ruleset kind: InvKind; x: Page do
  rule "invalidation of a page arrives"
    !sweeping & kind != INV_ALL
  ==>
  begin
    InvArrivePage(kind, x);
    EpochCompact();
  end;
end;

rule "invalidate-all arrives"
  !sweeping
==>
begin
  InvArriveAll();
  EpochCompact();
end;

rule "invalidation written"
  !sweeping & inv_count > 0
==>
var kind: InvKind;
var y: Page;
begin
  kind := inv_queue[0].kind;
  if kind = INV_ALL then
    for v: Way do
      ClearEntry(v);
    endfor;
    if CACHE_CLEARED_AT_WRITE then
      ClearCache();
    endif;
  else
    y := inv_queue[0].page;
    if CACHE_CLEARED_AT_WRITE then
      ClearCacheFor(kind, y);
    endif;
    for v: Way do
      if way[v].valid & way[v].page = y then
        ClearEntry(v);
      endif;
    endfor;
  endif;
  for i: 0..INV_ENTRIES-1 do
    if i + 1 < inv_count then
      inv_queue[i] := inv_queue[i + 1];
    endif;
  endfor;
  inv_count := inv_count - 1;
  undefine inv_queue[inv_count];

  -- a stream keeps the queue from ever emptying
  if STREAM then
    InvArriveAll();
  endif;
  EpochCompact();
end;

-- CORE RESET
-- The L2's walk interface and both L1 TLBs are reset with rst_n. A run has one core reset,
-- so every state before it has a twin after it from which liveness is checked without the
-- reset that would otherwise answer every request by dropping it.

rule "core reset"
  CORE_RESET & !sweeping & !reset_done
==>
begin
  reset_done := true;
  for l: Lookup do
    ClearLookup(l);
    if !L1_KEEPS_REQUESTS then
      undefine requester[l];
      requester[l].busy := false;
    endif;
  endfor;
  for w: Walker do
    ClearWalker(w);
    if L2_KEEPS_READS then
      old_read[w] := old_read[w] | reads[w] > 0;
    else
      reads[w] := 0;
      old_read[w] := false;
    endif;
  endfor;
  ClearCache();
  undefine queue;
  queued := 0;
  undefine inv_queue;
  inv_count := 0;
  sweeping := true;
  EpochCompact();
end;

rule "reset sweep ends"
  sweeping
==>
begin
  for v: Way do
    ClearEntry(v);
  endfor;
  sweeping := false;
  EpochCompact();
end;

-- OWNERSHIP

invariant "a busy walker owns exactly one miss"
  forall w: Walker do
    Walking(w) ->
      (lookup[walker[w].own].state = OWN & lookup[walker[w].own].walker = w
       & forall l: Lookup do (lookup[l].state = OWN & lookup[l].walker = w) -> l = walker[w].own endforall)
  endforall;

invariant "an owned miss belongs to a busy walker"
  forall l: Lookup do
    lookup[l].state = OWN -> (Walking(lookup[l].walker) & walker[lookup[l].walker].own = l)
  endforall;

invariant "a waiter waits on a walk of its own page"
  forall l: Lookup do
    lookup[l].state = WAITER ->
      (walker[lookup[l].walker].state != W_IDLE & walker[lookup[l].walker].page = lookup[l].page)
  endforall;

invariant "one read outstanding per walker"
  forall w: Walker do
    (walker[w].state = W_READ -> reads[w] >= 1) & (walker[w].state != W_READ -> (reads[w] = 0 | L2_KEEPS_READS))
  endforall;

invariant "one current walk per page"
  forall w: Walker do forall u: Walker do
    (w != u & Walking(w) & Walking(u) & !walker[w].stale & !walker[u].stale) -> walker[w].page != walker[u].page
  endforall endforall;

invariant "the queue holds exactly the queued misses"
  forall l: Lookup do
    (lookup[l].state = QUEUED) = (exists i: 0..MISS_ENTRIES-1 do i < queued & queue[i] = l endexists)
  endforall;

-- DATA

invariant "no page in two ways of a set"
  forall v: Way do forall u: Way do
    (v != u & way[v].valid & way[u].valid) -> way[v].page != way[u].page
  endforall endforall;

invariant "every block request has its requester"
  forall l: Lookup do
    lookup[l].state != IDLE -> requester[l].busy
  endforall;

invariant "every outstanding request is held by the block"
  forall l: Lookup do
    requester[l].busy -> lookup[l].state != IDLE
  endforall;

-- LIVENESS

-- all requests answered is reachable from every state, since the L1 can always stop sending
liveness "every accepted lookup is answered"
  forall l: Lookup do !requester[l].busy endforall;
