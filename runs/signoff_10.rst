Tenth sign-off run, both steppings
==================================

``make signoff SIGNOFF_JOBS=7`` on a clean clone of 3855f4d, which adds to
the commit of ``signoff_9.rst`` the B1 stamps that hash committed files only,
the target check's corrected planned size and the records. 59 minutes:

.. code-block:: text

   SIGNOFF PASS mmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   check_scan_shift: 0 failures, 2748 shift cycles      (A0)
   check_scan_shift: 0 failures, 2756 shift cycles      (B1)
   check_xstate: 0 failures; check_targets: 0 failures  (each level)
   check_frozen_grid: 0 failures

The patch and the ECO ran once, and ``make b1-views`` took the signed-off B1
layout as it was. Both levels' routed DEFs have the checksums of
``signoff_9.rst`` and of the project's builds that the release runs judged,
and the figures written to ``runs/signoff.csv`` equal the committed ones,
so every figure of ``signoff_9.rst`` stands for this run too. The views of
both levels were built (GDS, netlist, SPEF, four SDCs, LEF, and Liberty for
the slow, typical and fast corners).
