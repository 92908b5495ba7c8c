===========
Run records
===========

Each run that decided something has a record here. Slack is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV from the constraints. Placement runs
stop at the stock flow's ``3_place`` (global placement, repair and detailed
placement) and are timed with ideal clocks and placement parasitics; their
overflow column gives the global placer's final density overflow. Routed runs
are timed with propagated clocks and extracted parasitics by the flow's final
report; their overflow column gives the global router's overflowing gcell
edges, and the DRC column the detailed router's violations. Hold is the fast
corner's for routed runs. Cell area is the standard-cell area of the level's own
cells, without the lanes and SRAMs (but with them at the top's synthesis), and
core area is the area inside the core boundary, both in um2.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - core area (um2)
   * - ``lane-synth-1``
     - ``rce_lane``
     - synthesis
     - -14.7 (estimate)
     - -76.1 (estimate)
     - not timed
     - none
     - none
     - 4,352
     - not placed
   * - ``lane-place-1``
     - ``rce_lane``
     - ``3_place``
     - +32.8
     - 0.0
     - +17.4
     - 0.0996
     - not routed
     - 5,087
     - 9,447
   * - ``top-synth-1``
     - ``osorno_rce``
     - synthesis
     - -2 (estimate, ``aclk``)
     - not reported
     - not timed
     - none
     - none
     - 7,597 with macros
     - not placed
   * - ``top-place-1``
     - ``osorno_rce``
     - ``3_place``
     - -35.2
     - -35.2
     - +17.4
     - 0.0990
     - not routed
     - 4,618
     - 62,792
   * - ``lane-place-2``
     - ``rce_lane``
     - ``3_place``
     - +19.8
     - 0.0
     - +17.4
     - 0.0986
     - not routed
     - 4,957
     - 9,215
   * - ``top-place-2``
     - ``osorno_rce``
     - ``3_place``
     - +35.0
     - 0.0
     - +16.2
     - not read
     - not routed
     - 4,640
     - 61,565
   * - ``lane-ci-1``
     - ``rce_lane``
     - global placement, checks, equivalence
     - not reported
     - not reported
     - not reported
     - 0.0996
     - not routed
     - as ``lane-place-1``
     - as ``lane-place-1``
   * - ``lane-route-1``
     - ``rce_lane``
     - GDS
     - +41.4
     - 0.0
     - not read
     - 0
     - 0
     - not read
     - not read
   * - ``lane-route-2``
     - ``rce_lane``
     - GDS and views
     - +42.4
     - 0.0
     - +8.6
     - 0
     - 0
     - 5,060
     - 8,873
   * - ``top-route-1``
     - ``osorno_rce``
     - GDS and views
     - +20.0
     - 0.0
     - not read
     - 0
     - 0
     - 5,695
     - 64,276
   * - ``lane-signoff-2``
     - ``rce_lane``
     - SIGNOFF PASS
     - +47.5
     - 0.0
     - +8.4
     - 0
     - 0
     - 5,060
     - 8,873
   * - ``top-route-2``
     - ``osorno_rce``
     - GDS, views, flat timing
     - +26.7 (+35.2 flat)
     - 0.0
     - +4.0 (flat)
     - 0
     - 0
     - 5,754
     - 64,276
   * - ``top-signoff-1``
     - ``osorno_rce``
     - whole sign-off run, FAIL (grid, ir, record), mutants open
     - +56.0
     - 0.0
     - +2.5
     - 0
     - 0
     - 5,695
     - 64,276
   * - ``top-signoff-2``
     - ``osorno_rce``
     - whole sign-off run, FAIL (levels), mutants open
     - +59.5
     - 0.0
     - +6.2
     - 0
     - 0
     - 5,754
     - 64,276
   * - ``lane-signoff-3``
     - ``rce_lane``
     - SIGNOFF PASS
     - +47.5
     - 0.0
     - +8.4
     - 0
     - 0
     - 5,060
     - 8,873
   * - ``top-signoff-3``
     - ``osorno_rce``
     - whole sign-off run, FAIL (record)
     - +59.5
     - 0.0
     - +6.2
     - 0
     - 0
     - 5,754
     - 64,276
   * - ``signoff-4`` (lane)
     - ``rce_lane``
     - SIGNOFF PASS
     - +47.5
     - 0.0
     - +8.4
     - 0
     - 0
     - 5,060
     - 8,873
   * - ``signoff-4`` (top)
     - ``osorno_rce``
     - SIGNOFF PASS
     - +59.5
     - 0.0
     - +6.2
     - 0
     - 0
     - 5,754
     - 64,276
   * - ``release-1``
     - both
     - ``make signoff`` from a clean checkout, both SIGNOFF PASS
     - +47.5 lane, +59.5 top
     - 0.0
     - +8.4 lane, +6.2 top
     - 0
     - 0
     - as ``signoff-4`` (same GDS)
     - as ``signoff-4`` (same GDS)
   * - ``top-proof-1``
     - ``osorno_rce``
     - equivalence of the routed netlist with the RTL, equivalent
     - not timed
     - not timed
     - not timed
     - as ``signoff-4``
     - as ``signoff-4``
     - as ``signoff-4``
     - as ``signoff-4``
   * - ``flat-hold-1``
     - both, flat
     - flat timing with hold by class and port clock arrivals
     - +35.2 (flat)
     - 0.0
     - +4.0 (flat)
     - not rerun
     - not rerun
     - as ``signoff-4`` (same GDS)
     - as ``signoff-4`` (same GDS)

   * - ``signoff-5``
     - both
     - whole sign-off runs under the outline goals, SIGNOFF PASS
     - +47.5 lane, +59.5 top
     - 0.0
     - +8.4 lane, +6.2 top
     - 0
     - 0
     - 5,060 lane, 5,754 top
     - 8,873 lane, 64,276 top
   * - ``clears-1``
     - both
     - testbench runs ``clears`` and ``clears_aligned`` on RTL only
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - not placed
   * - ``mutants-1``
     - both
     - testbench checks and mutant draws on RTL only
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - not placed
   * - ``signoff-6``
     - both
     - ``make signoff`` after the engine's tag fix, both SIGNOFF PASS
     - +47.5 lane, +48.7 top; +29.8 flat
     - 0.0
     - +8.4 lane, +9.5 top; +6.1 flat
     - 0
     - 0
     - 5,060 lane, 5,750 top
     - 8,873 lane, 64,276 top
   * - ``release-2``
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a
       clean checkout of ``v1.0``, both SIGNOFF PASS
     - +47.5 lane, +48.7 top
     - 0.0
     - +8.4 lane, +9.5 top
     - 0
     - 0
     - as ``signoff-6`` (same GDS)
     - as ``signoff-6`` (same GDS)
   * - ``handoff-sdc-1``
     - both
     - hand-off views of the ``signoff-6`` layouts, each timed in a fresh
       session against ``signoff run --only slack``
     - +47.4 lane, +49.2 top (views); +47.5, +48.7 sign-off
     - 0.0
     - +8.4 lane, +9.5 top (views and sign-off)
     - as ``signoff-6`` (same layouts)
     - as ``signoff-6`` (same layouts)
     - as ``signoff-6`` (same layouts)
     - as ``signoff-6`` (same layouts)
   * - ``sram-clock-1``
     - ``osorno_rce``
     - ``make final`` with the register files clocked ahead of their
       registers, two attempts; slack and electrical of sign-off
     - +49.5 top; +22.0 flat
     - 0.0
     - +9.6 top; +6.7 flat
     - 3
     - 0
     - 5,656 top
     - 64,276 top
   * - ``trunk-route-1``
     - both
     - ``make final`` with the trunk rule and channels, trial 4; partial
       sign-off (slack, electrical, clocks)
     - +47.4 lane, +42.3 top; +30.7 flat
     - 0.0
     - +8.5 lane, +9.2 top; -0.1 flat
     - 0
     - 0
     - 5,060 lane, about 5,752 top
     - 8,873 lane, 64,276 top
   * - ``cells-1``
     - both
     - placed cells by class on the layouts of ``signoff-6``
     - not timed
     - not timed
     - not timed
     - as ``signoff-6``
     - as ``signoff-6``
     - 5,060 lane, 5,750 top
     - 8,873 lane, 64,276 top
   * - ``top-place-3``
     - ``osorno_rce``
     - global route, three trials; figures of the kept one (c)
     - +31.0
     - 0.0
     - +10.1
     - 0
     - not routed
     - 4,647
     - 64,276
   * - ``lane-place-3``
     - ``rce_lane``
     - global route, two trials, and trial a routed; not kept
     - +22.2 (routed, trial a)
     - 0.0
     - +10.8
     - 0
     - 0
     - 5,056 (global route)
     - 8,873
   * - ``top-route-3``
     - ``osorno_rce``
     - routed, with trial c of ``top-place-3``; sign-off's slack,
       electrical and power groups pass
     - +71.1
     - 0.0
     - +10.0
     - 0
     - 0
     - 4,647
     - as ``top-place-3`` (the same floorplan, trial c)
   * - ``hold-1``
     - ``rce_lane``
     - GDS, twice; sign-off slack, electrical (and drc on the first)
     - +46.2 and +47.4 (sign-off)
     - 0.0
     - +7.6 and +5.4 (sign-off)
     - 0
     - 0
     - not read
     - 8,873
   * - ``hold-2``
     - ``rce_lane``
     - GDS; sign-off slack, electrical, structure, drc; scan flush
     - +44.7 (sign-off)
     - 0.0
     - +6.4 (sign-off)
     - 0
     - 0
     - not read
     - 8,873
   * - ``hold-3``
     - ``rce_lane``
     - GDS, twice; sign-off slack, electrical, structure, drc and logic checks
     - +39.3 and +21.1 (sign-off)
     - 0.0
     - +6.4 and +5.1 (sign-off)
     - 0
     - 0
     - 4,929 (second run)
     - 8,873
   * - ``hold-4``
     - ``osorno_rce``
     - GDS, twice; sign-off slack, electrical, structure, crossings; flat
       timing; scan flush
     - +51.4 (sign-off); +14.9 flat
     - 0.0
     - +2.8 (sign-off); +5.0 flat
     - 0
     - 0
     - not read
     - 64,276
   * - ``lane-cells-1``
     - ``rce_lane``
     - placement, two trials; GDS with input port buffers as delay cells;
       sign-off slack, electrical, structure
     - +36.3 (sign-off)
     - 0.0
     - +4.1 (sign-off)
     - 0
     - 0
     - 4,899
     - 8,873

   * - ``signoff-7``
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` with every change of release
       1.1 but ``lane-cells-1``; both whole sign-off runs
     - +27.0 lane, +99.5 top (sign-off); +22.4 flat
     - 0.0
     - +5.1 lane, +5.9 top (sign-off); +5.3 flat
     - 0
     - 0
     - 4,930 lane, 4,133 top
     - 8,873 lane, 64,276 top

   * - ``signoff-8``
     - both
     - ``make signoff SIGNOFF_FLAGS=--record``, the release 1.1 layouts;
       both whole sign-off runs
     - +36.3 lane, +67.5 top (sign-off); +32.0 flat
     - 0.0
     - +4.1 lane, +3.7 top (sign-off); +4.8 flat
     - 0
     - 0
     - 4,899 lane, 4,133 top
     - 8,873 lane, 64,276 top
   * - ``trunk-plan-4``
     - both
     - ``make trunk-plan`` on the layouts of ``signoff-8``
     - as ``signoff-8``
     - 0.0
     - as ``signoff-8``
     - as ``signoff-8``
     - as ``signoff-8``
     - as ``signoff-8``
     - as ``signoff-8``

   * - ``release-3``
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a
       clean checkout of ``v1.1``
     - as ``signoff-8``
     - 0.0
     - as ``signoff-8``
     - as ``signoff-8``
     - as ``signoff-8``
     - as ``signoff-8``
     - as ``signoff-8``
   * - ``lane-reset-copy-1``
     - both
     - testbench check, fault and mutant draws; gate-level runs on the
       ``release-5`` netlists
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - not placed

   * - ``metal-eco-rehearsal-1``
     - both
     - metal-only ECO with two spares at each level on scratch copies of the
       routed layouts, to GDS; sign-off's layout groups, LVS and frozen,
       and DRC on the lane
     - +17.6 lane, +19.7 top (layout tool)
     - 0.0
     - +1.3 lane, +2.6 top (layout tool)
     - 0
     - 0
     - 5,002 lane, 4,395 top
     - 8,873 lane, 64,276 top
   * - ``spares-layout-1``
     - both
     - development layouts with spares, routed; the last one (lane-spares-5
       and top-spares-6) is the release's
     - +26.1 lane, +19.7 top (flow's report, last run)
     - 0.0
     - not read (flow's report)
     - 0
     - 0
     - 4,999 lane, 4,395 top (last run)
     - 8,873 lane, 64,276 top
   * - ``release-6``
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       629d8ba; failed on the gating check
     - +31.9 lane, +25.3 top
     - 0.0
     - +5.9 lane, +2.6 top
     - 0
     - 0
     - 4,999 lane, 4,395 top
     - 8,873 lane, 64,276 top
   * - ``release-7``
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a
       clean checkout of 29dd33e
     - as ``release-6``
     - 0.0
     - as ``release-6``
     - 0
     - 0
     - as ``release-6``
     - as ``release-6``

   * - ``defects-2-2``
     - both
     - testbench runs on the RTL of 253ba14 and on the mended RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - not placed
   * - ``shift-mode-1``
     - both
     - constraint trials on the development layouts, then development
       layouts of release 2.2, routed, with sign-off and flat timing
     - +17.5 lane, +33.0 top (sign-off, last layouts)
     - 0.0
     - +4.1 lane, +4.0 top (sign-off, last layouts)
     - 0
     - 0
     - 5,000 lane, 4,328 top (last layouts)
     - 8,873 lane, 64,276 top
   * - ``release-8``
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a
       clean checkout of 46fd5cd
     - +17.5 lane, +33.0 top
     - 0.0
     - +4.1 lane, +4.0 top
     - 0
     - 0
     - 5,000 lane, 4,328 top
     - 8,873 lane, 64,276 top

Records, in order:

* ``lane-synth-1``, ``lane-place-1``, ``top-place-1`` (with ``top-synth-1``)
  and ``place-2``: synthesis and placement of both levels.
* ``lane-ci-1``, ``lane-route-1``, ``lane-route-2`` (with the lane's views),
  ``top-route-1`` and ``engine-taps6`` (the engine at 4 and 6 taps).
* ``lane-signoff-1`` to ``lane-signoff-3``, ``top-route-2`` (gates balanced
  across the levels, with the congestion map and layout pictures) and
  ``top-signoff-1`` to ``top-signoff-3``: the first whole sign-off runs.
* ``signoff-4`` and ``release-1``: both levels signed off, and ``make
  signoff`` from a clean checkout.
* ``signoff-5``: both levels under the outline goals of the locked limits.
* ``trunk-plan-1``, ``top-proof-1``, ``flat-hold-1`` and ``boundary-1``: the
  trunk plan's tables, the top's routed netlist proved against its RTL, flat
  hold by class with the clock arrival at the lanes' port registers, and the
  split of the lane's boundary paths between the levels, all on the layouts
  of commit d1e81ab.
* ``clears-1`` and ``mutants-1``: the aligned ``RLS_CLEAR`` case with the
  engine's tag fix, and the mutant survivors after the new checks.
* ``signoff-6`` and ``trunk-plan-2``: ``make signoff`` after the tag fix,
  both levels signed off, and the trunk plan's tables on those layouts.
* ``release-2``: release 1.0 from a clean checkout of ``v1.0``, with the
  release bars and the hand-off views opened.
* ``handoff-sdc-1``: the hand-off SDC and SPEF written as sign-off resolves
  them, per mode and corner, and each timing view compared with sign-off.
* ``cells-1``: the placed cells of release 1.0 by class, with the cause of
  each large class.
* ``top-place-3`` and ``lane-place-3``: the rebuffering of both levels
  judged at global route, and the engine's region; the lane's change was
  not kept.
* ``top-route-3``: the top routed with the changes of ``top-place-3``, with
  sign-off's slack, electrical and power groups.
* ``sram-clock-1``: the register files clocked ahead of their registers,
  with the hold cells at their inputs counted before and after, and the
  trunk plan's tables on that layout.
* ``trunk-route-1`` and ``trunk-plan-3``: the clock trunks of both levels on
  a rule of double spacing and the ``lclkN`` trunks in the channels south of
  their lanes, with the trunk plan's tables on those layouts.
* ``hold-1`` to ``hold-4``: the hold margin kept on the port paths alone,
  the scan chains ordered on the clock tree with lockup latches, the kit's
  delay cells freed for the tree stage's hold repair, and all three at the
  top.
* ``lane-cells-1``: the lane's rebuffer and hold cells traced to their
  nets, and delay cells as the port buffers of inputs short of hold, which
  brings the lane under its cell target.
* ``signoff-7``: the first build with every change of release 1.1, both
  levels signed off; the top's scan trace fixed for clock-style inverters.

* ``signoff-8`` and ``trunk-plan-4``: the release 1.1 layouts, both levels
  signed off with every own check passed, and the trunk plan's tables on
  them.

* ``release-3``: release 1.1 from a clean checkout of ``v1.1``, with the
  release bars and the hand-off views opened.

* ``eco1-patch-1``, ``eco1-layout-1``, ``eco1-bench-1``, ``eco1-signoff-1``
  and ``release-4``: ECO 1 on release 1.1's routed top, and release 1.2 from
  a clean checkout of ``v1.2``.

Release 2.0, the 1.125 GHz grade:

* ``period-888-1``: release 1.2's layouts timed at 888 ps before any change.
* ``gating-fix-1``: the lane's error and capture staging enables held low in
  reset, and the gating check without named misses.
* ``clears-888-1``: the ``clears_aligned`` run at 888 ps, the engine's held
  set for each lane's crossing, and the run's remaining failure on the
  locked testbench.
* ``review-2-0``: the design review's runs at 888 ps on release 1.2's
  layouts.
* ``lane-888-1``: the first layouts of both levels at 888 ps, and the top's
  slew margin.
* ``top-clock-2-0``: the ``lclkN`` branch buffer at the lane's port (T5) and
  the register files' lead set by hold at FF (T3), on release 1.2's lane.
* ``signoff-2-0-1``: both levels at 888 ps with ``make signoff``, SIGNOFF
  OPEN on ``clears_aligned`` alone, and the ``rclk`` gate spread 0.1 ps over.
* ``signoff-2-0-2``: the clock balance's fix for the ``rclk`` gates and the
  tree stage's removal of needless hold cells at register-file pins, with
  every own check passing.
* ``handoff-2-0-1``: release 2.0's hand-off views, each opened and timed
  within 1 ps of sign-off.
* ``signoff-2-0-3``: the top's pins put back where release 1.2 has them,
  with their check, and both levels laid out and signed off again.
* ``handoff-2-0-2``: the hand-off views of those layouts.
* ``clean-2-0-1``: ``make signoff`` from a clean checkout, with both GDS
  byte for byte as in ``signoff-2-0-3``.
* ``east-budget-1``: the reference clock arrival of the east output budget
  in flat timing, the router's timing on the lanes' views and sign-off, the
  east outputs as the MLSE sees them, and the top's SLVT cells by region and
  clock domain, on the layouts of ``signoff-2-0-3``.
* ``e9-fix-1``: the stop detector without an ``aclk`` reset on its count and
  with its divider reset asynchronously (design review E9), on the RTL and
  the synthesized top, not laid out.
* ``erratum-1``: the coefficient hand-over race of releases 1.0 to 1.2,
  with clock stops placed in release 1.2's testbench: the window, the one
  word it shows, and an ``RLS_CLEAR`` after the restart, which repairs
  nothing.
* ``review-2-0-2``: the design review's runs on the coefficient hand-over
  and the stop detector, with the new hand-over check and a trial of the
  proposed fixes on a scratch copy of the RTL.
* ``handover-fix-1``: design review H1 and H2 fixed in ``lane_bridge``, on
  the RTL, with the hand-over check's new bad case, not synthesized or laid
  out.
* ``signoff-2-0-4``: the release sources laid out and signed off with the
  release bars in the development build, both levels passing but for the
  top's record check, whose figures had moved.
* ``release-5``: release 2.0 from a clean checkout of commit 34ac847 (tag
  ``v2.0``), both levels SIGNOFF PASS with the release bars, every own check,
  and the hand-off views opened within 1 ps of sign-off.
* ``bench-2-0-1``: the testbench of release 2.0 against release 1.2's,
  hunk by hunk: ``clears_aligned`` at three lane periods, the clock stops
  around a set's load, the ``aclk`` reset with a stopped lane, and the two
  new faults.
* ``lane-reset-copy-1``: the bound on the configuration copy after a lane
  reset, checked at the ports by the ``resets`` run, lane mutant 15 as a
  fault of the lane, and the testbench against v2.0's, hunk by hunk.

Release 2.1, spare cells for a metal-only ECO:

* ``metal-eco-rehearsal-1``: one spare gate and one spare flop wired into
  existing nets of the ``rclk`` domain at each level, on scratch copies of
  the routed layouts, with ``make metal-eco``. Every layer below V1 is
  unchanged in both GDS, and sign-off's layout, LVS, frozen and DRC checks
  passed, the lane's change also on the release lane. The changes are not
  shipped.
* ``spares-plan-1``: the figures behind the spare-cell plan (ECO 1's cells
  from its patch made again, Liberty delays, register-input slack, cluster
  counts by pitch).
* ``spares-layout-1``: the development layouts that brought in the spares
  and restored lane 0's clock margins, failed trials included.
* ``release-6``: the first release run of 2.1, both levels SIGNOFF PASS,
  failed on the gating check at 0.941 ns.
* ``release-7``: release 2.1 from a clean checkout, both levels SIGNOFF PASS
  with the release bars, every own check, and the hand-off views.
* ``defects-2-2``: the four engine and crossing defects of release 2.2,
  each test failing on 2.1's design and passing on the mended RTL.
* ``shift-mode-1``: shift mode made to time the gated registers, the
  constraint trials and the development layouts that met ``scan_en``'s
  bound at each level and across the hierarchy.
* ``release-8``: release 2.2 from a clean checkout, both levels SIGNOFF PASS
  with the release bars, every own check, and the hand-off views.

Commands are given in each. Layout runs used 8 threads up to
``release-2`` and from ``signoff-7`` on; the trials of release 1.1 in between
used 2 to 4 (each record says how many). Sign-off runs used 6 threads
(lane) or 8 (top). ``signoff.csv`` holds the figures of the recorded
sign-off runs, as the sign-off command wrote them.
