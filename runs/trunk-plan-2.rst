========================================================
trunk-plan-2: tables of the trunk plan after the tag fix
========================================================

The engine's tag fix (commit db8164b, record ``clears-1``) changed the top's
RTL, so the top was laid out again. The lane is unchanged (GDS md5
``5f99df83...``), and the new top's GDS has md5 ``1dd5c53d...``. We ran
``make trunk-plan TRUNK_RUN=trunk-plan-2`` on the routed databases of commit
d50298c (both levels' ``final.odb``, ``final.v`` and ``final.spef`` in
main's ``build/``), and its eight tables were committed in
``doc/trunk_plan/``.
Two sessions walked the routed databases and two timed the flat hierarchy
at SS and at FF, each with 4 threads, and the target ended without an
error. A repeat of the same recipe into a scratch folder wrote identical
tables in 12.6 s, with at most 0.95 GB in one session.

.. code-block:: text

   domain          gates  SS spread  FF spread  SS insertion  FF insertion
   lclk0          1 / 17       12.2       10.7         306.8         184.6  met, met
   lclk1          1 / 17       12.0        9.7         336.4         207.4  met, met
   lclk2          1 / 17       12.7       10.9         322.5         197.9  met, met
   lclk3          1 / 17        2.9        3.5         324.5         195.7  met, met
   aclk           28 / 0        1.6        1.9         306.5         191.3  met, met
   rclk           2 / 12       19.8       13.8         298.7         183.8  met, met
   targets: gate spread 25 ps, insertion 595 ps

At SS the gate spreads and insertions equal the figures that ``make
measure`` gave for the same layouts within ``signoff-6``, and each of the
114 gate arrivals equals the one in the measurement's ``gates.tsv`` to
0.01 ps. The sink counts differ by four per lane domain, as in
``trunk-plan-1``, because the measurement's sink table lists each SRAM's
``rclk`` pin twice. The ``make check-scripts-bad`` of ``signoff-6`` rejected
the bad case in ``tests/cases/bad_trunk`` again:

.. code-block:: text

   FAIL lclk0: gate arrivals spread 30.0 ps at SS, over 25 ps
   FAIL lclk0: insertion 600.0 ps at SS, over 595 ps
   trunk_plan: 2 problems

Against ``trunk-plan-1``
========================

.. list-table:: Gate spread and insertion at SS (ps)
   :header-rows: 1

   * - domain
     - spread, ``trunk-plan-1``
     - spread, ``trunk-plan-2``
     - insertion, ``trunk-plan-1``
     - insertion, ``trunk-plan-2``
   * - ``lclk0``
     - 4.1
     - 12.2
     - 322.0
     - 306.8
   * - ``lclk1``
     - 10.2
     - 12.0
     - 322.3
     - 336.4
   * - ``lclk2``
     - 13.7
     - 12.7
     - 315.5
     - 322.5
   * - ``lclk3``
     - 1.8
     - 2.9
     - 315.8
     - 324.5
   * - ``aclk``
     - 3.3
     - 1.6
     - 304.4
     - 306.5
   * - ``rclk``
     - 20.8
     - 19.8
     - 296.5
     - 298.7

The trunks inside the lanes are the same, since the lane was not laid out
again. At the top the ports moved and the tree builder chose new routes:

* Three clock ports moved on the west edge (``lclk0`` from y 252.7 to
  294.9 um, ``lclk2`` from 117.5 to 103.5 um, ``lclk3`` from 28.0 to
  42.1 um), and ``aclk`` and ``rclk`` moved to x 138.4 and 132.5 um on the
  north edge.
* ``lclk0`` now runs east in the north strip instead of its own band's
  channel, so no ``lclkN`` trunk uses its own channel. Its lane pin is two
  buffers from the port instead of three.
* The 43 um M5 run of ``lclk3`` is gone. Every long run at the top is on
  M6 or M7.
* ``lclk1`` has one more buffer, just north of its bank, and its SRAM gate
  ``u_clocks.u_cg_mem1.u_icg`` arrives at 180.3 ps at SS (167.0 ps before).
  Its SRAM clock pins are the latest sinks of any domain (336.4 ps).
* ``lclk0`` now has three delay buffers ahead of its ``u_cg_memN`` gate
  instead of two, as ``lclk1`` and ``lclk2`` have, and these three gates
  arrive 10 to 13 ps after the lane's gates. ``lclk3`` keeps two.
* On ``rclk`` each lane's pin now has a delay buffer ahead of it, and the
  top's ``u_clocks.u_cg_ring_held.u_icg`` has none ahead of its clock pin.
  At SS it arrives at 169.7 ps and ``u_clocks.u_cg_ring_status.u_icg`` at
  169.8 ps, against 185.8 to 189.5 ps for the lanes' gates (183.1, 166.3
  and 180.4 to 187.1 ps before).
* The top's region roots took 127 delay buffers (121 in ``release-1``),
  and ``aclk`` has 4,017 registers, four more than before. The engine's
  fix (``rls_engine.sv`` and ``rls_lane_state.sv``) is the only change to
  the RTL.

The lane's gate arrival after its pin is the same in both runs' clock tree
logs (80.6 ps on ``lclk``, 43.5 ps on ``rclk``).

Not tabulated, as in ``trunk-plan-1``: the typical corner, the shift mode
and the early arrivals. The arrival at a lane's clock pin itself is not
timed, so the tables give the arrival at the lane's root buffer. The route
descriptions in the trunk plan were written from the tables and from the
layout script's net table (wire per layer and the longest straight run of
each net). No wire was traced segment by segment.
