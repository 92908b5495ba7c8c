=========================================================
handover-fix-1: design review H1 and H2 fixed in the RTL
=========================================================

This run fixes the two high findings of the design review's section on
release 2.0's coefficient hand-over. Everything ran on the RTL in the
project's simulator with four threads, and the sign-off bench in
Verilator. Nothing was synthesized or laid out.

Cause
=====

H1: an ``aclk`` reset cleared ``coef_toggle`` in every ``lane_bridge``. When
a stopped lane's half had taken a flip to 1 and not yet returned it, the
cleared toggle equalled the returned one, so the zero set after the reset
flipped at once and changed the held set under the lane's pending load.

H2: the lane half's registers have no reset. A lane clock that first ran
after its reset had ended opened ``lane_ready`` two edges after it started,
while the change detector still compared power-up values. The lane then
loaded a set that was never sent, or took the zero set's flip as its
reference and never loaded it. In four-state simulation the returned toggle
stayed unknown until the lane clock ran, so ``coef_flip`` and the engine's
held set went unknown too.

Fix
===

All of it is in ``lane_bridge`` and the port that brings each lane's
``lane_alive`` to it. The lane partition is unchanged.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - change
   * - ``coef_toggle``
     - ``aclk``
     - clears only while the lane's reset is asserted as well, so an
       ``aclk`` reset alone leaves a pending load pending (H1)
   * - ``lane_alive_last``
     - ``aclk``
     - new, 1 during an ``aclk`` reset. A rise of ``lane_alive`` sets
       ``coef_resend``, so a lane that comes alive gets its latest set again
       (H2)
   * - ``lane_ready_delay``, ``lane_ready_late``
     - ``lclkN``
     - new, ``lane_ready`` delayed by two lane cycles, which also gates
       ``coef_load``. Both flush through ``lane_ready``, which the lane's
       reset holds low on the first two edges (H2)
   * - ``coef_reference_done``
     - ``lclkN``
     - now cleared asynchronously by the lane's synchronized reset, like
       the stop detector's divider, so the ``aclk`` half reads a known
       returned toggle from the power-up reset on (H2, four-state start)

The review's proposal for H2 left the four-state late start failing. The
asynchronous clear of the returned toggle alone removes it. Unlike the
review's trial with the whole lane half reset asynchronously, it does not
touch the change detector, so a lane reset creates no change to load. A
clear while the toggle is at 1 makes the ``aclk`` half hold its sends back
until the running lane clock refills the register, which is the same as a
load under way. In each of the bench's 17 lane reset cases lane 1 went
through the same tags as with the review's proposal alone (for example 0
then 1 after a stop after edge 3 of a send, and 2, 0 then 1 after edge 6),
which a scratch copy of the bench printed.

Results
=======

.. code-block:: text

   aclk resets after a flip to 1: closest load edge 4.455 ns after a held-set change (aclk reset, lane stopped after edge 2 of a flip to 1, restart 0.30 ns after the held set changes)
   PASS hand-over: 273 load edges and 211 held-set changes checked
   late lane 3, 65 starts: 65 pass, 0 load a held set never sent, 0 do not use the engine's zero set

.. list-table::
   :header-rows: 1

   * - check
     - before (commit 55cc320)
     - after
   * - ``make handover-check``, main run
     - FAIL, 9 failures, 204 load edges, 214 held-set changes
     - PASS, 273 load edges, 211 held-set changes
   * - closest load edge after a held-set change
     - 0.100 ns
     - 4.453 ns
   * - late lane 3, 64 power-up states
     - 32 pass
     - 64 pass
   * - late lane 3 from X
     - FAIL, set unknown
     - PASS
   * - ``make handover-check-bad``
     - release 1.2's hand-over rejected, 47 failures
     - the same, and the bridge before the fix rejected
   * - ``make reset-check-rtl``
     - PASS, idle lane 3's ``fill_clear`` high 19.00 ns after the release
     - the same
   * - ``make stop-check stop-check-bad``
     - PASS, 6,456 checks, both bad cases rejected
     - the same
   * - sign-off ``design``, ``bench``
     - PASS 14 of 14, OPEN 19 of 20
     - the same, ``clears_aligned`` still pending

The review's trial of its proposals gave 277 load edges and 214 changes,
and we ran it again with the same result. The difference lies in four
cases with the lane clock stopped: a lane reset after edge 0, 2 or 4 of a
send has one send and one load fewer, and a lane reset inside an ``aclk``
reset one load fewer. The lane uses the same tags in every case, so what
went is a second send or load of the set already in use.

``make handover-check-bad`` now runs two cases. Release 1.2's hand-over
(``bank_set_loaded.patch``, rebased to the new line numbers) fails as
before. ``bridge_before_h1_h2.patch`` restores the bridge and top of commit
55cc320, and the check must see it fail::

  FAIL hand-over: 9 failures; 204 load edges and 214 held-set changes checked
  FAIL 1952402: lane 3 first clocked 1 us after the reset, lane half from 110000: bench: lane 3 uses tag 0, the engine sent tag 1 last and holds tag 1

``make signoff`` now runs ``handover-check`` and ``handover-check-bad``
beside the stop check.

Commands
========

.. code-block:: text

   make handover-check
   make handover-check-bad
   make stop-check stop-check-bad reset-check-rtl
   signoff run signoff/osorno_rce.toml --only lock,design,bench -j 4 --out build/so_bench
   signoff run signoff/osorno_rce.toml --only lock,design,rtl,structure -j 4 --out build/so_rtl

Not run or not met
==================

* Sign-off's ``rtl`` and ``structure`` checks compare the final netlist
  with the RTL, and this build has no layout of the changed top. Both
  stopped with "there is no file build/osorno_rce/final.def". The crossing
  names of the top's sign-off configuration still match. The returned
  toggle keeps its name, and the new registers cross no clock.
* Nothing was synthesized or laid out. The four new asynchronously reset
  flops (one per lane) have no scan twin and leave the scan chains, so the
  top's chain lengths drop by four. Their recovery and removal checks in
  ``lclkN``, the chains and the netlist reset check wait for the next
  layout of the top, with those of ``e9-fix-1``.
* Coverage, the mutant draw and gate-level simulation were not run.
* A lane and an ``aclk`` reset asserted together while a lane clock is
  stopped in a send were not run.
