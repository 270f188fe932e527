Thirteenth sign-off run, four levels
====================================

``make signoff`` on a clean clone of 122ef48, which holds release 1.2's
sources (8fba1f1, with the scan reorder through inverter pairs) and later
records only. The layouts were made first with the rules that ``make
signoff`` runs first (``make gds``, ``b1-gds``, ``b2-gds``, ``1g-gds``, 24
minutes), and ``make signoff`` then found them current and ran the four
sign-off runs two at a time (``-j 5`` each) with the project's checks, and
built the views, in 153 minutes. A release run of 1g in the
project's folder ran beside it for its first half hour.

.. code-block:: text

   SIGNOFF PASS mmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-b2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-1g: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every routed DEF of the clone has the SHA-256 of the layouts that the
release runs judged (``release_12.rst``): A0 b478280c, B1 754e8447, B2
c32725bf and 1g 7984d129.

The project's checks passed on each level: the feed points, the floorplan,
scan flush (2,758 shift cycles in A0, 2,766 in B1 and B2, 2,760 in 1g), the
four-state check, the targets, the frozen grid of B1 against A0 and of B2
against B1, and the equivalence tool's proofs of A0's and 1g's routed
netlists (EQUIVALENT).

Two sign-offs at a time held. The machine's used memory, sampled every 30
s, peaked at 40.7 GB of 47 while the 1g release run's routing check ran
beside the first sign-offs, and at 27.1 GB once that run had ended;
``signoff_12.rst`` had run out of memory with four at once. The views of
B1 and B2 were built from their signed-off layouts without redoing their
ECOs. Lock and record do not apply in a clone, which holds no lock; the
figures that the run wrote to the clone's ``runs/signoff.csv`` equal the
committed ones to the last digit (``git status`` clean).
