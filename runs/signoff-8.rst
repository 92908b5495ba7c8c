==============================================
signoff-8: the release 1.1 layouts signed off
==============================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 5ba0031 (8 threads), the
build of ``signoff-7`` with the lane's input port buffers made delay cells
where hold is short (``lane-cells-1``) and the scan trace that follows
clock-style inverters. The lane came out cell for cell as in
``lane-cells-1``, which ran at 4 threads, and so did the top built on it.
Every step passed::

   SIGNOFF PASS rce_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS osorno_rce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The measurements, flat timing, scan flush (5 lane chains, 27 top chains),
the four-state reset check, the top's equivalence job and every bad case
passed as well, and the run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-6`` (release 1.0)
     - ``signoff-8``
   * - lane placed cells (hold, setup rebuffering, port buffers, clock)
     - 30,407 (2,430, 1,473, 778, 279)
     - 28,388 (368, 1,578, 784, 298)
   * - top's own placed cells (hold, setup rebuffering, other repair)
     - 44,394 (6,970, 9,342, 3,388)
     - 27,532 (351, 1,187, 1,136)
   * - flat block
     - 166,022
     - 141,084
   * - lane setup and hold (sign-off)
     - +47.5, +8.4 ps
     - +36.3, +4.1 ps
   * - top setup and hold (sign-off)
     - +48.7, +9.5 ps
     - +67.5, +3.7 ps
   * - flat timing, setup at SS and hold at FF
     - +29.8, +6.1 ps
     - +32.0, +4.8 ps
   * - power at TT: lane, top (sign-off's figure)
     - 6.89, 86.1 mW
     - 6.64, 83.7 mW
   * - top with 1.2 mW per register file, top's own cells
     - 53.3, 6.5 mW
     - 50.7, 4.9 mW
   * - lane insertion and skew; skew per lane with SRAM pins
     - 245.2, 23.7 ps; 23.7 to 34.0 ps
     - 250.9, 19.6 ps; 53.6 to 73.6 ps
   * - insertion from the clock port to a lane sink
     - 336.4 ps
     - 334.3 ps
   * - worst gate spread
     - 19.8 ps (``rclk``)
     - 17.4 ps (``lclk1``)
   * - gated flops, lane and top
     - 97.7%, 90.7%
     - 97.7%, 90.7%
   * - SLVT share, lane and top
     - 1.8%, 13.0%
     - 2.2%, 7.3%
   * - lane utilization
     - 57.0%
     - 55.2%
   * - IR drop, lane and top
     - 0.20%, 0.44%
     - 0.21%, 0.44%
   * - coverage (lines, branches), both levels
     - 99.0%, 97.5%
     - 99.0%, 97.5%
   * - mutants caught, lane and top
     - 90.0%, 96.7%
     - 90.0%, 96.7%

The top's own cells draw 4.9 mW against 6.5 mW, and the register files'
Liberty power (33.0 mW) is unchanged, read from the power check's table of
instances. Sign-off's top figure adds the four lanes' own power and 1.2 mW
for each register file on top of that table.

Hold is thinner than in release 1.0 at both levels (+4.1 ps in the lane,
+3.7 ps at the top, +4.8 ps flat), because the flow no longer pads paths
inside a level beyond the constraints' 10 ps of hold uncertainty. The port
paths keep their extra 10 ps. The top's worst hold path in sign-off runs
inside the engine (``u_engine.u_mantissa_q[7]`` to
``u_engine.u_mantissa_copy[7]``), and the worst flat paths lie inside the
lanes (``u_correct.out_sample`` to ``u_capture.corrected_d1_n``, +4.8 ps),
so the lanes' boundaries do not set them.

Not run here: a GUI view of the layouts, DRC outside sign-off's sampled
windows, and the hand-off views, which ``release-3`` builds and opens.
