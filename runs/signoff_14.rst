Fourteenth sign-off run, four levels
====================================

``make signoff`` on a clean clone of 9f11d9d, a commit of a first history
of release 1.3's work that was not kept (``README.rst``, Commits that were
not kept; ``signoff_15.rst`` signs the four levels off again on main). It
held release 1.3's sources: the 1g flow that holds inputs to the margin, the content stamps
that a dry run leaves alone, B2's bench to its specification, the B2 proof
job with the spare mapping and the mutant proofs. ``make signoff`` built
the four layouts (26 minutes) and ran the four sign-off runs two at a time
(``-j 5`` each, ``--record``) with the project's checks, and built the
views. B2's and 1g's release runs in the project's folder ran beside it.

The run took 193 minutes: 26 for the layouts and 167 for the sign-off
runs, the project's checks and the views. B1 and 1g went first, then B2
and A0.

.. code-block:: text

   SIGNOFF PASS mmu-b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-1g: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-b2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``make signoff`` ended with status 0. The clone's routed DEFs have the
SHA-256 of release 1.2's for A0 (b478280c), B1 (754e8447) and B2
(c32725bf), so the 1g settings leave the other levels' layouts alone, and
1g's is 456f8d20, the layout of ``signoff_1g_3.rst``. The figures that the
run wrote into the clone's ``runs/signoff.csv`` are those that cc99ac1
committed from ``signoff_1g_3.rst`` for 1g, and unchanged for the others,
to the last digit.

The project's checks passed on each level: the feed points, the
floorplan, scan flush (2,758 shift cycles in A0, 2,766 in B1 and B2, 2,760
in 1g), the four-state check, the targets, the frozen grid of B1 against
A0 and of B2 against B1, and the equivalence tool's proofs of A0's and
1g's routed netlists (EQUIVALENT). The views of B1 and B2 were built from
their signed-off layouts.

The bench, coverage and mutant checks of B2 and 1g ran the new B2 bench.
Each level's mutant check caught 29 of 30 and 17 of 20. The survivors
are the same four places in each: 10, 99, 101 and 106 in A0, and 10, 99,
100 and 104 in the B1, B2 and 1g copies, whose patches move the numbers.

Memory held with two sign-offs of the clone and two release or scratch
runs beside them: the machine's used memory, sampled every 20 s, peaked
at 44.0 GB of 47 while four sign-off runs were at work together, and
stayed under 40 GB with three. Lock and record do not apply in a clone,
which holds no lock.
