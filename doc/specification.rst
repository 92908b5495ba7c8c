========================
Osorno-RCE specification
========================

Osorno-RCE cancels the reflection term on the four 53.125 Gb/s PAM4 receive
lanes of the 200G optical DSP (56.25 Gb/s in the 1.125 GHz speed grade of
release 2.0). It sits between the feed-forward equalizers
(west) and the MLSE detectors (east). Each lane takes 25 equalized 8-bit
samples per lane clock, subtracts the sum of ``TAPS`` sparse taps and sends
the corrected word east exactly six cycles later. A tap is a 10-bit
coefficient times the PAM4 decision from 200 to 3,200 symbols earlier. Short
delays read a flop history of the MLSE's tentative decisions, long delays
read the MLSE's final decisions back from one SRAM per tap. A shared RLS
engine on its own clock updates each lane's coefficients from a capture of
error and regressors taken once every 64 lane cycles.

The block is built in ASAP7 as two levels. The lane partition ``rce_lane``
is hardened once and placed four times (``u_lane0`` to ``u_lane3``). The top
``osorno_rce`` holds the 16 SRAMs, the SRAM pointers, the RLS engine, the
clock-stop detectors and the first node of the register ring.

Everything seen at the ports and registers is specified in the interface
document. This document gives the function, the number formats, the clocks
and resets, and the floorplan and clocking that the layout follows.

Sizes
=====

``TAPS`` is set in the package ``rce_pkg`` (planned 4, legal 3 to 6). The
lane is instantiated with no parameter override. Each tap adds one SRAM per
lane and leaves the throughput unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - first plan
     - first synthesis
     - corrected plan
     - placed in release 1.1
   * - ``osorno_rce``
     - 1
     - 16,000 of its own
     - 21,013 of its own
     - 21,000 of its own, about 150,000 placed in all
     - 27,532 of its own, 141,084 in all
   * - ``rce_lane``
     - 4
     - 21,000 each
     - 27,656 each, 7,405 registers
     - 28,000 each
     - 28,388 each

The first synthesis of both levels came out over the first plan, and
``TAPS`` stays at 4: the 16 SRAMs of the requirements are one per tap per
lane, and at 3 taps the lane would still be over its plan. So the planned
sizes are corrected instead, for these reasons.

* The error of each symbol needs the tentative decision ``Mt + 6`` cycles
  after its output word, so the corrected words wait in a 4-word line (800
  registers) that the first plan left out, and all 25 error subtractors are
  built for the probe.
* The probe keeps its regressors in an 8-stage line to meet its error.
* Each tap has setup logic (the division of the delay by 25, the source
  choice, the SRAM offset and the settle count), about 430 cells a tap.
* ASAP7's scan flops have only an inverted output, which costs an inverter
  on many register outputs.
* In the RLS engine, ``u = P x`` is built as adders for every entry (about
  2,500 cells), and the lane's state is read through 4-to-1 multiplexers of
  624 bits (about 2,000 cells).

The placed counts are standard cells without fill, decap and tap cells, as
``make measure`` counts them on the release layouts (``signoff-8``). The
lane's count includes 368 hold cells and the top's 351. Release 1.0 placed
30,407 cells in each lane and 44,374 of the top's own, 166,002 in all
(``cells-1``). Most of the difference is hold repair, and at the top also
setup and slew repair. The
counts and outlines of each run are in the run records.

Number formats
==============

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - notes
   * - sample, corrected sample
     - 8-bit two's complement, integer steps
     - symbol ``p`` of a word in bits ``[8p+7:8p]``; symbol 0 is the earliest
   * - decision
     - 2 bits, value ``2b - 3``: 00 is -3, 01 is -1, 10 is +1, 11 is +3
     - symbol ``p`` in bits ``[2p+1:2p]``
   * - coefficient ``c``
     - 10-bit signed, 4 fraction bits (steps of 1/16 sample step)
     - range -32 to +31.9375
   * - product ``c d``
     - 12-bit signed, 4 fraction bits
     - exact
   * - tap sum
     - 15-bit signed, 4 fraction bits
     - exact for up to 6 taps
   * - term
     - ``(sum + 8) >>> 4``, 11-bit signed integer
     - rounds half up
   * - reference level ``h``
     - 7-bit unsigned register
     - reference of decision ``d`` is ``d h``
   * - error ``e``
     - 10-bit signed integer, ``corrected - d h``
     - exact, never saturates
   * - regressor ``x``
     - 3-bit signed: -3, -1, 0, +1, +3
     - 0 where the decision is unusable or the tap parked
   * - probe result
     - 32-bit signed, saturating
     - sum of ``e x`` over the window
   * - RLS ``P``
     - 32-bit signed, 30 fraction bits, saturating
     - upper triangle stored
   * - RLS ``w``
     - 26-bit signed, 18 fraction bits, saturating
     - coefficient is ``w`` rounded to 4 fraction bits

The corrected sample is ``sat8(sample - term)``, where ``sat8`` clamps to -128
and 127.

Lane data path
==============

Cycle numbering
---------------

A word that is at the west port in lane cycle ``n`` is input word ``n``. It
is captured at the end of cycle ``n`` and its corrected form, output word
``n``, leaves the east output register in cycle ``n + 6``. The sample path is
the port register, four delay registers and the output register.

The tentative decisions for output word ``m`` reach the east port in cycle
``m + 6 + Mt``, and the final decisions in cycle ``m + 6 + Mf``. ``Mt`` (0 to
3) and ``Mf`` (0 to 15) are the MLSE's latencies, held in the lane's control
register. Integration must give ``Mf <= Mt + 12`` so that the two tap ranges
meet.

Tentative taps
--------------

The tentative path is five registers from port to port: the port register
(history word 0), the window, the product, the sum and the output register.
A tentative word at the port in cycle ``t`` first affects the output in
cycle ``t + 5``.

The history holds 16 words of 50 decision bits and a valid bit. In the cycle
in which the window of output word ``n`` is formed (cycle ``n + 2``), history
word ``k`` holds the tentative word for output word ``n - 5 - Mt - k``.

Tap delay and source
--------------------

A tap delay ``D`` (200 to 3,200 symbols; values outside are clamped) is split
as ``D = 25 q + r`` with ``0 <= r < 25``. Symbol ``p`` of output word ``n``
uses the decision of symbol ``25 n + p - D``. That is symbol ``p - r`` of word
``n - q`` where ``p >= r``, and symbol ``p - r + 25`` of word ``n - q - 1``
otherwise. The window therefore needs words ``n - q`` and ``n - q - 1``.

* If ``q <= 19 + Mt`` the tap reads the history (words ``q - 5 - Mt`` and
  ``q - 4 - Mt``).
* Otherwise, if ``q >= 8 + Mf``, it reads its SRAM.
* Otherwise the setting is illegal and the tap contributes nothing.

With ``Mt = 3`` the history covers delays up to 574 symbols. The SRAM covers
``25 (8 + Mf)`` up to 3,200 symbols.

SRAM taps
---------

Each lane has ``TAPS`` SRAMs of 128 rows at the top. Every lane cycle the top
writes the final word that reached the east port in the cycle before (50
decision bits, bit 50 the final valid, bits 51 to 63 zero) at its write
pointer, which advances by one row every cycle. The final word of output
word ``m`` is written at the end of cycle ``m + 7 + Mf``.

Each tap reads one row per cycle at ``write pointer - offset`` and the lane
keeps the previous row, which gives the two words of the window. The lane
drives ``offset = q - 7 - Mf`` (1 to 127) for an SRAM tap. The read of the
row for output word ``n`` happens at the end of cycle ``n``, the data is in
the lane's port register in cycle ``n + 2`` and joins the window there. A
read and a write meet on one row only for ``offset = 0``, which the lane
never drives.

Usable decisions and the fill counter
-------------------------------------

The fill counter ``F`` counts consecutive valid input words, saturating at
255. It restarts at 0 on a lane reset, on any input word with ``in_valid``
low, and on any input word at the west port while the top's ``fill_clear``
is high (a lane clock that was seen stopped, see the section on the stop
detector).

``F(n)`` is the count including input word ``n``. The decision for output
word ``m`` is usable in output word ``n`` only if its stored valid bit is set
and ``n - m < F(n)``. An unusable decision contributes 0 to the term and
gives the regressor 0. So after a reset, a gap in ``in_valid`` or a clock
restart, no decision from before it reaches a term or a capture.

Term, parking and settling
--------------------------

A tap contributes ``c d`` for each symbol, and 0 where it is parked, where
the decision is unusable, or while it settles. A tap is parked while it is
disabled or borrowed by the probe. When a tap's enable, clamped delay,
source or borrow changes, its contribution and regressors are 0 for the next
three output words; this hides the window's previous word, which was read
under the old setting. A change of ``Mt`` settles the taps that read the
history, and a change of ``Mf`` the taps that read their SRAM, because each
moves the word that such a tap reads; the other taps go on. A tap that does not
read its SRAM drives offset 1, so offset 0 is never driven.

The coefficients come from the engine through ``coef_data`` with a 2-bit tag.
A new set is loaded between two output words and is used from the next word
on, all taps at once. The tag of the set in use travels with the word to the
capture. The word at which a set takes over follows from the engine's send, as
the section on update timing gives.

Error
-----

The error of symbol ``p`` of output word ``n`` is ``e = corrected - d h``,
where ``d`` is the tentative decision for that symbol, which reaches the
port ``Mt + 6`` cycles after the output word. It is valid when input word
``n`` was valid and the tentative word's valid bit is set. ``Mt`` and ``h``
are those in the lane when it forms the error, so a word formed just before
a change of either can be measured with the new values.

Capture
-------

Capture ``i`` (from 0, counted from the release of the lane's reset) is
taken from output word ``n_i = 64 i + 63`` at symbol ``p_i = i mod 25``. Word
0 is the input word at the west port in the first lane cycle after the
lane's reset synchronizer releases. The capture holds:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - ``ok``
     - 1
     - error valid and ``F(n_i) >= 128``
   * - ``tag``
     - 2
     - tag of the coefficient set that formed output word ``n_i``
   * - ``parked``
     - ``TAPS``
     - parked mask of word ``n_i``
   * - ``x``
     - 3 per tap
     - regressor of each tap for symbol ``p_i``
   * - ``e``
     - 10
     - error of symbol ``p_i``

The capture is held unchanged for 64 lane cycles and announced by a toggle:
``cap_data`` and ``cap_toggle`` change together at the end of lane cycle
``n_i + 11``. Both reset to 0.
It is packed into ``cap_data`` as ``{ok, tag, parked, x[TAPS-1], ..., x[0],
e}``.

Correlation probe
-----------------

The probe borrows one tap's window, named in the probe register, and runs
it at the probe delay. The borrowed tap's term is zero. A measurement sums,
over ``2^L`` consecutive output words (``L`` from 4 to 15), the products
``e x`` of all 25 symbols, where ``x`` is the regressor at the probe delay
and ``e`` the error (0 where either is unusable). The sum saturates at 32
bits. A write of ``PROBE_CTRL`` with the start bit set starts a measurement.
The window's length takes the ``L`` written with the start. The
window begins at the first output word after the start has reached the
probe whose borrowed window is settled and legal, and covers ``2^L``
consecutive words. The first word of the window is therefore not fixed
relative to the ring frame, because the start crosses from ``rclk``. During
the measurement ``PROBE_HI`` and ``PROBE_LO`` show the running sum; when the
window ends the result is held and the done flag set until the next start.
With no tap borrowed the probe stays running and measures nothing.

Firmware places a tap by parking it, sweeping the probe delay, and then
loading the delay of the peak.

RLS engine
==========

One update per capture
----------------------

The engine serves one update at a time for any lane, with an initiation
interval of 6 ``aclk`` cycles: an update starts only on phase 0 of a
free-running six-cycle count. Service is oldest capture first, and captures
that arrive in one cycle go to the lower lane first. A lane whose previous
update is still writing ``P`` and ``w`` back is passed over for the next
oldest, so no update reads state that is about to change. A lane
re-initialization (see below) takes a slot only in a phase 5 in which no
waiting capture can be served, except the one at the end of the lane's own
reset. That one is served in arrival order, as a capture of its lane that
arrives in the cycle in which the engine sees the reset end.

A capture is dropped, and counted as dropped, when its ``ok`` bit is 0, or
when at its arrival the lane is not alive, is in reset, is disabled in
``RLS_CTRL``, or is being re-initialized. Captures arrive every 64 lane
cycles per lane, 56.8 ns or 28.4 ``aclk`` cycles at 0.888 ns (64 x 0.888 / 2.0
= 28.42), and four intervals take 24, so a capture is served before the next
one of its lane, with 4.4 cycles to spare (6.1 at the 0.941 ns of release 1.2).
Each capture arrives on the first ``aclk`` edge after its toggle, or one later
when a synchronizer resolves late, so one lane's arrivals are 27 to 30 cycles
apart. A capture waits at most 24 cycles from its arrival: up to 6 to the next
phase 5 that can serve it (a capture that arrives in a phase 5 waits for the
next one) and 18 for the three other lanes, each with one older capture or one
older re-initialization at the end of its reset. A lane has no capture waiting
from the end of its reset until that re-initialization has started, so the
re-initialization takes the place of the lane's capture in this budget.
Should a second capture arrive first, it replaces the first, which counts as
dropped, but the slot budget leaves no case in which that happens: the next
capture of the lane comes 27 cycles or more after the first, later than its
24th. ``UPDATES_N`` counts at the last write-back of an update.

With ``T = TAPS`` the multiplies per update are 2 for the reciprocal, ``T`` for
the gain, ``T`` for ``w`` and ``T (T + 1) / 2`` for ``P``: 20 at 4 taps. The
engine has ``ceil(multiplies / 6)`` pipelined 18 by 18 signed multipliers, and
an elaboration check stops the build if four intervals do not fit in 28
cycles, the whole ``aclk`` cycles of a capture period at 0.888 ns, for the
configured ``TAPS``.

Update timing
-------------

We count ``aclk`` edges from the first one at or after the lane clock edge on
which ``cap_toggle`` changes (edge 1). The ``aclk`` half copies the capture on
edge 5 and the engine sees it pending from edge 6. The capture arrives in the
cycle that begins on edge 5, and the slot figures below count from that cycle.
The update is chosen in the next phase-5 cycle that finds the lane eligible, and its phase 0 begins on the
edge that ends that cycle, so on edge 7 at the earliest. The engine writes the
new set and tag into the lane's bank 14 edges after the start of phase 0 and
sends them 17 edges after it, on edge 24 at the earliest. The lane must not take
a set before it is sent. In the cycle of the send the engine copies the set and
its tag into the lane's held set, which is what the lane loads, and the
crossing's toggle flips; a send that the crossing holds back (see Clock
crossings) copies and flips when it goes, and the figures below then count
from that flip.

The lane uses a sent set from output word ``c + 4`` on, where ``c`` is the lane
cycle that ends on the first ``lclkN`` edge at or after the send. When the
synchronizer resolves a cycle late it is word ``c + 5``. So the window is two
words wide, for every set the engine sends. The path is the toggle flip in
``aclk``, two synchronizer stages and a change detector in ``lclkN``, the
``coef_load`` pulse, the load register and the register of the set in use,
which the products of a word's window read one cycle after the window is
formed. The load register takes the held set two lane cycles after
``coef_load`` is registered, and the held set stays as it is until the lane
has taken it (see Clock crossings).

For example, if the send comes 0.3 ns after a lane clock edge, cycle ``c`` is
the one that ends on the next edge, 0.588 ns later, and the set first forms
output word ``c + 4``. Should the engine wait in its six-cycle count, or for
other lanes, every step moves later together. A lane clock that stops holds
the set until it runs again, and ``c`` then ends on the first edge after the
restart. That holds at each step of the path: a set whose ``coef_load`` came
before the stop is taken by the load register on the first edges after the
restart and forms the same words as with the clock running, and a set sent
while the clock is stopped follows it once the lane has taken it.

When the stop detector sees a lane come alive, after a stop or at the first
start of its clock, the ``aclk`` half sends the lane's latest set again, as
a held-back send. The lane then loads that set once more, while its fill
counter restarts. We need this for a lane clock that first runs after its
reset. Its lane half may take the last flip as its reference without a
load, and without the second send the lane would stay on its reset set.

Update arithmetic
-----------------

All values are integers; ``>>>`` is an arithmetic shift, rounding toward
minus infinity. ``P`` carries 30 fraction bits, ``w`` 18.

1. Regressors: ``x_i`` from the capture, forced to 0 for a parked tap. The
   unused codes 2, -2 and -4 count as 0.
2. Adjusted error (18-bit signed, 4 fraction bits; it cannot exceed 2^17 in
   magnitude for up to 6 taps, so it is not saturated):
   ``e' = 16 e - sum_i (c_i - c_used_i) x_i``, where ``c`` is the newest set
   written into the lane's bank, sent or still held back by the crossing,
   and ``c_used`` the set sent with the capture's tag. The error was measured
   with ``c_used``, and this brings it to the coefficients the update
   changes.
3. ``u_i = sum_j P_ij x_j`` (exact, 37 bits).
4. ``s = lambda + sum_i x_i u_i``, with ``lambda = 2^30 - 2^(30 - k)``. If
   ``s < 2^29`` it is set to ``2^29``.
5. Normalize: ``E`` is the index of the leading one of ``s``;
   ``m = s >> (E - 16)`` lies in ``[2^16, 2^17)``.
6. Reciprocal: ``r0 = RECIP[m[15:10]]`` with
   ``RECIP[i] = floor(2^23 / (129 + 2 i))``; ``t = m r0``;
   ``d = (2^33 - t) >> 16``; ``r1 = (r0 d) >> 16``.
7. Gain mantissas: ``su = max(0, L - 16)``, where ``L`` is the index of the
   leading one of ``OR_i |u_i|`` (0 if all are 0); ``um_i = u_i >>> su``;
   ``gm_i = (r1 um_i) >>> 17``.
8. Coefficients: ``w_i += shift(gm_i e', su - E + 15)``, saturated to 26
   bits, where ``shift(v, a)`` is ``v << a`` for ``a >= 0`` and ``v >>> -a``
   otherwise.
9. ``P``: for ``i <= j``, ``Q = P_ij - shift(gm_i um_j, 2 su - E + 1)``, then
   ``P_ij = sat32(Q + (Q >>> k))``. The add of ``Q >>> k`` is the division by
   lambda to first order.
10. Parked taps: ``w_i = 0``, ``P_ii = P0`` and ``P_ij = P_ji = 0`` for
    ``j != i``. A tap released after parking therefore starts from 0.
11. Send: ``c_i = sat10((w_i + 2^13) >>> 14)`` with the next tag.

``k`` (the forgetting shift, 4 to 14, ``lambda = 1 - 2^-k``) and the initial
diagonal ``P0 = 2^(30 - p)`` (``p`` 0 to 7) are ``ring_top`` registers, taken
when the update starts. The engine's copy of them returns to the reset values
of ``RLS_CTRL`` (k 8, p 2, every lane enabled) at an ``aclk`` reset, until the
next handshake round copies the register, so the re-initializations after that
reset use ``P0 = 2^28``. The six-cycle count starts at phase 0 in the first
cycle after the reset. Step 2 always finds the capture's set, because a capture
whose tag names no set sent since the lane's last re-initialization is dropped
(see below).

Re-initialization
-----------------

A lane is re-initialized at an ``aclk`` reset, at the end of the lane's own
reset, and when firmware writes its bit in ``RLS_CLEAR``: ``P = P0 I``,
``w = 0``, and no stored set counts as sent. Then the engine sends an all-zero
set, so lane and engine agree on the coefficients in use whatever the crossing
held at the reset.

Every update and re-initialization takes the tag after the last one written
into the lane's bank, whether its set was sent or not. The lane goes on with
its old set until the zero set arrives, and its captures meanwhile carry the
tag of the last set sent or of the one before, never the new tag. After the
lane's own reset the count starts again at tag 1, unless a set has been sent to
the lane, or written into its bank, since the reset ended; the zero set then
takes the tag after the last one written. Tag 1 is safe only then, because the
lane uses its reset set (all zero, tag 0) and has no older set in use. A lane
still in reset when the ``aclk`` reset ends, as at power-up, also starts at
tag 1. Otherwise an ``aclk`` reset leaves the count as it was.

A re-initialization takes an update slot of its own, and all idle lanes
waiting for one share a slot, so after an ``aclk`` reset the four lanes get their
zero sets together. A re-initialization for ``RLS_CLEAR`` or an ``aclk`` reset
takes only a phase 5 in which no waiting capture can be served, so the captures
of other lanes go first. The one at the end of a lane's own reset goes ahead of
every capture that arrives after the engine has seen the reset end, because its
zero set must be in use before the lane's first capture with ``ok`` set (see the
end of this section). The captures of other lanes that arrived before that, at
most one of each, still go first, so no capture waits more than 24 cycles.
An ``RLS_CLEAR`` of a lane that is still in reset waits like any clear, and
merges with the re-initialization at the end of the reset if that comes first.
A capture that waits when its lane's reset begins is served if its slot comes
first, and dropped at the end of the reset otherwise.

An update that has already started when its lane is cleared completes, sends
and counts. The lane is passed over until that update, or a re-initialization
that has started, has left its first two slots. An ``RLS_CLEAR`` write reaches
the engine within 200 ns after byte 3 of its frame, through the settings
handshake, and re-initializes each lane it names once. It lands in the ``aclk``
cycle after the settings copy. Writes that reach the same handshake round land
together, as one clear of both masks. A clear that lands while its lane's
re-initialization still waits merges with it. One that lands after the
re-initialization has started gives a second one, which drops captures as a
clear does. A phase 5 in the landing cycle can still choose the lane's waiting
capture, whose update then counts as one in flight.

A re-initialization drops these captures of its lane and counts each as
dropped:

* a capture still waiting for its slot when the clear lands,
* every capture that arrives from the clear until the re-initialization's slot
  ends (after an ``aclk`` reset this window lasts up to about 30 cycles),
* every later capture whose tag names no set sent since the re-initialization.

The zero set goes out 17 cycles after its slot starts, 18 after the phase 5
that chose it, and is in use at the lane within 6 lane cycles of the send (the
cycle that ends on the next lane edge, and word ``c + 5`` when the synchronizer
resolves late), 2.7 ``aclk`` cycles at 0.888 ns. A capture takes its tag 8 lane
cycles (3.6 ``aclk`` cycles) before its toggle and reaches the engine 5 to 6
cycles after the toggle. Captures that were measured with the old set therefore
still arrive until 18 + 14 x 0.444 + 6 = 30.2 cycles after the phase 5 that
chose the slot (30.6 at 0.941 ns), so in cycle 30 after it at the latest, up to
12 cycles after the slot has ended. The third rule drops them by their tag, so
no update ever uses a capture whose error was measured with a set from before
the re-initialization.

A clear costs a lane that it does not name nothing. Its re-initialization slots
take only phase 5 cycles in which no capture could be served, so every capture
still waits at most 24 cycles, behind at most one capture of each other lane.
The order among the other lanes can change by one slot (a lane whose capture
ahead was dropped is served earlier, is free earlier, and its next capture can
pass an older one), so a set can reach a lane 6 cycles later than without the
clear, but no capture is lost. That lane's ``DROPS_N`` stays as it would have
been, and its ``UPDATES_N`` counts the same updates.

The named lane pays for this with a later slot. The figures count to the
phase 5 that chooses the slot, which begins on the next edge. If the lane is
idle when the clear lands, its re-initialization is chosen within 24 cycles: up
to 6 to the next phase 5 and three slots for the other lanes' waiting captures,
at most one of each lane. If the lane has no update in flight and its capture
that arrived in cycle ``a`` still waits, that capture is dropped, and the
re-initialization is chosen at most 24 cycles after ``a``, because the captures
that go first are the ones that the waiting capture would have waited for. If
an update of the lane is in flight, let ``a`` be the arrival of that update's
capture. The re-initialization waits until the update has left its first two
slots, up to 42 cycles after ``a``, and then for the waiting captures of the
other lanes. A capture that waited long was served just after the other lanes'
captures, whose next ones arrive about 28.4 cycles after those, so the two
waits do not add up in full: the re-initialization is chosen at most 55 cycles
after ``a``. This bound comes from a model of the engine's slots (``make
schedule-model``, ``model/engine_schedule.py``), which works through 120,000
arrival patterns of the four lanes with a clear of a random mask at a random
cycle. The lanes' toggles come every 28.42 cycles (64 lane cycles of 0.888 ns;
``--lane-period`` sets another), aligned within one cycle or spread over an
interval, and each capture arrives on the first edge after its toggle or, when
the synchronizer resolves late, one edge later, so one lane's captures arrive
27 to 30 cycles apart. Its worst case at 0.888 ns was 54 cycles, one under the
bound, and no capture waited more than 24, with the clear or without it. At
0.941 ns the same model gives 55 cycles, the bound itself; release 1.2's model,
which drew each interval from 29 to 31 cycles, found 54 there.

Captures measured with the old set arrive until cycle 30 after the phase 5
that chose the slot, so a clear drops nothing that arrives later than
``a + 85``, while the lane's third capture after ``a`` arrives at ``a + 84`` or
later (three intervals of 28.42 cycles, less a cycle for each of the two
synchronizers' uncertainty). At 0.941 ns the two were ``a + 86`` and ``a + 89``,
which the arithmetic alone kept apart. At 0.888 ns it does not: the schedule
model follows the drops of every named lane, and the third capture after ``a``
came at least one cycle after the last arrival that the old set can still reach
(at least five at 0.941 ns), and no named lane lost more than two captures.
This margin of one cycle is the model's finding, not a bound that the
arithmetic gives, and is the first figure to check if the ratio changes again.
One clear therefore costs each lane it names at most two captures: a waiting
capture and the next one, or the next two after an update in flight, or the
next two of an idle lane. A capture that waits behind the lane's own update in flight arrived
at about ``a + 28`` and is one of these two.

How many a given clear costs a named lane depends on the cycle in which it
lands, which the ports do not show. The sum of ``DROPS_N`` and ``UPDATES_N``
still grows by one for every capture that arrives, and the split follows from
the sets that the lane uses: an update that completes sends a set, a dropped
capture sends none. The testbench's reference model follows each possible
landing cycle and checks the counts read back against the one that the output
words bear out, for every lane.

As an example, take the captures of all four lanes arriving in one cycle, and
let ``P`` be the phase 5 that follows. They are served in lane order in ``P``,
``P + 6``, ``P + 12`` and ``P + 18``.

* An ``RLS_CLEAR`` of all lanes that lands before ``P`` drops the four waiting
  captures, and the lanes share the re-initialization slot ``P``. The next
  captures arrive about 28 cycles after the first, after that slot has ended,
  and were measured with the old sets, so they are dropped by their tags.
* If the clear of all lanes lands while lane 2 waits behind the updates of
  lanes 0 and 1 (between ``P + 6`` and ``P + 12``), lanes 2 and 3 drop their
  waiting captures and share slot ``P + 12``. Their next captures arrive about
  28 cycles after the first, while that re-initialization is still in flight,
  and are dropped. Lanes 0 and 1 complete their updates, are re-initialized in
  ``P + 18`` and ``P + 24``, and drop their next captures. Lane 1 can lose the
  capture after next to its tag as well: it arrives 55 to 58 cycles after the
  first, and old-set captures of lane 1 arrive until ``P + 54``. So it falls
  where the first captures arrived four or more cycles before ``P``, and can
  fall where they arrived later (at 0.941 ns, with 59 to 62 cycles, only where
  they arrived five or six cycles before ``P``).
* Had the clear named lanes 0 and 1 alone, lanes 2 and 3 would be served in
  ``P + 12`` and ``P + 18`` as without the clear, and lanes 0 and 1 would share
  the re-initialization slot ``P + 24``. Their next captures arrive by ``P + 29``,
  while the re-initialization is in flight, and are dropped, and the captures
  after next can fall to their tags as lane 1's above.
  (In release 1.1 the re-initializations of lanes 0 and 1 took ``P + 18`` and
  ``P + 24`` ahead of lane 3, which waited until ``P + 30`` and lost its capture
  to its next one.)

A set that was in flight when a lane's reset began can still be loaded after
the reset ends, ahead of the all-zero set. No capture uses it, because the fill
counter holds ``ok`` at 0 for the first 128 words, so the first capture that
counts is taken from word 127, about 58 ``aclk`` cycles after the release at
0.888 ns (130 lane cycles of 0.888 ns with the reset synchronizer's; about 60
at 0.941 ns). The release counts as an arrival of the lane, so the
re-initialization is chosen within 24 cycles of it, like a capture: up to 6 to
the next phase 5 and 18 for one older capture of each other lane. An update of
the lane still in flight started in the phase 0 after the release at the latest
and has left its first two slots 18 cycles after its start, which adds nothing
to these 24. The zero set is in use about 21 cycles after the choice (18 to the
send, then up to 2.7), 45 cycles after the release, some 13 cycles (29 words)
before word 127. Had it waited like a clear for a phase 5 that no capture can
use, the captures that arrive after the release could have held it back past
word 127, and a capture measured with the stale set could have been taken.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - period
     - setup / hold uncertainty
     - clocks
   * - ``lclk0`` to ``lclk3``
     - top
     - 0.888 ns (1.125 GHz speed grade; 0.941 ns up to release 1.2)
     - 30 / 10 ps
     - lane N partition (as ``lclk``), its SRAMs, its top logic
   * - ``lclk``
     - ``rce_lane``
     - 0.888 ns (0.941 ns up to release 1.2)
     - 30 / 10 ps
     - every lane register but the ring node and its half of the
       configuration transfer
   * - ``aclk``
     - top
     - 2.0 ns
     - 60 / 10 ps
     - RLS engine, ``aclk`` halves of the crossings, stop detectors
   * - ``rclk``
     - both
     - 10.0 ns
     - 300 / 10 ps
     - register ring nodes and held configuration

All clocks are mutually asynchronous, and no generated clock is defined. The
divided lane clock of the stop detector is data, launched by an ``lclkN``
register and sampled by a synchronizer.

Resets
------

Each domain has its own reset port: ``lrst0_n`` to ``lrst3_n``, ``arst_n`` and
``rrst_n`` at the top, ``lrst_n`` and ``rrst_n`` at the lane. A reset asserts
asynchronously and is released through a two-stage reset synchronizer in its
own domain, in each level. All other registers use a synchronous reset or
none, because ASAP7 has no scan flop with an asynchronous reset. There are
three exceptions, which take their lane's synchronized reset asynchronously
and therefore stay off the scan chains, like the synchronizers: the divider
of each stop detector (see Stop detector), the register in each
``lane_bridge`` that returns the lane half's copy of the coefficient toggle
to ``aclk``, and the lane's capture toggle (``cap_toggle``). The last two are
read by ``aclk`` even while their lane clock is stopped or has not run yet,
so they need a value from the reset alone. The capture toggle must clear
while ``aclk`` still sees the lane in reset, or the ``aclk`` half would take
the change for a capture.

A reset of another domain reaches running logic only through a two-stage
synchronizer in the receiving clock, for assertion as well as release. So a
lane reset never disturbs the ``aclk`` logic that serves the other lanes in
mid-cycle.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``lrstN_n``
     - Lane N's valids, fill counter, capture counter, pointers,
       coefficients (0, tag 0) and lane-side crossing halves clear. Its sample
       path stops, so ``outN_sample`` holds the last word from before the
       reset until the words after the release reach it. Its configuration on
       ``rclk`` is kept and copied in again after the reset.
       The engine re-initializes the lane when the reset ends. A capture on
       its way when the reset is seen in ``aclk`` is served, dropped or lost
       in the crossing, by the cycle it reaches. A lost one is not counted,
       and no capture arrives while the reset lasts. The other lanes run on.
   * - ``arst_n``
     - The engine and the ``aclk`` halves clear, except the coefficient
       toggle, which clears only while the lane's reset is asserted too, as
       at power-up. Every lane is
       re-initialized and gets an all-zero set when the reset ends. Lanes go
       on with their last set until then. The stop detectors have no
       ``aclk`` reset and run on through it (see Stop detector).
   * - ``rrst_n``
     - Every ring node and the held configuration return to their defaults,
       which are then copied into each running lane (taps disabled, probe
       off). Engine settings return to their defaults.

Each reset must be held low for at least 8 ns (four ``aclk`` cycles), so
that every synchronizer that carries it to another domain sees it.

While a lane is in reset its memory logic at the top is stopped as well:
the SRAMs are neither written nor read, and the write pointer restarts when
the reset ends. The fill counter masks the rows written before. A lane in
reset counts as alive for the stop detector, so its ``fill_clear`` is not
raised by a long reset.

No port accepts a transfer while the logic behind it is in reset. Each half
of a crossing is reset by both its domains' resets. After either reset the
receiving half takes the sender's current toggle as its reference and
accepts nothing until the sender toggles again. The lane half of the
coefficient crossing loads nothing until two lane cycles after its reset
ends, by which time both registers of its change detector hold the
synchronized toggle. This also covers a lane clock that first runs after
``lrstN_n`` has risen, as at power-up with a lane clock that is not running
yet.

An ``aclk`` reset alone leaves the coefficient toggle as it is, so a load
that a stopped lane has under way still holds back the zero set that
follows the reset. Were the toggle cleared, it could equal the lane's
returned copy, and the zero set would change the held set before the lane
has taken the one before (design review H1).

Modes
-----

``func`` is the functional mode, with ``scan_en`` at 0. In ``shift`` every
clock port runs at 10 ns and ``scan_en`` is 1, which forces every regional
gate on through its test enable. Shift bounds ``scan_en`` like an
asynchronous input instead of holding it constant, so that the gates pass
the clock to the gated registers in the timer and every register is timed.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. Power and IR drop use TT.

Regional clock gating
---------------------

Each level's registers are grouped into regions, each behind one clock gate
with a registered enable. Regional gating is how the block meets its power, so
the idle periods of each region are part of its behavior. A region is idle
wherever nothing it holds may change, and its enable must then be low. Outside
the periods listed below, every enable must be low, except while the region's
own reset forces it high and in ``shift``, where the test enable holds every
gate on.

.. list-table:: Lane regions
   :header-rows: 1

   * - region
     - clock
     - runs only
   * - sample path, history
     - ``lclk``
     - while the lane is out of reset
   * - tap ``j``
     - ``lclk``
     - while tap ``j`` is enabled or borrowed, under its new setting or the
       one in use, and one cycle after
   * - tap pair, term sum
     - ``lclk``
     - while a tap of the pair runs, or any pair
   * - coefficient load
     - ``lclk``
     - in the cycle after each ``coef_load`` pulse
   * - set in use
     - ``lclk``
     - in the cycle after the coefficient load region ran
   * - tap setup
     - ``lclk``
     - for the 15 cycles of the setup sequence after a configuration copy that
       changed a setting
   * - configuration copy
     - ``lclk``
     - in the cycle after each request rise of the configuration handshake
   * - error
     - ``lclk``
     - in cycles 5 to 9 of each 64-cycle capture count, and while the probe
       waits for its start or measures
   * - capture staging, held capture
     - ``lclk``
     - once per capture, in count cycles 2 and 10
   * - probe
     - ``lclk``
     - while the probe waits for its start or measures
   * - ring registers
     - ``rclk``
     - in the cycle after a ring write to the lane
   * - transfer copy
     - ``rclk``
     - once in a handshake round that follows a ring write, and in no round
       without one
   * - status copy
     - ``rclk``
     - in the cycle after each acknowledge rise

The count cycles are those of the capture section: cycle 0 is the first lane
cycle after the lane's reset synchronizer releases. So the capture regions are
idle for 63 of every 64 cycles, and the error region for 59 while the probe is
idle.

.. list-table:: Top regions
   :header-rows: 1

   * - region
     - clock
     - runs only
   * - lane N memory (write register, pointers, SRAMs)
     - ``lclkN``
     - while lane N is out of reset
   * - lane N capture copy
     - ``aclk``
     - in the cycle that copies a capture of lane N
   * - engine settings copy
     - ``aclk``
     - once per settings handshake round
   * - held settings, status
     - ``rclk``
     - once per settings handshake round each
   * - engine slot registers
     - ``aclk``
     - in phase 5, while a capture or a re-initialization is pending or an
       update or re-initialization is in its first two slots
   * - engine pipeline and its stage registers
     - ``aclk``
     - from the start of an update or re-initialization to its last
       write-back, each stage only in the offsets that use it
   * - bank group of lane N
     - ``aclk``
     - in the offset that writes the group for an update or
       re-initialization of lane N
   * - held set of lane N
     - ``aclk``
     - in the cycle of each send to lane N and the next, and while a send to
       lane N is held back by the crossing and one cycle after; it takes a
       new value only in the cycle its toggle flips

The error region, for example, holds the delayed corrected words and the
errors, which only the capture (in count cycle 10) and the probe read. Run
outside its periods, it reloads values that nothing reads then, so the ports
and registers do not show it, only power does. The testbench sees the ports
alone, so this rule is not checked by the testbench.

Clock crossings
===============

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - capture
     - ``lclkN`` to ``aclk``
     - held 64 cycles, toggle through a two-stage synchronizer; the ``aclk``
       half copies the capture in the cycle the toggle is seen
   * - coefficients
     - ``aclk`` to ``lclkN``
     - set and tag held by the engine in the lane's held set, copied when the
       toggle flips, toggle through a two-stage synchronizer, loaded on
       ``coef_load``; the lane side's copy of the toggle returns to ``aclk``
       from the register that changes on the edge on which the lane's load
       register takes the set, two lane cycles after ``coef_load``; a set sent
       before the last toggle has returned waits for it, and then also for
       the send of a newer set already written into the bank, so the held set
       never changes before the lane has taken it and a toggle never changes
       twice while the lane clock is stopped
   * - configuration
     - ``rclk`` to ``lclk``
     - held set, request level and acknowledge level, each through a
       two-stage synchronizer; the ``lclk`` side copies the whole set when
       it sees the request rise
   * - status
     - ``lclk`` to ``rclk``
     - the same handshake; the ``lclk`` side copies its status at the request,
       the ``rclk`` side copies it when the acknowledge rises
   * - stop detector
     - ``lclkN`` to ``aclk``
     - divided lane clock through a two-stage synchronizer
   * - fill clear
     - ``aclk`` to ``lclkN``
     - the stop state asserts a reset synchronizer on ``lclkN`` asynchronously;
       the restarted clock releases it
   * - engine settings, counters
     - ``rclk`` and ``aclk``
     - the same handshake as the configuration

The configuration handshake runs continuously. With the lane clock running,
a ring write reaches the lane clock within 20 ``rclk`` cycles (200 ns) after
byte 3 of its frame. A ring write to a lane whose clock is stopped is kept
on ``rclk`` and reaches the lane when its clock runs again, so writes made
before a lane locks are never lost. Status read through the ring lags the
lane by up to the same time.

Each crossing has a ``set_max_delay -ignore_clock_latency`` bound of at most
one lane period (0.888 ns) with ``set_false_path -hold``.

Stop detector
=============

The stop detector follows the divided-clock sampling of the reference paper
on clock-generator fault detection ("A Low Overhead Fault Detection and
Recovery Method for the Faults in Clock Generators", section II.A, the
building block circuit). Each lane clock drives a divide-by-16 in ``lclkN``,
high and low for 8 lane cycles each (7.1 ns at 0.888 ns, 14.2 ns a period),
which ``aclk`` samples through a two-stage synchronizer and an edge register.
We divide by 16 rather than 2 because ``aclk`` is slower than ``lclk``; a
divide-by-2 wave at 563 MHz would alias. ``aclk`` samples each level 7.1 / 2.0
= 3.55 times, so with the clock running an edge is seen every 3 or 4 cycles,
or 2 to 5 where the synchronizer resolves one edge late and the next on time.
A count of the ``aclk`` cycles since the last edge seen, saturating at 8, is
cleared on each edge, and the lane is alive while the count is below 8: a
running lane's count reaches 4 at the most, 4 short of 8. The divider is held
at 0 while the lane's reset synchronizer at the top holds its reset, and
takes that reset asynchronously, so that it is 0 from the moment ``lrstN_n``
falls, whether the lane clock runs or not.

When the clock stops, the last edge of the divided wave came on one of the
last 8 lane edges, at most 7 lane cycles (6.2 ns) before the last one. The
first ``aclk`` edge after it (0 to 2 ns later) takes it into the first stage,
the next into the second, the next clears the count, and 8 more bring the
count to 8: the lane is seen stopped 20 to 22 ns after the last divided edge,
so 13.8 to 22 ns after the last lane edge, 7 to 11 ``aclk`` cycles (13.4 to
22 ns at 0.941 ns). On a restart the divider goes on from where it stopped, so
its next edge comes on one of the first 8 lane edges, at most 6.2 ns after the
first; it is seen and clears the count 4 to 6 ns later, so the lane is alive
again at most 12.2 ns after the first lane edge.

While a lane is not alive its ``fill_clear`` is held, so its fill counter
restarts when the clock runs again, and the engine drops its captures until
the fill has covered the 128 SRAM rows again. The stop state asserts the
``lclkN`` reset synchronizer of ``fill_clear`` at once, and the running lane
clock releases it on its second edge after the lane is alive again: on the
first two lane edges after a restart, and up to the 16th (13.3 ns after the
first), ``fill_clear`` is still high and the words at the west port restart
the fill counter.

After an ``aclk`` reset
-----------------------

The detector has no ``aclk`` reset. Its synchronizer, edge register and
count run on while ``arst_n`` is low, so an ``aclk`` reset neither clears
nor sets the count, and each lane keeps the state it had:

* a running lane stays alive, and its ``fill_clear`` stays low;
* a lane seen stopped before the reset stays stopped, with ``fill_clear``
  high, until its clock runs again;
* a lane clock that stops before or during the reset is seen stopped 13.8
  to 22 ns after its last edge, as without a reset, and its fill counter
  restarts when the clock runs again.

For example, a lane clock that stops 1 ns into a 20 ns ``aclk`` reset and
runs again 12 ns after ``arst_n`` rises has been stopped for about 31 ns. It
is seen stopped 15 to 23 ns after ``arst_n`` falls, and ``fill_clear`` is
high on the first two edges of the restarted clock. Only a stop shorter than
13.8 to 22 ns can go unseen, with or without an ``aclk`` reset. Up to the fix
of design review E9 the count was cleared while the ``aclk`` reset
synchronizer held the reset, so such a lane was never seen stopped, however
long the reset.

The count needs no reset of its own. A running lane clears it on its next
divided edge, a stopped lane's count saturates at 8, and a lane in its own
reset holds it at 0, so that the lane counts as alive (see Resets). That is
also how the count gets its first value at power-up, when every reset is
asserted.

The divider's asynchronous reset matters for a lane whose clock never runs
after the power-up reset. Its divider is 0 from the reset on, so the count
starts once the release of ``lrstN_n`` has crossed into ``aclk`` and reaches
8 on the tenth ``aclk`` edge after ``lrstN_n`` rises, 18 to 20 ns later
(19.0 ns in ``e9-fix-1``). ``fill_clear`` is then asserted and stays high. A
divider reset on lane clock edges alone would stay unknown in such a lane.
The RTL simulation hides that, since it takes the ``else`` branch of an
unknown condition and counts on, but in the netlist the count and
``fill_clear`` stay unknown.

``make stop-check`` (``tests/stop``) checks these figures on the RTL:

* lane 1 stopped at each of the 16 phases of its divider and restarted;
* ``aclk`` resets of 20.4 and 200.4 ns with lane 1 stopped and seen stopped
  before them, and the other lanes running;
* four ``aclk`` resets in which lane 2 stops 4 ns before the reset, or 1,
  8 or 50 ns into it, and runs again 6 to 15.5 ns after ``arst_n`` rises;
* in a second run, lane 0 reset for 40 to 100 ns while ``lclk0`` is stopped
  after an odd number of captures, and ``lclk0`` idle at power-up with its
  capture toggle at 1, where ``DROPS_0`` plus ``UPDATES_0`` must grow by
  exactly the captures that arrived.

The running lanes and the stopped lane 1 are checked on every ``aclk``
cycle, and lane 2 must be seen stopped with the latency above and have
``fill_clear`` high on the first two edges of its restarted clock. ``make
reset-check`` runs the top once more with ``lclk3`` never running, in the RTL
and in the netlist, and lane 3's ``fill_clear`` must be high from 30 ns after
the release.

Register ring
=============

The ring is a byte-wide daisy chain on ``rclk``: ``ring_in`` enters
``ring_top``, passes ``u_lane0`` to ``u_lane3`` and leaves as ``ring_out``.
Each node adds exactly one ``rclk`` cycle. The frame and registers are in the
interface document.

Floorplan and clock plan
========================

The block is a rectangle 202.716 um wide and 322.650 um tall (1.59 to 1),
with the four lanes stacked north to south and ``u_lane0`` at the top. A 20
um strip along the north edge holds the ring node and the gate banks of
``aclk`` and ``rclk``. East of the lanes runs a column in which each lane's
four SRAMs stand in a row, two mirrored pairs level with the upper half of
the lane, with the lane's memory and crossing logic in the gaps around them.
The RLS engine is fenced into the column below the SRAM rows of bands 0 to 2.
Samples enter each lane
straight from the west edge, and the corrected samples and decisions pass
the east column below the SRAM row of their band. Every lane sits in the
same orientation, so one hardened layout serves all four.

Unless another run is named, the figures below were measured on the
release 1.1 layouts of both levels, which ``signoff-8`` signed off. The
clock plan gives release 2.0's figures where its clock changed them. Figures
of release 1.0 (``signoff-6``) are given only beside them, for comparison.
The register file has a typical view only, so every figure that includes an
SRAM path or the SRAM power is an estimate.

Outline
-------

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core (um)
     - core area (um2)
   * - ``rce_lane``
     - 134.676 x 69.120
     - 9,308.8
     - 132.516 x 66.960
     - 8,873.3
   * - ``osorno_rce``
     - 202.716 x 322.650
     - 65,406.3
     - 200.556 x 320.490
     - 64,276.2

The lane's core is sized by ``flow/common/size_die.tcl`` from the frozen
netlist (25,628 cells), with each of its 7,181 flops counted as its scan
twin because the scan flops are swapped in after the floorplan. That gives
4,612.4 um2 of cells, and at the 52% starting utilization a core of
4,612.4 / 0.52 = 8,870.0 um2. At two to one the height is
sqrt(8,870.0 / 2) = 66.60 um, which is rounded up to an even number of
0.27 um rows (248 rows, 66.960 um). The width is then 8,870.0 / 66.960 =
132.47 um, rounded up to whole 0.054 um sites (2,454 sites, 132.516 um).
The die adds 1.08 um on every side (20 sites, 4 rows). The core starts at
4,612.4 / 8,873.3 = 52.0%, and after the tree, repair and hold buffers the
cells fill 55.2% of it (limit 70%), against 57.0% in release 1.0.

We chose two to one because of the top. The requirements ask for a block
about 1.5 times as tall as wide with the lanes stacked, and the lane's shape
sets that ratio almost alone, since the north strip, the channels and the
east column add fixed amounts. With the parts in the next table, the same
lane area gives these top outlines, before rounding to rows and sites:

.. list-table::
   :header-rows: 1

   * - lane width over height
     - lane die (um)
     - top die (um)
     - top height over width
   * - 1.5 to 1
     - 117.5 x 79.1
     - 185.5 x 362.4
     - 1.95
   * - 2 to 1
     - 135.4 x 68.8
     - 203.4 x 321.2
     - 1.58
   * - 2.5 to 1
     - 151.1 x 61.7
     - 219.1 x 293.1
     - 1.34
   * - 3 to 1
     - 165.3 x 56.5
     - 233.3 x 272.3
     - 1.17

Two to one is the round ratio nearest to 1.5. It also leaves each lane a
69 um east edge for its 558 east pins (one pin per 124 nm over two layers of
48 and 64 nm pitch), and the sample path crosses the 132 um of the lane in
its six cycles with room to spare.

The top's outline is the sum of its parts, which ``plan.tcl`` sets and
``flow/osorno_rce/size_die.tcl`` adds up from the lane and SRAM LEF:

.. list-table::
   :header-rows: 1

   * - part
     - size (um)
     - reason
   * - west gap
     - 4.0
     - The west pins face the lane's own pins straight across, so only the
       port buffers stand here, with the branch buffer of each ``lclkN``
       trunk beside its port.
   * - lane
     - 134.676
     - The lane die.
   * - column gap
     - 10.0
     - The lane's read-data pins and the first SRAM's pins face each other
       here. Every SRAM input needs hold buffers beside its pin, and at 4
       and 8 um these buffers crowded the pin edges until the global route
       overflowed (``top-route-1``, trials 1 to 6).
   * - SRAM pairs
     - 2 x (2 x 8.36 + 0.2)
     - Two pairs of 8.36 um macros. Twins of a pair stand 0.2 um apart or
       more, because at 10 nm their obstructions broke the spacing rules on
       M1 to M3.
   * - SRAM channel
     - 10.0
     - The inner pins of both pairs face this channel, with their hold
       buffers and the bus wiring. It was 6 um until trial 6 of
       ``top-route-1``.
   * - east gap
     - 8.0
     - The pins of the easternmost SRAM face it, and the east port buffers
       stand here.
   * - width of the core
     - 200.516, so 200.556
     - Rounded up to whole sites (3,714).
   * - north strip
     - 20.0
     - The ring node with the ``aclk`` and ``rclk`` gate banks. It was
       sized for the RLS engine too, which does not fit (see below).
   * - lane bands
     - 4 x (69.12 + 6.0)
     - Each lane with a channel to its south.
   * - channels
     - 6.0
     - The trunk of ``lclkN`` leaves its branch buffer in the west gap and
       runs east through the channel south of the lane to the band's gate
       bank. The lanes' north pins (ring, scan, ``rclk``) face the channel
       above them. With the 1 um macro halos 4 um of rows remain, and the
       limit is 12 um.
   * - height of the core
     - 320.48, so 320.490
     - Rounded up to whole rows (1,187).

The die adds 1.08 um on every side, as for the lane. The measured channels
are 5.95, 6.14 and 5.95 um, because each lane stands on the row grid. The
top's own logic does not size the block. The core less the macros leaves
64,276.2 - 41,729.6 = 22,546.6 um2, and the top's 4,132.9 um2 of placed
cells fill 18.3% of it. In release 1.0 they took 5,750.2 um2, or 25.5%.

The engine's region
-------------------

The RLS engine is the top's largest part. Tracing the fan-in of its
registers through the netlist gives 18,590 of the top's 21,077 synthesized
cells, with 3,058 um2 after the scan swap. Its nets lead to the ring
node (446 nets, the settings), to the four bridges (44 to 62 nets each, the
captures and coefficient sets), and to little else. The north strip offers
20 um x 200.6 um = 4,011 um2, which the ring node and the two gate banks
share. The engine would fill about 80% of it and stretch 200 um from end to
end, so the strip cannot hold it.

The bridges stand in the column gap beside their lanes, one per band, and
the ring node stands at the north end of the column. The engine therefore
belongs in the east column, and towards its north end. In each band the
column below the SRAM row is free (the register files take the upper 33.6
um), so ``flow/osorno_rce/engine_region.tcl`` fences the engine into the
column of bands 0 to 2. Each box runs from 2 um east of the lane to the east
end of the SRAM row, and from the lane's bottom row to 1 um below the SRAMs.
The gate bank of ``lclkN`` stands in the middle of band N's box, so each box
is cut into the parts below and above the bank's rows. Band 0 thus gets the
boxes x = 141.764 to 194.336 um, y = 232.740 to 249.480 um and 251.100 to
267.030 um, and bands 1 and 2 the same 75.06 and 150.39 um lower. The six
boxes hold 5,153 um2, so the engine starts at 59% of its region. Bridge 3
is one band below the region. Its ``aclk`` copies of the captures reach the
engine as ordinary ``aclk`` paths with the 2.0 ns period, and the
coefficient sets travel up to about 310 um to lane 3's pins under the 888
ps bound of the crossing, so band 3 costs wire but no cycle.

The fence is inclusive. The engine's cells must stay inside, while repair
and clock buffers and the memory logic may stand there too. It leaves the
east gap to the east port buffers, and the column gap and the SRAM channel
beside the register files to their hold buffers and the memory logic. The
clock gates of the ``aclk`` gate bank, which belong to the engine, stand
with their enable registers in the bank in the north strip. In the first
build with every change of release 1.1 (``signoff-7``), 3,634 engine cells
stood in the six boxes, which were 61.5% full with them and the 15,979
other cells there. In release 1.0 only 2,273 engine cells stood
in these boxes, because the placer spread the engine from band 0 to band 2
around the SRAM rows and into the north strip (``top-place-3``). The fill
was not read again on the layouts of ``signoff-8``, whose top has the same
settings.

Macro placement
---------------

``flow/osorno_rce/macros.tcl`` finds the lanes by the digit of their name
and each SRAM by the lane pin (``mem_rdata``) that its read data drives, so
the tap order follows the netlist. Lane N is placed at the west gap, N
bands below the north strip, in orientation R0. Its four SRAMs stand with
their top edge level with the lane's top edge, so they take the upper 33.6
um of the 69.12 um band and leave the lower part to the east ports.

From west to east the SRAMs of a band are tap 0 (R0), tap 1 (MY), tap 2 (R0)
and tap 3 (MY). The register file has all its pins on one edge, the west
edge in R0. Mirroring the second of each pair turns its pins east, so tap 0
faces the lane's read-data pins across the column gap, taps 1 and 2 face
each other across the channel, and tap 3 faces the east gap. Every pin edge
thus faces its hold buffers and its bus, and no pin edge backs onto
another macro.

The SRAM is 8.36 um wide, which is no whole number of 0.054 um sites, so
each macro is placed on the first site after the one before it. Then the
M5 track rule applies. The M5 tracks lie at 12 nm plus a multiple of 48 nm,
and a site step moves an edge by 6 nm against them, so eight steps reach
every offset. The script moves the macro east by sites until the nearest M5
track outside its pin edge is 12 to 18 nm away for a west edge, or 4 to 28
nm for an east edge. These are the offsets of the placements that routed
cleanly. Where that track was 24 or 36 nm outside a west edge, the router
left hundreds of spacing faults at the pin access vias (``top-route-1``,
trials 8 and 10). In band 0 this placed the SRAMs at x = 150.120, 158.760,
177.336 and 185.976 um, so the measured column gap is 10.36 um, the pair
gaps 0.28 um, the channel 10.22 um and the east gap 7.30 um. Every macro is
then locked, with a 1 um halo kept free of rows.

Pins
----

Pins sit on the edge that faces their neighbor. The lane's pins are placed
by ``flow/rce_lane/pins.tcl`` and the top's by ``flow/osorno_rce/pins.tcl``,
which keeps each lane's ports in that lane's band. From release 2.0 the
top's hook then puts every pin exactly where release 1.2 has it, layer and
shape, from ``flow/osorno_rce/pins_release_1_2.tsv``, so that the speed
grade is a drop-in, and ``make pins-check`` compares the routed top with
that table. Pins on the west and east edges use the horizontal layers M4 and
M6, and pins on the north edge the vertical ones (M5 in the lane, M5 and M7
at the top). The counts below were taken from the LEF views
(``build/*/abstract/*.lef``) of the release layouts with
``scripts/lef_pins.py``.

.. list-table:: ``rce_lane``
   :header-rows: 1

   * - edge
     - interface
     - pins
     - M4
     - M5
     - M6
   * - west
     - ``in_sample``, ``in_valid``
     - 201
     - 107
     -
     - 94
   * - west
     - ``lclk``, ``lrst_n``
     - 2
     - 1
     -
     - 1
   * - east, upper 58%
     - ``mem_rdata``
     - 204
     - 121
     -
     - 83
   * - east, upper 58%
     - ``mem_offset``
     - 28
     - 17
     -
     - 11
   * - east, lower 42%
     - ``out_sample``, ``out_valid``
     - 201
     - 115
     -
     - 86
   * - east, lower 42%
     - ``tent_dec``, ``tent_valid``
     - 51
     - 31
     -
     - 20
   * - east, lower 42%
     - ``cap_data``, ``cap_toggle``
     - 30
     - 18
     -
     - 12
   * - east, lower 42%
     - ``coef_data``, ``coef_tag``, ``coef_load``, ``fill_clear``
     - 44
     - 22
     -
     - 22
   * - north
     - ``ring_in``, ``ring_out``
     - 18
     -
     - 18
     -
   * - north
     - ``rclk``, ``rrst_n``
     - 2
     -
     - 2
     -
   * - north
     - ``scan_in``, ``scan_out``, ``scan_en``
     - 11
     -
     - 11
     -

The lane has 792 signal pins: 203 west, 558 east and 31 north. The memory
pins take the upper part of the east edge (30.3 to 64.2 um), beside the
SRAM row of the band, and the data pins the lower part (2.2 to 28.9 um).
The south edge has no pins.

.. list-table:: ``osorno_rce``
   :header-rows: 1

   * - edge
     - interface
     - pins
     - M4
     - M5
     - M6
     - M7
   * - west
     - ``inN_sample``, ``inN_valid``, 201 a lane
     - 804
     - 568
     -
     - 236
     -
   * - west
     - ``lclkN``, ``lrstN_n``
     - 8
     - 1
     -
     - 7
     -
   * - east
     - ``outN_sample``, ``outN_valid``, 201 a lane
     - 804
     - 532
     -
     - 272
     -
   * - east
     - ``tentN_dec``, ``tentN_valid``, 51 a lane
     - 204
     - 122
     -
     - 82
     -
   * - east
     - ``finalN_dec``, ``finalN_valid``, 51 a lane
     - 204
     - 116
     -
     - 88
     -
   * - north
     - ``ring_in``, ``ring_out``
     - 18
     -
     - 15
     -
     - 3
   * - north
     - ``aclk``, ``rclk``, ``arst_n``, ``rrst_n``
     - 4
     -
     - 1
     -
     - 3
   * - north
     - ``scan_in``, ``scan_out`` (27 chains), ``scan_en``
     - 55
     -
     - 32
     -
     - 23

The top has 2,101 signal pins. The east edge carries 4 x (201 + 51 + 51) =
1,212 of them, against the "about 1,200" of the requirements. Each lane's
303 east pins lie in its band below the SRAM row (234.6 to 265.9 um in band
0), so their wires pass the column beside the SRAMs and leave M6 over the
SRAMs to the read buses. Before ``top-route-1`` trial 4 half of them crossed
the SRAMs on M6, the only horizontal layer there, and the route overflowed.
Each lane's 203 west pins lie straight across from the lane's own west
pins.

Power grid
----------

Both levels use the same rails and lower straps, so the lane's grid
continues the top's. The top adds M7, which crosses the lanes and connects
to their M6 straps, the lane's power pins.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
     - levels
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54 (VDD and VSS each)
     - both
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.12
     - 5.4
     - both
   * - M6
     - horizontal straps, 0.096 um apart, the lane's power pins
     - 0.288
     - 5.4
     - both
   * - M7
     - vertical straps, 0.128 um apart, the top's power pins
     - 0.544
     - 10.8
     - top
   * - M5 over the SRAMs
     - straps on the SRAMs' M4 rails
     - 0.12
     - 2.16
     - top

The lane has 13 VDD and 14 VSS straps on M6 across its full width. At the
top each lane is a macro grid of its own, and every M7 strap that crosses a
lane strap gets a via there, about 12 per lane strap. The SRAMs get M5
straps at 2.16 um over their M4 rails, which connect to the top's M6 straps.
The lanes' and the SRAMs' grids keep a 1 um halo. The M6 to M7 vias use a
cut pitch of 0.078 um, because the default via array broke the via spacing
rule.

The static IR limit is 3% of 0.7 V on each rail, and the drops of the two
levels add. We give the lane 1% and the top 2%, because the top's grid
carries the current of the whole block (83.7 mW at TT in ``signoff-8``,
which counts each SRAM both by its model's power tables and at 1.2 mW) and
the lane's only its own (6.64 mW).

.. list-table:: Static IR drop at TT (``signoff-8``)
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
   * - ``rce_lane``
     - 1% (7 mV)
     - 0.21% (1.46 mV)
     - 0.20% (1.39 mV)
   * - ``osorno_rce``
     - 2% (14 mV)
     - 0.44% (3.09 mV)
     - 0.38% (2.69 mV)

A lane cell thus sees at most 0.44 + 0.21 = 0.65% of drop, against 3%. In
release 1.0 the figure was 0.64%.

Spare cells
-----------

From release 2.1 both levels carry spare cells, so that a logic fix found
after the base layers are made can be done by changing metal and vias only.
The spares stand in clusters spread over every row area, each cluster with
tie cells that hold all spare inputs low. Their outputs are open.

.. list-table:: Spare cells of each level, all LVT
   :header-rows: 1

   * - cell
     - use in a fix
     - per lane cluster
     - per top cluster
   * - ``INVx2``
     - polarity, the inverted output of a spare flop, a mux select
     - 4
     - 1
   * - ``NAND2x1``, ``NOR2x1``
     - a gate on a control term
     - 2 each
     - 1 each
   * - ``AOI21x1``, ``OAI21x1``
     - a gate on a control term with an enable
     - 2 each
     - none
   * - ``OR4x1``, ``AND4x1``
     - a wide term, as in ECO 1
     - 2 each
     - ``OR4x1`` only, 1
   * - ``AO22x1``
     - a mux on a data bit, with an inverter for the select
     - 2
     - 1
   * - ``XOR2x1``
     - a compare or a parity bit
     - 2
     - none
   * - ``BUFx4f``
     - drives a net that the fix made longer
     - 2
     - 1
   * - ``DFFHQNx1``
     - a flop of a pipeline stage
     - 6
     - 1
   * - spare cells per cluster
     -
     - 28
     - 7
   * - clusters, spare cells
     -
     - 19, 532
     - 83, 581

The mix follows ECO 1 and the fixes we expect. ECO 1 added 23 cells to
the engine, all x1 or x2 (six inverters, four 2-input gates, an ``OA22``
and twelve 3- to 5-input ``OR`` and ``AND`` gates), and its layout then
added 14 repair buffers (``eco1-patch-1``, ``eco1-layout-1``, and the patch
made again at release 1.2's commit for its cell types). A lane fix is most
often a gate on a control term, a flop added to a pipeline stage or a mux on
a data bit, and the engine's wide terms need the 4-input gates. NAND, NOR and
inverters build any other function. The budget is about 2% of each level's
placed cells. The lane is one open block and needs only 19 clusters, so
each holds two of every gate and six flops, enough for a byte-wide stage
from two clusters. The top's rows include thin strips (the west gap, the
channel under each lane, the north strip and lane 3's band), which need
clusters along their length, so it has 83 clusters of seven cells.

The spares are LVT, the threshold of the flops and clock buffers. A
metal-only fix cannot change a cell's threshold, and the spare's delay and
the wire it adds both come out of the path's slack, so the faster
threshold is the better choice. At TT an LVT spare leaks about 1 nW (an
RVT one about 0.1 nW), which is under 1 uW for each level.

Distance
~~~~~~~~

From every point of a standard-cell row a spare of each type lies within
25 um (Manhattan). The distance is set by the wire that a fix adds to a
path. A fix that takes a spare at distance ``d`` lengthens the old net by
about ``d`` to reach the spare, and the spare drives about ``d`` back. The
platform's wire estimate is 0.173 fF/um, and an x1 LVT gate at SS slows by
4.9 to 5.6 ps per fF, so each driven micrometre costs about 0.9 ps. At
``d = 25`` um the wire costs about 45 ps. A ``NAND2x1`` takes 28 ps at SS
with 20 ps of input slew and 2.9 fF of load (``OR4x1`` 56 ps). A fix with one
such gate therefore needs about 78 ps of setup slack at SS, with 5 ps kept
in hand. In release 2.0, 95.5% of the lane's register inputs had at least
80 ps of setup slack at SS (``spares-plan-1``). A fix on a tighter path
takes a spare closer than the bound, or drives the far end with the
``BUFx4f``.

The insertion aims at 20 um from the cluster's site. The remaining 5 um
covers the cluster's own extent (up to 6 um of cells in a row, on up to
three rows), the sampling of the rows and the moves of legalization.

Placement
~~~~~~~~~

The spares are inserted after global placement, once the scan chains are
stitched, so they stay outside the chains (``flow/common/spare_cells.tcl``,
sourced from the global placement hook). The stage samples the rows every
2 um on every other row, leaving out macros and the fenced gate banks. It
starts the sites on a checkerboard lattice of 20 um pitch, adds sites
greedily where thin strips are left uncovered, and keeps the fewest sites
over four placings of the lattice and the greedy cover alone. A cluster
inside the engine's region joins the region's group, because the legalizer
moves other cells out of it (up to 12 um in a trial). Legalization then
places the cells as it places any other.

Each cluster is named after the unit that owns most registers within
20 um of its site. In the lane these are the data path's units
(``u_capture``, ``u_history``, ``u_input``, ``u_probe``, ``u_sum``) and
``u_regs``, the only ``rclk`` unit. At the top they are the engine, each
lane's SRAM pointer and write band (``u_memN``), the crossings
(``u_bridgeN``, the lanes' reset synchronizers) and the ring. The table of
every spare in ``doc/spares/`` gives the region and clock of each.

Spare flops
~~~~~~~~~~~

A spare flop's clock pin hangs on the clock net that most registers of its
cluster's unit use there, so it joins that unit's gated tree (or the leaf
root of the ungated flops) and the tree builder balances it. A flop whose
clock is tied has no clock in sign-off's timing, which fails the
``constrained`` check (the first lane layout, ``spares-layout-1``). On the
tree, a fix that uses the flop changes no clock net, so the tree stays
balanced after the ECO. The cost is the clock power of the spare flops,
which the release run's power figure includes. A fix whose flop needs
another gate's clock reconnects the flop's clock pin to a leaf net of that
gate, which adds one clock pin's load to that leaf.

The spare flops are ``DFFHQNx1`` with ``D`` tied low and no reset. They hold
0 from their first clock edge and their outputs are open.

Naming and treatment
~~~~~~~~~~~~~~~~~~~~

Every spare is named ``spare_NNN_<cell>_<k>`` (``spare_004_NAND2x1_1``), where
``NNN`` is the cluster. Its tie cells are ``spare_NNN_tie_<k>`` (``TIELOx1``,
one for every 24 inputs) on nets ``spare_NNN_low_<k>``. Scripts find them
with ``get_cells spare_*``. The gates, tie cells and tie nets are set
don't-touch when they are inserted, and the flops once the tree is built,
because the tree builder stops on a sink that it may not touch. Repair,
resizing and the removal of unloaded cells leave don't-touch cells alone.

.. list-table::
   :header-rows: 1

   * - step
     - how the spares are treated
   * - scan insertion
     - inserted after the chains are stitched, so never in a chain
   * - sign-off's ``equiv``, ``rtl`` and ``structure`` checks
     - pass with the spares in place and no entry for them, since the
       spares drive nothing
   * - the project's equivalence job of the top
     - proves the outputs equal with the registers free, not paired one
       to one, so the spare flops, which drive no output, need no entry
   * - scan flush
     - every chain flushes with the lengths it had before, since no spare
       flop is in a chain
   * - four-state reset check
     - judges the ports, which no spare reaches, so a spare flop that holds
       X until its first clock edge does not count
   * - cell counts
     - a class of their own (``spares``), tie cells included
   * - clock measurements
     - spare flops count as sinks of the region they hang on

``make spares`` measures the spares of each routed level against this plan
(count of each type, spare flops of each clock, largest distance from a row
to the nearest spare of each type) and writes the tables in
``doc/spares/``.

Clock plan
----------

Every clock has one trunk from its port to one fenced bank of gates in
each level, and at the top also to the lanes' clock pins. The tree is built
without the macros' insertion delay, so that the trunk reaches every gate
of a bank at about the same time, and each gate's own tree then fans out
to its registers. The locations and arrivals of each gate, per domain, are
in the trunk plan.

Release 2.0 changed two parts of the top's plan at the 0.888 ns lane period:
the branch buffer that feeds each lane's clock pin now stands at the port,
and the register files' lead is set by hold at FF. Both were worked out in
run ``top-clock-2-0`` on release 1.2's lane, which was laid out at 0.941 ns,
so the figures of that run that reach inside a lane are from the older lane.
Figures of the release layouts come from ``release-5``. Its lane is byte
for byte the one of ``signoff-2-0-1`` and ``signoff-2-0-3``, so the lane's
own figures are those of these runs. Its top has two more changes of the
flow, which first ran in ``signoff-2-0-2``: the balance counts a lane's
gates in every round, and hold cells at register-file pins are removed
again where the pins keep their margin without them. It also keeps every
pin where release 1.2 has it, and it was laid out again after the fixes of
the stop detector and the coefficient hand-over. The figures of the release
top come from
``make measure`` and ``make trunk-plan``, from the clock report
(``flow/common/clock_report.tcl``) run on the routed top with its SPEF, one
session at FF and one at SS, from ``scripts/hold_ends.py`` on the routed
DEF, and from the tree log.

The lane's 17 ``lclk`` gates and 3 ``rclk`` gates stand with their enable
registers in one bank at the core centre (62 cells in release 2.0, 8.26 x
3.24 um). At the top the bank of ``lclkN`` (the one gate of that lane's
memory logic, with its enable register) stands in the east column of band N
below the SRAM row, and the banks of ``aclk`` (32 gates in release 2.0, 28
before) and ``rclk`` (2 gates) stand in the north strip. A bank is fenced
at half density and is at least 4 um wide, so that there is room beside
the taps.

The registers that no gate drives hang on a leaf tree of their own. Before
the tree is built, each clock's ungated registers move to a net driven by a
``BUFx12f`` leaf root at the centre of that clock's bank, and the tree
builder then treats the leaf root as one more region behind the bank. These
are the enable registers, synchronizers and ring stages, 94 on ``lclk`` and
74 on ``rclk`` in the lane, and 311 on ``aclk``, 66 on ``rclk`` and 21 on
each ``lclkN`` at the top (the tree logs of the release layouts; release
1.1 had 299 on ``aclk`` and 17 on each ``lclkN``).

Branch to the lane pin
~~~~~~~~~~~~~~~~~~~~~~

At the top each ``lclkN`` trunk runs east in the channel south of lane N,
as the floorplan reserves it, and the lane's own clock pin is fed from a
branch buffer in the west gap beside the port. The tree builder follows
neither, so after the tree is built ``flow/common/trunk_channels.tcl``
moves the trunk buffers between the lane's west edge and the band's first
SRAM. A buffer that feeds the bank alone goes to the middle of the channel.
A buffer on the way from the port to the lane's pin goes to the west gap at
the port's height, so the pin is reached a few um up the west gap and the
run east to the bank leaves from the same point. Both moves come before
the regions are balanced.

Up to release 1.2 every moved buffer went to the channel. The branch buffer
then stood 21 to 52 um east of the west gap, and the clock to the lane's
pin ran east and back along the channel (design review T5). In the routed
layout of ``top-clock-2-0`` each branch buffer stands at x 2.3 to 2.7 um,
its port net is 1.7 to 2.3 um long, and the branch net keeps 135 to 202 um,
which is the run east to the bank. At global route the lane pins were
reached 27 to 52 ps earlier at SS and 17 to 36 ps earlier at FF than with
the branch buffer in the channel:

.. list-table:: Lane clock pin arrival, ``top-clock-2-0``
   :header-rows: 1

   * - lane
     - branch buffer in the channel, SS and FF (global route)
     - branch buffer at the port, SS and FF (routed)
     - latest lane sink, SS (routed)
   * - 0
     - 117.1, 68.9 ps
     - 88.6, 50.5 ps
     - 317.0 ps
   * - 1
     - 123.8, 81.5 ps
     - 75.3, 42.8 ps
     - 303.8 ps
   * - 2
     - 111.1, 68.4 ps
     - 58.6, 32.8 ps
     - 287.1 ps
   * - 3
     - 125.6, 77.3 ps
     - 71.0, 39.7 ps
     - 301.1 ps

Lane 0 gains least because its pin is three trunk buffers from the port,
and the other lanes' pins two. In the release layouts the pins are reached
at 78.2, 76.1, 60.4 and 62.9 ps at SS and at 45.9, 43.4, 33.8 and 36.1 ps at
FF (lanes 0 to 3), and the latest lane sink at 295.0 to 310.0 ps at SS.
There lanes 0 and 1 have three trunk buffers ahead of the pin and lanes 2
and 3 two.

Balancing the regions
~~~~~~~~~~~~~~~~~~~~~

After the tree each region (a gate's tree, the leaf root's tree, or a lane
clock pin with the insertion of the lane's slow view) gets ``BUFx12f``
buffers at its root until its mean arrival is within 10 ps of the latest
region's. The gate spread is held across both levels, so at the top a gate
must also stand level with the lanes' gates. A top gate more than 20 ps
ahead of them gets its delay ahead of the gate, and so does a gate more
than 10 ps ahead whose region needs a delay anyway (from release 2.1). The
region behind the gate then aims later by what the gate took. The delays
after the gate, where the SRAM buffers tap, therefore stay in place.

A ``BUFx12f`` moves a region by about two steps, so after the rounds the
regions can still stand up to a buffer's delay apart. On a clock that
reaches several lanes, each lane's pin is then trimmed level with the
latest lane pin by the size of the delay buffer just ahead of it
(``BUFx6f``, ``BUFx4f``, ``BUFx3``, ``BUFx8``, ``BUFx2`` or ``BUFx4``, about
3 to 17 ps slower than a ``BUFx12f`` at SS). Each top gate is then trimmed
level with the lanes' gates plus its clock's shift in the same way, with
one more delay buffer ahead where it still leads by more than a step. In
the first tops with spares, before the trim, the lanes' ``rclk`` pins stood
up to 19 ps apart and the ``rclk`` gate spread was 24 to 32 ps
(``spares-layout-1``).

Where the lanes' gates stand is taken from the lane's own tables, which
time its clock port from the constraints' weak driving cell. They put the
gates 78.5 ps after the pin at SS, while in place the gates stand 56.0 to
58.3 ps after it (``top-clock-2-0``). The distance from the gates to the
lane's latest sink is the same in both, so the gates are taken to stand
that far ahead of the insertion of the lane's view. This distance is
172.3 ps in the lane's own tables, which puts the lanes' gates 50.9 ps
after the pin on ``lclk`` and 25.9 ps after it on ``rclk``. With the lane
of release 2.0 the same rule gives 51.9 and 27.2 ps, against 77.7 and
44.6 ps in that lane's own tables (tree log of the release top).

The top's memory gates aim 15 ps past the lanes' gates
(``CLOCK_PARTITION_GATE_SHIFT``), and the ring gates, which sit in the
north strip beside the ``rclk`` port, aim at them. The balance runs on the placement
estimate, and after routing the memory gates arrived 13 to 26 ps earlier
than that estimate, while the lane pins moved by 5 to 8 ps. The trunk to a
bank is about 200 um on the trunk rule and the path to the pin is now
short, so the two no longer share the estimate's error. Without the shift
the first routed layout came to 36.4 ps of gate spread on ``lclk0`` and
36.0 ps on ``lclk3``, against 25 ps. With it the global route's estimate
still reads ``lclk2`` at 29.9 ps at SS, so only the routed layout is judged
against the spread. The 15 ps was measured on release 1.2's lane. On the
lane of release 2.0 the routed top meets the spread with it, at 24.1 ps at
most on ``lclkN`` (``lclk0``) and 19.0 ps on ``rclk`` at SS.

A lane's clock pin stays a partition region when a delay buffer goes ahead
of it, so the lane's gates count toward the top gates' target in every
round. Until this was fixed, the lanes dropped out of the ``rclk`` target
after the first round, and the top's two ring gates kept one delay buffer
against the lanes' early gates. That layout (``signoff-2-0-1``) read
25.1 ps of ``rclk`` spread against 25 ps. With the fix each ring gate took
two delay buffers ahead of it, and the spread came to 15.5 ps
(``signoff-2-0-2``). In the release top each ring gate again took two and
the memory gates of lanes 1 to 3 one each, and the top has 150 delay
buffers at its region roots and the lane 61. The memory gate of lane 0 took
none ahead of it, and after routing it stood 24.1 ps ahead of lane 0's
gates at SS, 0.9 ps inside the limit. In ``top-clock-2-0`` every memory
gate and both ring gates took one, and the top 121 in all. In release 2.1
every memory gate and both ring gates take a delay ahead of them, and the
largest gate spread of any domain is 8.0 ps at SS (``rclk``).

The SRAMs' ``rclk`` and ``wclk`` pins are taken off the net before the tree
is built, since the tree builder would give the macros a tree of their own.
After it each SRAM gets a ``BUFx12f`` of its own 2 um outside its pin edge,
driven from the net that feeds the nearest leaf buffer of its memory gate's
tree, so that the regions are balanced with the SRAM load in place. Hung on
a leaf net directly, four SRAMs slowed that leaf by 70 ps. Once each SRAM's
buffer has moved up the tree far enough for hold, it takes the size
(``BUFx12f`` in SLVT, LVT or RVT, ``BUFx6f``, ``BUFx4f``, ``BUFx3``,
``BUFx2`` or ``BUFx4``) that leaves the least hold above the 15 ps margin
at FF. A buffer that moved up a stage otherwise leads by a whole stage, and
lane 2's SRAMs led their registers by 83 ps at SS, which put the lane's
skew across the hierarchy at 85.4 ps (``spares-layout-1``).

Routing rule
~~~~~~~~~~~~

The trunk nets of both levels, from each clock port to the gates, the leaf
roots and the lanes' clock pins, are routed on their own rule,
``clock_trunk``, and the leaf nets below them keep the default rule. The
rule doubles the spacing on every layer and keeps the least width. A
double width is not possible in ASAP7, because each layer's width table
allows only one, five or nine times the least width on M2 to M7, and a wider
wire needs a via as wide as itself, which the kit's LEF does not have. With
a rule of double width and double spacing the router laid every trunk wire
at the least width and without the wider spacing in a trial
(``trunk-route-1``). The
wider spacing lowers the coupling to the neighboring wires. The rule is
assigned just before global routing (``flow/common/trunk_rule.tcl``), so it
does not change the tree or the balance.

Limits
~~~~~~

The budgets come from the requirements. A lane's clock may take 350 ps of
insertion inside the partition and 595 ps from the block's port to any sink
of that lane, SRAMs included, which leaves 595 - 350 = 245 ps for the top's
trunk to the lane's clock pin. With the branch buffer at the port the top
takes 58.6 to 88.6 ps of it at SS (``top-clock-2-0``, routed), and 60.4 to
78.2 ps in the release layouts.

.. list-table::
   :header-rows: 1

   * - figure (SS, late, 5% derate)
     - limit
     - release 1.1 (``signoff-8``)
     - ``top-clock-2-0``, routed
     - release 2.0 (``release-5``)
     - release 2.1 (``release-7``)
   * - ``lclk`` insertion, lane alone
     - 350 ps
     - 250.9 ps
     - lane of release 1.2
     - 252.5 ps
     - 253.4 ps
   * - ``lclk`` skew, lane alone
     - 80 ps
     - 19.6 ps
     - lane of release 1.2
     - 24.2 ps
     - 24.2 ps
   * - ``rclk`` insertion and skew, lane alone
     - 350 ps, 80 ps
     - 159.0 ps, 18.7 ps
     - lane of release 1.2
     - 154.1 ps, 10.5 ps
     - 156.3 ps, 13.4 ps
   * - ``lclkN`` insertion, port to latest lane sink, SRAMs included
     - 595 ps
     - 320.5 to 334.3 ps
     - 291.1 to 317.0 ps
     - 295.0 to 310.0 ps
     - 293.4 to 335.3 ps
   * - ``lclkN`` skew across the hierarchy, per lane
     - 100 ps
     - 53.6 to 73.6 ps
     - 72.9 to 85.0 ps
     - 70.0 to 93.5 ps
     - 63.5 to 69.5 ps
   * - ``aclk`` insertion and skew
     - 595 ps, 100 ps
     - 310.6 ps, 35.5 ps
     - not read, 34.2 ps
     - 313.2 ps, 39.9 ps
     - 315.1 ps, 46.0 ps
   * - ``rclk`` insertion and skew, top and each lane
     - 595 ps, 100 ps
     - 303.8 to 316.3 ps, 27.1 ps at the top and 18.7 ps at most in a lane
     - not read, 27.2 ps at the top
     - 346.0 ps and 48.2 ps at the top, 320.7 ps and 10.5 ps in a lane
     - 329.5 ps and 48.9 ps at the top, 318.8 ps and 13.4 ps in a lane
   * - gate clock-pin spread, lane alone (``lclk``, ``rclk``)
     - 25 ps
     - 1.7 ps, 0.0 ps
     - lane of release 1.2
     - 2.0 ps, 0.2 ps
     - 2.8 ps, 0.3 ps
   * - gate clock-pin spread per domain, both levels
     - 25 ps
     - 17.4 ps (``lclk1``), 13.1 ps at most elsewhere
     - 18.7 ps (``lclkN``), 8.6 ps (``rclk``), 2.5 ps (``aclk``)
     - 24.1 ps (``lclk0``), 19.0 ps (``rclk``), 2.0 ps (``aclk``)
     - 8.0 ps (``rclk``), 6.9 ps at most (``lclkN``), 2.9 ps (``aclk``)
   * - worst gate-enable setup and hold, both levels
     - 0
     - +449.8 ps, +180.9 ps
     - +397.3 ps, +183.1 ps
     - +399.6 ps, +174.0 ps
     - +406.7 ps, +179.3 ps
   * - registers behind a gate
     - 85%
     - 97.7% in the lane, 90.7% at the top
     - not read
     - 97.7% in the lane, 90.4% at the top
     - 97.6% in the lane, 89.8% at the top

The earliest sink of each lane is an SRAM clock pin, which leads by plan,
so the skew across the hierarchy is larger than inside the lane (23.7 to
34.0 ps in release 1.0, before the lead). The figures of release 1.1,
release 2.0 and release 2.1 come from ``make measure`` on the release layouts, and those of
``top-clock-2-0`` from ``make measure-top`` and the clock report on its
routed layout, with the lane of release 1.2. The gate enables have ample
margin because each gate sits early on the trunk and its enable register
hangs on the leaf tree, so the enable is launched late and captured early.

Register file clock offset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of the register file needs 50 ps of hold at every corner. Its
launch registers (``u_memN.final_dec_q``, ``write_row`` and ``read_row``)
sit behind the same memory gate as the SRAM, and ``u_memN.region_rst_n``
hangs on the leaf root. With the SRAM clocked level with them, hold repair
put 892 hold cells on 796 of the 16 SRAMs' inputs in release 1.0. We
therefore clock the SRAMs early, as useful skew.

The lead is measured at FF, where hold is checked, from a launch register's
early clock arrival to the SRAM's late one. The part of the two clock paths
that they share is given back, as the hold check does, so the on-chip
variation of the two branches is inside the lead. Hold at an SRAM input is
met when the lead covers the hold time and uncertainty less the data path.
In the routed layout of ``top-clock-2-0`` the fastest input is
``wdata_in[34]`` of ``u_mem0`` tap 3, launched by
``u_mem0.final_dec_q[34]``:

.. list-table:: Lead that hold needs, ``top-clock-2-0``
   :header-rows: 1

   * - term (FF)
     - value
   * - hold at the register file's inputs (Liberty, every corner and slew)
     - 50 ps
   * - hold uncertainty (constraints)
     - 10 ps
   * - shortest data path: ``SDFHx1`` CLK to QN, the ``INVx1`` that drives
       the four SRAMs' input, the wire, with the early derate
     - 53.7 ps
   * - lead for zero slack
     - 60 - 53.7 = 6.3 ps
   * - kept in hand for hold repair at the tree stage
     - 15 ps
   * - lead needed
     - 6.3 + 15 = 21.3 ps

Over the 16 SRAMs' worst inputs the data path is 53.7 to 76.6 ps, so the
fastest one sets the lead. The inverter at the shared write data takes
about 15 ps at FF. In the release layout the fastest of those inputs is the
read address ``raddr_in[0]`` of ``u_mem0`` tap 1, launched by
``u_mem0.read_row[7]`` with 52.8 ps of data path, so the lead needed is
about 22 ps. The derivation up to release 1.2 counted 40 ps of data
path and asked for 25 to 35 ps of lead at FF. The 15 ps kept in hand is
what hold repair still pads at the tree stage, where it took SRAM inputs
that met hold by up to 14 ps.

The flow applies this rule directly. After the regions are balanced, the
SRAM buffers of one memory gate move up that gate's tree together, a stage
at a time, until every input of those SRAMs meets hold at FF
(``CLOCK_HOLD_CORNER``) by 15 ps (``CLOCK_MACRO_HOLD_MARGIN``) or the
buffers reach the highest tap allowed. Up to release 1.2 the flow aimed
instead at 60 ps of lead at SS on the mean of the gate's registers
(``CLOCK_MACRO_LEAD``). In the flow at 0.888 ns before the change, that
gave 36 to 55 ps at SS and 0 to 16.7 ps at FF on the earliest launch
register, and 38 hold cells stayed at register-file pins. Three details of
the rule come from trials:

* The buffers of one gate move together. Moved one SRAM at a time, the
  buffers left low kept loading the registers' tree, and lane 0's skew
  reached 103.6 ps at global route.
* No buffer goes higher than the output of the first buffer after the gate,
  because the gate (``ICGx2``), loaded with the four SRAM wires, made its
  registers 60 ps later at SS in a trial on the release 1.0 layout.
* The buffers are SLVT (``BUFx12f`` SLVT gave 9 ps of lead at SS over LVT
  in the same trial).

The clock tree log names the register that sets each SRAM's lead, with the
SRAM's hold at FF in the tree stage's estimate and the net its buffer taps.
For example, in the release top:

.. code-block:: text

   [INFO FLW-0964] u_mem2.g_tap\[3\].u_sram.u_macro: hold 16.3 ps at fast, set by u_mem2.final_valid_q$_DFF_P_/CLK with the clock 24.6 ps ahead of it; earliest register u_mem2.region_rst_n$_DFF_P_/CLK at 19.9 ps; from clock_delay_75_net

In the release top the SRAMs of ``u_mem0`` to ``u_mem2`` tap the output of
the first buffer after their gate, the highest tap allowed, and those of
``u_mem3`` one stage below it. In the tree stage's estimate they meet hold
by 16.3 to 35.1 ps at FF, so every SRAM keeps its 15 ps. In
``top-clock-2-0`` every SRAM ended at the highest tap, where tap 3's write
data met hold by 17.8 to 19.5 ps. The earliest launch register is often
``u_memN.region_rst_n`` on the leaf root, whose data path is long enough
that it never sets the lead, and in the release layout the worst inputs are
mostly read addresses, launched by ``read_row``.

Hold repair at the tree stage still pads some SRAM inputs that meet hold
without the cell, because cells that it inserts for other endpoints land on
the SRAMs' input nets. The top of ``signoff-2-0-1`` kept 28 hold cells at
register-file pins. After each hold repair of the tree stage the flow
therefore times every hold cell that drives register-file pins and nothing
else, takes the cell's delay off the worst path through it at FF, and
removes the cell where its pins keep 15 ps of hold
(``CLOCK_MACRO_HOLD_MARGIN``) without it. A cell that stays is logged with
the hold that its pins would have without it, and the FLW-0964 line of its
SRAM shows whether the lead can still grow:

.. code-block:: text

   [INFO FLW-0967] hold20731 kept: u_mem2.g_tap[3].u_sram.u_macro/wdata_in[50] meets hold by -1.7 ps at fast without it
   [INFO FLW-0968] 5 hold cells at register-file pins removed, which met hold by 15 ps without them

These lines are from ``signoff-2-0-2``, the first top with the removal.
There the first hold repair left 27 cells that drive register-file pins
alone, of which 23 were removed, and the second left 10, of which 5 were
removed. The 5 that stayed were on three read addresses of ``u_mem1``
tap 0, one of ``u_mem2`` tap 0 and the write data bit 50 of ``u_mem2``
tap 3. Without them these pins would have met hold by -1.7 to 1.9 ps at
FF, and their SRAMs already stood at the highest tap. In the release top
neither hold repair put a cell on register-file pins alone, so both checks
removed none and no hold cell ends at a register-file pin.

The lead must stay inside three limits:

* Skew across the hierarchy per lane is at most 100 ps at SS with the SRAM
  pins counted, and the SRAMs are each lane's earliest sinks.
  ``top-clock-2-0`` reads 72.9 to 85.0 ps, and the release layouts 70.0 to
  93.5 ps. Lane 0 has the most, from its SRAMs at 216.5 ps to its latest
  register at 310.0 ps.
* Insertion from the block's port is at most 595 ps. An earlier SRAM never
  raises it.
* The read path from the register file into the lane's ``mem_rdata`` port
  register must fit one cycle at SS. The data leave 218 x 1.10 = 240 ps
  after the SRAM's clock, and the lane's 300 ps input budget counts the SRAM
  level with the registers, so every picosecond of lead is margin on the
  read path. Setup at the SRAM's own inputs pays for the lead.

.. list-table:: Register files at FF unless named (16 SRAMs)
   :header-rows: 1

   * - figure
     - lead at SS on the mean (flow before the change, global route)
     - ``top-clock-2-0``, routed
     - release 2.0 (``release-5``)
   * - lead on the earliest launch register
     - 0.0 to 16.7 ps
     - 12.5 to 18.1 ps
     - 12.4 to 22.5 ps
   * - lead on the register of the worst input
     - 7.6 to 21.2 ps
     - 22.4 to 27.4 ps
     - 23.1 to 26.4 ps
   * - worst input hold, with the hold cells in place
     - 11.4 to 38.4 ps
     - 17.1 to 42.9 ps
     - 16.6 to 27.1 ps
   * - hold cells at register-file pins, all hold cells
     - 38, 446
     - 0, 426
     - 0, 738
   * - worst setup at SS, SRAM inputs
     - +390.9 ps
     - +332.6 ps
     - +359.7 ps
   * - worst setup at SS, read path into the lane's ``mem_rdata``
     - +384.9 ps
     - +409.5 ps
     - +410.4 ps

The release column comes from the clock report on the routed top with its
SPEF, at FF and, for the two setup rows, at SS, and the hold cells from
``scripts/hold_ends.py`` on the routed DEF. The read path is timed at the
top against the lane view's setup at ``mem_rdata``, which holds the lane's
input path to its port register. In release 1.1 (``signoff-8``) the lead at
FF was not measured, the lead at SS was 45.7 to 61.8 ps, and 7 hold cells
ended at register-file inputs. The hold cells are counted by the pins that
their chains end at.

The register file's model has a typical view only (design review T4), so
its 50 ps hold, the data path and the lead derived here are estimates. The
flow finds the lead from the fast view it reads, so a real view changes the
lead through the same rule, and the 15 ps kept in hand must then be checked
against the hold repair on that view.

Lane boundary budgets
---------------------

The lane's port budgets split each of the block's budgets between the two
levels. A lane input delay is the block's input delay plus the top's share
of the path, and a lane output delay is the block's output delay plus the
top's share. Each counts from the mean clock arrival at the port registers,
with the lane clock's 888 ps period (941 ps up to release 1.2) and 30 ps
setup uncertainty. The budgets stay in ps at 888 ps, so the lane keeps 53 ps
less of each path than at 941 ps.

.. list-table::
   :header-rows: 1

   * - class
     - lane budget
     - derivation
     - lane keeps
   * - west samples (``in_sample``, ``in_valid``)
     - input 450 ps
     - The block's 425 ps plus 25 ps for the top's port buffer and about
       5 um of wire over the west gap.
     - 888 - 30 - 450 = 408 ps
   * - east samples (``out_sample``, ``out_valid``)
     - output 530 ps
     - The block's 470 ps plus 60 ps for a port buffer and the wire across
       the east column, 63 um from the lane's edge to the die's.
     - 888 - 30 - 530 = 328 ps
   * - tentative decisions (``tent_dec``, ``tent_valid``)
     - input 435 ps
     - The block's 375 ps plus the same 60 ps across the column.
     - 888 - 30 - 435 = 423 ps
   * - SRAM read data (``mem_rdata``)
     - input 300 ps
     - The budget counts the SRAM's clock pin level with the lane's
       registers, and its planned lead is margin. The register file's
       clock-to-output is 218 ps
       in its typical view, or 218 x 1.10 = 240 ps with its late derate.
       That leaves 60 ps for up to 45 um of bus over the SRAM row with one
       repeater.
     - 888 - 30 - 300 = 558 ps
   * - read offsets and captures (``mem_offset``, ``cap_data``,
       ``cap_toggle``)
     - output 450 ps
     - The top gets about half the cycle, 888 - 30 - 450 = 408 ps, to
       subtract each offset from the write pointer ahead of the address
       register. The captures cross into ``aclk`` under the bound of one
       lane period, which counts the lane's clock tree too.
     - 408 ps
   * - coefficients (``coef_data``, ``coef_tag``, ``coef_load``,
       ``fill_clear``)
     - input 450 ps
     - The engine holds each sent set until the lane has loaded it, but we
       time them in one cycle, which keeps the coefficient registers beside
       the east edge.
     - 408 ps
   * - scan chains (``scan_in``, ``scan_out``)
     - 60% of the chain's clock period, every mode
     - The top's chains get 40%, and the other 20% pays for the route from
       the north edge down to the lane, up to 246 um for lane 3. In shift
       the other clocked ports get 45% of the 10 ns period against the
       top's 40%.
     - 40%
   * - ring (``ring_in``, ``ring_out``)
     - 4.0 ns
     - The block's budget, since ``rclk`` has 10 ns.
     - 5.7 ns

The table below is kept from release 1.0 to show how the budgets were
split. It gives the measured slack of each class in the lane's sign-off
(``signoff-4``, functional mode, setup at SS and hold at FF), and the top's
share of the worst path of each lane, from the lane pin to the top's port
or from the SRAM's clock pin (``boundary-1``, SS). It was not measured
again on the release 1.1 layouts, where the lane's input port buffers
short of hold are delay cells and every port path is repaired with 10 ps
of extra hold margin.

.. list-table::
   :header-rows: 1

   * - class
     - lane setup slack
     - lane hold slack
     - top's share, planned
     - top's share, measured
   * - west samples
     - +246.3 ps
     - +15.1 ps
     - 25 ps
     - 50 to 79 ps
   * - east samples
     - +98.8 ps
     - +70.1 ps
     - 60 ps
     - 120 to 127 ps
   * - tentative decisions
     - +159.8 ps
     - +14.0 ps
     - 60 ps
     - 72 to 121 ps
   * - SRAM read data
     - +389.3 ps
     - +9.7 ps
     - 300 ps
     - 357 to 398 ps, of which 239.8 ps in the SRAM
   * - read offsets
     - +205.4 ps
     - +71.4 ps
     - 461 ps
     - 468 ps (lane 0)
   * - captures
     - +232.4 ps
     - +64.5 ps
     - one lane period
     - not measured
   * - coefficients
     - +248.2 ps
     - +9.2 ps
     - 450 ps
     - not measured
   * - scan in, scan out
     - +163.8 ps, +116.3 ps
     - +11.3 ps, +48.0 ps
     - 40%
     - not measured

In ``boundary-1`` the top spent more than its planned share on every class
that was measured. On the east samples six buffers stood between the lane
pin and the port, and on the read bus from tap 2 four, which the top's
repair placed for wire length and slew, where the plan counted on a port
buffer or one repeater. The lane's own slack covered the overrun in each
case. In release 1.1 the paths meet in full at the top against the
block's budgets (``signoff-8``, worst setup +67.5 ps at SS and hold
+3.7 ps at FF over all paths) and in flat timing across both levels
(``signoff-8``, +32.0 ps setup at SS and +4.8 ps hold at FF, both inside
a lane). A change that eats into the lane's slack on the east samples or the
tentative decisions must therefore be checked at the top or flat, not
against the lane budget alone.

RTL freeze
==========

The RTL (``rtl/`` and the register file model in ``macros/``) is frozen at
commit e21c559. The first full pass of both levels to GDS and sign-off
(run records ``lane-signoff-2``, ``top-route-2`` and ``top-signoff-1``)
called for no RTL change: every check on the RTL passed (testbench,
coverage, equivalence, crossings), and the open mutant survivors need better
tests, not design changes. From here on an RTL change needs a reason from a
report, a review or a failing test, and its commit gives that reason.

One change has been made since the freeze, in the engine only (commit
db8164b). The runs ``clears`` and ``clears_aligned`` showed the engine
taking, after an ``RLS_CLEAR``, a capture that the lane had measured with its
set from before the clear (run record ``clears-1``). The engine now drops a
capture whose tag names no set sent since the lane's re-initialization, and
the zero set takes the tag after the last one sent, as the Re-initialization
section states. The lane partition is unchanged, and the outline stands.
Release 1.1 changed the layouts of both levels and no RTL.

Since then each RTL change has come with its reason:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 3f78fec
     - the engine's slot choice of ECO 1 folded into the sources (release
       1.2)
     - ECO 1, design review section ECO 1
   * - b8ef96c
     - the lane's error and capture staging enables held low in reset
     - the gating check (``gating-fix-1``)
   * - 13184f8
     - the engine's held set and the delayed reference of the hand-over
     - a testbench mismatch at 0.888 ns (``clears-888-1``)
   * - 6544efb
     - the stop detector's count kept through an ``aclk`` reset, its
       divider reset by the lane reset
     - design review E9 (``e9-fix-1``)
   * - 78fa2ca, cbee287
     - the hand-over keeps its toggle through an ``aclk`` reset, waits two
       lane cycles after a reset and resends to a lane that comes alive
     - design review H1 and H2 (``review-2-0-2``, ``handover-fix-1``)

The lane partition's RTL changed only in b8ef96c, before the lane of
release 2.0 was laid out.
