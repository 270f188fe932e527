Third whole sign-off run
========================

The RTL at 718c675, with six walkers and the AXI4-Lite readies cleared on the
AXI reset alone (49,379 placed cells, 54.6% utilization, die 232.47 x
166.05 um), went through ``make signoff`` with no gate override: the global
route met setup with +89.5 ps. The scripts found the larger design by query and
needed no change. The verdict was SIGNOFF FAIL, 25 checks passed, with three
failing:

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: axi_aresetn, rst_n
   fail drop/VDD: 5.5806 % (at most 2.5), 39.1 mV at clkbuf_leaf_173_clk (207.684, 164.43)
   fail rule/M6.W.2: 275 of 'Max. vertical width of M6 : 640nm' at (109.38, 149.88) ...
   fail rule/V7.M7.EN.1: 53 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

- The resets have no hold check, so no hold buffer either, and they reached the
  first synchronizer flop directly. Every other input met a hold buffer first.
  The clock-tree stage now buffers every port that meets a register
  (1,253 port buffers on this RTL, setup after the tree still +111.6 ps).
- The drop grew from 3.77% with the wider north strip of six walkers. It is
  highest along the north edge east of x = 150 um, as in ``signoff_2.rst``.
- The DRC markers are the grid's M5 to M8 via stacks, as before.

The project's own scripts: the feed points, the floorplan check, the scan
shift through all 8 chains (10,690 flops) and the four-state check passed.
``check_targets`` failed on the final DEF, because it counts the filler and
decap cells in the placed utilization (96.3%).

Figures
-------

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Setup slack, func, SS / TT / FF        +111.4 / +244.8 / +313.0 ps
Hold slack, func, SS / TT / FF         +20.8 / +11.4 / +7.5 ps
Setup and hold slack, shift            +1,201.2 / +7.5 ps
Mean clock arrival, clk / axi_clk      SS 260.7 / 290.9, TT 198.7 / 215.0, FF 163.7 / 170.4 ps
Clock skew                             33.4 ps
Port register skew                     17.9 ps
Clock slew at TT                       30.3 ps
Power (TT)                             66.0 mW (macros 56.2, clock 3.3, leakage 1.6)
Static drop, VDD                       39.1 mV (5.58 %)
Router violations                      0
Wire length, vias                      508,641 um, 546,733
DRC markers (82 of 408 windows)        328
Cell area                              7,757 um2
Line coverage, mutants caught          99.8 %, 86.7 %
=====================================  ===============================

The ``axi_clk`` tree came out 30 ps after the ``clk`` mean at SS on the
routed layout, where the placement estimate at the tree had put it 13 ps
after. The estimate reads the ``clk`` tree about 40 ps slower than extraction.
