==================================
lane-ci-1: CI flow and equivalence
==================================

``make ci-flow`` takes the lane through global placement, reads the logs and
the placed database, proves the placed netlist against the RTL, and runs the
floorplan checker on the result and on the bad case in ``tests/cases``.

The first equivalence run ended without an answer: with no reset named,
the checker found no relation between the registers, because the netlist may
power up in a state that the RTL lacks. Naming ``lrst_n`` and ``rrst_n``
then needed a number of reset cycles. With both resets held low for eight
cycles the check proved the placed netlist equal to the RTL in 16 s, with
``scan_en`` held at 0. The exact verdict lines are in the tools' log
excerpts.

.. list-table::
   :header-rows: 1

   * - job
     - verdict
   * - no reset
     - inconclusive (exit 2)
   * - resets named, no cycles
     - job refused (exit 4)
   * - resets low for 8 cycles
     - equivalent (exit 0)

The other CI checks passed on the first run: no unconstrained endpoint, no
register without a clock, every supply pin connected, no macro, every
instance placed, and eight clean logs. Glitches and crossings stay unproved
because the job turns off the rule on pulses for the two clocks.

The lane RTL changed while this record was written; the second ``make
ci-flow`` resynthesized it from the new content alone (27,758 cells, 7,284
registers, 20 clock gates) and passed again, the floorplan checker included.
