=========================
Osorno-RCE specification
=========================

Osorno-RCE cancels the reflection term on the four 53.125 Gb/s PAM4 receive
lanes of the 200G optical DSP. It sits between the feed-forward equalizers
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
   * - ``osorno_rce``
     - 1
     - 16,000 of its own
     - 21,013 of its own
     - 21,000 of its own, about 150,000 placed in all
   * - ``rce_lane``
     - 4
     - 21,000 each
     - 27,656 each, 7,405 registers
     - 28,000 each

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

The counts and outlines of each run are in the run records.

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
capture.

Error
-----

The error of symbol ``p`` of output word ``n`` is ``e = corrected - d h``,
where ``d`` is the tentative decision for that symbol, which reaches the
port ``Mt + 6`` cycles after the output word. It is valid when input word
``n`` was valid and the tentative word's valid bit is set.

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
bits. A write of ``PROBE_CTRL`` with the start bit set starts a measurement. The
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
oldest, so no update reads state that is about to change.

A capture is dropped, and counted as dropped, when its ``ok`` bit is 0, or
when at its arrival the lane is not alive, is in reset, is disabled in
``RLS_CTRL``, or is being re-initialized. Captures arrive every 30.1 ``aclk``
cycles per lane and four intervals take 24, so a capture is always served
before the next one of its lane. Should a second capture arrive first all
the same, it replaces the first, which counts as dropped. ``UPDATES_N``
counts at the last write-back of an update.

With ``T = TAPS`` the multiplies per update are 2 for the reciprocal, ``T`` for
the gain, ``T`` for ``w`` and ``T (T + 1) / 2`` for ``P``: 20 at 4 taps. The
engine has ``ceil(multiplies / 6)`` pipelined 18 by 18 signed multipliers, and
an elaboration check stops the build if four intervals do not fit in 30
cycles for the configured ``TAPS``.

Update arithmetic
-----------------

All values are integers; ``>>>`` is an arithmetic shift, rounding toward
minus infinity. ``P`` carries 30 fraction bits, ``w`` 18.

1. Regressors: ``x_i`` from the capture, forced to 0 for a parked tap. The
   unused codes 2, -2 and -4 count as 0.
2. Adjusted error (18-bit signed, 4 fraction bits; it cannot exceed 2^17 in
   magnitude for up to 6 taps, so it is not saturated):
   ``e' = 16 e - sum_i (c_i - c_used_i) x_i``, where ``c`` is the set sent
   last and ``c_used`` the set sent with the capture's tag. The error was
   measured with ``c_used``, and this brings it to the coefficients the
   update changes.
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
when the update starts. A set not sent since the last re-initialization
counts as all zero in step 2.

Re-initialization
-----------------

A lane is re-initialized at an ``aclk`` reset, at the end of the lane's own
reset, and when firmware writes its bit in ``RLS_CLEAR``: ``P = P0 I``,
``w = 0``, all four stored sets 0, tag 0. Then the engine sends an all-zero set
with tag 1, so lane and engine agree on the coefficients in use whatever the
crossing held at the reset.

A re-initialization takes an update slot of its own, ahead of any capture,
and all idle lanes waiting for one share a slot, so after an ``aclk`` reset
the four lanes get their zero sets together. An update that has already
started when its lane is cleared completes, sends and counts, and the
re-initialization follows it. Captures of the lane that arrive from the
clear until the re-initialization's slot ends are dropped and counted, and
so is a capture still waiting for its slot when the clear lands; after an
``aclk`` reset this window lasts up to about 30 ``aclk`` cycles. An
``RLS_CLEAR`` write reaches the engine within 200 ns after byte 3 of its
frame, through the settings handshake, and re-initializes each lane it
names once.

A set that was in flight when a lane's reset began can still be loaded
after the reset ends, ahead of the all-zero set. No capture uses it, because
the fill counter holds ``ok`` at 0 for the first 128 words, and the all-zero
set follows within a few hundred lane cycles.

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
     - 0.941 ns
     - 30 / 10 ps
     - lane N partition (as ``lclk``), its SRAMs, its top logic
   * - ``lclk``
     - ``rce_lane``
     - 0.941 ns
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
none, because ASAP7 has no scan flop with an asynchronous reset.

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
       The engine re-initializes the lane when the reset ends and drops its
       captures while it lasts. The other lanes run on.
   * - ``arst_n``
     - The engine and the ``aclk`` halves clear. Every lane is
       re-initialized and gets an all-zero set when the reset ends. Lanes go
       on with their last set until then.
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
accepts nothing until the sender toggles again.

Modes
-----

``func`` is the functional mode. In ``shift`` every clock port runs at 10 ns,
``scan_en`` is 1 by case analysis and every regional gate is forced on
through its test enable. Setup is signed off at SS (0.63 V, 100 C) and hold
at SS and FF, with 5% OCV. Power and IR drop use TT.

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
     - set and tag held by the engine, toggle through a two-stage
       synchronizer, loaded on ``coef_load``; the lane side's copy of the
       toggle returns to ``aclk``, and a set sent before the last toggle has
       returned waits for it, so a toggle never changes twice while the
       lane clock is stopped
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
one lane period (0.941 ns) with ``set_false_path -hold``.

Stop detector
=============

The stop detector follows the divided-clock sampling of the reference paper
on clock-generator fault detection ("A Low Overhead Fault Detection and
Recovery Method for the Faults in Clock Generators", section II.A, the
building block circuit). Each lane clock drives a
divide-by-16 in ``lclkN`` (high and low for 7.5 ns each), which ``aclk``
samples through a synchronizer. We divide by 16 rather than 2 because
``aclk`` is slower than ``lclk``; a divide-by-2 wave at 531 MHz would alias.
The lane is alive while an edge of the divided wave has been seen within the
last 8 ``aclk`` cycles.

While a lane is not alive its ``fill_clear`` is held, so its fill counter
restarts when the clock runs again, and the engine drops its captures until
the fill has covered the 128 SRAM rows again.

Register ring
=============

The ring is a byte-wide daisy chain on ``rclk``: ``ring_in`` enters
``ring_top``, passes ``u_lane0`` to ``u_lane3`` and leaves as ``ring_out``.
Each node adds exactly one ``rclk`` cycle. The frame and registers are in the
interface document.

Floorplan and clock plan
========================

The block is a rectangle with the lanes stacked north to south, the
``rls_engine`` and ring node in a strip along the north edge, and an east
column that holds each lane's four SRAMs in mirrored pairs beside its
memory and crossing logic. The sizes below are recomputed from the first
synthesis; see the floorplan section of the integration notes.

Outline
-------

The lane's core is sized from its synthesized cell area with scan flops
(4,612 um2) at the 52% starting utilization, two to one wide, and its die
adds a 1.08 um ring. The top's outline follows from the four lane outlines
stacked with 6 um channels, the east column of SRAM pairs and the north
strip for the engine and ring. The engine and ring logic fit in the north
strip and the column, so the top's own logic does not size it.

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

RTL freeze
==========

The RTL (``rtl/`` and the register file model in ``macros/``) is frozen at
commit e21c559. The first full pass of both levels to GDS and sign-off
(run records ``lane-signoff-2``, ``top-route-2`` and ``top-signoff-1``)
called for no RTL change: every check on the RTL passed (testbench,
coverage, equivalence, crossings), and the open mutant survivors need better
tests, not design changes. From here on an RTL change needs a reason from a
report, a review or a failing test, and its commit gives that reason.
