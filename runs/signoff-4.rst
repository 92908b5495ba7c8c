=================================
signoff-4: both levels signed off
=================================

``signoff run signoff/rce_lane.toml -j 6``, then ``signoff run
signoff/osorno_rce.toml -j 8``, at commit 7113f5b on the layouts of
``lane-route-2`` and ``top-route-2`` (dateless GDS), with the testbench's
ten runs. Both ended SIGNOFF PASS, in 13 and 24 minutes.

.. code-block:: text

   SIGNOFF PASS rce_lane: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults
   SIGNOFF PASS osorno_rce: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``rce_lane``
     - ``osorno_rce``
   * - setup slack, worst (func, SS)
     - +47.5 ps
     - +59.5 ps
   * - hold slack, worst (FF)
     - +8.4 ps
     - +6.2 ps
   * - lines, branches covered
     - 99.0%, 97.5%
     - 99.0%, 97.5%
   * - mutants caught (all, control)
     - 90.0%, 90.0%
     - 93.3%, 95.0%
   * - static IR drop (limit)
     - 0.20% (1%)
     - 0.44% (2%)
   * - power at the workload (TT)
     - 6.89 mW
     - 86.1 mW, with the four lanes
   * - cells placed
     - 30,407
     - 44,743 at the top, 123,492 in all levels
   * - figure record
     - 16 of 16 within 2%
     - 16 of 16 within 2%

Against ``top-signoff-3`` the top's draw gained the sample gate's test
enable and the ring's repeated clear, which the new checks catch. Survivors
left, each without an observable difference that the documents define:

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - why no test catches it
   * - top
     - ``lane_bridge`` coefficient reference stuck at 0
     - the lane reloads the set every cycle, so sets load about 12 words
       earlier; the documents give no update latency to check against
   * - top
     - ``lane_mem`` write pointer without its reset
     - reads are relative to the write pointer and the fill counter masks
       old rows, so no output differs
   * - top
     - lane ``hold_tag`` loaded during reset
     - differs only if a status copy lands in the 2 ``rclk`` cycles before
       the ring half sees the lane reset, inside the documented status lag
   * - lane
     - lane reset not synchronized into the ring half
     - the configuration is copied one handshake round later, long before
       the fill counter lets a capture count
   * - lane
     - acknowledge flag inverted
     - status is copied one ``rclk`` cycle later, inside the status lag
   * - lane
     - a reset bit of the probe's line flags
     - the flag leaves the line before the probe's start marker arrives,
       and the probe ignores it until then
   * - lane
     - ring dirty flag always set
     - every ring round repeats the tap setup with equal values
   * - lane
     - error region's enable stuck at 1
     - power only

Not checked by these runs: the deck covered a sample of windows (36 of 98
in the lane, 139 of 693 at the top), LVS traced metal to the cells' pins
without device extraction, the register file has no layout and a typical
view only (its paths and power are estimates), and the top times the lanes
by their views (the project's flat timing covers the hierarchy).
