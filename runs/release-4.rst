==============================================================
release-4: release 1.2 from a clean checkout of commit 53d45a2
==============================================================

We cloned the repository at commit 53d45a2, which is tagged ``v1.2``, and
ran with an empty ``HOME`` and a plain ``build/`` folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-open-bad

``make signoff`` rebuilt the lane and release 1.1's top from the sources,
then ECO 1 on that top's routed database (patched copy, synthesis, netlist
patch, layout stage, views). It ran the three whole sign-off runs with the
release bars while ECO 1's equivalence jobs and their bad cases ran beside
them, and then every check of the project's own: the measurements and flat
timing of both tops, the bad cases of the measurement scripts, the scan
flush and four-state reset checks with their bad cases, the top's
equivalence job with its bad case, the engine schedule model with its bad
case, and the gating-rule check on release 1.1's RTL, on the patched copy
and on its two bad mutants. It ended with exit 0 in 79 minutes. ``make
handoff`` collected release 1.2's views and opened each one, with exit 0 in
4 minutes, and ``make handoff-open-bad`` saw every open check reject its bad
case.

.. code-block:: text

   SIGNOFF PASS rce_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS osorno_rce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS osorno_rce_eco1: 32 passed; not applicable: antenna, rebuilt

All three reports carry ``"release": true`` and an empty ``not_run``, and
each record check passed against ``runs/signoff.csv``. ECO 1's run passed
``frozen`` (release 1.1's routed top as its start), ``faults`` (release
1.1's engine order fails the patched testbench) and ``goals``. The three
GDS came out byte for byte as before, and the hand-off copies are the same
files:

.. list-table::
   :header-rows: 1

   * - layout
     - GDS md5
     - same as
   * - lane
     - 039973a7f8a499914ac82c39f430041d
     - ``signoff-8``, ``release-3``
   * - top of release 1.1
     - aca17f2dbba8465031e2ac3e0575a0a1
     - ``signoff-8``, ``release-3``
   * - top with ECO 1 (release 1.2)
     - 866bc8512454bc4081dcfc78ff070fb1
     - ``eco1-signoff-1``

The figures equal those of ``eco1-signoff-1`` and, for the lane and
release 1.1's top, ``signoff-8``:

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top, release 1.1
     - top, ECO 1
   * - setup at SS, hold at FF (ps)
     - +36.3, +4.1
     - +67.5, +3.7
     - +67.1, +3.6
   * - power at TT (mW)
     - 6.64
     - 83.7
     - 83.7
   * - lines and branches covered (%)
     - 99.0, 97.5
     - 99.0, 97.5
     - 99.0, 97.5
   * - mutants caught, control mutants (%)
     - 90.0, 90.0
     - 96.7, 100
     - 96.7, 100
   * - cells added, removed, moved; nets rerouted
     -
     -
     - 36, 6, 0; 79

The project's own checks of ECO 1's layout gave the same tables as in
``eco1-signoff-1``: ``build/eco1/flat/summary.txt`` and every table of
``build/eco1/measure`` compare equal to that build's. The flat worst slacks
are +32.0 ps of setup at SS and +4.8 ps of hold at FF in func, and +283.1
and +4.8 ps in shift. The flush passed on all 27 chains of ECO 1's routed
netlist with the lengths of release 1.1. The reset check passed on the
patched RTL and the ECO's netlist. The equivalence job found ECO 1's routed
netlist equivalent to the patched RTL, and rejected the inverted register
input and both release 1.1 pairings, as it must.

The gating check gave the same result on both RTLs: every run of the bench
passed, every region held its rule except the three known cycles of the
run ``status`` (the lane's error region in lanes 0 and 2 for 2 cycles each,
and the capture staging region in lane 2 for 1 cycle, at an asynchronous
lane reset), which ``signoff/pending`` lists.

Every view of the hand-off read sign-off's worst slack within 1 ps
(``build/handoff/open/signoff_slack.txt``). The top's views are ECO 1's and
are compared with ECO 1's sign-off report:

.. code-block:: text

   level       mode   corner      setup  sign-off     hold  sign-off
   rce_lane    func   slow        +36.3     +36.3    +18.0     +18.0
   rce_lane    func   fast       +235.7    +235.8     +4.1      +4.1
   osorno_rce  func   slow        +67.0     +67.1    +19.9     +20.0
   osorno_rce  func   typical    +186.9    +186.4    +10.2     +10.2
   osorno_rce  func   fast       +243.8    +243.4     +3.7      +3.6
   osorno_rce  shift  slow       +349.4    +349.4    +19.9     +20.0
   every view within 1.0 ps of sign-off

Each of the lane's Liberty views is written in a session with only its own
corner loaded. In the hand-off copies, the first entries of the
clock-to-output tables run from 133.2 to 259.4 ps in the fast view against
244.6 to 462.0 ps in the slow one, so the top's fast timing does not read
the lane's slow delays.

The SHA256 list of the hand-off differs from run to run in the SPEF files,
whose headers carry the date. Not done here: a GUI view of the layouts,
DRC or LVS of the hand-off GDS outside sign-off, and a read of the Liberty
power data.
