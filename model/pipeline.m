const
  PORTS: 2;                   -- one id per L1 port
  PAGES: 2;                   -- two 4 KB pages of one set
  WAYS: 2;
  WALKERS: 2;
  INV_ENTRIES: 1;
  EPOCHS: 10;
  WINDOW: 3;                  -- refill cycles after the probe's c+1 that the miss checks at c+4

  -- an invalidate-all arrives in every cycle once the first invalidation has arrived; otherwise one
  -- arrives only after the last one has been written
  STREAM: false;

  -- rules of the specification, each switched off once to show its check fires
  RELEASE_AT_HANDSHAKE: false;
  STALE_FILL_RELEASES: false;
  HIT_WINS_REPLACEMENT: false;
  INV_BEFORE_DONE: false;
  STALE_DELAY: 1;             -- cycles from inv_valid to the walk unit's stale marking
  READY_DURING_INV: false;
  NO_WRITE_MASK: false;

type
  Port: 0..PORTS-1;
  Page: 0..PAGES-1;
  Way: 0..WAYS-1;
  Walker: 0..WALKERS-1;
  Epoch: 0..EPOCHS-1;
  Age: 0..4;
  InvCount: 0..INV_ENTRIES;

  OpKind: enum { NONE, LOOKUP, DONE, INV_PROBE, INV_WRITE };

  -- one pipeline slot
  Op: record
    kind: OpKind;
    port: Port;                         -- request served by a lookup or a walk answer
    hit: boolean;
    way: Way;                           -- hitting way
    fault: boolean;
    page: Page;                         -- page of the result, or of an address invalidation
    born: Epoch;                        -- epoch of the page when the walk was started
    write: boolean;                     -- refill in c+1
    mask: array [Way] of boolean;       -- ways an invalidation clears
  end;

  GrantKind: enum { G_NONE, G_PORT, G_REPLAY, G_DONE, G_INV_PROBE, G_INV_ALL, G_INV_WRITE };

  Grant: record
    kind: GrantKind;
    port: Port;
    page: Page;                         -- an address invalidation leaves the queue with its grant
  end;

  RequesterState: enum { R_FREE, R_VALID, R_BUSY };

  -- an L1 port; age counts the cycles of the first probe
  Requester: record
    state: RequesterState;
    page: Page;
    accepted: Epoch;
    age: Age;
  end;

  LookupState: enum { L_IDLE, L_PIPE, L_REPLAY, L_MISS, L_QUEUED, L_OWN, L_WAITER, L_ANSWER };

  LookupRecord: record
    state: LookupState;
    walker: Walker;
  end;

  WalkerState: enum { W_IDLE, W_READ, W_DONE, W_FILL, W_ANSWER };

  WalkerRecord: record
    state: WalkerState;
    page: Page;
    own: Port;
    stale: boolean;
    born: Epoch;
    writing: boolean;                   -- its refill was handed to c+1 with done_write set
  end;

  DonePort: record
    valid: boolean;
    walker: Walker;
    port: Port;
  end;

  Entry: record
    valid: boolean;
    page: Page;
    born: Epoch;
  end;

  Refill: record
    valid: boolean;
    page: Page;
  end;

  LastRefill: record
    valid: boolean;
    way: Way;
  end;

  InvRecord: record
    all: boolean;
    page: Page;
  end;

var
  requester: array [Port] of Requester;
  lookup: array [Port] of LookupRecord;
  grant: Grant;                                 -- owner of the next cycle's c+1 slot
  token: Port;
  s1: Op;
  s2: Op;
  s3: Op;
  s4: Op;
  way: array [Way] of Entry;
  victim: Way;
  history: array [1..3] of Refill;              -- refills of the previous cycles, newest first
  walker: array [Walker] of WalkerRecord;
  queue: array [0..PORTS-1] of Port;
  queued: 0..PORTS;
  done: DonePort;
  inv_queue: array [0..INV_ENTRIES-1] of InvRecord;
  inv_count: InvCount;
  inv_seen: array [1..3] of boolean;            -- inv_valid of the last cycles, newest first
  epoch: array [Page] of Epoch;
  last_refill: LastRefill;                      -- way of the last refill, while no hit moved the bits
  streaming: boolean;

-- EPOCHS

function EpochUsedOp(o: Op; x: Page; e: Epoch): boolean;
begin
  return (o.kind = LOOKUP & o.hit | o.kind = DONE) & o.page = x & o.born = e;
end;

function EpochUsed(x: Page; e: Epoch): boolean;
begin
  for p: Port do
    if requester[p].state = R_BUSY & requester[p].page = x & requester[p].accepted = e then return true; endif;
  endfor;
  for w: Walker do
    if walker[w].state != W_IDLE & walker[w].page = x & walker[w].born = e then return true; endif;
  endfor;
  for v: Way do
    if way[v].valid & way[v].page = x & way[v].born = e then return true; endif;
  endfor;
  return EpochUsedOp(s1, x, e) | EpochUsedOp(s2, x, e) | EpochUsedOp(s3, x, e) | EpochUsedOp(s4, x, e);
end;

procedure EpochShiftOp(var o: Op; x: Page; e: Epoch);
begin
  if (o.kind = LOOKUP & o.hit | o.kind = DONE) & o.page = x & o.born > e then
    o.born := o.born - 1;
  endif;
end;

procedure EpochShift(x: Page; e: Epoch);
begin
  for p: Port do
    if requester[p].state = R_BUSY & requester[p].page = x & requester[p].accepted > e then
      requester[p].accepted := requester[p].accepted - 1;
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
  EpochShiftOp(s1, x, e);
  EpochShiftOp(s2, x, e);
  EpochShiftOp(s3, x, e);
  EpochShiftOp(s4, x, e);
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

-- HELPERS

procedure ClearOp(var o: Op);
begin
  undefine o;
  o.kind := NONE;
end;

function Holds(w: Walker; x: Page): boolean;
begin
  if walker[w].state = W_READ | walker[w].state = W_DONE then
    return walker[w].page = x & !walker[w].stale;
  endif;
  -- a walk made stale after its handshake still writes, so it keeps the page too
  if walker[w].state = W_FILL & !RELEASE_AT_HANDSHAKE then
    if STALE_FILL_RELEASES then
      return walker[w].page = x & !walker[w].stale;
    endif;
    return walker[w].page = x & walker[w].writing;
  endif;
  return false;
end;

function HasWaiter(w: Walker): boolean;
begin
  for p: Port do
    if lookup[p].state = L_WAITER & lookup[p].walker = w then return true; endif;
  endfor;
  return false;
end;

function DoneReady(w: Walker): boolean;
begin
  return walker[w].state = W_DONE | (walker[w].state = W_ANSWER & HasWaiter(w));
end;

procedure Respond(p: Port; fault: boolean; x: Page; born: Epoch);
begin
  assert requester[p].state = R_BUSY "response on a port with no request outstanding";
  assert x = requester[p].page "translation of another page returned";
  assert born >= requester[p].accepted "translation older than an invalidation accepted before the lookup";
  undefine requester[p];
  requester[p].state := R_FREE;
  undefine lookup[p];
  lookup[p].state := L_IDLE;
end;

procedure StartWalk(w: Walker; p: Port);
var x: Page;
begin
  x := requester[p].page;
  walker[w].state := W_READ;
  walker[w].page := x;
  walker[w].own := p;
  walker[w].stale := false;
  walker[w].born := epoch[x];
  lookup[p].state := L_OWN;
  lookup[p].walker := w;

  -- queued misses of the same page wait on this walk
  for q: Port do
    if q != p & lookup[q].state = L_QUEUED & requester[q].page = x then
      lookup[q].state := L_WAITER;
      lookup[q].walker := w;
    endif;
  endfor;
end;

-- an address invalidation whose write slot is not yet granted
function InvInFlight(g: Grant): boolean;
begin
  return g.kind = G_INV_PROBE | s1.kind = INV_PROBE | s2.kind = INV_PROBE;
end;

-- the queue head leaves with its grant
procedure IssueInv();
begin
  if inv_queue[0].all then
    grant.kind := G_INV_ALL;
  else
    grant.kind := G_INV_PROBE;
    grant.page := inv_queue[0].page;
  endif;
  for i: 0..INV_ENTRIES-1 do
    if i + 1 < inv_count then
      inv_queue[i] := inv_queue[i + 1];
    endif;
  endfor;
  inv_count := inv_count - 1;
  undefine inv_queue[inv_count];
end;


-- START

startstate "idle after the reset sweep"
begin
  for p: Port do
    undefine requester[p];
    requester[p].state := R_FREE;
    undefine lookup[p];
    lookup[p].state := L_IDLE;
  endfor;
  undefine grant;
  grant.kind := G_NONE;
  token := 0;
  ClearOp(s1);
  ClearOp(s2);
  ClearOp(s3);
  ClearOp(s4);
  for v: Way do
    undefine way[v];
    way[v].valid := false;
  endfor;
  victim := 0;
  for i: 1..3 do
    undefine history[i];
    history[i].valid := false;
  endfor;
  for w: Walker do
    undefine walker[w];
    walker[w].state := W_IDLE;
  endfor;
  undefine queue;
  queued := 0;
  undefine done;
  done.valid := false;
  undefine inv_queue;
  inv_count := 0;
  for i: 1..3 do
    inv_seen[i] := false;
  endfor;
  for x: Page do
    epoch[x] := 0;
  endfor;
  undefine last_refill;
  last_refill.valid := false;
  streaming := false;
end;

-- CLOCK
-- new0, new1: a request raised on each port (PAGES: none); inv: page of an address
-- invalidation, PAGES for invalidate-all, PAGES+1 for none; response: walk_rsp of
-- walker response-1, 0 for none. Walk faults are left to the message model.

ruleset new0: 0..PAGES; new1: 0..PAGES; inv: 0..PAGES+1; response: 0..WALKERS do
  rule "clock"
    (new0 < PAGES -> requester[0].state = R_FREE)
    & (new1 < PAGES -> requester[1].state = R_FREE)
    & (streaming -> inv = PAGES)
    & (!STREAM & inv <= PAGES -> inv_count = 0 & !InvInFlight(grant) & grant.kind != G_INV_ALL & grant.kind != G_INV_WRITE)
    & (response > 0 -> walker[response - 1].state = W_READ)
  ==>
  var g: Grant;
  var old1: Op;
  var old2: Op;
  var old3: Op;
  var old4: Op;
  var next1: Op;
  var next2: Op;
  var refilled: boolean;
  var refill_way: Way;
  var refill_page: Page;
  var hit_update: boolean;
  var hit_way: Way;
  var covered: boolean;
  var joined: boolean;
  var mark: boolean;
  var p: Port;
  var w: Walker;
  var x: Page;
  var choice: Walker;
  var any: boolean;
  var l1_ok: boolean;
  var inv_valid: boolean;
  var was_miss: array [Port] of boolean;
  var was_replay: array [Port] of boolean;
  var was_fill: array [Walker] of boolean;
  var done_valid: boolean;
  var kept: 0..PORTS;
  var order: array [0..PORTS-1] of Port;
  begin
    g := grant;
    done_valid := done.valid;
    for q: Port do
      was_miss[q] := lookup[q].state = L_MISS;
      was_replay[q] := lookup[q].state = L_REPLAY;
    endfor;
    for u: Walker do
      was_fill[u] := walker[u].state = W_FILL;
    endfor;
    old1 := s1;
    old2 := s2;
    old3 := s3;
    old4 := s4;
    ClearOp(next1);
    inv_valid := inv <= PAGES;
    mark := inv_seen[STALE_DELAY];

    -- L1 REQUESTS RAISED
    if new0 < PAGES then
      requester[0].state := R_VALID;
      requester[0].page := new0;
    endif;
    if new1 < PAGES then
      requester[1].state := R_VALID;
      requester[1].page := new1;
    endif;

    -- HANDSHAKES FOR THE NEXT C+1 SLOT
    switch g.kind
    case G_PORT:
      p := g.port;
      assert requester[p].state = R_VALID "ready granted to a port without a request";
      requester[p].state := R_BUSY;
      requester[p].accepted := epoch[requester[p].page];
      requester[p].age := 0;
      lookup[p].state := L_PIPE;
      next1.kind := LOOKUP;
      next1.port := p;
      next1.hit := false;
    case G_REPLAY:
      p := g.port;
      assert lookup[p].state = L_REPLAY "replay slot without a replay";
      lookup[p].state := L_PIPE;
      next1.kind := LOOKUP;
      next1.port := p;
      next1.hit := false;
    case G_DONE:
      assert done.valid "done_ready without done_valid";
      w := done.walker;
      p := done.port;
      next1.kind := DONE;
      next1.port := p;
      next1.fault := false;
      next1.page := walker[w].page;
      next1.born := walker[w].born;
      if walker[w].state = W_DONE then
        assert lookup[p].state = L_OWN & lookup[p].walker = w & walker[w].own = p "walker answers a miss it does not own";
        next1.write := !walker[w].stale;
        walker[w].state := W_FILL;
        walker[w].writing := next1.write;
        undefine walker[w].own;
      else
        assert lookup[p].state = L_WAITER & lookup[p].walker = w "answer to a miss that does not wait on the walk";
        next1.write := false;
      endif;
      lookup[p].state := L_ANSWER;
      undefine lookup[p].walker;
      if walker[w].state = W_ANSWER & !HasWaiter(w) then
        undefine walker[w];
        walker[w].state := W_IDLE;
      endif;
      undefine done;
      done.valid := false;
    case G_INV_PROBE:
      next1.kind := INV_PROBE;
      next1.page := g.page;
      for v: Way do
        next1.mask[v] := false;
      endfor;
    case G_INV_ALL:
      next1.kind := INV_WRITE;
      for v: Way do
        next1.mask[v] := true;
      endfor;
    case G_INV_WRITE:
      assert old3.kind = INV_PROBE "invalidation write without its probe";
      next1.kind := INV_WRITE;
      next1.mask := old3.mask;
    else
    endswitch;


    -- C+1: ARRAY READ OR WRITE
    refilled := false;
    ClearOp(next2);
    switch old1.kind
    case LOOKUP:
      next2 := old1;
      next2.hit := false;
      x := requester[old1.port].page;
      for v: Way do
        if !next2.hit & way[v].valid & way[v].page = x then
          next2.hit := true;
          next2.way := v;
          next2.page := way[v].page;
          next2.born := way[v].born;
        endif;
      endfor;
    case DONE:
      next2 := old1;
      if old1.write then
        refilled := true;
        refill_way := victim;
        refill_page := old1.page;
        if last_refill.valid then
          assert last_refill.way != refill_way "back-to-back refills took one way";
        endif;
        way[refill_way].valid := true;
        way[refill_way].page := old1.page;
        way[refill_way].born := old1.born;
      endif;
      undefine next2.write;
    case INV_PROBE:
      next2 := old1;
      for v: Way do
        next2.mask[v] := way[v].valid & way[v].page = old1.page;
      endfor;
    case INV_WRITE:
      for v: Way do
        if old1.mask[v] then
          undefine way[v];
          way[v].valid := false;
        endif;
      endfor;
    else
    endswitch;

    -- a refill written between an invalidation's probe and its write is newer than it
    if refilled & !NO_WRITE_MASK then
      if old2.kind = INV_PROBE then
        old2.mask[refill_way] := false;
      endif;
      if next1.kind = INV_WRITE & g.kind = G_INV_WRITE then
        next1.mask[refill_way] := false;
      endif;
    endif;

    -- C+4: MERGE, REPLACEMENT, MISS HAND-OFF
    hit_update := false;
    switch old4.kind
    case LOOKUP:
      p := old4.port;
      if isundefined(requester[p].age) then
      else
        assert requester[p].age = 4 "lookup reached c+4 late";
        undefine requester[p].age;
      endif;
      if old4.hit then
        hit_update := true;
        hit_way := old4.way;
        Respond(p, false, old4.page, old4.born);
      else
        x := requester[p].page;
        covered := refilled & refill_page = x;
        for i: 1..3 do
          if i < WINDOW & history[i].valid then
            if history[i].page = x then
              covered := true;
            endif;
          endif;
        endfor;
        if covered then
          lookup[p].state := L_REPLAY;
        else
          lookup[p].state := L_MISS;
        endif;
      endif;
    case DONE:
      Respond(old4.port, old4.fault, old4.page, old4.born);
    else
    endswitch;

    -- replacement bits: the refill owns them in its slot, and a hit of the same cycle is dropped
    if refilled & (!hit_update | !HIT_WINS_REPLACEMENT) then
      for v: Way do
        if v != refill_way then
          victim := v;
        endif;
      endfor;
    elsif hit_update then
      for v: Way do
        if v != hit_way then
          victim := v;
        endif;
      endfor;
    endif;
    if refilled then
      last_refill.valid := true;
      last_refill.way := refill_way;
    elsif hit_update then
      undefine last_refill;
      last_refill.valid := false;
    endif;

    -- WALK UNIT

    -- the miss register, against walkers holding the page and queued misses
    for q: Port do
      if was_miss[q] then
        x := requester[q].page;
        joined := false;
        for u: Walker do
          if !joined & Holds(u, x) then
            joined := true;
            lookup[q].state := L_WAITER;
            lookup[q].walker := u;
          endif;
        endfor;
        if !joined then
          lookup[q].state := L_QUEUED;
          queue[queued] := q;
          queued := queued + 1;
        endif;
      endif;
    endfor;

    -- stale marking after the compare, from the registered arrival
    if mark then
      for u: Walker do
        if walker[u].state = W_READ | walker[u].state = W_DONE | walker[u].state = W_FILL then
          walker[u].stale := true;
        endif;
      endfor;
    endif;

    -- free walkers take queued misses, oldest first
    for u: Walker do
      if walker[u].state = W_IDLE & queued > 0 then
        StartWalk(u, queue[0]);
        kept := 0;
        undefine order;
        for i: 0..PORTS-1 do
          if i < queued then
            if lookup[queue[i]].state = L_QUEUED then
              order[kept] := queue[i];
              kept := kept + 1;
            endif;
          endif;
        endfor;
        queue := order;
        queued := kept;
      endif;
    endfor;

    -- walk responses
    if response > 0 then
      walker[response - 1].state := W_DONE;
    endif;

    -- a walker keeps its page until its refill has been in c+1
    for u: Walker do
      if was_fill[u] then
        if HasWaiter(u) then
          walker[u].state := W_ANSWER;
          undefine walker[u].stale;
          undefine walker[u].writing;
        else
          undefine walker[u];
          walker[u].state := W_IDLE;
        endif;
      endif;
    endfor;

    -- the done port loads the next answer
    if !done.valid then
      any := false;
      for u: Walker do
        if DoneReady(u) then
          if !any then
            any := true;
            choice := u;
          endif;
        endif;
      endfor;
      if any then
        done.valid := true;
        done.walker := choice;
        if walker[choice].state = W_DONE then
          done.port := walker[choice].own;
        else
          for q: Port do
            if lookup[q].state = L_WAITER & lookup[q].walker = choice then
              done.port := q;
            endif;
          endfor;
        endif;
      endif;
    endif;

    -- SLOT ARBITER FOR THE C+1 SLOT AFTER NEXT
    undefine grant;
    grant.kind := G_NONE;
    l1_ok := inv_count = 0 & !inv_valid & !InvInFlight(g) | READY_DURING_INV;
    if old2.kind = INV_PROBE then
      grant.kind := G_INV_WRITE;
    else
      if INV_BEFORE_DONE & inv_count > 0 & !InvInFlight(g) then
        IssueInv();
      endif;
      if grant.kind = G_NONE then
        for q: Port do
          if grant.kind = G_NONE & was_replay[q] & !(g.kind = G_REPLAY & g.port = q) then
            grant.kind := G_REPLAY;
            grant.port := q;
          endif;
        endfor;
      endif;
      if grant.kind = G_NONE & done_valid & g.kind != G_DONE then
        grant.kind := G_DONE;
      endif;
      if grant.kind = G_NONE & inv_count > 0 & !InvInFlight(g) then
        IssueInv();
      endif;
      if grant.kind = G_NONE & l1_ok then
        if requester[token].state = R_VALID & !(g.kind = G_PORT & g.port = token) then
          grant.kind := G_PORT;
          grant.port := token;
        else
          for q: Port do
            if grant.kind = G_NONE & q != token & requester[q].state = R_VALID & !(g.kind = G_PORT & g.port = q) then
              grant.kind := G_PORT;
              grant.port := q;
            endif;
          endfor;
        endif;
        if grant.kind = G_PORT then
          for q: Port do
            if q != grant.port then
              token := q;
            endif;
          endfor;
        endif;
      endif;
    endif;

    -- INVALIDATION ARRIVAL
    -- a lookup accepted in this cycle is ordered before it
    inv_seen[3] := inv_seen[2] & STALE_DELAY >= 3;
    inv_seen[2] := inv_seen[1] & STALE_DELAY >= 2;
    inv_seen[1] := inv_valid;
    streaming := STREAM & (streaming | inv_valid);
    if inv_valid then
      if inv < PAGES then
        assert epoch[inv] < EPOCHS - 1 "epoch range too small";
        epoch[inv] := epoch[inv] + 1;
      else
        for y: Page do
          assert epoch[y] < EPOCHS - 1 "epoch range too small";
          epoch[y] := epoch[y] + 1;
        endfor;
      endif;
      if inv_count < INV_ENTRIES then
        if inv < PAGES then
          inv_queue[inv_count].all := false;
          inv_queue[inv_count].page := inv;
        else
          inv_queue[inv_count].all := true;
        endif;
        inv_count := inv_count + 1;
      else
        undefine inv_queue;
        inv_queue[0].all := true;
        inv_count := 1;
      endif;
    endif;

    -- STAGE REGISTERS
    s4 := old3;
    if s4.kind = INV_PROBE then
      ClearOp(s4);
    endif;
    s3 := old2;
    s2 := next2;
    s1 := next1;
    history[3] := history[2];
    history[2] := history[1];
    for i: 1..3 do
      if i >= WINDOW then
        undefine history[i];
        history[i].valid := false;
      endif;
    endfor;
    undefine history[1];
    history[1].valid := refilled;
    if refilled then
      history[1].page := refill_page;
    endif;
    for q: Port do
      if requester[q].state = R_BUSY then
        if isundefined(requester[q].age) then
        else
          requester[q].age := requester[q].age + 1;
        endif;
      endif;
    endfor;
    EpochCompact();
  end;
end;

-- OWNERSHIP

invariant "a busy walker owns exactly one miss"
  forall w: Walker do
    (walker[w].state = W_READ | walker[w].state = W_DONE) ->
      (lookup[walker[w].own].state = L_OWN & lookup[walker[w].own].walker = w)
  endforall;

invariant "an owned miss belongs to a busy walker"
  forall p: Port do
    lookup[p].state = L_OWN ->
      ((walker[lookup[p].walker].state = W_READ | walker[lookup[p].walker].state = W_DONE)
       & walker[lookup[p].walker].own = p)
  endforall;

invariant "a waiter waits on a walk of its own page"
  forall p: Port do
    lookup[p].state = L_WAITER ->
      (walker[lookup[p].walker].state != W_IDLE & walker[lookup[p].walker].page = requester[p].page)
  endforall;

invariant "every outstanding request is held by the block"
  forall p: Port do
    (requester[p].state = R_BUSY) = (lookup[p].state != L_IDLE)
  endforall;

invariant "one current walk per page"
  forall w: Walker do forall u: Walker do
    (w != u & walker[w].state != W_IDLE & walker[u].state != W_IDLE
     & walker[w].state != W_ANSWER & walker[u].state != W_ANSWER
     & !walker[w].stale & !walker[u].stale) -> walker[w].page != walker[u].page
  endforall endforall;

invariant "at most one L1 ready"
  grant.kind = G_PORT -> requester[grant.port].state = R_VALID;

-- DATA

invariant "no page in two ways of a set"
  forall v: Way do forall u: Way do
    (v != u & way[v].valid & way[u].valid) -> way[v].page != way[u].page
  endforall endforall;

-- LIVENESS

liveness "every accepted lookup is answered"
  forall p: Port do requester[p].state != R_BUSY endforall;
