=============================================================
sram-clock-1: register files clocked ahead of their registers
=============================================================

In release 1.0 each register file's clock pins hang on a buffer that taps
the net feeding the nearest leaf buffer of its memory gate's tree. The SRAM
then arrives with its launch registers or a little after them (4 to 24 ps
at SS, up to 15 ps at FF), while its inputs need 50 ps of hold. Hold repair
put 892 hold cells on 796 SRAM inputs. We traced every ``hold*`` cell of the
top's ``final.v`` through buffers to the pins it ends at, with a netlist
trace that ``scripts/hold_ends.py`` (which reads the routed DEF) has since
replaced. On the ``final.v`` of ``signoff-6`` the trace found 6,970 hold
cells in all, but 892 rather than 469 at register-file inputs: a cell counts here when any chain through it ends
at an SRAM pin. The DEF version reads 879 at register-file pins and 16
mixed on the same layout, and 176 and 2 on this run's second layout.

The specification's clock plan now derives a lead of the SRAM clock on its
gate's registers (60 ps at SS, about 25 ps at FF), and ``post_cts.tcl``
moves each SRAM buffer's input up its gate's tree after the regions are
balanced, until the lead is reached or the buffer hangs on the output of
the first buffer after the gate. The SRAM buffers became SLVT
(``CLOCK_MACRO_BUFFER``).

Before the layout runs we tried the taps on the ``signoff-6`` database with
placement parasitics, the hold cells at the SRAM inputs removed. Moving the
taps one, two and three stages up gave a worst SRAM-input hold at FF of
-10.5, -6.6 and +2.8 ps, against -25.8 ps at the release taps. Three stages
up reaches the gate's own output in lanes 0 to 2, and there the ``ICGx2``
made its registers 61 ps later at SS. One buffer per clock pin was worse,
and SLVT gave 3 ps at FF (9 ps at SS) over LVT.

Both layout runs were ``make final LEVEL=osorno_rce NUM_CORES=3``, with the
lane rebuilt by the same command from its tree stage. The lane's GDS kept
md5 ``5f99df83...``.

First attempt: SRAMs joined after balancing
===========================================

The first run joined the SRAMs only after the regions were balanced. Every
SRAM reached the highest tap, and only 74 hold cells remained at SRAM
inputs. Flat timing then failed hold at FF on the final decisions:

.. code-block:: text

   func   fast          198.9        0.0      -1.8      -9.2  FAIL
   worst  east  -1.8  lclk1  lclk1  164.6  203.0  final1_dec[49]  u_mem1.final_dec_q[49]$_DFF_P_/D

The four SRAM buffers, added after the balance, loaded the first delay
buffer below each gate and made the memory registers 13 to 21 ps later at
SS. The top's own timing did not see it, because the port reference moved
with the top's registers, but the lane's launch did not. Its lead at SS
(47 to 65 ps) was partly this move.

Second attempt: SRAMs joined before balancing, moved after
==========================================================

The SRAMs now join at the leaf level, as in release 1.0, so that the regions
are balanced with their load, and their buffers move up afterwards. The tree
log:

.. code-block:: text

   [INFO FLW-0964] u_mem0.g_tap\[0\].u_sram.u_macro: clock at 278.8 ps, 40.1 ps ahead of its registers, from clock_delay_96_net
   [INFO FLW-0964] u_mem1.g_tap\[3\].u_sram.u_macro: clock at 309.1 ps, 30.9 ps ahead of its registers, from clock_delay_98_net
   [INFO FLW-0964] u_mem3.g_tap\[2\].u_sram.u_macro: clock at 290.1 ps, 44.7 ps ahead of its registers, from clock_delay_86_net
   [INFO RSZ-0032] Inserted 3672 hold buffers.
   [INFO RSZ-0032] Inserted 256 hold buffers.

Every SRAM reached the first buffer after its gate, short of the 60 ps
lead. The figures below are flat (both levels' netlists and SPEF) unless
named otherwise, from ``make measure-top``, ``make flat-timing``, ``make
trunk-plan TRUNK_RUN=sram-clock-1`` and ``signoff run
signoff/osorno_rce.toml --only slack,electrical --out build/so_top_run2``.
Release 1.0 is ``signoff-6``'s top, counted and timed in the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - first attempt
     - second attempt
   * - SRAM lead on its gate's registers, SS
     - -24.4 to -4.1 ps
     - 47.1 to 65.2 ps
     - 30.6 to 48.2 ps
   * - SRAM lead, FF
     - -15.4 to +0.8 ps
     - 21.6 to 34.3 ps
     - 11.4 to 24.1 ps
   * - hold cells at SRAM inputs (inputs with a cell)
     - 892 (796)
     - 74 (81)
     - 177 (167)
   * - hold cells at the top
     - 6,970
     - 6,181
     - 6,184
   * - cells in the top's ``final.v``
     - 44,374
     - 44,035
     - 43,545
   * - ``lclkN`` skew per lane with SRAM pins, SS (limit 100 ps)
     - 23.7 to 34.0 ps
     - 50.7 to 68.3 ps
     - 48.7 to 67.0 ps
   * - ``lclkN`` insertion, SS (limit 595 ps)
     - 306.8 to 336.4 ps
     - 308.4 to 335.9 ps
     - 305.9 to 334.2 ps
   * - gate spread, worst domain
     - 19.8 ps
     - 19.9 ps
     - 19.9 ps
   * - read path setup, SRAM to lane port register, SS
     - +263.9 ps
     - +346.7 ps
     - +359.0 ps
   * - read path hold, FF
     - +215.1 ps
     - +183.4 ps
     - +183.7 ps
   * - SRAM input setup, SS
     - +339.7 ps
     - +296.2 ps
     - +306.0 ps
   * - SRAM input hold, FF
     - +12.4 ps
     - +13.5 ps
     - +11.7 ps
   * - flat setup (SS) and hold (FF)
     - +29.8, +6.1 ps
     - +20.2, -1.8 ps
     - +22.0, +6.7 ps
   * - top's sign-off slack, setup and hold
     - +48.7, +9.5 ps
     - +60.4, +9.3 ps
     - +49.5, +9.6 ps

The 177 remaining cells sit on the inputs with the shortest data paths:
the write data of tap 3 in every lane (111 of the 167 inputs) and of tap 2
in lane 1, the read address of tap 0, and one cell on the enables of
lane 1. The register branch
below the first buffer after the gate takes about 50 ps at FF and the SRAM
branch, a buffer at the end of a long wire driving 50 fF, about 45 ps, so
the lead stops at 11 to 24 ps at FF against the 25 ps that the derivation
asks for. Flat setup at SS fell from +29.8 to +22.0 ps.

The netlist trace exited with an error on a netlist without hold cells
and on a missing file.

The second layout routed with 0 violations and 3 overflowing gcell edges at
global route (2 in release 1.0). The top's own cell area fell from 5,750 to
5,656 um2. Sign-off's ``clocks`` group passed on it (40 of 40 items, run
alone with ``--out build/so_top_run2_clocks``), after it had been cut off
(``openroad exited with -15``) in a run together with ``slack`` and
``electrical``.

Not checked
===========

On the first attempt the ``clocks`` group also passed, but the second
layout overwrote ``final.def`` while it ran. No whole sign-off run was
made, and the shift mode, the
typical corner and power were not looked at beyond ``make flat-timing``.
The other changes of release 1.1 (hold margin, scan order, trunk rule) change
the same hold counts, and were not combined with this one.
