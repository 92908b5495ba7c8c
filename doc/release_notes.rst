=============================
Osorno-RCE release notes, 1.1
=============================

Release 1.1 hands off both levels of the block, ``rce_lane`` and
``osorno_rce``, routed to GDS in ASAP7 at 941 ps and signed off in both modes
(func, shift) at the slow, typical and fast corners. The RTL is that of
release 1.0. Only the layouts of both levels changed. The release layouts
are those of ``signoff-8`` (``make signoff`` at the release commit), where
both whole sign-off runs pass, the lane with 27 checks and the top with 29.
The release is tagged ``v1.1`` at commit d130439, and the
clean-checkout release run ``release-3`` rebuilds the same GDS.

Changes since 1.0
=================

* Hold is repaired with 10 ps beyond the constraints on the port paths
  alone, instead of on every path. The hand-off constraints keep their
  minimum port delays of 0.
* Scan chains are ordered on the built clock tree, and a lockup latch
  passes the bit on where a chain steps into a region clocked more than
  5 ps later (17 latches in the lane, 34 at the top). The chain lengths are
  unchanged.
* Hold repair uses the HB3 and HB4 delay cells, and the lane's input port
  buffers are HB4 delay cells where hold is short.
* The register files are clocked ahead of their launch registers as useful
  skew. The hold cells that end at their inputs fell from 892 to 7.
* The clock trunks of both levels are routed on the non-default rule
  ``clock_trunk`` (double spacing), and each ``lclkN`` trunk runs through
  the channel south of its lane.
* The RLS engine is fenced into the east column of bands 0 to 2.
* The top's placement runs without its own repair, and the router without
  its crosstalk cures.
* The hand-off SDC comes per mode and corner, with sign-off's port budgets
  written as numbers, and the SPEF is extracted as sign-off extracts it
  (record ``handoff-sdc-1``).

The main figures of the two releases, from ``make signoff`` and ``make
measure``:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``signoff-6``)
     - 1.1 (``signoff-8``)
   * - placed cells of a lane, of which hold cells
     - 30,407, 2,430
     - 28,388, 368
   * - placed cells of the top's own, of which hold cells
     - 44,374, 6,970
     - 27,532, 351
   * - placed cells of the flat block
     - 166,002
     - 141,084
   * - lane setup at SS and hold at FF (sign-off)
     - +47.5, +8.4 ps
     - +36.3, +4.1 ps
   * - top setup at SS and hold at FF (sign-off)
     - +48.7, +9.5 ps
     - +67.5, +3.7 ps
   * - flat timing, setup at SS and hold at FF
     - +29.8, +6.1 ps
     - +32.0, +4.8 ps
   * - power at TT as sign-off gives it, lane and top
     - 6.89 mW, 86.1 mW
     - 6.64 mW, 83.7 mW
   * - top with 1.2 mW for each register file
     - 53.3 mW
     - 50.7 mW
   * - static IR drop, lane and top
     - 0.20%, 0.44%
     - 0.21%, 0.44%
   * - ``lclkN`` skew per lane with the SRAM pins, latest lane sink
     - 23.7 to 34.0 ps, 336.4 ps
     - 53.6 to 73.6 ps, 334.3 ps
   * - worst gate spread
     - 19.8 ps (``rclk``)
     - 17.4 ps (``lclk1``)

The skew per lane grew because each SRAM now leads its gate's registers by
plan. Every figure stays within its limit, as the specification and the
trunk plan give them.

Hand-off items
==============

Every item is built from a clean checkout by the command beside it. ``make
handoff`` writes the views to ``build/handoff/rce_lane`` and
``build/handoff/osorno_rce`` with a ``SHA256SUMS`` list, and ``make
handoff-open`` opens each one as its user would.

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
