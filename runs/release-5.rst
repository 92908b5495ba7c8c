=================================================================
release-5: release 2.0 from a clean checkout of commit 34ac847
=================================================================

We cloned the repository at commit 34ac847, which is tagged ``v2.0``, and
ran with an empty ``HOME`` and a plain ``build/`` folder outside the clone,
with 8 threads for the layout and sign-off:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release EAST_RUN=release-5 SLVT_RUN=release-5
   make handoff
   make handoff-open-bad
   make trunk-plan TRUNK_RUN=release-5
   make picture

``make signoff`` laid both levels out from the sources, ran both whole
sign-off runs with the release bars, and then every check of the project's
own. It ended with exit 0 in 45 minutes. ``make handoff`` took 3 minutes
and exited 0, and ``make handoff-open-bad`` saw every open check reject its
bad case. ``make trunk-plan`` and ``make picture`` exited 0 after them.

.. code-block:: text

   SIGNOFF PASS rce_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS osorno_rce: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports carry ``"release": true`` and an empty ``not_run``. The record
check of each passed against ``runs/signoff.csv``, and the top's ``faults``
check saw the testbench reject all three deliberate faults (release 1.1's
slot order, release 1.2's hand-over, the detector before E9).
``signoff/pending`` was empty.

Layouts
=======

Both GDS came out byte for byte as in the development run
``signoff-2-0-4``. The lane's is also that of ``signoff-2-0-1`` and
``signoff-2-0-3``.

.. list-table::
   :header-rows: 1

   * - layout
     - GDS md5
   * - lane
     - 26739f216bc8933a4391ca24b9739bfd
   * - top
     - 1042238aa8a2a007e558990745777dfc

The trunk plan's tables written here equal the committed ones, which were
made from the development build, file for file. So do the east output and
SLVT tables, apart from their run names.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup at SS, hold at FF
     - +29.5, +3.6 ps
     - +36.0, +3.1 ps
   * - power at TT
     - 6.91 mW
     - 85.6 mW (52.0 mW at 1.2 mW per register file)
   * - lines and branches covered
     - 99.0%, 97.5%
     - 99.1%, 97.6%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - placed cells
     - 28,530
     - 28,862 (flat 142,982)

The project's own checks, from the log:

.. code-block:: text

   mode   corner    setup WNS  setup TNS  hold WNS  hold TNS      (flat timing)
   func   slow           16.0        0.0      15.8       0.0  ok
   func   fast          186.0        0.0       3.2       0.0  ok
   lane 0                     6979    216.5    310.0    93.5  ok
   lane 3                     6979    225.0    295.0    70.0  ok
   rce_lane lclk              6859    228.3    252.5    24.2  ok
   lclk0       18      2    111.9    136.0    24.1  ok   (gate spread, worst)
   rclk        14      5    192.5    211.5    19.0  ok
   osorno_rce   4414 of   4881 registers gated,  90.4%  ok
   SLVT     3784  13.1%   (top; lane 2.9%)
   PASS pins: all 2101 signal pins as in flow/osorno_rce/pins_release_1_2.tsv
   PASS flush: 5 chains
   PASS flush: 27 chains
   PASS rce_lane reset: no X on the control outputs in 1341 lclk and 116 rclk cycles after the first release
   PASS osorno_rce reset: no X on the control outputs in 2028 or more cycles of each running lclk and 177 rclk cycles after the first release
   PASS stop detector: 6456 checks; stopped lanes seen after 14.23 to 21.49 ns, and 16.94 to 19.01 ns when they stop around an aclk reset
   PASS hand-over: 273 load edges and 211 held-set changes checked
   PASS engine schedule
   gating check: PASS
   trunk nets on a non-default rule: 83 of 83, wire on the rule 2256.3 of 2282.8 um

The top's equivalence job found the routed netlist equivalent to the RTL
and its bad case not equivalent. The channels (5.95 to 6.14 um) and the
lane's utilization (55.4%) passed. Every bad case of these checks was
rejected.

Hand-off
========

``make handoff`` copied GDS, DEF, netlist and LEF of both levels, Liberty
and SPEF at three corners and SDC for func and shift at each corner into
``build/handoff`` with their SHA-256 sums, and opened each one in a fresh
session. Every timing view read sign-off's slack within 1 ps:

.. code-block:: text

   level       mode   corner      setup  sign-off     hold  sign-off
   rce_lane    func   slow        +29.4     +29.5    +16.9     +16.9
   rce_lane    func   fast       +195.2    +195.2     +3.6      +3.6
   osorno_rce  func   slow        +36.1     +36.0    +15.7     +15.7
   osorno_rce  shift  slow       +233.5    +233.8    +15.7     +15.7
   osorno_rce  func   fast       +196.5    +196.5     +3.1      +3.1
   every view within 1.0 ps of sign-off

The hand-off files stay in the build folder and are not committed. The
GDS copies are the layouts' files (same md5 as above); ``SHA256SUMS`` lists
every file, beginning with top GDS 781877ed, top LEF efe0036c and lane GDS
48bc34e4.

Not run here
============

The CI checks were run separately on a clean clone (commit 65bf6ca, 11 of
11, 9.4 minutes). Nothing in this run was waived.
