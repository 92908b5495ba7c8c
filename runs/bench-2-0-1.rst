==========================================================================
bench-2-0-1: the testbench for release 2.0 (idle clear, hand-over, E9)
==========================================================================

The testbench of release 1.2 (``tb/`` at commit 286758a) was changed in three
steps on branch ``v2-tb``, with the RTL and the model left as they are: the
idle clear of every lane in ``clears_aligned`` is posted again until it lands
as Re-initialization example 1 (commit e2dac52), lane 3 is stopped across the
coefficient hand-over in the same run (1b45c82, with the fault
``coef_hand_over_1_2``), and the ``resets`` run stops a lane clock through an
``aclk`` reset (19d3404, with the fault ``e9_detector_reset``). Commits
74d01b4 and 93e9e02 change only a printed line and a comment, and the last
runs below were made on 74d01b4. The lane period
is 0.888 ns from ``designs/*.json`` unless a run names another. The runs at 0.914 and
0.941 ns use scratch copies of the design files and the configurations under
``build/``, which include the limits without the speed grade and are not
committed.

The idle clear of every lane
============================

Clear 2 of the aligned clears is the idle clear of all four lanes, posted 6
``rclk`` cycles before a capture toggle. It can land as example 1 only on a
settings copy of the handshake, once every 70 ns round, and at 0.888 ns the
single post landed 13 to 18 cycles after ``P`` (``clears-888-1``). The run now
posts it again until the schedule check reports example 1, for at most 16
tries, and each try is announced and checked like every other clear
(``announce_clear``, ``check_clear``). Try ``t`` is posted ``t`` capture
periods later after the lanes' restart than the first, which moves ``P`` by
13.2 ns against the round (9.8 ns at 0.941 ns). The stop and restart that end
each check move it too, by a whole number of ``rclk`` cycles, so the tries
sample the round rather than walk it in the even steps of the arithmetic in
``clears-888-1``. A variant that posted every try at the same offset after
the restart came back to the same three landings at 0.914 ns (1 to 6, 7 to 12
and 7 to 12 cycles after ``P``) and never reached example 1 in 12 tries, so
the tries move on by a period each. The other clears keep their masks,
offsets and periods. They land elsewhere than before only because the run
reaches them later.

.. list-table:: Landings of the idle clear, cycles after ``P`` (``clears_aligned``, top bench)
   :header-rows: 1

   * - lane period
     - tries
     - landing of each try
   * - 0.888 ns
     - 6
     - 13..18, 1..6, -11..-6, -11..-6, -11..-6, -5..0 (example 1)
   * - 0.914 ns
     - 9
     - 1..6, 7..12, -11..-6, 1..6, -11..-6, 13..18, 13..18, 25..30,
       -5..0 (example 1)
   * - 0.941 ns
     - 1
     - -5..0 (example 1), as before

A scratch build that runs all 16 tries whatever they give found example 1 on
tries 6, 14 and 15 at 0.888 ns, 9 and 11 at 0.914 ns and 1, 8 and 15 at
0.941 ns, in 38 us and 36,000 lane words. The stream (now 40,960 words) and
the watchdog (50 us) are sized for that, so a run that passes its bound fails
with its own message. With the bound set to 3 in a scratch copy, the run at
0.914 ns fails as it must::

  ERROR 10013645: the idle clear of mask 0000000f did not land as Re-initialization example 1 in 3 tries
  ERROR 28786300: no clear landed as in Re-initialization example 1

The longer run moved the walk's clears, and lane 1 then failed at 0.888 ns
(``MISMATCH lane 1 word 17943``): the lane used a set one word before the
model's earliest word. A scratch monitor showed the send at 25,550.370 ns and
lane 1's edge 3 ps later, so the set was legally in use from word 17943. The
walk gives the lanes new periods (0.88898 ns on lane 1) but the models kept
the aligned ones (0.88801 ns), and over 52 cycles that put the earliest word
one late. The walk now passes the new periods to the models too.

Stops across the coefficient hand-over
======================================

``clears-888-1`` found the hand-over race only because a stop of the old
``clears_aligned`` fell in it. After the aligned clears the run now stops lane
3 eight times. Its capture is the last of four pending together that the
engine serves. Each stop is placed from what the bench knows: the time of the
capture toggle, the six-cycle count (phase 0 in the cycle that begins on the
second ``aclk`` edge after ``arst_n`` rises), and the latencies of the
specification (Update timing, One update per capture), which put the send on
edge ``P + 36`` for the fourth lane. Edge 0 is the first lane edge at or after
the send, edge 3 registers ``coef_load`` and edge 5 is the load register's.
The lane's last edge is one of edges -1 to 6. The clock runs again on its own
grid three capture periods later (171 ns at 0.888 ns), so the lane's captures
stay aligned with the others, and the engine writes and sends the lane's next
set meanwhile. Every sample of the next capture word is raised by 40, so that
set differs from the one in flight. The monitor (``build/exp/mon``, bound to
the bench in a scratch build, not committed) printed every lane 3 edge, the
toggle, ``coef_load``, the load register and the bank:

.. list-table:: Lane 3's stops, both periods alike
   :header-rows: 1

   * - last edge
     - place
     - design: load register
     - release 1.2's hand-over
   * - -1
     - before the send is seen
     - edge 5 the set sent, edge 16 (15 at 0.941 ns) the next
     - edge 5 the next set, the sent one lost, not seen at the ports
   * - 0, 1
     - toggle in the synchronizer
     - edge 5 the set sent, edge 16 or 17 the next
     - as -1
   * - 2
     - the cycle before ``coef_load``
     - as 0
     - as -1
   * - 3
     - ``coef_load`` taken, gate enable not
     - as 0
     - as -1
   * - 4
     - gate enable taken, load edge not
     - as 0
     - edge 5, the first after the restart, takes the next set, and output
       word ``k - 1`` differs: MISMATCH
   * - 5
     - load edge taken
     - edge 5 the set sent, edge 11 the next
     - as the design
   * - 6
     - the cycle after
     - edge 5 the set sent, edge 12 the next
     - as the design

The predicted send equalled the toggle's flip to the picosecond at all 16
stops (20,030.370 to 23,222.370 ns at 0.888 ns, 11,954.370 to 15,326.370 ns
at 0.941 ns), and the engine wrote the next set into the bank during every
stop. Only the stop after edge 4 shows the old hand-over in the output words.
After the others the lane's fill counter restarts with the clock, so the
words that use the next set too early have no usable decision and no term,
and the model allows a set to be skipped at a stop. The restart edge that
meets a bank write, which could load a mix of two sets, was not provoked.

``tests/faults/coef_hand_over_1_2.patch`` puts back release 1.2's hand-over in
``lane_bridge.sv``, ``rls_engine.sv`` and ``rls_lane_state.sv`` (tree of
3f78fec, ports kept so that ``osorno_rce.sv`` is unchanged) and applies with
``patch -p1``. The bench of e2dac52 passed it (all twelve runs at 0.888 ns, a
scratch build). The bench of 1b45c82 rejects it at both periods::

  signoff run signoff/osorno_rce.toml --only lock,design,faults -j 6 --out build/so2_fault888
  PASS  faults       2 of 2 items passed, 114 s
    coef_hand_over_1_2: caught by bench:run/test=clears_aligned: MISMATCH lane 3 word 15946
  signoff run build/p941/osorno_rce.toml --only lock,design,faults -j 6 --out build/so2_fault941
  PASS  faults       2 of 2 items passed, 114 s
    coef_hand_over_1_2: caught by bench:run/test=clears_aligned: MISMATCH lane 3 word 10060

The unpatched design passed every run at 0.888 and 0.941 ns, top and lane
(``so2_top888``, ``so2_lane888``, ``so2_top941``, ``so2_lane941``).

E9: a lane clock stopped through an ``aclk`` reset
==================================================

The bench reaches the case through its ports. The ``resets`` run now gives a
third ``aclk`` reset of 40 ns, stops lane 2 on its next edge and runs it again
2 ns before ``arst_n`` rises, well within the 16 ns after the
synchronizer's release. The lane's fill was 255 before. The stop (36 ns) is
longer than the detector's 22 ns, so by the specification's stop rule the
fill must restart. The output words do not tell: the model lets the fill
clear of a stop end before the first word after it. So the lane runs 250
words, stops again, and ``FILL`` must read at most 248. The status lags the
lane by up to 200 ns, which the 250 words (222 ns) outlast, and a fill that
did not restart reads 255.

.. list-table:: The stopped lane 2 around the reset at 0.888 ns (scratch monitor)
   :header-rows: 1

   * - event
     - today's RTL
     - detector count not cleared by the aclk reset
   * - ``arst_n`` falls, lane 2 stops
     - 1,780.1 ns, 1,781.8 ns
     - the same
   * - lane 2 seen stopped, ``fill_clear`` high
     - never
     - 1,798.4 ns
   * - clock runs, ``arst_n`` rises
     - 1,818.1 ns, 1,820.1 ns
     - the same, fill counter at 0
   * - alive again, ``fill_clear`` low
     - (alive throughout)
     - 1,824.4 ns, 1,826.1 ns
   * - ``FILL`` after 250 words
     - 255: ``ERROR ... FILL read 255``
     - 221 (218 at 0.941 ns)

The scratch fix (``build/e9proj``, not committed) drops ``!aclk_rst_n`` from
the clear of the count in ``lane_watch.sv``. With it every run passes at
0.888 ns (top and lane) and 0.941 ns (top). On today's RTL ``resets`` fails at
both periods::

  signoff run signoff/osorno_rce.toml --only lock,design,bench -j 6 --out build/so4_top888
  fail run/test=resets: ERROR 2426300: lane 2: FILL read 255 250 words after a stop through an aclk reset, ...
  signoff run build/p941/osorno_rce.toml --only lock,design,bench -j 6 --out build/so4_top941
  fail run/test=resets: ERROR 2516300: lane 2: FILL read 255 250 words after a stop through an aclk reset, ...

``tests/faults/e9_detector_reset.patch`` puts ``!aclk_rst_n`` back into the
fixed detector. It was written against the scratch fix and carries only the
changed line, so it should apply to a fix that keeps that line. It is to be
regenerated against the real fix. On the scratch copy the faults check
passes 3 of 3 at 0.888 and 0.941 ns (``so4fix_fault888``,
``so4fix_fault941``), ``e9_detector_reset`` caught by ``resets`` (FILL 255).

Run time
========

All twelve runs one after another on one thread (scratch build, the fixed
detector):

.. list-table::
   :header-rows: 1

   * - bench
     - 0.888 ns
     - 0.941 ns
     - longest runs
   * - release 1.2's (286758a, today's RTL)
     - 15.4 s (``clears_aligned`` fails)
     - not run
     - ``clears_aligned`` 3.4 s, ``status`` 2.2 s
   * - this one (74d01b4)
     - 18.9 s
     - 19.4 s
     - ``clears_aligned`` 4.1 s, ``resets`` 3.5 s

``resets`` doubled because lane 2's models follow every word at which the fill
clear may end after the restart without a gap (up to 303 states). Sign-off's
bench item, with its build and six runs at a time, took 41 to 75 s on a
loaded machine.

Coverage and mutants
====================

``signoff run signoff/osorno_rce.toml --only lock,design,bench,coverage,mutants
-j 6 --out build/so_cm`` and the same for ``signoff/rce_lane.toml``
(``build/so_lane_cm``) on the branch fail ``resets`` (E9, above), so coverage
and the mutant draw refused to run (``error run: run test=resets ... does not
pass``). The same commands on the scratch copy with the fixed detector:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, control
     - survivors
   * - top
     - 99.0% (1,033 of 1,043)
     - 97.6% (321 of 329)
     - 29 of 30, 20 of 20
     - 19
   * - lane
     - 99.0% (620 of 626)
     - 97.5% (196 of 201)
     - 27 of 30, 18 of 20
     - 15, 22, 26, 108, 111

The survivors are those of ``mutants-1`` and ``clears-888-1``:

* top 19: the ``lane_mem`` write pointer keeps its row through a lane reset,
  which moves every write and read row alike.
* lane 15: the ring half's copy of the lane reset skips its first
  synchronizer stage, so the configuration comes back a handshake round
  later after a lane reset.
* lane 22: the acknowledge flag of the status copy is inverted, so the status
  is copied a cycle or two later, within the lag the interface allows.
* lane 26: a reset bit of the probe's line flags inverted (numbered 27 in
  ``signoff-6``).
* lane 108: the ring dirty flag always set, so the transfer copy and the tap
  setup run in every round with the values in use (gating rule and power
  only).
* lane 111: the error region's enable stuck at 1 (gating rule and power only).

Not checked, and open
=====================

* The tries of the idle clear sample the handshake round after each restart,
  so 16 tries are a bound that the three periods met (6, 9 and 1 tries), not
  one that the arithmetic guarantees at any period.
* The hand-over stops are placed by the specification's latencies and the
  reset's phase. The committed bench does not confirm which cycle each stop
  hit. The scratch monitor did, at 0.888 and 0.941 ns only. Of the eight
  stops, only the one after edge 4 can show a set taken early, and the mixed
  load of a restart edge that meets a bank write was not provoked.
* The E9 check reads ``FILL``. The output words and counters are held to
  nothing here, because the model accepts a fill that did not restart after
  a stop.
* Until the detector fix is in, ``resets`` fails on the branch at both levels,
  coverage and the mutant draw refuse to run, and the faults check fails on
  ``e9_detector_reset``, whose patch does not apply to today's
  ``lane_watch.sv``.
* ``signoff/pending`` was left as it is. Its ``clears_aligned`` rows for bench
  and its coverage and mutant rows fail as "nothing fails under the pending
  row", and the gate-level rows for ``clears_aligned`` were not run.
* Gate-level simulation was not run.

After integration
=================

Once the detector fix (``e9-fix-1``) and the hand-over fix of design review
H1 and H2 (``handover-fix-1``) were merged, both fault patches were made
again against those sources (commit 01bf011). ``coef_hand_over_1_2`` puts
release 1.2's hand-over into the bridge after H1 and H2, and
``e9_detector_reset`` now restores the detector exactly as the stop check's
bad case does (its ``aclk_rst_n`` port and the four instances included),
since the branch's patch named a port that the fix removed. Both apply
without offsets. The runs on those sources, with the bench of this record:

.. code-block:: text

   signoff run signoff/osorno_rce.toml --only lock,design,bench,faults -j 6 --out build/so_tbm
   FAIL  bench        20 of 21 items passed, 71 s
           fail pending/run/test=clears_aligned: nothing fails under the pending row ...: remove the row
   PASS  faults       3 of 3 items passed, 179 s

   signoff run build/p941/osorno_rce.toml --only lock,design,bench,faults -j 4 --out build/so_f941
   PASS  bench        20 of 20 items passed, 65 s
   PASS  faults       3 of 3 items passed, 250 s
   idle clear of mask 0000000f, try 1 of 16: clear 2, example 1

   signoff run build/p914/osorno_rce.toml --only lock,design,bench -j 4 --out build/so_b914
   PASS  bench        20 of 20 items passed, 61 s
   idle clear of mask 0000000f, try 9 of 16: clear 10, example 1

The 0.941 and 0.914 ns files are scratch copies of the design file and the
configuration under ``build/``, not committed. The only failure at 0.888 ns
was the stale pending row, and ``signoff/pending`` was emptied in the same
commit. The points above that name the branch alone no longer hold.

Sign-off runs
=============

Every run below was made with ``-j 6``. "Pending row" marks the one item that
failed only because ``signoff/pending`` still lists ``clears_aligned``. The
0.914 and 0.941 ns runs use ``build/p914`` and ``build/p941``, and the runs
marked "fix" a scratch copy of the branch with the detector fix
(``build/e9proj``).

.. list-table::
   :header-rows: 1

   * - commit, out folder
     - command (``signoff run ... -j 6 --out build/<folder>``)
     - result
     - wall
   * - e2dac52, ``so1_top888``, ``so1_lane888``
     - ``signoff/osorno_rce.toml``, ``signoff/rce_lane.toml``, ``--only lock,design,bench``
     - every run passes (bench 20 of 21 and 16 of 17, pending row)
     - 51 s, 50 s
   * - e2dac52, ``so1_top914``, ``so1_lane914``
     - the same at 0.914 ns
     - every run passes (pending row)
     - 60 s, 76 s
   * - e2dac52, ``so1_top941``, ``so1_lane941``
     - the same at 0.941 ns
     - every run passes (pending row)
     - 68 s, 70 s
   * - 1b45c82, ``so2_top888``, ``so2_lane888``, ``so2_top941``, ``so2_lane941``
     - top and lane, ``--only lock,design,bench``, 0.888 and 0.941 ns
     - every run passes (pending row)
     - 42, 47, 52, 53 s
   * - 1b45c82, ``so2_fault888``, ``so2_fault941``
     - top, ``--only lock,design,faults``, 0.888 and 0.941 ns
     - PASS faults 2 of 2
     - 119 s, 120 s
   * - 19d3404, ``so4_top888``, ``so4_top941``
     - top, ``--only lock,design,bench``, 0.888 and 0.941 ns
     - FAIL bench: ``resets`` (FILL 255), and the pending row
     - 57 s, 53 s
   * - 19d3404 fix, ``so4fix_top888``, ``so4fix_lane888``, ``so4fix_top941``
     - top and lane at 0.888 ns, top at 0.941 ns, ``--only lock,design,bench``
     - every run passes (pending row)
     - 54, 54, 71 s
   * - 19d3404 fix, ``so4fix_fault888``, ``so4fix_fault941``
     - top, ``--only lock,design,faults``, 0.888 and 0.941 ns
     - PASS faults 3 of 3
     - 170 s, 184 s
   * - 74d01b4, ``so_cm``, ``so_lane_cm``
     - top and lane, ``--only lock,design,bench,coverage,mutants``
     - FAIL bench (``resets``), coverage and mutants refused
     - 111 s, 94 s
   * - 74d01b4 fix, ``so_cm``, ``so_lane_cm``
     - the same
     - coverage and mutants pass their bars (pending rows only)
     - 424 s, 272 s

Changes to the testbench
========================

The whole diff of ``tb/`` against release 1.2's testbench (286758a), hunk by
hunk.

Sixteen tries of the idle clear take about 36,000 lane words and 38 us at 0.888 ns (measured with every try run, below), so the stream and the watchdog are sized for the bound, and a run that reaches it fails with its own message rather than at the end of the stream or by the watchdog.

.. code-block:: diff

   @@ -8,12 +8,12 @@ module osorno_rce_tb;
      import rce_pkg::*;
      import rce_model_pkg::*;

   -  localparam int STREAM_SIZE = 16384;
   +  localparam int STREAM_SIZE = 40960;
      localparam int LAG = 12;
      localparam int MAX_REFLECTIONS = 6;
      localparam real ACLK_PERIOD = 2.0;
      localparam real RCLK_PERIOD = 10.0;
   -  localparam real WATCHDOG_NS = 30000.0;
   +  localparam real WATCHDOG_NS = 50000.0;

      // lane cycles from a reset release until its synchronizer has passed it on
      localparam int SYNC_CYCLES = 3;

Settings of the three changes: the length of the stops around a load and the raise of the capture word after it (hand-over stops), the ``aclk`` reset with a stopped lane (E9), and the bound on the tries of the idle clear.

.. code-block:: diff

   @@ -34,6 +34,24 @@ module osorno_rce_tb;
      // with the old set reaches the engine some 33 cycles later.
      localparam real CLEAR_SETTLE_NS = 340.0;

   +  // Lane 3 is stopped for this many capture periods around the load of a set, long enough
   +  // for the engine to write and send its next set meanwhile.
   +  localparam int LOAD_STOP_PERIODS = 3;
   +
   +  // Every sample of the capture word after the stopped load is raised by this much, so
   +  // that the set the engine sends during the stop differs from the one before.
   +  localparam int RAISED_BY = 40;
   +
   +  // An aclk reset of the resets run with a lane clock stopped through it: the reset's
   +  // length, how long before arst_n rises the clock runs again, and the words that the
   +  // lane then runs before its FILL is read
   +  localparam real ARST_STOP_NS = 40.0;
   +  localparam real ARST_RESTART_LEAD_NS = 2.0;
   +  localparam int FILL_RUN_WORDS = 250;
   +
   +  // tries of the idle clear of every lane before the run gives up on example 1
   +  localparam int IDLE_CLEAR_TRIES = 16;
   +
      // a lane reset long enough for a clear posted at its start to land inside it
      localparam int CLEAR_RESET_CYCLES = 500;


The word of each lane whose samples are raised for the hand-over stops, or -1.

.. code-block:: diff

   @@ -171,6 +189,7 @@ module osorno_rce_tb;
      int gap_first [LANES];
      int gap_last [LANES];
      int gap_rate [LANES];
   +  int raised_word [LANES];

      logic [DEC_W-1:0] tx_word [LANES][STREAM_SIZE];


The time ``arst_n`` last rose, from which the bench places the engine's six-cycle count for the hand-over stops.

.. code-block:: diff

   @@ -231,6 +250,9 @@ module osorno_rce_tb;
      bit clocks_on;
      real aclk_first_edge;

   +  // the last rise of arst_n, from which the engine's six-cycle count runs
   +  real arst_rise;
   +
      // The RLS_CLEAR about to be written, as the schedule numbers it (-1 for none), and what
      // the clears covered. The lane models learn of a clear before its frame, because they
      // serve each capture soon after it is taken, and a clear can still take it from the

The raise itself, added before the noise and the clipping.

.. code-block:: diff

   @@ -347,6 +369,7 @@ module osorno_rce_tb;
            echo += reflection_rho[l][r] * tx_symbol(l, index - reflection_delay[l][r]);
          end
          value = tx_level[l] * tx_symbol(l, index) + ((echo + 8) >>> 4);
   +      if (k == raised_word[l]) value += RAISED_BY;
          if (noise_span[l] > 0) value += $urandom_range(0, 2 * noise_span[l]) - noise_span[l];
          if (value > 127) value = 127;
          if (value < -128) value = -128;

``pulse_arst`` records the rise of ``arst_n``.

.. code-block:: diff

   @@ -742,6 +765,7 @@ module osorno_rce_tb;
        end
        #(length);
        arst_n = 1'b1;
   +    arst_rise = $realtime;
        for (int l = 0; l < LANES; l++) begin
          models[l].arst_release[models[l].arst_release.size() - 1] = cycle[l];
        end

``start_design`` records the rise of ``arst_n``.

.. code-block:: diff

   @@ -803,6 +827,7 @@ module osorno_rce_tb;
        @(negedge rclk);
        rrst_n = 1'b1;
        arst_n = 1'b1;
   +    arst_rise = $realtime;
        repeat (3) @(negedge rclk);
        ring_judged = 1;
      endtask

Every run starts with no raised word.

.. code-block:: diff

   @@ -1025,6 +1050,7 @@ module osorno_rce_tb;
          gap_first[l] = -1;
          gap_last[l] = -1;
          gap_rate[l] = 0;
   +      raised_word[l] = -1;
          stop_at[l] = -1;
          lane_phase[l] = 0.1 + 0.173 * l;
        end

The ``resets`` run gives its third ``aclk`` reset, with lane 2 stopped through it (E9), two capture periods after the second.

.. code-block:: diff

   @@ -1190,6 +1216,10 @@ module osorno_rce_tb;
        wait_cycle(1, models[1].candidates[0].word0 + 64 * 10 + 63 + 10 - 24);
        pulse_arst(20.0);

   +    // an aclk reset with lane 2's clock stopped through it
   +    wait_cycle(2, cycle[2] + 2 * CAP_PERIOD);
   +    arst_with_stopped_lane(2);
   +
        // Ring resets, each followed at once by a frame. The taps come back during a gap in
        // in_valid, so that no capture is used while their copy into the lane is pending.
        wait_time(200.0);

``arst_with_stopped_lane`` (E9): the stop through the reset, the restart 2 ns before arst_n rises, a second stop after 250 words and the check of FILL, then a restart with the usual gap in the input.

.. code-block:: diff

   @@ -1215,6 +1245,45 @@ module osorno_rce_tb;
        end
      endtask

   +  // An aclk reset with lane l's clock stopped from its start to just before its end. The
   +  // stop is long enough for the stop detector to see it, so the lane's fill counter must
   +  // restart when the clock runs again. The output words cannot show it, because the
   +  // model accepts a fill clear that ends on the first word after a stop, so the lane
   +  // stops again after some words and its FILL register must count from the restart.
   +  // Its status lags the lane by up to 200 ns, which those words outlast.
   +  task automatic arst_with_stopped_lane(int l);
   +    real start;
   +    int k;
   +    int value;
   +    start = $realtime;
   +    k = cycle[l] + 1;
   +    fork
   +      pulse_arst(ARST_STOP_NS);
   +      begin
   +        stop_at[l] = k;
   +        wait_cycle(l, k);
   +        models[l].clock_stop(k);
   +        wait_until(start + ARST_STOP_NS - ARST_RESTART_LEAD_NS);
   +        restart_lane(l);
   +      end
   +    join
   +    $display("lane %0d clock stopped after cycle %0d through the aclk reset, running again %0.1f ns before its end",
   +             l, k, ARST_RESTART_LEAD_NS);
   +    k += FILL_RUN_WORDS;
   +    stop_at[l] = k;
   +    wait_cycle(l, k);
   +    models[l].clock_stop(k);
   +    wait_time(300.0);
   +    ring_read(l + 1, FILL, value);
   +    if (value > FILL_RUN_WORDS - 2) begin
   +      fail($sformatf("lane %0d: FILL read %0d %0d words after a stop through an aclk reset, which the fill counter did not restart after",
   +                     l, value, FILL_RUN_WORDS));
   +    end else begin
   +      $display("lane %0d: FILL read %0d %0d words after a stop through an aclk reset", l, value, FILL_RUN_WORDS);
   +    end
   +    restart_with_gap(l);
   +  endtask
   +
      // Status read while a lane is held in reset. A lane reset also restarts the
      // configuration handshake, so each round asserts the next reset one rclk cycle
      // later after the release, and the rounds meet every phase of a handshake round.

The new tasks of ``clears_aligned``. ``aclk_edge_at`` and ``send_time`` place the send of lane 3's set from the capture toggle, the phase of the six-cycle count after the reset and the engine's fixed latencies (specification, Update timing and One update per capture). ``stop_at_load`` stops lane 3 with its last edge a given count of edges after the send is first seen and restarts it on its own grid three capture periods later. ``idle_clear_until_example`` posts the idle clear of every lane again, one capture period later after each restart, until the schedule check reports example 1 or sixteen tries have passed, and prints a line per try. The comment of ``run_clears_aligned`` says how the third clear is now placed.

.. code-block:: diff

   @@ -1798,12 +1867,84 @@ module osorno_rce_tb;
        $display("engine cases that fit every clear:%s", schedule.live_text());
      endtask

   +  // first aclk edge at or after a time, counting the first edge of the run as 0
   +  function automatic int aclk_edge_at(real t);
   +    return int'($ceil((t - aclk_first_edge) / ACLK_PERIOD - 1.0e-6));
   +  endfunction
   +
   +  // Time of the send of the set of a capture whose toggle changed at the given time, with
   +  // the captures of the lanes below pending in the same cycle and served first. The
   +  // six-cycle count is at phase 0 in the cycle that begins as the aclk reset
   +  // synchronizer releases, on the second edge after arst_n rises.
   +  function automatic real send_time(real toggle, int lanes_ahead);
   +    int phase_zero;
   +    int chosen;
   +    phase_zero = aclk_edge_at(arst_rise) + 1;
   +    chosen = aclk_edge_at(toggle) + 5;
   +    while ((chosen - phase_zero) % 6 != 5) chosen++;
   +    return aclk_first_edge + (chosen + 6 * lanes_ahead + 1 + 17) * ACLK_PERIOD;
   +  endfunction
   +
   +  // Stop lane l around the load of the set of its next capture. Its last edge comes the
   +  // given count of edges after edge 0, the first at or after the send: edge 3 registers
   +  // coef_load and edge 5 is the load register's. The engine writes and sends the lane's
   +  // next set while the clock is stopped. The clock runs again on its own grid some
   +  // capture periods later, which keeps its captures aligned with the other lanes'.
   +  task automatic stop_at_load(int l, int edge_count);
   +    int n;
   +    int toggle_cycle;
   +    real toggle;
   +    real send;
   +    int c;
   +    int k;
   +    n = models[l].candidates[0].word0 + CAP_PERIOD - 1;
   +    while (n + CAPTURE_TOGGLE_WORDS < cycle[l] + 2) n += CAP_PERIOD;
   +    toggle_cycle = n + CAPTURE_TOGGLE_WORDS;
   +    raised_word[l] = n + CAP_PERIOD;
   +    wait_cycle(l, toggle_cycle + 1);
   +    toggle = models[l].stream.rise_time[toggle_cycle];
   +    send = send_time(toggle, l);
   +    c = toggle_cycle + int'($ceil((send - toggle) / lane_period[l] - 1.0e-6));
   +    k = c + edge_count + 1;
   +    stop_at[l] = k;
   +    wait_cycle(l, k);
   +    models[l].clock_stop(k);
   +    $display("lane %0d stopped after cycle %0d, edge %0d of the send of capture word %0d's set (%0.3f ns, cycle %0d)",
   +             l, k, edge_count, n, send, c);
   +    wait_until(models[l].stream.rise_time[k - 1] + lane_period[l] * (1 + LOAD_STOP_PERIODS * CAP_PERIOD));
   +    restart_lane(l);
   +  endtask
   +
   +  // The idle clear of every lane, posted again until it lands before P as in
   +  // Re-initialization example 1. A clear lands only on a settings copy, once every
   +  // handshake round of 70 ns. Each try is posted one capture period later after the
   +  // lanes' restart than the one before, which moves P by 13.2 ns against the round at
   +  // 0.888 ns. The restart that ends each check moves it too, so the tries sample the
   +  // round rather than step through it.
   +  task automatic idle_clear_until_example(int mask, int offset, real delay [LANES], int later);
   +    for (int attempt = 0; attempt < IDLE_CLEAR_TRIES; attempt++) begin
   +      int index;
   +      int reference;
   +      post_clear(mask, offset, later + attempt, 1, index, reference);
   +      check_clear(index, reference, CLEAR_SETTLE_NS, delay);
   +      if (schedule.example[0]) begin
   +        $display("idle clear of mask %h, try %0d of %0d: clear %0d, example 1", mask, attempt + 1, IDLE_CLEAR_TRIES, index);
   +        return;
   +      end
   +      $display("idle clear of mask %h, try %0d of %0d: clear %0d, not example 1", mask, attempt + 1, IDLE_CLEAR_TRIES,
   +               index);
   +    end
   +    fail($sformatf("the idle clear of mask %h did not land as Re-initialization example 1 in %0d tries", mask,
   +                   IDLE_CLEAR_TRIES));
   +  endtask
   +
      // Clears in adapted traffic with the four captures on one aclk edge, posted at offsets
      // across the engine's queue, then with the lanes restarted apart before each clear so
      // that their captures queue in other orders. Every capture has ok set. The first three
   -  // clears are placed to land as the three Re-initialization examples, which the run
   -  // checks at its end; a change in the timing of the settings handshake can move them,
   -  // and the run then fails for want of an example rather than passing without it.
   +  // clears are placed to land as the three Re-initialization examples, the third posted
   +  // again in later capture periods until it does. The run checks at its end that every
   +  // example was met, so a change in the timing of the settings handshake that moves
   +  // them fails the run rather than passing without an example.
      task automatic run_clears_aligned();
        lane_config_t plan [LANES];
        real together [LANES] = '{0.0, 0.0, 0.0, 0.0};

``run_clears_aligned`` calls the tries for clear 2 in place of the single ``clear_at``, runs the eight hand-over stops of lane 3 after the aligned clears, and gives the lane models the walk's new periods. Without that last change the models kept the aligned periods (0.88801 ns on lane 1 against 0.88898 ns), and once the tries moved the walk, a send that fell 3 ps before a lane edge got an earliest word one word late (lane 1 word 17943, MISMATCH at 0.888 ns).

.. code-block:: diff

   @@ -1832,12 +1973,29 @@ module osorno_rce_tb;
        wait_words(0, 900);
        $display("lane periods %0.5f %0.5f %0.5f %0.5f ns", lane_period[0], lane_period[1], lane_period[2],
                 lane_period[3]);
   -    foreach (aligned_masks[i]) clear_at(aligned_masks[i], aligned_offsets[i], together, aligned_later[i], i == 2);
   +    foreach (aligned_masks[i]) begin
   +      if (i == 2) idle_clear_until_example(aligned_masks[i], aligned_offsets[i], together, aligned_later[i]);
   +      else clear_at(aligned_masks[i], aligned_offsets[i], together, aligned_later[i]);
   +    end
   +
   +    // Lane 3, served last, stopped in each cycle around the load of a set and in those on
   +    // either side, each time once its captures are valid again. A set taken too early
   +    // shows in the output words only after a stop at edge 4, in the word formed across
   +    // the stop, because the fill counter restarts with the clock and hides the others.
   +    for (int edge_count = -1; edge_count <= 6; edge_count++) begin
   +      wait_cycle(3, cycle[3] + 3 * CAP_PERIOD);
   +      stop_at_load(3, edge_count);
   +    end

        // new periods, the lanes restarted apart before each clear
        stop_lanes();
        wait_time(300.0);
   -    for (int l = 0; l < LANES; l++) lane_period[l] = period_ns * (1.0 + 1e-6 * walk_ppm[l]);
   +    // The models take the new periods too, because they place the earliest word of each
   +    // set by counting lane periods from the capture toggle to the send.
   +    for (int l = 0; l < LANES; l++) begin
   +      lane_period[l] = period_ns * (1.0 + 1e-6 * walk_ppm[l]);
   +      models[l].set_clocks(aclk_first_edge, ACLK_PERIOD, lane_period[l]);
   +    end
        restart_lanes(walk_delays[0]);
        $display("lane periods %0.5f %0.5f %0.5f %0.5f ns", lane_period[0], lane_period[1], lane_period[2],
                 lane_period[3]);
