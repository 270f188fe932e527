Fourth whole sign-off run
=========================

The frozen RTL (718c675) with the new power grid of ``grid_1.rst`` and a
buffer on every port, through ``make signoff`` (44 minutes at ``-j 10``).
27 checks passed. The verdict was SIGNOFF FAIL on one item only:

.. code-block:: text

   fail pending/port_buffers: nothing fails under the pending row mmu:electrical:port_buffers: remove the row

The port-buffer fault of the third run was fixed, but its pending row still
stood, and sign-off fails a row under which nothing fails. The row is now
removed, so signoff/pending is empty. A whole run on this layout with the row
gone has not been made yet; it is the next run.

Static drop, DRC, grid, routing, LVS, timing at every corner in both modes,
clocks, equivalence, the RTL match, gate-level simulation, bench, coverage and
mutants all passed. The project's own scripts passed on the final netlist and
DEF: the feed points, the floorplan check, the scan flush through all eight
chains (1,336 to 1,337 flops each, 10,690 in all, one lockup latch), the
four-state check on the RTL and the netlist, and the targets.

Figures
-------

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Setup slack, func, SS / TT / FF        +57.8 / +230.3 / +295.5 ps
Hold slack, func, SS / TT / FF         +22.0 / +13.7 / +6.0 ps
Setup and hold slack, shift            +1,161.3 / +6.0 ps
Clock skew, port register skew         29.7 ps, 14.9 ps
Clock slew at TT                       30.5 ps
Mean clock latency                     290.6 ps
Power (TT)                             67.4 mW (macros 56.2, clock 3.7, leakage 1.6)
Static drop, VDD                       9.3 mV (1.32 %)
Router violations                      0
DRC (82 of 408 windows)                0 judged markers
Placed cells, cell area                48,541, 7,819 um2, 54.7 %
Synthesized cells                      39,868
SLVT share                             2.1 %
Die                                    232.47 x 166.05 um, 38,601.6 um2
Hit latency, throughput                5 cycles, 1.0 lookup per cycle
=====================================  ===============================

Setup at SS fell from +111.4 ps in the third run to +57.8 ps. The grid's new
M7 straps take about 13% of the M7 tracks, and the worst path is a walker's
page compare with about 50 ps of clock skew against it (``grid_1.rst``);
which of the two costs more was not separated. The DRC check runs on a sample
of windows, so the rest of the die was not checked by it.
