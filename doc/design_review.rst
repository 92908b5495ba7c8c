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
