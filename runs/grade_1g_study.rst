The 1 GHz grade: the 800 MHz layouts at 1 GHz, and the first 1g layout
========================================================================

Two questions decided the plan's 1 GHz grade: which paths of the 800 MHz
layouts fail at 1,000 ps, and whether a base of its own closes in A0's
floorplan. We answered the first with timing alone and the second with one
flow run.

The 800 MHz layouts at 1 GHz
----------------------------

A0's routed database (the layout of ``signoff_11.rst``, DEF SHA-256
b478280c) and B2's (its ECO on that base, +78.0 ps at 1,250 ps by the flow,
as in ``b2_eco.rst``) were read by the layout tool with the flow's SPEF and
timed at SS against ``constraints/mmu_1g_func.sdc``, about 10 seconds each.
We timed them with ``scan_en`` left free, as the flow does, and held at 0, as
sign-off does, and both views gave the same failing ends. The same timing
against ``constraints/mmu_func.sdc`` gives the 1,250 ps column, so each
loss below is the clock's alone. This timing reads A0's worst path at
+113.9 ps where sign-off read +122.0 ps.

.. code-block:: text

   A0 at 1,000 ps    tns max -6942.91    wns max -76.21    335 failing ends
   B2 at 1,000 ps    tns max -14896.36   wns max -172.05   491 failing ends

   Startpoint: u_walk_unit.g_walker[1].u_walker.table_page[1]$_DFFE_PP_
   Endpoint: u_walk_unit.g_walker[1].u_walker.read_address[43]$_DFFE_PP_
                      305.5  305.5   clock network delay (propagated)
     2    6.9   95.1  104.9  410.4 ^ ...table_page[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1    0.7   52.9   33.6  476.7 ^ _57366_/CON (FAx1_ASAP7_75t_SL)
     ...
                17.5    0.0 1289.1 ^ ...read_address[43]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                             -76.2   slack (VIOLATED)

   Startpoint: u_walk_unit.u_miss_queue.current[0]$_DFFE_PP_
   Endpoint: u_lookup.u_tlb1g.u_clock_gate.u_icg
                      292.3  292.3   clock network delay (propagated)
    15   12.9   90.2  140.9 1024.2 v eco_cell_71/Y (AO332x2_ASAP7_75t_R)
                47.9    0.1 1222.4 ^ u_lookup.u_tlb1g.u_clock_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_SL)
                      158.2 1158.2   clock network delay (propagated)
                            -172.0   slack (VIOLATED)

A0's failing ends come from its own netlist running out of period: 122 walk
cache valid bits, 63 walker ``read_address`` bits, 39 guest-to-host cache
valid bits, 22 walker ``host_page`` bits, 20 page registers of the 1 GB
array, 19 walker ``held`` bits, 18 ``done_request`` bits of the miss queue,
9 counters, a few write data and address pins of the two caches' macros and
5 clock-gate enables. The walker address path is a chain of full adders with
about 880 ps of logic after the launching flop, already on SLVT, so repair
of this netlist cannot make up the 250 ps. B2 adds B1's and B2's ECO paths,
whose cells were placed beside frozen logic: the 1 GB gate enable above, the
1 GB valid bits (-115.4 ps), the marked refill's macro write enables (-74.3
ps), ``done_request`` (-106.3 ps, 56 ends), the counters (-83.2 ps, 64 ends)
and the read-back of ``CTRL`` bit 2 into ``axi_rdata[2]`` through spares in
five clusters (-9.7 ps).

The first 1g layout
-------------------

``make 1g-place`` and ``make 1g-gds`` built the grade in build/1g from
B2's RTL with the 1 GHz constraints and A0's settings otherwise. Synthesis
gave 40,491 cells and 10,741 registers (A0: 40,254 and 10,732) and met its
1,000 ps target with 0 ps to spare by its own estimate.

========================================  ===================  ===================
Stage (flow's timing, SS and FF)          A0 at 1,250 ps       1g at 1,000 ps
========================================  ===================  ===================
Placement, setup before and after repair  -216.1 / +154.3 ps   -406.9 / +35.8 ps
Placement, cells, SLVT, utilization       42,545, 3.1%, 52.9%  43,473, 4.5%, 53.1%
Clock tree, setup and hold                +64.2 / +5.1 ps      +29.8 / +5.1 ps
Global route, setup and hold, overflow    +104.7 / +4.8 ps, 0  +33.1 / +5.1 ps, 0
Final, setup and hold                     +112.1 / +5.2 ps     +49.1 / +5.1 ps
Final cells (flow's count), utilization   45,278, 54.2%        47,856, 54.7%
========================================  ===================  ===================

The placement repair resized 26,324 cells (9,512 up, 5,274 down, 11,538 by
threshold voltage) and added 709 buffers. Its first sizing pass alone took
the worst slack from -406.9 ps (``u_walk_cache.valid[117]``) to -39.2 ps.
The clock tree stage inserted 2,217 hold buffers against A0's 1,255, 684 of
them in the pass after its setup repair (A0: 98). The cause was not
analysed.

Clock arrival at the register and macro clock pins after the tree
(``reports/6_cts_clock_*.tsv``), lowest / mean / highest in ps:

=========  ========================  ========================  ========================  ============
Corner     clk flops, A0             clk flops, 1g             clk macros / axi_clk, 1g  Slew, 1g
=========  ========================  ========================  ========================  ============
SS         300.5 / 320.7 / 330.1     306.8 / 323.3 / 331.5     324.3 / 335.5 (means)     41.6 ps
TT         227.7 / 243.6 / 253.8     234.3 / 247.0 / 257.7     247.4 / 247.9             31.4 ps
FF         184.6 / 200.3 / 211.6     192.2 / 203.8 / 216.2     203.1 / 196.7             29.0 ps
=========  ========================  ========================  ========================  ============

The worst path of the final layout is the one that was A0's worst at
800 MHz:

.. code-block:: text

   Startpoint: walk_rsp_id[1] (input port clocked by clk)
   Endpoint: u_walk_unit.u_walk_response.pidx[6]$_DFFE_PP_
                      307.7  307.7   clock network delay (propagated)
                      544.0  851.7 v input external delay
     3    2.9   20.6   44.3  897.1 v port_buffer5863/Y (BUFx4_ASAP7_75t_R)
     ...
                16.4    1.8 1134.3 v u_walk_unit.u_walk_response.pidx[6]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_R)
                              49.1   slack (MET)

The study's timing of this layout gives the same path +52.6 ps, because it
puts the port registers' mean clock arrival, from which the budgets count,
at 304.2 ps instead of 307.7 ps.

``scripts/check_targets`` on the final DEF:

.. code-block:: text

   PASS SLVT 4.9% of cells (2373 of 48345), at most 35%
   PASS spare count 484, 1.00% of 48345 placed cells (from 0.8 to 1.5%)
   PASS spare flops by clock: axi_clk 1, clk 37
   PASS spare reach: farthest point of the rows (208.1, 164.8) um is 24.7 um from the nearest of 33 clusters, at most 25
   PASS outline 1.4 to 1, chains within 5%, fill-stage flops in the middle third, pin edges, by scripts/check_floorplan: outline 232.47 x 166.05 um, 1.400 to 1; chains 1347 to 1348 flops, 0.07% apart
   check_targets: 0 failures, 7 s

Measured on the same DEF, points of the rows every 2 um outside the macros:
four spare clusters lie within 50 um of 88.4% of the points and within
75.5 um of every point (the south-west corner of the core). A0's DEF gives
88.2% and 75.7 um.

Path classes
------------

Worst setup slack in ps at SS, ``scan_en`` held at 0, flow's parasitics.
Failing ends in parentheses. Paths through the macros rest on their
typical-only Liberty and are estimates.

=====================================  ===========  ===========  ===========  ===========  ===========
Class                                  A0, 1,250    B2, 1,250    A0, 1,000    B2, 1,000    1g, 1,000
=====================================  ===========  ===========  ===========  ===========  ===========
``walk_rsp_id`` into walk response     +113.9       +113.9       -0.1 (1)     -0.1 (1)     +52.6
1 GB clock-gate enable                 +259.0       +78.0        +9.0         -172.0 (1)   +120.3
1 GB valid bits                        +335.3       +134.6       +85.3        -115.4 (16)  +170.1
c+1 macro inputs (256x128)             +252.2       +175.7       +2.2         -74.3 (8)    +163.1
Macro read to c+2 compare              +578.8       (not timed)  +328.8       +332.7       +311.4
c+2 compare registers, any start       +466.4       +466.1       +216.4       +216.1       +207.5
c+4 into response registers            +297.4       +295.6       +47.8        +45.6        +191.7
c+4 into pseudo-LRU state              +322.2       +320.5       +72.2        +70.5        +129.3
Walker ``read_address``                +173.8       +173.8       -76.2 (63)   -76.2 (63)   +77.3
Walk cache valid bits                  +202.4       +200.1       -47.6 (122)  -49.9 (127)  +73.4
Guest-to-host cache valid bits         +231.1       +230.2       -18.9 (39)   -19.8 (42)   +111.7
Miss queue ``done_request``            +220.9       +143.7       -29.1 (18)   -106.3 (56)  +69.5
Counters                               +204.0       +166.8       -46.0 (9)    -83.2 (64)   +115.9
``axi_rdata`` registers                +623.2       +240.3       +348.2       -9.7 (1)     +412.3
AXI4-Lite outputs                      +1,121.9     +1,121.9     +846.9       +846.9       +841.6
Walk port outputs                      +200.1       +200.1       +86.1        +86.1        +115.3
Fill bus outputs                       +279.8       +275.7       +154.8       +150.7       +155.1
=====================================  ===========  ===========  ===========  ===========  ===========

Register-to-register classes lose exactly 250 ps, and port classes 250 ps
less the cut in their outside delay (114 ps at the walk port inputs, 275 ps
on ``axi_clk`` at the AXI4-Lite ports).

Not checked
-----------

The sign-off run of the 1g layout had not finished when this record was
written, so its setup and hold per corner, power and drop are not here. The
plan's power and drop for the grade are estimates scaled from A0. Hold of
the 800 MHz layouts was not timed at 1 GHz, and the study did not run the
equivalence tool or the bench on the 1g netlist.
