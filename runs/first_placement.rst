First placement: channels, congestion and pin access
====================================================

The first placement of the real RTL decided whether the band of facing SRAM
pairs leaves enough room in its channels. The plan had derived channels of
15.5 um from a cell area of 8,000 um2; the netlist came out smaller, so the
core and with it the channels shrank.

=================================  ===================  ===================
Figure                             4 walkers (b7ee39e)  6 walkers (718c675)
=================================  ===================  ===================
Placed cells                       36,548               41,973
Cell area                          6,243 um2            7,074 um2
Die                                227.93 x 162.81 um   232.47 x 166.05 um
Band channel                       13.0 um              14.1 um
Setup WNS at SS, before repair     -368.5 ps            -258.6 ps
Setup WNS at SS, after repair      +139.8 ps            +165.7 ps
SLVT share                         3.3%                 4.5%
Tightest routing demand            109%                 118%
=================================  ===================  ===================

The tightest demand is the trial global route's estimate at placement
(the layout tool's routability report), against what detailed routing fills with ease.
At four walkers it sat beside the guest-to-host cache macros; at six it is at
(151.6, 160.7) um in the north strip, also beside the small macros, where 1%
of the die asks for over 100%. At global route of the same layout, 304 of
the 312 gcell edges over their adjusted capacity lie in the north strip
(above y = 125 um), among the walkers, and only 8 in the band's height; the
channels are not where routing is short.

Before repair every failing endpoint was in the walk unit (walker state to
read address, walk-cache probe valid, the counter increment); the lookup
pipeline had +565 ps from macro read to the compare register and +534 ps on
the response ports. The repair at placement closes the walk unit's paths with
buffering and sizing alone, so we left the RTL as it is.

Pin access on the macro edges in the channels, the risk that the statement of
work names first, was judged at detailed routing: the routed layout of the
third sign-off run (runs/signoff_3.rst) has no router violation and no open,
with 0 overflow at global route (312 gcell edges over their adjusted
capacity, none over their tracks).
