===========================================================================
spares-layout-1: the layouts that brought in the spares and the clock fixes
===========================================================================

These development layouts (``build/`` on the development machine, 8 threads
a layout) put the spare cells into both levels and restored lane 0's clock
margins. Each run was judged by ``make measure-lane``, ``make measure-top``
and ``make spares`` on its routed layout, and the first lane also by a whole
sign-off run. The release targets were a gate spread of at most 20 ps in
every domain and a skew across the hierarchy of at most 85 ps in every lane
(release 2.0: 24.1 ps on ``lclk0`` and 93.5 ps in lane 0).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``lane-spares-1``
     - insertion stage, spare flops meant to be tied off
     - Setup +17.6 ps in the flow's report (release 2.0: +24.5 ps). The flops' ``CLK`` was left
       open (the stage skipped clock pins with its signal filter). Sign-off:
       ``structure`` failed on 114 undriven clock pins and ``constrained`` on
       114 registers without a clock, every other check passed (``equiv``,
       ``rtl``, ``drc``, ``lvs``, ``gatesim`` and ``power`` included).
   * - ``top-spares-1``
     - the balance rule for a memory gate (delay ahead of the gate when the
       gate leads by more than a step and its region is late)
     - ``lclk0`` gate spread 2.9 ps (24.1 in 2.0), lane skews 71.8 to
       84.6 ps, ``rclk`` spread 24.2 ps. The top's spares failed the
       distance check (23.1 to 24.5 um against the 23 um then planned): the
       legalizer moved spares out of the engine's region by up to 12.2 um.
   * - ``top-spares-2``
     - no 15 ps shift on ``rclk``
     - ``rclk`` spread 26.3 ps, lane 3 skew 86.9 ps. The lanes' ``rclk``
       pins stood up to 19 ps apart: a ``BUFx12f`` moves a region by about
       two steps of the balance.
   * - ``lane-spares-2``, ``top-spares-3``
     - spare flops on the clock net of the registers around them; spares
       inside the engine's region join its group
     - ``rclk`` spread 32.1 ps, lane skews 72.5 to 83.0 ps.
   * - ``top-spares-4``
     - trimming of the lanes' pins and the top's gates by delay buffer size
     - Every gate spread 7.6 ps or less, lane skews 73.3 to 76.7 ps, setup
       +27.6 ps. The top's 83 spare flops had become RVT in the tree stage,
       before they were made don't-touch, so the spare check failed on
       counts.
   * - ``lane-spares-5``, ``top-spares-5``
     - spare flops don't-touch before the tree stage's repair
     - Spare flops kept LVT. Lane 2's skew 85.4 ps: its register files led
       their own registers by 83 ps at SS, a whole tree stage more than
       hold needed (up to 32 ps of hold left at FF).
   * - ``top-spares-6``
     - each register file's clock buffer trimmed by size to the least hold
       above the 15 ps margin
     - Every gate spread 8.0 ps or less (``rclk``), lane skews 63.5 to
       69.5 ps, register-file hold at FF 15.2 to 22.2 ps at the placement
       estimate, setup +19.7 ps in the flow's report. This is the layout of
       the release sources.

Not done in these runs: the trunk plan tables, flat timing and the
sign-off runs of the top, which the release run makes.
