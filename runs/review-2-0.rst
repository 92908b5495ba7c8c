==================================================
review-2-0: release 1.2 layouts timed at 0.888 ns
==================================================

The review of the release 2.0 plan (design review, section Release 2.0
plan) needed figures at the new lane period before any 2.0 layout exists.
We timed the release 1.2 layouts (the lane of release 1.1 and the top with
ECO 1, read only from the release build) with the constraints of commit
82e260e, whose lane clocks and crossing bound are 888 ps, ran the testbench
at that period, and ran the engine's slot model with captures at the new
ratio. Every run used at most three threads.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - command
     - output
   * - lane sign-off slack
     - ``signoff run signoff/rce_lane.toml --only slack -j 3 --out build/so_lane_slack888``
     - FAIL, 35 of 36 items, 151 s
   * - top sign-off slack
     - ``signoff run signoff/osorno_rce.toml --only slack -j 3 --out build/so_top_slack888``
     - FAIL, 41 of 42 items, 173 s
   * - lane sign-off clocks
     - ``signoff run signoff/rce_lane.toml --only clocks -j 3 --out build/so_lane_clocks888``
     - PASS, 16 of 16 items
   * - top sign-off clocks
     - ``signoff run signoff/osorno_rce.toml --only clocks -j 3 --out build/so_top_clocks888``
     - PASS, 40 of 40 items
   * - testbench
     - ``signoff run signoff/osorno_rce.toml --only design,bench -j 3 --out build/so_bench888``
     - FAIL, bench 19 of 20
   * - flat timing, SS, TT and FF
     - the router's timer on both final netlists, the top's SPEF and the
       lane's SPEF on each lane, with ``constraints/osorno_rce.sdc`` and
       the lane handshake bounds of ``scripts/flat_timing.tcl``
     - ``build/sta888/flat_{slow,typical,fast}``
   * - lane and top alone, SS
     - the router's timer on the lane with ``constraints/rce_lane.sdc``,
       and on the top with the lane's slow view
     - ``build/sta888/lane_slow``, ``top_slow``, ``lane_sample``,
       ``ports_flat``, ``ports_view``, ``flat_crossings``
   * - slot model at 0.888 ns
     - ``model/engine_schedule.py`` with its arrival pattern replaced by
       captures every 64 x 0.888 / 2.0 = 28.416 ``aclk`` cycles plus 0 or 1
       cycle for the synchronizer; spread (40% aligned) and all-aligned
     - ``build/schedule888``

The sign-off runs read the layouts through links in the uncommitted build
folder (``build/rce_lane/final.def`` and ``abstract``,
``build/osorno_rce/final.def`` of ECO 1). The router's timer sessions and
the model's arrival pattern are scratch scripts in ``build/sta888`` and
``build/schedule888``. Each timer session took under ten seconds.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 0.941 ns (``eco1-signoff-1``)
     - at 0.888 ns (this run)
   * - lane setup at SS, sign-off
     - +36.3 ps
     - -16.7 ps, 12 of 14,401 endpoints, -93.8 ps in all
   * - top setup at SS, sign-off
     - +67.1 ps
     - +14.1 ps (``tent1_dec[28]``), and the lane view's minimum period
       908.955 ps fails on all four lane clock pins
   * - hold at FF, lane and top, sign-off
     - +4.1 ps, +3.6 ps
     - +4.1 ps, +3.6 ps
   * - flat setup at SS and hold at FF
     - +32.0 ps, +4.8 ps
     - -21.0 ps (132 endpoints, -1,064.6 ps in all), +4.8 ps
   * - testbench runs
     - 20 of 20
     - 19 of 20

The lines that failed:

.. code-block:: text

   fail setup/func/SS: -0.01671 ns (at least 0), u_probe.negative[10]$_DFF_P_/QN
     to u_probe.group_sum[54]$_DFF_P_/D; 12 of 14401 endpoints miss, by 0.09377 ns in all
   fail min_period/func/SS: -0.020955 ns (at least 0), u_lane0/lclk; 4 of 4 endpoints miss
   fail run/test=clears_aligned: BENCH FAIL, after: MISMATCH lane 3 word 6925: sym0 exp 76 got 75 ...
   ERROR 25236300: no clear landed as in Re-initialization example 1

The flat run's 33 failing endpoints per lane are 28 pair sums, the term
register ``u_sum.term[42]`` and 4 probe group sums. Per class at SS (flat
unless named):

.. list-table::
   :header-rows: 1

   * - class
     - worst setup at 0.888 ns
   * - tentative port to the window's word register
     - +15.9 ps (sign-off at the top +14.1 ps)
   * - window register, pair sum, term, output register
     - +47.6, -19.2, -19.5, +0.4 ps
   * - east samples to the port
     - +1.8 ps (sign-off at the top +30.6 ps, top on the lane's view -8.8 ps)
   * - west samples, final decisions
     - +150.7 ps, +247.7 ps
   * - SRAM read into the lane's port register, lanes 0 to 3
     - +408.4, +387.9, +406.5, +412.2 ps (typical view derated by 1.10)
   * - SRAM inputs, read offsets into the top
     - +366.3 ps, +160.2 ps
   * - crossings: aclk to lclk, lclk to aclk, rclk to aclk, aclk to rclk,
       rclk to lclk, lclk to rclk, reset ports
     - +230.1, +508.6, +618.9, +693.1, +587.6, +656.3, +564.4 ps
   * - scan inputs and outputs (func)
     - +83.7 ps, +111.3 ps
   * - lane alone: west, east, tentative, read data, offsets, captures,
       coefficients
     - +192.3, +3.6, +16.3, +303.7, +133.0, +123.9, +95.3 ps

The router's timer takes the capture side's early arrival as the reference
of a port budget, where sign-off takes the reference register's late one,
as the integration notes describe, and sign-off extracts its own
parasitics. On the east samples the router's timer reads +1.8 ps flat and
-8.8 ps on the lane's view where sign-off reads +30.6 ps. On the tentative
inputs the three agree within 6 ps, and inside the lane the router's timer
reads 4 to 10 ps lower than sign-off. At TT the worst SRAM read is
+465.8 ps and nothing fails.

The slot model at 28.416 cycles, 240,000 spread and 120,000 aligned cases:

.. code-block:: text

   named lanes losing 0, 1, 2 captures: 0 142208 370000, more than 2: 0
   unnamed lanes that lost a capture: 0
   longest wait of a capture: 24 cycles
   re-initialization after the arrival of the capture waiting: 24 cycles, of the
     capture in flight: 54 cycles, after the clear of an idle lane: 24 cycles
   PASS engine schedule

The aligned cases gave the same worst figures. The same replaced pattern at
0.941 ns (30,000 cases) and the committed model (30,000 cases) also gave 24
and 54 cycles.

Not run
=======

No layout was built at 0.888 ns, so every timing figure here is that of
the release 1.2 layouts and stands only until the 2.0 layouts are signed
off. The top's sign-off ran on the lane's views of release 1.1. Shift mode,
power, IR drop and the other sign-off checks were not run, and
``clears_aligned`` was not diagnosed.
