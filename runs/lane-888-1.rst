============================================================
lane-888-1: first layouts of both levels at 888 ps
============================================================

Both levels were laid out from the sources at 888 ps with the flow as it
stood (commit dc2548b, ECO 1 folded into the sources, lane outline held at
release 1.2's core of 132.516 x 66.960 um), 8 threads, in a separate build
folder. The lane's RTL was still without the gating fix, and the engine's
without the coefficient hand-over change of ``clears-888-1``; the runs judge
the flow at the new period, not the release.

Lane. Synthesis at 888 ps gave 25,619 cells (4,623.9 um2 with the scan
twins, 52.1% of the held core). The stock repair at global route closed the
14 endpoints of ``period-888-1``: it resized 3,606 cells (983 up, 79 down,
2,544 to another threshold, all on failing paths) and ended at +15.5 ps in
the flow's own timing, with no overflow after the router's last pass.
After routing, sign-off (``build/so_lane1``) read:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 941 ps
     - ``lane-888-1`` at 888 ps
   * - setup, hold (ps)
     - +36.3, +4.1
     - +24.9, +5.9
   * - SLVT share
     - 2.2%
     - 8.6%
   * - placed cells
     - 28,388
     - 28,656
   * - final utilization
     - 55.2%
     - 55.8%
   * - power at the workload, TT (mW)
     - 6.64
     - 7.10

Every layout check passed (placement, structure, grid, LVS, routing, DRC,
slack, electrical, corners, crossings, IR, power). The failed checks were the
bench run ``clears_aligned`` and what rests on it (coverage, mutants, gate
simulation), and the record of release 1.2's figures.

Top. With that lane, the top reached +53.2 ps at global route and, after
routing, sign-off (``build/so_top1``) read setup +74.6 ps and hold +4.9 ps,
86.0 mW, and flat timing (``make measure``) +20.0 ps at SS and +5.9 ps hold
at FF. Electrical failed: one scan-enable branch of 88 engine registers
ended at 333 ps of slew against the scan flops' 320 ps at SS. The top's
slew repair now aims 10% inside Liberty's limits (commit e9791a5); the next
top (``build/so_top2e``, with the gating fix in the lane) passed electrical,
slack, corners and clocks at setup +36.7 ps and hold +1.9 ps.

What this decided: the stock repair at 888 ps closes both levels with SLVT
far under its 35% limit, so the probe's adder tree keeps its RTL; the top
needs the slew margin; the release layouts wait for the bench fix.
