=====================================================================
defects-2-2: four engine and crossing defects, their tests and mends
=====================================================================

Release 2.2 mends four defects of releases 2.0 and 2.1 in the RTL. For each,
a test went into the project's testbench first, was run on the design before
the mends (commit 253ba14) and failed, and then passed on the mended RTL. The
tests were written from the specification by other authors than the mends.
Runs used the simulator with 4 threads, four-state from X, and sign-off's
bench check (Verilator) where named. Logs of these runs stayed in the
helpers' build folders and are not committed.

Defect 1: the zero set after a lane's own reset repeats tag 1
==============================================================

Design review T1. ``g_fresh`` in the engine kept a lane fresh from its reset
until a clear wrote its bank, and a fresh lane's clear restarts the tags at
1. A set sent to the lane after its release (the update in flight at the
reset, an ``aclk`` reset's zero set written during the lane reset and sent
after it, or the set of a capture served during the reset) did not end it.
The mend ends the fresh state at any write of the set group and at any flip
of the crossing's toggle after the release (commit f26170c).

Test: a new last step of the ``resets`` run. Lane 0's update with tag 1 runs
alone, ``lrst0_n`` falls 4.5 ns after its phase 0 and rises at 15.2 ns, the
set is sent at 34 ns, and ``arst_n`` falls 33 ns after the release for
35 ns. The bench then stops lane 0 and reads ``UPDATES_0``, ``DROPS_0``, the
coefficients and ``COEF_TAG``, which must match a state of the model. The
model now follows the tag rule of Re-initialization.

.. list-table::
   :header-rows: 1

   * - period
     - 253ba14
     - mended
   * - 0.888 ns
     - fails: ``UPDATES 5, DROPS 1 and set in use { 17 -27 -12 -88} tag 1,
       the model has 1 and 0 with { -6 2 6 -6} tag 3``, 8 word mismatches
     - passes (``UPDATES`` 4, ``DROPS`` 2, tag 1)
   * - 0.941 ns
     - fails: ``UPDATES 5, DROPS 1 ... tag 1, the model has 5 and 0, 5 and 1
       ... tag 2``
     - passes (5, 1, tag 2)

The run's existing lane-reset stimulus, which met the case at 0.941 ns in
``release-6``, passes too, and ``make gating-check GATING_PERIOD_NS=0.941``
passes 12 of 12.

A second step of the same run drives the power-up order of the filing
(``lrst0_n`` released 25 ns after a 20 ns ``arst_n``). Its outcome is in the
release record.

Defect 2: a lane reset with the clock stopped counts a capture
===============================================================

``cap_toggle`` had only a synchronous clear, which a stopped lane clock
delays until the restart, while ``aclk`` has already seen the lane leave
reset and kept the old toggle as its reference. The toggle now also clears
asynchronously from the lane's synchronized reset (commit 5eb3af2), so the
lane has three kinds of asynchronously reset register (specification,
Resets). ``lane_bridge`` is unchanged.

Test: a second run of ``make stop-check`` (``tests/stop/stopped_reset_tb.sv``)
on the top's RTL at 0.888 ns. Lane 0 stops after an odd count at six points,
``lrst0_n`` is low for 40 to 100 ns from 30 to 150 ns later, and ``lclk0``
restarts 20 to 200 ns after the release; also ``lclk0`` idle at power-up with
its toggle at 1. With every lane clock stopped, ``DROPS_0`` plus
``UPDATES_0`` must have grown by the captures seen at ``cap_toggle``. Two
controls (an even count, and the clock running through the reset) pass on
both designs.

* 253ba14: ``FAIL stopped lane reset: 7 of 9 counts wrong``, each one high,
  for example ``DROPS_0 + UPDATES_0 grew by 6, 5 captures arrived``. The
  same on the RTL with defects 1, 3 and 4 mended alone.
* mended: ``PASS stopped lane reset: 9 counts read, 43 captures of lane 0, 7
  toggle clears by its reset``.

``stop-check-bad`` gained a third case, the mended RTL with the toggle
cleared on a clock edge only, and the reset check's bad case follows the
asynchronous clear.

Defect 3: with ``TAPS`` = 6 every set is sent two edges late
=============================================================

The send, ``coef_unsent`` and the held set's gate enable followed the write
of the last bank group, which ``TAPS`` of 5 or 6 moves from offset 15 to 17.
They now follow bank group 3, written at offset 15 for every ``TAPS``
(commit b8a4f53). ``UPDATES_N`` still counts at the last group.

Test: ``make taps-check`` copies the RTL under ``build/tests/taps/N`` with
``TAPS`` set to 6 and to 4 and runs the bench's ``taps`` run with
``+exact_sends``, lane 0 alone enabled, so that the model holds each set to
the two words that a send on edge 17 allows. On 253ba14 ``TAPS`` = 6 fails
(lane 0 mismatches from word 1390, ``BENCH FAIL``) and 4 passes; on the
mended RTL both pass.

Defect 4: the lane reset's re-initialization takes another lane's slot
=======================================================================

``reset_ready`` masked every waiting capture in its phase 5, and the wait
budget of 6 + 3 x 6 cycles has no room for that slot. The release of a lane
now takes the lane's place in the arrival order (commit 4a16b5a): the
oldest waiting capture or released lane is chosen, and the lane has no
capture waiting meanwhile. The specification's wait bound and zero-set
margin are derived again for it (One update per capture, Re-initialization).

Test: the ``aligned`` run, whose four lane clocks are in phase, now resets
lane 0 for 10.7 ns, 24.9 ns after lane 3's capture arrives, in a capture
period where a lost slot pushes lane 3 past its next capture.

* 253ba14: ``lane 3 updates 49 drops 4, model 50 and 3``, with lane 3 word
  mismatches from word 3997.
* mended: ``lane 3: 57 captures, 54 updates, 3 drops``, ``BENCH PASS``.

In a scratch engine run of the filed pattern, lane 3 waited 21 cycles after
the mend (27 before). The 24-cycle bound itself has no checker in the
benches; only the lost capture is checked at the ports. The schedule model
(``make schedule-model``) has no lane resets and still passes unchanged.

Checks on the mended RTL
========================

Sign-off's bench, coverage and mutant checks at both levels, with the
testbench of 253ba14 (before the new steps): top lines
99.06% and branches 97.63%, mutants 29 of 30 and 20 of 20; lane 99.05% and
97.54%, 28 of 30 and 18 of 20. Every mutant drawn in the new logic was
caught. ``make gating-check`` at 0.888 and 0.941 ns, ``reset-check-rtl``,
``stop-check``, ``handover-check`` and ``schedule-model`` passed. Synthesis:
the lane 25,355 cells (25,329 before), the top 21,636 (22,078). The twelve
sign-off runs take 34.9 s together in Verilator (25.1 s before), the
``resets`` run 12.8 s of it.

Not covered
===========

* The third case of defect 1 (a capture served during the lane's reset whose
  set is sent at the release) has no test of its own.
* The 24-cycle wait bound has no checker; only its consequence for a lost
  capture is checked.
* The ``aligned`` run's step for defect 4 is placed for lanes at 0.888 ns.
  At 0.941 ns it finds no capture period in 40 in which lane 3's slot would
  end after its next capture and fails (``ERROR ... no capture period in 40
  in which lane 3's slot would end after its next capture``, ``make
  gating-check GATING_PERIOD_NS=0.941`` on the merged sources); the other
  eleven runs pass there, ``resets`` included.
