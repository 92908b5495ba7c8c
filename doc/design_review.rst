=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan against the requirements found five more cases.
Every finding that held is below with its fix and the test or run that
covers it. Test names are the testbench's runs (``+test=NAME``).

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 6 taps one update needs 35 multiplies. Four multipliers give 28
       slots in a 7-cycle interval, so four lanes take 36 ``aclk`` cycles
       against a capture every 30.1, and captures are lost. A programmable
       lambda would add ``T (T + 1) / 2`` multiplies more.
     - high
     - The multiplier count is ``ceil(multiplies / 6)``, derived from ``TAPS``.
       Lambda is ``1 - 2^-k``, so the division is a shift and an add.
     - Elaboration check in ``rls_engine`` that four intervals fit 30
       cycles; ``aligned`` (updates equal captures per lane); synthesis of
       the engine at ``TAPS = 6`` in runs/.
   * - R2
     - Two updates of one lane overlap when its toggle is seen last in one
       round and first in the next: the second reads ``P`` and ``w`` before
       the first writes them back, and the held capture is replaced during
       the update.
     - medium
     - The ``aclk`` half copies each capture when its toggle is seen. An
       update waits for the same lane's write-back. Captures are served
       oldest first.
     - ``aligned``: four capture toggles on one ``aclk`` edge, lane clocks
       a few hundred ppm apart, coefficients against the model.
   * - R3
     - A reset of one domain alone leaves the toggle crossings in a state
       that depends on the parity of the transfers so far. An ``aclk`` reset
       makes a lane at an odd count load a stale set; a lane reset looks
       like a new capture to the ``aclk`` side.
     - medium
     - Both halves are reset by both domains. After a reset the receiver
       takes the sender's toggle as reference. The engine sends an all-zero
       set after re-initializing a lane. A capture cleared by reset has
       ``ok`` 0 and is dropped.
     - ``resets``: each reset alone in mid-traffic after odd and even
       transfer counts, with an access in the first cycle after it ends.
   * - R4
     - SRAM rows keep their valid bits through a lane reset or clock stop.
       A tap at 3,200 symbols would read pre-reset rows marked valid for
       112 ns and carry them into the first update after re-initialization.
     - medium
     - The fill counter masks every decision older than the restart. The
       engine drops captures until the fill covers 128 rows.
     - ``resets`` with a tap at 3,200 symbols; ``clockstop``.
   * - R5
     - While the probe borrows a tap, the engine drifts that coefficient to
       saturation; when the probe sits on a live tap's delay, the two
       regressors are equal and ``P`` grows by ``1/lambda`` per update.
     - high
     - Each capture carries a parked mask. The engine zeroes a parked tap's
       regressor, holds its ``w`` at 0 and its row and column of ``P`` at
       the initial values.
     - ``probe``: a full sweep across a live tap and a true reflection.
   * - R6
     - Ungated flops clocked at the gate bank arrive about 230 ps before the
       gated flops, against 80 ps of skew inside a partition, and need
       about 175 ps of hold repair on every ungated-to-gated path.
     - high
     - Ungated flops hang on a leaf tree of their own balanced to the gated
       regions. Enables are launched late and captured early, which leaves
       about 500 ps of setup slack for a direct register-to-gate path.
     - The project's skew, insertion, gate-arrival and enable scripts on the
       routed databases of both levels (``make measure``), and the sign-off
       clock and gating checks (``lane-signoff-2``, ``top-signoff-1``). In
       ``top-route-2`` the lane's ungated flops fall within its 23.7 ps of
       skew, and the worst enable has 183 ps of hold.
   * - R7
     - With one SRAM facing the partition, three read buses and the
       east-port signals shared the 525 M6 tracks over one macro height,
       with no room for repeaters. The read bus is about 45 um long.
     - medium
     - SRAMs stand in mirrored pairs with a 6 um channel between the inner
       two. East-port signals run beside the SRAM row on M4 and M6. M6 over
       the SRAMs is kept for the read buses.
     - Global route of the top with no overflow, with its congestion map and
       layout picture in ``top-route-2``, whose final global route has no
       overflowing edge.
   * - S1
     - A lane reset that falls just before an ``aclk`` edge reaches running
       ``aclk`` logic through a synchronizer that times only its release.
       One register sees the old value and another the new, so the shared
       engine control can go inconsistent for every lane.
     - high
     - A reset of another domain reaches running logic only through a
       two-stage synchronizer in the receiving clock, for assertion as well
       as release. Only the reset synchronizers of a domain's own reset
       assert asynchronously.
     - ``resets``: each lane reset in mid-traffic while the other lanes adapt,
       with their coefficients against the model; sign-off ``crossings``
       (reset scheme) once the netlist exists.
   * - S2
     - If the port budgets counted from the block's clock port, the
       corrected-sample outputs would keep about 111 ps after 330 ps of
       lane insertion, and every input would need about 340 ps of hold
       delay.
     - medium
     - The budgets count from the mean clock arrival at the port registers,
       as the limits state; the constraints take that reference from the
       sign-off helper, so the insertion is not in the path. The neighbors'
       clocks are balanced to it at chip level (see the integration notes).
     - Sign-off ``sdc`` and ``slack`` on the placed and routed layouts; flat
       timing across the hierarchy in the routing round.
   * - S3
     - A lane clock that stops and restarts with ``in_valid`` frozen high
       never restarts the fill counter, so for 128 words the taps use
       decisions from before the stop, and captures with old regressors
       update ``P`` and ``w``.
     - high
     - While the stop detector sees the lane as not alive it holds
       ``fill_clear``, through a reset synchronizer on ``lclkN`` that the
       restarted clock releases.
     - ``clockstop`` with ``in_valid`` held high across the stop.
   * - S4
     - The engine applied errors measured with older coefficients than the
       ``w`` it updated. With lane 3 served last, its new set reaches an
       error only after the next capture, so one update is counted twice
       (1.5 c for a true c).
     - high
     - Each capture carries the tag of the set that formed its word. The
       engine keeps the last four sets and corrects the error by the
       coefficient change since that set before the update.
     - ``aligned`` and ``workload``, with the model's tagged update.
   * - S5
     - Ring writes to a lane whose clock is stopped were lost: a held word
       replaced by the next, and two toggles looking like none.
     - medium
     - Lane configuration lives on ``rclk`` in the ring node and is copied
       into the lane clock under a request level held until the lane
       acknowledges it. The ring never stalls.
     - ``ring``: writes to a stopped lane take effect when it restarts.
   * - S6
     - Found after the first sign-off, in a closure reading of the engine.
       Four lanes on nearly equal clocks deliver their captures on one
       ``aclk`` edge, and ``RLS_CLEAR`` lands while lane 2 waits behind lanes
       0 and 1. A capture that the lane measured with its set from before the
       clear arrives after the re-initialization's slot and is taken, with
       its error unadjusted, because its tag names a zeroed set or equals the
       zero set's tag.
     - high
     - A capture whose tag names no set sent since the lane's
       re-initialization is dropped, and the zero set takes the tag after
       the last one sent. A clear costs a named lane at most two captures
       and another lane at most one.
     - ``clears_aligned`` and ``clears`` (record ``clears-1``).

Release 1.1 plan
================

Three parts of the plan changed for release 1.1: the RLS engine's region,
the register files' clock offset, and the clock trunk's routing rule with
the ``lclkN`` trunks in their lane channels. A reviewer who had no part in
these changes read the requirements and the changed plan, and worked
concrete cases through it before the release layouts were built. The cases
that found nothing were the read of SRAM data into the lane's port
register at SS, the skew across the hierarchy per lane with the SRAM pins
counted, insertion and gate spread, the gating of the SRAMs behind their
memory gate, scan and shift, and the room left to the memory logic in the
fenced bands.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Each change had been measured on a layout of its own (``sram-clock-1``,
       ``trunk-route-1``, ``top-route-3``), and the documents mixed figures
       of four layouts. No layout held all three.
     - high
     - Both levels are built once with every change, checked by both whole
       sign-off runs and the project's own checks, and every table of the
       specification, trunk plan and integration notes is taken from that
       build.
     - ``signoff-7``, ``signoff-8``, ``release-3``
   * - T2
     - Flat hold on the final decisions into ``u_memN.final_dec_q`` fell to
       -0.1 ps (``trunk-route-1``) and -1.8 ps (first attempt of
       ``sram-clock-1``), because the longer trunk to the lane pin and the
       SRAM load made the memory registers later than the port reference.
     - high
     - The SRAMs join the tree before the regions are balanced, and the
       flow keeps its 10 ps of extra hold margin on every port path, so
       these paths are repaired to 10 ps in the top alone.
     - ``make flat-timing`` in ``signoff-7`` (+5.3 ps at FF, worst path
       inside a lane) and ``signoff-8``
   * - T3
     - The SRAM lead is set at SS against the mean of the gate's registers,
       while hold needs it at FF against the earliest launch register. The
       tree gives 11 to 24 ps at FF against the 25 ps derived, so some
       register-file inputs keep delay cells.
     - medium
     - Kept as planned and measured: the remaining chains are counted by
       ``scripts/hold_ends.py`` (15 cells at register-file pins in
       ``signoff-7``). A clone of the memory gate for the SRAMs alone, with a
       corner-aware lead, is the next step if real views need more.
     - ``sram-clock-1``, ``signoff-7``; listed in the README. Release 2.0:
       the lead is set by hold at FF against the launch registers, with
       15 ps kept, and no hold cell stays at a register-file pin
       (``top-clock-2-0``). The top of ``signoff-2-0-2`` kept 5, at SRAMs
       whose lead stood at the highest tap, and the release top none
       (``release-5``)
   * - T4
     - The offset rests on the register file's typical-only model: a real
       fast view with more hold has no lead left to absorb it.
     - question
     - The integration notes require the offset to be derived again from
       real views, and the README lists the model as open.
     - not covered; listed open
   * - T5
     - The branch buffer of each ``lclkN`` trunk moved into the channel
       south of the lane, so the clock to the lane pin runs east and back
       (``clknet_0_lclk0`` 191.9 um), and insertion grew by up to 23.2 ps.
     - low
     - Accepted for this release: insertion stays at most 336 ps against
       595 ps, and the balancing absorbs the detour. Moving only the
       buffers that feed the bank is the better plan for the next layout.
     - ``trunk-plan-3``; listed in the README. Release 2.0: the branch
       buffer stands in the west gap at the port, and the lane pins come
       27 to 52 ps earlier at SS (``top-clock-2-0``)
   * - T6
     - The trunk rule's benefit is unmeasured (no coupling figure, and
       sign-off's routing check holds rule nets to the LEF spacing), and no
       electromigration limit is stated for the trunk.
     - question
     - The requirements give no electromigration limit, and the kit's LEF
       has no current data, so none is checked. The rule is checked by the
       trunk plan (every trunk net on it, no leaf net on it) and by the
       router.
     - ``trunk-plan-4``; listed in the README
   * - T7
     - The engine's fence spans 185 um across the SRAM rows of bands 1 and
       2, and its fill and the ``aclk`` figures after fencing were not
       reported.
     - medium
     - Measured on the release layout: the six boxes are 61.5% full in
       ``signoff-7`` (engine and all other cells standing in them), and
       ``aclk`` insertion, skew and gate spread are in the trunk plan.
     - ``signoff-7``, ``trunk-plan-4``
   * - T8
     - The specification called bridge 3's paths crossings with a full
       cycle. They are ``aclk`` paths at the 2.0 ns period, and the
       coefficient sets travel about 310 um to lane 3 under the 941 ps
       crossing bound.
     - low
     - The wording is corrected in the engine's region section. Both kinds
       of path are timed by sign-off in every mode and corner.
     - ``signoff-7``, ``signoff-8``
   * - T9
     - Documents were stale (the README on the ``lclkN`` channels, the
       integration notes on the lead), records named work items, and one
       run name was used twice.
     - low
     - The documents were brought up to date from the release layouts, the
       records renamed and reworded (``top-place-3``).
     - this release's documents
   * - T10
     - Power and IR drop were not run on the changed layouts, and a power
       check on the release 1.0 layout read 58.5 mW against the recorded
       86.1 mW.
     - medium
     - A whole sign-off run adds the four lanes' own power (4 x 6.89 mW in
       release 1.0) to the top's, which a run of the power check alone does
       not, so the two figures agree. Power and IR drop are read from the
       whole runs.
     - ``signoff-7``, ``signoff-8``

ECO 1 plan
==========

ECO 1 changes the RLS engine's choice of the next slot so that a clear never
costs a lane that it does not name a capture. A reviewer who had no part in
the change read the requirements and the changed specification, and worked
cases through the engine's rules cycle by cycle, by hand and in a cycle model
of its own, before the patch was laid out. The cases that found nothing were
all four captures on one edge with every mask and landing cycle (3,960
cases), about 1.5 million random arrival schedules (no unnamed lane's counts
changed, no capture waited more than 24 cycles), the specification's three
examples as to their slots, a clear landing with a capture or in a phase 5, a
clear of a disabled lane, a clear while a lane's clock is stopped, tag
aliasing, the ``aclk`` reset's shared slot, the counters and the gating rule.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A lane reset ends while other lanes' captures wait. Its
       re-initialization, which now waited behind them, was chosen up to 42
       cycles after the choice of an update still in flight, and the zero
       set came within a few words of word 127, the first capture with
       ``ok`` set. A capture measured with the stale set could carry tag 1
       and be taken.
     - high
     - The re-initialization at the end of a lane's own reset goes ahead of
       every capture again, as in release 1.1 (the engine's fresh flag marks
       it). Only clears and the ``aclk`` reset yield. The specification
       derives the margin (zero set in use about 45 cycles after the
       release, against about 60).
     - testbench runs ``resets`` and ``status``; ``eco1-bench-1``
   * - E2
     - "Every capture of another lane is served in the same slot as without
       the clear, or earlier" is false: a lane served early is free early,
       and its next capture can pass an older one of another lane, which is
       then served 6 cycles later.
     - medium
     - The claim now rests on the wait bound (24 cycles, behind at most one
       capture of each other lane) and says the order can change by one
       slot. Counts are unchanged.
     - ``make schedule-model`` (waits with and without the clear)
   * - E3
     - A capture that waits behind its lane's own update in flight was
       counted as waiting, and its re-initialization came 26 cycles after
       its arrival, past the 24 stated.
     - low
     - The bounds count to the phase 5 that chooses the slot, and the
       waiting case excludes a lane with an update in flight, which the
       55-cycle bound covers.
     - ``make schedule-model``
   * - E4
     - How many captures a clear costs a named lane depends on its landing
       cycle, which the ports do not show, and whether a phase 5 in the
       landing cycle sees the clear was not stated.
     - medium
     - The specification defines the landing cycle and what a phase 5 in it
       chooses, and says what the testbench checks: the count of a possible
       landing cycle that the output words bear out, for every lane.
     - ``eco1-bench-1``
   * - E5
     - Two clears in quick succession had no defined outcome: whether they
       merge, and whether a re-initialization passes its lane over like an
       update.
     - medium
     - Stated: writes in one handshake round land as one clear, a clear
       merges with a waiting re-initialization, a later one gives a second
       re-initialization, and a started re-initialization passes its lane
       over like an update.
     - ``eco1-bench-1``
   * - E6
     - The examples missed the capture after next that a lane can lose to its
       tag, gave wrong causes in two places, and misplaced release 1.1's
       slots.
     - low
     - Corrected.
     - this specification
   * - E7
     - Arrival and landing were not defined as cycles.
     - low
     - Both are defined once.
     - this specification
   * - E8
     - The gating rule's engine rows named only captures, clears and
       updates, not re-initializations.
     - low
     - The rows name re-initializations.
     - ``make gating-check``
   * - E9
     - The values of the engine's settings copy and of the six-cycle count
       after an ``aclk`` reset were not given.
     - medium
     - Given (k 8, p 2, every lane enabled, phase 0). Release 2.0 fixes
       the stop detector's part: its count has no ``aclk`` reset, so a lane
       clock that stops before or during the reset is seen stopped with the
       usual latency, and its divider takes the lane's reset asynchronously,
       so a lane whose clock never runs is seen stopped in the netlist too.
       Before, a lane clock that stopped during the reset and ran again
       within 16 ns of the release was never seen stopped.
     - testbench run ``resets``; ``make stop-check`` (four ``aclk`` resets
       with lane 2 stopping before or in them and running again within
       16 ns of the release, seen stopped 16.9 to 19.0 ns after its last
       edge, fill counter restarted), which rejects the detector as it was
       (``make stop-check-bad``); ``make reset-check`` with ``lclk3`` never
       running, RTL and netlist (``e9-fix-1``)

Release 2.0 plan
================

Release 2.0 is the 1.125 GHz speed grade. The lane clocks go from 0.941 ns
to 0.888 ns, while ``aclk`` (2.0 ns), ``rclk`` (10 ns), scan shift (10 ns)
and every port budget in ps stay as they were, and the crossing bound of
the constraints follows the lane period. A reviewer who had no part in the
plan worked cases at the new ratio on the plan as committed (constraints,
design files and the model at 0.888 ns). The specification had not been
re-derived for the new ratio yet. Its engine schedule, clear bound and stop
detector were being worked again on another branch, not merged at the time
of the review, so the engine and clear cases below were worked from the RTL
and from runs of our own.

There is no 2.0 layout yet. The timing cases were therefore run on the
release 1.2 layouts (the lane of release 1.1 and the top with ECO 1) with
the 0.888 ns constraints, both with sign-off's own slack and clock checks
and flat in the router's timer. Paths through the register file rest on its
typical view with the 10% derate, so they are estimates. Run record
``review-2-0`` gives the commands and reports.

Cases worked
------------

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - case
     - what was worked
     - at 0.888 ns
     - verdict
   * - lane's own paths, SS
     - sign-off's slack check on the lane, and flat timing
     - -16.7 ps, 12 of 14,401 endpoints (sign-off); -21.0 ps, 33 endpoints
       per lane (flat)
     - fails (G1)
   * - tentative loop, five registers at SS (flat)
     - port to window word, window, pair sum, term, output register
     - +15.9, +47.6, -19.2, -19.5, +0.4 ps
     - fails (G1)
   * - port budgets against the mean arrival, top, SS (sign-off)
     - tentative decisions and east samples, budgets 375 and 470 ps
     - +14.1 ps and +30.6 ps
     - holds, thin (G2)
   * - lane budgets, SS (router's timer, lane alone)
     - lane keeps 888 - 30 - budget: 408, 328, 423, 558 ps for west,
       east, tentative and read data
     - +192.3, +3.6, +16.3, +303.7 ps
     - holds, thin (G2)
   * - SRAM read into the lane's port register, SS, register file
       derated by 1.10 (218 ps becomes 239.8 ps)
     - flat, each lane, and the top on the lane's view
     - +387.9 ps (lane 1, tap 3), +390.0 ps on the view
     - holds (G6)
   * - six-cycle sample path across the lane, SS
     - each hop of the port register, four delay registers and output
       register (lane alone)
     - west port +192.3 ps, delay hops +624.0 ps or more, into the output
       register +30.0 ps (sample) and +0.4 ps (term)
     - holds; the pinch is the term (G1)
   * - crossings bounded at one lane period, SS (flat)
     - every pair of clocks and the reset ports, against 888 ps
     - +230.1 ps (coefficient set into lane 0) and more
     - holds
   * - capture crossing counted through the lane's tree (top on the view)
     - held capture into ``cap_copy``, lane arc 449.4 ps
     - +293.1 ps
     - holds
   * - hold, FF (flat and sign-off)
     - every path; a hold check does not depend on the period
     - +4.8 ps flat, +4.1 ps lane, +3.6 ps top, as at 0.941 ns
     - holds
   * - clock arrival at port registers (sign-off's clock check)
     - registers on port paths near their mean clock arrival, as the
       check measures them at 0.888 ns
     - 16 of 16 items (lane), 40 of 40 (top)
     - holds
   * - engine slots and clears
     - the project's slot model with captures every 64 x 0.888 / 2.0 =
       28.416 ``aclk`` cycles (27 to 30 with the synchronizer), 360,000
       cases
     - longest wait 24, re-initialization after an update in flight 54,
       at most two captures lost by a named lane, none by another
     - holds by the model, not by the written bound (G3)
   * - elaboration check of the engine's interval
     - ``rls_engine``: four intervals of 6 cycles against the capture
       period
     - 24 cycles against 28.4, checked against 30
     - stale (G4)
   * - re-initialization at the end of a lane's own reset
     - zero set in use at most about 45 ``aclk`` cycles after the release,
       against the first capture with ``ok`` set, whose word 127 forms its
       products about 130 lane cycles (115.4 ns, 57.7 cycles) after it
     - about 12.7 cycles to spare, against about 15 at 0.941 ns
     - holds
   * - stop detector
     - divide by 16: the wave changes every 8 x 0.888 = 7.104 ns, 3.55
       ``aclk`` cycles, so with the synchronizer an edge is seen at least
       every 5 cycles, against the 8-cycle limit
     - 3 cycles to spare
     - holds
   * - testbench at 0.888 ns
     - sign-off's ``design`` and ``bench`` checks on the committed RTL
     - 19 of 20 runs pass, ``clears_aligned`` fails
     - fails (G5)

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The lane of release 1.1 misses 0.888 ns at SS: sign-off reads
       -16.7 ps with 12 failing endpoints (the probe's group sums, the term
       register and the pair sums), the flat run -21.0 ps with 33 per lane,
       and the top's sign-off fails the minimum period of every lane's
       clock pin on the lane's view (908.955 ps). The term and pair-sum
       registers lie in the tentative loop, which the requirements hold
       to five cycles, so no register can be added there, and the five
       stages of the loop have only +25 ps between them.
     - high
     - Close the lane again at 0.888 ns through synthesis and layout. The
       lane is 82.0% RVT and 2.2% SLVT against the 35% limit, so the
       faster cells have room. If the loop still misses, move logic from
       the pair-sum stage into the window stage (+47.6 ps), for example by
       registering the decoded coefficient selects in place of the raw
       decisions, and keep five registers. The probe may take a pipeline
       register, since its sum reaches only the ring.
     - ``review-2-0``: sign-off slack of both levels and the flat run at
       0.888 ns; the lane's sign-off slack once it is laid out again.
       Release 2.0: the stock repair closes the lane at 0.888 ns with the
       RTL as it was, +24.9 ps at SS and 8.6% SLVT (``lane-888-1``)
   * - G2
     - The port budgets stay in ps, so the 53 ps of the shorter period come
       out of the block's own share. On the release 1.2 layouts the
       tentative decisions keep +14.1 ps and the east samples +30.6 ps at
       the top (sign-off), and the lane alone keeps +16.3 and +3.6 ps
       against its 435 and 530 ps budgets (router's timer). The lane's constraints load
       each east output with 6 fF, while at the top the worst outputs
       drive 20 to 30 fF across the east column. The specification's lane
       budget table still gives what the lane keeps at 0.941 ns.
     - medium
     - Load the lane's east outputs with what the top measures (about
       30 fF), so that the lane sizes its drivers for the column, and
       derive the lane budget table at 0.888 ns (408, 328, 423, 558 and
       408 ps kept). The closure of G1 must not take slack from these two
       classes, and flat timing stays the reference for them.
     - ``review-2-0``: top sign-off slack and flat port classes. Release
       2.0: the lane budget table is derived at 0.888 ns, and the east
       outputs' load is as it was. In ``release-5``, with release 1.2's
       pins, the tentative decisions keep +36.0 ps at the top, the top's
       worst setup, and the east samples +47.6 ps (sign-off, SS). Flat, the
       east samples hold the two worst setup paths of ``lclk3`` (+16.0 ps
       at ``out3_sample[10]``, the block's worst, and +18.7 ps) and follow
       the lane's term register (+24.5 ps) in ``lclk1`` and ``lclk2``
       (+25.5 and +24.8 ps), so that class is still the tighter one
   * - G3
     - The specification bounds a clear to two lost captures per named
       lane because the old-set window ends by ``a + 86`` while the third
       capture after ``a`` arrives at ``a + 89`` or later. At 0.888 ns
       three intervals are 85.2 cycles, so the third capture can arrive at
       ``a + 83``, inside the window, and the written bound no longer
       closes. ``make schedule-model`` draws intervals of 29 to 31 cycles,
       so it still tests the ratio of 0.941 ns.
     - medium
     - The slot model should take the lane period (intervals of 27 to 30
       cycles at 0.888 ns) and the specification should rest the
       two-capture bound on it, or derive a bound that closes at 28.4
       cycles. Both belong to the re-derivation on its own branch.
     - ``review-2-0``: the model at 28.416 cycles, 240,000 spread and
       120,000 aligned cases, worst 54 cycles and two captures. Release
       2.0: the model takes the lane period, and the specification rests
       the two-capture bound on its one cycle of margin (``clears-888-1``)
   * - G4
     - The elaboration check in ``rls_engine`` stops the build when four
       intervals exceed 30 cycles, which is 0.941 ns's capture period. At
       0.888 ns the period is 28.4 cycles, so the check would let through
       a schedule of 29 or 30 cycles, which loses captures. Every legal
       ``TAPS`` gives 24 cycles today.
     - low
     - Check against 28 cycles, or against the period derived from the
       lane clock, with the specification's wording.
     - not covered; read in the RTL. Release 2.0: the check now uses 28
       cycles (``clears-888-1``)
   * - G5
     - The testbench run ``clears_aligned`` fails at 0.888 ns with a
       mismatch in lane 3 (word 6925) and the report that no clear landed
       as in the first example of the Re-initialization section. The other
       19 runs pass.
     - high
     - Under diagnosis with the re-derivation of the engine schedule, and
       not diagnosed here. The review's model runs find no schedule fault
       at the new ratio (G3), so the example's landing at 28.4-cycle
       intervals and the reference model are the places to look first.
     - ``review-2-0``: sign-off ``design`` and ``bench`` at 0.888 ns.
       Release 2.0: the mismatch was the RTL's and is fixed (each lane
       loads a held set, ``clears-888-1``); the missing example 1 was the
       testbench's placement of the clear, which now posts it again until
       it lands there, and the run passes at 0.888 ns (``bench-2-0-1``,
       ``release-5``)
   * - G6
     - The read path's margin rests on the register file's typical view
       with a 10% derate. On the same path the standard cells grow by 1.32
       to 1.56 times from TT to SS.
     - question
     - None needed at 0.888 ns: a clock-to-output that scaled like them
       (288 to 340 ps against 239.8) still leaves at least 287 ps. The
       integration notes already require the path to be timed again with
       real views.
     - ``review-2-0``: flat SS and TT runs; listed open. Release 2.0:
       unchanged, open with T4
   * - G7
     - The documents still describe 0.941 ns: the clock table, the
       crossing bound, the capture interval of 30.1 cycles, the update
       timing example, the divide-by-2 alias at 531 MHz, the lane budget
       table, and the 1.0625 GHz of the interface and integration notes.
     - low
     - Bring them to 0.888 ns with the re-derivation, giving the figures
       of this section where they are not derived again.
     - this section. Release 2.0: the documents are brought to 0.888 ns,
       with the release layouts' figures from ``release-5``

The stop detector, the re-initialization after a lane reset, the written
bound of G3, G4 and G7 were worked by hand from the RTL and the
specification. The timing, testbench and slot-model figures come from the
runs. Open items are the 2.0 layouts of both levels, whose sign-off
replaces every figure taken here from the release 1.2 layouts, and the
failing ``clears_aligned``. Power and IR drop were not run at 0.888 ns. The
lane-clock logic switches 6% more often, against an IR drop of 0.65% of the
3% allowed in release 1.2.

Release 2.0: coefficient hand-over and stop detector
====================================================

Release 2.0 changed each lane's crossing twice after the plan was reviewed.
The engine now copies every set it sends into a held set of the lane
(``sets_held``, ``tag_held``), the lane half returns its toggle from
``coef_reference_done`` on the edge on which the lane's load register takes
that set, and a held-back send also waits while ``coef_unsent`` is set
(``clears-888-1``). The stop detector's count lost its ``aclk`` reset and
its divider takes the lane's reset asynchronously (``e9-fix-1``). A
reviewer who had no part in either change worked cases through the RTL of
commit e6845a7, cycle by cycle, against the specification (Update timing,
Re-initialization, Clock crossings, Resets, Stop detector and After an
``aclk`` reset). Cases in doubt were run: ``make handover-check`` is a new
four-state bench of the top's RTL for the hand-over, and the detector's
cases ran in ``make stop-check``, ``make reset-check-rtl`` and a scratch
bench. Run record ``review-2-0-2`` gives the commands and output.

The cases below count the lane clock's edges from the first ``lclkN`` edge
after the ``aclk`` edge on which the toggle flips and the held set is
copied (edge A). In RTL simulation the synchronizer resolves on that edge.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - lane edge
     - lane half of ``lane_bridge``
     - lane (``lane_clocks``, ``lane_coef``)
   * - A
     - first synchronizer stage takes the new toggle
     -
   * - A + 1
     - second stage (``coef_seen``)
     -
   * - A + 2
     - ``coef_late``
     -
   * - A + 3
     - ``coef_reference``, and ``coef_load`` is registered
     -
   * - A + 4
     - ``coef_reference_load``
     - ``coef_en`` is registered
   * - A + 5
     - ``coef_reference_done``, which returns to ``aclk``
     - the load register takes the held set
   * - A + 6
     -
     - the set is in use

The ``aclk`` half sees the return two edges of its own later, and only then
may the held set change again. Without an ``aclk`` reset the held set
therefore stands still for at least five lane cycles before every load
edge: the closest load edge came 4.45 ns after a change of the held set, in
every group of cases that had no ``aclk`` reset.

Cases worked
------------

.. list-table::
   :header-rows: 1
   :widths: 18 36 28 18

   * - case
     - what the RTL does
     - specification
     - verdict
   * - lane clock stopped after each edge of a send, from before A to after
       A + 6, restarted 80 ns later
     - The lane half holds its state and the remaining edges follow the
       restart. The set is in use on restart edge 7, 6, 5, 4, 3, 2 and 1
       for a stop after 0 to 6 edges, seven lane edges from the flip in
       each case. No further flip can come before the return.
     - A set whose ``coef_load`` came before the stop is taken on the first
       edges after the restart and forms the same words as with the clock
       running (Update timing).
     - agrees
   * - restart edge on a bank write: restarts swept from 1.0 ns before to
       8.0 ns after the write of the set's group, which comes 6 ns before
       the send, with the lane stopped idle or after A + 4, so that its
       first restart edge is a load edge
     - The load register reads the held set, which a bank write leaves
       alone. A held-back send copies nothing until the lane has returned
       its toggle, so the load on the first restart edge takes the set
       copied long before. A send to an idle lane copies at once, and the
       lane loads it five edges after it sees the toggle. No load edge came
       within 4.45 ns of a change of the held set.
     - The held set never changes before the lane has taken it (Clock
       crossings). The load register can take no mix of two sets.
     - agrees; release 1.2's hand-over fails the same sweep with a load
       edge 0.013 ns after the bank write
   * - two and three sends while the lane clock is stopped, idle or after
       A + 3 or A + 5
     - The first send flips, or is held back if a load is under way, and
       the later ones are held back and merged. After the restart the lane
       loads the held set and then the latest: tags 2, 3, 0 for two sends,
       and 0, 1, 3 for three, where tag 2 is never used.
     - A set sent while the clock is stopped follows once the lane has
       taken the one before, and the lane ends on the latest set.
     - agrees; the sets between are in use for a few cycles while the fill
       counter restarts, so no term or capture sees them
   * - ``aclk`` reset during a held-back send: the lane stopped after edge
       0 to 6 of a send, a clear's send held back, then a 20.4 ns reset
     - The reset clears ``coef_resend`` and ``coef_toggle``, and leaves the
       lane's returned toggle (``coef_taken``) as it was. After a flip to 0
       the zero set waits for the return, and the lane takes the held set
       and then the zero set. After a flip to 1 that the lane half has
       taken (edges 1 to 5), the cleared toggle equals the returned one and
       the zero set flips 49.3 ns after ``arst_n`` rises, under the lane's
       pending load.
     - The held set never changes before the lane has taken it, and lanes
       go on with their last set until the zero set arrives.
     - disagrees after a flip to 1 (H1)
   * - ``aclk`` reset while the lane clock is stopped with no load under way
     - The lane half samples ``arst_n`` only on its own edges, so it never
       sees the reset. A toggle that the reset cleared from 1 to 0 reads as
       a send on the restart, and the lane loads the held set once more.
     - After either reset the receiving half takes the sender's toggle as
       its reference and accepts nothing until the sender toggles again
       (Resets).
     - disagrees, harmless (H3)
   * - lane reset during a send, with the lane clock running, after edge 0
       to 7
     - The top's lane reset synchronizer asserts at once, so ``lane_ready``
       suppresses ``coef_load`` while the change detector follows the
       toggle. The lane uses its reset set (tag 0) and then the zero set
       (tag 1).
     - Coefficients 0 and tag 0 at the reset, then the zero set with tag 1
       (Resets, Re-initialization).
     - agrees
   * - lane reset while the lane clock is stopped after edge 0 to 6 of a
       send, restarted 300 ns after the release
     - The lane's own reset runs on the first three restart edges and a
       load due on them takes zeros. A load due later takes the held set,
       the set in flight, and then the zero set: tags 0, 2, 1 after a stop
       after edge 0 or 1, and 0, 1 after edges 2 to 5. After edge 6 the set
       is already in use on the first restart edge, before the reset set.
     - A set in flight when a lane's reset began can still be loaded after
       the reset, ahead of the zero set.
     - agrees
   * - ``RLS_CLEAR`` of a lane whose set is held, the lane stopped with a
       load under way
     - The zero set is written with the next tag and its send is held back
       and merged. On the restart the lane takes the held set and then the
       zero set. The held set's tag is not among the known ones after the
       clear, and the fill counter's restart keeps ``ok`` at 0 until long
       after the zero set is in use. Four clears while stopped bring the
       bank's tag round to the held set's, which the fill restart covers
       in the same way.
     - Captures whose tag names no set sent since the re-initialization are
       dropped (Re-initialization).
     - agrees
   * - stop detector: a lane stopped before, during and across an ``aclk``
       reset
     - The count runs through the reset. ``make stop-check``: seen stopped
       16.94 to 19.01 ns after the last edge, ``fill_clear`` high on the
       first two restarted edges.
     - Seen stopped 13.8 to 22 ns after the last edge, with or without an
       ``aclk`` reset.
     - agrees
   * - stop detector: a lane reset inside an ``aclk`` reset, the lane clock
       running or stopped
     - A running lane stays alive with ``fill_clear`` low through both
       resets. A stopped lane is seen stopped after them, and its restart
       restarts the fill counter. After a lane reset the count of a running
       lane reached 5 at the most, over 200 release phases (scratch run).
     - A lane in reset counts as alive, and a running lane is never seen
       stopped.
     - agrees, 3 cycles to spare after a lane reset
   * - stop detector: a lane clock that never runs after the power-up
       reset, and one that first runs 1 us after it
     - The divider is 0 from the reset and the count reaches 8 19.00 ns
       after the release (``make reset-check-rtl``). A lane clock that
       starts later is alive again and releases ``fill_clear`` in all 65
       starts of ``make handover-check``.
     - ``fill_clear`` high from 30 ns after the release, and the usual
       restart once the clock runs.
     - agrees for the detector; the hand-over of such a lane does not (H2)
   * - the divider's asynchronous reset: release, reset crossing and scan
     - The reset asserts from ``lrstN_n`` through the clear of
       ``u_laneN_reset.stage2`` and releases on an ``lclkN`` edge from that
       register, so its release is a recovery and removal check in
       ``lclkN``, which sign-off's timing enables. The divider's only
       receiver is the ``aclk`` synchronizer, and an asserting reset can at
       most clear the count early. Its four flops per lane leave the scan
       chains, and the faults of the 4-bit incrementer are lost to test.
     - The divider is reset asynchronously and stays off the scan chains
       (Resets, Stop detector).
     - agrees; in the release top (``release-5``) the dividers' release
       meets recovery by +682.6 ps at SS and removal by +29.8 ps at FF,
       each lane region's chain has 98 flops, and the flush passes on all
       27 chains

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - An ``aclk`` reset clears ``coef_toggle`` while a stopped lane's half
       has taken a flip to 1 and not yet returned it. The cleared toggle
       then equals ``coef_taken``, and the zero set after the reset flips
       and changes the held set under the lane's pending load. If the lane
       stopped after A + 4, its first restart edge is the load edge, and a
       restart within the crossing's bound (0.888 ns) after the flip lets
       the load register take a mix of the old held set and the zero set.
       Nothing loads again, because the lane half already holds the
       toggle's value. The mix stays in use until the next send, and with a
       tag that the engine does not know every capture is dropped, so no
       send comes until a clear or a reset. It needs a stop in one lane
       cycle of a send, an ``aclk`` reset during that stop with the toggle
       at 1, and a restart in a window of under 1 ns, so it is rare.
     - high
     - Fixed as proposed (``handover-fix-1``). In ``lane_bridge`` an
       ``aclk`` reset alone leaves ``coef_toggle`` as it is, which still
       clears at power-up, when the lane's reset is asserted too.
       ``coef_pending`` then still shows the pending load and the zero set
       waits like any send. ``coef_resend`` is cleared as before.
     - ``make handover-check``: after a flip to 1 and a stop after edges 1
       to 5, the held set changes with a load under way (5 cases), and
       after edge 5 the load edge comes 0.100 and 0.300 ns after the change
       with one load; after a flip to 0 the same cases pass. With the fix
       every case passes, the closest load edge 4.455 ns after a change of
       the held set, and ``make handover-check-bad`` rejects the bridge
       before the fix (``handover-fix-1``)
   * - H2
     - A lane clock that first runs after its reset has ended, as at
       power-up with a lane clock that is not running yet, which the
       integration notes allow. The lane half's six registers have no
       reset, and ``lane_ready`` opens two edges after the clock starts
       while the change detector is four registers deep, so it compares
       power-up values. Over the 64 power-up states of those registers, 24
       load the held set's own power-up value, a set never sent, for some
       cycles before the zero set, and 8 take the zero set's flip, made
       before the clock started, as their reference and never load it. The
       lane then stays on tag 0 while the engine knows only tag 1, and
       every capture is dropped until a clear or a lane reset. In
       four-state simulation the lane's set stays unknown.
     - high
     - Fixed (``handover-fix-1``) as proposed, and with the last register of
       the lane half's return (``coef_reference_done``) cleared
       asynchronously by the lane's synchronized reset, which removes the
       unknown set of the four-state start without a change to load after
       a lane reset. The proposal was: in ``lane_bridge``, gate
       ``coef_load`` also with
       ``lane_ready`` delayed by two lane cycles (two plain registers), so
       that the detector is flushed and the lane half takes the toggle as
       its reference, as the Resets section says. The ``aclk`` half sets
       ``coef_resend`` when ``lane_alive`` rises, so a lane that comes
       alive, at its first start or after a stop it was seen in, loads the
       latest set again even where its half took that set's flip as the
       reference. This adds one load after every restart, while the fill
       counter restarts. The unknown set of the four-state start remains:
       an asynchronous reset of the lane half by ``lane_rst_n`` would
       remove it, but on its own it made the lane load its pre-reset set
       after every lane reset (tags 0, 2, 1), against the Resets table.
       The other way out is an integration rule that each ``lrstN_n``
       stays low until its lane clock has run for eight cycles.
     - ``make handover-check``, late lane: 32 of 64 power-up states pass,
       24 load a set never sent, 8 keep tag 0, and the four-state start
       fails. With the H1 and H2 proposals 64 of 64 pass, the four-state
       start still fails, the testbench of that time passes 19 of 20 as before,
       and ``make reset-check-rtl`` and the stop bench pass
       (``review-2-0-2``). With the fix all 65 starts pass, and
       ``make handover-check-bad`` rejects the bridge before the fix from
       power-up state 48 (``handover-fix-1``)
   * - H3
     - The lane half of a stopped lane never sees an ``aclk`` reset, because
       it samples ``arst_n`` on its own edges. A toggle that the reset
       clears from 1 to 0 reads as a send on the restart, and the lane
       loads the held set, which is the set already in use or one sent
       before the reset.
     - low
     - Removed with H1: an ``aclk`` reset alone no longer clears the
       toggle, so a stopped lane finds nothing new on its restart
       (``handover-fix-1``).
     - ``make handover-check``: before the fix, an ``aclk`` reset with the
       lane stopped idle after a flip to 1 gave two loads, one of them of
       the set already in use; with the fix the whole check passes
       (``handover-fix-1``), which was not read for this case alone
   * - H4
     - No check covered a lane clock stopped in a send across an ``aclk``
       reset, or a lane clock that first runs after its reset. The locked
       testbench stops lanes only with the engine running, and
       ``make stop-check`` judges the detector alone.
     - low
     - ``make handover-check`` covers both, and ``make signoff`` runs it
       beside the stop check, with its bad cases.
     - ``make handover-check-bad``: release 1.2's hand-over fails it (load
       edge 0.013 ns after a bank write, held set changed with a load under
       way)

The hand-over cases and the detector's were worked by hand from the RTL
and then run on the RTL alone. Zero-delay simulation cannot show a mix of
two sets, so the bench flags the condition for one: a load edge less than
one crossing bound after a change of the held set, or a change of the held
set while the lane half has a load under way. Metastable resolution was
modeled only as the edge on which a synchronizer samples. Not run: the
hand-over on a netlist, the proposals in a layout, the mutant draw and
coverage with the new bench, and a lane and an ``aclk`` reset asserted
together while a lane clock is stopped in a send, with the proposals.

Release 2.1: tag of the zero set after a lane reset
===================================================

The testbench check of the configuration copy after a lane reset
(``lane-reset-copy-1``) resets lane 0 while its update is in flight, so that
the set is loaded after the release, and delays the zero set that follows
with an ``aclk`` reset. At the design's 0.888 ns the run passes. The gating
check ran the same bench at 0.941 ns, where lane 0 disagreed with the model
from output word 2292 (``release-6``). We then ran the RTL alone with the
simulator, with ``+test=resets`` at 0.888, 0.914 and 0.941 ns and monitors in
a scratch copy of the testbench; the model is unchanged since release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A lane is fresh from its own reset until its clear is written
       (``rls_engine.sv``, ``g_fresh``), and a fresh lane's clear restarts
       the tag count, so the zero set takes tag 1. If the update in flight
       at the lane reset carries tag 1 (the last tag sent before it was 0)
       and is sent after the release, and an ``aclk`` reset then delays the
       clear past the next capture with ``ok`` set, the zero set goes out
       with tag 1 too. A capture measured with the in-flight set carries
       tag 1, the engine takes it as measured with the zero set, and
       updates on it. At 0.941 ns: zero set with tag 1 in use from lane
       cycle 2244, capture of word 2227 accepted at cycle 2250, a tag-2 set
       from it in use at 2295. The specification's Re-initialization
       section forbids all three (the zero set's tag follows the last one
       sent, captures never carry the new tag, no update uses a capture
       measured with a set from before the re-initialization). Its
       sentence that the zero set after a lane's own reset has tag 1
       assumes that no set is in flight.
     - medium: one update on a stale capture, so one set whose error term
       is wrong, corrected by later updates; needs a lane reset during an
       update and a delayed clear
     - Fixed in release 2.2: a write of the lane's set group or a flip of
       its crossing's toggle after the release ends ``fresh``, so a zero set
       after any set sent or written since the reset ended takes the next
       tag. The Re-initialization section now states the rule in those
       terms. The same cause gave two zero sets with tag 1 when an
       ``aclk`` reset's re-initialization wrote a lane's bank during the
       lane's reset and sent after it, and a wrong tag when a capture served
       during the reset had its set sent at the release.
     - Releases 2.0 and 2.1. The ``resets`` run's last steps: an update with
       tag 1 in flight at a lane reset and an ``aclk`` reset 33 ns after the
       release, with the counters and ``COEF_TAG`` read back exact, and
       lane 0 released 6 and 14 edges after the ``aclk`` re-initialization's
       slot was chosen (``defects-2-2``)

The case was found by the new stimulus and read from the RTL and the
simulator's monitors, on the RTL alone with seed 1.

Release 2.2: engine and crossing defects
========================================

Three more defects of releases 2.0 and 2.1 were reported with input cases
that show them. Each test below was run on the design of 2.1 and failed,
and passes on that of 2.2 (``defects-2-2``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T5
     - ``cap_toggle`` cleared with a synchronous reset only. With the lane
       clock stopped, the clear acts on the first edge after the restart,
       while ``aclk`` has already seen the lane leave its reset and kept
       the old toggle as its reference, so it takes the change for a
       capture and ``DROPS_N`` grows by one. After an odd number of
       captures, or with a lane clock that first runs after the resets
       with its toggle at 1.
     - low: one count too many, no wrong update
     - The toggle also clears asynchronously from the lane's synchronized
       reset.
     - ``make stop-check``, second run (``stopped_reset_tb``)
   * - T6
     - The engine sent each set after the write of its last bank group,
       which ``TAPS`` of 5 or 6 moves from offset 15 to 17, so every set
       went out 19 edges after phase 0 instead of 17, and the next update
       of the lane could start before it was sent.
     - medium: margins counted from edge 17 shrink by two cycles; legal
       sizes only
     - The send, the unsent flag and the held set's gate follow bank group
       3, written at offset 15 for every ``TAPS``.
     - ``make taps-check`` (``TAPS`` = 6 and 4)
   * - T7
     - The re-initialization at the end of a lane's reset took every
       waiting capture's phase 5 ahead of them. With the four lane clocks
       in phase and lane 0's reset seen before lane 3's turn, lane 3's
       capture waited 25 to 28 cycles, and in one round it was replaced by
       the next one and counted in ``DROPS_3``.
     - medium: another lane loses an update
     - The release of a lane takes the lane's place in the arrival order;
       the oldest waiting capture or released lane is chosen.
     - ``aligned`` run (lane 0 reset 24.9 ns after lane 3's capture)

Reported and not accepted
=========================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - finding
     - reason
   * - The east output register cannot meet the 470 ps output delay because
       its clock arrives about 330 ps after the block port.
     - The port budgets count from the mean clock arrival at the port
       registers, as the limits state, so the launch clock's insertion is
       not in the path. What remains is clock-to-output and about 60 um of
       wire against 441 ps. The point that no repeater can stand over the
       SRAMs is taken up in R7.
