=====================================================
signoff-2-0-3: release 2.0 with release 1.2's pins
=====================================================

A drop-in speed grade keeps the pins of the release it replaces. Reading
the top's abstract from ``signoff-2-0-2`` showed that it did not: of the
top's 2,101 signal pins, 2,006 stood elsewhere than in release 1.2 (for
example ``lclk3`` at y 42.1 um against 28.0 um, ``lrst0_n`` at 238.7 against
261.5 um, and ``aclk`` and ``rclk`` on each other's layers). Each pin stayed
on its edge and in its lane's band, because those are constraints of the
floorplan, but nothing held its place.

Cause
=====

The floorplan hook places the pins with ``place_pins`` inside those
regions. The stock flow's place stage then drops the floorplan's variables,
no longer sees ``FOOTPRINT_TCL``, and runs ``place_pins`` again on the
placed cells (``3_2_place_iop``). Pins therefore follow the placement, and
every layout with a changed netlist moved them. In the top of
``signoff-2-0-2`` the pins of ``2_floorplan.def`` and of ``3_3_place_gp.def``
differ, and the latter equal the routed ones.

Fix
===

Release 1.2's pins are those of release 1.1's routed top, which ECO 1 left
in place. Release 1.1 was laid out again from commit d130439 in a scratch
worktree, and both GDS came out byte for byte as in ``release-3`` (lane
039973a7, top aca17f2d). ``scripts/pin_table.py`` wrote every signal pin of
that top's DEF, with its layer and shape in database units, to
``flow/osorno_rce/pins_release_1_2.tsv``. The top's floorplan hook now makes
each pin from that table with its exact shape and fixes it, so the place
stage's pin placement leaves it where it is. A port missing from the table,
or a row without a port, stops the floorplan (commit d4bcb7b).

``make pins-check`` compares the routed top's pins with the table, layer
and shape, and ``make pins-check-bad`` gives it the table with ``lclk3``
moved 1 um, which it must reject. ``make signoff`` runs both. Run on the top
of ``signoff-2-0-2`` the check fails as it should:

.. code-block:: text

   FAIL aclk: ('M5', 137760, 322566, 137784, 322650) against ('M7', 139520, 322581, 139552, 322650)
   FAIL pins: 2006 moved, 0 missing, 0 extra against flow/osorno_rce/pins_release_1_2.tsv

A first trial with ``place_pin`` at each pin's center kept every position
but made 714 pins 1 nm longer inward, since a centered shape cannot take
the odd extents of the old ones, so the hook now draws the shapes as they
were.

The lane partition's own pins are inside the block. They are still placed
by the layout, and 786 of the lane's 792 signal pins differ from release
1.1's lane. The lane's outline is unchanged.

The run
=======

``make signoff`` on commit f6769f3 in the build of ``signoff-2-0-2``: the
lane was not laid out again (its inputs did not change, and its GDS is still
MD5 26739f21), the top was (MD5 91407084), and both whole sign-off runs and
every own check ran (42 minutes, 8 threads). The top's run failed its
``record`` check on wire length alone (417,086 um against the 380,429 um
recorded from ``signoff-2-0-2``), so ``make signoff`` exited 1. The top's
rows were then written from its report (``make record-figures``, commit
5acf937) and the top's whole sign-off ran again on the same layout,
``signoff run signoff/osorno_rce.toml -j 8``.

.. code-block:: text

   SIGNOFF OPEN rce_lane (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN osorno_rce (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt

Every own check passed, among them ``PASS pins: all 2101 signal pins as in
flow/osorno_rce/pins_release_1_2.tsv`` and the rejection of its bad case.

.. list-table:: The top before and after the pins went back
   :header-rows: 1

   * - figure
     - ``signoff-2-0-2``
     - this run
   * - pins as in release 1.2
     - 95 of 2,101
     - 2,101 of 2,101
   * - setup (func, SS), hold (FF), sign-off
     - +24.4 ps, +3.5 ps
     - +41.4 ps, +3.4 ps
   * - flat timing, setup at SS and hold at FF
     - +24.5 ps, +3.5 ps
     - +6.3 ps, +3.5 ps
   * - wire length
     - 380,429 um
     - 417,086 um
   * - placed cells (hold, setup, repair)
     - 27,756 (531, 805, 814)
     - 28,061 (583, 1,188, 757)
   * - SLVT share
     - 10.4%
     - 14.0%
   * - power at the workload, TT
     - 85.3 mW
     - 85.4 mW
   * - gate spread, worst domain
     - 15.5 ps (``rclk``)
     - 16.3 ps (``rclk``)
   * - per-lane skew, latest lane sink
     - 72.3 to 78.1 ps, 318.9 ps
     - 70.5 to 79.4 ps, 312.8 ps
   * - hold cells at register-file pins, all hold cells
     - 5, 531
     - 0, 583

The pins now sit where release 1.1's placement wanted them, not where the
2.0 lane's pins and placement would, so wires are 10% longer and setup
repair took 383 more cells, with SLVT up from 10.4 to 14.0% (limit 35%).
The worst flat path is now ``u_lane0/u_correct.out_sample[15]`` to
``out0_sample[15]``, whose route runs from lane 0's east pin to the top's
east edge through two buffers: it meets its 470 ps output budget by 6.3 ps
at SS, measured from the port registers' reference clock pin, which the
constraints put on a lane register 47 ps earlier than the launching one.
Sign-off at the top, which sees the lane through its timing view, gives
that path more room; the worst path there is elsewhere, +41.4 ps. The
tree stage's check of hold cells at register-file pins removed none,
because hold repair put none there in this layout.

Power splits as in ``signoff-2-0-2``: the power check's instance table
gives 33.62 mW for the 16 register files by their Liberty and 4.99 mW for
the top's own cells, and the lanes add 4 x 6.91 mW. With 1.2 mW per register
file the top draws 85.45 - 33.62 = 51.8 mW at 1.125 GHz, against 50.7 mW for
release 1.2.

Not run in this pass: the hand-off views, which ``handoff-2-0-2`` writes
from this build.
