First sign-off run of the 1 GHz grade
=====================================

``signoff run signoff/mmu-1g.toml -D build=build/1g -j 5`` on the first 1g
layout (commit 428d778, the layout of ``grade_1g_study.rst``), 66 minutes.
Every check passed but record, which had no row of ``mmu-1g`` in
``runs/signoff.csv`` yet, because the run was made without ``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for mmu-1g: run once with --record, and commit it
   SIGNOFF FAIL mmu-1g (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks passed on the same layout: scan flush (2,760 shift
cycles), four-state (RTL with the B1 and B2 patches, and the routed
netlist), targets (starting utilization 52.1%, SLVT 4.9%, 484 spares,
chains 1,347 to 1,348, fill-stage flops in the middle third), the floorplan check and the feed points. The
equivalence tool proved the routed netlist equal to the 1g RTL in 24 s.

Figures
-------

====================================  ======================  ======================
Figure                                1g at 1,000 ps          B2 at 1,250 ps
                                                              (``signoff_11.rst``)
====================================  ======================  ======================
Setup slack, func, SS / TT / FF       +55.1 / +155.6 /        +100.3 / +242.3 /
                                      +213.3 ps               +302.9 ps
Hold slack, func and shift, FF / SS   +4.6 / +21.2 ps         +5.1 / +17.2 ps
``clk`` mean arrival, SS / TT / FF    279.4 / 213.0 /         276.2 / 208.7 /
                                      175.3 ps                170.8 ps
Skew, port skew (SS), slew (TT)       30.0, 14.2, 31.1 ps     (not recorded), 18.1,
                                                              29.8 ps
Placed cells, cell area, utilization  48,345, 7,800 um2,      45,899, 7,649 um2,
                                      54.7%                   54.3%
SLVT share                            4.9%                    3.7%
Power at TT, workload (estimate)      83.8 mW (macros 69.9,   67.1 mW (macros 56.2)
                                      leakage 1.6)
Static drop, VDD / VSS (estimate)     1.64% / 1.03%           1.40% / 0.83%
Mutants, control mutants              96.7%, 85.0%            96.7%
====================================  ======================  ======================

The worst setup paths at SS are the walk response's entry choice, from the
``walk_rsp_id`` pins into ``u_walk_response`` (+55.1 ps to ``pidx[6]``,
+56.4, +58.5 and +60.6 ps to bits of ``vsid``), which were A0's worst at
800 MHz too. The input has 544 ps outside, and 278 ps of the rest go to
the port buffer, an inverter, two OR gates, a fan-out inverter and three
AND-OR levels, all SLVT but the buffer. The next class is over 250 ps
better: the AXI4-Lite read data at +310.2 ps. Hold is tightest at +4.6 ps,
on flop-to-flop paths at FF that the flow repaired to its 5 ps margin.

Hold and repair buffers
-----------------------

``scripts/count_repair_buffers`` on the routed netlists:

=====================================  =====  =====
Delay cells on hold paths              A0     1g
=====================================  =====  =====
Input port to flop                     1,173  1,165
Scan shift (flop scan input)           135    1,350
Flop data input                        60     71
SRAM inputs and other                  9      1
Total                                  1,377  2,587
=====================================  =====  =====

The 1g layout also has 1,339 setup repair buffers, 894 slew and load
buffers and 1,248 port buffers (A0: none, 1,521 and 1,269). Scan inputs take
ten times A0's hold delay cells. Most come from the hold repair that runs
inside the setup repair after the tree (1,510 against A0's 1,125) and from
the hold repair after it, which pads 641 ends that lie between 0 and the
5 ps margin (A0: 90). The clock arrivals of neighbours along the chains
differ by 0.0 ps on average at FF in both layouts, and only 22 of 10,770
pairs by more than 10 ps, so the tree does not cause it. Keeping the setup
repair after the tree to the failing paths alone, in a trial build, left
the count at 1,395 and lost 28 ps of setup at the flow's final timing, so
it was not kept. The cause was not found.

After this run
--------------

The shift mode had taken a bound of 10 ns on the reset wires, because
``constraints/mmu_resets.sdc`` took its bound from the clock's period while
this run was made. That file is A0's again (1,250 and 2,500 ps in both
modes), and ``constraints/mmu_1g_func.sdc`` sets 1,000 and 2,000 ps for its
functional mode (0f96311). The layout is unchanged by it.

The cause of the scan-input hold cells was found later
(``signoff_1g_2.rst``): the scan reorder after the tree stopped at
inverter pairs that placement repair had put into the chains, so most
chain neighbours stayed on different leaf nets. The finding above that
the tree does not cause it is wrong: it averaged over all neighbours and
did not separate those on one leaf net from those on two.
