====================================
cells-1: placed cells of release 1.0
====================================

``scripts/cell_classes.py`` (``make measure``) counts the placed standard
cells of each level's ``final.def`` by the step that added them, with fill,
decap and tap cells left out and the macros listed apart. The layouts are
those of ``signoff-6`` (same GDS as ``release-2``), copied before any change.
A cell whose name no rule takes fails the count.

.. list-table::
   :header-rows: 1

   * - class
     - names
     - ``rce_lane``
     - ``osorno_rce`` (own cells)
   * - synthesized logic
     - ``_N_`` and the RTL's names
     - 25,369
     - 21,068
   * - hold repair
     - ``hold*``
     - 2,430
     - 6,970
   * - setup rebuffering and remapping
     - ``rebuffer*``, ``remap*``
     - 1,541
     - 9,342
   * - slew, capacitance and wire length repair
     - ``load_slew*``, ``max_length*``, ``wire*``
     - 1
     - 3,381
   * - port buffers
     - ``input*``, ``output*``, ``scan_out_buffer_*``
     - 783
     - 1,779
   * - clock tree
     - ``clkbuf_*``, ``clock_delay_*``, leaf roots, SRAM clock buffers
     - 279
     - 576
   * - tie cells
     - ``TIEHI``, ``TIELO``
     - 4
     - 1,258
   * - placed standard cells
     -
     - 30,407
     - 44,374

The flat block holds 4 x 30,407 + 44,374 = 166,002 placed standard cells,
and 20 macros at the top (16 register files and the four lanes). A count of
44,394 for the top includes those macros.

Causes
======

Setup rebuffering at the top comes from timing-driven global placement. All
9,508 ``rebuffer*`` cells appear in ``3_3_place_gp`` (166 were removed
later), after the placer's first timing pass had spent the whole area it
allows::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 752.401 um^2 (+20.00%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 73.775 um^2 (+1.63%)
   [INFO GPL-1013] Total timing-driven delta area: 826.18 (+21.96%)

We traced each buffer back to the net it splits and labeled the unnamed
cells by the registers they connect to. Of the 9,508, 6,364 sit on the
engine's own nets, 1,172 on nets that ports, lanes or SRAMs drive, 1,153 on
the memory logic and 479 in the ``scan_en`` tree, and 340 on the ring node,
the bridges and the watchers. The
engine's buffers are not for long wires. A typical one splits a net of one
load and 3.6 um (the median), mostly the output of a full adder (``FAx1``,
3,024) into the next adder of a multiplier's sum tree. The repair ran at an
overflow of 0.3, when the cells were still spread thin and every wire looked
long, and it kept these buffers after placement had pulled the adders
together. 7,518 of the 9,342 stand in the east column, where the placer put
the engine.

The top's other repair is mostly global route's. Its ``repair_design``
inserted 3,090 buffers in 2,507 nets (``5_1_grt``), for 1,180 long wires
and 1,552 nets that run into or over the SRAMs and lanes, which the router
buffers against crosstalk although no limit or sign-off check asks for it.
Placement's own repair (``3_4``) had added 354.

Hold repair added 4,534 cells after the tree and 2,436 at global route at
the top, and 2,112 and 318 in the lane, with the 10 ps margin on every
path. The port buffers are the stock flow's ``buffer_ports`` (1,247 inputs
and 833 outputs at the top, of which repair later took out 308), and seven
scan output buffers. The floorplan's tie repair gave every tied pin a cell
of its own (1,277 at the top, 1,258 left). Most drive the register files'
constant inputs: 1,024 write mask pins and 208 unused write data pins.

In the lane, timing-driven placement added 1,483 rebuffer cells for
+2.18% of area, 369 of them the ``scan_en`` tree, and the setup repair after
the tree rebuilt 68 gates (``remap*``). The lane's synthesized count is 253
below its netlist's 25,628 cells, because placement removes the netlist's
inner buffers before it starts.

Command::

   python3 scripts/cell_classes.py --def build/rce_lane/final.def --level rce_lane --out build/rce_lane/measure/cells.tsv
   python3 scripts/cell_classes.py --def build/osorno_rce/final.def --level osorno_rce \
     --partition build/rce_lane/measure/cells.tsv --copies 4 --out build/osorno_rce/measure/cells.tsv

``make check-scripts-bad`` shows the script failing on
``tests/cases/bad_cells.def``, which holds a buffer named ``split19``.
