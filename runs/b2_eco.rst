B2 metal-only ECO, first runs
=============================

``make b2-eco`` on B1's layout over the spare base (A0 of
``spare_fabric.rst``, B1 made by ``flow/eco.tcl`` on it), in the project's
build folder, eight threads. Each stage below failed once and was changed
before the next run. The runs that end the record give the figures of the
ECO as it stands.

The patch
---------

``scripts/eco_patch`` against B1's routed netlist found six endpoints that
differ: the new ``CTRL`` register, the four c+3 hit registers of the
double-hit drop, and the AXI read data of ``CTRL`` bit 2 and the ``ID``
stepping. It proved every endpoint in the patch's reach:

.. code-block:: text

   endpoints: 13412 compared, 6 changed
   proof (first): 2268 endpoints, 0 not proved, 24 cells so far
   cells added: 24 (1 registers)
   cells removed: 11 (0 registers)

Its first try stopped on a combinational loop: its new cells were named
``eco_cell_N`` from 1 on, and B1 already has cells of those names. New
names now skip those of the base.

Spares
------

=====================================  =========================================================
Run                                    Outcome
=====================================  =========================================================
Spares within 60 um                    ``eco_cell_48: no free NOR2x1_ASAP7_75t_R spare within 60 um`` (65.7 um)
Within 90 um, spare by spare           75 spares; in layout ``axi_araddr[11]`` to ``axi_rdata[2]`` misses setup by 298.3 ps through 14 spares in 10 clusters
Depth first, one cluster a cell        57 spares, 6 levels at most; the new flop's output breaks the slew limit (710 ps) and its load limit
Buffers on long and heavy nets         77 spares, 20 of them buffers and inverter pairs, 0 slew or load violations
=====================================  =========================================================

The read-data paths start at AXI4-Lite inputs with 1,125 ps of the 2,500
taken outside the block, so the spare chain had about 830 ps. Mapping each
cell on its own, on the nearest free spare of each kind, strung an ``AND5``
out as eight gates over five clusters. The mapper now builds each cell
for the least depth and takes its spares from one cluster. The new
register's spare flop (an ``SDFHx1`` in cluster 05) then drove loads in four
clusters up to 200 um apart; its net is now a tree of spare buffers.

Routing
-------

=============================================  =====================================================================
Run                                            Outcome
=============================================  =====================================================================
Detailed route up to M7, all nets regular      M6 and M7 changed on 82 and 64 nets, nearly all of them changed nets that the router took there
Global guides held to M2 to M5, route to M7    guides on M1 to M5 only, wires on M6 and M7 all the same
Detailed route up to M5                        ``DRT-0073 No access point for PIN/axi_rdata[7]. 648 pins have none``
Own session, every other net special wiring    changed nets on M2 to M5 (up-vias from M5: 0), 0 wiring faults
=============================================  =====================================================================

The last form is the stage now: the patched layout is written out without
the changed nets' wires, ``scripts/hold_wiring`` makes every other routed
net special wiring, a session routes the changed nets on M2 to M5, and their
wires are spliced back. The finishing session compared 135,328 cells with B1, fill and taps included,
by name. Its first try counted 10,681 cells added and removed, all of them
names with brackets, which the database keeps escaped and the DEF reader
does not; names are now compared without escapes.

Result
------

.. code-block:: text

   cells_added 0
   cells_removed 0
   cells_resized 0
   cells_moved 0
   spares_used 77
   nets_rerouted 154
   setup_slow_before_ps 78.1
   setup_slow_after_ps 78.0
   hold_fast_before_ps 5.4
   hold_fast_after_ps 5.4
   limit_violations_after 0

=========  ====  ======  =====  =====  =====  =====  =====  ===========
Spares     INV   NAND2   NOR2   AOI21  OAI21  AOI22  BUF    SDFH
=========  ====  ======  =====  =====  =====  =====  =====  ===========
Used       16    8       11     11     11     9      10     1 (``clk``)
Free       58    29      26     26     26     28     27     36
=========  ====  ======  =====  =====  =====  =====  =====  ===========

No ``XOR2`` or delay cell was used. ``scripts/layer_changes`` against B1:

.. code-block:: text

   M1: 159 nets changed ... M5: 79 nets changed
   M6: 9 nets changed
   M7: 2 nets changed
   layers changed: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   layers unchanged: M8 M9 V7 V8

M6 and M7 changed on nine nets that had wire there, because the stage then
routed every changed net anew, on M2 to M5. Seven of them only gain a spare
input (two with wire on M7 too). The other two lose a pin to the patch:
``eco_net_80`` loses ``eco_cell_81`` B, and ``eco_net_132`` loses both its
pins and goes. So B2 held M8, M9, V7 and V8 only. The section on held M6 and
M7 below gives how the stage now keeps those wires.

A partial sign-off run on this layout (``--only
lock,design,bench,frozen,equiv,goals,structure``) passed lock, structure,
design, bench (16 of 16), equiv and frozen (ports, pins, pin order,
outline, clock tree and base layers: 0 changes; V7, M8, V8, M9: 0 changes),
and every cell goal at 0; the die-area goal found no figure, as placement
was not part of that run.

Held M6 and M7
--------------

We tried to keep the wire of those nine nets in place. Each try below is a
route session by hand on the inputs of the runs above, with the spliced
layout judged by ``scripts/layer_changes`` against B1 and by the router's
DRC and wiring check over the whole layout. The last two rows ran on the B2
inputs of this tree's rebuilt B1.

=====================================================  =====================================================================
Try                                                    Outcome
=====================================================  =====================================================================
The 48 nets that only gain pins keep their wiring,     the router kept nearly all of it, but joined one kept net on M6 and
route up to M7, the changed nets asked to keep to      took two other changed nets onto M6 and M7 all the same: M6 changed
M2 to M5                                               on 5 nets, M7 on 1
The same with the global route on M2 to M5             the same 5 and 1
Route up to M5, each kept net's wire above M5 as       the router leaves a net with special wiring unrouted, so the seven
special wiring of the same net                         nets stayed open
The whole kept wiring as one pin of its net            the router joins the shapes of such a pin among themselves: 931 left
                                                       apart, 1,008 violations
One kept wire as the pin, the rest as blockages        889 violations, nearly all spacing to the blockages, which the router
                                                       holds to wider rules than wire
One kept wire as the pin, the rest as special          1,658 violations: cut-off pieces under the area rule, and the pin
wiring of a net of its own                             touching the vias at the wire's ends
The same, with the net's old pins on the kept net      102 violations, nearly all the area rule at vias left alone at the
and the pin four widths short of the wire's ends       ends of the wire
The same, with six widths of each end of the wire      4 violations left in the session and 0 over the spliced layout, but
kept, three widths away from the pin                   70 wiring faults where a branch runs along the kept wire or lands
                                                       inside it
The splice trims branch wire that runs along kept      0 violations, 0 wiring faults; M7 and V6 held, M6 and V5 changed
wire and splits kept wire at each joint                on the 2 nets that lose a pin
The 2 nets' wire on M5 and above left in place, cut    0 violations, but 14 dead ends (wiring check)
off from the pins
That wire taken over by a changed net of two pins      0 violations, 0 wiring faults, M6 to M9 and V5 to V8 unchanged
that runs the same way
=====================================================  =====================================================================

The stage now works as the last row. ``flow/eco_metal.tcl`` keeps the
wiring of a changed net that keeps every pin it had (48 nets) and lists the
pins it gains (59). ``scripts/hold_wiring freeze`` turns the nearest long
wire of the kept wiring to each gained pin into a pin of one shape, stopping
short of the wire's ends, and holds the rest of the kept wiring as special
wiring with the net's old pins. Two nets have no wire long enough for their
branches (``_03140_`` and ``_14589_``, with nothing above M5) and are routed
anew. The wire on M5 and above of a net that is routed anew or removed is
given to a changed net of two pins whose path through it is at most a
quarter longer than straight: ``eco_net_19`` takes ``eco_net_132``'s (1.00
times straight) and ``eco_spare_2`` takes ``eco_net_80``'s (1.05 times),
each routed to the two ends where vias led down. The splice then joins
the branches to the kept wiring, trims branch wire laid along a kept wire,
splits kept wires at the joints and cuts back a freed wire's end that leads
nowhere. A net's name is not part of a mask, so ``scripts/layer_changes``
now counts a net as changed on a layer only where it has wiring that no
net of the other layout has there, as the sign-off frozen check does.

``make b2-eco`` on this tree's B1, four threads:

.. code-block:: text

   hold_wiring: eco_net_19 is routed through the freed wiring of eco_net_132, 1.00 times its straight length
   hold_wiring: eco_spare_2 is routed through the freed wiring of eco_net_80, 1.05 times its straight length
   hold_wiring: 47752 nets held as special wiring, 739 left to route (154 changed, 46 of them branched from
   their kept wiring, 2 routed through freed wiring above the top layer)
   setup_slow_after_ps 78.0
   hold_fast_after_ps 5.4
   drc_violations 0
   layers changed: M1 M2 M3 M4 M5 V1 V2 V3 V4
   layers unchanged: M6 M7 M8 M9 V5 V6 V7 V8

==========================  =========================  =========================
``scripts/layer_changes``   B2 of release 1.1          B2 now
==========================  =========================  =========================
M1 to M5                    153, 159, 151, 91, 79      148, 158, 151, 92, 78
M6, M7                      9, 2                       0, 0
V5, V6                      9, 2                       0, 0
M8, M9, V7, V8              0                          0
==========================  =========================  =========================

Both columns are counted by the new rule. ``signoff/mmu-b2.toml`` now
freezes V5 to M9, and ``eco/b2_eco.mk`` fails the stage when any of them
changes. A patch whose freed wiring no net can take over will stop it
there, and then M6 and V5 have to come out of both lists again.

A partial sign-off run on this layout (``--only
lock,design,frozen,goals,equiv,slack,electrical,structure``) passed lock,
design, structure, equiv, electrical and slack (setup +100.3 ps at SS, hold
+5.1 ps at FF), frozen with 14 of 14 items (V5 to M9: 0 changes) and the
four cell goals at 0. The goals of hit latency, lookups per cycle and die
area found no figure, as bench and placement were not in that run. A
second run (``--only lock,placement,bench,goals``) passed placement, bench
(16 of 16) and those three goals (5 cycles, 1.0 lookup per cycle, 38,602
um2 of die). A third (``--only lock,routing,antenna``) passed routing: 0
of 48,431 signal nets open, 0 shorts, 0 rule violations; antenna has no
rules in the kit. A fourth (``--only lock,lvs``) passed LVS, 7 of 7 items,
0 of 48,433 nets open and 0 shorts in the GDS. The DRC check of sign-off,
the kit's deck over sampled windows, was not run on this layout.

Router DRC of the final layout
------------------------------

The route session checks only the changed nets, and there the others are
special wiring. The finishing session now runs the router's DRC over the
whole final layout into ``reports/eco_drc.rpt``, records the count as
``drc_violations`` in ``reports/eco_summary.txt``, runs the wiring check of
the route session again on the spliced layout, and fails on any violation,
on a check that leaves no result, or on a wiring fault. A failed finishing
session or layer comparison removes ``9_final.odb`` so that make redoes the
stage. The stage uses the router's own count, so it has no bad case of its
own. On this tree's B2 the count is 0 and the wiring check finds 0 faults.
The route session's own report still lists 4 violations, between branches
or kept wires and other nets as special wiring reads them, and the whole
layout does not have them.

