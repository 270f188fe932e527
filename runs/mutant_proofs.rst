Surviving mutants 101 and 106
=============================

The sign-off's mutant check leaves four survivors on the RTL of 6c98407. We ran
it again with the bench of b009cad (``--only mutants``, 727 s) and it drew the
same four at the same places. Its prover had stopped after about a minute on
101 and 106, so these two were only argued in the bench notes.

Mutant 101 inverts ``start`` in the logic of ``read_half`` of walker 4, and 106
holds ``held_error`` at 0 in the logic of the page fields of ``result`` in the
GUEST state. In both the mutated register differs from the RTL's for many
cycles, but only in states that the rest of the block ignores. No pairing of
registers holds there, and the equivalence tool found no other relation
between them: it ended undecided on the walk unit (804 s and 931 s) and on one
walker (248 s to 559 s in eight jobs), as the tools' notes list.

We therefore proved both with a model checker on a miter of the RTL and the
patched copy, at one walker on its own clock gate (``make mutant-proofs``).
The view hides ``read_half`` unless the walker is busy and reads in neither
the context nor the hashed format (101), and the page fields of a result with
its fault set (106). The bench notes give the reading of the RTL by which
nothing beyond the walker can show either. The times below come from a machine
at a load average of about 22. An earlier run of the same proofs, with 101's
view showing ``read_half`` in the radix format only, took 122 s and 125 s.

.. code-block:: text

   PROVED mutant_101/mutant.patch against walker_half_view: no output differs (253 s)
   PROVED mutant_106/mutant.patch against walker_result_view: no output differs (170 s)
   FAIL mutant_proof_bad/mutant.patch against walker_result_view: an output differs in step 9 of the miter's global clock

The last line is ``make mutant-proof-bad``, which holds the user permission of
a native leaf at 0 and must fail. It found the difference in 32 s.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - Equivalence tool
     - Model checker
   * - 101
     - argued
     - undecided (walk unit 804 s, walker 401 s)
     - proved, 253 s, invariant found at frame 27
   * - 106
     - argued
     - undecided (walk unit 931 s)
     - proved, 170 s, invariant found at frame 26
   * - bad case
     -
     -
     - differs, 32 s

We also tried 101 on a larger view, walker 4 with the walk arbiter and the
walk response at 6 walkers, the other five walkers' read signals free. It
would have replaced the reading of the walk response by a proof. The model
checker reached 30 frames in 1,501 s with no difference and no invariant, and
the script failed it as undecided, so the view was not kept.

Not checked:

- The proofs start both designs from zeros, as the sign-off's mutant proof
  does, not from every power-up state.
- The reading of the RTL beyond the views (walk response, miss queue, lookup
  pipeline) was done by hand. No proof of the walk unit decided.
- CI runs both targets since f7f4962; the times above are from the runs
  before that.
