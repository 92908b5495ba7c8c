=============================
top-place-1: top at placement
=============================

``make synth place LEVEL=osorno_rce`` with the lane as a macro (abstract and
slow view of ``lane-place-1``, from ``make abstract``).

Synthesis (``top-synth-1``) gave 21,013 cells of the top's own (4,642
registers, 34 clock gates, 16 SRAMs and 4 lanes), where 16,000 were planned,
and an estimate of 2 ps short on ``aclk``. SLVT is 3.6%.

The outline follows from the lane: bands of 71.3 + 6 um, a 20 um north strip
and a 48 um SRAM column give a die of 192.9 x 331.3 um, 1.72 times as tall as
wide (the plan had 1.5, from a lane of 114 x 54 um). The macro placer had
nothing to do (``MPL-0017 No unfixed macros``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS (SS)
     - -35.2 ps / -35.2 ps (one endpoint)
   * - hold WNS (SS, ideal clocks)
     - +17.4 ps
   * - placed cells (top only)
     - 33,870
   * - utilization outside the macros
     - 24.7%
   * - thresholds
     - RVT 78.1%, LVT 14.6%, SLVT 7.3%

The one failing path is the engine reset into lane 3's bridge::

  Startpoint: arst_n (input port)
  Endpoint: u_bridge3.u_aclk_reset_sync.stage1$_DFF_P_ (clocked by lclk3)
  Path Group: path delay
  ...27 buffers...
  944.0   data arrival time
  908.9   data required time (941 max_delay - 32 setup)
  -35.2   slack (VIOLATED)

``arst_n`` enters on the north edge and must cross the whole die height (about
300 um) to the bridge of lane 3 in the south-east corner within the 941 ps
bound on crossings and asynchronous inputs. Repair built a chain of 27
``BUFx3`` to ``BUFx10`` with the default placement wire values. Lane 2's
bridge passes with +57 ps. The fix belongs to the floorplan or the
constraints: a reset tree routed on M7, a pin nearer the east column, or a
synchronizer per band fed from a distributed reset. It was not tried in this
round.

The check also shows 38 unconstrained endpoints at the top: the lane scan
outputs ``scan_out[7..26]``, the lanes' reset pins and the stage-1 inputs of
the bridge and ring reset synchronizers. These are for the top's SDC.

Picture: ``build/osorno_rce/placed.png``.
