=====================================================
signoff-7: the changes of release 1.1 on one layout
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 832125b (8 threads), the
first build of both levels with every change of this release together: the
hold margin on port paths alone, the chains ordered on the tree with lockup
latches, HB3 and HB4 delay cells for hold, the register files clocked ahead
of their registers, the trunk rule and channels, the engine's region and the
top's placement without its own repair. It answers finding T1 of the
design review. The lane here is the lane before ``lane-cells-1``.

Both whole sign-off runs passed::

   SIGNOFF PASS rce_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS osorno_rce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's scan flush failed at the top. Chain 4 stopped after
``u_engine.regress0[9]``, and 1,750 flops stood on no chain. The chain was
whole: the tree stage's setup repair had put the SI of
``u_engine.regress0[6]`` behind an ``INVx2`` and a ``CKINVDCx16`` that also
drive logic, and the trace followed ``INV`` cells but not ``CKINV``. With the
trace fixed (commit bb530fd), ``make scan-flush`` on this layout flushed all
5 lane chains and all 27 top chains. Every other own check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-6`` (release 1.0)
     - ``signoff-7``
   * - lane placed cells, hold cells
     - 30,407, 2,430
     - 28,855, 787
   * - top's own placed cells, hold cells
     - 44,394, 6,970
     - 27,344, 451
   * - flat block (4 lanes and the top's own)
     - 166,022
     - 142,764
   * - lane setup and hold (sign-off)
     - +47.5, +8.4 ps
     - +27.0, +5.1 ps
   * - top setup and hold (sign-off)
     - +48.7, +9.5 ps
     - +99.5, +5.9 ps
   * - flat timing, setup at SS and hold at FF
     - +29.8, +6.1 ps
     - +22.4, +5.3 ps
   * - power at TT, sign-off's figure
     - lane 6.89 mW, top 86.1 mW
     - lane 6.71 mW, top 84.0 mW
   * - top with 1.2 mW per register file
     - 53.3 mW
     - 51.0 mW
   * - top's own cells' power
     - 6.5 mW
     - 5.0 mW
   * - skew per lane with SRAM pins, insertion to a lane sink
     - 23.7 to 34.0 ps, 336.4 ps
     - 51.3 to 72.1 ps, 334.3 ps
   * - worst gate spread
     - 19.8 ps (``rclk``)
     - 17.9 ps (``lclk2``)
   * - SLVT share, lane and top
     - 1.8%, 13.0%
     - 2.0%, 8.2%

The flat timing's worst hold path at FF lies inside a lane, and the final
decisions into ``u_memN.final_dec_q`` no longer set it (finding T2). Of the
top's 451 hold cells, 15 end at register-file pins and 4 at scan-in pins
(``scripts/hold_ends.py``). The engine's six boxes are 61.5% full with the
engine and the other cells that stand in them (3,634 engine cells, 15,979
others), read once from ``final.odb`` in a scratch session.

The lane was at 28,855 placed cells, over the 28,500 of this release,
which led to ``lane-cells-1`` and the build of ``signoff-8``. ``signoff.csv``
was written by this run and then again by ``signoff-8``.
