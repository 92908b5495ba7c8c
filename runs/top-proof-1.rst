=====================================================
top-proof-1: the top's routed netlist against its RTL
=====================================================

Sign-off's ``rtl`` check compares the top's routed netlist with its RTL
register by register. In ``signoff-4`` it proved 18,772 of its 19,155
compare points and left 383 register next states to 64 random runs of
20,000 cycles, which found no difference. The check's ``points.txt`` names
them, and every one is a register of the RLS engine:

.. list-table::
   :header-rows: 1

   * - registers
     - module
     - logic in front
     - undecided
   * - ``u_engine.u_q[147:1]``
     - ``rls_engine``
     - u = P x: four P entries, each times -3, -1, 0, 1 or 3, summed into
       37 bits, behind the lane select
     - 147 of 148
   * - ``u_engine.s_q[39:13]``
     - ``rls_engine``
     - s = lambda + x'u over four 37-bit terms, with its floor of 2^29
     - 27 of 30 kept
   * - ``u_engine.error_adjusted_q[17:0]``
     - ``rls_engine``
     - the error minus four weighted coefficient changes
     - 18 of 18
   * - ``u_engine.g_mult[3:0].u_mult.low_part[27:4]``
     - ``rls_mult``
     - 18 by 10 signed product
     - 96 of 112
   * - ``u_engine.g_mult[3:0].u_mult.high_part[26:4]``
     - ``rls_mult``
     - 18 by 9 signed product
     - 92 of 108
   * - ``u_engine.g_mult[0].u_apply.q[23]``, ``g_mult[1]...q[19]``,
       ``g_mult[2]...q[29]``
     - ``rls_apply``
     - addend plus or minus the shifted, clamped product
     - 3 of 148

Synthesis removed ``s_q[12:0]`` because nothing reads them, so 30 of the 43
bits of ``s_q`` are kept. The next whole sign-off run of the top, on the same
``final.def`` (equal SHA-256), listed the same 383 points.

Why the proof stops
===================

The comparison is combinational. Registers are paired by name (the
synthesis ladder in ``build/osorno_rce/synth/stages`` shows every register
kept under its name, 13 unused ones removed), and the check proved the clock
and reset of all 4,642 registers and all 4,412 macro inputs, so sequential
depth, retiming, merged registers and the SRAM read paths are not the cause.
What the 383 points share is wide arithmetic in front of the register. The
synthesis stages show the RTL's eight products (four ``rls_mult``, two
halves each) and its multi-operand sums turning into 4,063 full-adder cells
between the ``sums`` and ``cells`` stages, that is, partial products and
carry-save trees. The check reads the RTL's operators as plain chained
adders and array multipliers, so the two sides share no inner points for
sweeping, and each cone is left to one SAT call.

The sign-off run keeps the miter (``rtl/abc.aig``, 5,081 inputs, 4,549
outputs, 72,057 AND nodes, no latches) and the ABC command, with a limit of
3,000 conflicts. Its ``abc.log`` is empty and it wrote no ``abc.rest.aig``,
in ``signoff-4`` and in the later run alike, so its own ABC figures cannot be
read. We ran the same ABC commands on a copy of the miter (single thread),
then SAT alone with ten times the limit on the 355 outputs left:

.. list-table::
   :header-rows: 1

   * - conflict limit
     - outputs left after sweeping
     - proved by SAT
     - counterexamples
     - undecided
     - SAT time
   * - 3,000 (sign-off's)
     - 355
     - 0
     - 0
     - 355
     - 47 s
   * - 30,000
     - 355
     - 47
     - 0
     - 308
     - 796 s

.. code-block:: text

   Undef calls    355  (100.00 %)   Ave conf =   3001.7   Time =    46.80 sec ( 99.90 %)
   Unsat calls     47  ( 13.24 %)   Ave conf =  11061.1   Time =    39.84 sec (  5.00 %)
   Undef calls    308  ( 86.76 %)   Ave conf =  30001.7   Time =   756.44 sec ( 94.99 %)

The miter has no names, so its 355 outputs cannot be matched one to one
with the 383 registers of ``points.txt``. Ten times the conflicts settles an
eighth of them in 13 minutes, so a larger budget in the sign-off check would
not close the gap.

The equivalence job
===================

``make equivalence-top`` runs the lane's CI equivalence job on the top. The
reference is the RTL with ``rce_lane`` as a black box, the SRAMs are
compared at their pins, ``scan_en`` is held at 0 and ``scan_out`` is taken
off both sides. The job lists the six clocks, holds the six resets low for
eight cycles, and uses the top's synthesis stages as hints. It ran on 4
threads with a wall budget of one hour and 12 GB, in
``build/osorno_rce/equivalence``, on the routed netlist of ``signoff-4``
(``build/osorno_rce/final.v``, written with the ``final.def`` that
``signoff-4`` read) and the RTL at commit d1e81ab, whose files equal those
``signoff-4`` read.

.. list-table::
   :header-rows: 1

   * - compare points
     - proved
     - undecided
     - failed
   * - 813 outputs
     - 813
     - 0
     - 0
   * - 4,412 pins of the 20 macros (4 lanes, 16 SRAMs)
     - 4,412
     - 0
     - 0
   * - 102 more, the inputs of the 34 clock gates (three each)
     - 102
     - 0
     - 0

The checker answered equivalent in 12.3 s (35.6 s of CPU, 1.0 GB at
peak), and its own proof checker accepted the certificate. A second run gave
the same answer in 12.9 s. Its report says the synthesis stages served as
hints. We take it that stepping through them, one small rewrite at a time,
is what the sign-off check lacks for the arithmetic. The verdict lines are
in the tools' log excerpts.

The proof compares registers through what they drive, not one to one. The
383 engine registers are covered in that sense only, since their values
reach the lanes' coefficient pins. A variant of the job with registers
paired one to one, not part of the target, ended without an answer after
28 s: the RTL's ``s_q[12:0]`` have no partner, and it left 372 register
inputs undecided, starting with ``error_adjusted_q``. We did not pursue it.

Seen to fail
============

``make equivalence-top-bad`` copies the netlist with an inverter added at
the D input of ``u_engine.error_adjusted_q[4]``, one of the 383 registers,
and runs the same job, which passes only if the checker answers not
equivalent. It did, in 35 s, with the first difference at
``u_lane3.coef_data[23]`` after 108 frames. ``make equivalence-top
TOP_EQUIVALENCE_WALL_S=2`` ran out of its budget, answered without a result
(exit 2) and failed the target, as a time-out must.

.. list-table::
   :header-rows: 1

   * - command
     - netlist
     - answer
     - target
   * - ``make equivalence-top``
     - routed top
     - equivalent (exit 0)
     - pass
   * - ``make equivalence-top-bad``
     - one D input inverted
     - not equivalent (exit 1)
     - pass
   * - ``make equivalence-top TOP_EQUIVALENCE_WALL_S=2``
     - routed top
     - no answer, budget (exit 2)
     - fail

Not checked
===========

The job holds ``scan_en`` at 0, so shift mode is not compared, and it turns
off the rule on pulses for the six clocks, so glitches and clock crossings
are not proved. It starts from all resets low together. The lanes are boxes
here; the lane's own ``rtl`` check in ``signoff-4`` proved all of its
points. The job
is not in ``make ci``, which builds no routed top, and runs after each whole
sign-off in ``make signoff``.
