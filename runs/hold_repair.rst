Hold repair: what the buffers served, and the fix at each cause
================================================================

The layout signed off in ``signoff_6.rst`` (RTL 6c98407) carried 6,225
hold repair buffers, 12% of its 50,167 placed cells. We counted them on the
routed netlist with ``scripts/count_repair_buffers``, which follows each
buffer forward to the endpoints it delays and back to what launches the
path:

.. code-block:: text

   repair buffers 6225 of 138950 instances, masters {'HB1xp67_ASAP7_75t_R': 5173, 'HB2xp67_ASAP7_75t_R': 529, ...}
   endpoint class                            buffers   share  area um2
   input port to flop                           2458   39.5%     164.2
   SRAM address, enables and data                104    1.7%       6.5
   scan shift (flop scan input)                 3391   54.5%     199.5
   flop data input                               228    3.7%      13.3
   other                                          44    0.7%       2.6

The SRAM inputs, which the plan expected to need the most, took under 2%:
the macro clock pins hang on leaf drivers of their own and arrive close to
the flops that drive the macro inputs, so no earlier macro clock is needed
for them, and the tree stays as it was.

Causes
------

Two causes made most of the buffers, and neither was a real hold miss.

- The layout tool's hold repair pads ends that already meet the margin,
  unless it is told not to. At global route it was handed a design whose
  worst hold slack was +0.2 ps and inserted 2,179 buffers; with a margin
  of 0 it still inserted 2,108. After routing it inserted 1,350 for 8
  failing ends. A study from the same clock-tree database, with parasitics
  from global routing, found only 143 ends below 5 ps at the fast corner, 31 of them scan
  inputs.
- Scan chains were cut by location before the tree existed. Along the
  chains 6,788 neighbouring pairs hung on different clock nets, and every
  scan input that needed a buffer (868 in a first run with the repair fixed)
  belonged to such a pair; no pair on one clock net needed one. A shift path
  from a flop's output to the next scan input has about 14 ps of hold slack
  at FF with no skew, so a few ps of skew between two leaves, and the
  margin, use it up.

The rest are input ports. Every input has a minimum delay of 0 against the
mean clock arrival at the port registers (``constraints/mmu_func.sdc``), and
hold has 10 ps of uncertainty, so each input needs about 20 ps between the
pin and its register beyond its port buffer. That is one delay cell on
each of the 1,140 inputs that reach a flop (fill bus, walk response data,
L1 requests, AXI4-Lite), and it is kept: the block promises its neighbours
nothing about their minimum clock-to-output.

Fix
---

- ``tools/hooks/settings.tcl``: the hold repair of every stage pads only ends
  below the margin (``hold_repair_options`` in ``flow/settings.tcl``).
- ``flow/scan_order.tcl``, run by the clock-tree stage before any repair:
  each chain keeps its flops but visits the flops of one clock net together,
  in the order in which it first reached them. The flop in front of the
  lockup latch and the chain's last flop stay where they are, and a
  synchronizer's two stages stay together. Changes of clock net along the
  chains fell from 6,788 to 1,214; chain lengths are unchanged (1,341 to
  1,342), and the scan flush (``make check-scan``) passes.
- The hold margin stays at 5 ps (``hold_margin``). Sign-off's FF hold was
  0.2 ps worse than the flow's on the old layout (flow +8.4, sign-off +8.2)
  and 1.6 ps worse on the new one (flow +5.2, sign-off +3.6). The rest of
  the margin is left for flat timing at the top, which reads hold inside a
  block a few ps worse than the block alone.

Result
------

The same RTL and constraints, through ``make gds`` (eight threads), then
sign-off's slack, electrical, clocks, parasitics, power and placement groups
on each layout (``signoff run --only``, outputs ``build/so_base`` and
``build/so_run2``):

.. code-block:: text

   repair buffers 1416 of 134256 instances, masters {'HB1xp67_ASAP7_75t_R': 456, 'HB2xp67_ASAP7_75t_R': 436, ...}
   endpoint class                            buffers   share  area um2
   input port to flop                           1266   89.4%      94.6
   SRAM address, enables and data                 29    2.0%       2.3
   scan shift (flop scan input)                   79    5.6%       4.9
   flop data input                                42    3.0%       2.5

=======================================  ==================  ==================
Figure                                   Before (signoff_6)  After
=======================================  ==================  ==================
Hold repair buffers                      6,225               1,416
Placed cells                             50,167              45,446
Placed cells without repair buffers      43,942              44,030
Cell area, utilization                   7,902 um2, 54.9 %   7,639 um2, 54.3 %
Setup slack, func, SS                    +119.4 ps           +100.6 ps
Hold slack, func, FF                     +8.2 ps             +3.6 ps
Setup and hold slack, shift, SS / FF     +1,163.5 / +8.2 ps  +1,158.8 / +3.6 ps
Power (TT, workload)                     67.4 mW             67.4 mW
=======================================  ==================  ==================

Power barely moves because the twelve macros take 56.2 mW of it; the
cells' share fell from 11.2 to 11.1 mW (macro power is an estimate from
their Liberty). Clocks passed as before (port register skew 17.0 ps, clock
slew at TT 30.5 ps). Setup at SS lost 19 ps on the same path as before, from ``walk_rsp_id`` into the walk response's registers;
the placement differs, and the cause of the loss was not analysed. The worst FF hold end is now a flop-to-flop path in the
c+3 way select (``u_lookup.u_select64k.page[34]``), 3.6 ps above zero.

The placed count is now 0.91 of the planned 50,000 cells with ``WALKERS``
at 6, the top of its range, so the plan's size is corrected to about
45,000 cells rather than padded.

Not checked in these runs: the whole sign-off (the next run,
``signoff_8.rst``), and the flow's DRC, LVS and drop, which the hold change
does not touch.
