Release 1.4
===========

Release 1.4 mends three RTL faults and the reference of the AXI4-Lite
budgets, and lays every level out anew (``relayout.rst``). Answers smaller
than their guest leaf carry ``rsp_use_once``, B1 drops every hit of a lookup
whose 1 GB compare follows the clear of a marked refill, ``axi_bvalid`` and
``axi_rvalid`` fall at the first ``axi_clk`` edge that samples
``axi_aresetn`` low, and the AXI4-Lite budgets count from ``clk``'s mean
arrival, widened by the gap to ``axi_clk`` at each corner. Each fault has a
bench case that fails on the RTL without its mend (``doc/design_review.rst``,
rows 68 to 70): ``splintered_pages``, ``b1_giga_window`` with
``b2_giga_window``, and ``axi_reset``.

Release runs
------------

``make signoff SIGNOFF_MODE=--release THREADS=8`` on a clean clone of
bdef43f, in a folder where the sign-off command finds the lock, rebuilt the
four layouts and ran every level's sign-off with ``--release`` together with
the project's checks. It took 103 minutes, beside CI for the first nine, and
ended with status 0:

.. code-block:: text

   SIGNOFF PASS mmu-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mmu-1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mmu-b2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock and record passed on each level, with 16 of 16 figures equal to the
committed rows of ``runs/signoff.csv``. The routed DEFs have the SHA-256 of
``signoff_17.rst``'s: A0 4f4a2937, B1 dca9c06e, B2 ba6b6310 and 1g
a0d3e376. The bench check passed 16 of 16 items on every level, with
``b1_giga_window`` in B1's, B2's and 1g's lists and ``b2_giga_window`` in
B2's and 1g's. Each level's mutant check caught 29 of 30 and 17 of 20, with
the same four survivors as before. The scan flush, four-state, targets,
floorplan, power-source and frozen-grid checks passed, and the equivalence
tool proved A0's and 1g's routed netlists EQUIVALENT.

RTL simulation of the twelve bench runs took 11.7 s on A0, 15.3 s on B1,
28.4 s on B2 and 34.6 s on 1g, with two sign-offs at work. 1g's is near
the 40 s that the sign-off command advises.

The commits after bdef43f change records and documents only, so the
release commit holds the sources of these runs. B1's and B2's equivalence
proofs are not part of ``make signoff``; they gave EQUIVALENT on the same
layouts in ``signoff_17.rst``.

CI
--

``bash .ci/run`` with an empty ``HOME`` passed in a clean clone of bdef43f
in 8 minutes 38 s, beside this run's layout builds.
