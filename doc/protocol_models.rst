Protocol models
===============

We check refill, probe and invalidation ordering in two Murphi models under
``model/``. The message model (``messages.m``) treats every unit as a sender and
receiver of messages and lets them interleave freely. The pipeline model
(``pipeline.m``) steps the lookup pipeline, the slot arbiter and the walk unit one
clock cycle per rule firing, with the stage timing of the plan. The ``model``
target of ``model/model.mk`` runs both with rumur, outside CI
(``make -f model/model.mk model`` from the top of the tree, or ``make model`` once
the top Makefile includes it). It needs the Debian package ``rumur``, compiles
each generated checker with ``cc -O2 -mcx16`` and uses two checker threads.

Both models are kept small: two pages that share one set of a two-way array, two
walkers, and the fewest requests and invalidations at which a walk, a refill, a
probe and an invalidation can meet on one page.

How translations are judged
---------------------------

The models carry no translation values. Instead, every invalidation starts a new
*epoch* of each page it covers. The L1 side records the epoch of its page when a
request is accepted, and every translation carries the epoch in which its walk
started (or that of the walk-cache entry it used). A response whose translation
is older than its request was built from tables read before an invalidation that
was accepted before the lookup, which is exactly the stale case the
specification forbids. A lookup accepted in the cycle of ``inv_valid`` records
the old epoch, because it is ordered before that invalidation. Only the order of
epochs matters, so both models renumber them after every step to keep the state
space finite.

Message model
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - Requests
     - 4 ids, at most 2 in flight because each holds one of 2 miss-queue entries (3 and 3, without the reset, in a second run)
   * - Pages
     - 2, both in one set, page *x* in context *x*
   * - Lookup array
     - one set of 2 ways, one pseudo-LRU bit
   * - Walkers
     - 2, one read each, answers in any order
   * - Walk cache
     - 1 entry, cleared by an invalidation of its page or any context or all invalidation
   * - Invalidation queue
     - 1 entry, a second arrival turns it into invalidate-all
   * - Core reset
     - one per run, followed by the sweep

A lookup reads the set in one step (its own slot). Its miss reaches the walk
unit in a later step, so any refill, invalidation or walk can come between the
probe and the hand-off. The walk unit then replays the miss if its page was
refilled since the probe, adds it as a waiter to a current walk of the page, or
queues it. A walk ends in a completion step (refill and answer to its own miss)
followed by one answer step per waiter. An invalidation arrives in one step and
is written into the set in a later one.

Every received message is checked against the receiver's state: a walk response
to a walker with no read outstanding, an answer from a walker to a miss it does
not own, and a response to an L1 id with no request outstanding are errors.

A run allows one core reset. Every state before the reset has a twin after it
with the reset already used, so the liveness check is made without the reset
that would otherwise answer every request by dropping it.

Pipeline model
--------------

One rule firing is one cycle of ``clk``. Its inputs are a new request on each L1
port, ``inv_valid`` with an address or invalidate-all, and one walk response.
The L2 may answer a walker from the cycle after it took its miss.

.. list-table::
   :header-rows: 1

   * - Item
     - Size in the model
   * - L1 ports
     - 2, one id each, round-robin token
   * - Pipeline
     - stages c+1 to c+4 as registers, the c+5 response checked when it is loaded
   * - Lookup array
     - one set of 2 ways, one pseudo-LRU bit, written or read by the op in c+1
   * - Recent refills
     - the refill of the current c+1 and of the two cycles before it
   * - Walkers
     - 2, one read each, done port registered, lowest walker first
   * - Miss queue
     - 2 entries, oldest first
   * - Invalidation queue
     - 1 entry, one invalidation at a time except in the stream run

The model fixes the internal timing below. A lookup is accepted in cycle c.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - c-1
     - slot c+1 granted; the L1 ready of cycle c is that grant
   * - c
     - handshake; the epoch of the page is recorded
   * - c+1
     - array read (or a refill's write, or an invalidation's probe or write)
   * - c+4
     - hit update of the pseudo-LRU bits; a miss checks the refills written in c+2, c+3 and c+4
   * - c+5
     - response on the port; a miss reaches the walk unit and is compared with the walkers and the queue
   * - c+6
     - a free walker sends its read
   * - r
     - walk response; ``done_valid`` from r+1
   * - r+1
     - slot r+3 granted to the walk (walk answers are granted at most every other cycle)
   * - r+2
     - done handshake, ``done_write`` sampled
   * - r+3
     - refill written in c+1; the walker keeps its page through this cycle
   * - i
     - ``inv_valid``; both L1 readies are low from i+1
   * - i+1
     - the walk unit sees the registered arrival and marks every walk in flight stale at the end of the cycle
   * - i+1
     - earliest grant of the invalidation, for slot i+3
   * - s, s+3
     - an address invalidation probes the set in slot s and writes the matching ways in slot s+3, granted at s+1 ahead of everything else

The slot arbiter gives slot t+2 at the end of cycle t in this order: the write
of an address invalidation, a replay, a walk answer, the next queued
invalidation, then the L1 port holding the token. The L1 readies stay low while
the queue holds an invalidation, while ``inv_valid`` is high, and while an
address invalidation has not yet been granted its write slot.

Checks
------

.. list-table::
   :header-rows: 1

   * - Kind
     - Check
     - Message model
     - Pipeline model
   * - ownership
     - a busy walker owns exactly one miss, and an owned miss belongs to a busy walker
     - yes
     - yes
   * - ownership
     - a waiter waits on a walk of its own page
     - yes
     - yes
   * - ownership
     - one read outstanding per walker, and no response without a read
     - yes
     - by construction
   * - ownership
     - one current (not stale) walk per page
     - yes
     - yes
   * - ownership
     - one writer of the array and of its replacement bits per cycle
     - by construction
     - by construction
   * - ownership
     - back-to-back refills to one set take different ways
     -
     - yes
   * - data
     - no response returns another page's translation
     - yes
     - yes
   * - data
     - no response returns a translation older than an invalidation accepted before the lookup
     - yes
     - yes
   * - data
     - no page in two ways of a set
     - yes
     - yes
   * - order
     - every lookup accepted after an invalidation sees it (the epoch check above)
     - yes
     - yes
   * - order
     - a request is held by the block from acceptance until it is answered
     - yes
     - yes
   * - timing
     - an accepted lookup owns c+1 in cycle c+1 and reaches c+4 in cycle c+4 (5-cycle hits, no delay)
     -
     - yes
   * - timing
     - at most one L1 ready, and only to a port with a request
     -
     - yes
   * - liveness
     - from every state, all accepted requests can be answered (also after a reset)
     - yes
     - yes
   * - liveness
     - the same with a stream of invalidations during walks
     - yes
     - yes

In the message model's stream run, every walk response comes together with a
new invalidation and the invalidation queue never empties once it has been used.
In the pipeline model's stream run, an invalidate-all arrives in every cycle
after the first invalidation, which takes every slot the arbiter gives to
invalidations.

Runs
----

The target runs every line of the table. A run with a constant switched on
removes one rule of the specification and passes only when the named check
fires, so each check has been seen to fail. A run that exceeds 300 s, or whose
checker cannot be built, fails. The closing line counts passed and failed runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Expected
     - States
     - Seconds
   * - messages
     -
     - no error
     - 61,477
     - 10
   * - messages_three
     - 3 requests in flight, no reset
     - no error
     - 865,328
     - 121
   * - messages_stream
     - invalidation stream, 3 requests in flight
     - no error
     - 4,307
     - 1
   * - pipeline
     -
     - no error
     - 1,884,904
     - 159
   * - pipeline_stream
     - invalidate-all every cycle
     - no error
     - 43,186
     - 4

The state vectors are 164 bits (message model, 146 in the three-request run)
and 233 bits (pipeline model). The times are wall-clock times with two threads
on a shared machine, including the liveness pass, which takes about half of each
run. The whole target takes about ten minutes.

The other sixteen runs each remove one rule and stop at the first state that
breaks it.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule removed
     - Check that fires
   * - messages_stale_takes_waiters
     - a stale walk takes no waiters
     - translation older than an invalidation
   * - messages_stale_writes
     - a stale walk writes nothing
     - translation older than an invalidation
   * - messages_ready_during_inv
     - readies low while an invalidation is queued
     - translation older than an invalidation
   * - messages_queue_no_merge
     - queued misses of one page share a walk
     - one current walk per page, or no page in two ways
   * - messages_no_refill_check
     - recent-refill replay
     - one current walk per page, or no page in two ways
   * - messages_l2_keeps_reads
     - L2 walk interface reset with ``rst_n``
     - walk response without a read
   * - messages_l1_keeps_requests
     - L1 TLBs reset with ``rst_n``
     - request not held by the block
   * - messages_cache_cleared_at_write
     - walk-cache valid bits cleared on arrival
     - translation older than an invalidation
   * - messages_stream_restart
     - walks are not restarted
     - liveness
   * - pipeline_release_at_handshake
     - walker keeps its page through its refill's c+1
     - one current walk per page, or no page in two ways
   * - pipeline_stale_fill_releases
     - the same, for a walk made stale after its handshake
     - one current walk per page, or no page in two ways
   * - pipeline_window2
     - three-cycle refill check (two in this run)
     - one current walk per page, or no page in two ways
   * - pipeline_hit_wins_replacement
     - the refill owns the replacement bits in its slot
     - back-to-back refills took one way
   * - pipeline_stale_delay3
     - stale marking one cycle after the arrival (three in this run)
     - translation older than an invalidation
   * - pipeline_ready_during_inv
     - readies low while an invalidation is queued
     - translation older than an invalidation
   * - pipeline_stream_inv_first
     - walk answers ahead of invalidations
     - liveness

With two checker threads the first error found can vary between runs, so a run
that breaks walk ownership accepts either of the two checks that it breaks.

Counterexamples and bench cases
-------------------------------

We turned each counterexample below into a bench case. Cycle numbers of the pipeline cases
assume the timing table above. The RTL may differ from it by a cycle, so each
case names the quantity to sweep. Pages A and B share a set of every array, and
the arrays start empty unless stated.

Stale walk keeps its page after the handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the first full run of the pipeline model. A walk that becomes stale
after its done handshake has already sampled ``done_write`` high, so its refill
is still written. The first model released its page as soon as the walk was
stale. A miss of the same page that reached the walk unit in the refill's c+1
then started a second walk, and the page ended up in both ways with different
epochs. The rule now in the model keeps the page held through the refill's c+1
whenever the refill is written (the run ``pipeline_stale_fill_releases`` puts the
old rule back).

Bench case ``stale_after_handshake``:

- cycle 0: ``l1i`` lookup of A accepted. It misses, and walk 0 reads A's tables.
- cycle a: ``l1d`` lookup of A accepted, after walk 0 has started.
- cycle a+2: the L2 answers walk 0 (the done handshake follows at a+4).
- cycle a+3: ``inv_valid`` with an address invalidation of B (any kind will do).
- Expect: one walk of A on the walk port, ``l1d`` answered with walk 0's
  translation, and after B's invalidation a lookup of A hits. Sweep a over five
  cycles and the invalidation over a+1 to a+4.

Tests the rule that a walker keeps its page until its refill has entered c+1, and
that one 4 KB page is never walked twice at once.

Refill, probe and walker hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss whose probe read the set before a refill of its page must either be
replayed or wait on the walk. The runs ``pipeline_release_at_handshake``
(walker releases its page at the done handshake) and ``pipeline_window2``
(refills checked in c+3 and c+4 only) both start a second walk of the page and
leave it in two ways. The message model's ``no_refill_check`` run shows the
same with the check removed.

Bench case ``refill_window_sweep``:

- cycle 0: ``l1i`` lookup of A accepted; it misses and walk 0 starts.
- cycle r: the L2 answers walk 0, so the refill is written in cycle d = r+3.
- cycle d-k: ``l1d`` presents a lookup of A, for k = 0 to 7.
- Expect: for k of 0 and 1 it hits 5 cycles after acceptance (with k = 1 the
  ready is low in d-1, because slot d belongs to the refill, and the request is
  accepted in d). For k of 2 to 4 it is replayed and hits later, without a new
  walk. For k of 5 or more it waits on walk 0 and is answered with its
  translation. In every case the walk port sees one walk of A.

Tests "A miss whose page was refilled after its probe read the arrays is looked
up again" and "A walker keeps its page until its refill has entered c+1".

Replacement bits written twice in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hit updates the pseudo-LRU bits in c+4 and a refill in its own c+1, so both can
fall in one cycle on one set. If the hit's update wins, the refill's update is
lost, and the next refill overwrites the entry just written
(``pipeline_hit_wins_replacement``).

Bench case ``lru_hit_and_refill``:

- A is in one way of its set and the pseudo-LRU bits point away from it.
- cycle d-4: lookup of A accepted (it hits, and its update is in cycle d).
- cycle d: refill of B in c+1, into the victim way.
- cycle d+2: refill of C, same set.
- Expect: C does not replace B, and a lookup of B afterwards hits. For the 4 KB
  array, fill the other ways first so that the victim after B's refill is known.

Tests "a refill updates them in its own pipeline slot, so back-to-back refills to
one set take different ways".

Stale marking too late
~~~~~~~~~~~~~~~~~~~~~~

With the walks marked stale three cycles after ``inv_valid``
(``pipeline_stale_delay3``), a walk answered in the cycle after the invalidation
got its done handshake in i+3, after the invalidation's probe had read the set
in i+3. Its old translation was written behind the probe, survived the
invalidation, and a lookup accepted after it hit the old entry. Marking two
cycles after ``inv_valid`` still passes, so the design has one cycle of margin.

Bench case ``stale_walk_after_probe``:

- A's tables change. Walk 0 of A is in flight for an ``l1i`` miss.
- cycle i: ``inv_valid``, address invalidation of A.
- cycle i+1: the L2 answers walk 0 with the old entry.
- Expect: ``l1i`` may get the old translation. The first lookup of A accepted
  after the readies rise misses and walks again, and gets the new translation.
  Sweep the walk response from i-2 to i+3.

Tests "A walk in flight when an invalidation is accepted ... writes nothing".

Readies during an invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the L1 readies left high while an invalidation is queued
(``messages_ready_during_inv``, ``pipeline_ready_during_inv``), a lookup
accepted after ``inv_valid`` hit the entry that the invalidation was about to
clear.

Bench case ``ready_after_invalidation``:

- A is in the arrays with its old translation, and ``l1d`` holds a request for A.
- cycle i: ``inv_valid``, address invalidation of A.
- Expect: ``l1d_req_ready`` low from i+1 until the write, and the first lookup of
  A accepted after that misses. Repeat with a context and an invalidate-all,
  and with a second invalidation arriving while the first is in progress.

Tests "From the next cycle on both readies stay low until the queue is empty and
the last invalidation has been written".

Walk answers starved by invalidations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the arbiter gives queued invalidations the slot ahead of walk answers
(``pipeline_stream_inv_first``), a stream of invalidations takes every slot and
a finished walk is never answered.

Bench case ``answer_under_invalidation_stream``:

- A walk of A is in flight for an ``l1i`` miss.
- From cycle i on, ``inv_valid`` with an invalidate-all in every cycle.
- cycle i+5: the L2 answers the walk.
- Expect: ``l1i`` is answered within a few cycles of the walk response while the
  stream goes on, and ``STATUS.INV_OVERFLOW`` is set.

Tests the slot priority proposed below.

Stale walk takes a waiter
~~~~~~~~~~~~~~~~~~~~~~~~~

If a stale walk still takes waiters (``messages_stale_takes_waiters``), a miss
accepted after the invalidation waits on a walk that read the tables before it
and gets the old translation.

Bench case ``no_waiter_on_stale_walk``:

- ``l1i`` lookup of A misses; walk 0 starts, and the L2 holds its response back.
- A's tables change; address invalidation of A; wait until the readies rise.
- ``l1d`` lookup of A accepted; it misses.
- The L2 answers walk 0 with the old entry, then the new walk.
- Expect: a second walk of A on the walk port, ``l1i`` answered from walk 0 (old
  translation allowed), ``l1d`` answered with the new translation.

Tests "Misses accepted after the invalidation never wait on it".

Stale walk writes
~~~~~~~~~~~~~~~~~

``messages_stale_writes``: a walk that was in flight at an invalidation wrote
its refill after the invalidation had been written, and a later lookup hit it.
Bench case ``stale_walk_writes_nothing``: as ``stale_walk_after_probe``, with the
walk response after the invalidation's write. Expect the next lookup of A to
miss.

Two queued misses of one page
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``messages_queue_no_merge``: two misses of A reach the walk unit while no walker
is free, or before either has started a walk. Each finds no walk of A and both
queue. Two walkers then take them, and A is walked twice.

Bench case ``queued_misses_one_page``:

- Occupy every walker (``WALKERS`` misses of different pages, responses held).
- ``l1i`` and ``l1d`` lookups of A in consecutive cycles, both missing.
- Release one walker's response, then the others.
- Expect: one walk of A, and both lookups answered from it.

Tests "If both miss, the later one waits on the first one's walk", under the
rule proposed below.

Walk-cache entry used after an invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``messages_cache_cleared_at_write``: with the walk-cache valid bits cleared only
when the invalidation reaches the arrays, a walk started between the arrival
and the write used the old upper-level entry, was not stale (it started after
the arrival), and refilled a translation built from the freed table.

Bench case ``walk_cache_cleared_on_arrival``:

- A walk of A fills the walk cache with A's upper levels.
- A's level-1 table pointer changes; address invalidation of A in cycle i.
- A miss of A accepted at or before i (for instance ``l1d`` accepted in cycle i)
  starts its walk after i because the walkers are busy.
- Expect: that walk reads the upper levels again, and the first lookup of A
  accepted after the invalidation gets the new translation.

Tests "The walk-cache entries that the address indexes at each of the three
table levels are made invalid" and the arrival rule proposed below.

Core reset during walks and lookups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``messages_l2_keeps_reads``: a walk response sent before a core reset arrived
after it and was taken by an idle walker or by a new read with the same id.
``messages_l1_keeps_requests``: lookups accepted before the reset are dropped,
so an L1 that is not reset waits for them forever.

Bench case ``core_reset_mid_walk``: ``l1i`` and ``l1d`` misses of A and B with
both walks in flight, then ``rst_n`` together with the resets of the L2 model
and both L1 models. Expect no response of an id accepted before the reset, no
walk response after it for a read sent before it, the 256-cycle sweep, and a
lookup accepted in the first cycle after the sweep that misses and is answered.

Tests the integration rule on ``rst_n`` and the reset rule proposed below.

Walks restarted by invalidations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``messages_stream_restart``: with walks restarted by every invalidation, a
stream of invalidations during a walk keeps its miss unanswered. Bench case
``long_walk_invalidation_stream``: a nested walk whose L2 responses are 20
cycles apart, with an address invalidation of an unrelated page every 50 cycles.
Expect the miss answered after its walk's reads, with no read repeated.

Tests "A walk in flight when an invalidation is accepted is not restarted".

Decisions the models forced
---------------------------

- Any accepted invalidation, of any kind and address, makes every walk in flight
  stale. An address-selective rule would have to know which upper-level tables a
  walk has used. A side effect is that a steady stream of invalidations lets no
  walk refill, so every lookup misses until it stops.
- The walk unit marks walks stale from the registered arrival, one cycle after
  ``inv_valid``, and clears the walk-cache and guest-to-host valid bits at the
  same time. Clearing them when the invalidation reaches the arrays is too late.
- A stale walk takes no new waiters. Misses accepted after the invalidation reach
  the walk unit only after it has seen the arrival, so this is how "misses
  accepted later never wait on it" is carried out.
- ``done_write`` is sampled at the done handshake. A walk made stale after that
  is still written, and the walker keeps its page through the refill's c+1.
- When a walker takes a miss from the queue, every queued miss of the same page
  becomes its waiter.
- Waiters are answered with the walk's result in slots of their own, as the
  specification says, not replayed through the arrays as the plan describes.
- A miss-queue entry is held by a request from acceptance until it is answered
  (or until it hits). The model's stall when no entry is free never deadlocks.
- A miss checks the refills written in the three cycles after its probe's c+1
  (c+2 to c+4). With the walk unit comparing in c+5 and the walker holding its
  page through its refill's c+1, this leaves no gap. The spec's "last four
  cycles" counts the probe's own c+1.
- When a hit and a refill update the pseudo-LRU bits of one set in the same
  cycle (the refill's c+1), the hit is applied first, so the refilled way is the
  most recently used. In the models' two-way set this leaves the bit that the
  refill alone would leave, so the pipeline model keeps the refill's update.
- An address invalidation probes in slot s and writes in slot s+3. A refill
  written in between removes its way from the write, so only entries that the
  probe saw are cleared. Without this, safety still holds (the run without it
  passes) but the fresh refill is lost and its page is walked again.
- In the pipeline model an invalidation leaves the queue when it is granted its
  slot. The design keeps the invalidation being carried out as one of the eight
  until its last slot is written (interface specification, Invalidations), so
  its queue overflows one arrival sooner, and the overflow's invalidate-all,
  which covers it, replaces that invalidation too.
- The arbiter order given in the pipeline section. Walk answers never wait for
  queued invalidations.
- The done port is registered and takes the lowest ready walker. A walk answer
  is granted at most every other cycle, because the arbiter sees ``done_valid``
  one cycle before the handshake.

What the models leave out
-------------------------

- Page sizes other than 4 KB, the 1 GB array, the four ways of the 4 KB array and
  its three-bit tree pseudo-LRU, and the two ways holding one large page.
- Permission checks and fault codes. Walk faults are in the message model only.
- Multi-read walks, nested and hashed walks, the guest-to-host cache, and
  register writes of ``CTX_BASE`` and ``HOST_ROOT``.
- The B1 double-hit change.
- In the pipeline model: core reset and the sweep, the walk cache, context
  invalidations (with one set they act as address invalidations), the
  miss-queue stall, more than one id per port, and invalidations arriving while
  one is in progress outside the stream run. The message model covers these
  orderings without cycle timing.
- In the message model: cycle timing, slot arbitration and port identity.
- Overflow with more than one queued invalidation. Both queues have one entry.
- Liveness is checked as reachability of an all-answered state from every state,
  so it finds deadlocks and starvation that the environment cannot avoid. The
  stream runs force the invalidations; walk responses are assumed to arrive.

For the specification owner
---------------------------

We propose the changes below to the interface specification. The models check each rule
as written here, and each fills a gap that one of the counterexamples above fell
through.

1. Misses and walks. Replace "A miss waits for a walker already walking its 4 KB
   page (same context and ``ea[51:12]``), or takes a free walker, or waits in the
   queue in order of arrival." with: "A miss waits for a walk of its 4 KB page
   (same context and ``ea[51:12]``) that is in flight and not stale, or for an
   earlier queued miss of that page. Otherwise it takes a free walker or waits in
   the queue in order of arrival. When a walker takes a miss from the queue,
   every queued miss of the same page waits on that walk."
2. Misses and walks, after "is looked up again": "(a refill written in any of the
   cycles c+2 to c+4 of a lookup accepted in cycle c). A walker keeps its page
   until its refill has been written, even when the walk became stale after its
   completion was handed to the pipeline; such a refill is written and then
   removed by the invalidation."
3. Invalidations, second paragraph: "Every invalidation accepted while a walk is
   in flight makes that walk stale, whatever its kind and address. The walk-cache
   and guest-to-host valid bits that the invalidation clears are cleared when it
   is accepted, before it reaches the arrays. A stale walk takes no more
   waiters."
4. Lookups, handshake and timing: "A walk completion, a waiter's answer and a
   replay take the next slot ahead of invalidation work (a queued invalidation
   or the next set of a sweep). Only the write of an address invalidation, three
   slots after its probe, goes first. A stream of invalidations therefore never
   holds back an answer."
5. Arrays: "When a hit and a refill update one set in the same cycle, the hit is
   applied first, so the refilled way is the most recently used."
6. Requests that meet, refill row: "A probe that read earlier and missed is looked
   up again. It hits unless a later refill or an invalidation removed the entry
   in between, in which case it is handled as a new miss."
7. Resets, and the last sentence of Handshake and timing: "``rst_n`` is asserted
   only together with the resets of both L1 TLBs, because requests accepted
   before it are dropped without a response." and "it answers each accepted
   request exactly once, unless a core reset comes first."
