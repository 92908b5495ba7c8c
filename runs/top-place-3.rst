==========================================================
top-place-3: the top's rebuffering, judged at global route
==========================================================

``make grt LEVEL=osorno_rce NUM_CORES=4`` three times on the lane of
``signoff-6``, each trial adding one change to the one before. Cells are
counted by ``scripts/cell_classes.py`` on ``grt.def``, slack is the worst of
the flow's repair after the tree and at global route (SS, propagated
clocks, estimated wires), and hold is the FF figure after the tree's
repair.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - a: placement keeps the netlist
     - b: and no crosstalk buffers
     - c: and the engine's region
   * - synthesized logic
     - 21,068
     - 21,054
     - 20,663
     - 20,831
   * - hold repair
     - 6,970
     - 6,581
     - 6,277
     - 6,328
   * - setup rebuffering and remapping
     - 9,342
     - 292
     - 1,127
     - 1,249
   * - slew, capacitance and wire length repair
     - 3,381
     - 9,741
     - 805
     - 1,180
   * - port buffers, clock tree, ties
     - 1,779, 576, 1,258
     - 2,052, 579, 1,258
     - 2,084, 529, 1,257
     - 2,086, 610, 1,259
   * - placed standard cells
     - 44,374
     - 41,557
     - 32,742
     - 33,543
   * - worst setup after the tree, at global route
     - +1.0, +9.5 ps
     - +4.6 ps, not read
     - +43.2, +30.0 ps
     - +49.9, +31.0 ps
   * - worst hold after the tree's repair (FF)
     - +10.0 ps
     - +10.2 ps
     - +10.0 ps
     - +10.2 ps
   * - engine cells in the region's boxes (of 3,688 named)
     - 2,273
     - not counted
     - 2,042
     - 3,635

In trial a, ``GPL_KEEP_OVERFLOW = 0`` lets timing-driven placement weight
nets without repairing the netlist. The 9,508 rebuffer cells of
``3_3_place_gp`` are gone, and placement ends 396 ps short on the engine's
two-cycle paths (ideal clocks, ``3_place``). Setup repair after the tree
closes them mostly by sizing (10,958 cells resized, 261 endpoints) and
ends at +4.6 ps. Global route's ``repair_design`` then put in 7,227
buffers in 6,419 nets, for 6,247 nets into or over the blocks that it
wanted sharper and 1,345 long wires (the lines are in
``tools/log_excerpts.rst``). These are the router's cures for crosstalk,
and the long wires are long only by their measure: with the cures off in
trial b, the same step found no long wire. No check of sign-off asks for
them, and in release 1.0 they were already 1,552 of the 3,090 buffers at
global route. Trial b turns them off (``tools/repair_settings.tcl``), and
global route's ``repair_design`` then inserts six buffers. Setup after the
tree reads +43.2 ps, 42 ps better than 1.0, because the sizing now works
on a placement without buffers spread over it.

Trial c fences the engine into the east column of bands 0 to 2
(``flow/osorno_rce/engine_region.tcl``, derived in the specification's
floorplan section). Nearly the whole engine then stands in its region, and
the slack after the tree rises by 6.7 ps. The fence costs 801 cells, 375 of
them slew and long-wire buffers, which the engine's nets need from one
band's box to the next across the SRAM rows. The overflow of the global route ended at none
in all three, with the tightest tile at 119% (1.0: 118%).

We keep c. Without hold cells the top comes to 27,215 cells in c, which
leaves about 4,800 for hold repair under the 32,000 of release 1.1.

Not checked here: detailed routing, power and sign-off's slack, which the
routed run ``top-route-3`` reads.
