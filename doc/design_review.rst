Design review
=============

The plan was reviewed against the statement of work before any design work, by working concrete cases through it. Each row below is one fault that the review showed, with its failing case, how serious it is, what changed in the plan (or why nothing did), and the bench run or flow run that covers it. Bench runs are those of tb/README.rst, chosen with ``+test=NAME``. The message model is model/messages.m. Flow runs are named by their record in runs/.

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
