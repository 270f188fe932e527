Release runs of 1.2
===================

``signoff run signoff/NAME.toml --release`` for ``mmu``, ``mmu-b1``,
``mmu-b2`` and ``mmu-1g``, run from the project's folder, so that lock and
record are judged.

B1 and B2 ran on the project's own build, whose routed DEFs have the
SHA-256 of the clean clone's in ``signoff_12.rst`` (B1 754e8447, B2
c32725bf), with ``runs/signoff.csv`` as that run wrote it (8d0aa0c). B2
ran with 8d0aa0c checked out; B1 started two commits earlier, at 35525d9,
whose B1 sources, configuration and recorded figures are the same. They
ran side by side, each at ``-j 3``, with the rerun of A0's sign-off in the
clean clone and with a release run of the first 1g layout (2d4ce96f), which
passed in 129 minutes and is replaced by the run below.

A0's first release run was stopped with the machine before it ended, and
its build folder was lost. A0 was rebuilt in the project's folder with
``make gds views`` (3 minutes), and its routed DEF again has the SHA-256
b478280c. Its release run then ran at ``-j 5`` with 474759c checked out,
whose sources, configurations, locked limits and ``runs/signoff.csv``
equal 8d0aa0c's (the commits between change the README, the text of the
pending row and the record ``signoff_12.rst``).

1g's release run is on the layout of ``signoff_1g_2.rst`` (7984d129), whose
scan reorder walks the whole chains, with 8fba1f1 checked out: that commit
holds the reorder change and the 1g row that ``signoff_1g_2.rst`` wrote.
It ran at ``-j 5`` beside a run of ``.ci/run`` in a clean clone and then
beside the start of ``make signoff`` in a clean clone of 122ef48. The
reorder change leaves A0's, B1's and B2's routed DEFs as they were (that
clone rebuilt all three to the SHA-256 above, and 1g to 7984d129), and
their rows of
``runs/signoff.csv`` are unchanged, so their release runs stand for
8fba1f1.

.. code-block:: text

   SIGNOFF PASS mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (60 minutes)
   SIGNOFF PASS mmu-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults     (111 minutes)
   SIGNOFF PASS mmu-b2: 30 passed; not applicable: antenna, rebuilt, levels, faults     (122 minutes)
   SIGNOFF PASS mmu-1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (84 minutes)

Against ``signoff_12.rst`` and, for 1g, ``signoff_1g_2.rst``, lock passed
on each level (the limits equal the locked copies, ``mmu-1g.limits.toml`` among them) and record passed on each
(every main figure within 2% of ``runs/signoff.csv``). B2's frozen check
passed 14 of 14 items, with V5 to M9 unchanged against B1, and its goals
of 0 cells added, removed, resized and moved held. Every other check passed
with the figures of the sign-off run of its layout (1g: setup +54.6 ps,
hold +2.5 ps, 83.8 mW, 7,741 um2, record 18 of 18 figures within bounds). Frozen, antenna, rebuilt, levels
and faults do not apply to A0 and 1g; antenna, rebuilt, levels and faults
do not apply to B1 and B2.

The equivalence tool
--------------------

``tools/equiv.sh`` on B2's routed netlist of this release, which holds M6
and M7, against the B2 RTL, without the reset named (17 minutes):

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

It ends as on release 1.1's B2 layout, so ``signoff/pending`` keeps the
row. Named with the reset it was not run again on this layout. The tool
proved A0's and 1g's routed netlists in the clean clone (``signoff_12.rst``)
and B1's, whose netlist is release 1.1's, in ``release_11.rst``.
