=====================================================
e9-fix-1: the stop detector through an ``aclk`` reset
=====================================================

Each lane's stop detector (``lane_watch``) counts the ``aclk`` cycles since
the last edge of a divide-by-16 of the lane clock, and calls the lane
stopped at 8. The count was cleared while the ``aclk`` reset synchronizer
held the reset. A lane clock that stopped during an ``aclk`` reset, or too
shortly before it to have been seen, started its count only at the
release, so it took another 16 ns to be seen stopped. If the clock ran
again within those 16 ns, the lane was never seen stopped, however long the
reset, and its fill counter did not restart. This is design review E9, as
``clears-888-1`` left it.

The fix (commit 6544efb) takes the ``aclk`` reset off the count. Nothing
else in the detector had that reset, so it now runs through an ``aclk``
reset as through any other time. The count still needs a first value,
which the lane's own reset gives it at power-up. That is not enough in a
four-state netlist, though. The divider had a synchronous reset, so in a
lane whose clock never runs it stays unknown, and so do the wave, the
count and ``fill_clear``. The RTL hides this, because the simulator takes
the ``else`` branch of an unknown condition and counts on to 8. We saw it
on the synthesized top before the fix: with ``lclk3`` held still,
``fill_clear`` of lane 3 was unknown on every one of 887 cycles, while the
RTL run passed. The divider therefore takes the top's lane reset
(``lane_rst_n``, the lane's reset synchronizer output) asynchronously, and
is 0 from the moment ``lrstN_n`` falls, with or without a clock. Its four
flops per lane have no scan twin, like the synchronizers'. The other
choice was to bring ``lane_rst_n`` into ``aclk`` through a new synchronizer
and use it to mask the wave's edges. That would have kept every flop on a
chain, but it adds a crossing that ``signoff/osorno_rce.toml`` does not
list.

The crossing entries for the detector stay valid. Synthesis names the
flops ``u_watchN.divider[k]$_DFF_PN0_`` and ``u_watchN.quiet[k]$_DFFE_PP_``,
which ``u_watch*.divider*`` and ``u_watch*.quiet*`` match, and the divider
still feeds only the first stage of ``u_wave_sync``. The lane partition,
its RTL and the common RTL are unchanged (``git diff 286758a`` touches
``rtl/top`` alone).

Commands
========

On 286758a (before) and on 484ab90 (after), with ``build/rce_lane`` linked
to the release lane's build:

.. code-block:: text

   make synth LEVEL=osorno_rce NUM_CORES=4
   make stop-check stop-check-bad reset-check-rtl
   make reset-check-netlist reset-check-bad TOP_NETLIST=$PWD/build/osorno_rce/synth.v
   make equivalence-top equivalence-top-bad TOP_EQUIVALENCE_NETLIST=$PWD/build/osorno_rce/synth.v
   signoff run signoff/osorno_rce.toml --only lock,design,bench -j 4 --out build/so_e9

The stop and reset benches of 484ab90 were also run on the RTL and
synthesized netlist of 286758a (``RESET_RTL`` and ``TOP_NETLIST`` pointing
at a copy of the old RTL and its netlist, and the stop bench through
``stop-check-bad``'s patch ``quiet_cleared_at_aclk_reset``). The sign-off
run of 286758a is ``build/so_base``, which also tried ``crossings``.
``make equivalence-top`` was run after the fix only.

Results
=======

The stop bench after the fix:

.. code-block:: text

   aclk reset of 20.4 ns, lane 2 stopped before it: seen stopped 16.94 ns after its last edge, 13.70 ns after arst_n falls
   aclk reset of 20.4 ns, lane 2 stopping 1.0 ns into it: seen stopped 17.97 ns after its last edge, 19.70 ns after arst_n falls
   aclk reset of 20.4 ns, lane 2 stopping 8.0 ns into it: seen stopped 19.01 ns after its last edge, 7.30 ns after arst_n rises
   aclk reset of 200.4 ns, lane 2 stopping 50.0 ns into it: seen stopped 18.98 ns after its last edge, 69.70 ns after arst_n falls
   PASS stop detector: 6456 checks; stopped lanes seen after 14.23 to 21.49 ns, and 16.94 to 19.01 ns when they stop around an aclk reset

The same bench on the detector as it was:

.. code-block:: text

   FAIL 3638630: aclk reset of 20.4 ns, lane 2 stopping 1.0 ns into it: not seen stopped before its restart 12.0 ns after arst_n rises, 30.66 ns after its last edge
   FAIL 3639050: lane 2 after an aclk reset, 12.0 ns after arst_n rises: fill_clear is 0 on the first edge after the restart
   ERROR: .../tests/stop/stop_tb.sv:301: FAIL stop detector: 306 failures in 6402 checks

.. list-table::
   :header-rows: 1

   * - check
     - 286758a
     - 484ab90
   * - ``make stop-check``, the bench of 286758a
     - PASS, 4,906 checks
     - not run, since that bench checks the old behavior after a reset
   * - ``make stop-check``, the bench of 484ab90
     - FAIL, 306 failures: none of the four stops around a reset seen,
       lane 1 alive in every reset
     - PASS, 6,456 checks, 16.94 to 19.01 ns around a reset
   * - ``make stop-check-bad``
     - one case rejected (reset to stopped, 217 failures)
     - two cases rejected: the old detector (306 failures) and the one
       reset to stopped (1,275 failures)
   * - ``reset-check-rtl``, idle ``lclk3``
     - PASS, ``fill_clear`` high 19.00 ns after the release
     - PASS, 19.00 ns
   * - ``reset-check-netlist`` on the synthesized top, idle ``lclk3``
     - FAIL, ``fill_clear`` unknown on 887 of 887 cycles
     - PASS, 19.00 ns
   * - ``reset-check-rtl`` and ``-netlist``, every clock running
     - PASS
     - PASS
   * - ``make reset-check-bad``
     - PASS (lane cases)
     - PASS, also the idle run rejecting a divider bit whose reset pin reads
       its own output (887 failures)
   * - synthesis of the top: cells, registers, ``aclk`` estimate
     - 21,606; 4,830; +6 ps
     - 21,663; 4,830; +2 ps
   * - top's synthesized netlist against its RTL
     - not run
     - equivalent; its bad case not equivalent
   * - sign-off ``design``, ``bench``
     - PASS 14 of 14; OPEN 19 of 20 (``clears_aligned``)
     - the same; every run's log equal but for the simulator's timing lines

The cell count of synthesis moved by 57, with its SLVT share from 3.1% to
3.7%, on a netlist where only 16 flops changed. The worst path of its
``aclk`` estimate lies in the engine both times, so most of that is
synthesis settling differently, not the detector.

Not run or not met
==================

* ``crossings`` needs the top's routed layout (``files.def``), and the run on
  286758a stopped with ``files.def: there is no file
  build/osorno_rce/final.def``. It was left out after the fix. No
  ``[[crossing]]`` entry needs to change, as above, but the check has not
  seen the new divider.
* The top was not laid out. The release layouts of ``signoff-2-0-3`` are
  of the detector before the fix. Timing of the dividers' reset pins, the
  16 flops leaving the ``lclkN`` chains, the scan flush, gate-level
  simulation and sign-off of the top all wait for the next layout. The
  lane's GDS was not rebuilt. Its sources are unchanged.
* A lint of the top RTL with Verilator's ``-Wall`` gives four new
  ``SYNCASYNCNET`` warnings, one for each ``u_laneN_reset.stage2``, which is
  now read as a synchronous reset in the top and as an asynchronous one in
  the divider. This is intended, and sign-off's ``design`` check passes.
* ``make reset-check-bad`` now needs a netlist of the fixed top, because
  its new case rewires ``u_watch3.divider[3]$_DFF_PN0_``. The routed top of
  ``signoff-2-0-3`` has no such flop, so the target fails there until the
  top is laid out again. Here it ran on the synthesized top.
* Coverage and the mutant draw were not run. Both stay refused while
  ``clears_aligned`` fails.
