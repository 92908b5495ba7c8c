======================================
lane-signoff-2: the lane is signed off
======================================

``signoff run signoff/rce_lane.toml -j 6`` on the lane rebuilt from commit
900b7e7 with the flow of commit fd02dd6 (``make LEVEL=rce_lane final``; the
layout equals ``lane-route-2``, DEF for DEF). It ended SIGNOFF PASS with 27
checks passed, in 13 minutes. A run just before it, with ``--record``, wrote
``runs/signoff.csv`` and failed only on the two pending rows that the fixed
bench had made stale (``gatesim``, ``record``); both rows were removed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS rce_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner (func, SS)
     - +47.5 ps
   * - hold slack, worst (FF)
     - +8.4 ps
   * - clock latency and skew (lclk, SS)
     - 214.9 ps, 21.0 ps
   * - lines and branches covered
     - 99.0%, 97.5%
   * - mutants caught (all, control)
     - 86.7%, 80.0%
   * - power at the workload (TT)
     - 6.89 mW
   * - static IR drop
     - 0.20%
   * - die and core
     - 134.676 x 69.120 um, 132.516 x 66.960 um (8,873 um2)
   * - cell area and utilization
     - 5,060 um2, 57.4%

Not checked by this run: the deck covered 36 of the die's 98 windows (the
command's sampling), and LVS traced metal to the cells' pins without device
extraction, since the kit has no LVS deck. The mutant draw left 8 survivors
(reset synchronizer stage, the delay clamp below 200, the acknowledge flag,
the probe's reset value, the SRAM window flag, the setup window, the ring's
dirty flag, the error region's enable). The draw passes its bar with them,
and each still needs a better test.
