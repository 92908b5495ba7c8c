=================================================================
eco1-bench-1: the patched testbench on release 1.1 and on ECO 1
=================================================================

The testbench and reference model of ECO 1 are patches
(``eco/eco1/tb.patch``, ``eco/eco1/model.patch``) that ``make eco1-src``
applies to a copy under ``build/eco1/src``, after the RTL patch. They were
written from the changed specification, not from the RTL patch. The model
runs the engine's slots for every cycle in which a clear can land and every
phase of the six-cycle count, and keeps the landings whose counts and
zero-set words all four lanes bear out. After each clear the lanes stop
after a capture, every lane's ``DROPS_N`` and ``UPDATES_N`` are read while
nothing moves, and both must equal the model's exactly. The clear runs hold
all 15 masks, the specification's three examples (the run fails if one is
not met), a clear during a lane's reset, with a lane's clock stopped, and of
a lane disabled in ``RLS_CTRL``. The bench keeps its twelve runs.

On release 1.1's RTL the patched bench fails both clear runs
(``signoff run --only design,bench`` on a copy with the release RTL)::

  fail run/test=clears: MISMATCH lane 0: lost 1 captures to the RLS_CLEAR of mask 00000001;
    the engine's schedule allows 2 to 2
  fail run/test=clears_aligned: MISMATCH lane 3: DROPS_N rose by 1 at the RLS_CLEAR of mask
    00000003, which does not name the lane; expected no loss

The second line is the specification's third example in release 1.1. The
ECO's sign-off configuration keeps this as a planted fault
(``tests/faults/eco1_release_order.patch``, which puts the release's slot
choice back into the copy) that must fail ``bench``.

On the patched RTL all twelve runs pass in the simulator and in sign-off's
bench (``signoff run signoff/osorno_rce_eco1.toml --only lock,design,bench``,
20 of 20 items, 53 s). The clear runs took 1.6 s and 2.3 s in Verilator,
against 0.9 s and 3.2 s before. The top's mutants on the patched copy caught
29 of 30 (96.7%, one survivor, the SRAM write pointer's reset, as in release
1.1) and 20 of 20 in control logic.

What the bench cannot tell apart is listed here. Landings within one slot
give the same counts and outputs, so a clear's landing is known to a slot,
not a cycle, and the examples are met through tuned ring timing (a change
of the settings handshake's timing can make the example check fail). The
model assumes that a capture with ``ok`` at 0 takes no slot, and the clear
runs keep such captures away from clears. The schedule starts from an empty
queue 240 cycles before the earliest landing.

The slot model of the specification (``make schedule-model``) passed its
120,000 cases, and ``make schedule-model-bad`` sees release 1.1's order cost
unnamed lanes a capture in 395 of 16,000.

The gating rule's check (``make gating-check``) ran the twelve runs with
bound assertions on the release sources and on the patched copy. Both show
the same three misses in the ``status`` run, each one cycle after an
asynchronous lane reset in the lane's error and capture staging regions,
and nothing else. The ECO moved no engine enable outside its period. The
lane mutants 108 (ring dirty flag) and 111 (error enable) fail the check
with their regions' properties (``make gating-check-bad``).
