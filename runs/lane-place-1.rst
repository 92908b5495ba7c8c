===============================
lane-place-1: lane at placement
===============================

``make place LEVEL=rce_lane`` on the netlist of ``lane-synth-1``, with the
scan swap after the floorplan and the clock gate bank fenced at the core
centre.

The scan swap replaced 7,663 flops by ``SDFHx*``; the four reset-synchronizer
flops (``DFFASRHQNx1``) have no scan twin and stay. The 18 regional gates and
their enable logic sit in a 3.3 x 2.2 um fence at (69.4, 35.6) um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS (SS)
     - +32.8 ps / 0 ps
   * - hold WNS (SS, ideal clocks)
     - +17.4 ps
   * - placed cells
     - 30,446 (7,667 registers, 7,663 of them scan)
   * - utilization
     - 53.8% (52.0% after the swap, before repair)
   * - thresholds
     - RVT 84.9%, LVT 13.2%, SLVT 1.9%
   * - global placement overflow
     - 0.0996

The worst path runs from tap 0's product register to the term register
(``g_tap[0].u_product.product[147]`` to ``u_sum.term[140]``), 23 stages,
almost all ``FAx1`` carry stages of the tap sum::

  837.2   data arrival time
  870.0   data required time (941 - 30 uncertainty - 41 setup)
   32.8   slack (MET)

The next paths are the same sum for taps 3 and 0 (+38 to +54 ps), then the
sample correction (``u_input.sample_delayed`` to ``u_correct.out_sample``,
+58 ps) and the error capture (+59 ps). Nothing at the ports or the ring is
near. The margin of 33 ps is less than the 40 to 45 ps that the tree and
routing usually cost on ASAP7, so the term sum is the first thing to watch
after the clock tree.

Unchecked: hold with a real tree, routing, and shift-mode timing (the flow
uses the functional SDC, which holds ``scan_en`` at 0).

Picture: ``build/rce_lane/placed.png``.
