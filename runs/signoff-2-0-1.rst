=====================================================
signoff-2-0-1: release 2.0 at 888 ps, make signoff
=====================================================

``make signoff`` on commit f1e0269 (the merge of the closure work; the
documents changed after it, the build inputs did not) rebuilt both levels
from the sources at 888 ps in ``build/`` with 8 threads, ran each level's
whole sign-off and then the project's own checks. Its first sign-off pass
failed the ``record`` check at both levels, since ``runs/signoff.csv`` still
held release 1.2's figures, and the top's ``levels`` check with it. The
figures were then written from the two reports (``make record-figures``,
commits 4e1b359 and 4e72d33) and the whole sign-off of each level ran again
on the same layouts: ``signoff run signoff/rce_lane.toml -j 8``, then
``signoff run signoff/osorno_rce.toml -j 8``.

Verdicts of the second pass:

.. code-block:: text

   SIGNOFF OPEN rce_lane (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN osorno_rce (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt

Every open item is a row of ``signoff/pending``: the bench run
``clears_aligned`` fails on the locked testbench (no clear lands as
Re-initialization example 1, ``clears-888-1``), and coverage, the mutant
draw and its gate-level copies refuse to run while it fails; the top's
``levels`` item is open because the lane's verdict is. Every layout check
passed at both levels (placement, size, structure, grid, equivalence,
crossings, electrical, slack, corners, routing, LVS, DRC, power, IR, clocks,
SDC, goals; the top's macros and faults too).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``rce_lane``
     - ``osorno_rce``
   * - setup, hold (worst of every mode and corner)
     - +29.5 ps, +3.6 ps
     - +27.9 ps, +3.4 ps
   * - power at the workload, TT
     - 6.91 mW
     - 85.3 mW
   * - static IR drop
     - 0.21%
     - 0.45%
   * - synthesized cells, placed cells
     - 25,329, 28,530
     - 21,606, 27,745
   * - wire length
     - 197,192 um
     - 380,404 um

The project's own checks (``make -k measure ...`` inside ``make
signoff``):

* flat timing: func SS setup +24.5 ps, hold at FF +3.5 ps; shift SS +234.8
  ps, FF hold +3.5 ps;
* lane alone: ``lclk`` insertion 252.5 ps and skew 24.2 ps, ``rclk`` 154.1
  and 10.5 ps; gate spread 2.0 ps (``lclk``), 0.2 ps (``rclk``); 97.7% of
  registers gated; SLVT 2.9%; utilization 55.4%;
* top: per-lane skew 71.4 to 78.3 ps, latest lane sink 318.5 ps; ``aclk``
  324.5 ps and 43.4 ps; gate spread ``aclk`` 3.1, ``lclk0`` to ``lclk3``
  10.0, 12.4, 9.0, 3.8 ps, and ``rclk`` **25.1 ps against 25 ps (FAIL)**;
  90.7% gated at the top; SLVT 7.3% (wrong: the same layout, rebuilt in
  ``signoff-2-0-2``, reads 10.4%); channels 5.95 to 6.14 um;
* scan flush of all 5 lane and 27 top chains, the four-state reset check on
  both RTLs and netlists, the top's equivalence job (EQUIVALENT, and its bad
  case rejected), the slot model and its bad case, the gating check with no
  named misses and both of its mutants rejected, and every
  ``check-scripts-bad`` case: passed.

``make signoff`` therefore ended with exit 2, on ``measure-top``'s gate
spread alone (and on the first pass's ``record``). The ``rclk`` gates are
the top's two ring gates at 179.8 ps and the lanes' at 189.5 (lanes 0 and
3) to 204.9 ps (lanes 1 and 2): the lanes' own ``rclk`` pins lie 15 ps apart.
Three runs with a per-clock gate shift of 30, 40 and 60 ps for ``rclk``
(``build/`` of the closure worktree, commits d46fc4d to f994cbb, reverted in
5f93318) each gave the top's ring gates the same single delay buffer, so the
spread stayed at 25.1 ps. It stays open in the README.

Placed cells by class, lane: synthesized 25,182, hold 563, setup 1,671,
repair 1, port buffers 784, clock tree 304, lockup latches 20, ties 5; top:
21,558, 538, 816, 822, 2,083, 634, 35, 1,259 (flat 141,865).
