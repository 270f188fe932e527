Third B1 sign-off run
=====================

The B1 patch of d894e03, in which a marked walk empties the 1 GB array
instead of clearing the page's 1 GB entries one by one, on the A0 layout of
``signoff_8.rst``. ``make signoff-b1 SIGNOFF_JOBS=12`` in the project's
folder, with ``--record``, 40 minutes from synthesis to the verdict:

.. code-block:: text

   fail clock_tree: 3 changes: u_lookup.double_giga$_DFF_P_ (added), u_lookup.several_giga$_DFF_P_ (added),
        u_walk_unit.u_miss_queue.arrival_double_giga$_DFFE_PP_ (added)
   PASS  goals        6 of 6 items passed
   SIGNOFF FAIL mmu-b1 (not signed off): 28 passed; failed: frozen

Cause and fix
-------------

The size. In ``signoff_b1_2.rst`` the patch added 191 cells against the
goal of 150, and about 95 of them cleared the 1 GB entries that map the
marked page: a compare and a write condition for each of the sixteen
entries. The specification now empties the whole 1 GB array through its
invalidate-all input at the end of the refill slot's cycle c, one cycle
before the translation is written, so that a 1 GB answer stays. The review
of that change (``doc/design_review.rst``, rows 34 to 41) showed that a
64 KB run mixing leaves with and without S would then empty every context's
1 GB array on every other lookup; only a double hit whose probe hit in the
1 GB array now empties it. That second mark bit rides in bit 1 of the miss
queue leader's link and costs three flops and a second read of the link.

=====================================  ==================  ==================  ==================
Figure                                 A0 (signoff_8)      B1, signoff_b1_2    B1, this run
=====================================  ==================  ==================  ==================
Patch finder, cells (flops)            \-                  186 (5)             130 (8)
Cells added, removed, resized, moved   \-                  191, 6, 0, 0        144, 6, 0, 0
Nets rerouted                          \-                  492                 394
Setup slack, func, SS / TT / FF (ps)   +100.6 / +226.6 /   +99.6 / +225.9 /    +89.6 / +225.0 /
                                       +295.9              +296.4              +295.1
Hold slack, func and shift, FF (ps)    +3.6                +3.3                +3.4
Placed cells, cell area                45,446, 7,639 um2   45,631, 7,658 um2   45,584, 7,654 um2
Power, static drop VDD                 67.4 mW, 1.40 %     67.4 mW, 1.40 %     67.4 mW, 1.40 %
=====================================  ==================  ==================  ==================

The ECO stage's slew repair added 14 of the 144 cells. The worst setup path
at SS is now the new one, from the miss queue's ``current`` register through
the read of the leader's link bit 1 to the enable of the 1 GB array's clock
gate (+89.6 ps); the next is A0's worst, ``walk_rsp_id`` into the walk
response registers (+97.7 ps).

The one failure is of the configuration: the three new flops were not in
``[frozen] except``, so the clock-tree item counted them as changes. They
sit on existing leaves as the other five do (f00c026 adds them). Every other
check passed: equiv, rtl and gate-level simulation (the routed netlist is
B1), bench, coverage (100% of lines, 99.6% of branches), mutants (29 of 30,
17 of 20 in control logic, as in A0), slack, clocks, electrical, power, drop,
LVS, DRC (82 of 408 windows), routing, and the project's checks (the 12
macros and 83,045 supply shapes below M8 unchanged, chains 1,341 to 1,346
flops). The run wrote the ``mmu-b1`` figures to ``runs/signoff.csv``.
