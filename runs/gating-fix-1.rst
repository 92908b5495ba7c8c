==========================================================
gating-fix-1: the lane's error and capture staging enables
==========================================================

The lane's reset synchronizer asserts ``rst_n`` asynchronously and releases
it on the second ``lclk`` edge. The enable registers in ``lane_clocks`` had
no reset term for the error and capture staging regions. At the first edge
after a reset lands, the cycle counter clears, but ``error_en`` and
``capture_stage_en`` still load from the counter's old value and the probe's
busy flag. A reset that lands in count cycles 4 to 8 therefore leaves the
error region enabled for one more edge, and one that lands in cycle 1 of an
armed count does the same to the capture staging region. The gating rule
accepts the edge on which the reset lands, because the enable was set before
it came, but not the edge after. The status run resets lanes 0 and 2 ten
times each, and five of those resets hit such a cycle at 0.888 ns.

The fix (commit b8ef96c) clears both enables while ``rst_n`` is low. Neither
region has a reset of its own, so neither needs its clock during reset. The
regions whose registers take a synchronous reset keep their enables forced
on as before. After release the counter starts at 0 as before, so the error
window opens in cycle 5 and the staging edge falls in count cycle 2. The
fixed latencies are unchanged. The clearing is written as its own ``if``
after the enable assignments and not folded into each expression. We did
this to keep the error enable's line as ``tests/gating/cases/mutant111_error.patch``
expects it, so that the mutant still applies. The same commit removes
``GATING_LANE_RESET_MISSES`` from the Makefile's ``signoff`` target and the
``gating-rule`` row from ``signoff/pending``, which is now empty.

Commands, with lane clocks at 0.888 ns:

.. code-block:: text

   make gating-check GATING_KNOWN_MISSES= GATING_NAME=before    # on 82e260e
   make gating-check GATING_KNOWN_MISSES=                       # on b8ef96c
   make gating-check-bad
   signoff run signoff/rce_lane.toml --only lock,design,bench,coverage -j 4 --out build/so_lane
   signoff run signoff/osorno_rce.toml --only lock,design,bench -j 4 --out build/so_top
   make -k reset-check

The two sign-off runs were also made on 82e260e (``build/so_lane_base``
and ``build/so_top_base``), and ``make reset-check-rtl`` on that commit's
RTL (``build/tests_base``). The gating summaries are in
``build/tests/gating/before`` and ``build/tests/gating/release``, and the
mutants' runs in ``build/tests/gating-bad``.

Results
=======

The summary of the gating check on 82e260e ended with these misses:

.. code-block:: text

   status: lane.error count_5_to_9_or_probe in u_lane0, 2 cycles, first at 3258.783 ns
   status: lane.error count_5_to_9_or_probe in u_lane2, 2 cycles, first at 3218.921 ns
   status: lane.capture_stage count_2 in u_lane2, 1 cycles, first at 1352.375 ns
   gating check: FAIL

On b8ef96c every run of the check has no failure and the summary ends with
``gating check: PASS``, also without ``GATING_KNOWN_MISSES`` on the command
line.

.. list-table:: Gating check, all twelve runs, four lanes
   :header-rows: 1

   * - figure
     - 82e260e
     - b8ef96c
   * - status run exit
     - 1
     - 0
   * - status run gating failures
     - 5
     - 0
   * - ``lane.error`` cycles enabled
     - 24,138
     - 24,134
   * - ``lane.error`` failures
     - 4
     - 0
   * - ``lane.capture_stage`` cycles enabled
     - 4,496
     - 4,495
   * - ``lane.capture_stage`` failures
     - 1
     - 0
   * - verdict
     - FAIL
     - PASS

The enabled cycles fell by exactly the missed cycles. Every other region's
row of the summary is the same in both runs.

Both mutants still fail on b8ef96c, each with its region's property:

.. code-block:: text

   mutant108_dirty: lane.transfer_copy failed
   mutant111_error: lane.error failed
   workload: lane.error count_5_to_9_or_probe in u_lane0, 2352 cycles, first at 929.808 ns

The lane's sign-off run gave design 14 of 14 and bench 15 of 16. The top's
gave design 14 of 14 and bench 19 of 20. In both, the one failing item is
``run/test=clears_aligned``, with ``MISMATCH lane 3 word 6925``. This is the
known failure at 0.888 ns. The same items passed and failed on 82e260e with
the same message, and every run log of the bench is the same on both
commits apart from the simulator's timing lines. The four-state reset check on the RTL
passed on both commits with the same counts:

.. code-block:: text

   PASS rce_lane reset: no X on the control outputs in 1341 lclk and 116 rclk cycles after the first release
   PASS osorno_rce reset: no X on the control outputs in 2028 or more cycles of each lclk and 177 rclk cycles after the first release

Not checked
===========

* The lane's coverage check ends in error on both commits, because the
  failing ``clears_aligned`` run stops the coverage runs. No line, branch or
  toggle figure was measured for this change.
* The netlist half of ``make reset-check`` did not run. It stopped at
  ``FAIL: no lane netlist``, because this change has not been synthesized
  or laid out. For the same reason no equivalence, timing or gate-level run
  covers the new reset term on the enable path.
* The gating check runs on the RTL, at seed 1 and 4 taps. It finds an
  enable that is high outside its period, not a region that fails to run.
* The enable registers sample ``rst_n`` synchronously, as the other reset
  terms and the counter's clear in ``lane_clocks`` already do. A reset that
  asserts within the setup window of an edge can miss that edge, and the
  region can then still run one edge into the reset. The simulation does not
  model this. Neither region has a reset, so such an edge only moves data.
