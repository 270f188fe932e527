Eleventh sign-off run, three steppings
======================================

``make signoff`` on a clean clone of 4594eea, which adds to release 1.0 the
spare fabric in A0, B1's ECO on that base and B2 as a metal-only ECO on
B1. The clone rebuilt A0 from synthesis to GDS, B1 and B2 from their
synthesis through their ECOs, then ran the three sign-off runs side by
side (``-j 5`` each) with the project's checks, and built B1's and B2's
views. 95 minutes:

.. code-block:: text

   SIGNOFF PASS mmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-b2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   check_scan_shift: 0 failures, 2758 shift cycles      (A0)
   check_scan_shift: 0 failures, 2766 shift cycles      (B1, B2)
   check_xstate: 0 failures; check_targets: 0 failures  (each level)
   check_frozen_grid: 0 failures                        (B1 against A0, B2 against B1)

Lock and record do not apply in a clone outside the project's folder; the
release runs judge them (``release_11.rst``). The run wrote every level's
recorded figures to ``runs/signoff.csv``. Its A0 layout has the SHA-256 of
the layout of ``spare_fabric.rst`` (b478280c), so the figures of that record
stand for this run too.

The ECOs
--------

.. code-block:: text

   B1 (flow/eco.tcl on A0)        B2 (metal-only, on B1)
   cells_added 138                cells_added 0
   cells_removed 6                cells_removed 0
   cells_resized 3                cells_resized 0
   cells_moved 0                  cells_moved 0
   nets_rerouted 314              spares_used 77
   setup_slow_after_ps 78.1       nets_rerouted 154
   hold_fast_after_ps 5.4         setup_slow_after_ps 78.0

Sign-off's frozen check of B2 against B1: ports, pins, pin order, outline,
clock tree and base layers (every cell and fill in its place with its
master) 0 changes; V7, M8, V8 and M9 0 changes. Goals: cells added,
removed, resized and moved all 0. ``scripts/layer_changes`` gives M1 to M5
changed on 159 to 79 nets, M6 on 9 and M7 on 2 (``b2_eco.rst`` says why).

Figures
-------

=====================================  ======================  ======================  ======================
Figure                                 A0                      B1                      B2
=====================================  ======================  ======================  ======================
Setup slack, func, SS / TT / FF (ps)   +122.0 / +239.4 /       +100.4 / +240.8 /       +100.3 / +242.3 /
                                       +303.2                  +302.6                  +302.9
Hold slack, func and shift, FF (ps)    +5.1                    +5.1                    +5.1
Setup slack, shift, SS (ps)            +1,165.9                +1,165.9                +1,165.9
Clock slew at TT, port skew (ps)       29.7, 17.9              29.7, 18.0              29.8, 18.1
Placed cells, cell area                45,767, 7,634 um2       45,899, 7,649 um2       45,899, 7,649 um2
Utilization, routed                    54.2%                   54.3%                   54.3%
Power at TT (workload), drop VDD/VSS   67.1 mW, 1.40/0.83%     67.1 mW, 1.40/0.83%     67.1 mW, 1.40/0.83%
Router violations, DRC markers         0, 0 (82 of 408)        0, 0 (82 of 408)        0, 0 (82 of 408)
Coverage, mutants                      100% lines, 99.6%       100%, 99.6%, 96.7%      100%, 99.6%, 96.7%
                                       branches, 96.7%
=====================================  ======================  ======================  ======================

The worst setup path of B1 and B2 at SS is B1's own, from the miss queue's
``current`` register through the read of the leader's link bit 1 to the
1 GB array's clock-gate enable; the ECO stage's setup repair took it from
+28.3 ps (flow, before the repair had a margin) to +78.1 ps (flow) and
+100.4 ps at sign-off. B2's paths through spares stay above it. Power,
drop and every timing figure through the SRAMs are estimates, since their
Liberty is typical only.

Not checked in this run: the proofs of B1's and B2's routed netlists by
the equivalence tool (``make b1-equiv b2-equiv``), which were run after it
on the same layouts (``release_11.rst``).
