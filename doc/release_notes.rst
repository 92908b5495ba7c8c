========================
Osorno-RCE release notes
========================

Release 2.2
===========

Release 2.2 is release 2.1 with four engine and crossing defects mended in
the RTL and shift mode timing every register, laid out again and signed off
at 0.888 ns. The outline, pins, ports and port budgets are those of 2.1, and
``make pins-check`` confirms the top's pins against release 1.2's table.
The figures come from ``release-8``, the run of ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff`` from a clean checkout.

Changes since 2.1
-----------------

* Design review T1: the zero set after a lane's own reset takes the tag
  after the last one written into the lane's bank whenever a set was sent
  to the lane, or written into its bank, since the reset ended, so no
  update uses a capture measured with an older set.
* Design review T5: a lane reset while the lane clock is stopped no longer
  counts a capture that never arrived. The lane's capture toggle clears
  asynchronously from the lane's synchronized reset.
* Design review T6: every set is sent 17 edges after phase 0 for every
  legal ``TAPS`` (19 at ``TAPS`` of 5 and 6 before).
* Design review T7: the re-initialization at the end of a lane's reset takes
  the lane's place in the arrival order, so it no longer delays or drops
  another lane's capture.
* Shift mode times the registers behind the regional gates. ``scan_en`` is
  no longer held at 1 by case analysis in shift, which made the kit's gate
  model pass no clock edge, but bounded to one lane period like an
  asynchronous input. The hand-off shift SDCs therefore clock every chain,
  and ``scan_en`` has a port buffer in both levels.
* The specification states the tag rule in terms of the lane's bank, and
  what happens to a capture on its way or waiting at a lane reset.

Release 2.1
===========

Release 2.1 is release 2.0 with spare cells in both levels and lane 0's
clock margins restored, laid out again and signed off at 0.888 ns as a
drop-in for 2.0. The RTL, constraints, outline, pins, ports, latencies and
port budgets are those of 2.0, and ``make pins-check`` confirms the top's
pins against release 1.2's table. The figures come from ``release-7``, the
run of ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a
clean checkout.

Changes since 2.0
-----------------

* Spare cells: the lane has 19 clusters of 28 LVT spares (532 cells) and
  the top 83 clusters of 7 (581 cells), with their tie cells, inserted after
  global placement and outside the scan chains. From every row a spare of
  each type lies within 25 um. Spare flops hang on the clock net of the
  registers around them. ``make spares`` checks them against the plan and
  writes the table of every spare, which the hand-off carries
  (specification, Spare cells; ``spares-plan-1``, ``spares-layout-1``).
* The metal-only ECO stage that the next release will use, rehearsed on
  scratch copies of both levels (``metal-eco-rehearsal-1``).
* Clock balance: a memory gate whose region needs a delay takes it ahead of
  the gate once it leads the lane's gates by a step, the lanes' pins and the
  top's gates are trimmed by the size of the delay buffer ahead of them, and
  each register file's clock buffer takes the size that leaves the least
  hold above its margin. The largest gate spread of any domain is 8.0 ps
  (24.1 ps on ``lclk0`` in 2.0) and every lane's skew across the hierarchy
  is at most 69.5 ps (93.5 ps in lane 0 in 2.0).
* The port budgets count from the mean clock arrival at each lane's port
  registers, and the new trees moved that mean at SS by -13.1 ps (lane 1)
  to +31.5 ps (lane 3). The neighbors' clocks must therefore be balanced
  again to the figures of the integration notes (Clock arrival at the port
  registers). The final decisions keep 12.4 ps of flat hold at FF (20.9 ps
  in 2.0), and the least setup margin of the east outputs at SS is 43.3 ps
  (43.4 ps in 2.0).
* The interface gives a bound for the configuration's copy after a lane
  reset, and the testbench checks it at the ports, which kills lane mutant
  15 (``lane-reset-copy-1``).

Known issue
-----------

Design review T1, found with the new lane-reset stimulus and present in
releases 2.0 and 2.1: if a lane is reset while an update carrying tag 1 is
in flight, and an ``aclk`` reset then delays the lane's clear past the next
usable capture, the zero set goes out with tag 1 again and the engine makes
one update from a capture measured with the old set. Later updates correct
the coefficients. Release 2.2 fixes it, with T5 to T7.

Release 2.0
===========

Release 2.0 is the 1.125 GHz speed grade, for lanes of 56.25 Gb/s. The lane
clocks run at 0.888 ns instead of 0.941 ns, while ``aclk`` (2.0 ns),
``rclk`` (10 ns) and scan shift (10 ns) keep their periods and every port
budget keeps its value in ps. Both levels are laid out again from the
sources, with ECO 1 folded in. Release 2.0 is signed off in ``release-5``,
the run of ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff``
from a clean checkout, where both levels end SIGNOFF PASS under the release
bars. Its lane is byte for byte the lane of ``signoff-2-0-1`` and
``signoff-2-0-3`` (GDS MD5 26739f21), so the lane's figures are also those
of these runs. Its top was laid out again after ``signoff-2-0-3`` with the
fixed stop detector and coefficient hand-over and with release 1.2's pins
(GDS MD5 1042238a). The figures below come from ``release-5``.

Changes since 1.2
-----------------

* ECO 1 is folded into the sources: the engine's slot choice is in
  ``rtl/``, with the model and testbench of release 1.2 (commit 3f78fec).
  The testbench has since changed for release 2.0, hunk by hunk as listed
  in ``bench-2-0-1``. ``eco/eco1`` is retired. Its make rules stay in
  ``eco/*.mk``, which the Makefile no longer includes.
* The lane clocks are at 0.888 ns in the design files, both SDCs, the
  model's default and the reset benches. The constraints' crossing bound is
  one lane period, 888 ps, and sign-off includes each level's speed-grade
  goals (commit 82e260e). Timed at 888 ps before any change, release 1.2's
  lane missed setup at SS by 16.7 ps on 14 endpoints (``period-888-1``).
* The lane's outline is held at release 1.2's core, 132.516 x 66.960 um
  (die 134.676 x 69.120 um), so the top's floorplan stays. The netlist
  synthesized at 888 ps starts at 52.1% of that core, and the stock repair
  closes the lane with the RTL as it was, at +24.9 ps of setup at SS and
  8.6% SLVT (``lane-888-1``).
* The lane holds its error and capture staging enables low while its reset
  is asserted, so neither region runs a cycle into an asynchronous reset.
  ``make gating-check`` passes with no named misses, and the fixed
  latencies are unchanged (``gating-fix-1``).
* The engine copies each lane's set and tag into a held set when the
  crossing's toggle flips and keeps it until the lane has loaded it, so a
  lane clock that stops between the toggle flip and the load edge no longer
  makes the lane take a newer set than its toggle announced. This removes
  the erratum of releases 1.0 to 1.2 (below), and the same stops placed in
  release 2.0's sources give no error (``erratum-1``). The model lets
  a set sent during a stop be used from word ``k + 4``, the engine's
  elaboration check allows four intervals in 28 cycles, the slot model
  takes the lane period, and ``make stop-check`` tests the stop detector,
  also after an ``aclk`` reset (``clears-888-1``). The specification's
  engine schedule, clear bound and stop detector are derived again at the
  0.888/2.0 ratio.
* The stop detector has no ``aclk`` reset, so a lane clock that stops
  before or during an ``aclk`` reset is seen stopped as without one, and its
  fill counter restarts (design review E9). Its divider takes the lane's
  reset asynchronously, so a lane whose clock never runs is seen stopped in
  the netlist too. ``make stop-check`` and ``make reset-check`` test both
  (``e9-fix-1``), the latter also on the routed top of ``release-5``.
* The coefficient crossing keeps its toggle through an ``aclk`` reset, and
  a lane clock that first runs after its reset loads nothing until its lane
  half has the toggle, then gets its latest set again, so neither case can
  leave a lane on a set that was never sent or on its reset set (design
  review H1 and H2, ``make handover-check``, ``handover-fix-1``).
* With these two fixes 20 more flops at the top take a lane's reset
  asynchronously and leave the scan chains: the 16 of the stop detectors'
  dividers and the 4 registers that return the coefficient toggle. The top
  now has 40 flops without scan, its lane-region chains have 98 flops (99
  in release 1.2) and its ``aclk`` chains 2,097 and 2,098 (2,007 and
  2,008). The integration notes' section Scan gives each chain.
* The testbench for release 2.0 (``bench-2-0-1``) posts the idle clear of
  ``clears_aligned`` again, up to 16 times, until it lands as
  Re-initialization example 1, which at 0.888 ns happens on the sixth try.
  The same run stops lane 3 once in each cycle around the load of a set,
  and ``resets`` stops a lane clock through an ``aclk`` reset. The faults
  ``coef_hand_over_1_2`` (release 1.2's hand-over) and
  ``e9_detector_reset`` (the detector before E9) make the bench fail, and
  every run passes at 0.888, 0.914 and 0.941 ns. ``signoff/pending`` is
  empty, and in ``release-5`` coverage, the mutant draw and the gate-level
  runs pass at both levels (top 99.1% of lines, 97.6% of branches, 29 of 30
  mutants).
* At the top, the branch buffer that feeds each lane's ``lclkN`` pin stands
  in the west gap at the port, and the lane pins are reached 27 to 52 ps
  earlier at SS. The top's gates aim at the lanes' gates as they stand in
  place, 50.9 ps after the pin on ``lclk`` and 25.9 ps on ``rclk`` (51.9
  and 27.2 ps with the release lane), and 15 ps past them for what routing
  takes off the trunk to each bank (``CLOCK_PARTITION_GATE_SHIFT``). Design
  review T5, ``top-clock-2-0``.
* The clock balance keeps a lane's clock pin as a partition region after a
  delay buffer goes ahead of it, so the lane's gates count toward the top
  gates' target in every round (commit 774a467). Before, the lanes dropped
  out of the ``rclk`` target after the first round, and ``signoff-2-0-1``
  read 25.1 ps of ``rclk`` gate spread against 25 ps. With the fix the top
  put two delay buffers ahead of each ring gate, and the spread came to
  15.5 ps (``signoff-2-0-2``). The release top does the same, and its
  ``rclk`` spread is 19.0 ps.
* The register files' lead is set by hold at FF against the registers that
  launch into them, with 15 ps kept (``CLOCK_MACRO_HOLD_MARGIN`` at
  ``CLOCK_HOLD_CORNER`` fast), in place of 60 ps at SS on the mean of the
  gate's registers (``CLOCK_MACRO_LEAD``). Design review T3,
  ``top-clock-2-0``.
* After each hold repair at the tree stage, the flow removes the hold cells
  that drive register-file pins alone where those pins keep 15 ps of hold
  at FF without them, and logs the others (commit 5623f0a). The top of
  ``signoff-2-0-2`` kept 5 such cells, against 28 in ``signoff-2-0-1``, and
  all 5 sat at SRAMs whose lead already stood at the highest tap allowed.
  In the release top hold repair put no cell at register-file pins alone.
* The route hook reroutes the nets of routing violations up to five rounds.
  In ``top-clock-2-0`` three rounds left 12 violations at SRAM pins and a
  fourth cleared them (commit 8941b06). In ``signoff-2-0-2`` the first
  round cleared the 22 that detailed routing left, and in the release top
  two rounds cleared the 18 that it left at SRAM pins.
* The top's slew repair aims 10% inside Liberty's limits
  (``SLEW_MARGIN``), because the first top at 888 ps left one scan-enable
  branch at 333 ps against 320 ps at SS (``lane-888-1``).
* The top's port paths keep 20 ps of hold in the flow
  (``SDC_PORT_HOLD_MARGIN``, 10 ps in the lane), because the final inputs
  into ``u_mem0`` lost 10.5 ps against flat timing once the register
  files' gates were set later (commit c60c81f). The handed-off constraints
  keep minimum delays of 0.
* The top's floorplan makes every signal pin from a table of release 1.2's
  pins, with its layer and shape, and fixes it, so the place stage's own
  pin placement leaves it where it is. ``make pins-check`` compares the
  routed top with the table, and ``make signoff`` runs it with its bad case
  (commit d4bcb7b). Before, every layout placed the pins again, and the top
  of ``signoff-2-0-2`` had 2,006 of its 2,101 pins moved. With release 1.2's
  pins the wires of ``signoff-2-0-3`` were 10% longer than in
  ``signoff-2-0-2``, and setup repair took 383 more cells, which raised
  SLVT from 10.4 to 14.0%. The release top has 422,631 um of wire and
  13.1% SLVT.

What stays
----------

The lane's outline and the top's floorplan, every port with its pin, the
fixed latencies (six cycles west to east, ``Mt`` and ``Mf``), the register
map and the port budgets in ps are those of release 1.2. Every signal pin of
the top keeps release 1.2's place, layer and shape, which ``make
pins-check`` confirms on the release top, and the integration notes' section
Pins gives the positions. In ``signoff-2-0-2`` most pins had moved within
their edges and bands, because the place stage placed them again after the
floorplan. The lane partition's own pins lie inside the block and are still
placed by the lane's layout. Because the budgets stay in ps, the lane keeps
53 ps less of each port path, as the specification's section Lane boundary
budgets gives. The hand-off views have the same files and formats.

The main figures of the two releases, from ``make signoff`` and ``make
measure``:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (``eco1-signoff-1``)
     - 2.0 (``release-5``)
   * - lane setup at SS and hold at FF (sign-off)
     - +36.3, +4.1 ps at 941 ps
     - +29.5, +3.6 ps at 888 ps
   * - top setup at SS and hold at FF (sign-off)
     - +67.1, +3.6 ps at 941 ps
     - +36.0, +3.1 ps at 888 ps
   * - flat timing, setup at SS and hold at FF
     - +32.0, +4.8 ps at 941 ps
     - +16.0, +3.2 ps at 888 ps
   * - power at TT as sign-off gives it, top, and one lane
     - 83.7 mW, 6.64 mW
     - 85.6 mW, 6.91 mW
   * - ``lclkN`` skew per lane with the SRAM pins, latest lane sink
     - 53.8 to 73.6 ps, 334.5 ps
     - 70.0 to 93.5 ps, 310.0 ps
   * - worst gate spread
     - 17.4 ps (``lclk1``)
     - 24.1 ps (``lclk0``)
   * - hold cells at register-file pins
     - 7 (``signoff-8``)
     - 0

The 15 ps gate shift was measured with release 1.2's lane and holds on the
release lane. Every domain's gate spread stays within 25 ps at SS and FF,
but ``lclk0`` keeps only 0.9 ps of it at SS. Its memory gate took no delay
buffer ahead of it in the balance and leads lane 0's gates by 24.1 ps, and
lane 0 has the most skew, 93.5 ps against 100 ps. The top's worst setup is
on the tentative decisions into lane 2 (``tent2_dec[15]``). The worst flat
setup path is the output ``out3_sample[10]``, which meets its 470 ps budget
by 16.0 ps at SS. Its budget counts from the reference register's early
clock arrival, 41 ps before the late arrival at the lane register that
launches it. Sign-off at the top, which sees the lane through its timing
view, reads +47.6 ps on the same path.

Erratum for releases 1.0 to 1.2
-------------------------------

In releases 1.0 to 1.2 the lane loads its set straight from the engine's
bank, and the engine writes each lane's next set into the bank whatever the
crossing holds. The load register takes the set on the sixth lane edge after
the crossing's toggle flips. If the lane clock stops after any of the five
edges before that one, and the engine writes the lane's next set while the
clock is stopped, the lane loads the newer set when its clock runs again.
The set that the toggle announced is never used. The newer set is the
engine's latest, and the lane's captures carry its tag, so the engine's
state is not disturbed.

At most one output word shows the error. After a stop the stop detector
restarts the fill, so the words that enter after the restart have no tap
term while the newer set is early. Only with a stop right after the fifth
edge, on which the load gate's enable is registered, are the products of one
word already in the lane (the second to last before the stop) formed with
the newer set. In run ``erratum-1`` that word differed by 1 LSB in 3 to 11
of its 25 symbols, and by up to 8 LSB where the lane was still converging
after a clear. From the next word on the lane's output is right. A load edge
that meets a bank write can take a mix of two sets, and the newer set's own
toggle then loads it cleanly about a dozen lane cycles later, so the same
word is again all that can show it. The mix was not simulated.

The engine writes during the stop only if the lane's next capture toggled
before the stop, that is when the capture behind the announced set waited
about 6 ``aclk`` cycles or more for its slot (5 at 0.888 ns). Every lane
served behind another lane's capture waits that long. For such a lane a stop
at a random time that lasts more than about 90 ns meets the race with a
chance of up to 5 in 64 (7.8%), and 1 in 64 (1.6%) gives a wrong word. A
lane whose captures never wait behind another's meets it in well under 1% of
its stops. Run ``erratum-1`` derives these figures from the specification's
Update timing.

No workaround is needed, and none is given. An ``RLS_CLEAR`` of the lane
after the restart leaves the same word wrong and costs the lane its
converged coefficients. The same stops placed in release 2.0's sources give
no error (``erratum-1``).

What is open
------------

* The register file has a typical view only (design review T4), so its
  paths, the lead derived from its 50 ps hold, its power and the IR drop
  are estimates, and the read path's margin rests on the 10% derate (G6).
* ``make handover-check`` runs on the RTL alone, and a lane reset asserted
  together with an ``aclk`` reset while a lane clock is stopped in a send
  was not run (``handover-fix-1``).
* The 16 tries of the idle clear are a bound that the three lane periods
  met (6, 9 and 1 tries), not one that the schedule guarantees at any
  period (``bench-2-0-1``).

Hand-off items
--------------

Every item is built from a clean checkout by the command beside it. ``make
handoff`` writes the views to ``build/handoff/rce_lane`` and
``build/handoff/osorno_rce`` with a ``SHA256SUMS`` list, and ``make
handoff-open`` opens each one as its user would and times it against the
level's sign-off report, failing beyond 1 ps. The views of release 2.0 are
those of the release layouts, written and opened by these two targets in
``release-5``. The views of ``signoff-2-0-3``'s top (``handoff-2-0-2``) are
not those of the release. The last column gives each item's state for
release 2.0.

.. list-table::
   :header-rows: 1

   * - item
     - files
     - command
     - release 2.0
   * - GDS of both levels (the top's with the lanes merged in)
     - ``LEVEL.gds``
     - ``make handoff``
     - from ``release-5``, opened
   * - abstract LEF
     - ``LEVEL.lef``
     - ``make handoff``
     - from ``release-5``, opened with the Liberty, 2,101 pins at the top and
       792 in the lane
   * - Liberty at SS, TT and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``make handoff``
     - from ``release-5``, opened with the LEF at each corner
   * - routed netlists
     - ``LEVEL.v``
     - ``make handoff``
     - from ``release-5``, timed with the SPEF and SDC
   * - SPEF at SS, TT and FF, the same extraction as sign-off's
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``make handoff``
     - from ``release-5``, timed against sign-off
   * - SDC for the func and shift modes at SS, TT and FF, with sign-off's
       port budgets written as numbers
     - ``LEVEL_func_slow.sdc`` to ``LEVEL_shift_fast.sdc``
     - ``make handoff``
     - from ``release-5``, timed against sign-off
   * - DEF
     - ``LEVEL.def``
     - ``make handoff``
     - from ``release-5``, opened
   * - constraints as written, by clock and interface
     - ``constraints/rce_lane.sdc``, ``constraints/osorno_rce.sdc``
     - (sources)
     - at 0.888 ns
   * - trunk plan: gate locations and measured arrivals per domain
     - ``doc/trunk_plan.rst`` with ``doc/trunk_plan/``
     - ``make trunk-plan``
     - tables from ``release-5``
   * - specification with the floorplan and clock plan
     - ``doc/specification.rst``
     - (source)
     - figures from ``release-5``
   * - interface and register map
     - ``doc/interface.rst``
     - (source)
     - at 1.125 GHz
   * - integration notes
     - ``doc/integration.rst``
     - (source); its tables come from ``make flat-timing`` and ``make pins``
     - tables from ``release-5``
   * - sign-off configurations and records
     - ``signoff/``, ``runs/``
     - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS at both levels in ``release-5``
   * - layout picture
     - ``doc/images/osorno_rce.png``
     - ``make picture``
     - drawn from the top of ``signoff-2-0-3``, not from the release top

Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1, a change of the RLS engine's slot
choice made on the routed top of release 1.1. A waiting capture now takes
the engine's next slot ahead of a re-initialization for ``RLS_CLEAR``, so a
clear never costs a lane that it does not name a capture. The lane
partition, its views and the top's floorplan, clock tree and trunk are
those of release 1.1. Release 1.2 is tagged ``v1.2`` at commit 53d45a2,
and its record, ``release-4``, gives the clean-checkout run of ``make
signoff SIGNOFF_FLAGS=--release`` and ``make handoff``. Releases 1.0 to 1.2
share an erratum of the coefficient crossing, which release 2.0's notes give
(Erratum for releases 1.0 to 1.2).

Changes since 1.1
-----------------

* In the engine, a re-initialization for ``RLS_CLEAR`` or an ``aclk`` reset
  takes only a phase 5 in which no waiting capture can be served. The one
  at the end of a lane's own reset still goes ahead of every capture, as in
  release 1.1, because its zero set must be in use before the lane's first
  capture with ``ok`` set. The specification's Re-initialization section
  derives the new bounds, and the design review's section ECO 1 gives the
  findings of the review of the change.
* Firmware sees the difference in ``DROPS_N`` and ``UPDATES_N``. A clear
  leaves the counts of every lane that it does not name as they would have
  been, and each lane that it names loses one or two captures. In release
  1.1 a clear of lanes 0 and 1 could cost lane 3 a capture.
* The testbench checks exact counts of every lane after each clear, against
  the reference model's engine schedule, in the runs ``clears`` and
  ``clears_aligned``, with all 15 masks, a lane in reset, a stopped clock
  and a disabled lane (record ``eco1-bench-1``).
* The gating rule has a check of its own, ``make gating-check``, on the RTL
  with bound assertions over the testbench's twelve runs.
* The top's netlist took 36 cells and lost 6, all in the engine's fence; no
  other cell moved, and 79 nets were routed again (records
  ``eco1-patch-1``, ``eco1-layout-1``).

The ECO is a stage on release 1.1's routed database (``make eco1``), with
its RTL, model and testbench changes as patches in ``eco/eco1/`` that the
build applies to a copy. ``make`` still builds release 1.1's layouts from
the unchanged sources, byte for byte, and ``make signoff`` signs off the
lane, the release 1.1 top and the ECO's top.

The main figures of the two releases, from ``make signoff`` and ``make
measure``:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (``signoff-8``)
     - 1.2 (``eco1-signoff-1``, ``release-4``)
   * - placed cells of the top's own, of which ECO cells
     - 27,532, 0
     - 27,562, 36
   * - top setup at SS and hold at FF (sign-off)
     - +67.5, +3.7 ps
     - +67.1, +3.6 ps
   * - flat timing, setup at SS and hold at FF
     - +32.0, +4.8 ps
     - +32.0, +4.8 ps
   * - power at TT as sign-off gives it, top
     - 83.7 mW
     - 83.7 mW
   * - ``lclkN`` skew per lane with the SRAM pins, latest lane sink
     - 53.6 to 73.6 ps, 334.3 ps
     - 53.8 to 73.6 ps, 334.5 ps
   * - worst gate spread
     - 17.4 ps (``lclk1``)
     - 17.4 ps (``lclk1``)

Every figure stays within its limit, as the specification and the trunk
plan give them. The lane's figures are release 1.1's.

Hand-off items
--------------

Every item is built from a clean checkout by the command beside it. ``make
handoff`` writes the views to ``build/handoff/rce_lane`` and
``build/handoff/osorno_rce`` with a ``SHA256SUMS`` list, and ``make
handoff-open`` opens each one as its user would and times it against the
level's sign-off report. The top's views are those of the ECO's layout
(``build/eco1``), timed against the ECO's sign-off.

.. list-table::
   :header-rows: 1

   * - item
     - files
     - command
   * - GDS of both levels (the top's with the lanes merged in)
     - ``LEVEL.gds``
     - ``make handoff``
   * - abstract LEF
     - ``LEVEL.lef``
     - ``make handoff``
   * - Liberty at SS, TT and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``make handoff``
   * - routed netlists
     - ``LEVEL.v``
     - ``make handoff``
   * - SPEF at SS, TT and FF, the same extraction as sign-off's
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``make handoff``
   * - SDC for the func and shift modes at SS, TT and FF, with sign-off's
       port budgets written as numbers
     - ``LEVEL_func_slow.sdc`` to ``LEVEL_shift_fast.sdc``
     - ``make handoff``
   * - DEF
     - ``LEVEL.def``
     - ``make handoff``
   * - constraints as written, by clock and interface
     - ``constraints/rce_lane.sdc``, ``constraints/osorno_rce.sdc``
     - (sources)
   * - trunk plan: gate locations and measured arrivals per domain
     - ``doc/trunk_plan.rst`` with ``doc/trunk_plan/``
     - ``make trunk-plan``
   * - specification with the floorplan and clock plan
     - ``doc/specification.rst``
     - (source)
   * - interface and register map
     - ``doc/interface.rst``
     - (source)
   * - integration notes
     - ``doc/integration.rst``
     - (source); its tables come from ``make flat-timing`` and ``make pins``
   * - sign-off configurations and records
     - ``signoff/``, ``runs/``
     - ``make signoff SIGNOFF_FLAGS=--release``
   * - layout picture
     - ``doc/images/osorno_rce.png``
     - ``make picture``

The SDC now comes per mode and corner. The files of release 1.0 came one
per mode, with the SS reference pins of the view session, and timed the
top 31.1 ps short of sign-off's setup at SS. Timed with the new files on
the release 1.0 layouts, each level read sign-off's worst setup and hold
within 0.5 ps (record ``handoff-sdc-1``), and ``make handoff-open`` fails
beyond 1 ps.

Release 1.1
===========

Release 1.1 is tagged ``v1.1`` at commit d130439, and its record,
``release-3``, gives the clean-checkout run. It took back the cells that
placement and repair had added in release 1.0, moved hold repair to the
port paths, ordered the scan chains on the built tree with lockup latches,
clocked the register files ahead of their registers, and put the clock
trunk on a routing rule of its own, with no change to the RTL. The same
sources still build its layouts: ``make LEVEL=rce_lane final`` and ``make
LEVEL=osorno_rce final`` give the GDS of ``signoff-8``.

Release 1.0
===========

Release 1.0 is tagged ``v1.0`` at commit a3cf105, and its record,
``release-2``, gives the clean-checkout run of ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff``. Since its first sign-off it
took one RTL change, in the engine only. A capture whose tag names no set
sent since its lane's re-initialization is dropped, and a clear's zero set
takes the next tag (record ``clears-1``). The testbench gained the runs
``clears_aligned`` and ``status`` (records ``clears-1``, ``mutants-1``), and
the top's routed netlist is proved against its RTL by the equivalence job
(``make equivalence-top``, record ``top-proof-1``).

What is open is listed in the README under "Open and unchecked".
