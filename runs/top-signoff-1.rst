=========================================
top-signoff-1: first whole run of the top
=========================================

``signoff run signoff/osorno_rce.toml -j 8`` on the top of ``top-route-2``
(commit fd02dd6), after the lane's passing run ``lane-signoff-2``. It took
24 minutes, 15 of them in the deck. Both modes (``func``, ``shift``) were
timed at the three corners. 26 checks passed; ``grid``, ``ir`` and ``record``
failed and ``mutants`` stayed open on its pending row.

.. code-block:: text

   FAIL  grid         5 of 7 items passed
         fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
         fail fed/VSS: has no block pin (define_pdn_grid -pins) and no power.sources
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   ERROR ir           0 of 2 items passed
         error drop/VDD: VDD has no block pin and no power.sources
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  levels       1 of 1 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for osorno_rce
   SIGNOFF FAIL osorno_rce (not signed off): 26 passed; failed: grid, ir, record; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - +56.0 ps
   * - hold slack (FF, both modes)
     - +2.5 ps
   * - cells placed at the top, in all levels
     - 44,143, 123,492
   * - power at the workload (TT, lanes at their own run's 6.89 mW)
     - 85.9 mW
   * - lines and branches covered
     - 99.0%, 97.5%
   * - die and core
     - 202.716 x 322.650 um, 200.556 x 320.490 um

Diagnosis and fix
=================

The top's grid had no pins, so the command could not feed it for the drop
analysis. The lane's grid has pins on its top straps (M6), and the top's
grid now gets them on M7, its top supply layer. ``record`` needs a run with
``--record``, which follows once the layout is final. The mutant survivors
(a probe flag in ``tap_window``, the clock gate's test enable, the
coefficient reference in the bridge, the write pointer's reset in
``lane_mem``, an SRAM offset bit, ``ring_top``'s copy enable, the setup
window, the settle count and the lane's hold tag) wait for better tests.

Not checked by this run: the deck covered 139 of 693 windows (the command's
sampling), the register file has no layout and only a typical view, so its
paths and power are estimates, and the lanes are timed by their views, not
flat (the project's flat timing covers that).
