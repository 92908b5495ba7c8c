==========================================
hold-2: scan chains ordered on the tree
==========================================

After ``hold-1`` the lane still had 792 hold cells before 770 SI pins. The
chains were stitched by location after the first global placement, so a
link often ran between flops of two regions (two clock gates, or a gate and
the leaf root) or between two leaf clusters of one region. A link whose
capture flop is clocked later than its launch flop needs a cell for that
skew on top of the hold time and the 10 ps uncertainty.

The chains are now built in two steps:

* After global placement, ``scan_stitch.tcl`` splits each clock's flops by
  location as before, then orders each chain region by region (the flops
  behind one clock gate or behind the clock's leaf root, known from the
  netlist), each region in the same serpentine as before.
* Once the tree is built and balanced, ``scan_order.tcl`` orders each
  region's run of flops from the latest clock arrival to the earliest, in
  bins of 2 ps with the nearest flop next inside a bin, so that no link
  inside a region captures later than it launches. Where a chain steps into
  a region whose first flop is clocked more than 5 ps
  (``SCAN_LOCKUP_SKEW``) after the last flop it leaves, a lockup latch
  (DLLx1, open while the clock is low) on the launching flop's clock net
  takes the step, so the next region captures half a cycle later. A
  synchronizer's first stage never ends a region.

Chain membership and length are unchanged, so the flush tables stay the
same. Lane run from synthesis to GDS (``build/runs/hold-3``):

.. code-block:: text

   [INFO FLW-0992] chain 1: lockup latch from u_input.sample_delayed\[34\]$_DFF_P_ (244.4 ps) to u_sum.term\[90\]$_DFF_P_ (258.9 ps)
   [INFO FLW-0993] scan chains ordered by clock arrival, 21 lockup latches

.. list-table:: Lane hold cells by the pins their chains end at
   :header-rows: 1

   * - run
     - hold cells
     - at SI
     - at D
     - other and mixed
     - lockup latches
     - setup SS
     - hold FF
   * - ``hold-1`` (``build/runs/hold-2``)
     - 2,469
     - 792
     - 1,644
     - 33
     - 0
     - +47.4 ps
     - +5.4 ps
   * - ordered chains (``build/runs/hold-3``)
     - 1,478
     - 24
     - 1,417
     - 37
     - 21
     - +44.7 ps
     - +6.4 ps

Twenty-four cells remain at SI pins, on links whose launch clock leads the
capture by less than 2 ps inside a bin or by up to 5 ps at a region step.
The other 1,417 lie on the port paths of ``hold-1`` and on the tentative
inputs into ``u_history.stored`` and ``u_capture.tentative``.

Sign-off's structure check rejects a latch that is not listed, so both
configurations list ``scan_lockup_*`` under ``[[allow]]``. On this layout
(with a copy of the configuration naming its files) slack, electrical,
structure and drc passed, and ``make scan-flush-lane`` flushed all five
chains with the latches in place. The chain trace
(``tests/scan/scan_chains.py``) now passes through a lockup latch and
counts its clock among the chain's clocks. Its bad case got a fourth fault,
a latch on another clock, which it rejects (``chain 2 mixes clocks``), and
the flush's cell models get a written model of the latch.

The grouped stitching moved the placement a little: one adder path of
``u_sum`` read -7.4 ps after the tree, which the stage's repair mended.
