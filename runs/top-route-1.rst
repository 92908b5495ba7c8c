==========================================
top-route-1: the top from placement to GDS
==========================================

``make final LEVEL=osorno_rce`` with the lane as a macro (LEF and the three
corner views of ``lane-route-2``). The top took twelve layout trials, each
started from the stage that its change touched. This record gives what each
showed and the floorplan that came out of them.

Scan and clocks
===============

The same stitching hook made seven chains on the top's own flops, each
ending at the north edge like the lane's:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 3
     - ``lclk0`` to ``lclk3``
     - 99 each (bridge and memory halves in the east column)
   * - 4, 5
     - ``aclk``
     - 2,005 and 2,006
   * - 6
     - ``rclk``
     - 215

The gates sit in one fenced bank per clock: ``lclkN``'s in the east column of
band N below its SRAM row, ``aclk``'s (29 regions with the leaf root) and
``rclk``'s in the north strip. Fences of one gate and its enable flop came
out 1.3 um wide and left no room beside the taps, so detailed placement
failed; a bank is now at least 4 um wide.

The trunk of ``lclkN`` runs from the west port to the lane's pin and through
the channel south of the lane to the bank. The SRAM clock pins are taken off
before the tree is built and hung on the nearest leaf net of their gate's
tree after it. The lane's clock pins count as regions with the insertion of
their slow view (228 ps for ``lclk``, 142 ps for ``rclk``), so the balancing
step delays the east column's regions to the lane's own registers. The stock
balancing had left the lane and the top's own sinks of each ``lclkN`` up to
207 ps apart.

Global routing
==============

Detailed routing started only once the router's final table showed no
overflowing edge.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflowing edges (final table)
   * - 1
     - column gap 4 um (``top-place-2``), stock tree
     - 4, and 284 after the repairs' reroutes
   * - 2
     - column gap 8 um, balanced regions
     - 4 (M6 3, M7 1)
   * - 3
     - reserve 15% on M4 to M7 (taken back)
     - 5 (M5 1, M6 4)
   * - 4
     - east ports below the SRAM row of their band
     - 3 (M2 2, M6 1)
   * - 5
     - placement density 0.45 (taken back)
     - 9 (M3 1, M6 8)
   * - 6
     - gaps 10 um (lane side, channel) and 8 um (east)
     - 4 (M6 4), all at the outer SRAM's west edge
   * - 7
     - reserve 10% on M6
     - 0
   * - 8
     - SRAM twins a few sites apart
     - 0
   * - 9
     - SRAMs moved to the M5 track grid
     - 1 (M5, at a lane's east corner)
   * - 10
     - reserve 10% on M5 too
     - 0
   * - 11
     - track rule narrowed
     - 0
   * - 12
     - repair after detailed routing
     - 0

Trial 2 showed the crowding in the 4 um gap between the lane's read-data
pins and the outer SRAM's pins. In trial 4 the top's east ports moved to the
part of each band below its SRAM row, as the floorplan plan asks: before,
half of them crossed the SRAMs on M6, the only horizontal layer there. The
hold buffers of the SRAM inputs (50 ps of hold each, 7,157 hold buffers in
all with the scan links) then stood densest at the SRAM pin edges: 918 in
the lane-side gap, 1,280 in the channel and 2,319 beside the east edge in
trial 5. Wider gaps (trial 6) and a reserve of 10% on M6 and M5, the layers
that cross the SRAM rows and run along the gaps, cleared the last edges,
which had free tracks in every trial (trial 9 moved one to M5 beside a
lane's corner). The die grew from 191.7 to 202.3 um in
width.

Detailed routing
================

Trial 7 left 24 spacing faults, all between the obstructions of the twin
SRAMs of a pair, which stood 10 nm apart because the SRAM is no whole
number of sites wide. With the twins 0.23 um apart, trial 8 left 1,315
faults at one SRAM's pin edge, where the nearest M5 track outside the edge
lay 36 nm off. The macro script now moves each SRAM by sites until that
track lies 12 to 18 nm outside a west edge or 4 to 28 nm outside an east
edge, the offsets of the clean placements; trial 10 still had one SRAM at
24 nm and 635 faults there, and trial 11 routed with none.

Trial 11 also showed 7 hold misses after detailed routing (-18.3 ps at the
slow corner, on scan links). The flow now repairs on extracted parasitics
after detailed routing (``tools/routed_repair.tcl``), which in a trial
session on that database took hold from -49.1 to +5.2 ps and setup from
+4.5 to +12.1 ps.

Results
=======

The record landed without its figures. The same flow, rerun unchanged on
commit 900b7e7 at the start of the next session, gave these from the flow's
final report and the project's measurements:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, slow corner, extracted
     - +20.0 ps, TNS 0
   * - overflowing edges, detailed-route violations
     - 0, 0
   * - skew per lane across the hierarchy (SS)
     - 23.7 to 39.9 ps
   * - insertion from the clock port, latest sink
     - 329.1 ps
   * - regional gate arrivals per domain, both levels
     - 40.6 to 49.2 ps on ``lclk0`` to ``lclk3`` (limit 25)

The gate arrivals had been judged per level until then; judged per domain,
the top's SRAM-region gates stood 40 to 49 ps ahead of the lanes' gates.
``top-route-2`` takes that up.

Pictures: the congestion map of the global route, ``top-route-1-congestion.png``
(each tile's fullest layer, white to red up to 100% of the free tracks,
purple over), and the layout, ``top-route-1-layout.png``. The map counts a
track for each routing guide along a layer and tile; the guides run 1.1 to
1.6 times the router's own demand (measured on the lane), so the map ranks
places rather than giving the router's figures, which show no overflow.
