Power grid: strap-to-strap vias and bump pads
=============================================

The third sign-off run (``signoff_3.rst``, RTL 718c675) failed the static
drop on VDD and two DRC rules, all in the power grid:

.. code-block:: text

   fail drop/VDD: 5.5806 % (at most 2.5), 39.1 mV at clkbuf_leaf_173_clk (207.684, 164.43)
   fail rule/M6.W.2: 275 of 'Max. vertical width of M6 : 640nm' at (109.38, 149.88) ...
   fail rule/V7.M7.EN.1: 53 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Cause
-----

The grid joined the M5 straps to the M8 mesh with one stacked via at each
crossing, through M6 and M7 landings of the M5 strap's width and the M8
strap's height (1.6 um). That landing is over the 0.64 um that M6 allows
across its direction, and its V7 cuts fill it from edge to edge, hence both
rules.

The stacks also explain most of the drop. The grid generator leaves a stack
out wherever the other net's M6 strap lies under the M8 strap, and with M6
every 5.4 um and M8 every 6.4 um that happens on about two M8 straps in five.
In the north band east of x = 140 um, the VDD mesh had its last stacks at
y = 140 um, so the top 25 um, over the small macros and the walkers, drew
their current along the M5 and M6 straps. On top of that, each assumed bump
fed one 1.6 um square of one M9 strap. The strap next to the top row of VDD
bumps carried the bump's current alone (3.9 mA, 3.7 mV in its first 5 um):

.. code-block:: text

   M9,179.1930,126.7390,M9,179.1930,127.1950,3.935e-03
   M9,179.1930,128.1070,M9,179.1930,133.1390,2.901e-03

VSS passed (12.9 mV), because its top row of bumps lies 14 um from the north
edge.

Fix
---

- ``flow/power_grid.tcl``: new M7 straps (0.544 um, each net every
  10.8 um), and each via layer joins straps of two adjacent layers, M5 to
  M6, M6 to M7, M7 to M8 and M8 to M9, with cut pitches of 0.078 um on V6
  and V7 and 0.114 um on V8. No stack remains, and every M7 and M8 crossing
  has its 7 x 25 cut array.
- The M8 and M9 straps are 1.92 um wide instead of 1.6, at the same 6.4 um
  pitch, which adds a fifth to the mesh's conductance and keeps 1.28 um
  between straps.
- ``scripts/power_sources``: the assumed bump is a 16 um square pad, half
  the 35 um between neighbouring VDD and VSS bumps. It feeds every M9 strap
  of its net that lies wholly under it (two or three), along its full height,
  in squares of the strap's width. The pads remain one per rail every 50 um
  at the same centres. ``signoff/mmu.toml`` holds the 480 feed points that
  the script writes from the final DEF.

The plan's sheet solve, with the routed power map and 0.40 ohm per square,
gave 6.1 mV for the mesh and 11.3 mV in all over a small macro
(``doc/plan.rst``, Power grid). Three small clips of the new GDS (the north
band, the middle band and the west strip) ran through the kit's deck first
and showed neither rule.

Results
-------

The flow was rebuilt from the floorplan to GDS, then
``signoff run signoff/mmu.toml --only power,ir,grid,drc,routing,macros``
ran into ``build/signoff/grid``:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 106 s
   PASS  macros       11 of 11 items passed, 115 s
   PASS  power        4 of 4 items passed, 1137 s
   PASS  routing      6 of 6 items passed, 1172 s
   pass drop/VDD: 1.3236 % (at most 2.5), 9.26 mV at u_walk_unit.u_walk_cache.u_sram_high.u_macro (197.67, 154.128)
   pass drop/VSS: 0.83229 % (at most 2.5), 5.83 mV at u_walk_unit.u_host_cache.u_sram_low.u_macro (180.95, 153.744)
   fail pending/drop/VDD: nothing fails under the pending row mmu:ir:drop/VDD: remove the row
   fail pending/rule/M6.W.2: nothing fails under the pending row mmu:drc:rule/M6.W.2: remove the row
   fail pending/rule/V7.M7.EN.1: nothing fails under the pending row mmu:drc:rule/V7.M7.EN.1: remove the row
   note: 87811 markers lie in 14 rules that stock blocks break too, and are not judged

The verdict was SIGNOFF FAIL only because the three pending rows for these
items still stood; they are now removed. The deck found no marker outside the
rules that stock blocks break. The stock markers grew from 52,182 to 87,811,
mostly V7.M8.AUX.2 and the new V6.M7.AUX.2 of the via arrays under the M7
and M8 straps. The worst VDD point is now over the walk cache's high macro
at (197.7, 154.1), 9.3 mV. In the table, the drop, power and DRC figures before
are those of ``signoff_3``, and the flow's figures before are those of the
routed layout at the head of the flow before this change.

==============================  ==========================  ==========================
Figure                          Before                      After
==============================  ==========================  ==========================
Static drop, VDD                39.1 mV (5.58 %)            9.3 mV (1.32 %)
Static drop, VSS                12.9 mV (1.85 %)            5.8 mV (0.83 %)
Power (TT), cells               66.0 mW, 9.8 mW             67.4 mW, 11.1 mW
DRC, M6.W.2                     275                         0
DRC, V7.M7.EN.1                 53                          0
DRC windows                     82 of 408                   82 of 408
Router violations               0                           0
Setup, flow, SS                 +124.3 ps                   +47.0 ps
Hold, flow                      +6.4 ps                     +6.8 ps
Cells, utilization              48,404, 54.6 %              48,118, 54.7 %
==============================  ==========================  ==========================

Setup at the final stage fell from +124.3 to +47.0 ps, and already after the
clock tree from +111.6 to +52.2 ps. The worst path is a walker's page
compare, with 50 ps of clock skew against it (launch 294.8 ps, capture
244.1 ps). The M7 straps take about 13% of the M7 tracks, which the clock
tree also uses; we have not separated that from the tree builder's own
variation.

Not checked, and still failing
------------------------------

``scripts/check_floorplan`` fails on this layout with ``FAIL supply wires on
['M7']``, because its list of supply layers predates the M7 straps. The list
must take M7 before that check passes again.


This run covered only the grid, macros, power, drop, routing and DRC groups.
Sign-off timing on extracted parasitics, LVS and the electrical checks were
not run on this layout, so the timing figures above are the flow's. Of the
project's own scripts, only the feed-point check ran (it passed, and its bad
case failed as it must). DRC covers the windows that sign-off draws, not the
whole die. The cells' power rose from 9.8 to 11.1 mW while the testbench that
gives the workload was being changed in the checkout, and we have not
separated that from the new layout.
