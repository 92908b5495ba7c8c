=============================================
top-route-2: gates balanced across the levels
=============================================

``make LEVEL=osorno_rce final`` from the tree on (the last trial from the
floorplan on, for the grid), with the lane of ``lane-signoff-2``. Judged
per clock domain across both levels, as the clock plan asks, the top's
SRAM-region gates had stood 40 to 49 ps ahead of the lanes' gates in
``top-route-1``: the balancing step put all of a region's delay after its
gate, while the lanes' gates sit 80.6 ps down their own tree.

Trials
======

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - a
     - a gate region's delay goes ahead of the gate while the gate is more
       than one step (10 ps) early against the lanes' measured gates
     - 6 routing violations at one SRAM pin edge (a short to VDD on M4), so
       extraction stopped; ``rclk`` gates 33.3 ps apart, since the ring's
       held-settings gate overshot by one buffer
   * - b
     - nets named in the violation report lose their wires and are routed
       again after detailed routing
     - one round cleared the 6 violations
   * - c
     - delay ahead of a gate only while it is more than two steps early
     - gates within 21.1 ps in every domain; flat hold -2.7 ps at FF on the
       final-decision inputs; the first whole run (``top-signoff-1``) found
       no grid pins
   * - d
     - grid pins on M7; the lane view's clock-tree path taken without a
       second late derate
     - flat timing met in every mode and corner

The flat hold miss of trial c was on inputs that go straight to the top's
own lane-clock registers. Flat, the port budget counts from the mean arrival
over all of the clock's registers, the lane's included, and the top's own
registers sat 11 ps (SS) to 37 ps (FF) after it. The balancing step had
multiplied the view's clock-tree path by 1.05, though the view already
carries the derate (217.0 ps in the view against a mean arrival of 214.9 ps
in the lane's own sign-off run). Without it the top's regions aim 11 ps
earlier.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-1``
     - ``top-route-2`` (trial d)
     - limit
   * - setup, flow's final report (SS)
     - +20.0 ps
     - +26.7 ps
     -
   * - flat setup and hold, worst mode and corner
     - not met (lane crossings untimed then)
     - +35.2 ps (SS), +4.0 ps (FF)
     - 0
   * - gate arrivals per domain, both levels
     - 40.6 to 49.2 ps
     - 20.8 ps (``rclk``), 13.7 ps at most elsewhere
     - 25 ps
   * - skew per lane across the hierarchy
     - 23.7 to 39.9 ps
     - 23.7 to 44.7 ps
     - 100 ps
   * - insertion, port to latest lane sink
     - 329.1 ps
     - 322.3 ps
     - 595 ps
   * - overflowing edges, routing violations
     - 0, 0
     - 0, 0
     - 0

The congestion map of the global route (each tile's fullest layer, white to
red up to 100% of the free tracks, purple over) is
``top-route-2-congestion.png`` and the layout ``top-route-2-layout.png``.
The map counts a track for each routing guide, which overstates the router's
own demand, whose final table shows no overflow; the crowding is in the east
column between the SRAM pairs, where the read buses and the SRAM inputs' hold
buffers meet. The lane's layout is ``lane-route-2-layout.png``.
