=====================================================
lane-cells-1: port buffers that carry the hold delay
=====================================================

After ``hold-3`` the lane held 28,828 placed cells against its target of
28,500. We counted the routed layout of that run (``hold-5``) by class and
followed the two large classes that the layout adds, setup rebuffering and
hold, to the nets they sit on.

Setup rebuffering (1,524 cells) comes almost whole from the placer's
timing-driven pass, which kept 1,483 cells (101.8 um2, 2.2% of the cell
area). In the routed layout 426 of them form the ``scan_en`` tree. The
other 1,098 sit on 682 nets spread over the lane's modules, and 595 of
these cells drive nets of 21 loads or more, so most are slew and load
repair of wide nets. We did not time each of the rest.

Two settings were judged at placement (``make place LEVEL=rce_lane
NUM_CORES=4``). Trial a lowered the layout tool's price of speed, the cell
area that its repairs may spend for each per cent of the period (1% instead
of 1.2%, and no higher price near the target), from a scratch copy of
``tools/repair_settings.tcl``. Trial b left the price as it was. In both,
the lane's post-floorplan hook sources ``tools/repair_settings.tcl``, which
it did not do before, so the lane now runs without the router's crosstalk
cures, as the top does. In the lane these cures had touched one net, ahead
of reset pins, so this makes no visible difference to the count.

.. list-table:: Placement (``3_place``, ideal clocks)
   :header-rows: 1

   * - figure
     - a: lower price of speed
     - b: the tool's price
   * - rebuffer cells
     - 1,470
     - 1,484
   * - cells in the placement report
     - 27,703
     - 27,718
   * - setup WNS
     - +35.1 ps
     - +44.1 ps

Trial a saved 14 cells for 9 ps of setup, so that setting is not kept.

The hold cells are the cause of the excess. Sign-off's electrical check
needs a buffer at every port, and in ``hold-5`` 396 input port buffers
drove nothing but a hold chain of one or two cells (236 of two) into a port
register. The port buffer and the first cell of its chain did the same
work in series. The tree hook now gives such an input a delay cell
(``PORT_DELAY_CELL``, HB4xp67) as its port buffer, before the hold repair,
where the path fails hold after the tree and keeps more than 100 ps of
setup at SS (``PORT_DELAY_SETUP_SLACK``). Trial c is trial b with this
change, taken to GDS (``make final LEVEL=rce_lane NUM_CORES=4``)::

  [INFO FLW-0995] 464 of 511 input port buffers made HB4xp67_ASAP7_75t_R

The tree stage's hold repair then added 365 cells where it had added 743.
Global route's repair added none (38 before) and the routed repair 3 (1
before). The repair's log lines are in ``tools/log_excerpts.rst``. The
setup class grew by 54 cells because the tree stage's setup repair rebuilt
a few cones of logic this time (92 new cells, while synthesized logic lost
81). Its rebuffer cells came to 1,486 against 1,524.

.. list-table:: Routed lane, cells by class (``make measure`` classes)
   :header-rows: 1

   * - class
     - ``hold-5``
     - trial c
   * - synthesized logic
     - 25,420
     - 25,339
   * - hold repair
     - 782
     - 368
   * - setup rebuffering and remapping
     - 1,524
     - 1,578
   * - slew, capacitance and wire length repair
     - 1
     - 0
   * - port buffers
     - 783
     - 784
   * - clock tree
     - 293
     - 298
   * - scan lockup latches
     - 21
     - 17
   * - tie cells
     - 4
     - 4
   * - placed standard cells
     - 28,828
     - 28,388
   * - cell area
     - 4,929 um2
     - 4,899 um2
   * - sign-off setup, SS
     - +21.1 ps
     - +36.3 ps
   * - sign-off hold, FF
     - +5.1 ps
     - +4.1 ps
   * - SLVT share
     - not read
     - 2.2%
   * - utilization
     - 55.5%
     - 55.2%
   * - detailed route violations
     - 0
     - 0

Of the 368 hold cells, 339 end at D pins, 13 at SI pins, 11 elsewhere and 5
on mixed ends (``make hold-ends``). 458 of the 464 delay cells were still at
their ports after routing, and the tree stage's setup repair resized the
other six. The worst setup through them is +69.3 ps at SS. The setup figure
of ``hold-5`` belonged to an adder path of ``u_probe`` that lost its
placement in that run. In trial c the same adder leads again at +36.3 ps, so
the gain is placement, not this change.

``make measure`` could not count ``hold-5``, because ``scripts/cell_classes.py``
had no class for the lockup latches and failed on them. They now have their
own class. The script still rejects its bad case.

Sign-off's slack, electrical and structure groups passed on trial c
(``signoff run signoff/rce_lane.toml --only slack,electrical,structure
--out build/so_lane``), with the port check among them::

  electrical port_buffers pass 0 ports meet logic with no buffer or pad between
  slack setup/func/SS pass 0.03629 ns (at least 0), u_probe.negative[10]$_DFF_P_/QN to u_probe.group_sum[54]$_DFF_P_/D
  slack hold/func/FF pass 0.004091 ns (at least 0), u_correct.out_sample[197]$_DFF_P_/QN to u_capture.corrected_d1_n[197]$_DFF_P_/D

Its drc and equiv groups passed too (``--only drc,equiv --out
build/so_lane_drc``). The drc deck ran on 36 of the die's 98 windows, as it
samples them, and the detailed router ended with no violations.

At the top each changed input shows HB4xp67's pin (0.80 fF) where it
showed BUFx2 (0.58 fF), and the lane's timing view asks more setup and
less hold at these pins, by the cell's extra delay (about 43 ps at SS and
21 ps at FF).

The top was then built on this lane from its views (``make final
LEVEL=osorno_rce NUM_CORES=4``, with the top's own settings unchanged), and
``make measure`` and ``make flat-timing`` ran on both levels. Every
measurement passed: lane skew 19.6 ps, lane skew across the hierarchy at
most 73.6 ps, gate spread at most 13.1 ps, gated share 97.7%, SLVT share
2.2% (lane) and 7.3% (top), lane utilization 55.2%, channels at most
6.14 um. Flat timing met every mode and corner. The inputs that now have a
delay cell keep positive flat hold, and the worst flat paths (+4.8 ps)
lie inside the lanes, as in the lane alone.

.. list-table:: Top and flat timing on this lane
   :header-rows: 1

   * - figure
     - value
   * - top's own placed cells (hold cells)
     - 27,532 (351)
   * - flat placed cells
     - 141,084
   * - top's routed report, setup and hold
     - +43.5 ps, +4.7 ps
   * - flat setup, func SS
     - +32.0 ps
   * - flat hold, func FF
     - +4.8 ps (``u_correct.out_sample`` to ``u_capture.corrected_d1_n``)
   * - flat hold into lane inputs, FF
     - west samples +25.2 ps, tentative decisions +41.4 ps

The layouts are in ``build/rce_lane`` and ``build/osorno_rce`` of the
worktree they ran in. Not checked: sign-off of the top, power, lvs,
crossings, the clocks group, the scan flush and a whole sign-off run of the
lane.
