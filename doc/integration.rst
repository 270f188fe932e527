Integration notes
=================

``mmu`` is a flat hard block of 232.47 x 166.05 um on ASAP7, delivered in two
steppings, A0 and B1, with the same outline, pins, clocks and power grid. One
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

Port budgets count from the mean clock arrival at the port registers, not
from the clock pin. The block's own insertion delay therefore lies inside
the budgets, and the chip balances its clock to the block's pin against its
other sinks with the insertion delay below (A0, ``runs/signoff_8.rst``).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival at the registers
     - ``axi_clk`` mean arrival
   * - SS
     - 242.9 ps
     - 268.5 ps
   * - TT
     - 181.1 ps
     - 198.3 ps
   * - FF
     - 146.6 ps
     - 157.3 ps

Inputs are timed with a minimum delay of 0 against that mean arrival and
10 ps of hold uncertainty, so a neighbour may change an input right at the
clock edge. Outputs have a minimum delay of 0 as well.

``rst_n`` and ``axi_aresetn`` are asynchronous at the pins, active low, and
each passes a two-flop synchronizer in its own domain. A reset takes effect
two or three cycles of its clock after the pin falls. ``rst_n`` must be
asserted only together with the reset of the L2's walk-read interface and the
resets of both L1 TLBs, because a synchronous reset erases the record of walk
reads in flight, and an L1 TLB would otherwise wait for answers that the
reset dropped.

L1 TLBs and invalidations
-------------------------

- An answer with ``rsp_use_once`` set serves the access that waits for it,
  but the L1 TLB must not keep it. An invalidation must reach ``inv_valid``
  no later than the L1 TLBs carry it out.
- An L1 TLB must not send a request with an id whose earlier request on that
  port is still unanswered.
- The hypervisor sends a context or all invalidation after it changes host
  tables, and software changes the tables before it sends any invalidation.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, of 1,341 to 1,342
flops each. Shift runs both clocks in phase at 100 MHz with ``scan_en``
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
     - 67.4 mW (macros 56.2 mW), an estimate
     - ``runs/signoff_8.rst`` (A0)
   * - Static drop, VDD and VSS
     - 9.8 mV (1.40%) and 5.8 mV (0.83%) of 0.7 V, estimates
     - ``runs/signoff_8.rst`` (A0)

The drop limit is 2.5% per rail. The block's figure assumes one core bump
per rail every 50 um directly above it, 16 um pads on a staggered 50 um
array, fed at the M9 straps under each pad. The drop from the package to
those bumps is the chip's, so the block takes 1.40% of the 2.5% budget on VDD and 0.83% on VSS,
and the chip keeps the rest only if it puts its bumps there. The macros'
power comes from their typical-only Liberty and the specification's
estimates (3.0 mW per 256x128 and 1.2 mW per 128x64 macro), so every power,
drop and timing figure that involves them is an estimate.

Views
-----

``make views`` builds the views of A0 in ``build/flow/views`` and
``make b1-views`` those of B1 in ``build/b1/views``, from the routed
databases.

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

A0 and B1
---------

B1 differs from A0 only in the double-hit rule of ``doc/interface.rst``: a
lookup that hits in two page sizes is answered from a walk and sets
``STATUS.DOUBLE_HIT``, and ``ID`` reads stepping 1. The marked walk's refill
empties the page's SRAM sets and, when the double hit took in the 1 GB
array, that whole array, so a double hit costs other pages some walks but
never loops. B1 is made as an ECO on A0's routed database, so macros, pins,
power grid and clock tree are the same. It adds 144 cells, eight of them
flops on existing clock leaves and scan chains, removes 6 and moves none
(runs/signoff_b1_3.rst). Its views replace A0's one for one. The mean clock
arrival on ``clk`` is 243.1, 181.2 and 146.7 ps at SS, TT and FF in B1,
against 242.9, 181.1 and 146.6 ps in A0, and the port registers' skew is
16.9 ps against 17.0. The worst setup slack at SS is 89.6 ps in B1 against
100.6 ps in A0, on a path inside the block, and hold at FF is 3.4 against
3.6 ps.
