Integration notes
=================

``mmu`` is a flat hard block of 232.47 x 166.05 um on ASAP7, delivered in three
steppings, A0, B1 and B2, with the same outline, pins, clocks and power grid,
and in a 1 GHz grade, ``mmu-1g``, which has B2's function and the same
outline, pins and grid on a layout of its own (see the last section). One
block sits beside each core's L1 TLBs. This note gives what the chip needs to
place, clock, power, time and test it. The behaviour at the ports is in
``doc/interface.rst``, and the figures below come from the sign-off runs named
with them.

Pins
----

Signal pins are on M4 to M7. The supply pins ``VDD`` and ``VSS`` are the M9
mesh straps, and the block takes its supply from bumps directly above it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - North
     - ``walk_req_*``, ``walk_rsp_*`` (west of the small macros), ``fill_in_valid``, ``fill_in_data`` (west strip)
     - M5 and M7
   * - South
     - ``l1i_*``, ``l1d_*`` (under the first three macro pairs), ``fill_out_valid``, ``fill_out_data`` (west strip)
     - M5 and M7
   * - West
     - ``clk`` and ``axi_clk`` at mid-height, ``rst_n``, ``axi_aresetn`` and ``scan_*`` in the middle third, AXI4-Lite in the top third, ``inv_*`` in the bottom third
     - M4 and M6

Each ``fill_in`` bit lies straight above its ``fill_out`` bit, even bits on
M5 and odd bits on M7, so the fill bus runs through the block as a straight
corridor. The LEF abstract gives every pin's exact shape.

Clocks and resets
-----------------

``clk`` runs at 800 MHz. ``axi_clk`` must be ``clk`` divided by two by the
core's clock unit, with its rising edges on every other rising edge of
``clk``. Paths between the two are timed over one ``clk`` period with both
clocks taken in phase at the block's pins, so the chip must deliver them in
phase there. Both trees start at their pins.

Port budgets count from the mean arrival of ``clk`` at its registers, not
from the clock pin, and so do the AXI4-Lite budgets. The block's own
insertion delay therefore lies inside the budgets. The chip delivers ``clk``
and ``axi_clk`` in phase at the pins and balances the pair against its other
sinks with the one insertion delay below, that of ``clk`` (A0,
``runs/signoff_16.rst``; B1 and B2 differ by 0.3 ps at most). The
``axi_clk`` registers are clocked later by the gap in the table, and the
AXI4-Lite budgets are widened by it against ``axi_clk``'s own reference
register (``constraints/mmu_axi_phase.sdc``). A chip that balances
``axi_clk`` against a figure of its own puts the two pins apart, which
neither the AXI4-Lite ports nor the register crossings between the clocks
were signed off for.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay of the pair (``clk`` at its registers)
     - ``axi_clk`` registers, later by
   * - SS
     - 256.5 ps
     - 30.4 ps
   * - TT
     - 191.5 ps
     - 20.7 ps
   * - FF
     - 155.3 ps
     - 13.0 ps

The insertion delay is the arrival at sign-off's reference register for
``clk``, the one nearest the mean at every corner, and the gap is the
difference of the two means that the constraints measure.

Inputs are timed with a minimum delay of 0 against that arrival and 10 ps
of hold uncertainty, so a neighbour may change an input right at the clock
edge. Outputs have a minimum delay of 0 as well. Every port path keeps at
least the flow's hold margin of 5 ps beyond that at FF, in both modes, so a
top whose drivers launch up to 5 ps before the insertion delay needs no hold
repair of its own on them:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst port hold slack at FF, func and shift
     - Path
     - Run
   * - A0
     - +5.3 ps
     - ``scan_in[2]`` to ``u_lookup.u_plru2m.state[70]`` (scan input)
     - ``runs/signoff_16.rst``
   * - B1
     - +7.0 ps
     - ``scan_in[2]`` to ``u_lookup.u_plru2m.state[70]`` (scan input)
     - ``runs/signoff_16.rst``
   * - B2
     - +5.5 ps
     - ``scan_in[2]`` to ``u_lookup.u_plru2m.state[70]`` (scan input)
     - ``runs/signoff_16.rst``
   * - 1g
     - +12.5 ps
     - ``fill_in_data[52]`` to ``u_fill_stage.fill_out_data[52]``
     - ``runs/signoff_16.rst``

The AXI4-Lite inputs keep +19.1 ps or more in A0, B1 and B2 and +26.3 ps in
1g.

``rst_n`` and ``axi_aresetn`` are asynchronous at the pins, active low, and
each passes a two-flop synchronizer in its own domain. A reset takes effect
two or three cycles of its clock after the pin falls, except that
``axi_bvalid`` and ``axi_rvalid`` fall at the first ``axi_clk`` edge that
samples ``axi_aresetn`` low. Each pin must stay low
for at least four cycles of its own clock, because a shorter pulse may act on
nothing or take effect after the pin has risen.

``rst_n`` must be asserted only together with the reset of the L2's walk-read
interface and the resets of both L1 TLBs, because a synchronous reset erases
the record of walk reads in flight, and an L1 TLB would otherwise wait for
answers that the reset dropped. The core reset also clears
``fill_out_valid``, so fill-bus beats that arrive from about three cycles
after ``rst_n`` falls until about three cycles after it rises are dropped.
``rst_n`` must therefore be asserted only while the fill bus carries no beat,
or together with the resets of the caches that the bus fills.

L1 TLBs and invalidations
-------------------------

- An answer with ``rsp_use_once`` set serves the access that waits for it,
  but the L1 TLB must not keep it. An invalidation must reach ``inv_valid``
  no later than the L1 TLBs carry it out.
- ``rsp_use_once`` does not cover an invalidation in the response's own
  cycle. An L1 TLB that carries out an invalidation in the cycle in which it
  reaches ``inv_valid`` must take a response of that cycle before it carries
  out the invalidation, or it keeps a translation that the invalidation
  removed.
- An L1 TLB must not send a request with an id whose earlier request on that
  port is still unanswered.
- The hypervisor sends a context or all invalidation after it changes host
  tables, and software changes the tables before it sends any invalidation.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, of 1,348 to 1,349
flops each in A0 and 1,348 to 1,354 in B1 and B2, the 37 spare flops
included. Shift runs both clocks in phase at 100 MHz with ``scan_en``
high, which also opens every clock gate. The chains invert, because the
kit's scan flop has only an inverted output. One lockup latch, on chain 7,
takes the chain from the ``clk`` tree to the ``axi_clk`` tree. Scan ports are
timed at 30% of the 10 ns shift period.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at TT on the bench's workload
     - 67.6 mW (macros 56.2 mW), an estimate, in each stepping
     - ``runs/signoff_17.rst``
   * - Static drop, VDD and VSS
     - 9.3 mV (1.33%) and 5.8 mV (0.83%) of 0.7 V, estimates, in each stepping
     - ``runs/signoff_17.rst``

The drop limit is 2.5% per rail. The block's figure assumes one core bump
per rail every 50 um directly above it, 16 um pads on a staggered 50 um
array, fed at the M9 straps under each pad. The drop from the package to
those bumps is the chip's, so the block takes 1.33% of the 2.5% budget on VDD and 0.83% on VSS,
and the chip keeps the rest only if it puts its bumps there. The macros'
power comes from their typical-only Liberty and the specification's
estimates (3.0 mW per 256x128 and 1.2 mW per 128x64 macro), so every power,
drop and timing figure that involves them is an estimate.

Views
-----

``make views`` builds the views of A0 in ``build/flow/views``,
``make b1-views`` those of B1 in ``build/b1/views``, ``make b2-views``
those of B2 in ``build/b2/views`` and ``make 1g-views`` those of the 1 GHz
grade in ``build/1g/views``, from the routed databases. The 1 GHz grade's
functional constraints are ``mmu_1g_func.sdc`` in place of ``mmu_func.sdc``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Layout
     - ``mmu.gds``
     - The routed DEF merged with the kit's cell layouts; the SRAMs stay empty cells
   * - Netlist
     - ``mmu.v``
     - The routed netlist, with scan and every repair cell
   * - Parasitics
     - ``mmu.spef``
     - Extracted from the routed layout with the kit's rules
   * - Constraints
     - ``mmu_func.sdc``, ``mmu_shift.sdc``, ``mmu_common.sdc``, ``mmu_resets.sdc``
     - The sign-off constraints; they source the sign-off command's helper for the mean clock arrival
   * - Abstract
     - ``mmu.lef``
     - Pins and blockages of the routed layout
   * - Timing model
     - ``mmu_slow.lib``, ``mmu_typical.lib``, ``mmu_fast.lib``
     - One corner per session, from the functional constraints without input drivers, so that the fast model keeps the fast clock-to-output

A0, B1 and B2
-------------

B1 differs from A0 only in the double-hit rule of ``doc/interface.rst``: a
lookup that hits in two page sizes is answered from a walk and sets
``STATUS.DOUBLE_HIT``, and ``ID`` reads stepping 1. The marked walk's refill
empties the page's SRAM sets and, when the double hit took in the 1 GB
array, that whole array, so a double hit costs other pages some walks but
never loops. B1 is made as an ECO on A0's routed database, so macros, pins,
power grid and clock tree are the same. It adds 141 cells, ten of them
flops on existing clock leaves and scan chains, removes 2, resizes 1 and
moves none (``runs/signoff_17.rst``).

B2 is B1 with ``CTRL.DOUBLE_HIT_OFF`` (bit 2, reset 0). Out of reset B2
answers lookups exactly as B1, and ``ID`` reads stepping 2. With the bit set,
a double hit is answered at c+5 with the larger page, as in A0, and still
sets ``STATUS.DOUBLE_HIT``. Software sets the bit to turn the B1 rule off
and clears it to return to it; a write applies to lookups accepted from four
cycles before the write response on. B2 is made from B1's base with spare cells alone: no cell
is added, removed, moved or resized, the fill stays, and M6 to M9 and V5 to
V8 are B1's, so a B2 spin pays for M1 to M5 and V1 to V4.

The views of the three steppings replace each other one for one. Their
timing differs little: the worst setup slack at SS is 100.9 ps in A0, from
``walk_rsp_id`` into the walk response, and 79.7 and 79.4 ps in B1 and B2,
on a path inside the block into the 1 GB array's clock gate. Hold at FF is 5.3, 6.1 and 5.5 ps, and the port
registers' skew at SS is 13.9, 13.8 and 13.6 ps (``runs/signoff_17.rst``).

Spare cells
-----------

The base carries 473 spare cells (1.03% of the placed cells) in 33 clusters
over the standard-cell area, so that a fix after tape-out changes metal
masks only. No point of the rows is more than 24.7 um from a cluster. Each
cluster holds a ``TIELO`` and a ``TIEHI`` cell and at least one unit of two
``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
``XOR2x1``, ``BUFx2``, ``HB2xp67`` and one ``SDFHx1``; four clusters where
the logic is densest hold two units. The 37 spare flops hang on the clock
trees, 36 on ``clk`` and one on ``axi_clk``, and sit in the scan chains. Every
spare is named ``spare_NN_KIND_K``, its inputs are on its cluster's tie nets
and its output is open. B2 uses some of them (see below); the rest stay free
for later steppings. B2 uses 77 of the 407 gates and flops: 18 inverters,
7 NAND2, 10 NOR2, 12 AOI21, 9 OAI21, 7 AOI22, 13 buffers and one flop on
``clk``, in 13 of the 33 clusters. No XOR2 or delay cell was used, and 36 flops on
``clk`` and the one on ``axi_clk`` stay free.
The 1 GHz grade
---------------

``mmu-1g`` is B2's function laid out on a base of its own for the core's
1 GHz grade. It has B2's ports, registers and behaviour, including
``CTRL.DOUBLE_HIT_OFF`` and stepping 2 in ``ID``, and A0's outline, pin
edges, macro places, power grid and fill-bus stage, so its abstract takes
the same slot in the core floorplan. Its layout is its own, so its netlist,
parasitics, timing models and GDS replace none of B2's. ``make 1g-gds`` and
``make 1g-views`` build it in ``build/1g``.

``clk`` runs at 1 GHz at SS (0.63 V, 100 C) and ``axi_clk`` at 500 MHz,
still ``clk`` divided by two in phase. Shift stays at 100 MHz. The port
budgets keep the share of the period that the 800 MHz grade gives each
interface, from the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - Interface
     - Input
     - Output
   * - L1 ports (``clk``)
     - 400 ps
     - 400 ps
   * - Walk port (``clk``)
     - 544 ps
     - 544 ps
   * - Invalidations (``clk``)
     - 448 ps
     -
   * - Fill bus (``clk``)
     - 500 ps
     - 500 ps
   * - AXI4-Lite (``axi_clk``)
     - 900 ps
     - 900 ps

The constraints are ``mmu_1g_func.sdc`` for the functional mode and the
shared ``mmu_shift.sdc``, ``mmu_common.sdc`` and ``mmu_resets.sdc``. The
reset wires to the synchronizers are bounded at 1,000 and 2,000 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1g
     - B2 at 800 MHz
   * - ``clk`` mean arrival at the registers, SS / TT / FF
     - 264.9 / 200.8 / 164.4 ps
     - 256.7 / 191.6 / 155.4 ps
   * - ``axi_clk`` mean arrival, SS / TT / FF
     - 288.4 / 213.4 / 169.2 ps
     - 286.8 / 212.2 / 168.3 ps
   * - Worst setup slack at SS, hold at FF
     - +37.4 ps, +6.7 ps
     - +79.4 ps, +5.5 ps
   * - Port register skew at SS, clock slew at TT
     - 17.3 ps, 31.9 ps
     - 13.6 ps, 32.5 ps
   * - Power at TT on the workload (estimate)
     - 83.4 mW (macros 69.9 mW)
     - 67.6 mW (macros 56.2 mW)
   * - Static drop, worst rail (estimate)
     - 12.1 mV (1.72%)
     - 9.3 mV (1.33%)

The figures are from ``runs/signoff_17.rst``. The macro power takes the
specification's figures times 1.25 (3.75 mW per 256x128 and 1.5 mW per
128x64 macro) with their Liberty power at 1 GHz, so power, drop and every
timing figure through the SRAMs are estimates. The block's drop is 1.72% of
the 2.5% budget under the same bump assumption as the 800 MHz grade.

Like the 800 MHz steppings, the grade's flow holds inputs to 8 ps more
than the other paths in its hold repair, so its worst port hold at FF is
+12.5 ps (``fill_in_data[52]``) and its worst hold at FF, +6.7 ps, is a
shift path inside the block (``runs/signoff_16.rst``).

The 1g base carries its own spare fabric of 473 cells (1.00% of 47,130
placed cells) in the 33 cluster sites of A0's floorplan, 37 of them scan
flops (36 on ``clk``, one on ``axi_clk``), none used. Its eight scan chains
hold 1,349 to 1,350 flops each.
