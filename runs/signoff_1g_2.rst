Second sign-off run of the 1 GHz grade: the chains reordered whole
==================================================================

The first 1g layout (``signoff_1g_1.rst``, ``signoff_12.rst``) took 1,350
hold delay cells on scan inputs, against 135 in A0, and the cause had not
been found. This record finds it, gives the change to the scan reorder
that removes it (2676c3a), and the sign-off run of the new 1g layout.

Cause
-----

After the clock tree, ``flow/scan_order.tcl`` walks each chain from its
``scan_in`` port and regroups its flops by clock net, so that neighbours
share a leaf (the skew between leaves costs the shift path its hold). The
walk passed buffers only. At 1 GHz the placement repair splits many flop
outputs with inverter pairs, and some scan inputs ended up behind one. The
walk stopped at the first such pair, so it reordered only part of each
chain. Read from the first 1g layout's tree-stage netlist (6_cts):

==========  ==========================  ==================================
Chain       Flops walked and reordered  Where the walk stopped
==========  ==========================  ==================================
0           701 of 1,347                an inverter of a placement repair
1           354                         an inverter on a flop output
2           182                         an inverter of a placement repair
3           126                         an inverter on a flop output
4           159                         an inverter on a flop output
5           159                         an inverter on a flop output
6, 7        0                           the ``scan_in`` port drives an inverter
==========  ==========================  ==================================

Of 10,710 chain neighbours between flops, 6,089 hung on different clock
nets at the tree stage and in the routed netlist (A0: 1,262 of 10,739,
whose walk covers every chain). Every neighbour that took a hold delay
cell in either layout is one of those: 1,316 of 1,316 in the first 1g
layout and 121 of 121 in A0. The stage's own count ("1,497 changes of
clock net before, 426 after") had counted only the walked part. The
earlier study, which found chain neighbours' arrivals equal on average,
had not separated neighbours on one leaf from those on two.

Change
------

2676c3a lets the walk pass inverters, and takes a scan input as the next
flop only behind an even number of them. Inverters that served only an
old scan connection are taken out after the restitch, as buffers already
were. The walk must now reach the chain's ``scan_out`` port, or the stage
stops. That guard was seen to stop on the first 1g layout's placed
database with the walk limited to buffers::

   Error: scan order: the walk of chain 0 stops at net _05512_, short of scan_out[0]

A0's walk meets no inverter. A clean clone with the change rebuilt A0,
then B1 and B2 as ECOs, and each routed DEF has the SHA-256 of release
1.1's and ``signoff_12.rst``'s (A0 b478280c, B1 754e8447, B2 c32725bf), so
their sign-off runs and figures stand. The new 1g routed DEF has the
SHA-256 7984d129.

Run
---

``make LEVEL=1g signoff-level`` at 2676c3a: ``signoff run
signoff/mmu-1g.toml -D build=build/1g -j 5 --record`` and the project's
checks, 77 minutes:

.. code-block:: text

   SIGNOFF PASS mmu-1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks passed: the feed points, the floorplan, scan flush
(2,760 shift cycles, chains of 1,347 to 1,348 flops), the four-state check
of the RTL and the routed netlist, the targets (SLVT 5.1% of 47,470 cells,
484 spares, 1.02%, no point of the rows farther than 24.6 um from a
cluster, fill-stage flops in the middle third), and the equivalence tool's
proof of the routed netlist (EQUIVALENT). The run wrote 1g's row of
``runs/signoff.csv`` (8fba1f1).

Figures
-------

====================================  ==================  ==================  ==================
Figure                                1g, this run        1g, first layout    B2 at 1,250 ps
                                                          (``signoff_12``)    (``signoff_12``;
                                                                              arrivals from
                                                                              ``signoff_11``)
====================================  ==================  ==================  ==================
Setup slack, func, SS / TT / FF       +54.6 / +165.1 /    +55.1 / +155.6 /    +100.3 / +239.1 /
                                      +217.1 ps           +213.3 ps           +303.8 ps
Hold slack, func and shift, FF / SS   +2.5 / +23.2 ps     +4.6 / +21.2 ps     +5.1 / +16.6 ps
Setup slack, shift, SS                +1,179.9 ps         +1,179.9 ps         +1,165.9 ps
``clk`` mean arrival, SS / TT / FF    280.3 / 213.6 /     279.4 / 213.0 /     276.2 / 208.7 /
                                      175.8 ps            175.3 ps            170.8 ps
``axi_clk`` mean arrival, SS          310.6 ps            310.7 ps            308.5 ps
Skew, port skew (SS), slew (TT)       30.8, 14.0,         30.0, 14.2,         (not recorded),
                                      32.9 ps             31.1 ps             18.1, 29.9 ps
Placed cells, without the spares      47,470, 46,986      48,345, 47,861      45,899
Cell area, utilization routed         7,741 um2, 54.5%    7,800 um2, 54.7%    7,649 um2, 54.3%
SLVT share                            5.1%                4.9%                3.7%
Signal wire length                    539,419 um          515,959 um          (not compared)
Power at TT, workload (estimate)      83.8 mW (macros     83.8 mW (macros     67.1 mW (macros
                                      69.9, leakage 1.6)  69.9, leakage 1.6)  56.2)
Static drop, VDD / VSS (estimate)     1.64% / 1.03%       1.64% / 1.03%       1.40% / 0.83%
Router violations, DRC markers        0, 0 (82 of 408     0, 0                0, 0
                                      windows)
Mutants, control mutants              96.7%, 85.0%        96.7%, 85.0%        96.7%
====================================  ==================  ==================  ==================

``scripts/count_repair_buffers`` on the routed netlists:

=====================================  =====  ===========  ==========
Delay cells on hold paths              A0     1g, first    1g, now
=====================================  =====  ===========  ==========
Input port to flop                     1,173  1,165        1,178
Scan shift (flop scan input)           135    1,350        153
Flop data input                        60     71           70
SRAM inputs and other                  9      1            0
Total                                  1,377  2,587        1,401
=====================================  =====  ===========  ==========

Chain neighbours on different clock nets fell from 6,089 to 1,382. Of
those, 158 have a buffer or delay cell between them, and 23 neighbours on
one net have one too. The signal wire grew by 4.5%; how much of that the
reordered chains take was not measured.

The worst setup paths at SS are still the walk response's entry choice,
from the ``walk_rsp_id`` pins into ``u_walk_response`` (+54.6 ps to
``size[1]``, then ``secondary``, ``pidx[5]``, ``pidx[7]`` and ``size[0]``
up to +64.4 ps); the next class is over 250 ps better (a lockup latch to
the AXI4-Lite read data at +312.8 ps, then the read address at +451.9 ps).
Hold is tightest at FF on two ``scan_in`` port paths into the first flop
of their chains (+2.5 ps on ``scan_in[1]``, +2.7 ps on ``scan_in[6]``),
then on invalidation and AXI4-Lite inputs (+3.3 to +8.7 ps); the tightest
hold at SS is a shift path between two walker flops, +23.2 ps.
