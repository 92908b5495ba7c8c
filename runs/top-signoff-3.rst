================================================
top-signoff-3: every check but the figure record
================================================

``signoff run signoff/osorno_rce.toml -j 8`` at commit ec924c4, after
``lane-signoff-3``, on the top of ``top-route-2`` with the dateless GDS and
the testbench's retune run. 29 checks passed in 25 minutes; only ``record``
failed:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  record       15 of 16 items passed
         fail power_mw: 86.097, recorded as 58.519 (within 1.17)
   SIGNOFF FAIL osorno_rce (not signed off): 29 passed; failed: record

The top's figures had been recorded by ``top-signoff-2``, whose ``levels``
check had failed, so it counted the lanes' power from their Liberty views
alone. ``signoff run ... --only power --record`` then renewed that figure
(86.1 mW, with each lane at the 6.89 mW of its own run). Every other figure
equalled its record.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func (SS, TT, FF)
     - +59.5, +179.8, +231.4 ps
   * - setup slack, shift (SS)
     - +151.6 ps
   * - hold slack (SS, TT, FF; both modes)
     - +23.8, +15.2, +6.2 ps
   * - clock latency, skew and port skew at the top's own registers
     - 290.8 ps, 27.3 ps, 10.9 ps
   * - mutants caught (all, control)
     - 90.0%, 90.0%
   * - lines and branches covered
     - 99.0%, 97.5%
   * - static IR drop
     - 0.44% (limit 2%)
   * - power at the workload (TT)
     - 86.1 mW, an estimate (register file by Liberty and 1.2 mW each)
   * - cells placed at the top, in all levels
     - 44,743, 123,492

Five survivors of the top's draw are left: the clock gate's test enable at
the lane's sample gate, the bridge's coefficient reference, the write
pointer's reset in ``lane_mem``, ``ring_top``'s copy enable and the lane's
hold tag during reset. Not checked by this run: the deck covered a sample of
139 of 693 windows, the register file has no layout, and the lanes are timed
by their views (the project's flat timing covers the hierarchy).
