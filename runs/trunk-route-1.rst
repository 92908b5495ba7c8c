==============================================================
trunk-route-1: the clock trunks on their own rule and channels
==============================================================

Release 1.0 routed every clock net on the default rule, and the tree builder
laid the ``lclkN`` trunks in the channel north of their lane (``lclk1`` to
``lclk3``) or in the north strip (``lclk0``), not in the channel that the
floorplan reserves south of each lane. We gave the trunk nets of both levels
a rule of their own (``flow/common/trunk_rule.tcl``, sourced before global
routing) and moved the ``lclkN`` trunk buffers into the channel south of
their lane right after the tree is built (``flow/common/trunk_channels.tcl``,
before the balancing). Each trial ran ``make final`` for the lane, ``make
abstract``, ``make measure-lane`` and ``make final LEVEL=osorno_rce`` with
``NUM_CORES=3``, then ``make measure``. The last layouts are in the worktree's
``build/rce_lane`` and ``build/osorno_rce``, and the tables of ``make
trunk-plan TRUNK_RUN=trunk-plan-3`` were made from them.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - rule of double width and double spacing, trunk buffers moved
     - Both levels routed without a violation, but the router laid all
       of the trunk wire at the least width and without the wider spacing
       (lane 155 um, top 1,944 um), because ASAP7's width tables allow one,
       five or nine times the least width and the kit has no via for a
       wider wire. The moved trunks ran in their channels.
   * - 2
     - double spacing at the least width
     - The lane routed clean with 151.8 of its 155.7 um of trunk wire on
       the rule. At the top the global route after hold repair left one M6
       edge a track over the 10% reserve, at the west pin edge of tap 0 in
       band 2 (x 150 um, y 123 to 127 um), with free tracks. No trunk net
       crosses it (its guides belong to memory leaf nets and signals), and
       a global route of the same tree alone ended without overflow both
       with and without the rule. Release 1.0 had reached one such edge at
       the same kind of spot during its iterations.
   * - 3
     - 5% reserve on M5 and M6 at the top
     - Routed clean. ``make measure`` failed on the ``rclk`` gate spread,
       36.4 ps at SS: ``u_clocks.u_cg_ring_status.u_icg`` arrived at
       148.2 ps against 173.0 to 184.6 ps for the other gates. Its region
       was on time, so the balancing added nothing, and a gate only got a
       buffer ahead of it when its region was early.
   * - 4
     - a top gate more than two steps ahead of the lanes' gates gets a
       buffer ahead of it even when its region is on time
     - Routed clean, every clock figure met. Flat hold at FF is -0.1 ps.

The log lines behind trials 1 to 3 are in ``tools/log_excerpts.rst``.

Figures
=======

Release 1.0's figures are from ``signoff-6`` and ``trunk-plan-2``. The new
ones are from trial 4: the flow's reports, ``make measure``,
``trunk-plan-3`` and ``signoff run signoff/NAME.toml --only
slack,electrical,clocks`` (lane also ``routing``) into
``build/so_NAME_slack``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
     - trial 4
   * - trunk nets on ``clock_trunk``, top and lane
     - all
     - none
     - 54 of 54 and 7 of 7, no other net
   * - trunk wire on the rule (domain tables)
     - 
     - none
     - 2,563.8 of 2,592.8 um
   * - detailed route violations, lane and top
     - 0
     - 0, 0
     - 0, 0
   * - insertion inside the lane (SS)
     - 350 ps
     - 245.2 ps
     - 245.7 ps
   * - skew inside the lane
     - 80 ps
     - 23.7 ps
     - 24.7 ps
   * - port to lane sink, ``lclk0`` to ``lclk3`` (SS)
     - 595 ps
     - 306.8 to 336.4 ps
     - 322.7 to 334.7 ps
   * - skew across the hierarchy per lane
     - 100 ps
     - 23.7 to 34.0 ps
     - 24.7 to 37.6 ps
   * - gate spread per domain (SS)
     - 25 ps
     - 19.8 ps (``rclk``)
     - 14.9 ps (``lclk2``), ``rclk`` 12.5 ps
   * - ``aclk`` and ``rclk`` insertion (SS)
     - 595 ps
     - 306.5, 298.7 ps
     - 310.1, 303.6 ps
   * - lane setup and hold, all modes and corners
     - 0
     - +47.5, +8.4 ps
     - +47.4, +8.5 ps
   * - top setup and hold, all modes and corners
     - 0
     - +48.7, +9.5 ps
     - +42.3, +9.2 ps
   * - flat setup (SS) and hold (FF)
     - 0
     - +29.8, +6.1 ps
     - +30.7, -0.1 ps
   * - delay buffers at the top's region roots
     - 
     - 127
     - 141

The lane's ``routing``, ``electrical``, ``slack`` and ``clocks`` checks
passed, and the top's ``electrical``, ``slack`` and ``clocks``. The top's
worst setup fell by 6.4 ps, which we did not trace to a path. Sign-off's routing check holds a net with a non-default rule to the
LEF's spacing and not to the rule's, so the rule's own spacing was checked
only by the router.

The insertion to a lane pin grew because the pin is now fed from the
channel, up the west edge, and each ``u_clocks.u_cg_memN.u_icg`` gate took
one more delay buffer ahead of it. The lane's cells and utilization are
unchanged (5,060.3 um2, 57.0%), and the top's flow report gives 2 um2 more
design area than release 1.0's.

What failed and what is open
============================

Flat hold at FF misses by 0.1 ps on six paths from ``u_lane2``'s east
output registers (``final2_dec``) into ``u_mem2.final_dec_q`` (launch
clock at 156.1 ps, capture at 182.4 ps). The top's own timing with the
lane's views passes hold there. The capture registers hang behind
``u_clocks.u_cg_mem2.u_icg``, which arrives 13 to 15 ps after the lane's
gates, against 10 to 13 ps in release 1.0. We did not repair it in this
run, since hold cells are the subject of another part of this release.

Not checked: a whole sign-off run of either level, DRC and LVS of the GDS,
the antenna check, power, and the hand-off views. The GDS was not opened.
The global-route reserve of 5% on M5 and M6 was tried once, on this
layout only.
