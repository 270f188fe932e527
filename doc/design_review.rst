Design review
=============

The plan was reviewed against the statement of work before any design work, by working concrete cases through it. Each row below is one fault that the review showed, with its failing case, how serious it is, what changed in the plan (or why nothing did), and the bench run or flow run that covers it. Bench cases are the scenarios of tb/README.rst, each run alone with ``+test=NAME`` and in one of the twelve runs of design.json. The message model is model/messages.m. Flow runs are named by their record in runs/. Rows 16 to 20 come from a second review of the plan, made after the RTL freeze; each was run as a directed bench case on the design as it stood (RTL 0b01d84) and again after any fix. Rows 21 to 33 come from a review of the B1 double-hit rule, made from the statement of work and the specification alone, before the B1 patch; their bench cases are the B1 scenarios of tb/README.rst in the B1 copy (``make b1-sources``), run on the B1 RTL and, to see them fail, on A0's. Row 34 is the change that the ECO's cell count called for, and rows 35 to 41 come from a review of that change, made the same way. Rows 42 to 53 come from a review of the B2 switch, made from the statement of work and the specification alone; their bench cases are the B2 scenarios of tb/README.rst in the B2 copy (``make b2-sources``), run on the B2 RTL and, to see them fail, on B1's. Rows 54 to 62 come from a review of the 1 GHz grade's section of the plan, made from the statement of work, the grade's limits and the plan alone, and their "covered by" is a flow or sign-off run (for example runs/grade_1g_study.rst and runs/signoff_1g_1.rst) or none. Rows 63 to 67 are faults that the work for release 1.3 found in the flow, the proof jobs, the B2 bench and the mutant check, each with the run or case that showed it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - 1
     - Both L1 readies high in one cycle with both ports valid accept two lookups for one c+1 slot, and a refill that wins c+1 pushes an accepted lookup back too. The loser answers at c+6. A same-cycle valid-to-ready path would have only 1,250 - 500 - 500 - 40 = 210 ps.
     - serious
     - The c+1 slot is granted at the end of c-1 from registered requests and a round-robin token. The readies are those grants, so at most one is high, and both are low before a slot that a walk answer, replay or invalidation has claimed.
     - ``+test=workload`` (``hit_latency_cycles`` and ``lookups_per_cycle`` with both ports busy, then held pages hitting at c+5 among refills and invalidations), and the bench's check of the readies in every run
     - pass: 5 cycles, 1.0 lookup per cycle (sign-off bench check, runs/signoff_3.rst and CI)
   * - 2
     - A walker restarted by an invalidation sends its root read with the id of a level-2 read still out. The level-2 line returns first and is taken as the root table, so a wrong RPN is refilled. A core reset that erases the record of a read in flight does the same.
     - serious
     - One read in flight per walker, walks never restart (row 3), and ``rst_n`` is asserted only together with the reset of the L2's walk-read interface, an integration rule in the specification.
     - ``+test=walk_stress`` (late and reordered responses, a core reset with reads in flight), ``+test=core_reset`` (a reset during late walk responses), and the message model's one-read-per-walker invariant
     - pass (bench in runs/signoff_3.rst and CI); message model passes
   * - 3
     - A cold nested walk of 25 reads at 13 to 20 cycles each takes 300 to 500 cycles. Address invalidations from other cores every 100 to 400 cycles restart it each time, so its miss and every miss waiting on it never answer.
     - serious
     - Walks are not restarted. A walk in flight at an invalidation finishes, answers the misses accepted before it, and writes nothing into the arrays or the two caches.
     - ``+test=walk_stress`` (steady invalidations during cold nested walks, every lookup answered within 5,000 cycles), and the message model's liveness check with a read and an invalidation arriving together
     - pass: longest answer about 1,700 cycles; message model passes
   * - 4
     - A guest frees a level-1 table after an address invalidation, but the walk cache still points at it, so the next walk reads data as a table entry and refills a removed translation. The guest-to-host cache is indexed by guest-real address, which no invalidation carries.
     - serious
     - Both caches keep their valid bits in flops. An address invalidation clears the walk-cache entries that its address indexes, and context and all invalidations clear both caches. The hypervisor sends a context or all invalidation after it changes host tables.
     - ``+test=nested_caches``
     - pass (bench in runs/signoff_3.rst and CI)
   * - 5
     - With ``rst_n`` alone in mid-traffic, the counters' clock gate opens only on a counted event or a write, so the clear is never clocked and a read after reset returns the old count. At power-on a walker gate enabled by an unknown busy flop never passes the reset.
     - serious
     - Every unit clock gate ORs its unit's reset into its functional enable.
     - ``+test=core_reset`` (counters read right after ``rst_n``), and the bench's check that no control output is unknown after reset, run in a four-state simulator
     - pass; the four-state check (scripts/check_xstate) passes on the RTL and the routed netlist
   * - 6
     - Responses have no ready and the c+5 register is busy with hits, so a walk that faults either loses its response or replays its miss, which misses, walks, faults and loops. B1 would loop the same way, since its double hit stays after the refill.
     - serious
     - Every walk ends in a pipeline slot of its own that carries port, id and result to the c+5 register, and writes the arrays only on success. Each waiter is answered in a slot of its own with the walk's result and its own permission check, and gets the same fault after a fault.
     - ``+test=faults`` (every fault code, with waiters on the same page from both ports, and a second walk after each walk fault), and a B1 case once the ECO patch exists
     - pass for A0; the B1 case is not written yet
   * - 7
     - A macro clock pin (25 fF) hung on a leaf that drives 18 fF moves that leaf by about 45 ps at SS and lifts its slew above the 60 ps limit at TT, and the tree is frozen for the ECO.
     - serious
     - The twelve macro clock pins are sinks of the tree from the start, each on a leaf driver of its own, balanced with the flops by the tree builder.
     - runs/clock_tree.rst (macro and flop arrival at each corner, clock slew at TT), and the sign-off clocks check
     - pass: each macro on a leaf of its own, clock slew 30.3 ps at TT, skew 33.4 ps (runs/signoff_3.rst)
   * - 8
     - In B1 a 4 KB and a 64 KB entry of one page both hit, and the walk refills the 64 KB array into its victim way while the page is already in the other way. A one-hot way select then ORs two RPNs.
     - serious
     - The way select is priority-encoded, so two ways that hold one page return the lower one. In A0 a walked miss has seen no entry of its page, so its refill takes the pseudo-LRU victim; the B1 patch must carry the probe's hit way with the miss, so that its refill writes the way that already holds the page.
     - ``+test=array_rules`` (refills of a page already held, a page held in two and three sizes), and the B1 case
     - pass for A0; the B1 case is not written yet
   * - 9
     - Back-to-back refills to one set pick the same victim, because the pseudo-LRU bits were updated at c+4.
     - minor
     - A refill updates the pseudo-LRU bits in its own slot.
     - ``+test=array_rules`` (four refills to one 4 KB set, two to one 64 KB and one 2 MB set)
     - pass
   * - 10
     - The 1 GB array had no replacement policy.
     - minor
     - A 15-bit tree pseudo-LRU.
     - ``+test=array_rules`` (seventeen 1 GB pages)
     - pass
   * - 11
     - The walk read count left out the context-table read (25 reads, not 24).
     - minor
     - Corrected in the plan and the specification.
     - ``+test=nested_caches``, and the bench's limit of 25 reads per walk in every run
     - pass
   * - 12
     - The synthesis ceiling of 100,000 cells lets a netlist three times the planned size pass.
     - minor
     - No change. The ceiling stands at twice the estimate because synthesis settings alone move the count by half. The planned size is held by the placed-cell count against 50,000 in the project's own size check and, from RTL freeze, by the die-area goal at 52% utilization.
     - the size check on runs/first_placement.rst
     - 49,379 placed cells, 0.99 of the plan (runs/signoff_3.rst)
   * - 13
     - The stated channel range did not fit the smaller core.
     - minor
     - The channel width is derived as (W - 40 - 133.76) / 4, 15.65 um in a core 236.36 um wide and 14.1 um in the measured core of 230.31 um.
     - runs/first_placement.rst (congestion map and pin access)
     - channels of 14.1 um; routed with no violation (runs/signoff_3.rst)
   * - 14
     - The fill bus may be one bit short.
     - minor
     - No change. The 552 bits include the valid, which gates the stage's clock, and the specification says so.
     - ``+test=fill_stage``
     - pass
   * - 15
     - The plan said that the kit has no model for the 128x64 macro.
     - minor
     - The kit ships Liberty but no Verilog model, so the project writes one, and the plan says so.
     - the sign-off macros check (model pins against the LEF)
     - pass (sign-off macros check, runs/signoff_3.rst)
   * - 16
     - A guest maps 2 MB at X and the host backs it with scattered 4 KB pages, so the block holds the translation as 4 KB entries in many sets. The guest unmaps the page and sends one address invalidation for X, which probes only X's sets. The entry for X+0x5000 stays valid and keeps returning the old real page.
     - serious
     - A flag, set when a walk ends with a translation smaller than its guest leaf and cleared by an invalidate-all, turns every later address invalidation into a context invalidation of its context (RTL 2fe6ddf). The specification gives the rule and its timing.
     - ``+test=splintered_pages`` (2 MB on 4 KB, 64 KB on 4 KB, 1 GB on 2 MB, the flag across a context invalidation and cleared by an invalidate-all)
     - failed on 0b01d84 (X+0x5000 hit with the old page at c+5); passes on 2fe6ddf and later
   * - 17
     - A miss waits in the miss queue while every walker is busy, and the walk cache points at its page's old table. The table is replaced and an address invalidation queued behind a context sweep. A walker that starts later, before the invalidation runs, could take the old pointer and write the old translation.
     - serious
     - Already handled. The walk-cache and guest-to-host entries that an invalidation removes are removed in the cycle after it arrives, and walks in flight then are marked stale, so a walk that starts later reads only the new tables. The specification now states the case and that software changes the tables before it invalidates.
     - ``+test=queued_walk_inv`` (the walker freed at a sweep of cycles around the invalidation's arrival), and ``+test=walk_cache_write_race`` (a walk-cache write swept across the invalidation's acceptance)
     - pass on 0b01d84 and later; no change
   * - 18
     - A walk in flight when an invalidation arrives answers its miss with the old translation and writes nothing here, but the L1 TLB cannot tell the answer from any other and keeps it, and no later invalidation removes it.
     - serious
     - A response bit ``rsp_use_once`` on both L1 ports, set when ``inv_valid`` was high from the request's handshake to the cycle before the response, from one bit per port and id (RTL 2fe6ddf). The L1 TLB may use such an answer for its access but must not keep it. The L1 keeps ids unique while unanswered.
     - ``+test=use_once`` (invalidations at every offset from c to c+6 of hits on both ports, during walks and their waiters), and the bench's check of the bit in every response of every run
     - the ports did not exist on 0b01d84; passes on 2fe6ddf and later
   * - 19
     - A store to a readable but not writable page misses and walks, and a load of the page waits on that walk. If a permission failure counted as a walk fault, the load would get the store's fault.
     - moderate
     - Already handled. The walker has no permission check; permissions are checked per access at c+4 and for each waiter. The specification now says that a walk reaching a valid leaf always succeeds and only access-independent faults are shared.
     - ``+test=shared_walk_access`` (native, nested and hashed, store as leader and as waiter, fetch and user accesses)
     - pass on 0b01d84 and later; no change
   * - 20
     - With ``rst_n`` alone, an AXI4-Lite transfer already taken could lose its completion on the core side and leave the master waiting for ever.
     - serious
     - Already handled for the response: the AXI side carries out and answers every transfer by itself. The new case showed that the readies stayed open up to a ``clk`` cycle after the registers had entered reset; the registers now take the reset a cycle after the AXI side (RTL 6c98407). The specification says what a transfer taken before the reset sees.
     - ``+test=core_reset_axi`` (``rst_n`` falling at each offset around write and read handshakes)
     - every transfer answered on 0b01d84; a read taken four cycles after the reset was sampled returned the reset value there and on 2fe6ddf; passes on 6c98407
   * - 21
     - A double hit that is only sent to a walker leaves both entries valid, so every later lookup of the page walks again, and the statement of work's estimate of two flops leaves no room to remove them; a mark that travels with the miss needs more state and touches the miss queue, the arrays' write enables and the 1 GB array.
     - serious
     - The removal is kept, since without it a doubled page is walked on every lookup until software acts. The walk that a double hit starts is marked, and its refill removes the page from all sizes. The mark lives in bit 0 of the leader's link field, which a leader never uses, so the patch adds five flops and no flop per queue entry (eight with the 1 GB bit of row 35). The ECO's 150-cell limit is held by the ``mmu-b1`` goals.
     - ``+test=b1_double_hit`` (the next lookup of the page hits in one size), and the ECO's cell count
     - passes on the B1 RTL; fails on A0's
   * - 22
     - A double hit that is looked up again after a refill and then hits was counted as a miss in one section and as a hit in another, and its pseudo-LRU update was unstated.
     - minor
     - Every lookup counts once, by its first probe, so a double hit on its first probe counts as a miss; a second look that hits updates the pseudo-LRU bits as any hit does.
     - ``+test=b1_double_hit``, ``+test=b1_walks`` (counters read after each case)
     - pass on the B1 RTL
   * - 23
     - The cycle in which the status bit is set, and the cycle in which a clearing write acts, could not be checked at the ports.
     - minor
     - The bit is set at the end of a cycle from c+5 to c+7 of a lookup accepted in cycle c, and a write of 1 clears it within the ``axi_clk`` cycle in which the write is carried out; a setting in that cycle may leave the bit either way.
     - ``+test=b1_status`` (a clearing write swept across a double hit)
     - passes on the B1 RTL; the exact winning cycle is not pinned down, because the specification leaves it free
   * - 24
     - An AXI4-Lite reset alone while a write of 1 to the status bit is in flight left the bit undetermined, against a row that said the AXI reset keeps the bit.
     - minor
     - Such a write may or may not be carried out and gets no response; otherwise the AXI reset does not change the bit.
     - ``+test=b1_resets`` (an AXI reset alone in the middle of a marked walk)
     - passes on the B1 RTL; the write in flight at the AXI reset has no directed case
   * - 25
     - A 64 KB run of level-1 entries that mixes leaves with and without S gives double hits with no software error, and alternating lookups walk every time.
     - minor
     - The specification names it as the second cause of a double hit; the block walks and sets the bit each time.
     - ``+test=b1_double_hit`` (a 64 KB run that holds one 4 KB leaf)
     - passes on the B1 RTL
   * - 26
     - The removal clears only the double hit's own sets, so other 4 KB pages of the same large page stay doubled, and a walk of the page in flight can double it again.
     - minor
     - The specification says the removal covers the double hit's 4 KB page and its sets, that each other page of a large page may be a double hit once more and is cleaned up by its own marked walk, and that a later refill of another size may double the page again.
     - ``+test=b1_double_hit`` (pages that share the emptied sets)
     - passes on the B1 RTL
   * - 27
     - The marked refill's way (holding way or pseudo-LRU victim) and which pseudo-LRU bits it updates were not given.
     - minor
     - A marked refill writes the pseudo-LRU victim of its size, and only the bits of the set or 1 GB tree that receives the translation change.
     - ``+test=b1_walks`` (faulting marked walks leave the bits alone), ``+test=b1_replacement`` (the 1 GB tree after a marked refill that does not take in 1 GB, with a 64 KB and a 1 GB translation)
     - passes on the B1 RTL; the bits of an SRAM set that a marked refill empties cannot be seen at the ports, because an empty set fills in the same order whatever its bits
   * - 28
     - Two rows of A0's table (a probe that read earlier is looked up again and hits; every miss is answered by its walk) were no longer true in B1.
     - minor
     - Both rows now say what B1 changes.
     - ``+test=b1_walks`` (a second lookup swept from 12 cycles before to 6 after the marked refill)
     - passes on the B1 RTL
   * - 29
     - Which refills count as a refill of the lookup's page, whether a second look that finds two sizes is a double hit, and what a second look sees during a sweep were not defined.
     - minor
     - A refill of its page is one whose translation maps the lookup's address; any probe, second looks included, that hits two sizes is a double hit; a second look between the slots of a context or all invalidation may see any mix of cleared and uncleared sets.
     - ``+test=b1_walks``, ``+test=b1_second_look`` (a second look that finds three sizes starts its own walk and sets ``STATUS.DOUBLE_HIT`` again), ``+test=b1_two_ways`` (two ways of one array with another size)
     - passes on the B1 RTL; each case fails on a copy of the B1 RTL broken for it
   * - 30
     - Held: a double hit meeting a refill of its own page or of another page in its sets, before and after its probe.
     - held
     - None needed.
     - ``+test=b1_walks``, ``+test=array_rules``
     - pass on the B1 RTL
   * - 31
     - Held: address, context and all invalidations before, during and after a marked walk, and a queue overflow; the marked walk goes stale, answers with ``rsp_use_once`` set and removes nothing.
     - held
     - None needed.
     - ``+test=b1_walks`` (a stale marked walk, an address invalidation of a doubled page)
     - pass on the B1 RTL
   * - 32
     - Held: a core reset alone and an AXI reset alone during a marked walk, with an access in the first cycle after each reset ends.
     - held
     - None needed.
     - ``+test=b1_resets``
     - passes on the B1 RTL; fails on A0's
   * - 33
     - Held: a sustained stream of lookups of doubled pages from both ports is answered without a loop, and a double hit that waits on an ordinary walk is answered from it and leaves the page doubled for the next lookup.
     - held
     - None needed.
     - ``+test=b1_stream`` (every lookup answered within 2,000 cycles; the longest took 134), ``+test=b1_walks``
     - pass on the B1 RTL; fail on A0's
   * - 34
     - Clearing only the 1 GB entries that map the marked page needs a compare and a write condition for each of the sixteen entries, about 95 cells, and the ECO then added 191 cells against its limit of 150 (runs/signoff_b1_2.rst).
     - serious
     - The marked refill empties the whole 1 GB array through its invalidate-all input, at the end of the cycle before the translation is written, so a 1 GB answer of the walk itself stays. Other 1 GB pages then cost a walk each.
     - ``+test=b1_double_hit`` (a 1 GB page held before the double hit misses after it), and the ECO's cell count
     - passes on the B1 RTL; fails on the per-entry clear of 0bfa356 (a held 1 GB page "must miss but was answered at c+5"); the ECO adds 144 cells (runs/signoff_b1_3.rst)
   * - 35
     - With row 34 as first written, every marked refill emptied the 1 GB array. A 64 KB run that mixes leaves with and without S doubles a page on every other lookup with no table write, so one context could keep the 1 GB array of every context empty.
     - moderate
     - Only a double hit whose probe hit in the 1 GB array empties it. A second bit of the leader's link carries that from the probe to the refill, with three more flops.
     - ``+test=b1_double_hit`` (the pairs and the triple without 1 GB keep a held 1 GB page)
     - passes on the B1 RTL; fails with the clear on every marked refill (a held 1 GB page "must hit but was answered after 44 cycles")
   * - 36
     - The clear and the write of a 1 GB translation fall in different cycles, and the specification did not say what a refill in the neighbouring cycle meets.
     - moderate
     - Walk answers never take two pipeline slots in a row, which the specification now states, so no other refill is written in the cycle of the clear. The clear and the writes are given in cycles before the walk's first answer.
     - no directed case; the rule is the slot arbiter's, unchanged from A0
     - not run as a case
   * - 37
     - The 1 GB tree after a marked refill was not determined: hits that read before the clear update the tree after it, and the order of the clear and the refill's own update was not given.
     - moderate
     - The specification leaves the replaced 1 GB entry free after such a refill until the next invalidate-all or sweep.
     - none needed, the order is free
     - not run
   * - 38
     - Two rows written for the per-entry clear (a refill and a probe of its page; the next lookup of the marked page hits once) did not allow for a later marked refill emptying the 1 GB array.
     - moderate
     - Both now name that case.
     - ``+test=b1_double_hit``
     - passes on the B1 RTL
   * - 39
     - The boundary between lookups that may still hit a cleared 1 GB entry and lookups that cannot was given against the slot, which no port shows.
     - moderate
     - It is given against the cycle r of the walk's first answer: a lookup accepted in r-6 or later cannot hit.
     - ``+test=b1_giga_clear`` (a 1 GB page of another context looked up from r-10 to r-3)
     - passes on the B1 RTL; fails on a copy that empties the array a cycle late
   * - 40
     - An invalidation arriving just before the marked slot decides whether the walk writes, and now also whether the whole 1 GB array is emptied.
     - minor
     - The specification says that outcome is free, since the invalidation's own slots come after the walk's.
     - ``+test=b1_walks`` (a stale marked walk)
     - passes on the B1 RTL; the last cycles before the slot have no directed case
   * - 41
     - "As by an invalidate-all" could be read to clear the caches and the flag for large guest pages on small host pages as well, which would be unsafe for the flag.
     - minor
     - The specification lists what the clear leaves alone: both caches, the flag, ``CNT_INV`` and ``STATUS.INV_OVERFLOW``. The clear drives only the 1 GB array's invalidate-all input.
     - ``+test=b1_giga_clear`` (walk cache and guest-to-host cache by the walk's read count, the flag by the next address invalidation's 512 slots, ``CNT_INV`` and ``STATUS.INV_OVERFLOW``)
     - passes on the B1 RTL; fails on a copy broken for each item
   * - 42
     - A second look reads the bit at a cycle that no port shows, so a lookup accepted before a write could be answered by the new value, against the B2 row of the requests that meet, which spoke of every lookup.
     - moderate
     - The B2 row speaks of a lookup's first probe. A lookup whose first probe came before a write and whose answer comes after it may be answered by either value.
     - ``+test=b2_window`` (first probes swept across the write)
     - passes on the B2 RTL; a second look with the write between its probes has no directed case
   * - 43
     - Which pseudo-LRU bits a double hit answered as in A0 updates was not given, and it shows in later refills.
     - moderate
     - Only the array whose entry a hit returns updates its set, in A0 and B2 alike.
     - ``+test=b2_switch`` (a third 2 MB page replaces the other 2 MB page, not the double-hit page)
     - passes on the B2 RTL; the bits of the smaller sizes are not read back
   * - 44
     - The B1 rows of the requests that meet say that a double hit is looked up again after a refill of its page, which contradicts an answer at c+5 with the bit set.
     - moderate
     - The B1 rows hold for B2 with the bit at 0. With it at 1 a double hit is a hit, and a later refill of its page does not change its answer.
     - ``+test=b2_switch``, ``+test=b2_stream`` (traffic with the bit toggled)
     - passes on the B2 RTL
   * - 45
     - A write of ``CTRL`` whose address and data were taken just before an AXI4-Lite reset had no stated outcome, and the B2 window counts from a response that never comes.
     - moderate
     - Such a write, to any register, may or may not be carried out, and a read after the reset shows which.
     - ``+test=b2_resets`` (a write of 0 whose data the AXI reset catches keeps the bit)
     - passes on the B2 RTL; a write with both handshakes before the reset has no directed case
   * - 46
     - The window given at the ports was looser than the cycle rule, so a design that read the bit a cycle early would pass.
     - minor
     - The window is exact: against the first cycle b of the write response, lookups accepted in b-5 or earlier see the old value and those in b-4 or later the new one.
     - ``+test=b2_window`` (writes of 0 to 1 and 1 to 0 swept from 9 cycles before the handshake to 13 after it)
     - passes on the B2 RTL, which switches at b-4; the bench's model allows any switch between the handshake and b
   * - 47
     - "Only probes that read the bit after the write are answered from the arrays" also excluded single-size hits and second looks.
     - minor
     - The row speaks of the double hits of the page.
     - ``+test=b2_window`` (the bit set while a marked walk waits)
     - passes on the B2 RTL
   * - 48
     - The sentence on a miss waiting for a walk and its second look allowed two answers to one request.
     - minor
     - Reworded: a lookup looked up again after a refill reads the bit at its second look, and each lookup gets one answer.
     - the bench's one-answer check in every run
     - passes on the B2 RTL
   * - 49
     - The register table and the reset sentence named B1 where B2 was meant: ``STATUS.DOUBLE_HIT`` had no clear in B2, and B2 was said to behave exactly as B1 though ``ID`` differs.
     - minor
     - ``STATUS`` bit 0 and its clear hold in B1 and B2, and B2 out of reset answers lookups as B1, with only ``ID`` different.
     - ``+test=b2_switch`` (the status bit with the bit set), ``ID`` stepping 2 in every B2 scenario
     - passes on the B2 RTL
   * - 50
     - ``COUNT_CLEAR`` against lookups counted around it has no window, which a write of 0x7 meets.
     - minor
     - None: B2 adds no counter, and the counters follow A0's rule, exact at quiet points and bounded in traffic.
     - ``+test=registers``
     - passes (A0, B1 and B2 benches)
   * - 51
     - A read of ``CTRL`` in the ``axi_clk`` cycle of a write of it had no stated outcome.
     - minor
     - The order is free, and the specification says so.
     - none needed, the order is free
     - not run
   * - 52
     - No bound was given on when a transfer held through an AXI4-Lite reset alone is taken.
     - minor
     - It is taken within eight ``clk`` cycles after ``axi_aresetn`` rises.
     - ``+test=b2_resets`` (a write presented as ``axi_aresetn`` rises)
     - passes on the B2 RTL in 6 cycles; the bench allows 9
   * - 53
     - The pseudo-LRU bits after a lookup with an illegal access type were not given.
     - minor
     - Such a lookup updates none.
     - none directed
     - not run
   * - 54
     - The 1g spare paragraph counted one spare for each gate of a fix, but the spare mapper builds each new cell from the spare kinds and buffers long nets. B2's 24 new cells took 77 spares (57 for the logic and the flop, 20 buffers and inverters) in 15 of the 33 clusters, so four clusters hold a fix of about 13 new cells rather than 40 gates, and B2 alone is more than one unit.
     - moderate
     - The fabric stays at about 1% of the placed cells, as the plan's Targets and the ECO section of the statement of work set it, and a fabric of 2.5 to 3% is not taken. The plan now says what the fabric covers at B2's rate of about three spares a new cell: the four nearest clusters hold a fix of about 13 new cells and 4 flops, and a fix of about 40 new cells draws about 13 units, which the spare mapper takes from clusters up to 90 um away, with longer wires, as B2 drew on 15 clusters.
     - runs/b2_eco.rst (B2's 77 spares)
     - not run for a 40-cell fix
   * - 55
     - The plan said that the floorplan script computes the outline from the netlist, but since the die-area goal was locked the die (232.47 x 166.05 um) and the core are fixed figures in flow/settings.tcl. The 1g netlist therefore does not size its own outline, and its starting utilization was not given.
     - moderate
     - Core outline now says that the outline was computed so at RTL freeze and is fixed in the settings. The 1g section says that the grade takes A0's die and core as fixed, that its starting utilization is 52.1% (6,993 um2 of cells after scan and 12,680 um2 of macros in the 230.31 x 163.89 um core), and that the target check accepts 51.5 to 52.5%, since the target is given to the unit.
     - ``scripts/check_targets`` on the first 1g layout (runs/signoff_1g_1.rst)
     - pass: 52.1%
   * - 56
     - The 1g port rows kept the port register's offset from the mean clock arrival and the 5% derate on its clock branch. With the 30 ps offset that the plan allows, the walk port outputs keep about 285 ps, not 315 ps, and the fill stage's clock gate, whose flops may lie 30 ps early, sees the clock up to 80 ps early and keeps about 296 ps, not 325 ps.
     - moderate
     - Each port row now loses up to its register's offset (held within 30 ps) and the derate on its clock branch (about 16 ps of a 323 ps arrival). The tightest rows are restated with the 30 ps taken off: walk port outputs about 285 ps, the fill stage's clock gate about 296 ps, fill register to fill bus out about 327 ps and walk port inputs about 338 ps.
     - sign-off setup slack and port-skew checks (runs/signoff_1g_1.rst)
     - pass: ``walk_rsp_id`` +55.1 ps, port skew 14.2 ps at SS
   * - 57
     - Flop-to-flop rows and the row between ``clk`` and ``axi_clk`` took off no tree skew and no clock derate. The two trees share no branch inside the block, so a crossing can lose about 61 ps (28.7 ps of skew and about 32 ps of derate at SS).
     - minor
     - The plan adds that flop-to-flop paths lose up to the tree's skew (a 24.7 ps span at SS) and the derate on the branches that their ends do not share, and that the crossing row keeps about 744 ps.
     - sign-off setup slack (runs/grade_1g_study.rst, runs/signoff_1g_1.rst)
     - pass: crossing paths +471.9 ps in A0's layout at 1 GHz, AXI4-Lite read data +310.2 ps in the 1g layout
   * - 58
     - B1's 1 GB clock-gate enable was given about 650 ps, a budget that takes a flop's 30 ps of setup where the gate needs 65 ps.
     - minor
     - Restated as (1,000 - 40 - 85 - 65) / 1.05 - 140 = about 631 ps.
     - runs/grade_1g_study.rst (path classes)
     - pass: +120.3 ps in the 1g layout
   * - 59
     - The c+2 sentence said that the compare takes about 315 ps of the row's 655 ps at +311.4 ps of slack, which leaves about 344 ps, and it put the +207.5 ps worst end of the compare registers on the compare's tag side, though that path starts at a flop, not at a macro.
     - minor
     - Both sentences corrected: the read and the compare take about 344 ps, and the worst end of the compare registers starts at a flop and falls in the flop-to-flop row.
     - runs/grade_1g_study.rst (path classes: macro read to c+2 compare, c+2 compare registers from any start)
     - pass: +311.4 ps and +207.5 ps in the 1g layout
   * - 60
     - 1.2% of the 48,345 placed cells is 580 spares, not the 484 that the plan gave, so the share did not reproduce the counts.
     - minor
     - Both spare sections now say that flow/spares.tcl takes 1.2% of the cells placed when it runs, after the timing-driven global placement and before repair and the trees. In 1g that is about 40,500 cells and 486 spares, which in whole units give 38 units and 484 spares, 1.00% of the 48,345 placed cells of the routed layout.
     - ``scripts/check_targets`` on the first 1g layout (runs/grade_1g_study.rst)
     - pass: 484 spares, 1.00%
   * - 61
     - The Spare cells section said that a site on the 44 um grid reaches about 24 um. Such a grid reaches about 31 um in the open and about 30 um in the 40 um strips.
     - minor
     - Reworded: the 33 clusters come from the sites added at the farthest point until no point is farther than 24 um.
     - ``scripts/check_targets`` reach check on the first 1g layout (runs/grade_1g_study.rst)
     - pass: 24.7 um at most, 33 clusters
   * - 62
     - The cell power scaled 10.9 mW by 48,345 / 45,767, two counts on different bases, and added a line of SLVT leakage that the 10.9 mW already holds.
     - minor
     - One basis, the flow's counts (47,856 against 45,278, a ratio of 1.057), gives 10.9 x 1.25 x 1.057 = 14.4 mW. The SLVT line is gone, since the extra SLVT cells add under 0.02 mW. The plan now sets the first 1g sign-off run's power and drop beside the estimate.
     - sign-off power and IR checks (runs/signoff_1g_1.rst)
     - 83.8 mW (macros 69.9 mW, leakage 1.6 mW) against 84.6 mW estimated, drops of 1.64% (11.5 mV) on VDD and 1.03% (7.24 mV) on VSS, all estimates because of the macros
   * - 63
     - The equivalence proof of B2's routed netlist ended undecided (exit 2 after 16.5 minutes), so a fault in B2's metal-only ECO would not have been found by it. The job paired registers by the names that synthesis gave them, and B2's ``CTRL.DOUBLE_HIT_OFF`` sits on a spare flop that keeps its spare name, so the new register had no partner.
     - moderate
     - The proof job takes the spare mapping and gives each spare flop that B2 took over the name of the register that it holds, in its own copy of the netlist. The flop's clock, reset, data and polarity were traced first and match the RTL's register, so B2 itself had no fault.
     - runs/b2_equiv.rst (B2 EQUIVALENT, and NOT EQUIVALENT with the bit's reset cut)
     - pass: EQUIVALENT in 30 s
   * - 64
     - 1g's flow repaired hold to +5 ps on every path, yet sign-off read +2.5 ps on the ``scan_in[1]`` port path and less than 5 ps on eight more input paths. The port budgets' reference register was chosen before any wire was estimated, and in the routed layout it is clocked 2.2 ps after the mean arrival, so every input looked later to hold in the flow than in sign-off. Sign-off also reads input paths up to 5.8 ps worse than the flow on the same layout, where paths between registers share the tree's trunk and mostly cancel such a difference.
     - minor
     - In 1g the wires are estimated before the constraints are read, and hold repair holds inputs to 6 ps more than the margin. A0, B1 and B2 keep their released layouts, whose inputs keep +5.2 ps or more at FF.
     - runs/signoff_1g_3.rst
     - pass: 1g's inputs +7.4 ps at FF at worst, every input path at 5 ps or more
   * - 65
     - ``make -n`` rewrote the content stamps of every stage whose sources had changed, because the stamp function ran as the Makefile was read. A dry run after an edit that was then undone left stamps newer than their stages, and the next make redid them.
     - minor
     - A stamp is named by the sum of its stage's sources and made by its own rule, so reading the sums writes nothing.
     - runs/release_13.rst (a make -n after an edit, then a make after the edit is undone)
     - pass: nothing written, nothing redone
   * - 66
     - The B2 bench allowed ``CTRL.DOUBLE_HIT_OFF`` to take effect anywhere from the write's handshake to its response, where the specification fixes the cycle (lookups accepted in b-4 or later read the new value). A B2 copy with the bit read one cycle late passed every B2 case.
     - moderate
     - The model takes the bit at b-4 exactly, and ``b2_window`` sweeps the first probe of a double hit from b-8 to b+2 around a write of 1 and of 0, with the answer, the counters and ``STATUS.DOUBLE_HIT`` checked at each step. ``b2_second_look``, ``b2_replacement`` and ``b2_caught_write`` cover the other open items of the B2 bench.
     - ``+test=b2_window`` and the tb README of the B2 copy (the one-cycle-late copy fails ``b2_window`` at b-4)
     - pass on the B2 RTL; fails on B1's and on the late copy
   * - 67
     - Mutants 101 and 106 of the sign-off's mutant check survived, and were only argued to change no output, because its prover and the equivalence tool gave no answer on them.
     - minor
     - Both are proved with a model checker on a miter of the RTL and the mutated copy at one walker on its own clock gate, whose view hides only what the rest of the walk unit does not read. The reading beyond the walker is by hand.
     - runs/mutant_proofs.rst (``make mutant-proofs``, and ``make mutant-proof-bad``, which must fail)
     - pass: both proved; the bad case fails in 32 s
   * - 68
     - A nested walk that ends smaller than its guest leaf (a 2 MB guest page on 4 KB host pages) was answered with ``rsp_use_once`` 0, and so were later hits of the 4 KB entries that it wrote. An L1 TLB kept them, and the guest's one address invalidation removed only the invalidated piece at the L1, so the other pieces kept their old real pages.
     - major
     - The walk's result carries the mark, the refill writes it into bit 93 of the way's word, and every answer that carries such a translation, from the walk, a waiter or a hit, has ``rsp_use_once`` set.
     - ``+test=splintered_pages`` (context 37, 2 MB on 4 KB host pages, 1 GB on 2 MB and on 64 KB host pages, waiters and hits), and the scoreboard's rule in every run
     - pass; fails on the RTL without the mark (runs/signoff_16.rst)
   * - 69
     - In B1 a lookup of a doubled page accepted in cycle r-6 of a marked walk that empties the 1 GB array read the SRAM sets before the purge and compared the 1 GB array after the clear, so it found one size and was answered at r-1 with the stale smaller entry.
     - major
     - The clear is registered twice, and every hit of the lookup whose 1 GB compare follows it is dropped, so that lookup is looked up again after the purge or walked. Moving the clear into the refill's own slot, with the refill's entry winning, was tried first, but the ECO's patch search could not map it onto A0 (runs/relayout.rst).
     - ``+test=b1_giga_window`` (a second lookup of the doubled page from r-8 to r-3, with x held in 1 GB and in 4 KB, 64 KB or 2 MB) and ``+test=b2_giga_window`` (the same with ``CTRL.DOUBLE_HIT_OFF`` set during the walk)
     - passes on the B1 and B2 RTL; fails in r-6 for each size on copies without the drop (tb README of the B1 and B2 copies)
   * - 70
     - ``axi_bvalid`` and ``axi_rvalid`` stayed high for two ``axi_clk`` edges after the first edge that samples ``axi_aresetn`` low, where the AMBA AXI protocol asks a slave to drive them low during reset.
     - moderate
     - Both flops also clear when the pin itself is sampled low. The synchronized reset holds them low until after the pin rises, and the crossing is listed with its reason.
     - ``+test=axi_reset`` (responses held, the pin falling at eight phases of ``axi_clk``), and the AXI4-Lite monitor's rule in every run
     - pass; fails on the RTL that clears them through the synchronizer only (runs/signoff_16.rst)
   * - 71
     - The AXI4-Lite budgets counted from the mean arrival of ``axi_clk``, 10.3 ps after that of ``clk`` at FF and 32.3 ps at SS. A chip that delivers the pair in phase and balances it against ``clk`` launches every AXI4-Lite input that much earlier, which took the worst input hold to about -5 ps with the 10 ps uncertainty, and gave the outputs 32.3 ps less setup than signed off.
     - major
     - The AXI4-Lite budgets count from the mean arrival of ``clk``, widened against ``axi_clk``'s reference register by the gap between the two at each corner, and the integration notes give one insertion delay for the pair. Every level was laid out again with the reference chosen on wires and inputs held 8 ps more.
     - sign-off's timing on every level (runs/relayout.rst, runs/signoff_16.rst)
     - pass: AXI4-Lite input hold +19.1 ps at FF at worst in A0
   * - 72
     - B2's metal-only ECO on the new B1 base left 59 wiring faults on a changed net that took over a freed M6 wire: the router's branch ended 4 nm short of the via at the wire's cut-back end, and the splice joins wiring only at centre lines.
     - moderate
     - The splice adds the joint and a patch of the layer's least area on it.
     - ``make b2-gds`` (runs/relayout.rst)
     - pass: 0 wiring faults, 0 DRC violations, M6 to M9 held
