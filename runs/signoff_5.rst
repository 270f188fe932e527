Fifth whole sign-off run
========================

The RTL after the second review of the plan (6c98407: ``rsp_use_once``, the
splintered-page flag and the later reset of the configuration registers),
with the bench of a3e45f5, through ``make signoff`` (49 minutes at
``-j 12``). The flow was rebuilt from synthesis for the new RTL. 27 checks
passed, and the verdict was SIGNOFF FAIL on one item:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 102 s
           fail bench/runs: 18 runs (at most 12)

The five cases of the review and the rewritten ``stale_after_handshake``
case had each been added as a run of its own, which took design.json to
eighteen runs. Sign-off allows twelve, because gate-level simulation and
mutants repeat every run. The bench now takes a list of scenarios in one
run (``+test=inv_race,queued_walk_inv,use_once,stale_after_handshake``), each
from the same clean start as a run of its own, and design.json is back at
twelve runs with every scenario in one of them (bench 5b3d953). The sixth run
checks that.

Every other check passed: bench (with eighteen runs), coverage, mutants
(the same four survivors as in the fourth run: 10, 99, 101 and 106),
gate-level simulation, equivalence, the RTL match, structure, crossings,
timing in both modes at every corner, clocks, electrical, grid, routing, LVS,
power, static drop and DRC on 82 of 408 windows. The project's own scripts
passed on the final netlist and DEF: feed points, floorplan, scan flush
(1,341 to 1,342 flops a chain), the four-state check and the targets.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Setup slack, worst corner              +119.4 ps
Hold slack, worst corner               +8.2 ps
Power (TT)                             67.4 mW
Placed cells, cell area                50,167, 7,902 um2
Synthesized cells                      40,242
SLVT share                             3.2 %
Hit latency, throughput                5 cycles, 1.0 lookup per cycle
=====================================  ===============================

Setup at the slow corner came back from +57.8 ps in the fourth run to
+119.4 ps. The new RTL changed synthesis and so the whole placement; which
part of that moved the worst path was not analysed, so the gain is not
counted on as margin.
