=================================================================
release-8: release 2.2 from a clean checkout of commit 46fd5cd
=================================================================

We cloned the repository at commit 46fd5cd, which is tagged ``v2.2``, and
ran with an empty ``HOME`` and the clone's own ``build/`` folder, with 8
threads for the layout and sign-off:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-open-bad

``make signoff`` laid both levels out from the sources, ran both whole
sign-off runs with the release bars, and then every check of the project's
own. It ended with exit 0 in about 57 minutes, a CI run
on the same machine for part of it. ``make handoff`` took 3.7 minutes and
exited 0, and ``make handoff-open-bad`` saw every open check reject its bad
case. ``make spares``, which ``make signoff`` runs, wrote the two spare
tables equal to the committed ones (the clone's working tree stayed clean).

.. code-block:: text

   SIGNOFF PASS rce_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS osorno_rce: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports carry ``"release": true`` and an empty ``not_run``. The record
check of each passed against ``runs/signoff.csv``, which the development
sign-off runs of the same layouts had written with ``--record``. The lane's
``faults`` check saw the testbench reject ``lane_reset_ring_sync``, and the
top's its three faults, two of them rebased onto the 2.2 RTL.
``signoff/pending`` was empty. The twelve bench runs took 28.3 s (lane's
run) and 35.9 s (top's run) in sign-off's Verilator build, against the 40 s
that sign-off allows; a CI run shared the machine during the top's.

Layouts
=======

Both GDS came out byte for byte as in the development build of
``shift-mode-1``'s last layouts.

.. list-table::
   :header-rows: 1

   * - layout
     - GDS MD5
   * - lane
     - 9af70def
   * - top
     - 2fcbb18d

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup at SS, hold at FF (sign-off, func)
     - +17.5, +4.1 ps
     - +33.0, +4.0 ps
   * - setup in shift at SS (sign-off)
     - +490.3 ps
     - +332.5 ps
   * - flat timing, setup at SS and hold at FF
     -
     - func +11.6 ps, shift +255.0 ps; +4.1 ps
   * - power at TT
     - 7.07 mW
     - 86.0 mW (52.4 mW at 1.2 mW per register file)
   * - static IR drop
     - 0.18%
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
   * - timed endpoints (sign-off)
     - 36,570
     - 32,318
   * - placed standard cells
     - 28,826
     - 28,834

Against release 2.1 (``release-7``), the timed endpoints grew from 29,366
(lane) and 27,434 (top) because shift now times every register. The lane's
setup margin fell from +31.9 to +17.5 ps and its SLVT share rose from 2.8% to
7.5%, with the shift repair of ``scan_en``'s tree.

Hand-off
========

Every view, opened once, timed within 0.1 ps of sign-off in every mode and
corner, shift included, whose SDCs now clock every chain:

.. code-block:: text

   level       mode   corner      setup  sign-off     hold  sign-off
   rce_lane    func   slow        +17.4     +17.5    +16.7     +16.7
   rce_lane    shift  slow       +490.3    +490.3    +16.7     +16.7
   rce_lane    func   fast       +196.6    +196.6     +4.1      +4.1
   osorno_rce  func   slow        +33.0     +33.0    +17.1     +17.1
   osorno_rce  shift  slow       +332.5    +332.5    +17.1     +17.1
   osorno_rce  func   fast       +224.3    +224.2     +4.0      +4.0
   every view within 1.0 ps of sign-off

Not run
=======

The testbench at 0.941 ns is run by no check; there the ``aligned`` run's
step for design review T7 finds no case and fails (``defects-2-2``).
