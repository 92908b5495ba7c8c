=====================================================================
signoff-2-0-4: the release sources in the development build
=====================================================================

The top's RTL changed twice after ``signoff-2-0-3``: the stop detector's
fix of design review E9 (``e9-fix-1``) and the hand-over's fix of H1 and H2
(``handover-fix-1``). The testbench of ``bench-2-0-1`` came in beside them,
and ``signoff/pending`` was emptied. We laid the top out again in the
development build (``make LEVEL=osorno_rce final views``, 9 minutes, 8
threads). The lane's sources did not change, so its stages were not redone
and its GDS stayed MD5 26739f21. The top's GDS is MD5 1042238a.

Then ``make signoff SIGNOFF_FLAGS=--release`` ran on commit 01bf011 in the
same build, in 41 minutes:

.. code-block:: text

   SIGNOFF PASS rce_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL osorno_rce (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

The top failed only the record check, because its figures had moved from
those of ``signoff-2-0-3`` in ``runs/signoff.csv``. Every check of the
project's own passed, among them the stop check and the hand-over check
with their bad cases, flat timing, the scan flush of 5 and 27 chains and the
four-state reset check with a lane clock that never runs. ``make
record-figures`` then wrote the top's new figures (commit 34ac847), and the
release run ``release-5`` started from a clean checkout of that commit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-2-0-3``
     - ``signoff-2-0-4``
   * - top setup at SS, hold at FF
     - +41.4, +3.4 ps
     - +36.0, +3.1 ps
   * - flat setup at SS, hold at FF
     - +6.3, +3.5 ps
     - +16.0, +3.2 ps
   * - top power (1.2 mW per register file)
     - 85.4 mW (51.8)
     - 85.6 mW (52.0)
   * - top synthesized cells, placed cells
     - 21,606, 28,061
     - 22,078, 28,862
   * - top SLVT share
     - 14.0%
     - 13.1%
   * - gate spread, worst
     - 16.3 ps (``rclk``)
     - 24.1 ps (``lclk0``)
   * - skew across the hierarchy per lane
     - 70.5 to 79.4 ps
     - 70.0 to 93.5 ps
   * - top coverage, lines and branches
     - not run
     - 99.1%, 97.6%
   * - top mutants, all and control
     - not run
     - 29 of 30, 20 of 20
   * - lane coverage and mutants
     - not run
     - 99.0%, 97.5%; 27 of 30, 18 of 20

Gate-level simulation ran for the first time at 0.888 ns and passed 24 of
24 runs at each level. The ``lclk0`` gate spread and lane 0's skew moved
towards their limits (25 and 100 ps) with the new top. Their cause was not
traced. Both still pass.

Before that, the top of the E9 fix alone was laid out, and sign-off's
layout checks (``--only`` without the testbench checks, out folder
``so_top_e9``) passed every group they reached before we stopped the run
for the next layout, with ``drc`` unfinished. The top with H1 and H2 as
well passed all of them (``so_top_h12``, setup +36.0 ps, hold +3.1 ps).
Neither out folder is kept.
