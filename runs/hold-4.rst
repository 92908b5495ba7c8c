===================================
hold-4: the same changes at the top
===================================

The top took all of ``hold-1`` to ``hold-3`` at once: hold repaired to the
constraints with 10 ps more on its ports, chains ordered on the tree with
lockup latches, and HB3xp67 and HB4xp67 for the tree stage's hold repair.
It was laid out on the lane of ``hold-3`` (``build/runs/hold-5``), after
``make abstract`` and ``make measure-lane``, with 4 threads (about three
minutes to GDS).

The first top run (``build/runs/hold-top-1``) passed slack and electrical
but failed two checks. Its 33 lockup latches were not yet listed, and two
of them followed a synchronizer's first stage that ended a region, which
``crossings`` rejects::

  fail synchroniser/lrst*_n: arst_n to u_bridge1.u_aclk_reset_sync.stage1: stage 1 of 2
  (u_bridge1.u_aclk_reset_sync.stage1) must feed one flip-flop of its own clock and nothing
  else, and feeds scan_lockup_1_1, u_bridge1.u_aclk_reset_sync.stage2

The top's configuration now lists the latches, and ``scan_order.tcl`` never
ends a region on a first stage (it did so only at a chain's end before).
The lane's layout was not run again for this: none of its regions ended on
a first stage, and its crossings check passed.

.. list-table:: Top, own cells (``build/runs/hold-top-2``)
   :header-rows: 1

   * - figure
     - release 1.0
     - this run
   * - hold cells
     - 6,970
     - 878
   * - at register-file pins
     - 469 (counted by chain from ``final.v``)
     - 490
   * - at SI pins
     - 2,678 (counted by chain from ``final.v``)
     - 11
   * - at D pins and other
     - not counted
     - 377
   * - lockup latches
     - 0
     - 33
   * - placed cells (fill, taps, decaps, macros aside)
     - 44,394
     - 38,963
   * - sign-off setup, SS
     - +48.7 ps
     - +51.4 ps
   * - sign-off hold, FF
     - +9.5 ps
     - +2.8 ps
   * - flat setup, SS
     - +29.8 ps
     - +14.9 ps
   * - flat hold, FF
     - +6.1 ps
     - +5.0 ps

Sign-off's slack, electrical, structure and crossings groups passed
(``signoff run signoff/osorno_rce.toml --only
slack,electrical,structure,crossings``). ``make flat-timing`` met every mode
and corner:

.. code-block:: text

   mode   corner    setup WNS  setup TNS  hold WNS  hold TNS
   func   slow           14.9        0.0      20.0       0.0  ok
   func   fast          200.3        0.0       5.0       0.0  ok
   shift  fast          602.7        0.0       5.0       0.0  ok

``make scan-flush`` then flushed the lane's 5 chains and the top's 27 with
every lockup latch in place, with the chain lengths of release 1.0.

The ports no longer set flat hold. The final-decision inputs, the worst
class of ``flat-hold-1`` at +4.0 ps, now read +12.3 ps at FF. The worst
flat paths lie inside the block: a scan link of ``u_mem0`` (+5.0 ps) and
the write data into a register file (+6.1 ps). Inside a level these have
no margin beyond the constraints, and the flat figure for them equals what
each level reads alone within a few ps. The flat setup figure belongs to the
lane's adder path of ``hold-3``.

Most of the top's remaining hold cells sit before the register files'
inputs (490), which the register files' clock offset is to take away, and
on the final-decision inputs into ``u_memN.final_dec_q`` (port paths).

The routed repair again found 277 pins at or over a limit (long wires) and
undid each round that tried them, as its setup fell to -35.7 ps. Sign-off's
electrical group passed, so these are the repair's own pessimism, but we
did not compare them with release 1.0's log.

Not checked: the top's drc, equiv and rtl groups, its clock checks, power,
and a whole sign-off run of either level.
