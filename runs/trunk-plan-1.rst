======================================
trunk-plan-1: tables of the trunk plan
======================================

``make trunk-plan`` on the routed databases of commit d1e81ab (both levels'
``final.odb``, ``final.v`` and ``final.spef``, the layouts of ``signoff-4``
rebuilt to the same GDS), copied into the checkout's ``build/``. It wrote
the tables in ``doc/trunk_plan/`` that ``doc/trunk_plan.rst`` includes. Two
sessions walked the routed databases and two timed the flat hierarchy at SS
and at FF, each with 4 threads. The target took 11 to 15 s and at most
0.95 GB, and ended without an error. A second run wrote the same tables.

.. code-block:: text

   domain          gates  SS spread  FF spread  SS insertion  FF insertion
   lclk0          1 / 17        4.1        4.0         322.0         195.2  met, met
   lclk1          1 / 17       10.2        8.0         322.3         201.4  met, met
   lclk2          1 / 17       13.7       11.2         315.5         192.7  met, met
   lclk3          1 / 17        1.8        4.9         315.8         194.8  met, met
   aclk           28 / 0        3.3        3.3         304.4         187.7  met, met
   rclk           2 / 12       20.8       14.1         296.5         180.8  met, met
   targets: gate spread 25 ps, insertion 595 ps

At SS the gate spreads and insertions equal the figures that ``make
measure`` gave for the same layouts (``top-route-2``), and every gate's
arrival equals the one in the measurement's ``gates.tsv`` to 0.01 ps. The sink counts differ by
four per lane domain, because the measurement's sink table lists each
SRAM's ``rclk`` pin twice and this run lists every pin once.

The bad case in ``tests/cases/bad_trunk`` (a 30 ps gate spread and a
600 ps insertion at SS) was rejected by ``make check-scripts-bad``:

.. code-block:: text

   FAIL lclk0: gate arrivals spread 30.0 ps at SS, over 25 ps
   FAIL lclk0: insertion 600.0 ps at SS, over 595 ps
   trunk_plan: 2 problems

Not tabulated: the typical corner, the shift mode and the early arrivals.
The arrival at a lane's clock pin itself is not timed, so the tables give
the arrival at the lane's root buffer.
