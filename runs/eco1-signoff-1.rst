=======================================================
eco1-signoff-1: sign-off of the lane, the top and ECO 1
=======================================================

Whole sign-off runs, without the release bars, on the sources of commit
d9d9f96 and the layouts built from them (the lane and top of release 1.1,
and ECO 1 with its 40 ps setup margin):

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS, hold at FF
   * - ``rce_lane``
     - SIGNOFF PASS
     - +36.3, +4.1 ps
   * - ``osorno_rce`` (release 1.1)
     - SIGNOFF PASS
     - +67.5, +3.7 ps
   * - ``osorno_rce_eco1``
     - SIGNOFF PASS, 31 checks (run with ``--record``)
     - +67.1, +3.6 ps

ECO 1's figures: cells added 36, removed 6, moved 0, nets routed again 79,
power 83.7 mW at TT, IR drop 0.44%, lines and branches 99.0% and 97.5%,
mutants 29 of 30 (96.7%) and 20 of 20 in control logic (survivor: the
SRAM write pointer's reset, as in release 1.1). Its planted fault (release
1.1's slot choice in the patched copy) failed ``bench`` as it must. A lane
run with the release bars and the gating-rule row in ``signoff/pending``
also ended SIGNOFF PASS (28 checks), so a row of the project's own does not
stop a release run.

The project's own checks of the ECO layout, run one by one: measurements
(skew per lane 53.8 to 73.6 ps, latest lane sink 334.5 ps, gate spread
17.4 ps, gated share 90.7%, SLVT 7.4%), flat timing +32.0 ps setup at SS and
+4.8 ps hold at FF, scan flush of all 27 top chains, the four-state reset
check on the patched RTL and netlist, the gating rule on both source trees
(three listed misses, ``eco1-bench-1``), and the equivalence job of the ECO's
routed netlist against the patched RTL: EQUIVALENT, with hints from the
patched RTL's synthesis. The job took over 35 minutes without an answer
when its hints came from release 1.1's synthesis, and was stopped.

Not run: a whole ``make signoff`` of these sources, the release bars on
the ECO's configuration, ``make handoff`` of release 1.2 and the ECO job's
bad cases in one sequence (``equivalence-eco1-bad`` and
``equivalence-eco1-old`` passed in separate runs on the netlist patch
before layout).
