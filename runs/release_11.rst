Release runs of 1.1
===================

``signoff run signoff/mmu.toml --release``, ``signoff/mmu-b1.toml
--release`` and ``signoff/mmu-b2.toml --release``, run from the project's
folder with commit 6ea885c checked out and ``runs/signoff.csv`` as the
clean clone's run wrote it (committed in b64675e), so that lock and record
are judged. A0 ran on the project's own build, whose routed DEF has the
SHA-256 of the clean clone's (b478280c); B1 and B2 ran on the clean clone's
layouts of ``signoff_11.rst`` through ``-D build=`` and ``-D a0=`` or
``-D b1=``. The three ran side by side, A0 at ``-j 3`` for 107 minutes, B1
and B2 at ``-j 4`` for 87 and 89 minutes:

.. code-block:: text

   SIGNOFF PASS mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mmu-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mmu-b2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Against ``signoff_11.rst``, lock passed on each level (the limits equal the
locked copy) and record passed (every main figure within 2% of
``runs/signoff.csv``). Every other check passed with the figures of that
run. Frozen, antenna, rebuilt, levels and faults do not apply to A0;
antenna, rebuilt, levels and faults do not apply to B1 and B2.

The equivalence tool
--------------------

``make b1-equiv b2-equiv`` on the clean clone's layouts:

.. code-block:: text

   B1: Verdict: EQUIVALENT (exit 0)
   B2: Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   B2, reset named (rst_n, axi_aresetn, 8 cycles), 1,200 s:
       Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1168 s

The tool proved B1's routed netlist equal to the B1 RTL and found no
answer for B2's, with and without the reset named. Its diagnosis of the
first try reads ``runs made paired registers differ, but no port showed
it; 1188 registers of the golden stayed unknown``. The cause was not found
in this session. B2 differs from B1, which the tool proves, in that its new
register is a spare flop under the spare's own name, with its next state built
from spares, and in that several spare networks carry the complement of
the cell they replace, so the hints of the B2 synthesis may pair little of
the patched cone. An undecided proof is no pass: ``signoff/pending`` holds
it. The sign-off command's own proofs of the same netlist passed in both
runs: equiv against the resynthesized B2 netlist and rtl against the B2
RTL, with the bench passing on the routed netlist at gate level (gatesim).
