================================================
eco1-layout-1: ECO 1 on release 1.1's routed top
================================================

``make eco1-layout`` reads release 1.1's routed database before filler
cells (``5_2_route.odb`` of the top's flow) and applies the netlist patch of
``eco1-patch-1`` in the layout tool (``flow/eco/patch.tcl``). Each new cell
is placed at the centre of its nets' pins and joins the engine's fence when
most of its neighbours are in it. Legalization runs with every start cell
locked, and the stage stops if one has moved. Repair then runs with every
start cell and untouched net held, so it can size and buffer only the new
cells and their nets. The touched nets are routed again incrementally
(``flow/eco/route.tcl``), and the top's own finish adds filler cells,
extracts and streams out. A run takes about two minutes.

The first run repaired slew only. Four of the new cells found no free site
nearer than 19 to 26 um from their pins in the full fence, and stayed at
their smallest sizes, so the drop counters' path through them became the
top's worst::

  Startpoint: u_engine.lane0[2]$_DFF_P_
  Endpoint: u_engine.drop_count[15]$_DFF_P_
     56.5  863.3 ^ eco1_6/Y (OR4x1_ASAP7_75t_L)
     88.7  952.0 ^ eco1_8/Y (AND5x1_ASAP7_75t_SL)
     82.0 1034.0 v eco1_9/Y (INVx2_ASAP7_75t_R)

The repair now aims setup 40 ps past the period (``ECO1_SETUP_MARGIN``),
what the release top keeps at SS in the layout tool's timing. It changed
the size or threshold of the new cells 28 times, remapped three of them and
took out one inverter. Of the 36 cells added, 19 are the patch's own, 3 are
remapped patch cells and 14 are buffers of the slew and setup repairs on the
new nets.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - first run
     - this run
   * - cells added, removed, moved
     - 
     - 28, 6, 0
     - 36, 6, 0
   * - nets routed again
     - 
     - 70
     - 79
   * - setup at SS, hold at FF, layout tool
     - +43.5, +5.0 ps
     - +5.2, +5.0 ps
     - +43.5, +5.0 ps
   * - setup at SS, hold at FF, sign-off
     - +67.5, +3.7 ps
     - +30.5, +3.7 ps
     - +67.1, +3.6 ps
   * - flat timing, setup at SS, hold at FF
     - +32.0, +4.8 ps
     - +5.2, +4.8 ps
     - +32.0, +4.8 ps

31 of the 36 added cells lie in the engine's fence, the rest beside it, and
no start cell moved. The router left no violation. ``make eco1-bad`` sees
the stage refuse a patch that names a missing net, and the counts refuse a
cell moved out of its region. Every step ran in the layout tool, and
OpenROAD stood in for none.

Sign-off's ``frozen`` check on the result keeps ports, pins, pin order,
outline, clock tree and placement, with only the six removed cells
excepted. The clock tree's cells and places are unchanged, and the nets
routed again moved clock arrivals by 0.8 ps at most (``trunk-plan-5``).
