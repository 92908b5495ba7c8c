=================================================
lane-signoff-3: the lane again, on a dateless GDS
=================================================

``signoff run signoff/rce_lane.toml -j 6`` at commit ec924c4, with the
testbench's retune run and the lane's final GDS rewritten without dates (the
layout is that of ``lane-signoff-2``, DEF for DEF). It ended SIGNOFF PASS
with 27 checks passed, in 14 minutes, and is the run that the top's
``levels`` check reads.

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS rce_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults

Against ``lane-signoff-2`` only the mutant figures moved: 90.0% of the draw
and 90.0% of the control mutants are caught (86.7% and 80.0% before). Five
survivors are left: the lane reset's synchronizer into the ring half, the
acknowledge flag, a reset bit of the probe's line flags, the ring's dirty
flag and the error region's enable. They change only when a copy lands
(within the documented status lag), repeat a setup with equal values, cost
power, or set a probe flag that the probe ignores until its start marker
arrives, so no output of the testbench differs.
