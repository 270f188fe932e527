Runs
====

Each row is a flow run that decided something. Timing is setup and hold slack
in the functional mode, worst over the corners; sign-off rows give sign-off's
own figures on extracted wires, the others the flow's. DRC gives the markers
of the kit's deck and, in parentheses, the windows of the die that the run's
sign-off checked; sign-off draws a sample of windows, so the rest of the die
was not checked in that run. An empty DRC cell means that the run did not
check DRC.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area, utilization
   * - `walkers <walkers.rst>`_
     - b7ee39e, 718c675
     - placement, 4 and 6 walkers
     - +139.8, +165.7
     - 0
     - (not repaired)
     -
     -
     - 6,243 and 7,074 um2, 52.6% and 52.8%
   * - `first_placement <first_placement.rst>`_
     - 718c675
     - placement and trial global route
     - +165.7
     - 0
     - (not repaired)
     - 0
     -
     - 7,074 um2, 52.8%
   * - `clock_tree <clock_tree.rst>`_
     - 2bcc90f
     - clock tree
     - +133.7
     - 0
     - +5.9
     -
     -
     - 53.8%
   * - `trunk_rule <trunk_rule.rst>`_
     - 2bcc90f
     - detailed route, 0 router violations
     - +102.6 (global route)
     - 0
     - +6.5
     - 0
     -
     - 54.1%
   * - `signoff_1 <signoff_1.rst>`_
     - 2bcc90f
     - whole sign-off, FAIL
     - +142.5
     - 0
     - +4.8
     - 0
     - 380 (79 of 391 windows)
     - 6,935 um2, 54.1%
   * - `axi_ready_paths <axi_ready_paths.rst>`_
     - a90a81f
     - global route, stopped by the setup gate
     - -36.3
     - -109.0
     - +8.8
     - 0
     -
     - 54.5%
   * - `signoff_2 <signoff_2.rst>`_
     - a90a81f
     - whole sign-off, FAIL
     - +28.7
     - 0
     - +4.1
     - 0
     - 368 (79 of 391 windows)
     - 7,113 um2, 54.6%
   * - `signoff_3 <signoff_3.rst>`_
     - 718c675
     - whole sign-off, FAIL (ir, drc, electrical)
     - +111.4
     - 0
     - +7.5
     - 0
     - 328 (82 of 408 windows)
     - 7,757 um2, 54.6%
   * - `grid_1 <grid_1.rst>`_
     - 718c675
     - GDS, then sign-off's grid, drop, DRC and routing groups
     - +47.0 (flow)
     - 0
     - +6.8 (flow)
     - 0
     - 0 (82 of 408 windows)
     - 54.7%
   * - `signoff_4 <signoff_4.rst>`_
     - 718c675
     - whole sign-off, FAIL on a stale pending row only
     - +57.8
     - 0
     - +6.0
     - 0
     - 0 (82 of 408 windows)
     - 7,819 um2, 54.7%
   * - `signoff_5 <signoff_5.rst>`_
     - 6c98407
     - whole sign-off, FAIL (bench has 18 runs, at most 12)
     - +119.4
     - 0
     - +8.2
     - 0
     - 0 (82 of 408 windows)
     - 7,902 um2, 54.9%
   * - `signoff_6 <signoff_6.rst>`_
     - 6c98407
     - whole sign-off, PASS
     - +119.4
     - 0
     - +8.2
     - 0
     - 0 (82 of 408 windows)
     - 7,902 um2, 54.9%
   * - `signoff_7 <signoff_7.rst>`_
     - 6c98407
     - whole sign-off, PASS (bench 5f6bfbc)
     - +119.4
     - 0
     - +8.2
     - 0
     - 0 (82 of 408 windows)
     - 7,902 um2, 54.9%
   * - `hold_repair <hold_repair.rst>`_
     - 6c98407
     - GDS, then sign-off's slack, electrical, clocks, power and placement groups
     - +100.6
     - 0
     - +3.6
     - 0
     -
     - 7,639 um2, 54.3%
   * - `signoff_8 <signoff_8.rst>`_
     - 6c98407
     - whole sign-off from a clean clone of 81d24ce, PASS
     - +100.6
     - 0
     - +3.6
     - 0
     - 0 (82 of 408 windows)
     - 7,639 um2, 54.3%
   * - `release_a0 <release_a0.rst>`_
     - 6c98407
     - A0 release run (``--release``), PASS
     - +100.6
     - 0
     - +3.6
     - 0
     - 0 (82 of 408 windows)
     - 7,639 um2, 54.3%
   * - `signoff_b1_1 <signoff_b1_1.rst>`_
     - 6c98407 with the B1 patch of 7e72273
     - whole B1 sign-off, FAIL (equiv, rtl, gatesim, electrical; power and drop not run)
     - +98.0
     - 0
     - +3.4
     - 0
     - 0 (82 of 408 windows)
     - 7,652 um2, 54.3%; 121 cells added, 0 moved
   * - `signoff_b1_2 <signoff_b1_2.rst>`_
     - 6c98407 with the B1 patch of 7e72273
     - whole B1 sign-off, FAIL (goals: 191 cells added, at most 150)
     - +99.6
     - 0
     - +3.3
     - 0
     - 0 (82 of 408 windows)
     - 7,658 um2; 191 cells added, 0 moved
   * - `signoff_b1_3 <signoff_b1_3.rst>`_
     - 6c98407 with the B1 patch of d894e03
     - whole B1 sign-off, FAIL (frozen: three new flops not in the exception list); goals pass
     - +89.6
     - 0
     - +3.4
     - 0
     - 0 (82 of 408 windows)
     - 7,654 um2, 54.3%; 144 cells added, 0 moved
   * - `signoff_9 <signoff_9.rst>`_
     - 6c98407, and the B1 patch of d894e03
     - whole sign-off of both levels from a clean clone of ee2700c, PASS for ``mmu`` and ``mmu-b1``
     - +100.6 (A0), +89.6 (B1)
     - 0
     - +3.6 (A0), +3.4 (B1)
     - 0
     - 0 (82 of 408 windows)
     - 7,639 and 7,654 um2, 54.3%; B1 144 cells added, 0 moved
   * - `signoff_10 <signoff_10.rst>`_
     - 6c98407, and the B1 patch of d894e03
     - whole sign-off of both levels from a clean clone of 3855f4d, PASS for ``mmu`` and ``mmu-b1``; same layouts as signoff_9
     - +100.6 (A0), +89.6 (B1)
     - 0
     - +3.6 (A0), +3.4 (B1)
     - 0
     - 0 (82 of 408 windows)
     - 7,639 and 7,654 um2, 54.3%; B1 144 cells added, 0 moved
   * - `release_b1 <release_b1.rst>`_
     - 6c98407 with the B1 patch of d894e03
     - B1 release run (``--release``), PASS
     - +89.6
     - 0
     - +3.4
     - 0
     - 0 (82 of 408 windows)
     - 7,654 um2, 54.3%; 144 cells added, 0 moved
   * - `spare_fabric <spare_fabric.rst>`_
     - 6c98407 (A0)
     - sign-off, A0 with the spare fabric, PASS
     - +122.0
     - 0
     - +5.1
     - 0
     - 0 (82 of 408 windows)
     - 7,634 um2, 54.2%; 473 spares in 45,767 placed cells
   * - `b2_eco <b2_eco.rst>`_
     - 4594eea's B2 patches on B1
     - B2 metal-only ECO, flow only
     - +78.0 (flow)
     - 0
     - +5.4 (flow)
     - 0
     -
     - 0 cells added, removed, resized or moved; 77 spares used
   * - `signoff_11 <signoff_11.rst>`_ (A0)
     - 4594eea
     - clean clone, sign-off of three levels, PASS
     - +122.0
     - 0
     - +5.1
     - 0
     - 0 (82 of 408 windows)
     - 7,634 um2, 54.2%
   * - `signoff_11 <signoff_11.rst>`_ (B1)
     - 4594eea with the B1 patches
     - the same run, PASS
     - +100.4
     - 0
     - +5.1
     - 0
     - 0 (82 of 408 windows)
     - 7,649 um2, 54.3%; 138 cells added, 3 resized, 0 moved
   * - `signoff_11 <signoff_11.rst>`_ (B2)
     - 4594eea with the B1 and B2 patches
     - the same run, PASS
     - +100.3
     - 0
     - +5.1
     - 0
     - 0 (82 of 408 windows)
     - 7,649 um2, 54.3%; 0 cells touched, 77 spares used
   * - `release_11 <release_11.rst>`_
     - 4594eea, A0, B1 and B2
     - release runs (``--release``), PASS on each level
     - +122.0, +100.4, +100.3
     - 0
     - +5.1
     - 0
     - 0 (82 of 408 windows)
     - as signoff_11
   * - `grade_1g_study <grade_1g_study.rst>`_ (1g)
     - 428d778 with the B1 and B2 patches
     - GDS at 1 GHz, A0's settings
     - +49.1 (A0 at 1 GHz: -76.2)
     - 0 (A0: -6,943)
     - +5.1
     - 0
     -
     - 47,856 cells as the flow counts them, 54.7%
   * - `signoff_1g_1 <signoff_1g_1.rst>`_ (1g)
     - 428d778 with the B1 and B2 patches
     - sign-off, all checks but record passed (no row yet)
     - +55.1
     - 0
     - +4.6
     - 0
     - 0 (82 of 408 windows)
     - 7,800 um2, 54.7%
   * - `signoff_12 <signoff_12.rst>`_
     - 0f96311, A0, B1, B2 and 1g
     - ``make signoff`` in a clean clone: PASS B1, B2 and 1g; A0 killed by the memory limit, then PASS in the same clone
     - +122.0, +100.4, +100.3, +55.1
     - 0
     - +5.1, +5.1, +5.1, +4.6
     - 0
     - 0 (82 of 408 windows)
     - 7,634, 7,649, 7,649 and 7,800 um2; 54.2% to 54.7%
   * - `signoff_1g_2 <signoff_1g_2.rst>`_ (1g)
     - 2676c3a with the B1 and B2 patches
     - sign-off of 1g with the chains reordered whole: PASS, every project check passing
     - +54.6
     - 0
     - +2.5
     - 0
     - 0 (82 of 408 windows)
     - 7,741 um2, 54.5%
   * - `signoff_13 <signoff_13.rst>`_
     - 122ef48, A0, B1, B2 and 1g
     - ``make signoff`` in a clean clone: PASS on all four, every project check passing
     - +122.0, +100.4, +100.3, +54.6
     - 0
     - +5.1, +5.1, +5.1, +2.5
     - 0
     - 0 (82 of 408 windows)
     - as signoff_12 for A0, B1 and B2, as signoff_1g_2 for 1g
   * - `release_12 <release_12.rst>`_
     - A0 474759c, B1 35525d9, B2 8d0aa0c, 1g 8fba1f1
     - release runs (``--release``), PASS on each level
     - +122.0, +100.4, +100.3, +54.6
     - 0
     - +5.1, +5.1, +5.1, +2.5
     - 0
     - 0 (82 of 408 windows)
     - as signoff_12 for A0, B1 and B2, as signoff_1g_2 for 1g
   * - `b2_equiv <b2_equiv.rst>`_
     - 6f3d1bd's layouts, proof job of 02eb0de
     - equivalence of the routed netlists: EQUIVALENT for B2 (INCONCLUSIVE before), B1, A0 and 1g
     -
     -
     -
     -
     -
     -
   * - `mutant_proofs <mutant_proofs.rst>`_
     - 6c98407
     - RTL only: mutants 101 and 106 proved equivalent at one walker
     -
     -
     -
     -
     -
     -
   * - `signoff_1g_3 <signoff_1g_3.rst>`_ (1g)
     - 150723c with the B1 and B2 patches
     - sign-off of 1g with the inputs held to the margin: PASS, every project check passing
     - +31.7
     - 0
     - +4.9 (inputs +7.4)
     - 0
     - 0 (82 of 408 windows)
     - 7,741 um2, 54.5%
   * - `signoff_14 <signoff_14.rst>`_
     - 9f11d9d, A0, B1, B2 and 1g
     - ``make signoff`` in a clean clone: PASS on all four, every project check passing
     - +122.0, +100.4, +100.3, +31.7
     - 0
     - +5.1, +5.1, +5.1, +4.9
     - 0
     - 0 (82 of 408 windows)
     - as signoff_12 for A0, B1 and B2, as signoff_1g_3 for 1g
   * - `signoff_15 <signoff_15.rst>`_
     - e71f7f3, A0, B1, B2 and 1g
     - ``make signoff SIGNOFF_MODE=--release`` in a clean clone: PASS on all four with lock and record judged, every project check passing
     - +122.0, +100.4, +100.3, +31.7
     - 0
     - +5.1, +5.1, +5.1, +4.9
     - 0
     - 0 (82 of 408 windows)
     - as signoff_12 for A0, B1 and B2, as signoff_1g_3 for 1g
   * - `release_13 <release_13.rst>`_
     - e71f7f3 (first round: B2 447ae98, 1g 4efb84c)
     - release 1.3: the runs of signoff_15; port hold of every level; dry runs of make
     - +122.0, +100.4, +100.3, +31.7
     - 0
     - +5.1, +5.1, +5.1, +4.9
     - 0
     - 0 (82 of 408 windows)
     - as signoff_15
   * - `relayout <relayout.rst>`_
     - ad6738d to 9c7bd62, A0, B1, B2 and 1g
     - three layouts of every level, judged by sign-off's timing checks
     - +100.9, +79.7, +79.4, +37.4
     - 0
     - +5.3, +6.1, +5.5, +6.7 (inputs +5.3, +7.0, +5.5, +12.5)
     - 0
     -
     - 7,743, 7,759, 7,759, 7,736 um2
   * - `signoff_16 <signoff_16.rst>`_
     - 347d903, A0, B1, B2 and 1g
     - ``make signoff`` in a clean clone: PASS on all four, every project check passing
     - +100.9, +79.7, +79.4, +37.4
     - 0
     - +5.3, +6.1, +5.5, +6.7
     - 0
     - 0 (82 of 408 windows)
     - as relayout
   * - `signoff_17 <signoff_17.rst>`_
     - cae73b6, A0, B1, B2 and 1g
     - ``make signoff`` in a clean clone: PASS on all four, figures equal to signoff_16's, every project check passing
     - +100.9, +79.7, +79.4, +37.4
     - 0
     - +5.3, +6.1, +5.5, +6.7
     - 0
     - 0 (82 of 408 windows)
     - 7,743, 7,759, 7,759, 7,736 um2; 54.5%, 54.6%, 54.6%, 54.5%
   * - `release_14 <release_14.rst>`_
     - bdef43f, A0, B1, B2 and 1g
     - release 1.4: ``make signoff SIGNOFF_MODE=--release`` in a clean clone, PASS on all four with lock and record judged, every project check passing
     - +100.9, +79.7, +79.4, +37.4
     - 0
     - +5.3, +6.1, +5.5, +6.7
     - 0
     - 0 (82 of 408 windows)
     - as signoff_17

Before the grid change, the layout with every port buffered, including the
resets, had been routed but not signed off: setup +124.3 ps, hold +6.4 ps on
the flow's extraction, 48,404 cells, 54.6% utilization, no router
violations. The head of the flow is now the third layout of ``relayout``,
signed off in ``signoff_16`` and again in ``signoff_17``; the pictures in
``doc/`` show it.

Commits that were not kept
--------------------------

The records ``b2_equiv``, ``mutant_proofs``, ``signoff_1g_3`` and
``signoff_14`` were made on a first history of release 1.3's work whose
commits were not kept. The same changes were committed again on main, and
these records name the first commits. Each change of a first commit stands
in the commit of main below; the trees of the two histories between their
ends were not compared commit by commit, and the runs made on the first
history's commits were not repeated on main's, except where ``signoff_15``
says so.

==========  ==========  =================================================
First       Main        Change
==========  ==========  =================================================
02eb0de     3564695     the B2 proof job names each spare flop after its
                        register
02372db     c0ca000     ``make b2-equiv`` passes the spare mapping
150723c     a7a6173     1g holds its inputs to the margin
540aa78     c2fb879     content stamps that a dry run leaves alone
f7f4962     cdc5dae     CI runs the mutant proofs
cc99ac1     aeebaaf     1g's rows of ``runs/signoff.csv``
447ae98     e71f7f3     ``signoff/pending`` emptied
9f11d9d     e71f7f3     release 1.3's sources (``signoff_14`` ran on a
                        clone of 9f11d9d)
4efb84c     \-          the first release run of 1g (replaced by
                        ``signoff_15``)
b2f0d0e     \-          the first release commit (replaced)
==========  ==========  =================================================
