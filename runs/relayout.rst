Every level laid out anew for three RTL faults and the AXI4-Lite reference
==========================================================================

Three RTL faults reach every laid-out level: answers for a guest page on
smaller host pages carried no ``rsp_use_once`` (every level), a lookup of a
doubled page accepted in cycle r-6 of a marked walk that empties the 1 GB
array got the stale smaller entry (B1, B2 and 1g), and ``axi_bvalid`` and
``axi_rvalid`` stayed high for two ``axi_clk`` edges after ``axi_aresetn``
fell (every level). The AXI4-Lite budgets also counted from the mean arrival
of ``axi_clk``, which a chip that balances the pair against ``clk`` does not
give. A0 and 1g were laid out from synthesis, and the B1 and B2 ECOs ran on
the new A0 base, three times in all. Each layout was judged by sign-off's
timing checks alone (``signoff run --only``), at 8 threads.

First layout: input hold under the margin
-----------------------------------------

The AXI4-Lite budgets now count from ``clk``'s mean arrival and are widened
by the gap to ``axi_clk``'s (``constraints/mmu_axi_phase.sdc``). Sign-off
read the gap at 10.4 ps at FF and 23.1 ps at SS, and the AXI4-Lite inputs
kept +13.2 ps of hold at worst (``axi_awaddr[5]``). A0 took 1g's input
settings, the reference register chosen on wires and inputs held 6 ps more.
Still, two clk inputs ended under the 5 ps margin:

.. code-block:: text

   slack min hold 0.003587 u_lookup.u_select64k.page[35]$_DFFE_PP_/D  u_lookup.u_tlb64k_way1.page[35]$_DFFE_PP_/QN
   slack min hold 0.004371 u_inv_queue.accepted_vpn[21]$_DFFE_PP_/D   inv_ea[33]
   slack min hold 0.004395 u_walk_unit.u_walk_response.line[141]$_DFFE_PP_/SI  scan_in[7]

A session on the flow's databases gave ``inv_ea[33]`` +12.0 ps at global
routing, +9.5 ps on the final extraction, and sign-off +4.4 ps. Sign-off's
reference register for ``clk`` (``u_lookup.u_tlb1g.entry_tag[9][12]``) sits
behind two clock gates with 14 ps between its early and late arrival, and
an input launches from the early one. The internal path lost 1.8 ps between
the flow's final timing and sign-off's. The hold margin went to 7 ps and the
input margin to 8 ps (``flow/settings.tcl``).

Second layout: the B1 patch search closed a loop
------------------------------------------------

With the larger margins A0 gave +111.7 ps of setup and +6.4 ps of hold at
sign-off, and +9.0 ps on inputs (``scan_in[2]``). The first mend of the
r-6 window moved the 1 GB clear to the refill's c+1 slot and let the
refill's entry win over it in A0's 1 GB array. ``scripts/eco_patch`` then
rebuilt the clear for the sixteen entries in 216 cells and stopped:

.. code-block:: text

   move: every reader of A0 net _26821_ takes the complement of B1 net _26403_, mending 16 endpoints with 216 new cells
   build/flow/9_final.v: combinational loop through 9 cells, such as ['_56709_', '_56710_', '_56713_', '_56714_', 'eco_cell_228']

A0's 1 GB array went back to its released form, and B1 instead drops every
hit of the lookup whose 1 GB compare follows the clear (two flops and an OR
gate, ``eco/b1_rtl.patch``).

Third layout: the B2 splice
---------------------------

The B1 ECO on the third A0 base added 141 cells (10 flops), removed 2,
resized 1 and moved none. B2's metal-only ECO routed its 144 changed nets in
a session of their own, and the finish stage found 59 wiring faults on
``eco_net_15``, which took over a freed M6 wire. The router
had reached the pin that stands for the wire's cut-back M5 end 4 nm short of
the via centre, and the splice joins wiring only at centre lines. With the
joint added the M5 shape was 55 nm long, a least-area violation. The splice
now adds the joint and an M5 patch of the least area (``scripts/hold_wiring``),
and B2 closed with 77 spares, no cell added, removed, resized or moved, and
M6 to M9 and V5 to V8 held.

The flow's finish stage still counts one slew of 324.7 ps against 320 ps on
``spare_11_aoi21_1/A1``, a long wire from ``u_config.u_regs.u_counters.counts[2]``
that the spare mapper could not ease with a free buffer. Sign-off's own
extraction reads 300.1 ps there, and its electrical check passes.

Figures
-------

Sign-off's figures at the third layout (``--only slack`` and the checks
named), func and shift alike, hold at FF:

=====  ===============  ============  ===============================  ================
Level  Setup SS         Hold          Worst port hold                  AXI4-Lite input
=====  ===============  ============  ===============================  ================
A0     +100.9 ps        +5.3 ps       +5.3 ps, ``scan_in[2]``          +19.1 ps
B1     +79.7 ps         +6.1 ps       +7.0 ps, ``scan_in[2]``          +19.1 ps
B2     +79.4 ps         +5.5 ps       +5.5 ps, ``scan_in[2]``          +19.2 ps
1g     +37.4 ps         +6.7 ps       +12.5 ps, ``fill_in_data[52]``   +26.3 ps
=====  ===============  ============  ===============================  ================

Not checked here: everything but timing, crossings (A0), frozen (B1, B2)
and electrical (B2). ``signoff_16.rst`` runs every check on these layouts.
