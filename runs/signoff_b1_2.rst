Second B1 sign-off run
======================

The B1 patch of 7e72273 with the patch finder that proves every endpoint in
its reach (7145bbd, 91e805e) and the ECO stage that repairs slew and load on
the changed nets (7b4cad4), on the A0 layout of ``signoff_8.rst``. A whole
run at ``-j 6`` without ``--record`` (output ``build/eco_work/so_full``):
SIGNOFF FAIL. The one real failure is the ECO's size:

.. code-block:: text

   fail goals: cells_added 191 (at most 150)

The function is now right: equiv and rtl pass (the routed netlist equals the
resynthesized B1 netlist and the B1 RTL), gate-level simulation passes, and
so do power, drop and electrical. ``make b1-equiv`` proves the routed
netlist equal to the patched RTL as well. Frozen, slack, clocks, LVS, DRC
and routing pass as in the first run. Record failed because no ``mmu-b1``
figures exist in ``runs/signoff.csv``, and the six rows that the first run
had put in ``signoff/pending`` failed because nothing failed under them
any more; both are bookkeeping, and the pending list now holds the two open
items.

=====================================  ==================  ==================
Figure                                 A0 (signoff_8)      B1, this run
=====================================  ==================  ==================
Setup slack, func, SS / TT / FF        +100.6 / +226.6 /   +99.6 / +225.9 /
                                       +295.9 ps           +296.4 ps
Hold slack, func and shift, FF         +3.6 ps             +3.3 ps
Placed cells, cell area                45,446, 7,639 um2   45,631, 7,658 um2
Cells added, removed, resized, moved   \-                  191, 6, 0, 0
Nets rerouted                          \-                  492
Power, static drop VDD                 67.4 mW, 1.40 %     67.4 mW, 1.40 %
=====================================  ==================  ==================

The first search gave 121 cells but was wrong in 30 registers; the cases
that the proof added cost about 65 cells, most of them in the per-entry
purge of the sixteen 1 GB valid bits, whose match the B1 synthesis builds
anew inside that logic. Taking the purge's match from the 1 GB array's
existing registered match is the next change to try in the RTL patch; it
was not made in this session.
