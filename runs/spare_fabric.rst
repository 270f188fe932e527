Spare-cell fabric in A0
=======================

A0 built from the sources of commit 9195c9f with ``make gds`` (eight
threads, 2 minutes from placement to GDS), then
``signoff run signoff/mmu.toml -j 6`` on that layout (45 minutes):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What was built
--------------

``flow/spares.tcl`` runs in the placement stage after the timing-driven
global placement. It found 33 cluster sites for a reach of 24 um and gave
four of them a second unit, by the placed cells around them:

.. code-block:: text

   spare clusters: 33 sites, farthest point 23.4 um from its cluster
   spare cells: 436 gates and ties, 37 flops (1 on axi_clk), 33 clusters, spares on chains {4 5 5 5 4 4 5 5}

``scripts/check_targets`` on the routed DEF:

.. code-block:: text

   PASS spare count 473, 1.03% of 45767 placed cells (from 0.8 to 1.5%)
   PASS spare mix AOI21 37, AOI22 37, BUF 37, HB2 37, INV 74, NAND2 37, NOR2 37, OAI21 37, SDFH 37, TIEHI 33, TIELO 33, XOR2 37; clusters lacking a kind: none
   PASS spare flops by clock: axi_clk 1, clk 36
   PASS spare reach: farthest point of the rows (208.1, 164.8) um is 24.7 um from the nearest of 33 clusters, at most 25

Failures on the way
-------------------

- The first grid of 34 um gave 39 clusters and 683 spares (1.6%). A 44 um
  grid, centred three times on the area that each site serves, needs 33.
- A cluster site in the fill stage's region was pushed out of it by the
  legalizer, 31 um from the region's centre, because the region keeps other
  cells out. Such a cluster now joins the region's group.
- The first spare flop on ``axi_clk`` found no scan link, because only one
  chain carries ``axi_clk`` flops and it already held a spare. A flop now
  takes the nearest link of its clock when no chain with the fewest spares
  has one.
- The chain reordering after the tree stopped on the spare flops, which
  were already ``dont_touch`` (ODB-0370). The flops are now freed while the
  tree is built and the chains reordered.
- Placement repair resized four spare flops to ``SDFHx2`` while they were
  still free. They are now ``dont_touch`` from insertion, freed only for the
  tree and the chain reordering, and all 37 stay ``SDFHx1``.

Before and after
----------------

=====================================  ==============================  ==============================
Figure                                 A0, release 1.0 (signoff_9)     A0 with spares (this run)
=====================================  ==============================  ==============================
Placed cells                           45,446                          45,767 (45,294 without spares)
Cell area                              7,639 um2                       7,634 um2
Setup slack, func, SS / TT / FF        +100.6 / +226.6 / +295.9 ps     +122.0 / +239.4 / +303.2 ps
Hold slack, func and shift, FF         +3.6 ps                         +5.1 ps
Setup slack, shift, SS                 +1,158.8 ps                     +1,165.9 ps
Clock slew at TT, port skew            30.5 ps, 17.0 ps                29.7 ps, 17.9 ps
Power at TT (workload)                 67.4 mW                         67.1 mW
Static drop VDD, VSS                   1.40 %, 0.83 %                  1.40 %, 0.83 %
Chains                                 1,341 to 1,342 flops            1,345 to 1,347 flops
=====================================  ==============================  ==============================

The spares sit in gaps that the legalizer found around each cluster site,
so the logic moved little. The placement after the spares differs from
release 1.0's, and its setup slack is 21 ps better at SS; the worst path is
still ``walk_rsp_id`` into the walk response registers. Power, drop, timing
and area that involve the SRAMs are estimates, since their Liberty is
typical only.

The project's checks on the routed netlist passed: ``check_scan_shift: 0
failures, 2758 shift cycles`` (the spare flops shift with the rest of each
chain), ``check_xstate: 0 failures`` and ``check_targets: 0 failures``. The
spare gates' outputs are open, so the bench and the proofs see nothing of
them, and their function is first exercised by the metal-only ECO.
