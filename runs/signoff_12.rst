Twelfth sign-off run, four levels
=================================

``make signoff`` on a clean clone of 0f96311, which adds to release 1.1 the
1 GHz grade (level ``mmu-1g``), the flow's settings file per level, and B2
holding M6 to M9 and V5 to V8 with the router's DRC over its whole layout.
The clone rebuilt A0 and 1g from synthesis to GDS and B1 and B2 as ECOs,
then ran the four sign-off runs side by side (``-j 4`` each) with the
project's checks, and built the views. 154 minutes:

.. code-block:: text

   SIGNOFF FAIL mmu (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-b2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-1g: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

A0's routing check failed because the machine ran out of memory, not on the
layout:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 1601 s
         error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 68 STEP 2428 ;; see build/flow/signoff/routing/tile17-2.log
   Out of memory: Killed process 7672 (openroad.bin) total-vm:8429016kB, anon-rss:7952840kB

Each sign-off run holds about 5.5 GB itself, and each tile of the routing
check up to 8 GB, so four runs with four jobs each could ask for well over
the machine's 48 GB once two of them reached their routing checks together.
The rule now runs the sign-offs two at a time with five jobs each
(0312997). A0's sign-off was then run again in the same clone with
``make SIGNOFF_JOBS=4 signoff-a0``, beside the release runs of B1, B2 and
1g, in 82 minutes:

.. code-block:: text

   SIGNOFF PASS mmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  routing      6 of 6 items passed

Every project check passed on each level: the feed points, the floorplan,
scan flush (2,758 shift cycles in A0, 2,766 in B1 and B2, 2,760 in 1g),
the four-state check, the targets (spares, SLVT, chains, outline and
utilization), the frozen grid of B1 against A0 and of B2 against B1, and
the equivalence tool's proofs of A0's and 1g's routed netlists
(EQUIVALENT). The run wrote the figures of B2 and 1g to ``runs/signoff.csv``
(8d0aa0c); B1's and A0's are those of release 1.1 to the last digit.

Layouts
-------

Every routed DEF of the clone equals the project's own build by SHA-256.
A0 and B1 equal release 1.1's, so the refactor that gives each level a
settings file left them as they were. B2 differs from release 1.1 by the
wiring that now keeps M6 and M7 (``b2_eco.rst``).

=========  ================  ================
Level      DEF SHA-256       Against 1.1
=========  ================  ================
A0         b478280c...       equal
B1         754e8447...       equal
B2         c32725bf...       M1 to M5 and V1 to V4 differ
1g         2d4ce96f...       new
=========  ================  ================

The final ``b1-views b2-views`` step redid B1's synthesis, patch and ECO and
then B2's, because the make of the 1g layout had expanded the B1 and B2
stage stamps with 1g's sources and constraints. The redone layouts have the
same SHA-256 as the signed-off ones, and the views come from them. The ECO
rules are now read at A0's level alone (277edbd).

Figures
-------

==================================  ================  ================  ================  ================
Figure                              A0                B1                B2                1g
==================================  ================  ================  ================  ================
Period                              1.25 ns           1.25 ns           1.25 ns           1.0 ns
Setup slack, func, SS / TT / FF     +122.0 / +239.4   +100.4 / +240.8   +100.3 / +239.1   +55.1 / +155.6
                                    / +303.2 ps       / +302.6 ps       / +303.8 ps       / +213.3 ps
Hold slack, func and shift, FF/SS   +5.1 / +18.0 ps   +5.1 / +14.9 ps   +5.1 / +16.6 ps   +4.6 / +21.2 ps
Setup slack, shift, SS              +1,165.9 ps       +1,165.9 ps       +1,165.9 ps       +1,179.9 ps
Clock slew at TT, port skew         29.7, 17.9 ps     29.7, 18.0 ps     29.9, 18.1 ps     31.1, 14.2 ps
Placed cells, cell area             45,767,           45,899,           45,899,           48,345,
                                    7,634 um2         7,649 um2         7,649 um2         7,800 um2
Utilization, routed                 54.2%             54.3%             54.3%             54.7%
Power at TT, workload (estimate)    67.1 mW           67.1 mW           67.1 mW           83.8 mW
Drop, worst rail (estimate)         1.40%             1.40%             1.40%             1.64%
Router violations, DRC markers      0, 0              0, 0              0, 0              0, 0
Mutants                             96.7%             96.7%             96.7%             96.7%
==================================  ================  ================  ================  ================

DRC markers are those of 82 of 408 windows in each run. Power, drop and
every timing figure through the SRAMs are estimates, since their Liberty is
typical only. The 1g shift setup figure is the reset bound of 1,250 ps,
which the shift mode shares with A0; the first 1g sign-off run
(``signoff_1g_1.rst``) had taken the bound from the period and read
+4,810 ps there.
