======================================================
top-signoff-2: grid fed at its pins, levels lost a GDS
======================================================

``signoff run signoff/osorno_rce.toml -j 8 --record`` on the top of
``top-route-2`` (trial d, commit aaaec57). The grid now has pins on M7, so
``grid`` and ``ir`` passed, and ``--record`` wrote the top's rows of
``runs/signoff.csv``. 27 checks passed, ``mutants`` stayed open on its
pending row (the testbench's new run had not landed yet), and ``levels``
failed:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 19 pin shapes on M7
   PASS  slack        42 of 42 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  levels       0 of 1 items passed
         fail rce_lane: no run of its own has judged this GDS
   SIGNOFF FAIL osorno_rce (not signed off): 27 passed; failed: levels; open: mutants

The lane's layout had been rebuilt unchanged while the top's measurements
ran, since a flow script that both levels share had changed. Its DEF was
equal to the judged one, but KLayout writes the date into the GDS, so the
file was not. The final GDS of each level is now rewritten without dates
(two builds of the lane then gave equal files), and both levels are run
again. Without a passing lane run, the command also counted the lanes'
power from their Liberty views only (58.5 mW in all, against 85.9 mW in
``top-signoff-1``, which took the lane's own run).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - +59.5 ps
   * - hold slack (FF)
     - +6.2 ps
   * - static IR drop
     - 0.44% (limit 2%)
   * - clock latency and skew at the top's own registers
     - 290.8 ps, 27.3 ps
