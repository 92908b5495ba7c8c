=========================================
place-2: both levels on the next lane RTL
=========================================

The lane RTL changed after ``lane-place-1``. ``make place LEVEL=rce_lane``,
``make abstract`` and ``make synth place LEVEL=osorno_rce`` were run again in
that order; only the stages whose inputs had new content ran.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane-place-1``
     - ``lane-place-2``
     - ``top-place-1``
     - ``top-place-2``
   * - synthesized cells
     - 28,253
     - 27,656
     - 21,013
     - 21,013
   * - registers
     - 7,667
     - 7,405
     - 4,642
     - 4,642
   * - die (um)
     - 138.8 x 71.3
     - 137.6 x 70.2
     - 192.9 x 331.3
     - 191.7 x 327.0
   * - placed cells
     - 30,446
     - 29,776
     - 33,870
     - 34,103
   * - utilization
     - 53.8%
     - 53.8%
     - 24.7%
     - 25.2%
   * - SLVT
     - 1.9%
     - 2.2%
     - 7.3%
     - 7.0%
   * - setup WNS / TNS (ps)
     - +32.8 / 0
     - +19.8 / 0
     - -35.2 / -35.2
     - +35.0 / 0

In the lane the worst path moved to the correlation probe, from
``u_probe.negative[11]`` to ``u_probe.group_sum[54]`` in 21 stages, 19 of them
carry cells (``FAx1``, ``MAJx2``), with +19.8 ps. The tap sum now has more
than +55 ps. The clock gate bank holds 20 gates and 58 cells in 8.3 x 3.2 um
at the core centre.

At the top the reset path of ``top-place-1`` passed with +246 ps, because
``arst_n`` was placed further east on the north edge. The bound is therefore
met or missed by the pin's place alone, and the pin should be fixed before
the clock tree round. The worst paths are now the lanes' corrected samples
to the east edge (``u_lane2`` to ``out2_sample[159]``, +35.0 ps), which cross
the 48 um SRAM column. Lane 3's output paths are not among the worst ten.

Unchecked, as before: clock tree, routing, shift mode and hold with real
clocks.
