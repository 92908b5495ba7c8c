=================================================
lane-route-2: balanced regions and the lane views
=================================================

``make final LEVEL=rce_lane`` and ``make abstract`` on the netlist of
``lane-route-1``, with two changes to the tree step.

Regions balanced after the gates
================================

The tree is now built with ``-no_insertion_delay``, so that the trunk from the
``lclk`` pin reaches every gate of the bank, and the ungated flops' leaf
root, at the same time. ``clock_balance.tcl`` then treats each gate's tree
and the leaf root's tree as a region, and adds ``BUFx12f`` buffers at the
root of every region whose mean arrival is more than 10 ps before the
latest region's, until none is. The target is that of the first round, so
that an overshoot is not chased. In this run 57 buffers went in; the region
means of ``lclk`` moved from 148 to 246 ps to 236 to 252 ps. A first trial
that chased the latest region after each round ran away to 400 ps of
insertion, and one with ``BUFx4`` overshot by 30 to 55 ps a step on the large
regions.

The ungated flops (enable registers, synchronizers, the ring stages) thus
hang on a leaf tree balanced to the gated regions, and the enable of every
gate is launched late and captured early.

Hold margin
===========

Hold repair in shift mode added 2,112 buffers at a margin of 10 ps. The
functional repair after it, at the 20 ps margin of ``lane-route-1``, added
2,167 more, all on scan links, because the timer times ``SI`` in the
functional mode too. The margin is now 10 ps for both, which covers the 4 to
6 ps that flat timing is known to lose against a block alone; the second
repair then added none.

Results
=======

Figures from ``make measure-lane`` on the routed database (SS, extracted
parasitics, late arrivals with the 5% derate) and from the flow's final
report.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-1
     - lane-route-2
     - limit
   * - ``lclk`` insertion
     - 226.7 ps
     - 245.2 ps
     - 350 ps
   * - ``lclk`` skew (6,839 sinks)
     - 13.7 ps
     - 23.7 ps
     - 80 ps
   * - ``rclk`` insertion / skew (346 sinks)
     - not measured
     - 152.9 / 11.5 ps
     - 350 / 80 ps
   * - gate clock-pin spread, ``lclk`` (17 gates)
     - 88.1 ps
     - 1.8 ps
     - 25 ps
   * - gate clock-pin spread, ``rclk`` (3 gates)
     - not measured
     - 0.1 ps
     - 25 ps
   * - worst gate-enable setup / hold
     - not measured
     - +488.2 / +183.1 ps
     - 0 / 0
   * - registers behind a gate
     - 97.7%
     - 97.7% (7,017 of 7,185)
     - at least 85%
   * - SLVT share of the final netlist
     - not measured
     - 1.8%
     - at most 35%
   * - utilization (cells over core)
     - not measured
     - 57.0%
     - placed 47 to 64%
   * - setup WNS / TNS (SS)
     - +41.4 ps / 0
     - +42.4 ps / 0
     -
   * - hold WNS (FF)
     - not read
     - +8.6 ps
     -
   * - global-route overflow
     - 0
     - 0
     - 0
   * - detailed-route violations
     - 0
     - 0
     - 0

The worst enable setup (``u_cg_sample``, +488 ps) is the 500 ps that the clock
plan expects for a direct register-to-gate path. The tree step took 33 s,
global routing 11 s, detailed routing 12 s and the final report 12 s.

Views
=====

``make abstract`` wrote ``rce_lane.lef`` and ``rce_lane_slow.lib``,
``_typical.lib`` and ``_fast.lib`` in ``build/rce_lane/abstract``, each
corner in a layout-tool session of its own with only that corner's libraries,
from the lane constraints without the ``set_driving_cell`` lines and with
the routed SPEF. The clock-tree path of ``lclk`` in the views:

.. list-table::
   :header-rows: 1

   * - corner
     - ``lclk`` max_clock_tree_path, smallest slew
   * - slow
     - 210 ps
   * - typical
     - 158 ps
   * - fast
     - 130 ps

The views differ by corner as they must, so no corner carries the slow
clock-to-output.

Unchecked here: the sign-off run of the lane, shift-mode timing of the lane
alone, and equivalence of the routed netlist (the CI job proves the globally
placed one).
