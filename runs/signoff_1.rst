First whole sign-off run
========================

The first routed layout (RTL at 2bcc90f, 43,043 placed cells, 54.1%
utilization) went through ``signoff run signoff/mmu.toml``. Timing, clocks,
routing, placement, grid, LVS and the bench passed. The verdict was SIGNOFF
FAIL with these classes of failure.

.. list-table::
   :header-rows: 1

   * - Checks
     - Report line
     - Cause and fix
   * - rtl, structure, crossings, equiv, gatesim, power, ir, parasitics
     - ``Cannot add cell `\scan_lockup_7' because a signal with the same name was already created``
     - The scan stage names a lockup latch and its output net alike. The finish stage now renames such nets.
   * - electrical
     - ``port_buffers: 143 ports meet logic with no buffer or pad between: axi_araddr[10], ...``
     - The clock-tree stage now buffers every port whose net reaches a gate.
   * - drc
     - ``rule/M6.W.2: 295 of 'Max. vertical width of M6 : 640nm'`` and ``rule/V7.M7.EN.1: 85 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'``
     - The grid's stacked vias from the M5 straps to M8, at every crossing. Open, in the grid stage.
   * - mutants
     - ``all: 80 % (at least 85), 24 of 30 caught``
     - The bench, not the layout.
   * - record
     - ``runs/signoff.csv has no row for mmu``
     - make signoff now runs with ``--record``.

The DRC markers lie on a 5.4 um by 6.4 um lattice, for example (109.57, 133.88),
(114.97, 133.88) and (109.57, 140.28), which is the M5 strap pitch by the M8
strap pitch. The deck ran on 79 of 391 windows, so the whole die holds about
five times as many. The power grid joins M5 to M8 straight through M6 and M7,
and the M6 and M7 landing shapes of that stack take the size of the 1.6 um M8
strap, taller than the 640 nm that M6 allows across its direction.

Figures
-------

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Setup slack, func, SS / TT / FF        +142.5 / +288.9 / +349.0 ps
Hold slack, func, SS / TT / FF         +22.5 / +12.8 / +4.8 ps
Setup and hold slack, shift            +1,213.1 / +4.8 ps
Clock skew                             25.9 ps
Port register skew                     12.4 ps
Clock slew at TT                       35.3 ps
Router violations                      0
Wire length                            438,775 um
DRC markers (79 of 391 windows)        380
=====================================  ===============================

Power and static drop could not run, because they need the gate-level
workload, which stopped on the same name clash. They are checked in the
second run.
