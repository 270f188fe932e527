Eighth whole sign-off run
=========================

A clean clone of commit 81d24ce (RTL 6c98407, the bench of 3f49897, the
fixed outline, the scan order by clock net and the hold repair of
``hold_repair.rst``), through ``make signoff SIGNOFF_JOBS=8`` from an empty
build folder: synthesis to GDS, the views, the whole sign-off run and the
project's checks, in 58 minutes. The verdict:

.. code-block:: text

   SIGNOFF PASS mmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lay outside the project's own folder, where the locked limits are
not found, so lock was not applicable there. ``signoff run --only lock`` in
the project's folder passed (2 of 2 items) on the same commit, with the die
area goal of the new lock: 38,601.6 um2 against 38,600 to 38,603. The goals
check passed (4 of 4).

The project's own scripts passed on the final netlist and DEF: the feed
points, the floorplan check (outline 232.47 x 166.05 um from the settings,
1.400 to 1), the scan flush through all eight chains (1,341 to 1,342 flops,
one lockup latch), the four-state check on the RTL and the netlist, and the
targets (starting utilization 52.0%, SLVT 3.2%).

As before, antenna is not applicable because the kit has no antenna rules,
the DRC deck ran on 82 of the die's 408 windows (86,539 markers in 14 rules
that stock blocks break too were not judged), and the SRAMs have
typical-only Liberty, so timing across them, power and static drop are
estimates.

Figures
-------

=====================================  ===============================  ===============================
Figure                                 signoff_6 (before)               This run
=====================================  ===============================  ===============================
Setup slack, func, SS / TT / FF        +119.4 / +236.6 / +302.8 ps      +100.6 / +226.6 / +295.9 ps
Hold slack, func, SS / TT / FF         +25.1 / +15.7 / +8.2 ps          +25.8 / +13.6 / +3.6 ps
Setup and hold slack, shift            +1,163.5 / +8.2 ps               +1,158.8 / +3.6 ps
Port register skew, clk (SS)           16.8 ps                          17.0 ps
Clock slew at TT                       32.2 ps                          30.5 ps
Mean clock arrival, clk, SS/TT/FF      \-                               242.9 / 181.1 / 146.6 ps
Power (TT, workload run)               67.4 mW                          67.4 mW (macros 56.2)
Static drop, VDD / VSS                 9.8 mV (1.40 %) / 5.8 mV         9.8 mV (1.40 %) / 5.8 mV (0.83 %)
Router violations                      0                                0
DRC (82 of 408 windows)                0 judged markers                 0 judged markers
Placed cells, cell area                50,167, 7,902 um2                45,446, 7,639 um2
Hold repair buffers                    6,225                            1,416
Wire length                            505,504 um                       523,819 um
Synthesized cells                      40,242                           40,242
Coverage, mutants                      100 / 99.6 %, 29 of 30, 17 of 20 100 / 99.6 %, 29 of 30, 17 of 20
=====================================  ===============================  ===============================

The worst setup path at SS runs, as before, from ``walk_rsp_id`` into the
walk response's registers. The worst hold end at FF is a flop-to-flop path
into the c+3 way select (``u_lookup.u_select64k.page[34]``). Wire length
grew 3.6%, mostly from the longer scan connections that the new chain
order makes.

The surviving mutants are the same four: 10 and 99, where the specification
leaves the behaviour free, and 101 and 106, which the prover did not settle
and which the bench's notes argue cannot change an output (``tb/README.rst``);
they are not proved.
