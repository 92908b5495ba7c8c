======================================================================
clears-888-1: ``clears_aligned`` at 0.888 ns, a set lost across a stop
======================================================================

Step 2 of release 2.0 (the 1.125 GHz speed grade): the bench at the new lane
period before any layout. Sources: commit 82e260e (ECO 1 folded in, lane
clocks at 0.888 ns in ``designs/*.json`` and both SDCs), branch
``v2-clears``.

The failing run
===============

``signoff run signoff/osorno_rce.toml --only lock,design,bench -j 6 --out
build/so_bench`` on commit 82e260e: bench 19 of 20 items, 56 s. Eleven runs
pass; ``clears_aligned`` fails with two errors::

  MISMATCH lane 3 word 6925:  sym0 exp 76 got 75; sym1 exp 68 got 69; ...
    coef { 35 -44 59 -22} tag 1 ... pending { 50 -44 55 -34} tag 2 [6936, 7018]
  ERROR 25236300: no clear landed as in Re-initialization example 1

With the same sources at 0.941 ns (a scratch copy of the design file under
``build/``) all twelve runs pass.

Cause of the mismatch: the lane took a newer set than its toggle announced
--------------------------------------------------------------------------

A scratch Verilator build of the same bench with a bound monitor module
(printing the engine's sends, the lane's ``coef_load`` and the set in use of
lane 3 at each lane edge) gives this sequence, in lane 3's cycles as the bench
counts them:

* 8810.4 ns, cycle 6921: the engine sends set tag 1 (``{35 -44 59 -22}``),
  the set of the capture toggled in cycle 6816.
* cycle 6925: ``coef_load`` registered; cycle 6926: the lane's gate enable
  ``coef_en`` registered. The bench stops lane 3's clock after cycle 6926
  (``stop_lanes``, 58 words after its capture), so the load register, which
  takes the set on the next edge, has not taken it yet.
* 8858.4 ns, clock stopped: the engine sends set tag 2 (``{50 -44 55 -34}``)
  of the capture toggled in cycle 6880. Its bank write overwrote the bank
  register that the lane's load register reads; the bridge held back only
  the toggle (the lane half had returned its reference in cycle 6925).
* 9476.3 ns, restart: on the first edge the load register takes tag 2's
  set, on the second it is in use. Words 6925 and 6926, formed across the
  restart, use tag 2; the model has tag 1 there and tag 2 no earlier than
  word 6936. Tag 1 is never used.

The specification (Update timing) has every sent set used from word ``c + 4``
and a stopped clock hold the set until it runs again; the RTL lost tag 1 and
used tag 2 before its toggle reached the lane. Worse, the load register's
first edge after a restart is asynchronous to ``aclk`` and can meet a bank
write, so it can take a mix of two sets: the qualified crossing relied on the
engine holding each set for 8 lane cycles of time, which a stopped clock does
not give. So the RTL is at fault, not the model or the bench.

At 0.941 ns the same stop came 16 lane cycles after the last set's
``coef_load`` (send in cycle 6783, stop after 6803), so no load was under way;
at 0.888 ns the send of lane 3, which the aligned captures put last, fell 5
cycles before the stop. The timing is the run's, not the lane period's: the
hole exists at both.

Fix
---

* ``rtl/top/rls_lane_state.sv``, ``rls_engine.sv``: each lane gets a held
  set and tag (``sets_held``, ``tag_held``, 42 flops), copied from the bank in
  the cycle the crossing's toggle flips, behind a new gate whose registered
  enable runs in the cycle of a send and the next, and while a send is held
  back. The lane loads the held set. The names match sign-off's qualified
  crossing ``u_engine.g_lane*.u_state.sets*`` and ``tag*``. A per-lane flag
  ``coef_unsent`` marks the cycles from the write of the set's group to its
  send.
* ``rtl/top/lane_bridge.sv``: the lane half returns its reference from a
  register two lane cycles after ``coef_load``, the edge on which the load
  register takes the set (``coef_reference_done``), so the held set cannot
  change before the lane has taken it, even with the clock stopped in between.
  A held-back send also waits while ``coef_unsent`` is set (at most three
  cycles), so the lane never takes a set before its send.
* Fixed latencies are unchanged (6 cycles west to east; the set-use window
  ``c + 4``/``c + 5`` from the flip); only the return of the toggle is two
  lane cycles later, which delays a send only when the previous one has not
  returned, which needs a stopped clock.
* ``model/rce_model_pkg.sv``: at a clock stop after cycle ``k`` the earliest
  word of every pending set is brought down to ``k + 4``, as the
  specification's stop rule gives (``c`` ends on the first edge after the
  restart); before, the model took the earliest word from the send's time as
  if the clock ran. This loosens nothing before the stop, and the old RTL
  still fails (word 6925 is before ``k + 4`` = 6930).
* ``rls_engine``'s elaboration check now requires four intervals in 28
  cycles, the whole ``aclk`` cycles of a capture period at 0.888 ns.

With the fix, lane 3 uses tag 1 from word 6925 (in use on the second edge
after the restart) and tag 2 from the second edge after its own ``coef_load``,
cycle 6938, inside the model's window.

Cause of the missing example: the locked testbench's placement
---------------------------------------------------------------

The run places its first three clears by lane words and ``rclk`` offsets
(-6 ``rclk`` cycles before a capture toggle) tuned at 0.941 ns and fails if
the three Re-initialization examples are not all met. A clear lands only on
the settings handshake's copy, once per 70 ns round (measured on the RTL), so
where it lands against ``P`` depends on the round's phase. At 0.888 ns the
idle clear of all lanes (clear 2) lands 38 to 43 ``aclk`` cycles after byte 3,
13 to 18 after ``P``; at 0.941 ns it lands 15 to 20 after byte 3, 5 to 0
before ``P`` (example 1). Clears 0 and 1 still meet examples 2 and 3. Nothing
in the RTL or the model decides this; the handshake meets its 200 ns bound.
The testbench is locked, so the run is listed in ``signoff/pending`` (rows for
bench, and for coverage and mutants, which need every run to pass, at both
levels). The testbench change it needs: post the idle clear of all lanes
again in later capture periods until the schedule reports example 1. ``P``
moves 13.2 ns against the 70 ns round each period (56.8 ns), so within eleven
periods a copy falls in the 12 ns before ``P``; a bound of about sixteen tries.

The fixed run
=============

Same command, ``--out build/so_bench_fix``: bench 19 of 20, 56 s; the only
failure is ``clears_aligned``: ``ERROR 25236300: no clear landed as in
Re-initialization example 1`` (no mismatch). The full run of the CI set,
``--only lock,design,bench,coverage,mutants -j 6``, ends ``SIGNOFF PARTIAL``
with bench, coverage and mutants open on the pending rows;
``signoff/rce_lane.toml --only lock,design,bench,coverage -j 6`` the same
(15 of 16, the same run through the top).

At 0.941 ns (scratch copies ``build/p941/osorno_rce.json`` and ``.toml``, not
committed) on the fixed sources:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top bench
     - 20 of 20, all twelve runs pass
   * - top coverage
     - lines 99.0% (1,030 of 1,040), branches 97.6% (319 of 327)
   * - lane coverage
     - lines 99.0% (617 of 623), branches 97.5% (194 of 199)
   * - top mutants
     - 29 of 30 (96.7%), control 20 of 20; survivor 19, the ``lane_mem``
       write pointer's reset, as in ``eco1-signoff-1``
   * - lane mutants
     - survivors 15, 22, 27, 108 and 111, as in ``signoff-6``

``make reset-check-rtl`` passes on the fixed RTL (no X on the control
outputs of either level).

Release 1.1's sources with their own model and testbench also fail
``clears_aligned`` at 0.888 ns (``MISMATCH lane 2 word 7655``), but there no
clock stop is near and the lane takes the engine's sets on time; its set in
use (tag 0, ``{59 -36 61 -36}``) is not the model's (tag 2, ``{60 -36 61
-36}``), which points at an earlier divergence between that release's engine
and model. Release 1.1's slot order is superseded by ECO 1, and that failure
was not followed further.

Slot model at the new ratio
===========================

``model/engine_schedule.py`` held the ratio in its arrival intervals (29 to
31, mean 30.1) and its old-set bound (31). It now takes ``--lane-period``
(default 0.888 ns) and ``--aclk-period`` (2.0), toggles every 64 lane cycles
in ``aclk`` cycles, arrivals on the first edge after each toggle or one
later, and the old-set bound ``floor(18 + 14 r + 6) + 1`` (31 at both
periods). It also prints how far a named lane's third capture after an
update in flight comes past the last arrival of the old set.
``make schedule-model NUM_CORES=6``::

  cases 120000, rule captures first, lane 0.888 ns, aclk 2.0 ns: a capture every 28.42 aclk cycles,
    old-set captures arrive before cycle 31 of a re-initialization
  named lanes losing 0, 1, 2 captures: 0 71267 184793, more than 2: 0
  unnamed lanes that lost a capture: 0
  longest wait of a capture: 24 cycles
  re-initialization after the arrival of the capture waiting: 24 cycles, of the capture in flight:
    54 cycles, after the clear of an idle lane: 24 cycles
  a named lane's third capture after the one in flight comes 1 or more cycles after the last
    arrival that the old set can still reach
  PASS engine schedule

With ``--lane-period 0.941`` the worst in-flight case is 55 cycles and the
third capture's margin 5. ``make schedule-model-bad NUM_CORES=6`` (release
1.1's order, 15,996 cases) still fails as it must: 831 unnamed lanes lost a
capture. The 55-cycle bound holds at 0.888 ns with one cycle to spare; the
at-most-two-captures rule no longer follows from the arithmetic (the last
old-set arrival, ``a + 85``, is after the earliest third capture, ``a + 84``)
and rests on the model's margin of one cycle, as the specification now says.

Stop detector and E9
====================

``make stop-check`` (new, ``tests/stop/stop_tb.sv``, four-state on the top's
RTL with the project's simulator) stops lane 1 at each of the 16 phases of
its divider, restarts it, and resets ``aclk`` twice with lane clocks stopped
through the reset::

  a stopped lane clock is seen stopped 14.23 to 21.49 ns after its last edge (16 stops)
  PASS stop detector: 4906 checks; stopped lanes seen after 14.23 to 21.49 ns, and after an
    aclk reset on the 10th aclk edge after its release

against the specification's 13.8 to 22 ns, alive again within 12.2 ns of a
restart (12.11 ns measured), ``fill_clear`` released by the 16th lane edge
(16 measured), every lane alive from the first ``aclk`` edge of the reset, and
a stopped lane seen stopped again on the tenth edge after ``arst_n`` rises.
``make stop-check-bad`` patches a copy of the RTL so that the detector resets
to stopped; the bench rejects it (217 failures, among them ``lane_alive is 0
on the first aclk edge of the reset``).

The detector as it is leaves one case unseen: a lane clock that stops during
an ``aclk`` reset, or before it but too shortly to have been seen, and runs again within 16 ns of
the synchronizer's release is never seen stopped, however long the reset, so
its fill counter does not restart. The specification states it. Proposed, not
made: do not clear the count at an ``aclk`` reset (it needs no reset: any
value settles within 8 cycles, and running lanes clear it on their edges), so
the detector sees stops through the reset with its usual latency.
