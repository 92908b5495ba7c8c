=======================================================================
lane-place-3: the lane's rebuffering, judged at global route and routed
=======================================================================

``make grt LEVEL=rce_lane NUM_CORES=4``, twice, judged as the top's trials
in ``top-place-3``. Trial a sets ``GPL_KEEP_OVERFLOW = 0`` in
``flow/rce_lane/config.mk``. Trial b adds the layout tool's setting
that lets placement and setup repair trade slack beyond the target for
area, from a scratch copy of ``tools/repair_settings.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - a: placement keeps the netlist
     - b: and slack spent for area
   * - synthesized logic
     - 25,369
     - 25,522
     - 25,599
   * - hold repair
     - 2,430
     - 2,454
     - 2,653
   * - setup rebuffering and remapping
     - 1,541
     - 597
     - 724
   * - slew, capacitance and wire length repair
     - 1
     - 568
     - 553
   * - port buffers, clock tree, ties
     - 783, 279, 4
     - 783, 294, 4
     - 784, 289, 4
   * - placed standard cells
     - 30,407
     - 30,222
     - 30,606
   * - cell area
     - 5,060 um2
     - 5,056 um2
     - not read
   * - worst setup after the tree, at global route
     - +32.3 ps, not read
     - +20.1, +15.8 ps
     - +14.4, +13.0 ps
   * - global route overflow
     - none
     - none
     - 1 edge

In release 1.0, 369 of the lane's 1,483 rebuffer cells formed the
``scan_en`` tree, and the rest lay on 684 nets across the lane's modules
(the coefficient store 246, the four tap setups 515, capture 107 and the
correction 104). Like the top's, they came from the placer's first timing
pass. With trial a the ``scan_en`` tree is built by placement's own
``repair_design`` instead (618 buffers in 343 nets, the tree among them),
setup repair after the tree adds 597 cells, and the lane ends 185 cells
smaller. The slack after the tree falls from +32.3 to +20.1 ps, and routed
repair still has to restore the final figure.

Trial b made things worse on every count: more hold and setup cells, less
slack, and one overflowing edge, so that setting stays off.

Trial a was taken on to the routed layout (``make final LEVEL=rce_lane``).
Routing cost it what placement had gained. The routed hold slack before
repair was +3.7 ps against +8.6 ps in release 1.0, so the routed repair
added 330 hold cells where release 1.0 needed none, and setup ended at
+22.2 ps against +42.5 ps in the same report (+47.5 ps at sign-off). The
report's lines are in ``tools/log_excerpts.rst``.

.. list-table::
   :header-rows: 1

   * - routed lane
     - release 1.0
     - trial a
   * - placed standard cells
     - 30,407
     - 30,552
   * - hold repair
     - 2,430
     - 2,784
   * - all other classes
     - 27,977
     - 27,768
   * - setup, hold after routed repair
     - +42.5, +8.6 ps
     - +22.2, +10.8 ps

The lane would lose 20 ps of setup, which the four copies carry into flat
timing (+29.8 ps in release 1.0), for 209 cells outside the hold class. We
therefore left the lane's settings as in release 1.0, and the top below was
built on the lane rebuilt from them. The lane's rebuffer cells are mostly
its ``scan_en`` tree and repairs spread thinly over its modules, and none
of the levers tried here removes them without a cost in slack. The lane's
target of 28,500 cells then rests on hold repair, which must come to 523
cells or fewer (30,407 less 2,430 is 27,977).
