=================================================================
release-7: release 2.1 from a clean checkout of commit 29dd33e
=================================================================

We cloned the repository at commit 29dd33e, which is tagged ``v2.1``, and
ran with an empty ``HOME`` and a ``build/`` folder outside the clone, with
8 threads for the layout and sign-off:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-open-bad

``make signoff`` laid both levels out from the sources, ran both whole
sign-off runs with the release bars, and then every check of the project's
own. It ended with exit 0 in 46.2 minutes. ``make handoff`` took 3.0
minutes and exited 0, and ``make handoff-open-bad`` saw every open check
reject its bad case.

.. code-block:: text

   SIGNOFF PASS rce_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS osorno_rce: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports carry ``"release": true`` and an empty ``not_run``. The record
check of each passed against ``runs/signoff.csv``. The lane's ``faults``
check saw the testbench reject lane mutant 15 (``lane_reset_ring_sync``,
by the ``resets`` run), and the top's its three faults. ``signoff/pending``
was empty.

Layouts
=======

Both GDS came out byte for byte as in ``release-6`` and the development
build of ``spares-layout-1`` (lane-spares-5, top-spares-6).

.. list-table::
   :header-rows: 1

   * - layout
     - GDS MD5
   * - lane
     - de0df2bc
   * - top
     - bea9f8a9

``make spares``, which ``make signoff`` runs, wrote the two spare tables
equal to the committed ones (the clone's working tree stayed clean).

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup at SS, hold at FF (sign-off)
     - +31.9, +5.9 ps
     - +25.3, +2.6 ps
   * - flat timing, setup at SS and hold at FF
     -
     - +12.0, +2.6 ps
   * - power at TT
     - 6.99 mW
     - 85.9 mW (52.3 mW at 1.2 mW per register file)
   * - static IR drop
     - 0.16%
     - 0.45%
   * - lines and branches covered
     - 99.0%, 97.5%
     - 99.1%, 97.6%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - placed cells, spares and their ties included
     - 29,090 (589 spare and tie)
     - 29,353 (664 spare and tie), flat 145,713
   * - SLVT
     - 2.8%
     - 11.9%

The project's own checks, from the log:

.. code-block:: text

   func   slow           12.0        0.0      15.1       0.0  ok      (flat timing)
   func   fast          190.6        0.0       2.6       0.0  ok
   lane 0                     7099    267.7    335.3    67.6  ok    (skew across the hierarchy, target 85)
   lane 1                     7090    223.9    293.4    69.5  ok
   lane 2                     7097    257.1    320.6    63.5  ok
   lane 3                     7106    264.1    331.2    67.1  ok
   lclk0       18      2    146.8    153.8     6.9  ok  (gate spread, target 20)
   rclk        14      5    197.7    205.8     8.0  ok
   rce_lane: all 30 checks passed                     (spares)
   osorno_rce: all 26 checks passed
   PASS pins: all 2101 signal pins as in flow/osorno_rce/pins_release_1_2.tsv
   PASS flush: 5 chains
   PASS flush: 27 chains
   PASS osorno_rce reset: no X on the control outputs in 2028 or more cycles of each running lclk and 177 rclk cycles after the first release
   PASS stop detector: 6456 checks
   PASS hand-over: 273 load edges and 211 held-set changes checked
   gating check: PASS                                  (at 0.888 ns)
   Verdict: EQUIVALENT (exit 0)                        (top's equivalence job; its bad case NOT-EQUIVALENT)

Every bad case of these checks was rejected, the spare check's lane with
one region stripped among them.

Hand-off
========

``make handoff`` copied GDS, DEF, netlist and LEF of both levels, Liberty
and SPEF at three corners, SDC for func and shift at each corner and each
level's spare table into ``build/handoff`` with their SHA-256 sums, and
opened each one in a fresh session. Every timing view read sign-off's
slack within 0.2 ps, and each spare table matched the hand-off DEF:

.. code-block:: text

   level       mode   corner      setup  sign-off     hold  sign-off
   rce_lane    func   slow        +31.9     +31.9    +24.1     +24.1
   rce_lane    func   fast       +201.0    +201.0     +5.9      +5.9
   osorno_rce  func   slow        +25.4     +25.3    +15.2     +15.2
   osorno_rce  shift  slow       +281.3    +281.5    +15.2     +15.2
   osorno_rce  func   fast       +219.8    +219.8     +2.6      +2.6
   every view within 1.0 ps of sign-off
   spares rce_lane: 589 in the table, 589 in the layout  ok
   spares osorno_rce: 664 in the table, 664 in the layout  ok

The hand-off files stay in the build folder and are not committed.

Not run here
============

The trunk plan's tables were made from the development build of the same
layouts (``make trunk-plan TRUNK_RUN=release-7``) and not again in this
build. CI ran separately on a clean clone of commit 202b546 (11 of 11, 9.5
minutes), whose changes after this commit are documents, records and the
floorplan check's handling of spare flops. The metal-only rehearsals ran
on scratch copies of these layouts (``metal-eco-rehearsal-1``). The bench
at 0.941 ns fails its ``resets`` run (design review T1), which is listed
open. Nothing in this run was waived.
