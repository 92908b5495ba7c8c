=====================================================================
east-budget-1: the east output budget's reference and SLVT at the top
=====================================================================

The worst flat setup path of release 2.0 is lane 0's corrected sample
``out0_sample[15]``. Flat timing read +6.3 ps on it at SS, the router's
timing of the top with the lanes' views +7.9 ps, and sign-off's figure for
the path had not been looked up. We traced which clock arrival each of them
takes as the start of the 470 ps output budget, measured what the MLSE sees
at the pins, and split the top's SLVT cells by region and clock domain. All
of it ran on the layouts of ``signoff-2-0-3`` (lane GDS 26739f21, top
91407084) and reads them only:

.. code-block:: text

   make east-outputs EAST_DIR=build/east \
     EAST_SIGNOFF_REPORT=<signoff-2-0-3 build>/signoff/osorno_rce/timing/func/SS/setup.rpt
   make east-outputs-bad EAST_DIR=build/east
   make slvt-regions SLVT_DIR=build/slvt
   make check-scripts-bad

Each timing session loads one corner and uses 4 threads. ``make
east-outputs`` times the east outputs of every lane flat (both netlists and
both SPEFs, as ``make flat-timing`` does) and with the lanes' timing views,
at SS, TT and FF. ``make slvt-regions`` times the worst setup path through
each of the top's SLVT cells at SS, flat and with the views. On the release
build both run with their defaults, which write into ``build/osorno_rce``
and read sign-off's report from ``build/signoff``.

Where each timer starts the budget
==================================

The constraints give each east output ``-reference_pin`` at the register
that the sign-off helper finds nearest the mean clock arrival of its clock
(midway between early and late), at every loaded corner. Which registers
count depends on the session. Flat, every ``lclk0`` register of the
hierarchy counts, so the reference is a lane register. With the lanes as
timing views they are macros, and only the top's own ``lclk0`` registers in
``u_mem0`` count. Before the tree the helper returns the clock alone, and
synthesis and placement count the budget from the same ideal edge as the
launch. After the tree no timer below uses the ideal port edge.

The timers then differ in which arrival of the reference they take. The
router's timer, flat or on the views, takes the reference's clock path as
a capture path: early on setup, with credit for the part of the tree that
it shares with the launching register. Sign-off takes the reference's late
arrival for ``-max`` delays and its early arrival for ``-min`` delays, and
the hand-off constraints write the budgets the same way. The launch side is
nearly the same everywhere. Flat, it runs through the lane's netlist. On
the views it is the lane view's arc from ``lclk`` to ``out_sample[15]``
(464.2 ps at SS), which starts 81.0 ps after the block's ``lclk0`` pin.

.. list-table:: ``out0_sample[15]`` at SS, func (ps from the ``lclk0`` pin edge)
   :header-rows: 1

   * - timing
     - reference register
     - budget counted from
     - data at the pin
     - slack
   * - flat (``make flat-timing``)
     - ``u_lane0/g_tap[3].u_window.history_word[10]``
     - 249.1 early + 15.1 credit
     - 645.9
     - +6.3
   * - router, top on the lanes' views, slow corner alone
     - ``u_mem0.read_row[13]``
     - 264.4 early + 4.3 credit
     - 648.8
     - +7.9
   * - router, the flow's final report (slow and fast loaded)
     - ``u_mem0.final_dec_q[26]``
     - 263.2 early + 4.3 credit
     - 648.8
     - +6.7
   * - sign-off
     - ``u_mem0.read_row[15]``
     - 304.9 late
     - 647.9
     - +44.9
   * - the integration notes' contract
     - mean of lane 0's 759 port registers, flat
     - 299.2 late
     - 645.9
     - +41.3

The README's +7.9 ps is the router's one-corner session on the views. The
flow's own final report of the top reads +6.7 ps, because with both corners
loaded the helper picks another register. Sign-off's figure comes from its
setup report at SS (``timing/func/SS/setup.rpt`` of the top's run in
``signoff-2-0-3``), which lists the five worst paths of each path group.
``out0_sample[15]`` is the fourth of ``lclk0`` there:

.. code-block:: text

   Endpoint: out0_sample[15] (output port clocked by lclk0)
                       0.0245    0.0009    1.1929 ^ u_mem0.read_row[15]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                                -0.4700    0.6929   output external delay
                                          -0.6479   data arrival time
                                           0.0449   slack (MET)

Lane 2's worst output, ``out2_sample[13]``, is listed at +47.3 ps. Lanes 1
and 3 have no east output among their five worst paths, so sign-off's
figures for them are not known. No sign-off run of our own was made.

Which holds for the chip
========================

The MLSE's capture register is clocked by the chip, not through the block's
tree, so it shares no part of that tree with the launching register and
earns no credit for it. The integration notes ask the chip to balance it to
the mean arrival at the port registers, late at SS, and the hand-off
constraints count from the late arrival too. Flat timing's reference is
therefore not the chip's, and its +6.3 ps is not the east edge's margin.
The margin is the flat launch against the notes' late mean, +41.3 ps for
lane 0 at SS. Sign-off reads 3.6 ps more, since its reference lies 5.7 ps
after the port registers' mean and the view launches 2.0 ps later. Flat
timing stays the project's check of these paths, so it keeps about 35 ps in
hand on them.

What the MLSE sees, from ``east_outputs.txt``:

.. code-block:: text

   lane corner   latest earliest  window mean late mean early  setup   hold  latest port
   0    slow      645.9    471.3   713.4     299.2      254.0  +41.3 +207.3  out0_sample[15]  ok
   0    typical   466.9    342.2   763.3     221.4      189.4 +142.5 +142.8  out0_sample[9]  ok
   0    fast      373.5    265.5   780.0     177.8      153.0 +192.3 +102.5  out0_sample[9]  ok
   1    slow      641.1    462.3   709.2     295.8      251.2  +42.7 +201.1  out1_sample[15]  ok
   1    typical   456.4    332.8   764.4     218.3      186.9 +149.9 +135.9  out1_sample[15]  ok
   1    fast      365.5    259.3   781.8     175.4      150.9 +197.9  +98.4  out1_sample[9]  ok
   2    slow      623.4    449.5   714.1     279.2      236.6  +43.8 +202.9  out2_sample[13]  ok
   2    typical   442.3    326.0   771.7     205.7      175.7 +151.4 +140.3  out2_sample[13]  ok
   2    fast      353.6    254.8   789.2     165.1      141.8 +199.5 +103.0  out2_sample[9]  ok
   3    slow      618.5    449.6   719.1     281.6      238.6  +51.1 +201.0  out3_sample[95]  ok
   3    typical   446.3    325.7   767.4     208.0      177.7 +149.7 +138.0  out3_sample[9]  ok
   3    fast      355.9    254.4   786.5     167.3      143.7 +199.4 +100.7  out3_sample[9]  ok

The integration notes carry the SS and FF figures in the section East edge
timing as seen by the MLSE. The margin rests on the late balance. Against
the early mean at SS, lane 0 would miss by 3.9 ps and lane 1 by 1.9 ps, and
against the midway lane 0 keeps 18.7 ps.

The summary fails when a lane's latest change leaves less than the budget
against the late mean, or its earliest change comes before the early mean
plus the hold uncertainty. ``make
check-scripts-bad`` gives it the slow table with lane 2's latest change
moved to 680.0 ps, which it rejects at -12.8 ps, and a slow table without
its fast one, which it rejects as a missing corner. ``make
east-outputs-bad`` asks the timing session for a lane 4, and the session
stops with ``lane 4: no clock lclk4 or no east output ports``. A port
without a constrained path also stops it.

The top's SLVT cells
====================

``make slvt-regions`` places each of the top's 3,939 SLVT cells (14.0% of
its 28,061) by the worst setup path through it on the lanes' views: the
engine's paths on ``aclk``, the SRAM pointers and write paths on a lane
clock inside the top, the port buffers by name, and the rest. Each cell's
origin is read from the synthesized netlist. Slack is at SS, worst and
median over the group's SLVT cells.

.. list-table:: SLVT cells of the top (``signoff-2-0-3``)
   :header-rows: 1

   * - group
     - SLVT cells
     - share of the top's SLVT
     - share of the top's cells
     - from synthesis, swapped, added by the layout
     - slack on the views
     - slack flat
   * - engine (``aclk``)
     - 2,924
     - 74.2%
     - 10.4%
     - 364, 2,408, 152
     - +134.4 / +334.1
     - +134.4 / +334.1
   * - SRAM pointers and write paths (``lclk0`` to ``lclk3``)
     - 179 (21, 50, 52, 56)
     - 4.5%
     - 0.6%
     - 0, 176, 3
     - +94.1 / +537.7
     - +94.1 / +537.7
   * - port buffers
     - 623
     - 15.8%
     - 2.2%
     - 0, 0, 623
     - +7.9 / +64.5
     - +6.3 / +67.6
   * - other
     - 213
     - 5.4%
     - 0.8%
     - 1, 130, 82
     - +22.9 / +587.7
     - +21.1 / +413.6

Of the port buffers, 382 drive east outputs (worst +7.9 ps), 176 take
tentative decisions (+40.9 ps), 55 west inputs and 10 scan ports. The other
213 are 128 cells on crossings between clocks, 68 on lane-clock paths to or
from a port (+22.9 ps), 16 register-file clock buffers and one on ``rclk``.

Synthesis left 666 SLVT cells (3.1%), so the layout made the rest. The
top's repair after the tree started at -305.2 ps over 409 endpoints and
sized 9,017 cells in its first pass, which sizes all cells together, most
of them on paths that met. It changed the threshold of 4,900 cells in that
step and of 84 more at global route (the tools' log excerpts). Three
quarters of the SLVT cells it left are in the engine, although ``aclk`` did
not change. They are 10.4% of the top's cells, more than the whole 7.4% of
release 1.2.

The engine's cells are not idle. In a scratch session on the same
parasitics, with the 2,408 engine cells that the layout swapped put back to
their synthesized thresholds (sizes kept), ``aclk`` misses by 118.7 ps at
SS on 93 endpoints: 68 in ``u_engine.g_lane[*].u_state.sets``, 15 in
``u_engine.u_q``, 5 in the multipliers' ``u_apply.q`` and 5 in
``u_engine.s_q``. With the swaps, no engine path through an SLVT cell has
less than +134.4 ps, so the pass gave the engine more than the 118.7 ps it
lacked. How many cells a repair of failing paths alone would leave SLVT was
not tried.

Against release 1.2 the data goes only this far. The top's share rose in
two steps, from 7.4 to 10.4% with the move to 888 ps (``signoff-2-0-2``
found that ``signoff-2-0-1`` also read 10.4%), and from 10.4 to 14.0% with
release 1.2's pins (``signoff-2-0-3``), where setup repair took 383 more
cells. Release 1.2's record gives the share alone, its layout is not built,
and neither is ``signoff-2-0-2``'s, so the split of either step over the
groups above is not known. The engine registers that miss without the
swaps all exist in release 1.2 too, so the held sets of ``clears-888-1``
do not account for them by themselves. The port buffers and the port-path
cells (691 together) sit on the paths that release 1.2's pins lengthened,
and the 179 cells of the SRAM pointers and write paths on lane-clock paths
that lost 53 ps with the period.

The summary fails when its timing tables miss an SLVT cell of the netlist
or name a cell that is not SLVT there, and ``make check-scripts-bad`` gives
it a table that misses one. The timing session stops when the top has no
SLVT cell or none of them lies on a timed path.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - before this run
     - this run
   * - east edge margin at SS, ``out0_sample[15]``
     - +6.3 ps (flat), reference not traced
     - +41.3 ps against the port registers' late mean; flat +6.3 ps
       counts from an early arrival that the MLSE does not have
   * - sign-off on ``out0_sample[15]``
     - not looked up (worst top path +41.4 ps)
     - +44.9 ps, from its setup report
   * - router on the lanes' views
     - +7.9 ps
     - +7.9 ps in one corner, +6.7 ps in the flow's final report
   * - data at the east pins from the ``lclkN`` edge
     - not given
     - 618.5 to 645.9 ps latest at SS, 254.4 to 265.5 ps earliest at FF
   * - the top's SLVT cells
     - 14.0% in total
     - engine 2,924, SRAM paths 179, port buffers 623, other 213

Not done
========

* No sign-off run of our own. Sign-off's east output figures for lanes 1
  and 3, and its hold on any east output, are not in its reports.
* The sensitivity to the MLSE's balance (late, midway, early) is worked from
  the measured arrivals, not timed.
* The threshold trial changed no layout and was timed on the routed
  parasitics. No repair was run with other settings.
* Release 1.2's and ``signoff-2-0-2``'s layouts were not rebuilt, so their
  SLVT cells could not be split.
* ``make east-outputs`` and ``make slvt-regions`` are not part of ``make
  measure`` or ``make signoff``. They must be run on the release build by
  hand.
