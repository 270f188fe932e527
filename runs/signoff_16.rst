Sixteenth sign-off run, four levels on the new layouts
======================================================

``make signoff THREADS=8`` (recording mode) on a clean clone of 347d903, in
a folder where the sign-off command finds the project's lock. It rebuilt A0
and 1g from synthesis, the B1 ECO and B2's metal-only ECO on them, ran the
four sign-off runs two at a time with the project's checks and built every
level's views. It ended with status 0 after 4,779 s (80 minutes), with CI
and a bench run at work beside it. The release bars (``--release``) were not
run on these layouts.

.. code-block:: text

   SIGNOFF PASS mmu-b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mmu-b2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lock passed on every level. Record wrote the rows of ``runs/signoff.csv``
and compared nothing, as recording mode does.

=====  ==========  ========  =======================  ===========  =========
Level  Setup SS    Hold FF   Worst port hold, FF      Cell area    Power TT
=====  ==========  ========  =======================  ===========  =========
A0     +100.9 ps   +5.3 ps   +5.3 ps, ``scan_in[2]``  7,743 um2    67.6 mW
B1     +79.7 ps    +6.1 ps   +7.0 ps, ``scan_in[2]``  7,759 um2    67.6 mW
B2     +79.4 ps    +5.5 ps   +5.5 ps, ``scan_in[2]``  7,759 um2    67.6 mW
1g     +37.4 ps    +6.7 ps   +12.5 ps,                7,736 um2    83.4 mW
                             ``fill_in_data[52]``
=====  ==========  ========  =======================  ===========  =========

The port hold column is from the same layouts' timing runs in
``relayout.rst``, which this run rebuilt unchanged. Power figures rest on
the SRAMs' typical-only models and are estimates.

The bench on B1 in this run is the one before the case for the lookup in
r-6 of a marked refill; that case was not finished and is not in the tree.
The mutant proofs failed in CI on this commit, because mutant 101's patch
applied one line off after the walker changed; the patch is regenerated
and both proofs pass again.
