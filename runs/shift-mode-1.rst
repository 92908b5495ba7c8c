=====================================================================
shift-mode-1: shift mode times the registers behind the regional gates
=====================================================================

Both levels' constraints held ``scan_en`` at 1 by case analysis in shift.
That value reaches the test enable of every regional gate, and the kit's
gate model (``ICGx2_ASAP7_75t_L``) then passes no clock edge in OpenSTA, so
sign-off's shift mode, the flow's shift hold repair as sign-off would see it,
and the hand-off shift SDCs timed only the few percent of registers that no
gate drives. The layout tool's own timer passes the edge through such a gate,
which is why the flow never showed it. We measured the effect, tried two ways
to time the gated registers, and kept the second.

All trials ran on the development build of 253ba14, whose layout inputs equal
release 2.1's, then on trial layouts of the same RTL with the new
constraints. Timing sessions read the routed DEF, the SS libraries and the
lane's SPEF in OpenROAD, with 4 threads; sign-off runs used 4 (lane) and 8
(top) threads with ``--only`` and their own ``--out`` folders.

Before
======

On the routed lane, counting each scan flop's SI and D pins with a finite
setup slack:

.. list-table::
   :header-rows: 1

   * - mode, timer
     - unconstrained endpoints
     - flops with SI timed
     - flops with D timed
   * - func, OpenROAD
     - 0
     - 7,181 of 7,299
     - 7,183
   * - shift, OpenROAD (sign-off's timer)
     - 12,446
     - 164
     - 162
   * - shift, layout tool
     - 0
     - 7,181
     - 7,183

Every register still has a clock object at its clock pin in shift, so a count
of unclocked registers does not show it. The listed endpoints are the gated
flops' SI and D pins and the outputs they launch.

Trial 1: ``scan_en`` as a scan input of each clock
==================================================

Shift gave ``scan_en`` an input delay against each clock (60% of the period
in the lane, 40% at the top, as the scan inputs have) and declared its paths
into the other clocks false (``-from`` one clock ``-through scan_en -to`` the
others). Every flop's SI and D pin was timed and ``check_setup`` was clean.
Laid out again with these constraints, the sign-off runs failed:

* lane, ``electrical``: ``1 ports meet logic with no buffer or pad between:
  scan_en``. The flow's port buffering skips an input under case analysis,
  and ``scan_en`` is one in the flow's functional constraints; sign-off
  passed it before only because it was constant in both modes.
* lane, ``slack``: ``hold/shift/FF: -0.022501 ns ... scan_en to
  u_regs.u_lane_rst_sync.stage1$_DFF_P_/SE``. The port drove eight flops
  directly, and this one is clocked 21 ps after the reference register.
* top, ``constrained``: ``crossings/shift: lclk0 to lclk1, ... no bound on
  the paths to u_bridge1.coef_late$_DFF_P_/SE ...``. A false path between
  clocks removes the crossing bound that sign-off asks for, and a bound of
  one lane period cannot hold a 4 ns input delay.

Trial 2: ``scan_en`` bounded like an asynchronous input
=======================================================

Shift now leaves ``scan_en`` free and gives it what the resets have: a
maximum delay of one lane period (888 ps, ``-ignore_clock_latency``) from
the port, and no hold check. The flow puts a port buffer on ``scan_en``
after scan stitching. The sign-off configurations list ``scan_en`` as a
static crossing in shift, and the reset ports' crossing entries now cover
shift, where ``crossings`` first failed with ``unlisted/shift: 4 crossings
with no [[crossing]] entry: lrst_n (asynchronous) to
u_lane_reset_sync.stage2 (lclk), rrst_n ...``. On the lane laid out with
the port buffer (old RTL), sign-off's ``slack``, ``electrical``,
``crossings``, ``constrained``, ``exceptions`` and ``sdc`` checks all passed
in both modes. The longest path from the port to a scan enable pin was 554 ps
at SS against 806 ps required.

OpenSTA's ``check_setup -unconstrained_endpoints`` still lists the 7,201
scan enable pins, which only that maximum delay times, though each has a
finite slack. Sign-off's ``constrained`` check passes them. The project's
check (``scripts/check_modes.tcl``, in CI for both modes) therefore counts an
endpoint as untimed only where its setup slack is infinite. It passes both
modes on the lane and rejects the lane's constraints with ``scan_en`` held at
1 in shift (``tests/cases/shift_constant_enable.sdc``): ``CHECK FAIL untimed
endpoints in shift: 12446``.

Meeting the bound at the top and across the hierarchy
======================================================

The first top laid out with these constraints missed setup in shift at SS
by up to 669 ps (``setup/shift/SS: -0.66905 ns ... scan_en to
u_mem1.final_dec_q[32]$_DFF_P_/SE; 1322 of 17693 endpoints miss``), since
the enable's tree had only been built for slew and fanout, and the
top's crossing entries for the lanes' reset pins and the reset
synchronizers covered func alone (``reset/lrst*_n: in mode shift, lrst0_n
reaches u_lane0.lrst_n, which is no flip-flop``). The entries now cover
shift, and the post-CTS hook repairs setup in shift for levels that set
``SHIFT_SETUP_MARGIN``.

That repair first changed nothing on the scan_en paths: re-sourcing the
constraints in shift leaves the functional case analysis on ``scan_en`` in
place, so the session still held it at 0. In a session on the top's
``4_cts.odb`` with the case analysis taken off, the worst scan_en path went
from -736.4 ps to +387.0 ps at the placement estimate. Set in the lane as
well, the repair found no violation there but moved four cells off sagging
rails, and the lane's global route then overflowed one edge, so at first
only the top set it.

With the top repaired, both levels' sign-off timing passed in every mode,
but flat timing (``make flat-timing``) failed in shift:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
   * - shift, SS
     - -439.0
     - -1,547,123.7
   * - shift, TT
     - -26.1
     - -1,384.9

The worst path reached ``u_lane3``'s pin after 534 ps on the top's
unrepaired branch (the lane's timing view has no ``scan_en`` arc, so the
top's sign-off and repair do not see that branch) and its flop 635 ps
later. The flow now gives the lanes' pins a share of the bound in the
top's shift repair alone (``SHIFT_PARTITION_BUDGET``, 200 ps; a trial
session on the top's placement brought the four pins from 517 to 1,109 ps
down to 149 to 189 ps), and the lane keeps 400 ps of its bound at the
placement estimate (``SHIFT_SETUP_MARGIN``). With both, flat timing still
failed (-208.8 ps at SS): the top's branch reached ``u_lane2``'s pin after
353 ps and the lane's part took 627 ps, with an ``INVx1`` of 184 ps. The
repairs after the tree run in func, where ``scan_en`` is constant and
untimed, and had sized both trees down for area. Once repaired in shift,
the tree is now kept ``dont_touch`` (385 cells in the lane). Flat timing of
those layouts:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
   * - func
     - +16.5
     - +5.5
   * - shift
     - +250.0
     - +5.5

Not done
========

Nothing times the edges of ``scan_en`` itself around a capture, since the
design has no capture mode. The integration notes ask for it to change only
while the clocks are stopped. The figures of the release layouts are in the
release record.
