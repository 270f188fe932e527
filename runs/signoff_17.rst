Seventeenth sign-off run, the new layouts rebuilt from a clean clone
====================================================================

``make signoff THREADS=8`` (recording mode) on a clean clone of cae73b6,
whose layout inputs are those of 347d903 (``signoff_16.rst``). The four
layouts were built first, A0 and 1g side by side and then B1 and B2 on A0,
in 13 minutes. The sign-off runs took 87 minutes, two at a time, beside a
bench run of 4 threads, and ended with status 0.

.. code-block:: text

   SIGNOFF PASS mmu-b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-b2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures left ``runs/signoff.csv`` unchanged, so the layouts
came out as in ``signoff_16.rst``. Every project check passed on every
level. ``make b1-equiv`` and ``make b2-equiv`` on the routed netlists gave
EQUIVALENT in 13 s each. The bench on B1, B2 and 1g is the one without the
case for a lookup in cycle r-6 of a marked refill.

Figures
-------

From each level's sign-off report, func mode, ``clk``:

=================================  =========  =========  =========  =========
Figure                             A0         B1         B2         1g
=================================  =========  =========  =========  =========
Setup slack SS / TT / FF (ps)      +100.9     +79.7      +79.4      +37.4
                                   +237.7     +234.7     +234.9     +150.2
                                   +299.0     +300.6     +299.0     +204.3
Hold slack FF / SS (ps)            +5.3       +6.1       +5.5       +6.7
                                   +29.0      +29.6      +29.7      +20.7
Shift setup SS / hold FF (ps)      +1,182.1   +1,182.1   +1,182.1   +1,183.8
                                   +5.3       +6.1       +6.4       +6.7
Port register skew at SS (ps)      13.9       13.8       13.6       17.3
Clock slew at TT (ps)              32.5       32.5       32.5       31.9
``clk`` mean arrival SS/TT/FF      256.5      256.5      256.7      264.9
(ps)                               191.5      191.5      191.6      200.8
                                   155.3      155.3      155.4      164.4
``axi_clk`` mean arrival (ps)      286.8      286.8      286.8      288.4
                                   212.2      212.2      212.2      213.4
                                   168.3      168.3      168.3      169.2
Placed cells                       46,307     46,446     46,446     47,130
SLVT share                         3.1%       3.1%       3.1%       6.5%
Utilization, routed                54.5%      54.6%      54.6%      54.5%
Power at TT, workload (mW)         67.6       67.6       67.6       83.4
Static drop VDD / VSS              1.33%      1.33%      1.33%      1.72%
                                   0.83%      0.83%      0.83%      1.03%
Scan chains (flops)                1,348 to   1,348 to   1,348 to   1,349 to
                                   1,349      1,354      1,354      1,350
=================================  =========  =========  =========  =========

The B1 ECO added 141 cells, removed 2, resized 1 and moved none, and
sign-off counts 444 rerouted nets. B2 added, removed, resized and moved
none and used 77 spares (18 inverters, 7 NAND2, 10 NOR2, 12 AOI21, 9 OAI21,
7 AOI22, 13 buffers and one scan flop on ``clk``); sign-off counts 147
rerouted nets. DRC ran on 82 of the 408 windows and found no judged marker
on any level. Power, drop and every timing figure through the SRAMs rest on
their typical-only models and are estimates.
