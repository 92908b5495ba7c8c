==========================================================================
metal-eco-rehearsal-1: metal-only changes with spares alone, both levels
==========================================================================

Release 2.1 puts spare cells into both levels so that the next release can
be a metal-only ECO. Here we rehearse such an ECO on scratch copies of the
routed lane and top: at each level one spare gate and one spare flop are
wired into existing nets, the touched nets are routed again incrementally,
and the result is compared with the base layer by layer and run through
sign-off's layout, DRC and LVS checks. The changes live only in the scratch
build and are not shipped. The stage written for them is the one the next
metal-only ECO will use.

The lane's base is its routed layout of the first run with spares
(``lane-spares-1`` in ``spares-layout-1``, GDS MD5 b497a106), copied into
our own build. It holds 532 spare cells in 19 clusters, 114 of them flops,
and 57 tie cells. In that layout the spare flops' clock pins were still
open. The insertion stage now puts them on the clock net of the registers
around them, so in release 2.1 a spare flop already sits on its region's
tree.

The stage
=========

``make metal-eco LEVEL=rce_lane METAL_ECO_CHANGE=FILE`` writes
``build/metal_eco/rce_lane/final.{odb,def,v,sdc,spef,gds}`` and the layer
table ``layers.txt``. The rules are in ``eco/metal.mk`` and the layout
session is ``flow/eco/metal.tcl``.

The start is the level's routed database before filler cells
(``5_2_route.odb`` of its flow), as for ECO 1. The level's own finish from
the stock flow then places the fillers, extracts, writes the views and
merges the GDS exactly as it did for the base. The final database would
also serve, with its fillers kept and only the report and GDS steps rerun.
Starting before the fillers lets the finish run whole and gives the fill a
check of its own, since the cell outlines (fillers included) are among the
frozen layers.

The change is a text file with one edit a line:

.. code-block:: text

   net NAME                  a new net
   connect INSTANCE/PIN NET  the pin leaves its net, if any, for NET
   disconnect INSTANCE/PIN   a spare's pin left open

Only spare cells (``spare_*``) may change their connections. Any other cell
may only move a connected input to another net, so that an existing load can
be taken over by a spare's output. Every other kind of line is refused, a
new cell or a master swap among them. The stage also refuses a spare input
left open, a supply pin or net, and a net left with two drivers or with
loads and no driver. The session lifts the don't-touch marks of the spares and tie nets for the edit
(they bar any new connection) and puts them back. It then destroys the wires
of every touched net and routes them again, globally and incrementally on
the layer reserves of the level's routing hook, then in detail. Any net left
with violations is rerouted as the flow does it. Before it writes the
database it checks that every cell has the master, place and orientation it
started with.

``make metal-eco-bad`` runs the stage on four bad change files
(``tests/cases/metal_eco``) and the comparison on a copy of the base with one
M1 shape of the top cell moved by 36 nm. Each is refused:

.. code-block:: text

   [ERROR FLW-1111] .../new_cell.txt line 2: add is not a metal-only change (net, connect and disconnect are)
   [ERROR FLW-1111] .../swap.txt line 2: swap is not a metal-only change (net, connect and disconnect are)
   [ERROR FLW-1108] .../output.txt line 3: u_regs.ring_out_valid$_SDFF_PP0_/QN is not a spare cell's pin, and only a connected input of another cell may move to another net
   [ERROR FLW-1113] inputs left open: spare_000_NAND2x1_0/A; tie them to their cluster's tie net
   19/0    M1 drawing        yes     600084       600084          no         0.000648
   FAIL: frozen layers differ: 19/0

The lane's change
=================

We chose a change in the ``rclk`` domain, whose 10 ns period keeps timing
out of the way of the layout checks, at the lane's ``ring_out_valid``
port. The valid register ``u_regs.ring_out_valid`` has only an inverted
output (``_07184_``), which an inverter turns into ``net789`` for the port
buffer ``output794``. After the change the port is the AND of the register
and its own value one ``rclk`` cycle earlier, so ``ring_out_valid`` rises one
cycle after the register and falls with it. A spare ``DFFHQNx1`` on the
register's clock leaf makes the late copy, since its inverted output undoes
the register's. A spare ``AO22x1`` makes the AND, with its second product
left on the tie net. Both spares are in cluster ``spare_017``, about 14 um
(Manhattan) from the port buffer.

.. list-table::
   :header-rows: 1

   * - pin
     - base
     - changed
   * - ``spare_017_DFFHQNx1_0/CLK``
     - open
     - ``clknet_leaf_6_clock_leaf_rclk``
   * - ``spare_017_DFFHQNx1_0/D``
     - ``spare_017_low_2``
     - ``_07184_``
   * - ``spare_017_DFFHQNx1_0/QN``
     - open
     - ``eco_ring_valid_late`` (new)
   * - ``spare_017_AO22x1_0/A1``
     - ``spare_017_low_1``
     - ``net789``
   * - ``spare_017_AO22x1_0/A2``
     - ``spare_017_low_1``
     - ``eco_ring_valid_late``
   * - ``spare_017_AO22x1_0/Y``
     - open
     - ``eco_ring_valid_both`` (new)
   * - ``output794/A``
     - ``net789``
     - ``eco_ring_valid_both``

Seven nets were routed again: the five above, which include the clock leaf
of the ring registers (10 sinks before, 11 after), and the two tie nets
that lost pins. The router left no violation. Wire length rose from 198,165
to 198,203 um and vias from 298,459 to 298,503. The DEF's components are
the same as the base's, line for line, and the routed netlist differs from
the base's only in the seven pins above and the two new nets. The changed
GDS is MD5 2a296343.

The layout tool's timing on the extracted parasitics of each layout
(``flow/eco/timing.tcl``, both corners in one session, not sign-off's) gives
the same worst slacks for the base and the changed lane. The new paths have
wide margins on the 10 ns ``rclk``:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - changed
   * - worst setup at SS, hold at FF
     - +17.6, +1.3 ps
     - +17.6, +1.3 ps
   * - valid register to the spare flop's ``D``, hold at SS and FF
     -
     - +95.6, +40.6 ps
   * - through the spare AND to ``ring_out_valid``, setup at SS and hold
       at FF
     -
     - +5,339, +42.9 ps

Frozen layers
=============

In a metal-only change the cells keep their masters and places, so every
layer that a cell's placement defines must stay as it is. In ASAP7 that is
everything below V1. The cells draw their devices, local interconnect, V0
and M1 wiring and pins, the grid draws the M1 rails under the rows, and the
DEF adds the die area and the clock gate bank's fence. The router starts at
M2 (``MIN_ROUTING_LAYER``), and V1 is the first cut it draws. V1 and every
layer above may change.

The router does draw on M1 in one way. Each V1 via carries an M1 pad of
18 by 22 nm, which lands on a cell's pin. The route logs of the base and of
the ECO give no M1 wire (0 um on M1), and in the base every V1 pad lies
inside a cell's own M1: merged M1 is the same 345,549 polygons with or
without the pads. So M1 as a mask is set by placement, and we compare every
layer as merged geometry by XOR. A pad that stuck out of its pin would show
as a difference on M1 and fail the comparison.

.. list-table::
   :header-rows: 1

   * - frozen (below V1)
     - may change
   * - well 1/0 and 1/251, fin 2/0, P_SUB pin 3/251, Gate 7/0, GCut 10/0,
       Active 11/0, Nselect 12/0, Pselect 13/0, LIG 16/0, LISD 17/0, V0
       18/0, M1 19/0 and 19/251, SDT 88/0, SLVT 97/0, LVT 98/0, BOUNDARY
       100/0 (cell outlines, fillers included), the fence region 31/0 and the
       die area 235/0 that KLayout's DEF reader writes
     - V1 21/0, M2 20/0 and 20/251, V2 25/0, M3 30/0, V3 35/0, M4 40/0,
       40/2 and 40/251, V4 45/0, M5 50/0, 50/2 and 50/251, V5 55/0, M6 60/0,
       60/2 and 60/251

``scripts/compare_layers.py`` takes the names from the kit's layer
properties and freezes every layer below the first free one (``V1``),
unnamed layers included. Its table for the rehearsal:

.. code-block:: text

   layer   name              frozen  shapes base  shapes changed  identical  XOR um2
   1/0     well drawing      yes     64213        64213           yes
   1/251   well pin          yes     63092        63092           yes
   2/0     fin drawing       yes     642770       642770          yes
   3/251   P_SUB pin         yes     63092        63092           yes
   7/0     Gate drawing      yes     613684       613684          yes
   10/0    GCut drawing      yes     257083       257083          yes
   11/0    Active drawing    yes     169223       169223          yes
   12/0    Nselect drawing   yes     64277        64277           yes
   13/0    Pselect drawing   yes     64277        64277           yes
   16/0    LIG drawing       yes     391513       391513          yes
   17/0    LISD drawing      yes     745625       745625          yes
   18/0    V0 drawing        yes     1896379      1896379         yes
   19/0    M1 drawing        yes     600084       600088          merged
   19/251  M1 pin            yes     226370       226370          yes
   20/0    M2 drawing        no      425345       425360          no         0.127350
   20/251  M2 pin            no      28767        28767           yes
   21/0    V1 drawing        no      1146068      1146072         no         0.008424
   25/0    V2 drawing        no      149476       149482          no         0.014904
   30/0    M3 drawing        no      297732       297770          no         0.447138
   31/0    -                 yes     1            1               yes
   35/0    V3 drawing        no      55369        55386           no         0.008208
   40/0    M4 drawing        no      111238       111281          no         0.455184
   40/2    M4 label          no      446          446             yes
   40/251  M4 pin            no      446          446             yes
   45/0    V4 drawing        no      30663        30671           no         0.009216
   50/0    M5 drawing        no      52880        52915           no         1.558512
   50/2    M5 label          no      31           31              yes
   50/251  M5 pin            no      31           31              yes
   55/0    V5 drawing        no      8203         8212            no         0.006912
   60/0    M6 drawing        no      11568        11582           no         0.471296
   60/2    M6 label          no      317          317             yes
   60/251  M6 pin            no      341          341             yes
   88/0    SDT drawing       yes     776510       776510          yes
   97/0    SLVT drawing      yes     1597         1597            yes
   98/0    LVT drawing       yes     15568        15568           yes
   100/0   BOUNDARY drawing  yes     64213        64213           yes
   235/0   -                 yes     1            1               yes

   differences within (70.591, 35.557) to (85.919, 67.853) um
   PASS: 20 of 37 layers frozen, every one identical; 10 free layers changed

Nothing below V1 changed. M1 has four shapes more, the pads of the four new
V1 vias, and its merged geometry is the same. The changes reach down to
y = 35.6 um because ``_07184_`` also feeds the scan input of
``u_clocks.ring_en`` there.

Sign-off of the lane
====================

We ran sign-off on a scratch copy of ``signoff/rce_lane.toml`` outside the
repository, whose ``[files]`` name the changed DEF and GDS, with a
``[frozen]`` section that starts from the base's DEF and keeps
``base_layers``:

.. code-block:: text

   signoff run SCRATCH/rce_lane.toml --only placement,routing,antenna,drc,lvs,frozen -j 4 --out build/metal_eco/rce_lane/so_rehearsal

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   FAIL  frozen       1 of 2 items passed, 54 s
           fail listed: 1 frozen.except names that match no change: spare*
   PASS  lvs          7 of 7 items passed, 74 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  routing      6 of 6 items passed, 157 s
   PASS  drc          3 of 3 items passed, 411 s
           note: the deck ran on 36 of the die's 98 windows; --seed draws others
   SIGNOFF FAIL rce_lane (not signed off): 4 passed; failed: frozen; not applicable: antenna

The first run also had ``except = ["spare*"]`` under ``[frozen]``. Its
``base_layers`` item passed with 0 changes, and the check failed only
because the exception matched nothing: reconnecting a spare changes no cell
or place, so nothing is left to except. Without it:

.. code-block:: text

   signoff run SCRATCH/rce_lane.toml --only frozen,drc --seed 2 -j 4 --out build/metal_eco/rce_lane/so_rehearsal_2

   PASS  frozen       1 of 1 items passed, 48 s
   PASS  drc          3 of 3 items passed, 392 s
   SIGNOFF PARTIAL rce_lane (not signed off): 2 passed

The frozen check's figures were 0 cells added, removed, resized or moved,
and 7 nets rerouted.

The DRC deck runs on a sample of windows, and neither of the first two draws
held any of the changed shapes. We ran ``--only drc`` with seeds 3, 4 and 5
until the windows drawn over all five runs covered every changed shape. Each
passed with 3 of 3 items. Of the changed area, seed 3 brought 29%, seed 4
86% and seed 5 all of it. The deck's 12 or 13 rules that stock blocks break
too are not judged. 108 of their markers lie within 0.1 um of a changed
shape, 49 of them on base layers that did not change and 59 on the vias V1
to V5 (rules V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2). We did not
run the base through the same windows, so how many of those 59 are new is
not known.

The top
=======

The top's base is ``top-spares-6`` of ``spares-layout-1``, the layout of the
release sources (GDS MD5 bea9f8a9), with the lane it was built on (GDS MD5
de0df2bc, whose cell in the top's GDS matches it on every layer). We ran
the stage with that lane's views and GDS in a folder of their own
(``LANE_BUILD=...``), since our ``build/rce_lane`` holds the lane's base.

The change is of the same kind, in the ring's ``rclk`` domain. The AND5
``_36281_`` takes the frame hit of ``u_ring.frame_hit`` through an inverter
(``_17832_``). After the change it takes the AND of that hit and the hit one
cycle earlier, made by ``spare_074_AO22x1_0`` and ``spare_074_DFFHQNx1_0``
about 4 um away. This spare flop's clock pin was already on the ring
registers' leaf (``clknet_leaf_2_clock_leaf_rclk``), as the committed
insertion puts it, so the change leaves it there.

.. code-block:: text

   net eco_frame_hit_late
   connect spare_074_DFFHQNx1_0/D _04674_
   connect spare_074_DFFHQNx1_0/QN eco_frame_hit_late
   net eco_frame_hit_both
   connect spare_074_AO22x1_0/A1 _17832_
   connect spare_074_AO22x1_0/A2 eco_frame_hit_late
   connect spare_074_AO22x1_0/Y eco_frame_hit_both
   connect _36281_/E eco_frame_hit_both

Five nets were routed again, on the top's layers M2 to M7 with its gap
reserve on M5 and M6, and the router left no violation. Wire length rose
from 423,806 to 423,821 um and vias from 314,424 to 314,433. The components
are the same as the base's and the netlist differs only in the six pins and
two new nets. The comparison covered 41 layers. The 20 frozen ones are
those of the lane, here with five die areas (the top's and four lanes') and
16 fence regions, and every one is identical. M1 again has four more shapes
and the same merged geometry, and the differences lie within (140.899,
294.133) to (143.627, 298.157) um. The changed GDS is MD5 71fa4a09.

The layout tool's timing gives the top the same worst slacks before and
after: setup +19.7 ps at SS and hold +2.6 ps at FF. The new paths hold at
+30.3 ps (FF) into the spare flop and +76.3 ps out of it.

Sign-off ran on a scratch copy of ``signoff/osorno_rce.toml`` in the same
way, without DRC, which takes about 20 minutes at the top and was left for
a decision:

.. code-block:: text

   signoff run SCRATCH/osorno_rce.toml --only placement,routing,antenna,lvs,frozen -j 4 --out build/metal_eco/osorno_rce/so_rehearsal

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  frozen       1 of 1 items passed, 57 s
   PASS  routing      6 of 6 items passed, 208 s
   PASS  lvs          7 of 7 items passed, 246 s
           note: traced to their pins, and not checked inside: rce_lane
   SIGNOFF PARTIAL osorno_rce (not signed off): 4 passed; not applicable: antenna

The frozen check counted 0 cells added, removed, resized or moved, and 5
nets rerouted.

The lane of the release
=======================

The same lane change was run again on the lane of the release sources
(GDS MD5 de0df2bc, the lane of ``release-6``), from the development build,
with ``make metal-eco LEVEL=rce_lane``. There the spare flop
``spare_017_DFFHQNx1_0`` already sits on the ungated ``rclk`` tree
(``clknet_leaf_0_clock_leaf_rclk``), so the change file leaves its clock pin
as it is and has seven lines. The comparison found every one of the 20
frozen layers identical (M1 four raw shapes more, the same merged
geometry), with the differences within (72.859, 60.853) to (83.117,
67.853) um. Sign-off on a scratch copy of ``signoff/rce_lane.toml`` with
the ``[frozen]`` section and no exception:

.. code-block:: text

   signoff run SCRATCH/rce_lane.toml --only placement,routing,antenna,lvs,frozen,drc -j 4 --out build/metal_eco/rce_lane/so_rel

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   PASS  frozen       1 of 1 items passed, 60 s
   PASS  lvs          7 of 7 items passed, 76 s
   PASS  routing      6 of 6 items passed, 148 s
   PASS  drc          3 of 3 items passed, 407 s

The DRC ran with the default draw of windows only. Whether its windows
covered the changed shapes was not worked out for this run.

Sign-off's DRC then ran on the changed top, in the helper's scratch
configuration with the default draw of windows:

.. code-block:: text

   signoff run SCRATCH/osorno_rce.toml --only drc -j 4 --out build/metal_eco/osorno_rce/so_drc

   PASS  drc          3 of 3 items passed, 1419 s

As for the lane, whether its windows covered the changed shapes was not
worked out.

Run times
=========

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - edit and incremental route of 7 nets (8 threads)
     - 1 s
   * - fill, extraction, views and GDS merge of the stock finish
     - about 10 s
   * - layer comparison of 37 layers
     - 76 s
   * - ``make metal-eco``, all of it
     - 89 s
   * - ``make metal-eco-bad``
     - 90 s
   * - sign-off, layout groups with DRC (4 threads)
     - 413 s
   * - sign-off, frozen and DRC with seed 2
     - 395 s
   * - sign-off, DRC with seeds 3, 4 and 5
     - 388, 325 and 368 s
   * - top: edit and incremental route of 5 nets (8 threads)
     - 1 s
   * - top: stock finish
     - about 20 s
   * - top: layer comparison of 41 layers
     - 12 minutes
   * - top: sign-off without DRC (4 threads)
     - 248 s
   * - top: sign-off DRC alone (4 threads, beside the release run)
     - 1419 s
   * - release lane: sign-off layout groups with DRC (4 threads)
     - 407 s

Open points
===========

* Sign-off's DRC on the changed top and on the release lane ran with one
  draw of windows each, and whether those covered the changed shapes was
  not worked out.
* The layer comparison flattens every shape, which took 12 minutes at the
  top for about 100 million shapes a layout.
* Sign-off's function and timing checks were not run on either changed
  level, and no simulation or equivalence run shows the new behavior. The
  lane's clock leaf that took the spare flop was routed again, and the move
  of its sinks' arrivals was not measured.
* The stage checks no timing and repairs nothing, since sizing or buffering
  would not be metal-only. Spares are picked by hand in the change file.
* The lane's first base was ``lane-spares-1``, whose spare flops had open
  clock pins; the change ran again on the release lane, where, as at the
  top, the spare flop's clock pin stayed on its leaf. A change
  that moves a spare flop from one clock net to another has not run.
* The stage's last guard (a cell changed while routing) cannot be reached
  from a change file, so it has not been seen to fail.
