===============================================
engine-taps6: the RLS engine at 4 and at 6 taps
===============================================

The engine was synthesized alone at the slow corner (LVT, RVT and SLVT
libraries, 2.0 ns on ``aclk``), once with ``TAPS = 4`` and once with a copy
of the package set to 6, to show that the multiplier count derived from
``TAPS`` keeps four lanes inside the capture interval at the largest legal
size. The elaboration check (four six-cycle intervals within 30 ``aclk``
cycles, and the schedule fitting ``TAPS``) accepted both sizes, and failed
as it should on a package copy with six lanes.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - multipliers
     - cells
     - registers
     - slack at 2.0 ns (synthesis estimate)
   * - 4
     - 4
     - 19,337
     - 3,628
     - +1 ps
   * - 6
     - 6
     - 32,675
     - 6,028
     - +13 ps

At 6 taps the engine grows by 69%, not by the third the first plan
expected, because the state (``P`` has 21 entries in place of 10) and the
``u = P x`` adders grow with the square of ``TAPS``. The estimate is
synthesis's own, with its wire model; neither netlist was placed. The log
lines are in the tools' log excerpts.
