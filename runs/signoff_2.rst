Second whole sign-off run
=========================

The RTL at a90a81f (45,889 placed cells, 54.6% utilization), routed past the
global-route gate with ``ROUTE_SETUP_FLOOR=-50`` (see ``axi_ready_paths.rst``),
went through ``make signoff``. The name clash of the first run was gone, so
equivalence, gate-level simulation, power and parasitics ran and passed.
Sign-off found the three AXI4-Lite ready paths met, with +28.7 ps of setup,
where the flow had read -12.2 ps. The verdict was SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - structure
     - ``constant_output: ... axi_bresp[0], axi_rresp[0]`` and ``unread_input: 60 unread inputs``
     - The page offset, the AXI byte offset, the unused top byte of each walk-line entry and the low response bit. Listed under ``[[allow]]`` with their reasons.
   * - crossings
     - ``other/rst_n: rst_n, axi_aresetn: matches no crossing that an earlier entry has not taken``
     - The shift-mode entry for the resets, where sign-off searches nothing. Removed.
   * - electrical
     - ``port_buffers: 11 ports meet logic with no buffer or pad between: axi_araddr[10], ...``
     - Timing repair took out 11 of the port buffers that the clock-tree stage had added. They are now kept with ``set_dont_touch``, and ports that meet an inverter get none, as sign-off accepts it.
   * - ir
     - ``drop/VDD: 3.77 % (at most 2.5), 26.4 mV at clkbuf_leaf_189_clk (207.306, 162.27)``
     - Open, see below.
   * - drc
     - ``rule/M6.W.2: 289`` and ``rule/V7.M7.EN.1: 79``, in 79 of 391 windows
     - The grid's M5 to M8 via stacks, as in the first run. Open, in the grid stage.
   * - bench, coverage, mutants
     - ``run/test=walk_stress: BENCH FAIL ... an L1 ready is high 46 cycles after an invalidation of kind 2``; mutants 80 %
     - The RTL or the bench, not the layout.

Static drop
-----------

VSS passed at 10.3 mV. On VDD the drop is highest along the north edge east
of x = 150 um, over the small macros and the walkers (20 to 26 mV in 25 um
tiles), and 4 to 9 mV elsewhere. The top row of assumed VDD bumps is at
y = 126 um, 37 um below the die's north edge, while the VSS row at y = 151 um
is 12 um from it. Each bump feeds a 1.6 um square on one M9 strap. Two more
things weigh on the figure:

- Sign-off counts 56.2 mW for the macros, which is their Liberty power plus
  the specification's 28.8 mW added on top (``macro_mw`` is added to each
  instance). The cells take 9.2 mW.
- The plan's own estimate (8.4 mV for the mesh) used 2 x 2 um feeds and its own
  M8 and M9 resistance. Sign-off uses the kit's.

The fix is for the grid stage and the plan: a denser VDD mesh in the north
band, or a stated bump footprint that feeds every strap of its net under it.

Figures
-------

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Setup slack, func, SS / TT / FF        +28.7 / +37.8 / +40.3 ps
Hold slack, func, SS / TT / FF         +27.0 / +16.4 / +4.1 ps
Setup and hold slack, shift            +1,204.7 / +4.1 ps
Mean clock arrival SS, clk / axi_clk   258.7 / 293.0 ps
Clock skew                             29.5 ps
Port register skew                     14.2 ps
Clock slew at TT                       29.5 ps
Power (TT)                             65.4 mW (macros 56.2, clock 3.4)
Static drop, VDD / VSS                 26.4 mV (3.77 %) / 10.3 mV
Router violations                      0
Wire length                            444,162 um
DRC markers (79 of 391 windows)        368
=====================================  ===============================
