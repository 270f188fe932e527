Seventh whole sign-off run
==========================

The layout and RTL of the sixth run (6c98407), with the bench of 5f6bfbc,
which adds the case ``walk_cache_write_race`` to the ``inv_race`` run, through
``make signoff`` at commit 795e689 (39 minutes at ``-j 12``). make rebuilt
nothing in the flow. The verdict:

.. code-block:: text

   SIGNOFF PASS mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts passed as in the sixth run. Every figure that
sign-off records equals the sixth run's (``runs/signoff.csv`` is unchanged),
including bench, coverage (100% of lines, 99.6% of branches) and mutants
(29 of 30, 17 of 20, with the same four survivors), so the figures of
``signoff_6.rst`` stand for this run too. The same limits apply: DRC on 82 of
408 windows, and SRAM timing, power and drop as estimates.
