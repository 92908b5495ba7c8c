==================================================================
review-2-0-2: the coefficient hand-over and the stop detector, run
==================================================================

These are the runs behind the design review's section on release 2.0's
coefficient hand-over and stop detector (findings H1 to H4). Everything ran
on the RTL of commit e6845a7, four-state in the project's simulator with at
most four threads, except the sign-off bench, which sign-off builds in
Verilator. Nothing was laid out or synthesized.

The new bench
=============

``make handover-check`` (``tests/handover``) drives the top with its inputs
tied off and makes its sends with ``RLS_CLEAR`` writes, so that each send
is a zero set with a new tag. Checkers bound into every ``lane_coef`` and
``lane_bridge`` flag a load edge that comes less than 0.888 ns (the
crossing's bound) after a change of the held set, a load of a held set that
was never sent, and a change of the held set while the lane half has a load
under way. After each case the lane must use the set the engine sent last,
with nothing waiting. A second part starts lane 3's clock 1 us after the
power-up reset, once from X and once from each of the 64 power-up states of
its lane half's six registers (``+late_lane=3 +powerup=N``).

On this RTL it fails, as the review found::

  FAIL 47561930: aclk reset, lane stopped after edge 5 of a flip to 1, restart 0.30 ns after the held set changes:
    handover_tb.dut.u_bridge1.u_change_check: held set changed to tag 3 with a load under way in the lane half (chain 111110)
  FAIL 47562230: aclk reset, lane stopped after edge 5 of a flip to 1, restart 0.30 ns after the held set changes:
    handover_tb.dut.u_lane1.u_coef.u_load_check: load edge 0.300 ns after the held set changed (tag 3)
  aclk resets after a flip to 1: closest load edge 0.100 ns after a held-set change
  ERROR: .../tests/handover/handover_tb.sv:561: FAIL hand-over: 9 failures; 204 load edges and 214 held-set changes checked
  late lane 3, 65 starts: 32 pass, 25 load a held set never sent, 9 do not use the engine's zero set

The nine failures all lie in the cases of an ``aclk`` reset after a flip
to 1 with the lane stopped after edges 1 to 5 (H1). Every other group's
closest load edge is 4.45 to 4.69 ns after a change of the held set. Of
the late lane's starts, the 8 power-up states with both synchronizer stages
at 1 and ``coef_reference_done`` at 0 keep tag 0 (H2), and the four-state
start ends with an unknown set, which the last two counts both include.

``make handover-check-bad`` applies ``tests/handover/cases/bank_set_loaded.patch``
to a copy of the RTL, which brings back release 1.2's hand-over (the lane
loads the bank register and returns its toggle when ``coef_load`` is
registered). The bench rejects it with 47 failures, among them::

  FAIL 17747943: restart 0.013 ns after the bank write, stopped after edge 5 of a send:
    handover_tb.dut.u_lane1.u_coef.u_load_check: load edge 0.013 ns after the held set changed (tag 2)

The proposed fix
================

We tried the review's proposals for H1 and H2 on a scratch copy of the RTL
(``build/scratch/fix``, not committed). ``osorno_rce.sv`` only passes each
lane's ``lane_alive`` to its bridge. The change to ``lane_bridge.sv``:

.. code-block:: diff

   @@ always_ff @(posedge aclk) @@
   +    lane_alive_last <= lane_alive;
        if (!aclk_rst_n) begin
   -      coef_toggle <= 1'b0;
   +      if (!lane_running) coef_toggle <= 1'b0;
          coef_resend <= 1'b0;
        end else if (!lane_running) begin
          coef_resend <= 1'b0;
        end else if (coef_pending) begin
   -      coef_resend <= coef_resend | coef_send;
   +      coef_resend <= coef_resend | coef_send | (lane_alive & ~lane_alive_last);
        end else if (coef_flip) begin
          coef_toggle <= ~coef_toggle;
          coef_resend <= 1'b0;
   +    end else if (lane_alive & ~lane_alive_last) begin
   +      coef_resend <= 1'b1;
        end
   @@ always_ff @(posedge lclk) @@
   +    lane_ready_delay <= lane_ready;
   +    lane_ready_late <= lane_ready_delay;
        coef_late <= coef_seen;
        coef_reference <= coef_late;
   -    coef_load <= lane_ready & (coef_late ^ coef_reference);
   +    coef_load <= lane_ready & lane_ready_late & (coef_late ^ coef_reference);

A second scratch copy (``build/scratch/fixb``) kept the H1 change and gave
the lane half's seven registers an asynchronous reset from ``lane_rst_n``
instead of the delayed ``lane_ready`` and the resend. It passed the bench,
all 65 late starts including the four-state one, the reset check and the
stop bench, but after every lane reset with the toggle at 1 the lane loaded
its pre-reset set again (tags 0, 2, 1 where this RTL gives 0, 1), which the
Resets section does not allow, so the review does not propose it as it is.

.. list-table::
   :header-rows: 1

   * - check
     - e6845a7
     - scratch copy with the H1 and H2 proposals
   * - ``make handover-check``, main run
     - FAIL, 9 failures, 204 load edges, 214 changes of a held set
     - PASS, 277 load edges, 214 changes
   * - closest load edge after a change of the held set
     - 0.100 ns
     - 4.453 ns
   * - late lane 3, 64 power-up states
     - 32 pass, 24 load a set never sent, 8 keep tag 0
     - 64 pass
   * - late lane 3 from X (four-state)
     - FAIL, set unknown
     - FAIL, set unknown
   * - sign-off ``design`` and ``bench``
     - PASS 14 of 14; OPEN 19 of 20 (``clears_aligned``, pending)
     - the same
   * - ``make reset-check-rtl``
     - PASS; idle lane 3's ``fill_clear`` high 19.00 ns after the release
     - PASS, 19.00 ns
   * - stop bench (``tests/stop``)
     - PASS, 6,456 checks
     - PASS, 6,456 checks

Stop detector
=============

``make stop-check`` passed (16.94 to 19.01 ns around an ``aclk`` reset) and
``make stop-check-bad`` rejected both of its cases. The hand-over bench's
two cases of a lane reset inside an ``aclk`` reset passed its detector
checks: the running lane stayed alive with ``fill_clear`` low, and the
stopped lane was seen stopped with ``fill_clear`` high. A scratch bench
(``build/scratch/release``) reset lane 1 for 10 ns at 200 release phases
with its clock running and read the count after each release:

.. code-block:: text

   largest count after a lane reset release: 5 (release offset 0.297 ns); a running lane reaches 4

Sign-off's timing script turns on recovery and removal checks, so the
divider's reset pins are timed with the next layout of the top. During this
review a sign-off run of a top that already had the divider's asynchronous
reset was in progress in the project's main build folder, started by
another session and of a commit not traced here. Its FF hold report read
the removal check of ``u_watch1.divider[0]`` at +22.6 ps. That figure is
not this review's and the review does not rest on it.

Commands
========

.. code-block:: text

   make handover-check
   make handover-check-bad
   make stop-check stop-check-bad reset-check-rtl
   signoff run signoff/osorno_rce.toml --only lock,design,bench -j 4 --out build/so_base
   signoff run build/scratch/fix/osorno_rce.toml --only design,bench -j 4 --out build/so_fix
   make reset-check-rtl RESET_RTL=$PWD/build/scratch/fix/rtl TESTS_BUILD=$PWD/build/scratch/fix/tests

The scratch copies ran the bench's file list with the RTL paths swapped, in
the simulator's command of ``tools/sim.mk`` with seed 1 and four threads, and
the late starts with two. ``build/scratch/fix/osorno_rce.toml`` is a copy
of the top's configuration whose design file names the scratch RTL. A main
run of the bench takes about 2 s and the whole target about 12 s.

Not run or not met
==================

* ``make handover-check`` fails on this RTL and stays a listed miss until
  H1 and H2 are fixed. It is not part of ``make signoff`` or ``make ci``.
* A mix of two sets cannot show in zero-delay simulation. The bench flags
  the condition for one instead, and a synchronizer's late resolution is
  modeled only as the edge on which it samples.
* Nothing ran on a netlist, and the proposals were not synthesized or laid
  out. Coverage and the mutant draw were not run with the new bench.
* A lane reset and an ``aclk`` reset asserted together while a lane clock
  is stopped in a send were not run, with or without the proposals.
