==============================================
signoff-5: both levels under the outline goals
==============================================

The locked limits now bound ``die_area_um2`` by the frozen outline: 9,309 um2
for ``rce_lane`` and 65,407 um2 for ``osorno_rce``. We copied them into
``signoff/`` and ran ``signoff run signoff/rce_lane.toml -j 8``, then
``signoff run signoff/osorno_rce.toml -j 8``, at commit d1e81ab. The layouts
are those of ``signoff-4``: both levels rebuilt from the tree to the same GDS
(lane md5 5f99df83..., top c0fa011a...). Both runs ended SIGNOFF PASS, in 15
and 27 minutes.

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   figures: ... die_area_um2=9308.8 core_area_um2=8873.3 cell_area_um2=5060.4 ...
   SIGNOFF PASS rce_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=65406 core_area_um2=64276 cell_area_um2=5754 ...
   SIGNOFF PASS osorno_rce: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The lane's ``goals`` check, not applicable in ``signoff-4``, now judges the
die area (9,308.8 against 9,309 um2). Every figure of the ``record`` check lay
within 2% of ``signoff.csv``, so the file was not recorded again: setup +47.5
and +59.5 ps, hold +8.4 and +6.2 ps, power 6.89 and 86.1 mW, as in
``signoff-4``. The mutant draws and coverage are unchanged (lane 90.0%, top
93.3%; lines 99.0%, branches 97.5%).

Not checked by these runs, as in ``signoff-4``: the deck covered a sample of
windows, LVS traced metal to the cells' pins without device extraction, and
the register file has a typical view only and no layout.
