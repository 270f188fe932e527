B1 release run
==============

``signoff run signoff/mmu-b1.toml --release`` on the B1 layout of
``signoff_b1_3.rst`` (the B1 patch of d894e03 on A0's layout of
``signoff_8.rst``), with the frozen exception list of f00c026 and the
``mmu-b1`` figures of ``runs/signoff.csv``, run from the project's folder,
66 minutes at ``-j 5``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mmu-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Against ``signoff_b1_3.rst``, the frozen check now passes with the eight new
flops listed, lock compares the limits with the locked copy, and record
finds every main figure within 2% of the figures that run wrote. Goals hold
144 cells added (at most 150) and 0 moved (at most 400). Every other check
passed with the same figures: setup +89.6 ps at SS, hold +3.4 ps at FF,
67.4 mW, 1.40% static drop on VDD, 0 DRC markers judged in 82 of 408
windows. Antenna, rebuilt, levels and faults do not apply, as for A0
(``release_a0.rst``).
