Fifteenth sign-off run, four levels in release mode
===================================================

``make signoff SIGNOFF_MODE=--release`` on a clean clone of e71f7f3, in a
folder where the sign-off command finds the project's lock, so that each
level's run also judged the lock and the figures committed in
``runs/signoff.csv``. e71f7f3 holds release 1.3's sources: the 1g flow
that holds inputs to the margin, the content stamps that a dry run leaves
alone, B2's bench to its specification, the B2 proof job with the spare
mapping, and the mutant proofs. The commits after it change records and
documents only.

``make signoff`` built the four layouts from synthesis at 8 threads, one
after the other, then ran the four sign-off runs two at a time (``-j 5``
each, ``--release``) with the project's checks, and built every level's
views. It ended with status 0 after 81 minutes (wall time, from
``/usr/bin/time``): about 10 minutes for the layouts, 33 to 38 minutes for
each pair of sign-off runs, the rest for the checks and views. CI ran in
another clean clone during the first minutes. No other run was at work.

.. code-block:: text

   SIGNOFF PASS mmu-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mmu-1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mmu-b2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock passed on each level (no locked file missing or changed; A0 and 1g
include their locked limits files), and record passed 18 of 18 figures on
each, against the committed rows. The routed DEFs have the SHA-256 of the
released layouts: A0 b478280c, B1 754e8447, B2 c32725bf (release 1.2's)
and 1g 456f8d20 (``signoff_1g_3.rst``).

Checks
------

Sign-off's own checks passed on every level; among them:

- bench: 16 of 16 items on each level. B2 and 1g ran the B2 bench with its
  new cases in their runs (``b2_window``, ``b2_second_look``,
  ``b2_replacement``, ``b2_caught_write``). The twelve runs of the RTL
  took 7.9 s (A0), 11.6 s (B1), 21.7 s (B2) and 20.6 s (1g) of
  simulation.
- mutants: 29 of 30 caught (96.7%, 2 others proved equivalent by the
  check, 1 set aside) and 17 of 20 in control logic (85%) on each level.
  The survivors are 10, 99, 101 and 106 in A0, and 10, 99, 100 and 104
  in the B1, B2 and 1g copies, whose patches move the numbers: the same
  four places. 101 and 106 (100 and 104 in the copies) are the two that
  ``make mutant-proofs`` proves (``mutant_proofs.rst``).
- goals on B1 (6 of 6) and B2 (4 of 4), frozen on B1 (8 of 8) and B2
  (14 of 14).
- drc: 0 judged markers in 82 of 408 windows on each level.

The project's checks passed on each level: the 480 feed points, the
floorplan, scan flush (2,758 shift cycles in A0, 2,766 in B1 and B2,
2,760 in 1g), the four-state check of the RTL and the routed netlist, the
targets, the frozen grid of B1 against A0 and of B2 against B1, and the
equivalence tool's proofs of A0's and 1g's routed netlists (EQUIVALENT).
``make b2-equiv THREADS=4`` in the same clone afterwards proved B2's
routed netlist EQUIVALENT in 14 s (``b2_equiv.rst``, On main).

Figures
-------

The figures equal the committed rows of ``runs/signoff.csv``, as record
found.

=====  ==================  ==============  ========================  ===========  ========
Level  Setup SS            Hold FF         Worst port hold, FF       Cell area    Power TT
=====  ==================  ==============  ========================  ===========  ========
A0     +122.0 ps           +5.1 ps         +5.2 ps, ``axi_wdata[2]``  7,634 um2    67.1 mW
B1     +100.4 ps           +5.1 ps         +5.4 ps, ``axi_wdata[2]``  7,649 um2    67.1 mW
B2     +100.3 ps           +5.1 ps         +5.4 ps, ``axi_wdata[2]``  7,649 um2    67.1 mW
1g     +31.7 ps (1.0 ns)   +4.9 ps         +7.4 ps,                  7,741 um2    83.8 mW
                                           ``inv_context[7]``
=====  ==================  ==============  ========================  ===========  ========

Port hold is the least hold slack at FF of a timing-table row whose start
or end is a port, from sign-off's own table of each endpoint's worst path
(``timing/MODE/FF/sta.tsv`` in each level's output), func and shift alike.
``axi_wdata[2]`` ends at ``u_config.u_axi_slave.write_data[2]`` and
``inv_context[7]`` at ``u_inv_queue.accepted_context[7]``. The table
holds one path an endpoint, so a port path to an endpoint whose worst path
starts at a register is not in it. On A0, B1 and B2 every path keeps at
least +5.07 ps, the level's worst hold, so no port path is under the 5 ps
margin. On 1g, 29 endpoints are under +7.4 ps: 28 are scan inputs of flops
(``SI``), which only the previous flop of the chain drives, and the 29th is
``inv_context[7]``'s, so 1g's +7.4 ps is the least of every port path.

The worst hold paths are shift paths inside the block: +5.07 ps into
``u_walk_unit.g_walker[2].u_walker.host_page[37]`` (A0, B1, B2) and
+4.9 ps into ``u_lookup.u_tlb1g.entry_tag[12][4]`` (1g), the same as in
``signoff_12.rst`` and ``signoff_1g_3.rst``.

Views
-----

Each level's views were built from its signed-off layout: GDS, netlist,
SPEF, the mode SDCs, the LEF abstract and Liberty for SS, TT and FF, one
corner a session.
