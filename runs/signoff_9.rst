Ninth sign-off run, both steppings
==================================

``make signoff SIGNOFF_JOBS=7`` on a clean clone of ee2700c: A0 from its
sources to GDS, then the B1 ECO on that layout with the two sign-off runs
side by side, each followed by the project's checks, and both levels' views.
71 minutes:

.. code-block:: text

   SIGNOFF PASS mmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   check_scan_shift: 0 failures, 2748 shift cycles      (A0)
   check_scan_shift: 0 failures, 2756 shift cycles      (B1)
   check_xstate: 0 failures; check_targets: 0 failures  (each level)
   check_frozen_grid: 0 failures

Lock is not applicable in a clone outside the project's folder, and record
only writes in a ``--record`` run; both were judged in the release runs
(``release_a0.rst``, ``release_b1.rst``). The figures that this run wrote to
``runs/signoff.csv`` equal the committed ones, and the routed DEF and
netlist of each level have the same checksums as the project's builds that
the release runs judged.

=====================================  ==================  ==================
Figure                                 A0                  B1
=====================================  ==================  ==================
Setup slack, func, SS / TT / FF (ps)   +100.6 / +226.6 /   +89.6 / +225.0 /
                                       +295.9              +295.1
Hold slack, func and shift, FF (ps)    +3.6                +3.4
Shift setup, SS (ps)                   +1,158.8            +1,158.8
Port register skew, clock slew (ps)    17.0, 30.5          16.9, 30.5
Placed cells, cell area                45,446, 7,639 um2   45,584, 7,654 um2
Wire length                            523,819 um          528,687 um
Cells added, removed, moved            \-                  144, 6, 0
Nets rerouted                          \-                  394
Power, static drop VDD                 67.4 mW, 1.40 %     67.4 mW, 1.40 %
Scan chains (flops)                    1,341 to 1,342      1,341 to 1,346
=====================================  ==================  ==================

The earlier clean clone of a7db300 signed off A0 but never ran B1's
sign-off: the B1 half of ``make -j 2 signoff-a0 signoff-b1`` stopped at once
because A0's SPEF had no rule, and the B1 stamps, read before A0's routed
files existed, made the later ``make b1-views`` redo the ECO. ee2700c gives
the SPEF a rule and builds A0's layout in a make of its own first. In this
run ``make b1-views`` still redid the patch and the ECO, because the B1
stamps also hashed the B1 netlist, which the same make built; the redone
layout has the same checksums as the signed-off one, so the views are those
of the signed-off layout. The stamps now hash committed files only.
