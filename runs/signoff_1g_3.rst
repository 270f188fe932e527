Third sign-off run of the 1 GHz grade: hold kept at the inputs
==============================================================

1g's layout of ``signoff_1g_2.rst`` signed off with +2.5 ps of hold at FF
on the ``scan_in[1]`` port path and +2.7 ps on ``scan_in[6]``, both into
the first flop of their chains. Nine input paths in all ended under the
flow's 5 ps hold margin at FF (``scan_in``, ``inv_ea``, ``fill_in_data``
and ``walk_rsp_data``), while the flow's hold repair had left every path
at +5 ps or more on its own estimate. This record finds why the repair
stopped short on the inputs, gives the change, and the sign-off run of
the new 1g layout.

Cause
-----

We timed 1g's routed layout in the flow, at the three corners with the
flow's extraction, and compared each input path with sign-off's report of
the same path at FF. For ``scan_in[1]`` the flow reads +8.7 ps where
sign-off reads +2.5 ps. Two things add up to the 6.2 ps.

- The port budgets count from the register nearest the mean clock arrival
  (the constraints' ``at_mean_arrival``). The flow reads the constraints
  when it opens a stage's database, before any wire is estimated, so the
  register is chosen from arrivals without wires. In the routed layout the
  register chosen that way
  (``u_walk_unit.u_miss_queue.entry_request[0][53]``) is clocked 2.2 ps
  after the mean at FF. Every input then looks 2.2 ps later to hold than
  against a register at the mean, which sign-off takes. With the
  constraints read after the wires, the flow picks a register within
  0.1 ps of the mean and reads +5.4 ps on ``scan_in[1]``.
- Against that, sign-off still reads input hold worse than the flow does on
  the same routed layout: by 0.9 ps at the median over the 1,381 input
  paths that both report, by 2.9 ps on ``scan_in[1]``, 4.9 ps on
  ``scan_in[6]`` and up to 5.8 ps on ``inv_ea[36]``. Most of it is the
  clock arrival of the reference register and the wires of the input
  path. On a path between registers launch and capture share the trunk of
  the tree and much of such a difference cancels, but an input's launch
  is the reference register's arrival, which shares nothing with the
  capture. The 5 ps margin, met at the global route's estimate, so left
  too little on the inputs.

Change
------

Two settings, on in ``flow/settings_1g.tcl`` and off in A0's
``flow/settings.tcl`` (150723c):

- ``port_reference_on_wires``: once the tree is built, the wires are
  estimated before the constraints are read, so the budgets' reference
  register is chosen from arrivals with wires.
- ``port_hold_margin`` of 6 ps: during the hold repair of the tree and
  global-route stages the minimum delay of every input with a hold check
  is moved from 0 to -6 ps against the same reference, and put back for
  the stage's reports. Inputs are so repaired to 11 ps at the estimate,
  which covers the 5.8 ps by which sign-off read input paths worse, on top
  of the margin that every path keeps.

A0, B1 and B2 keep both settings off. Their routed layouts are released,
were rebuilt with the change to the same DEFs by SHA-256 (A0 b478280c, B1
754e8447, B2 c32725bf), and their inputs keep the margin at sign-off: A0
+5.2 ps at FF in both modes (``release_12.rst``'s run), B1 +5.4 ps
(``signoff run --only slack`` on B1's layout), and B2 as given below.

Run
---

The layout was rebuilt from synthesis at 8 threads in the stage scripts of
150723c. Placement is that of ``signoff_1g_2.rst`` (the placed DEF has the
same SHA-256); everything from the clock tree on is new. The routed DEF
has the SHA-256 456f8d20.

``make signoff-1g`` at 150723c, in a build folder of its own: ``signoff
run signoff/mmu-1g.toml -D build=build/1g -j 5 --record`` and the project's
checks, 104 minutes beside three other sign-off runs:

.. code-block:: text

   SIGNOFF PASS mmu-1g: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock and record did not apply because that folder has no lock beside it.
The project's checks passed: the feed points, the floorplan, scan flush,
the four-state check of the RTL and the routed netlist, the targets (SLVT
4.1% of 47,568 cells, 484 spares, 1.02%, no point of the rows farther than
24.6 um from a cluster, chains of 1,347 to 1,348 flops) and the
equivalence tool's proof of the routed netlist (EQUIVALENT). The run wrote
1g's rows of ``runs/signoff.csv``. The bench was B2's of 6f3d1bd; the new
B2 cases came later and were run on this layout in ``release_13.rst``.

Figures
-------

====================================  ======================  ======================
Figure                                1g, this run            1g, ``signoff_1g_2``
====================================  ======================  ======================
Worst input hold, FF, both modes      +7.4 ps                 +2.5 ps
                                      (``inv_context[7]``)    (``scan_in[1]``)
Input paths under 5 ps, under 10 ps   0, 19                   9, 69
``scan_in[1]``, ``scan_in[6]`` hold   +17.0, +14.2 ps         +2.5, +2.7 ps
Hold slack, func and shift, FF / SS   +4.9 / +29.2 ps         +2.5 / +23.2 ps
Setup slack, func, SS / TT / FF       +31.7 / +152.8 /        +54.6 / +165.1 /
                                      +212.4 ps               +217.1 ps
Setup slack, shift, SS                +1,180.0 ps             +1,179.9 ps
``clk`` mean arrival, SS / TT / FF    283.8 / 216.5 /         280.3 / 213.6 /
                                      178.3 ps                175.8 ps
Skew, port skew (SS), slew (TT)       34.9, 14.6,             30.8, 14.0,
                                      31.0 ps                 32.9 ps
Placed cells, without the spares      47,568, 47,084          47,470, 46,986
Hold delay cells                      1,494: inputs 1,256,    1,401: inputs 1,178,
                                      scan 151, flop data     scan 153, flop data
                                      86, other 1             70, other 0
Cell area, utilization routed         7,741 um2, 54.5%        7,741 um2, 54.5%
SLVT share                            4.1%                    5.1%
Signal wire length                    538,813 um              539,419 um
Power at TT, workload (estimate)      83.8 mW                 83.8 mW
Static drop, VDD / VSS (estimate)     1.64% / 1.03%           1.64% / 1.03%
Router violations, DRC markers        0, 0 (82 of 408         0, 0
                                      windows)
Mutants, control mutants              96.7%, 85.0%            96.7%, 85.0%
====================================  ======================  ======================

The worst hold path at FF is now inside the block, a shift path from
``u_lookup.l1d_rsp_rpn[21]`` to ``u_lookup.u_tlb1g.entry_tag[12][4]`` at
+4.9 ps; every other path keeps 5 ps. The input paths took 78 more delay
cells.

Setup at SS fell from +54.6 to +31.7 ps. The new worst path is walker 2's
unit clock-gate enable (``clockgate$_441/ENA`` from ``level[0]``), +144.9 ps
in the earlier layout. Its last inverter drives 22.3 fF of routed enable
net with a slew of 133 ps at SS, which raises the gate's setup time to
136 ps. The flow read the path at more than +33 ps at the global route and
at +7.4 ps after detailed routing, so the router lengthened that net; the
next paths are the walk response's ``walk_rsp_id`` class at +40.6 ps. We
left it as it is. Everything from the tree on was repaired anew, because
the reference register and the input margin change what setup repair
sees first.
