First B1 sign-off run
=====================

The B1 patch of commit 7e72273 (the double hit dropped at the c+3 hit
registers) on the A0 layout of ``signoff_8.rst``: ``make signoff-b1
SIGNOFF_JOBS=10`` in the project's folder, with the patch finder and ECO
stage as they stood in the working tree at commit a707c8c, 38 minutes. The
verdict:

.. code-block:: text

   SIGNOFF FAIL mmu-b1 (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, electrical; not applicable: antenna, rebuilt, levels, faults, record
   fail registers: 30 of 10738 registers' next states differ from the synthesised netlist: u_config.u_axi_slave.axi_rdata[0], u_lookup.u_tlb1g.valid[0], ... and 25 more
   fail final/test=workload: ... got rpn 25c5e636b0 size 1 attr 93, expected rpn 7ecf58fdd1 size 0 attr e1
   fail slew/func/SS: 11 pins over; worst eco_cell_66/B2 0.4697 ns (at most 0.32), eco_cell_16/A2 0.4696 ns (at most 0.32)

What passed
-----------

The layout side of the ECO holds: frozen (8 of 8: ports, pins, pin order,
outline, clock tree with the five new flops excepted, M8 and M9), the goals
(cells added 121, at most 150; cells moved 0, at most 400), placement,
routing, LVS, DRC (82 of 408 windows), grid, slack in both modes at every
corner, clocks, sdc, constrained and exceptions. The bench, coverage and
mutants passed on the B1 RTL. The project's checks passed: the frozen grid
(12 macros and 83,045 supply shapes below M8 unchanged), scan flush (chains
1,341 to 1,344, 0.22% apart), four-state check and targets.

=====================================  ==================  ==================
Figure                                 A0 (signoff_8)      B1, this run
=====================================  ==================  ==================
Setup slack, func, SS / TT / FF        +100.6 / +226.6 /   +98.0 / +224.7 /
                                       +295.9 ps           +296.4 ps
Hold slack, func, FF / SS              +3.6 / +25.8 ps     +3.4 / +25.8 ps
Port register skew, clock slew at TT   17.0 ps, 30.5 ps    16.9 ps, 30.5 ps
Placed cells, cell area                45,446, 7,639 um2   45,563, 7,652 um2
Cells added, removed, resized, moved   \-                  121, 4, 0, 0
Nets rerouted                          \-                  322
=====================================  ==================  ==================

What failed, and why
--------------------

The routed B1 netlist is not B1. The proof finds 30 registers whose next
state differs from the resynthesized netlist and from the RTL: the sixteen
miss-queue link bits that hold the mark, thirteen of the sixteen 1 GB valid
bits that the marked refill clears, and bit 0 of the AXI read data (the new
status bit). The patch finder checked its patch only on random words at the
registers, and no word it drew told these apart, so it took the patch as
complete; which conditions do was not analysed. The gate-level runs of the routed netlist then fail in 8 of the 12 runs,
the workload among them (the resynthesized netlist passes all 12), and power and drop, which need the workload on the
final netlist, could not run.

The slew fault is on eleven inputs of new cells, on nets that the ECO
stage loaded and did not repair.

Next
----

The patch finder needs an exact check of every changed cone (a
combinational equivalence of the patched A0 cone against the B1 cone at the
same cut points) before it accepts a patch, and the ECO stage a slew repair
of the nets that the patch loads. Then the ECO, and this run, again. The
B1 release run was not made, since this run failed.
