============================================================
signoff-6: both levels signed off after the engine's tag fix
============================================================

``make signoff`` at commit d50298c rebuilt both levels from the sources,
ran both whole sign-off runs (``signoff run signoff/rce_lane.toml -j 8``,
then ``signoff/osorno_rce.toml``), and then every check of the project's own:
the measurements, flat timing, the bad cases of the measurement scripts, the
scan flush and four-state reset checks with their bad cases, and the top's
equivalence job with its bad case. Everything passed, in 36 minutes.

The lane is unchanged (GDS md5 5f99df83...). The top was laid out again for
the engine's tag fix (``clears-1``). Its first routing left three violations
at one register file pin; the reroute step now frees the neighbors' nets
after a failed round, and the second round cleared them (commit d50298c).
The new top's GDS md5 is 1dd5c53d...

.. code-block:: text

   SIGNOFF PASS rce_lane: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS osorno_rce: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``rce_lane``
     - ``osorno_rce``
     - ``osorno_rce`` in ``signoff-5``
   * - setup slack, worst (SS)
     - +47.5 ps
     - +48.7 ps
     - +59.5 ps
   * - hold slack, worst (FF)
     - +8.4 ps
     - +9.5 ps
     - +6.2 ps
   * - flat timing, worst setup (SS) and hold (FF)
     - (with the top)
     - +29.8 ps, +6.1 ps
     - +35.2 ps, +4.0 ps
   * - lines, branches covered
     - 99.0%, 97.5%
     - 99.0%, 97.5%
     - 99.0%, 97.5%
   * - mutants caught (all, control)
     - 90.0%, 90.0%
     - 96.7%, 100%
     - 93.3%, 95.0%
   * - static IR drop (limit)
     - 0.20% (1%)
     - 0.44% (2%)
     - 0.44% (2%)
   * - power at the workload (TT)
     - 6.89 mW
     - 86.1 mW, with the four lanes
     - 86.1 mW
   * - synthesized cells (top's own)
     - 25,628
     - 21,077
     - 21,013
   * - RTL compare points left to random cycles
     - 0
     - 379 of 19,167
     - 383 of 19,155

The mutant draws ran with the twelve testbench runs. At the top only the
``lane_mem`` write pointer's reset survives (29 of 30, control 20 of 20);
the bridge's coefficient reference and the lane's ``hold_tag`` are caught, as
in ``mutants-1``. In the lane the draw caught 27 of 30: the probe's line flag
(mutant 27), which ``mutants-1`` saw proved equivalent, was left undecided
this time and survives, beside mutants 15, 22, 108 and 111. Their reasons are
in ``mutants-1``.

The project's own measurements, from the same run:

.. list-table::
   :header-rows: 1

   * - measurement
     - limit
     - measured
   * - insertion inside the lane, skew
     - 350 ps, 80 ps
     - 245.2 ps, 23.7 ps
   * - insertion from the port to a lane sink, skew per lane
     - 595 ps, 100 ps
     - 336.4 ps at most, 23.7 to 34.0 ps
   * - gate arrivals per domain across both levels
     - 25 ps
     - 19.8 ps (``rclk``), at most 12.7 ps elsewhere
   * - flops behind a regional gate
     - 85%
     - lane 97.7%, top 90.7%
   * - SLVT share
     - 35%
     - lane 1.8%, top 13.0%
   * - lane utilization
     - 70%
     - 57.0%
   * - channels between lanes
     - 12 um
     - 5.95 to 6.14 um

``make equivalence-top`` found the new top's routed netlist equivalent to its
RTL, and its bad case was found not equivalent. The scan flush passed on 5
lane chains and 27 top chains, and the reset checks passed on RTL and
netlists.

Not checked by these runs: the deck covered a sample of windows (36 of 98 in
the lane, 139 of 693 at the top), LVS traced metal to the cells' pins without
device extraction, and the register file has a typical view only and no
layout. Sign-off's power figure counts each register file twice (see the
integration notes).
