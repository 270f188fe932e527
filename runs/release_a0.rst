A0 release run
==============

``signoff run signoff/mmu.toml --release`` on the layout of ``signoff_8.rst``
(the project's build of commit 81d24ce's sources, identical figures), run
from the project's folder with commit 2abef0f checked out, 67 minutes at ``-j 5``:

.. code-block:: text

   SIGNOFF PASS mmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against the eighth run, lock and record are now judged and passed: lock
compares the limits with the locked copy, and record finds every main figure
within 2% of ``runs/signoff.csv``. Every other check passed as in
``signoff_8.rst``, with the same figures. Frozen, antenna, rebuilt, levels
and faults do not apply to A0: nothing is frozen, the kit has no antenna
rules, no view is committed for comparison, the block has no hardened
partitions, and no fault is listed.
