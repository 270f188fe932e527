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

M6 and M7 change only where nine existing nets gain a spare input: they had
wires on M6 (two of them on M7 too), and the ECO routes a changed net anew,
now on M2 to M5. Keeping those wires would need the router to add a branch
to a net's kept wiring, which it does not do; the nets cannot be left alone
either, since they carry the signals the patch reads. So B2 holds M8, M9,
V7 and V8, and changes M1 to M7 with their vias.

A partial sign-off run on this layout (``--only
lock,design,bench,frozen,equiv,goals,structure``) passed lock, structure,
design, bench (16 of 16), equiv and frozen (ports, pins, pin order,
outline, clock tree and base layers: 0 changes; V7, M8, V8, M9: 0 changes),
and every cell goal at 0; the die-area goal found no figure, as placement
was not part of that run.
