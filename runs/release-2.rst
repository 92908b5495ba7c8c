====================================================
release-2: release 1.0 from a clean checkout of v1.0
====================================================

We cloned the repository, checked out tag ``v1.0`` (commit a3cf105), and ran
with an empty ``HOME`` and a plain ``build/`` folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` rebuilt both levels from the sources, ran both whole
sign-off runs with the release bars, and then every check of the project's
own: the measurements and flat timing, the bad cases of the measurement
scripts, the scan flush and four-state reset checks with their bad cases, and
the top's equivalence job with its bad case. It ended with exit 0 in 45
minutes. ``make handoff`` then collected the views and opened each one
(``make handoff-open``), with exit 0.

.. code-block:: text

   SIGNOFF PASS rce_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS osorno_rce: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

Both reports carry ``"release": true``. Both levels' GDS came out byte for
byte as in ``signoff-6``: lane md5 5f99df83d07618ca936200057764260a, top
1dd5c53ded8ce5b8c3f9b424d991fe97, and the hand-off copies are the same files.
Every figure of both runs equals ``signoff-6``'s: setup +47.5 and +48.7 ps,
hold +8.4 and +9.5 ps, mutants 90.0% and 96.7% with the same survivors,
lines 99.0% and branches 97.5%, IR drop 0.20% and 0.44%.

The open check of the hand-off views passed for every view:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS, TT, FF (func)
     - hold at SS, TT, FF
     - views opened
   * - ``rce_lane``
     - +42.4, +173.9, +220.4 ps
     - +29.3, +16.0, +8.2 ps
     - DEF, GDS, LEF with Liberty at three corners, netlist with SDC per mode
       and SPEF per corner
   * - ``osorno_rce``
     - +17.6, +145.4, +208.0 ps
     - +28.5, +17.7, +9.5 ps
     - the same, the lanes by their hand-off Liberty

The open check times the netlists with the hand-off SDC, whose port budgets
count from the reference pins chosen in the view session, so its setup at SS
reads lower than sign-off's (+17.6 against +48.7 ps at the top). At the top
18 endpoints are unconstrained in the open check, the reset synchronizers'
first stages and the lanes' reset pins, which the constraints bound by
``set_max_delay`` alone.

Not checked here: the deck covered a sample of windows, LVS traced metal to
the cells' pins without device extraction, the register file has a typical
view only and no layout, no view was opened in a GUI, and the Liberty power
data were not read.
