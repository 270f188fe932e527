Clock tree: macro leaves, leaf size and the AXI root delay
==========================================================

The first trees were built on the placement of the RTL at 2bcc90f (9,652 sinks
on ``clk``, 91 on ``axi_clk``). Three settings were decided here.

Macro clock pins
----------------

The twelve macro clock pins are sinks of the ``clk`` tree from the start. After
the build the stage checks that each macro clock net holds the macro pin and
its driver alone, and gives any macro that shares a leaf a buffer of its own.
In every run so far the tree builder had already put each macro on a leaf
of its own, so no buffer was needed.

Leaf size
---------

With leaves of up to 64 pins, the packed fill-stage flops in the west strip
hung 60 to a ``BUFx16f`` leaf 20 um away, and the clock slew at the typical
corner reached 60.3 ps, over the 60 ps limit, before any routing:

.. code-block:: text

   u_fill_stage.fill_out_data[217]$_DFF_P_/CLK  clk  flop  204.3 ps  60.3 ps
   Net clknet_leaf_2__11017_  Number of loads: 60  Total capacitance: 31.91-39.24

A tighter slew aim alone (40 ps instead of 50) changed nothing there, because
the rows around the fill stage have no room for more leaves. Leaves of at most
32 pins did.

=====================================  ==============  ==============
Tree                                   64-pin leaves   32-pin leaves
=====================================  ==============  ==============
Leaf buffers, clk                      367             431 (all)
Worst flop slew at TT                  60.3 ps         44.0 ps
clk latency at SS, flops               244 to 269 ps   274 to 299 ps
=====================================  ==============  ==============

AXI root delay
--------------

The ``axi_clk`` tree (91 flops) came out at 102 ps against 290 ps for ``clk``
at the slow corner. Paths between the two clocks are timed over one core
period, so the gap cost 188 ps of setup from ``clk`` to ``axi_clk`` and needed
hold padding the other way. The stage now adds ``BUFx4`` buffers at the
``axi_clk`` root until its mean arrival is within half a buffer of the
``clk`` mean. Eight buffers were added, and hold before repair went from
-105 ps to -66 ps. The buffers track the tree across corners, because they are
of its own kind.

Arrivals (finding 7)
--------------------

Mean, lowest and highest clock arrival and the worst clock slew, one corner a
session, on the placement-estimated tree of the RTL at a90a81f
(``reports/6_cts_clock_*.tsv``). Sign-off's own figures on the routed layout
are in ``signoff_2.rst``.

=========  ======================  ======================  ======================  ============
Corner     clk macros (12)         clk flops (9,710)       axi_clk flops (90)      Worst slew
=========  ======================  ======================  ======================  ============
SS         297.8 / 304.3 / 309.5   281.4 / 300.2 / 309.4   312.8 / 313.7 / 315.1   41.8 ps
TT         226.1 / 230.7 / 233.9   215.6 / 228.2 / 236.6   230.4 / 231.5 / 233.0   36.2 ps
FF         184.6 / 189.4 / 191.5   177.8 / 187.7 / 201.2   181.9 / 183.6 / 185.0   34.6 ps
=========  ======================  ======================  ======================  ============

Arrivals are in ps, as lowest / mean / highest. The macros sit inside the
flops' spread at every corner, within 5 ps of their mean, and their slew is
16 to 22 ps at TT. The worst clock slew at TT is 36.2 ps against the 60 ps
limit.
