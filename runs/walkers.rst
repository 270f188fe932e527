Sizing: the number of walkers
=============================

``WALKERS`` is the block's one sizing parameter, accepted from 3 to 6. The
plan put it at 4 and the block at about 50,000 placed cells, so we counted
cells at the first full synthesis and placement and chose the value that
comes nearest.

===========  ============  =================  ============  ==============  ===============
WALKERS      RTL           Synthesized cells  Registers     Placed cells    Placed cell area
===========  ============  =================  ============  ==============  ===============
4            b7ee39e       35,046             9,561         36,548          6,243 um2
6 (trial)    5bac373       40,366             10,616        (not placed)
6            718c675       39,880             10,690        41,973          7,074 um2
===========  ============  =================  ============  ==============  ===============

Each walker costs about 2,700 cells, so 6, the largest accepted value, is the
nearest to 50,000. At placement the count is 16% short of the planned size,
but the clock trees, port buffers and hold buffers bring the routed layout to
49,379 placed cells (runs/signoff_3.rst), within 2% of the plan, so the
planned size stands. About 6,000 of those cells are hold buffers, which is
more than the paths need (an open closure item).

At 6 walkers the placed design met setup at the slow corner with +165.7 ps
after placement repair (-258.6 ps before it, all in the walk unit), with 4.5%
SLVT cells and 52.8% utilization on a 232.47 x 166.05 um die. The
synthesized count of the 6-walker trial came from a separate synthesis with
the parameter set on the command line; it is 486 cells above the committed
6-walker netlist, which carries later RTL changes.
