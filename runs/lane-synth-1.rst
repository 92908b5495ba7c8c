=============================
lane-synth-1: first lane size
=============================

``make synth LEVEL=rce_lane`` on the first complete lane RTL, with
``constraints/rce_lane.sdc``.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - cells
     - 21,000
     - 28,253
   * - registers
     - 5,300
     - 7,667
   * - clock gates
     - one bank
     - 18 (all ``ICGx2_ASAP7_75t_L``, as instantiated)
   * - cell area
     - 3,200 um2
     - 4,352 um2 (4,911 um2 with every flop as its scan twin)
   * - SLVT share
     - at most 35%
     - 3.2% (LVT 8.0%, RVT 88.8%)

Synthesis estimated the lane clock as met with 1 ps to spare; its own
timing report after mapping, with ideal clocks, read -14.7 ps WNS and -76 ps
TNS.

The lane is 35% over its planned cell count, mostly in registers (45% over).
We kept ``TAPS`` at 4 and sized the outline from the measured area: 4,911 um2
over the 52% start gives a core of 136.7 x 69.1 um (2:1) and a die of
138.8 x 71.3 um, where the plan had 114 x 54 um. The top grows with it (see
``top-place-1``). The planned 21,000 cells should be corrected in the
specification, or the register count looked at by the RTL owners.
