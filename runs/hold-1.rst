=====================================
hold-1: the hold margin on ports only
=====================================

Release 1.0 repaired hold to 10 ps past the constraints on every path
(``HOLD_SLACK_MARGIN = 10``), on top of the 10 ps hold uncertainty. The
margin covers what flat timing loses against a block timed alone, and
``flat-hold-1`` puts that loss at the ports, where the minimum port delays
count from a reference that moves between the two analyses. Inside a lane
the scan links read +8.4 ps alone and +8.6 ps flat.

We now keep the 10 ps on the port paths alone. Both constraint files take
``SDC_PORT_HOLD_MARGIN`` from the environment and lower every minimum port
delay by it. The flow sets it to 10, and sign-off, the views and the flat
sessions never see it, so they read the minimum delays of 0 as before.
``HOLD_SLACK_MARGIN`` is 0. At the top, the paths into the lanes' pins keep
the margin through the lanes themselves: each lane input was repaired
against a minimum delay of -10 ps, and the lane's views carry that delay up.

Two lane runs from synthesis to GDS decided it (4 threads, about two minutes
each). Hold cells are the ``hold*`` instances of the routed DEF, sorted by
the pins that their chains end at (``scripts/hold_ends.py``, which follows
hold cells and port buffers).

.. list-table:: Lane hold cells and sign-off slack
   :header-rows: 1

   * - run
     - hold cells
     - at SI
     - at D
     - other and mixed
     - setup SS
     - hold FF
   * - release 1.0 (``signoff-6``)
     - 2,430
     - 1,151
     - 1,270
     - 9
     - +47.5 ps
     - +8.4 ps
   * - margin on ports, first try (``build/runs/hold-1``)
     - 3,271
     - 1,425
     - 1,771
     - 75
     - +46.2 ps
     - +7.6 ps
   * - margin on ports (``build/runs/hold-2``)
     - 2,469
     - 792
     - 1,644
     - 33
     - +47.4 ps
     - +5.4 ps

The first try added cells. The repair after detailed routing still aimed at
5 ps past the constraints, on top of the ports' 10 ps, and it took 987
cells of the kit's hold-buffer family (HB1xp67 and HB2xp67) although the
don't-use list bars them. It inserted 508 cells and resized 479 (the log
lines are in ``tools/log_excerpts.rst``).

The stock route stage sets no don't-use list, and the routed repair runs
inside it. ``post_detail_route.tcl`` now sets the list before the repair.
The routed repair aims at 1 ps past 0 and leaves ends that meet that alone
(``tools/routed_repair.tcl``). Release 1.0 never showed this, because its
routed layout already met the 5 ps.

With both fixed, the scan links lost a third of their cells (1,151 to
792), while the port paths into the lane's port registers kept all of theirs
and gained some. These are the west samples into ``u_input.sample_port``
and the read data into ``g_tap[k].u_window.mem_port``. Their registers are
clocked about 24 ps (late, FF) after the early arrival of the reference
that their minimum delay counts from, so each needs about 45 ps of delay.
The repair's own choices differ between the two margins, and the D count
rose by about 370, which we did not trace further. The tree stage ends
3.9 ps past the constraints on those ends at a margin of 0 and of -0.01
alike.

Which links still needed a cell: 792 cells before 770 SI pins, spread over
every region, as the location order of the chains crosses between gates
and leaf clusters all along. ``hold-2`` takes them up.

Sign-off's slack and electrical groups passed on both layouts, and its drc
group passed on the first (``build/runs/hold-1/so``), with the 987 HB cells
in it. That counts as the first pin-access trial of those cells
(``hold-3``).
