=============================
Osorno-RCE release notes, 1.0
=============================

Release 1.0 hands off both levels of the block, ``rce_lane`` and
``osorno_rce``, routed to GDS in ASAP7 at 941 ps and signed off in both modes
(func, shift) at the slow, typical and fast corners. The release is tagged
``v1.0`` at commit a3cf105. Its record, ``release-2``, gives the clean-checkout
run of ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff``.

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

Timed with the hand-off netlist, SDC and SPEF of one mode and corner, each
level reads sign-off's worst setup and hold. The largest difference is at
the top in func at SS, +49.2 against +48.7 ps of setup, where the two timers'
delay calculation differs by 0.5 ps on the worst path; ``make handoff-open``
fails beyond 1 ps (record ``handoff-sdc-1``). The files of tag ``v1.0`` came
one per mode, with the SS reference pins of the view session, and timed the
top 31.1 ps short of sign-off's setup at SS.

Changes since the first sign-off
================================

* The engine drops a capture whose tag names no set sent since its lane's
  re-initialization, and a clear's zero set takes the next tag (record
  ``clears-1``). Before, a capture measured with the set from before an
  ``RLS_CLEAR`` could update the lane without adjustment. This is the only
  RTL change since the freeze, and the lane partition is unchanged.
* The specification states when an update's set takes effect at the lane,
  when each regional gate may run, and how many captures a clear costs.
* The testbench has twelve runs, among them ``clears_aligned`` and
  ``status`` (records ``clears-1``, ``mutants-1``).
* The top's routed netlist is proved against its RTL by the equivalence job
  (``make equivalence-top``, record ``top-proof-1``).

What is open is listed in the README under "Open and unchecked".
