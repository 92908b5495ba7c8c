===========================================================
top-route-3: the top routed without placement's rebuffering
===========================================================

``make final LEVEL=osorno_rce NUM_CORES=4`` with trial c of ``top-place-3``
(placement keeps the netlist, no crosstalk buffers, the engine's region),
on the lane rebuilt from release 1.0's settings (GDS md5 5f99df83..., the
same as ``signoff-6``). Then ``signoff run signoff/osorno_rce.toml --only
slack,electrical,power -j 4 --out build/so_top_slack``. The top's GDS md5 is
94ebb7f2...

Detailed routing ended with no violation. The routed repair found nothing
to do: on extracted wires it read +36.3 ps of setup, +10.3 ps of hold and
no pin at a limit (``tools/log_excerpts.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``signoff-6``)
     - ``top-route-3``
   * - placed standard cells, top's own
     - 44,374
     - 33,543
   * - of which hold repair
     - 6,970
     - 6,328
   * - of which setup rebuffering and remapping
     - 9,342
     - 1,249
   * - of which slew, capacitance and wire length repair
     - 3,381
     - 1,180
   * - synthesized, ports, clock tree, ties
     - 21,068, 1,779, 576, 1,258
     - 20,831, 2,086, 610, 1,259
   * - flat block (4 lanes and the top's own)
     - 166,002
     - 155,171
   * - cell area, top's own
     - 5,750 um2 (25.5%)
     - 4,647 um2 (20.6%)
   * - SLVT share, top
     - 13.0%
     - 7.7%
   * - worst setup, hold at sign-off
     - +48.7, +9.5 ps
     - +71.1, +10.0 ps
   * - flat timing, worst setup (SS) and hold (FF)
     - +29.8, +6.1 ps
     - +42.4, +3.9 ps
   * - electrical (slew, load, ports)
     - pass
     - pass
   * - power at the workload (TT), sign-off's figure
     - 58.5 mW
     - 57.3 mW
   * - of which the top's own cells
     - 6.5 mW
     - 5.2 mW
   * - with 1.2 mW per register file and 6.89 mW per lane
     - 53.3 mW
     - 51.9 mW

Sign-off's slack, electrical and power groups passed. Release 1.0 recorded
86.1 mW, but the same power group run today on the layout of ``signoff-6``
(a scratch copy of the configuration with ``build/v1.0/osorno_rce`` as its
files, ``--out build/so_top_v10_power``) reads 58.5 mW, so the two layouts
are compared by today's figures. The macros take 52.0 and 52.2 mW of these,
and the top's own cells lose a fifth of their power, most of it in
combinational cells (4.65 to 3.30 mW). We did not find why the recorded
figure of release 1.0 differs.

The top's own cells come to 27,215 without hold repair, so with hold cut
to the 2,320 of release 1.1 the top would have 29,535 cells, under the
32,000 target. At 33,543 it does not meet that target yet.

Flat timing (``make flat-timing``) gains 12.6 ps of setup and loses 2.2 ps
of hold. Its worst hold path is still lane 2's ``final2_valid`` into
``u_mem2.final_valid_q``, the class of ``flat-hold-1``, now captured 23.7
ps after launch. It passes, but the thin hold at these port registers
remains, and it belongs with the hold margin and the register files' clock.

Not checked on this layout: IR drop, the clock and gate
measurements, the trunk plan, DRC and LVS of sign-off's decks, the
equivalence job and a whole sign-off run.
