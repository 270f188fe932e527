Sixth whole sign-off run
========================

The RTL of 6c98407 with the bench of 5b3d953, which runs its 18 scenarios in
twelve runs, through ``make signoff`` (41 minutes at ``-j 12``). The layout
is that of the fifth run: its inputs had not changed, so make rebuilt
nothing. The verdict:

.. code-block:: text

   SIGNOFF PASS mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts passed on the final netlist and DEF: the feed
points, the floorplan check, the scan flush through all eight chains (1,341
to 1,342 flops each, one lockup latch), the four-state check on the RTL and
the netlist, and the targets (starting utilization 52.0%, SLVT 3.2%).

This is A0 signed off. Antenna is not applicable because the kit has no
antenna rules, and the DRC deck ran on 82 of the die's 408 windows, so the
rest of the die was not checked by it; 87,903 markers in 14 rules that stock
blocks break too were not judged. The SRAMs have typical-only Liberty, so
timing across them, power and static drop are estimates.

Figures
-------

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Setup slack, func, SS / TT / FF        +119.4 / +236.6 / +302.8 ps
Hold slack, func, SS / TT / FF         +25.1 / +15.7 / +8.2 ps
Setup and hold slack, shift            +1,163.5 / +8.2 ps
Port register skew, clk (SS)           16.8 ps (limit 62.5)
Clock slew at TT                       32.2 ps (limit 60)
Power (TT, workload run)               67.4 mW
Static drop, VDD / VSS                 9.8 mV (1.40 %) / 5.8 mV (0.83 %)
Router violations, opens, shorts       0, 0, 0
DRC (82 of 408 windows)                0 judged markers
Placed cells, cell area                50,167, 7,902 um2
Synthesized cells                      40,242
SLVT share                             3.2 %
Die                                    232.47 x 166.05 um, 38,601.6 um2
Bench                                  hit latency 5 cycles, 1.0 lookup per cycle
Coverage                               100 % of lines, 99.6 % of branches
Mutants                                29 of 30, 17 of 20 in control logic
=====================================  ===============================

The worst setup path at every corner runs from ``walk_rsp_id`` into the walk
response's line register, and the worst hold paths are scan shift paths
between neighbouring flops. The surviving mutants are those of the fourth
run: 10 (the walk arbiter's order, which the specification leaves free), 99
(``axi_bresp`` while ``axi_bvalid`` is low, which the specification does not
define), and 101 and 106 (whose equivalence the prover did not settle).
