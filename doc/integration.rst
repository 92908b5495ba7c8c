=================
Integration notes
=================

Osorno-RCE is one hard block, ``osorno_rce``, with four copies of the lane
partition ``rce_lane`` inside. These notes are for the chip team that places
it between the feed-forward equalizers and the MLSE detectors.

What the neighbors must provide
===============================

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - lane clocks
     - ``lclk0`` to ``lclk3`` at 1.0625 GHz from each lane's CDR, entering the
       west edge in the lane's band. They may stop at any time.
   * - port timing
     - Port budgets count from the mean clock arrival at the block's port
       registers. The chip's clock distribution must balance the equalizer's
       launch and the MLSE's capture registers to that arrival; the block's
       timing views give it per lane.
   * - MLSE latencies
     - The tentative latency ``Mt`` (0 to 3 cycles) and final latency ``Mf``
       (0 to 15 cycles), counted as the specification's cycle numbering
       says, with ``Mf <= Mt + 12``. Both are written into ``LANE_CTRL``.
   * - valid signals
     - ``inN_valid`` low for at least one cycle whenever the equalizer's
       output is not a continuous stream, so the fill counter restarts.
   * - resets
     - One asynchronous low-active reset per domain. Each may be asserted
       alone at any time.
   * - ring
     - Frames as the interface document gives, at 100 MHz, with 4.0 ns
       budgets each way.

Bring-up
========

After reset every tap is disabled and every coefficient is 0, so each lane
passes its samples through six cycles late. Firmware then writes ``Mt``,
``Mf`` and the reference level, places each tap with the probe (park the
tap, sweep ``PROBE_DELAY``, read ``PROBE_HI`` and ``PROBE_LO``, then write the
delay of the peak with the enable bit), and the engine converges the
coefficients. Writes to a lane whose clock has not started yet are held and
applied when it starts.

Floorplan
=========

The outline of each level is derived from the first synthesis at 52%
starting utilization and stands in the specification's outline table, which
was fixed at RTL freeze. The top's die is 202.716 um wide and 322.650 um
tall.
