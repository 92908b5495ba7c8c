=============================
Osorno-RCE release notes, 1.2
=============================

Release 1.2 is release 1.1 with ECO 1, a change of the RLS engine's slot
choice made on the routed top of release 1.1. A waiting capture now takes
the engine's next slot ahead of a re-initialization for ``RLS_CLEAR``, so a
clear never costs a lane that it does not name a capture. The lane
partition, its views and the top's floorplan, clock tree and trunk are
those of release 1.1. Release 1.2 is tagged ``v1.2`` at commit 53d45a2,
and its record, ``release-4``, gives the clean-checkout run of ``make
signoff SIGNOFF_FLAGS=--release`` and ``make handoff``.

Changes since 1.1
=================

* In the engine, a re-initialization for ``RLS_CLEAR`` or an ``aclk`` reset
  takes only a phase 5 in which no waiting capture can be served. The one
  at the end of a lane's own reset still goes ahead of every capture, as in
  release 1.1, because its zero set must be in use before the lane's first
  capture with ``ok`` set. The specification's Re-initialization section
  derives the new bounds, and the design review's section ECO 1 gives the
  findings of the review of the change.
* Firmware sees the difference in ``DROPS_N`` and ``UPDATES_N``. A clear
  leaves the counts of every lane that it does not name as they would have
  been, and each lane that it names loses one or two captures. In release
  1.1 a clear of lanes 0 and 1 could cost lane 3 a capture.
* The testbench checks exact counts of every lane after each clear, against
  the reference model's engine schedule, in the runs ``clears`` and
  ``clears_aligned``, with all 15 masks, a lane in reset, a stopped clock
  and a disabled lane (record ``eco1-bench-1``).
* The gating rule has a check of its own, ``make gating-check``, on the RTL
  with bound assertions over the testbench's twelve runs.
* The top's netlist took 36 cells and lost 6, all in the engine's fence; no
  other cell moved, and 79 nets were routed again (records
  ``eco1-patch-1``, ``eco1-layout-1``).

The ECO is a stage on release 1.1's routed database (``make eco1``), with
its RTL, model and testbench changes as patches in ``eco/eco1/`` that the
build applies to a copy. ``make`` still builds release 1.1's layouts from
the unchanged sources, byte for byte, and ``make signoff`` signs off the
lane, the release 1.1 top and the ECO's top.

The main figures of the two releases, from ``make signoff`` and ``make
measure``:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (``signoff-8``)
     - 1.2 (``eco1-signoff-1``, ``release-4``)
   * - placed cells of the top's own, of which ECO cells
     - 27,532, 0
     - 27,562, 36
   * - top setup at SS and hold at FF (sign-off)
     - +67.5, +3.7 ps
     - +67.1, +3.6 ps
   * - flat timing, setup at SS and hold at FF
     - +32.0, +4.8 ps
     - +32.0, +4.8 ps
   * - power at TT as sign-off gives it, top
     - 83.7 mW
     - 83.7 mW
   * - ``lclkN`` skew per lane with the SRAM pins, latest lane sink
     - 53.6 to 73.6 ps, 334.3 ps
     - 53.8 to 73.6 ps, 334.5 ps
   * - worst gate spread
     - 17.4 ps (``lclk1``)
     - 17.4 ps (``lclk1``)

Every figure stays within its limit, as the specification and the trunk
plan give them. The lane's figures are release 1.1's.

Hand-off items
==============

Every item is built from a clean checkout by the command beside it. ``make
handoff`` writes the views to ``build/handoff/rce_lane`` and
``build/handoff/osorno_rce`` with a ``SHA256SUMS`` list, and ``make
handoff-open`` opens each one as its user would and times it against the
level's sign-off report. The top's views are those of the ECO's layout
(``build/eco1``), timed against the ECO's sign-off.

.. list-table::
   :header-rows: 1

   * - item
     - files
     - command
   * - GDS of both levels (the top's with the lanes merged in)
     - ``LEVEL.gds``
     - ``make handoff``
   * - abstract LEF
     - ``LEVEL.lef``
     - ``make handoff``
   * - Liberty at SS, TT and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``make handoff``
   * - routed netlists
     - ``LEVEL.v``
     - ``make handoff``
   * - SPEF at SS, TT and FF, the same extraction as sign-off's
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``make handoff``
   * - SDC for the func and shift modes at SS, TT and FF, with sign-off's
       port budgets written as numbers
     - ``LEVEL_func_slow.sdc`` to ``LEVEL_shift_fast.sdc``
     - ``make handoff``
   * - DEF
     - ``LEVEL.def``
     - ``make handoff``
   * - constraints as written, by clock and interface
     - ``constraints/rce_lane.sdc``, ``constraints/osorno_rce.sdc``
     - (sources)
   * - trunk plan: gate locations and measured arrivals per domain
     - ``doc/trunk_plan.rst`` with ``doc/trunk_plan/``
     - ``make trunk-plan``
   * - specification with the floorplan and clock plan
     - ``doc/specification.rst``
     - (source)
   * - interface and register map
     - ``doc/interface.rst``
     - (source)
   * - integration notes
     - ``doc/integration.rst``
     - (source); its tables come from ``make flat-timing`` and ``make pins``
   * - sign-off configurations and records
     - ``signoff/``, ``runs/``
     - ``make signoff SIGNOFF_FLAGS=--release``
   * - layout picture
     - ``doc/images/osorno_rce.png``
     - ``make picture``

The SDC now comes per mode and corner. The files of release 1.0 came one
per mode, with the SS reference pins of the view session, and timed the
top 31.1 ps short of sign-off's setup at SS. Timed with the new files on
the release 1.0 layouts, each level read sign-off's worst setup and hold
within 0.5 ps (record ``handoff-sdc-1``), and ``make handoff-open`` fails
beyond 1 ps.

Release 1.1
===========

Release 1.1 is tagged ``v1.1`` at commit d130439, and its record,
``release-3``, gives the clean-checkout run. It took back the cells that
placement and repair had added in release 1.0, moved hold repair to the
port paths, ordered the scan chains on the built tree with lockup latches,
clocked the register files ahead of their registers, and put the clock
trunk on a routing rule of its own, with no change to the RTL. The same
sources still build its layouts: ``make LEVEL=rce_lane final`` and ``make
LEVEL=osorno_rce final`` give the GDS of ``signoff-8``.

Release 1.0
===========

Release 1.0 is tagged ``v1.0`` at commit a3cf105, and its record,
``release-2``, gives the clean-checkout run of ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff``. Since its first sign-off it
took one RTL change, in the engine only. A capture whose tag names no set
sent since its lane's re-initialization is dropped, and a clear's zero set
takes the next tag (record ``clears-1``). The testbench gained the runs
``clears_aligned`` and ``status`` (records ``clears-1``, ``mutants-1``), and
the top's routed netlist is proved against its RTL by the equivalence job
(``make equivalence-top``, record ``top-proof-1``).

What is open is listed in the README under "Open and unchecked".
