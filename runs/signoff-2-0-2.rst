=========================================================
signoff-2-0-2: release 2.0 at 888 ps, rclk gates and T3
=========================================================

``make signoff`` on commit 5623f0a rebuilt both levels from the sources at
888 ps in an empty ``build/`` with 8 threads (40 minutes), ran each level's
whole sign-off and then the project's own checks. It exited 0: every own
check passed, and both sign-off runs end SIGNOFF OPEN on the locked
testbench's ``clears_aligned`` alone, as in ``signoff-2-0-1``. Two flow
changes since that run are behind it, one for the ``rclk`` gate spread and
one for T3. Both touch only the top, and the lane's GDS is byte for byte
that of ``signoff-2-0-1`` (MD5 26739f21). The top's GDS is new (MD5
f108f0f9).

The top's sign-off ``record`` check ran against ``runs/signoff.csv`` as
``signoff-2-0-1`` left it, and passed. The top's rows were then written from
this run's report (``make record-figures``, commit 3330f0a). The benches'
shared scaffolding was merged after the run (commit 4568686), and ``make
stop-check stop-check-bad reset-check reset-check-bad scan-flush
scan-flush-bad gating-check gating-check-bad`` ran again on that commit with
the same results.

rclk gate spread
================

``signoff-2-0-1`` missed the gate spread on ``rclk`` by 0.1 ps (25.1 ps).
Three larger gate shifts had each left the same single delay buffer ahead
of the top's two ring gates. Reading the tree log of the same layout, rebuilt
here first (GDS MD5 c3bf15a8, as in that run), showed why:

.. code-block:: text

   [INFO FLW-0976] u_clocks.u_cg_ring_held.u_icg: gate at 188.3 ps, partitions' gates at 212.8 ps, delay ahead of it
   [INFO FLW-0976] u_clocks.u_cg_ring_status.u_icg: gate at 188.2 ps, partitions' gates at 212.8 ps, delay ahead of it

Those are the only ring-gate lines, all from the first round. The balance
keeps each region as a kind, a root and a name, and a partition's clock pin
counted among the partitions' gates only while its kind was "pin". Once a
delay buffer went ahead of the pin in the first round, the region became a
net, so from the second round on ``rclk`` had no partition gates left and
the ring gates were never compared again. The lanes' gates then moved later
by their own delays, while the ring gates kept the one buffer they got
against the lanes' early positions. That is why no shift made a difference.

``flow/common/clock_balance.tcl`` now keeps the pin's name in the region
after a delay goes ahead of it (commit 774a467). The second round then
finds the ring gates behind again, and each ring gate takes a second buffer:

.. code-block:: text

   [INFO FLW-0976] u_clocks.u_cg_ring_held.u_icg: gate at 205.2 ps, partitions' gates at 228.2 ps, delay ahead of it
   [INFO FLW-0976] u_clocks.u_cg_ring_status.u_icg: gate at 205.2 ps, partitions' gates at 228.2 ps, delay ahead of it

No other gate took a buffer in a later round, so the lane clocks' gates
stand as before.

.. list-table:: ``make measure-top`` at SS
   :header-rows: 1

   * - figure
     - ``signoff-2-0-1``
     - this run
   * - ``rclk`` gate spread
     - 25.1 ps (ring gates 179.8 ps, lanes' 189.5 to 204.9 ps)
     - 15.5 ps (189.4 to 204.9 ps, a lane gate first)
   * - ``rclk`` skew and latest sink at the top
     - 24.3 ps, 319.5 ps
     - 46.7 ps, 341.9 ps
   * - delay buffers at region roots
     - 172
     - 175

The ring's registers now come 22 ps later than before, which stays well
inside the skew limit of 100 ps. The lanes' ``rclk`` trees did not change.

T3: hold cells at register-file pins
====================================

``make hold-ends`` on the rebuilt ``signoff-2-0-1`` top counted 28 hold
cells at register-file pins (23 on the write data of ``u_mem1`` tap 3, 3 on
read addresses of ``u_mem1`` tap 0, one each at ``u_mem2`` taps 0 and 3).
``top-clock-2-0``, on release 1.2's lane, had none. Timed at FF on the
routed layout, the 23 write-data pins met hold by 19.0 to 25.6 ps without
their cells (49.6 to 58.0 ps with them). The tree log's FLW-0964 line gives
that SRAM 21.6 ps of hold at FF before any hold repair, and a scratch run of
the tree stage with a report just ahead of the repair gave 21.6 ps too. So
the cells were not asked for by these pins. Hold repair placed them while it
mended other endpoints (its worst were scan inputs and ``u_memN.final_dec_q``
data pins). The same happened in the functional repair that follows, which
added 6 more at SRAM pins while it mended three engine endpoints.

After each hold repair at the tree stage, ``flow/common/hooks/post_cts.tcl``
now removes a hold cell that drives register-file pins alone, where those
pins keep ``CLOCK_MACRO_HOLD_MARGIN`` (15 ps) at FF without the cell's delay,
and logs every cell it keeps (commit 5623f0a). In this run it removed 23
after the first repair and 5 after the second, and kept 5:

.. code-block:: text

   [INFO FLW-0967] hold20731 kept: u_mem2.g_tap[3].u_sram.u_macro/wdata_in[50] meets hold by -1.7 ps at fast without it
   [INFO FLW-0967] hold20756 kept: u_mem1.g_tap[0].u_sram.u_macro/raddr_in[4] meets hold by 1.4 ps at fast without it
   [INFO FLW-0967] hold20757 kept: u_mem1.g_tap[0].u_sram.u_macro/raddr_in[2] meets hold by 0.8 ps at fast without it
   [INFO FLW-0967] hold20758 kept: u_mem2.g_tap[0].u_sram.u_macro/raddr_in[6] meets hold by 1.2 ps at fast without it
   [INFO FLW-0967] hold22868 kept: u_mem1.g_tap[0].u_sram.u_macro/raddr_in[1] meets hold by 1.9 ps at fast without it

Each of the five sits at an SRAM whose lead is at its ceiling. Its buffer
taps the first buffer after the memory gate, and the tree log gives those
SRAMs 7.0 to 11.8 ps of hold there (FLW-0964, ``u_mem1`` and ``u_mem2`` tap
0, ``u_mem2`` tap 3), short of the 15 ps margin. A higher tap would load
the gate, which made its registers 60 ps later when it was tried for release
1.2. So these five cells stay, and the log shows why.

.. list-table:: Hold cells by where their chains end (``make hold-ends``)
   :header-rows: 1

   * - level
     - all
     - register-file pins
     - data pins, scan inputs, ports, other
   * - top, ``signoff-2-0-1``
     - 551
     - 28
     - 485, 20, 0, 18
   * - top, this run
     - 531
     - 5
     - 488, 19, 1, 18
   * - lane (both runs)
     - 563
     - 0
     - 458, 24, 0, 21 (60 mixed)

Sign-off
========

.. code-block:: text

   SIGNOFF OPEN rce_lane (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN osorno_rce (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt

The open items are the rows of ``signoff/pending`` for ``clears_aligned``
(``clears-888-1``), and the top's ``levels`` item, which follows the lane's
verdict. Every layout check passed at both levels.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``rce_lane``
     - ``osorno_rce``, ``signoff-2-0-1``
     - ``osorno_rce``, this run
   * - setup (func, SS), hold (FF)
     - +29.5 ps, +3.6 ps
     - +27.9 ps, +3.4 ps
     - +24.4 ps, +3.5 ps
   * - power at the workload, TT
     - 6.91 mW
     - 85.3 mW
     - 85.3 mW
   * - static IR drop
     - 0.21%
     - 0.45%
     - 0.45%
   * - synthesized cells, placed cells
     - 25,329, 28,530
     - 21,606, 27,745
     - 21,606, 27,756
   * - wire length
     - 197,192 um
     - 380,404 um
     - 380,429 um

The top's power splits as in release 1.2. The power check's instance table
gives 33.62 mW for the 16 register files by their Liberty and 4.89 mW for
the top's own cells, and sign-off's figure adds 6.91 mW for each lane and
1.2 mW for each register file. With 1.2 mW per register file in place of
the Liberty figure, the top draws 85.34 - 33.62 = 51.7 mW at 1.125 GHz,
against 50.7 mW for release 1.2 at 1.0625 GHz (lanes 27.6 against 26.6 mW,
own cells 4.9 against 4.9 mW).

Own checks
==========

* flat timing: func SS setup +24.5 ps, hold at FF +3.5 ps; shift SS +262.9
  ps, hold at FF +3.5 ps;
* lane alone (unchanged): ``lclk`` insertion 252.5 ps and skew 24.2 ps,
  ``rclk`` 154.1 and 10.5 ps; gate spread 2.0 and 0.2 ps; 97.7% gated; SLVT
  2.9%; utilization 55.4%;
* top: per-lane skew 72.3 to 78.1 ps, latest lane sink 318.9 ps; ``aclk``
  322.3 and 39.7 ps; gate spread ``aclk`` 3.1, ``lclk0`` to ``lclk3`` 9.8,
  12.7, 8.6, 3.6 ps, ``rclk`` 15.5 ps; 90.7% gated; SLVT 10.4%; channels
  5.95 to 6.14 um;
* scan flush of all 5 lane and 27 top chains, the four-state reset check on
  both RTLs and netlists, the top's equivalence job (EQUIVALENT, its bad
  case rejected), the slot model and its bad case, the gating check and its
  two mutants, and every ``check-scripts-bad`` case: passed.

Placed cells by class, top: synthesized 21,591, hold 531, setup 805, repair
814, port buffers 2,083, clock tree 637, lockup latches 36, ties 1,259 (flat
141,876). The lane's are those of ``signoff-2-0-1``.

SLVT at the top reads 10.4% (2,885 of 27,756 cells), against the 7.3%
that the record of ``signoff-2-0-1`` gives. That layout, rebuilt from commit
4a28c4b in a scratch worktree (GDS MD5 c3bf15a8, the same as in that run),
reads 10.4% as well (2,875 of 27,745) with the same script, so the 7.3% in
that record is wrong, and the change of the top's SLVT share came with the
move to 888 ps, not with this run. Most SLVT cells are inverters, buffers
and full adders that setup repair swapped. The limit is 35%.

Not run in this pass: the hand-off views, which ``make handoff`` writes and
opens afterwards from the same build.
