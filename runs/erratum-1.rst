===================================================================
erratum-1: the coefficient hand-over race on release 1.2's sources
===================================================================

Record ``clears-888-1`` found that a lane clock stopping in the middle of a
coefficient hand-over can make the lane take the engine's next set early and
never the set its toggle announced. Release 2.0 closes the hole. Here we
placed such stops on purpose in release 1.2's testbench, to find out how wide
the window is, what the lane's output shows, whether an ``RLS_CLEAR`` after
the restart brings the lane back, and how often a stop can meet the race.
The erratum itself is in the release notes and the integration notes.

Sources and scratch bench
=========================

Release 1.2's sources are the tree of commit 3f78fec. We applied the three
patches of ``eco/eco1`` of ``v1.2`` (commit 53d45a2) to that commit's
``rtl/``, ``model/`` and ``tb/`` and compared with ``diff -r``. The results
equal 3f78fec's files, and so do ``macros/`` and the constraints. The design
file differs only in the ECO's build paths. Releases 1.0 and 1.1 differ from
3f78fec in ``rls_engine.sv`` alone (ECO 1's slot choice), so their crossing is
the same. They were not simulated.

Nothing of the scratch bench is committed. It lives in this worktree's scratch
folder ``build/``:

.. list-table::
   :header-rows: 1

   * - path
     - content
   * - ``build/v12``, ``build/v20``
     - detached worktrees of 3f78fec (release 1.2) and 286758a (release 2.0)
   * - ``build/bench/erratum_tb.sv``
     - the release testbench with one more run, ``race`` (its diff against
       ``tb/osorno_rce_tb.sv`` is ``erratum_tb.diff``)
   * - ``build/bench/erratum_monitor.sv``
     - a monitor bound into every ``lane_bridge`` and ``lane_coef``
   * - ``build/bench/build.sh``, ``run.sh``, ``run20.sh``
     - the build and the single runs
   * - ``build/runs``, ``build/four_state``
     - the log and command of every run

We built the bench as sign-off builds it. ``signoff run
signoff/osorno_rce.toml --only lock,design,bench -j 4 --out build/so_bench``
in ``build/v12`` gave bench 20 of 20 (lock N/A, as expected on a scratch
tree). ``build.sh`` then runs the Verilator line of
``build/so_bench/bench/build.log.cmd`` with the testbench swapped for
``erratum_tb.sv`` and the monitor added, and the same make line with
``-j 4``. Each run is started the way ``bench/run.*.log.cmd`` starts one, from
the release tree::

  cd build/v12 && build/bench/obj/bench +verilator+seed+1 +test=race \
      +period_ns=0.941 +race_after=900 +race_edge=5 [+race_lane=0] [+race_clear=50]

The ``race`` run sets the lanes up as ``clears_aligned`` does: the same taps
and reflections, lane clocks 7 ppm apart and released on one edge, so that the
four captures arrive in one ``aclk`` cycle and lane 3 is served last. After
900 words of adaptation it arms the stop, which falls a chosen number of lane
edges after the toggle flip of the next send to the chosen lane::

  always @(posedge aclk) begin
    #0.001;
    now = coef_toggle_of(race_lane);
    if (race_armed == 1 && now !== race_toggle_last) begin
      race_armed = 2;
      race_edges = 0;
  ...
  if (l == race_lane && race_armed == 2) begin
    race_edges++;
    if (race_edges == race_edge) begin
      stop_at[l] = cycle[l];

``coef_toggle_of`` reads ``dut.u_bridgeN.coef_toggle``. A hierarchical
reference is barred in the real testbench, and here it only places the stop.
The model learns of the stop through the testbench's ``clock_stop``, the
clock stays stopped for 800 ns, and the lane runs again through
``restart_with_gap`` (100 words of invalid input). With ``+race_clear=N`` the
run announces an ``RLS_CLEAR`` of the lane with ``announce_clear`` and posts
the frame N ns after the restart, so the model and the engine schedule follow
the clear as in the ``clears`` runs. Then the lane runs 2,000 more words, and
``finish_lanes(1)`` checks status, fill and counts against the model. The run
prints the first and last mismatched word of each lane.

The monitor prints each bank write, send and toggle flip on ``aclk``, each
``coef_load``, and the lane's load register and set in use as they change. On
the load edge, two lane edges after ``coef_load``, it compares the bank's set
and tag with those the toggle announced and prints ``RACE`` when they differ.

Where the window lies
=====================

We counted lane edges from the toggle flip. The first edge after the flip is
edge 1, ``coef_load`` is registered on edge 4, the gate enable on edge 5, and
the load register takes the set on edge 6. The table gives the result for a
stop after each edge. In every run the lane's next capture had been copied
before the stop, and the engine wrote its set into the bank about 54 ns after
the flip, with the clock stopped.

.. list-table:: Release 1.2, lane 3 at 0.941 ns (``build/runs/edgeN_941``)
   :header-rows: 1

   * - clock stopped after edge
     - lane loads
     - mismatched words
     - bench
   * - 1 (toggle in the first synchronizer stage)
     - the newer set (tag 2)
     - 0
     - pass
   * - 2, 3
     - the newer set
     - 0
     - pass
   * - 4 (``coef_load``)
     - the newer set
     - 0
     - pass
   * - 5 (gate enable)
     - the newer set
     - 1, word 1931
     - fail
   * - 6 (load edge)
     - the announced set (tag 1)
     - 0
     - pass

The window is five lane edges wide, from the first edge after the flip to the
one before the load edge. That is wider than the part from ``coef_load`` on
that ``clears-888-1`` describes. The bank is written whatever the crossing
holds, so a load that the stop delays takes whatever the bank holds at the
restart. Here is the stop after edge 5 (the monitor's paths shortened)::

  MON u_bridge3 1808.371 ns: bank written, tag 1 set { 57 -32 58 -41} (lane edge 1922)
  MON u_bridge3 1814.371 ns: toggle flips to 1 for tag 1 (lane edge 1928)
  MON u_bridge3 1817.210 ns: coef_load registered (lane edge 1932)
  RACE 1818.150 ns: lane 3 clock stopped after cycle 1932 (51 words after its capture)
  MON u_bridge3 1868.371 ns: bank written, tag 2 set { 57 -31 58 -42} (lane edge 1933)
  MON u_bridge3 1874.371 ns: toggle flips to 0 for tag 2 (lane edge 1933)
  RACE 2618.621 ns: lane 3 clock restarted in cycle 1933
  MON u_bridge3 2618.622 ns: RACE load edge takes tag 2 set { 57 -31 58 -42}, the toggle announced tag 1 set { 57 -32 58 -41} (lane edge 1934)
  MON u_lane3.u_coef 2619.563 ns: set in use tag 2
  MON u_bridge3 2623.327 ns: load edge takes tag 2 set { 57 -31 58 -42} (lane edge 1939)
  MISMATCH lane 3 word 1931:  sym7 exp 75 got 76; sym9 exp 73 got 74; sym19 exp -28 got -29; ...
    coef { 57 -32 58 -41} tag 1 ... pending { 57 -31 58 -42} tag 2 [1946, 2031]

Tag 1 is never used. Tag 2 is in use from the second edge after the
restart, and its own toggle loads it again five edges later. The lane then
stays on tag 2, the engine's latest set, until the next set. Its captures
carry tag 2, so the engine's state stays as it would have been.

The need for a send under way shows on lane 0, which aligned captures serve
first. Its next capture toggled on edge 4 after the flip. A stop after edge 2
found no capture waiting, the engine wrote nothing during the stop, and the
lane loaded the announced set (``lane0_edge2_941``, pass). A stop after
edge 5 found the capture copied, and the lane took the newer set with one
mismatched word, 1893 (``lane0_edge5_941``).

At 0.888 ns the stops after edges 1, 4 and 5 load the newer set and the stop
after edge 6 does not (``edgeN_888``). Only edge 5 shows, in word 1993. With
the monitor, the release testbench's own ``clears_aligned`` at 0.888 ns shows
the case of ``clears-888-1`` exactly::

  MON u_bridge3 9476.301 ns: RACE load edge takes tag 2 set { 50 -44 55 -34}, the toggle announced tag 1 set { 35 -44 59 -22} (lane edge 6928)
  MISMATCH lane 3 word 6925:  sym0 exp 76 got 75; sym1 exp 68 got 69; ... sym3 exp -15 got -20; ...

Which words show it
===================

Let cycle ``k`` end on the lane's last edge before the stop. A stop long
enough to meet the race is nearly always seen by the stop detector (the
exception is under What was not shown), so ``fill_clear``
restarts the fill on the words that enter after the restart, and those words
carry no tap term for their first eight words or more (the shortest tap is
200 symbols). Only the words already in the lane at the stop, whose products
are formed after the restart, can show the newer set. With the stop after
edge 5 that is word ``k - 1`` alone, and with a stop after edges 1 to 4 the
newer set comes into use too late for any such word. In our runs that word
differed in 3 to 11 of its 25 symbols by 1 LSB between converged sets. In
``clears_aligned``, where the lane was still converging after a clear, it
differed in 22 to 24 symbols by up to 6 LSB (8 in the four-state run). Where the two sets round to the same symbols the
word does not show it either. The four-state runs below have two such cases.

From word ``k`` on, every word matched the model to the end of the run, about
2,000 words after the restart (last word checked 3975 at 0.941 ns and 4034 at
0.888 ns).

An ``RLS_CLEAR`` after the restart
==================================

The same stops after edge 5, with an ``RLS_CLEAR`` of lane 3 posted 50 ns
after the restart and announced to the model:

.. list-table:: Lane 3, stop after edge 5
   :header-rows: 1

   * - run
     - mismatched words
     - matches the model from
     - last word checked
     - lane 3 captures, updates, drops
   * - 0.941 ns, no clear
     - 1 (word 1931)
     - word 1932
     - 3975
     - 46, 41, 5
   * - 0.941 ns, clear in lane cycle 1986
     - 1 (word 1931)
     - word 1932
     - 4103
     - 48, 43, 5
   * - 0.888 ns, no clear
     - 1 (word 1993)
     - word 1994
     - 4034
     - 46, 41, 5
   * - 0.888 ns, clear in lane cycle 2051
     - 1 (word 1993)
     - word 1994
     - 4162
     - 48, 43, 5

The clear changes nothing that is wrong. The one wrong word leaves the lane
before any clear can land, and after it the lane is right with or without
the clear. The clear costs the lane its converged coefficients. It sends the
zero set, which the lane then learns back from (the clear landed while the
restarted lane's captures were still dropped for the fill, so it cost no
extra drop here). So the bench shows no workaround. The lane recovers by
itself, from word ``k``, and nothing the integrator does after the restart
can repair word ``k - 1``.

Four-state cross-check
======================

The same scratch testbench and monitor ran in the project's four-state
simulator, the one that runs the gating check, with the file list of the
scratch build and from the release tree (``build/four_state``). Its command
and some lines are in the tools' Log excerpts. Its random data differ from
the other simulator's, so the sets differ:

.. list-table::
   :header-rows: 1

   * - run
     - lane loads
     - mismatched words
   * - 0.941 ns, edges 1 to 4
     - the newer set
     - 0
   * - 0.941 ns, edge 5, without and with the clear
     - the newer set
     - 1 (word 1932), then none
   * - 0.941 ns, edge 6, and lane 0, edge 2
     - the announced set
     - 0
   * - 0.941 ns, lane 0, edge 5
     - the newer set, 1 LSB apart on one tap
     - 0
   * - 0.888 ns, edge 5, without and with the clear
     - the newer set, same values and another tag
     - 0
   * - ``clears_aligned`` at 0.888 ns
     - the newer set at 9476.301 ns
     - 1 (word 6926), and no example 1

Release 2.0
===========

The same scratch testbench built on release 2.0's sources (commit 286758a,
``build/v20``, ``run20.sh``) gives no ``RACE`` and passes for stops after
edges 1 to 6 at 0.888 ns and after edge 5 at 0.941 ns (lanes 3 and 0). The
monitor's set is the held set there. With the same data as the run above::

  RACE 1818.150 ns: lane 3 clock stopped after cycle 1932 (51 words after its capture)
  MON u_bridge3 1872.371 ns: send tag 1
  RACE 2618.621 ns: lane 3 clock restarted in cycle 1933
  MON u_bridge3 2618.622 ns: load edge takes tag 1 set { 57 -32 58 -41} (lane edge 1934)
  MON u_bridge3 2624.371 ns: toggle flips to 0 for tag 2 (lane edge 1940)
  MON u_bridge3 2629.914 ns: load edge takes tag 2 set { 57 -31 58 -42} (lane edge 1946)

The newer set's send waits until the lane has taken tag 1, and it reaches the
lane twelve edges after the restart.

The release runs with the monitor
=================================

We also ran the twelve runs of the release testbench, unchanged but with the
monitor bound, at 0.941 and 0.888 ns. All pass but ``clears_aligned`` at
0.888 ns (the case above). The monitor flags one more load in ``clears`` at
both periods, on lane 1. There the toggle flipped after the lane's last edge,
with the clock already stopped, and a clear that landed during the stop
wrote the zero set. Both sets were sent during the stop, and the lane took
the later one, which the specification allows. That load is not the
erratum. The release testbench therefore never stops a clock inside the
window at 0.941 ns, which is why release 1.2 signed off with the hole.

How often a stop meets it
=========================

Each lane gets one set per capture, every 64 lane cycles. A stop whose last
edge is one of the five window edges of a hand-over makes the lane lose that
set, if the engine writes the lane's next set before the restart. A stop
after the fifth edge alone can show in a word. For a stop at a random time
that is 5 in 64 (7.8%) and 1 in 64 (1.6%).

The engine writes the next set during the stop only if the lane's next
capture was toggled before the stop. The engine then writes that set within
45 ``aclk`` edges of the toggle (arrival on edge 5 or 6, a wait of up to 24,
phase 0 and 14 edges to the write), so any stop longer than about 90 ns
lasts past it.

The specification's Update timing counts ``aclk`` edges from the capture's
toggle, with edge 1 coming 0 to 2 ns after it. The set's toggle flips on edge
``23 + w``, where ``w`` (1 to 24) counts the cycles from the capture's
arrival to the phase 5 that chooses it, so ``44 + 2w`` ns after edge 1. A
stop after the fifth lane edge comes 3.8 to 4.7 ns after the flip at
0.941 ns. The next capture toggles 64 lane cycles after the first, 60.2 ns,
which is 58.2 to 60.2 ns after edge 1. It has toggled before the stop when
``44 + 2w + 3.8..4.7 >= 58.2..60.2``, that is for ``w >= 6`` nearly always
and for ``w = 5`` rarely. At 0.888 ns (3.6 to 4.4 ns and 54.8 to 56.8 ns)
it takes ``w >= 5``, or 4 where the phases favor it. For a stop after the
first edge, 0 to one lane cycle after the flip, it takes ``w >= 8`` at
0.941 ns and ``w >= 7`` (often 6) at 0.888 ns.

In the specification's example of four captures arriving in one cycle, the
lanes wait ``w0``, ``w0 + 6``, ``w0 + 12`` and ``w0 + 18`` cycles, with
``w0`` from 1 to 6. Lanes 2 and 3 meet the condition across the whole window
and lane 1 nearly always, so for them a random stop meets the race with a
chance of 7.8% and leaves a word formed with the newer set with 1.6%. Lane 0
meets it only at the late edges and only when ``w0`` is 6 (5 or 6 at
0.888 ns), as in ``lane0_edge5_941``. A lane whose captures never wait behind
another lane's has ``w`` from 1 to 6 and meets it in well under 1% of stops.

A load edge that falls within the load register's setup and hold window of a
bank write can take some bits of each set and tag. The newer set's own
toggle follows the bank write by three ``aclk`` edges, so a clean load of
that set replaces the mix about a dozen lane cycles after the restart, and
the same single word is all that can show it.

What was not shown
==================

* A mixed set. Simulation of the RTL has no setup and hold, so a load edge
  on a bank write takes one set or the other. The paragraph above rests on
  reading the RTL.
* A stop that the stop detector does not see (shorter than 13.8 to 22 ns)
  leaves the fill running, and then the words up to the newer set's own use
  (``c + 4``, about five words) would show it. Such a stop meets the race
  only when the engine writes the lane's next set within it, at least
  16 ns after the flip, since an update starts no sooner than 12 cycles after
  the lane's last one. We did not simulate it.
* A zero set written during the stop by an ``RLS_CLEAR`` or an ``aclk``
  reset landing while the clock is stopped in the window. The RTL reads the
  bank the same way, so the lane would take the zero set early. Only the
  in-specification case above (flip during the stop) was seen.
* Releases 1.0 and 1.1, gate-level netlists and the routed layouts were not
  simulated.
* Keeping planned stops out of the window, for example by clearing the
  lane's enable in ``RLS_CTRL`` before stopping its clock so that the engine
  writes no set for it, was not simulated and is not offered.

Commands
========

.. code-block:: text

   cd build/v12 && signoff run signoff/osorno_rce.toml --only lock,design,bench -j 4 --out build/so_bench
   cd build/v20 && signoff run signoff/osorno_rce.toml --only lock,design,bench -j 4 --out build/so_bench
   build/bench/build.sh
   TREE=build/v20 OUT=build/bench/obj20 build/bench/build.sh
   build/bench/run.sh edgeN_941 +test=race +period_ns=0.941 +race_after=900 +race_edge=N
   build/bench/run.sh edge5_941_clear +test=race +period_ns=0.941 +race_after=900 +race_edge=5 +race_clear=50
   build/bench/run.sh lane0_edge5_941 +test=race +period_ns=0.941 +race_after=900 +race_edge=5 +race_lane=0
   build/bench/run.sh clears_aligned_888 +test=clears_aligned +period_ns=0.888
   build/bench/run.sh all_TEST_PERIOD +test=TEST +period_ns=PERIOD
   build/bench/run20.sh v20_edgeN_888 +test=race +period_ns=0.888 +race_after=900 +race_edge=N

On release 2.0's tree the sign-off run ended bench 19 of 20 with
``clears_aligned`` open, as in ``signoff-2-0-3``. Builds and runs used at
most 4 threads.
