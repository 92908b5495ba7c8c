===================================================================
mutants-1: survivors after the coefficient timing and status checks
===================================================================

Two of the eight survivors of ``signoff-4`` showed outcomes that the documents
did not define. The specification now gives the lane's coefficient timing
(section Update timing) and the regional gating rule (section Regional clock
gating). The reference model turns the first into a bound on every set that an
update sends: the set may not form an output word before ``c + 4``, where ``c``
is the lane cycle that ends on the first lane clock edge at or after the
earliest possible send (the 24th ``aclk`` edge after the capture toggle). The
testbench also gained an eleventh run, ``+test=status``, which resets lanes 2
and 0 ten times each, one ``rclk`` cycle later against the restarted
configuration handshake in every round, and reads ``COEF_j`` and ``COEF_TAG``
while the lane is held. The pair read must be one that the lane used.

These runs were made on the RTL of commit d1e81ab, before the engine's tag
fix (``clears-1``), with the bench as it stood then.
``signoff run signoff/osorno_rce.toml --only design,bench,coverage -j 4`` and
the same for ``signoff/rce_lane.toml`` passed: eleven runs, 8.8 s of
simulation in all, lines and branches covered 99.0% and 97.5% at the top, 99.0%
and 97.5% in the lane, as in ``signoff-4``. In those runs the bound is tight:
in 30 of the 44 lanes at least one set was first used exactly on the word it
allows. A trial build with the bound one word later failed 8 of the ten runs
that existed then.

The mutants were run with ``signoff run signoff/rce_lane.toml --only mutants
-j 4`` and ``signoff run signoff/osorno_rce.toml --only mutants -j 4``, on the
unchanged RTL and draw.

.. list-table::
   :header-rows: 1

   * - draw
     - ``signoff-4``
     - this run
   * - top, all (bar 85%)
     - 28 of 30, 93.3%
     - 29 of 30, 96.7%
   * - top, control (bar 70%)
     - 19 of 20, 95.0%
     - 20 of 20, 100%
   * - lane, all (bar 85%)
     - 27 of 30, 90.0%
     - 28 of 30, 93.3%
   * - lane, control (bar 70%)
     - 18 of 20, 90.0%
     - 18 of 20, 90.0%

.. list-table:: Survivors of ``signoff-4`` and their outcome
   :header-rows: 1

   * - level, mutant
     - outcome
     - reason, and what was read
   * - top 14, ``lane_bridge`` coefficient reference stuck at 0
     - caught
     - The lane then loads the engine's set in every cycle and takes each
       new set about 11 words before the earliest word the specification
       allows. The mutant run took it in the latency run; repeated alone, 8 of
       the 11 runs fail (all but aligned, probe and ring).
   * - top 19, ``lane_mem`` write pointer without its reset
     - survives
     - After a lane reset the write pointer goes on from its old row instead
       of row 0, so every write row and every read row (``next_row -
       offset``) moves by the same constant. The rows read are those written
       the same number of cycles earlier, and a row not written since the
       release is masked by the fill counter, which restarts at the reset.
       No port or ring register differs. The specification's sentence that
       the pointer restarts describes the implementation, and the pointer is
       not visible. Read ``lane_mem.sv`` (lines 34 to 82), ``lane_sram.sv``,
       ``lane_fill.sv`` and ``tap_window.sv`` (lines 93 to 94).
   * - top 97, lane ``hold_tag`` loaded during reset
     - caught
     - ``COEF_TAG`` falls to 0 while ``COEF_j`` keep the old set, a pair the
       lane never used. The status run sees it when a status copy lands in
       the two ``rclk`` cycles after the reset asserts, which two of the ten
       rounds of lane 2 met. No other run catches it.
   * - lane 15, lane reset not synchronized into the ring half
     - survives
     - After a lane reset the configuration comes back one handshake round
       later: by our reading of the handshake at least 64 ns after the lane's
       reset synchronizer releases, against at most 45 ns (55 ns when a
       synchronizer resolves late). The documents bound a ring write (200 ns)
       but give no time for this copy, and the model allows 180 words. Output
       words can show it only where a nonzero set is in use right after the
       reset, which needs a set in flight at the reset to be loaded first;
       otherwise the coefficients are zero until the first usable capture, at
       least 128 words after the release. The lane port ``cap_data`` can
       differ in the parked mask of the first capture after the reset, whose
       ``ok`` is 0, and the engine drops that capture unread in both cases.
       Catching it needs a stated bound of about 55 ns for the copy after a
       reset and a run that keeps the taps visible right after the release.
       Read ``lane_regs.sv`` (lines 263 to 304, 350 to 378, 393 to 453),
       ``lane_coef.sv``, ``err_capture.sv`` (lines 152 to 163) and
       ``rls_engine.sv`` (line 124).
   * - lane 22, acknowledge flag inverted
     - survives
     - The status is copied in the second and third cycles of the
       synchronized acknowledge instead of the first. The held values do not
       change in between unless the lane's reset asserts just then, and the
       copy then shows the values the lane held at its reset. Both are values
       within the status lag that the interface allows, so a ring register
       can differ only inside that lag. Read ``lane_regs.sv`` (lines 263 to
       304, 371 to 378, 425 to 435, 455 to 474).
   * - lane 27, a reset bit of the probe's line flags
     - proved
     - The tool's proof ended within its minute this time and replaced the
       mutant with another, which was caught. It may again be left undecided
       in a run on a loaded machine. Our reading agrees:
       the flag reaches the end of the line 8 probe clock edges after the
       first start, while the state is still idle, and the start marker
       needs 25. Read ``corr_probe.sv`` (lines 101 to 109, 150 to 158, 204
       to 259).
   * - lane 108, ring dirty flag always set
     - survives
     - The transfer copy region runs in every handshake round, and every
       round restarts the tap setup with the values in use. ``changed`` in
       the tap setup compares against the window setting, so no tap settles
       and no window or offset register changes. This breaks the gating rule
       (transfer copy and tap setup idle in rounds without a ring write) and
       changes only power. Read ``lane_regs.sv`` (lines 306 to 348, 393 to
       453), ``lane_clocks.sv`` (lines 95 to 129, 159) and ``tap_setup.sv``
       (lines 120 to 170).
   * - lane 111, error region's enable stuck at 1
     - survives
     - The error region then runs in every cycle. The capture reads the
       error on the edge that ends count cycle 10, the same edge on which the
       region now reloads it, so it still takes the value of cycle 9, and the
       probe reads it only while busy, when the enable is high anyway. This
       breaks the gating rule and changes only power. Read
       ``lane_clocks.sv`` (lines 145 to 165), ``err_capture.sv`` (lines 66 to
       107, 140 to 163) and ``corr_probe.sv`` (lines 134 to 148).

Lane 15 and lanes 108 and 111 do not meet the rule that no port, register or
gate enable defined by the documents may differ: lane 15 changes the parked
mask of a capture whose ``ok`` is 0, and 108 and 111 break the gating rule.
They are listed as open in the README.

The gating rule is written but not checked by the testbench. The bench may
not reach inside the design, the mutated design is a flattened netlist whose
internal signals have lost their names, and so are the synthesized and final
netlists that every run must also pass on. A model of the kit's gate cell under ``[sim]`` is
meant for delay lines, oscillators and own cells, and assertions in the RTL
would need an RTL change and are left out of the mutant runs. No port shows a
region that runs while idle, so mutants 108 and 111, and any like them, stay
survivors that the power figure alone would show.

Not run here: gate-level simulation of the new status run on the synthesized
and final netlists, which needs the layouts of a full sign-off. The bound on
when a set may be used is checked at its early edge only; its late edge stays
140 words after the capture toggle, because the engine's wait for its slot
depends on the other lanes. Sets after a reset, a re-initialization or an
engine reset keep their earlier windows.

Lane 15 is caught from ``lane-reset-copy-1`` on: the interface document bounds
the configuration copy after a lane reset, and the ``resets`` run checks the
bound at the ports.
