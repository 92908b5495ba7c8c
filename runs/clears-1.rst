======================================================
clears-1: RLS_CLEAR with aligned captures, and the fix
======================================================

The clears run cleared lanes whose captures reached the engine 16 words
apart, so none waited behind another lane's. We stated the rule for a clear
in the specification from the engine's service order and the capture tags
(section Re-initialization), made the model follow it, and added the run
``test=clears_aligned``. It sets the four lane clocks 7 ppm apart, so their
captures reach the engine on one ``aclk`` edge, and writes six clears at
``rclk`` offsets 0 to 5, among them clears that land while lane 2 waits
behind lanes 0 and 1. It then restarts the clocks at 0, +1,100, -700 and
+1,900 ppm and writes six more clears while the alignment walks through them.
Per clear it checks at most two lost captures on a lane the clear names and at
most one on any other.

On the RTL of commit d1e81ab both ``clears`` and ``clears_aligned`` failed
(``signoff run signoff/osorno_rce.toml --only design,bench``, commit
d85738c):

.. code-block:: text

   fail run/test=clears: BENCH FAIL, after: MISMATCH lane 3 word 2121 ...
   fail run/test=clears_aligned: BENCH FAIL, after: MISMATCH lane 0 word 2340 ...

In ``clears_aligned`` the four captures arrive in ``aclk`` cycle 1048 and the
clear of all lanes lands in 1051. They share the re-initialization slot that
starts in 1053, and the zero sets go out in 1070. Lane 0's next capture was
taken 10 ns before its zero set was in use, with tag 2, and arrives in cycle
1078, after the slot ended in 1071. The engine took it: the clear had left
tag 1 and only the zero set known, so the tag indexed a zeroed stored set and
the error went into the update without adjustment. When the old set's tag is
1 it aliases the zero set's tag, which ``clears`` also showed.

The fix (commit db8164b) takes a capture only if the lane's bank knows its
tag, and gives the zero set the tag after the last one sent, so no set still
in use at the lane carries it. A per-lane flag, set during the lane's own
reset, makes that clear restart at tag 1. With it all twelve runs pass at both
levels, with coverage unchanged (lines 99.0%, branches 97.5%).

.. list-table:: Captures lost per clear in ``clears_aligned`` after the fix (lanes 0 to 3)
   :header-rows: 1

   * - clocks
     - lanes cleared
     - lost
   * - aligned
     - 0 to 3
     - 2 2 2 2
   * - aligned
     - 2
     - 0 0 2 0
   * - aligned
     - 0, 1
     - 1 1 0 1
   * - aligned
     - 0 to 3
     - 1 1 2 2
   * - aligned
     - 2
     - 0 0 2 0
   * - aligned
     - 0, 1, 3
     - 1 2 0 2
   * - ppm offsets
     - 0 to 3
     - 1 2 2 2
   * - ppm offsets
     - 2
     - 0 0 1 0
   * - ppm offsets
     - 0 to 3
     - 1 2 1 2
   * - ppm offsets
     - 0, 1
     - 1 1 0 0
   * - ppm offsets
     - 0 to 3
     - 1 1 1 2
   * - ppm offsets
     - 1, 2
     - 0 2 1 0

The clear of lanes 0 and 1 with aligned clocks cost lane 3 one capture, which
the specification allows: two re-initialization slots ahead of lane 3's
waiting capture delay it past its next capture, which replaces it.

Not checked: the bench checks the upper bounds on lost captures, not exact
counts, and the model lets a lane that a clear does not name lose a capture
near any such clear, which is looser than the specification's condition.
That a clear landed while lane 2 waited behind lanes 0 and 1 was confirmed
with a scratch monitor bound into the engine, which is not part of the bench.
The arrival bound of about 30 cycles after the slot's start comes from the
RTL and the simulation traces; the margin before a third capture could be
lost is about 6 cycles. Gate-level runs of the new case are part of the
whole sign-off run (``signoff-6``).
