================================================================
release-6: the first release run of release 2.1 (commit 629d8ba)
================================================================

We cloned the repository at commit 629d8ba and ran ``make signoff
SIGNOFF_FLAGS=--release`` with an empty ``HOME`` and a ``build/`` folder
outside the clone, with 8 threads for the layout and sign-off. It ended
with exit 2 after 45.6 minutes, on one of the project's own checks.

.. code-block:: text

   SIGNOFF PASS rce_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS osorno_rce: 31 passed; not applicable: frozen, antenna, rebuilt

   FAIL:
     resets: the testbench did not pass
     resets: the simulator exited 1 without a gating failure
   gating check: FAIL

Both sign-off runs passed under the release bars, with an empty
``not_run``. Both GDS came out byte for byte as in the development build
(lane de0df2bc, top bea9f8a9). Every other check of the project's own
passed.

The gating check runs the testbench's twelve runs with the gating rule's
checkers bound in. It passed no ``+period_ns``, so the bench ran at its
default of 0.941 ns, release 1.2's lane period, while sign-off runs it at
the design's 0.888 ns. At 0.941 ns the ``resets`` run, with the lane-reset
stimulus added in ``lane-reset-copy-1``, mismatched the model in lane 0:

.. code-block:: text

   test resets, seed 1, lane periods 0.9410 0.9413 0.9408 0.9415 ns
   lane 0 reset for 38.6 ns during the update of capture word 2034: taps from word 2155, ...
   MISMATCH lane 0 word 2292:  sym0 exp -38 got -19; ...
   (words 2292 to 2299)
   lane 0: 8338 words checked, 6966 valid, 360 mismatches
   BENCH FAIL

No gating property failed. Run again on the RTL alone, the mismatch
comes from the design, not from the model: the zero set after the lane
reset goes out with the tag of the set that was in flight, and a stale
capture is taken for an update (design review T1). At 0.888 ns the run's
in-flight tags differ and the case does not arise. The check now passes the design's lane period
(``tests/gating/gating.mk``), and at 0.888 ns it passes and still rejects
both of its bad mutants (commit 9392a80). The mismatch at 0.941 ns stays a
listed miss in the README. The release was run again as ``release-7``.
