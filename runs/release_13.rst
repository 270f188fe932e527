Release 1.3
===========

Release 1.3 closes four items that release 1.2 left open on B2 and the
1 GHz grade, and signs off all four levels again. B2's routed netlist is
now proved equal to its RTL (``b2_equiv.rst``), B2's bench checks the
switch of ``CTRL.DOUBLE_HIT_OFF`` at the cycle that the specification
gives (tb README of the B2 copy), mutants 101 and 106 are proved
(``mutant_proofs.rst``), and 1g's inputs keep the flow's hold margin
(``signoff_1g_3.rst``). A0's, B1's and B2's routed layouts are those of
release 1.2; 1g has a new one.

Release runs
------------

``make signoff SIGNOFF_MODE=--release`` on a clean clone of e71f7f3, in a
folder where the sign-off command finds the lock, ran every level's
sign-off with ``--release`` together with the project's checks
(``signoff_15.rst``). It took 81 minutes and ended with status 0:

.. code-block:: text

   SIGNOFF PASS mmu-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mmu-1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mmu-b2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock and record passed on each level (18 of 18 figures equal to the
committed rows of ``runs/signoff.csv``). The routed DEFs have the SHA-256
of release 1.2's for A0 (b478280c), B1 (754e8447) and B2 (c32725bf), and
1g's is 456f8d20, the layout of ``signoff_1g_3.rst``, new because its flow
now holds inputs to the margin. On B2 the frozen check passed 14 of 14
items against B1's layout and the goals of no cell added, removed,
resized or moved held; B2 and 1g ran the new B2 bench (16 of 16 items).
Each level's mutant check caught 29 of 30 and 17 of 20, with the same four
survivors as before. The commits after e71f7f3 change records and
documents only, so the release commit holds the sources of these runs.

A first round of release runs, of B2 (135 minutes) and 1g (121 minutes),
also gave SIGNOFF PASS with lock and record judged, at commits of a first
history of this work that was not kept (447ae98 and 4efb84c;
``runs/README.rst``, Commits that were not kept). The runs above replace
them.

Port hold of every level
------------------------

Worst hold slack of a path from or to a port, at FF, from each level's
sign-off timing table in ``signoff_15.rst``, which says how it was read.
Func and shift give the same paths and figures.

=====  ========  ===================================================
Level  Slack     Path
=====  ========  ===================================================
A0     +5.2 ps   ``axi_wdata[2]`` to ``u_config.u_axi_slave``
                 ``.write_data[2]``
B1     +5.4 ps   the same path
B2     +5.4 ps   the same path
1g     +7.4 ps   ``inv_context[7]`` to ``u_inv_queue``
                 ``.accepted_context[7]``
=====  ========  ===================================================

The first round read the same figures: A0 from ``release_12.rst``, B1 from
a ``signoff run --only slack`` on B1's layout, B2 and 1g from their first
release runs.

Dry runs of make
----------------

The content stamps were written as the Makefile was read, so ``make -n``
after an edit wrote the new sum, and if the edit was then undone the next
make redid the stage. The stamps are now named by the sum of their
sources and made by a rule of their own (c2fb879). In the clone of
``signoff_15.rst``, after its run, with a comment added to
``flow/finish.tcl``:

.. code-block:: text

   $ make -n 1g-gds        # before the edit
   make[1]: Nothing to be done for 'gds'.
   $ echo "# dry-run probe" >> flow/finish.tcl
   $ make -n 1g-gds        # lists the finish stage (flow/finish.tcl)
   $ find build -newer MARK -type f      # MARK made before the first make -n
   (nothing)
   $ git checkout flow/finish.tcl
   $ make 1g-gds
   make[1]: Nothing to be done for 'gds'.
   $ find build -newer MARK -type f
   (nothing)
