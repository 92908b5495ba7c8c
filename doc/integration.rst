=================
Integration notes
=================

Osorno-RCE is one hard block, ``osorno_rce``, 202.716 um wide and
322.650 um tall. It holds four copies of the lane partition ``rce_lane``,
stacked from lane 0 in the north to lane 3 in the south. The east column
holds the 16 SRAMs, and a strip along the north edge holds the RLS engine
and the register ring. The block sits between the feed-forward equalizers
on its west edge and the MLSE detectors on its east edge, one lane per
receive lane. Release 2.2 is the 1.125 GHz speed grade of releases 2.0 and
2.1, for lanes of 56.25 Gb/s and lane clocks of 0.888 ns, with spare cells
in both levels for a metal-only ECO. It mends four RTL defects (design
review T1, T5, T6 and T7) and times every register in shift mode, and both
levels were laid out again. These notes are for the chip team that places
it.

Every figure names the run that made it. The records are in ``runs/``.
Release 2.2 keeps release 2.1's outline, ports, pins, latencies and port
budgets in ps, which are those of release 1.2. Every signal pin of the top
stands exactly where release 1.2 has it, on the same layer and with the same
shape, and ``make pins-check`` confirms this on the release top (Pins). The
clock arrival at the port registers did change. The new layouts moved it
3.6 to 27.6 ps earlier, so the neighbors must be balanced to the figures of
the section Clock arrival at the port registers again.

The figures below describe the layouts of ``release-8``, timed at
0.888 ns. Their GDS are byte for byte those of the development build (lane
``9af70def``, top ``2fcbb18d``), on which they were measured. Both levels
are signed off in ``release-8``, SIGNOFF PASS under the release bars. The flat
figures come from the tables that ``make flat-timing`` writes, the east
outputs from ``make east-outputs``, the pin table from ``make pins`` and the
chains from ``make scan-flush``, all made on the development build. Power,
IR drop and shift timing are the development sign-off's figures for the same
layouts. Where a figure of release 2.1 (``release-7``), release 2.0
(``release-5``), release 1.2 (``eco1-signoff-1``) or release 1.0
(``signoff-6``) is given, it is there for comparison and is named as such.

What the neighbors must provide
===============================

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - lane clocks
     - ``lclk0`` to ``lclk3`` at 1.125 GHz (0.888 ns) from each lane's CDR,
       entering the west edge in the lane's band. They are asynchronous to
       each other and may stop at any time.
   * - engine and ring clocks
     - ``aclk`` at 500 MHz and ``rclk`` at 100 MHz on the north edge,
       asynchronous to every other clock.
   * - clock balance
     - The equalizer's launch registers and the MLSE's capture registers of
       lane N are balanced to the mean arrival of ``lclkN`` at the block's
       port registers (next section).
   * - hold at the ports
     - Inputs change no earlier, and output captures need no more hold, than
       the hold slack under port budgets allows.
   * - MLSE latencies
     - The tentative latency ``Mt`` (0 to 3 cycles) and final latency ``Mf``
       (0 to 15 cycles), counted as the specification's cycle numbering
       says, with ``Mf <= Mt + 12``. Both are written into ``LANE_CTRL``.
   * - valid signals
     - ``inN_valid`` low for at least one cycle whenever the equalizer's
       output is not a continuous stream, so the fill counter restarts.
   * - resets
     - One asynchronous low-active reset per clock domain, held low for at
       least 8 ns. Each may be asserted alone at any time.
   * - ring
     - Frames as the interface document gives, at 100 MHz, with 4.0 ns
       budgets each way.

Clock arrival at the port registers
===================================

The port budgets do not count from the clock pins of the block. They count
from the mean clock arrival at the lane's port registers, which lie behind
the top's and the lane's clock trees. The chip's clock distribution must
therefore deliver ``lclkN`` to the neighbors' launch and capture registers
later than to the block's ``lclkN`` pin, by the figures below.

The mean is taken flat over the 759 port registers of each lane. These are
the registers that the west, tentative and final inputs reach directly and
the registers that drive the east outputs. Figures are in ps from the
block's ``lclkN`` pin, late and early, with the 5% derates of the
constraints (``release-8``, flat, func mode).

.. list-table:: Mean arrival at the port registers (ps, late / early)
   :header-rows: 1

   * - lane
     - SS (0.63 V, 100 C)
     - TT (0.70 V, 25 C)
     - FF (0.77 V, 0 C)
   * - 0
     - 290.9 / 245.7
     - 216.8 / 184.6
     - 175.2 / 150.3
   * - 1
     - 271.7 / 229.1
     - 201.7 / 171.4
     - 162.9 / 139.5
   * - 2
     - 271.4 / 228.7
     - 201.4 / 171.1
     - 162.8 / 139.3
   * - 3
     - 288.2 / 243.4
     - 214.9 / 182.9
     - 173.6 / 148.9

Every lane's mean came earlier than in release 2.1 (``release-7``), at
every corner and on both edges. A neighbor balanced for release 2.1 must
therefore be balanced again.

.. list-table:: Move of the mean arrival against release 2.1 (``release-7``, ps, late / early)
   :header-rows: 1

   * - lane
     - SS
     - TT
     - FF
   * - 0
     - -24.8 / -23.3
     - -15.7 / -14.9
     - -11.3 / -10.6
   * - 1
     - -9.7 / -9.3
     - -5.7 / -5.8
     - -3.7 / -3.6
   * - 2
     - -27.6 / -25.2
     - -19.2 / -17.7
     - -14.6 / -13.3
   * - 3
     - -25.1 / -23.3
     - -15.7 / -14.9
     - -11.2 / -10.5

The port registers of one lane spread over 20.3 to 43.7 ps (late) around
that mean, the most in lane 1 at every corner (43.7 ps at SS) and the least
in lane 3. The final-decision registers at the top sit on average 7.3 ps
(lane 3, FF) to 26.5 ps (lane 1, SS) after that mean. In the flat session
the constraints count the budgets from one register near the mean (the
reference). At SS and TT, and at FF in lanes 0, 1 and 3, the reference is
4.1 to 8.5 ps (lane 3, SS) before the mean. At FF in lane 2 it is
``u_mem2.final_dec_q[17]``, 16.7 ps after the mean. A neighbor balanced to
the mean rather than to the reference therefore launches up to 8.5 ps later
or up to 16.7 ps earlier. A later launch adds to the input hold figures
below and takes as much from the input setup budgets, and an earlier one
does the reverse. The flat timing tables of ``release-8`` give the arrivals
of the references and of each port class.

As an example, lane 2's equalizer output registers are balanced at SS when
their clock edge comes 271.4 ps (late) after the edge reaches the block's
``lclk2`` pin. They then have 425 ps for their clock-to-output and the wire
to the pin.

Port budgets and hold
=====================

The constraints give each clocked port a budget against its clock's mean
arrival, and a minimum delay of 0. For an input, the flat hold slack is how
far the neighbor's data may change before the reference's early arrival,
its clock-to-output and wire included. For an output, it is how much the
neighbor's capture register may need for its hold time and its clock's
lateness against the reference, less the wire.

.. list-table:: Budgets (func) and flat hold slack (``release-8``)
   :header-rows: 1

   * - ports
     - edge
     - budget outside the block
     - minimum delay
     - hold slack SS / TT / FF
   * - ``inN_sample``, ``inN_valid``
     - west
     - 425 ps input
     - 0
     - 79.6 / 46.7 / 24.6 ps
   * - ``tentN_dec``, ``tentN_valid``
     - east
     - 375 ps input
     - 0
     - 93.5 / 62.5 / 43.1 ps
   * - ``finalN_dec``, ``finalN_valid``
     - east
     - 375 ps input
     - 0
     - 44.4 / 18.8 / 4.9 ps
   * - ``outN_sample``, ``outN_valid``
     - east
     - 470 ps output
     - 0
     - 152.0 / 109.1 / 59.8 ps
   * - ``ring_in_*``
     - north
     - 4.0 ns input
     - 0
     - 92.1 / 50.7 / 30.2 ps
   * - ``ring_out_*``
     - north
     - 4.0 ns output
     - 0
     - 258.5 / 172.4 / 105.8 ps
   * - ``scan_in``
     - north
     - 40% of the chain clock's period
     - 0
     - 57.9 / 27.6 / 11.1 ps
   * - ``scan_out``
     - north
     - 40% of the chain clock's period
     - 0
     - 119.3 / 83.8 / 61.6 ps

The final decisions and the scan inputs need the most care. The final
decisions go straight into the top's own SRAM write registers, which sit
late against the reference (previous section), and keep the least hold
slack of any port. At FF the MLSE's final-decision launch may therefore
lead the reference by no more than 4.9 ps (``final1_dec[4]``), 7.5 ps less
than in release 2.1 (12.4 ps) and 16.0 ps less than in release 2.0
(20.9 ps). The scan inputs follow with 11.1 ps at FF (``scan_in[1]``,
16.2 ps in release 2.1). In shift every clocked port gets 4.0 ns each way.

The layout flow repairs hold with 10 ps beyond the constraints on the port
paths alone, which is what the block alone was seen to lose against flat
timing at the ports (``flat-hold-1``). The flow lowers each minimum port
delay to -10 ps for that, and the constraints that are handed off keep the
minimum delays of 0. Every lane input is repaired the same way inside the
lane, so the top's paths into the lanes' pins carry the 10 ps too. From
release 2.0 the top's port paths keep 20 ps (``SDC_PORT_HOLD_MARGIN``),
because with the register files' gates set later at 0.888 ns the final
inputs into ``u_mem0`` lost 10.5 ps against flat timing (commit c60c81f). Where a
lane input port buffer is short of hold, the buffer itself is a delay cell
(HB4). Paths inside a level are repaired to the constraints, with their
10 ps of hold uncertainty.

The other hold classes lie inside the block and ask nothing of the
neighbors. In the flat timing of ``release-8`` at FF they are the SRAM
inputs (+12.1 ps, on the register file's typical view, with each SRAM
clocked ahead of its launch registers as the specification's clock plan
derives), the scan links (+4.1 ps, in the engine) and the lanes' read
offsets into the top's address registers (+33.3 ps). That scan link, from
``u_engine.tag0[1]`` into ``u_engine.parked1[3]``, is the worst flat hold
path of the block. The scan links inside each lane follow at +4.2 ps, from
``u_capture.tentative[39]`` into ``u_capture.corrected_d1_n[97]`` of every
lane.
Resets and clock crossings carry a delay bound of one lane period (888 ps)
and no hold check, since each passes a two-stage synchronizer or is held
behind one.

East edge timing as seen by the MLSE
====================================

Each lane's corrected samples leave a register inside the lane and reach
the east pins through the lane's output buffer and the top's port buffer.
The MLSE therefore sees ``outN_sample`` and ``outN_valid`` change within a
fixed stretch after each edge of ``lclkN`` at the block's pin. The table
gives that stretch from flat timing of the release layouts (``release-8``,
measured by ``make east-outputs`` on the development build), over all 201
pins of each lane. The latest change is taken with the late derates and the
earliest with the early ones, both in ps from the ``lclkN`` edge at the
pin.

.. Generated by scripts/east_outputs.py (release-8).

.. list-table:: East outputs from the lclkN port edge (ps)
   :header-rows: 1

   * - lane
     - SS latest / earliest
     - FF latest / earliest
     - SS window
     - SS setup margin
     - FF hold margin
   * - 0
     - 632.7 / 444.2
     - 349.0 / 256.3
     - 699.5
     - +46.2
     - +96.0
   * - 1
     - 582.2 / 423.9
     - 332.6 / 247.8
     - 729.7
     - +77.5
     - +98.3
   * - 2
     - 582.9 / 422.7
     - 328.4 / 247.2
     - 727.8
     - +76.5
     - +97.9
   * - 3
     - 584.8 / 427.0
     - 333.7 / 250.1
     - 730.2
     - +91.4
     - +91.2

.. list-table:: Worst east output setup at SS: slack, reference arrival and credit (ps)
   :header-rows: 1

   * - lane
     - flat
     - router on the lanes' views
     - sign-off
   * - 0
     - +15.7, 240.5 + 19.9
     - +9.0, 253.2 + 4.3
     - -
   * - 1
     - +46.2, 223.2 + 17.2
     - +63.1, 257.1 + 4.3
     - -
   * - 2
     - +47.0, 224.6 + 17.3
     - +42.4, 237.2 + 4.3
     - -
   * - 3
     - +56.2, 238.3 + 14.7
     - +58.9, 255.1 + 4.3
     - -

The data is stable from its latest change to the earliest change after the
next edge, 888 ps later. The margins count the MLSE's capture edge at the
mean arrival of the section Clock arrival at the port registers, late at SS
and early at FF, as every port budget does. For lane 0 at SS the capture
edge then comes 888 + 290.9 = 1,178.9 ps after the first pin edge, which is
546.2 ps after the data settled. The 470 ps budget and the 30 ps setup
uncertainty take 500 ps of that, so 46.2 ps remain. At FF the earliest
change comes 256.3 ps after the edge, 106.0 ps after the early mean of
150.3 ps, so the MLSE's register may need up to 96.0 ps of hold beyond the
10 ps of uncertainty. The least setup margin is lane 0's 46.2 ps, against
release 2.1's least of 43.3 ps (lane 2).

The setup margin assumes that the MLSE's clock is balanced to the late
figure at SS. Balanced to the early mean (245.7 ps for lane 0) it would keep
1.0 ps in lane 0 and at least 33.8 ps in the other lanes (in release 2.1
lane 2 would have missed by 1.8 ps).

The second table gives each timer's own reading of the worst of these paths
at SS, with the reference arrival it counts from and the clock tree credit
it adds back. Flat timing (``make flat-timing``) reads +15.7 ps on
``out0_sample[172]``, which is not the margin at the pin. Its timer counts
the budget from the reference register's early arrival (240.5 ps) and adds
back 19.9 ps for the part of the block's clock tree that the reference
shares with the launching register. The MLSE's register is clocked by the
chip and shares none of the block's tree, and the hand-off constraints
count output budgets from the late arrival. Sign-off counts from its
reference register's late arrival as well. Its references at SS are
registers of the top's own, 6.8 ps (``u_mem3.final_dec_q[17]``) to 23.2 ps
(``u_mem1.final_valid_q``) later than the port registers' mean, so it reads
more setup on the east outputs than the first table gives. Its setup
report of the top at SS lists the five worst paths of each lane clock, none
of them an east output, so the second table has no sign-off figure. Its
slack check reads the worst output setup at SS as +59.6 ps, on
``out0_sample[172]``.

Pins
====

Every signal pin lies on the block's edge, on M4 to M7. The table counts
them from the top's abstract LEF, as ``make pins`` writes it from the
release layout (``release-8``, on the development build). It is the same
table as in release 2.1. Positions are y on the west and east edges and x on
the north edge, in um from the lower left corner. Wherever a lane is given,
lanes 0 to 3 follow in that order.

The release top keeps release 1.2's pins. Its floorplan makes each signal
pin from a table of release 1.2's pins, with its layer and shape, and fixes
it there. ``make pins-check`` compares the routed top with that table and
finds all 2,101 pins in place on the development build of ``release-8``'s
top, so the table below equals the one of release 1.2. The top of
``signoff-2-0-2`` did not keep them. Its place stage placed the pins again
within their edges and bands after the floorplan, and 2,006 of them had
moved.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - pins per lane
     - layers
     - position per lane (lanes 0, 1, 2, 3)
   * - ``inN_sample``, ``inN_valid``
     - west
     - 201
     - M4 and M6 (177 and 24 in lanes 0 and 3, 107 and 94 in lanes 1 and 2)
     - 236.7 to 289.0, 161.6 to 213.9, 86.3 to 138.6, 11.2 to 63.6
   * - ``lclkN``
     - west
     - 1
     - M6 (M4 in lane 3)
     - 247.1, 191.2, 117.5, 28.0
   * - ``lrstN_n``
     - west
     - 1
     - M6
     - 261.5, 194.7, 119.3, 43.8
   * - ``outN_sample``, ``outN_valid``
     - east
     - 201
     - M4 and M6 (151 and 50 in lanes 0 and 3, 115 and 86 in lanes 1 and 2)
     - 234.6 to 259.7, 159.6 to 184.6, 84.4 to 109.3, 9.2 to 34.3
   * - ``tentN_dec``, ``tentN_valid``
     - east
     - 51
     - M4 and M6 (30 and 21 in lanes 0 and 3, 31 and 20 in lanes 1 and 2)
     - 253.1 to 257.5, 178.0 to 182.4, 102.7 to 107.1, 27.7 to 32.1
   * - ``finalN_dec``, ``finalN_valid``
     - east
     - 51
     - M4 29 and M6 22
     - 263.2 to 265.9, 188.3 to 191.0, 112.2 to 115.0, 37.3 to 40.0

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - count
     - layers
     - position (x)
   * - ``scan_in``
     - north
     - 27
     - M5 16, M7 11
     - 0.8 to 139.0
   * - ``scan_out``
     - north
     - 27
     - M5 15, M7 12
     - 51.9 to 102.0
   * - ``ring_out_valid``, ``ring_out_data``
     - north
     - 9
     - M5
     - 63.3 to 67.8
   * - ``rrst_n``
     - north
     - 1
     - M7
     - 94.5
   * - ``rclk``
     - north
     - 1
     - M5
     - 131.0
   * - ``aclk``
     - north
     - 1
     - M7
     - 139.5
   * - ``ring_in_valid``, ``ring_in_data``
     - north
     - 9
     - M5 6, M7 3
     - 142.5 to 143.1
   * - ``arst_n``
     - north
     - 1
     - M7
     - 142.5
   * - ``scan_en``
     - north
     - 1
     - M5
     - 164.0

The LEF blocks M1 to M7 over the whole block, so wires can cross it on M8
and above. The grid pins are vertical M7 stripes over the full height
(y = 1.071 to 321.579 um), 19 for each net, 0.544 um wide with a pitch of
10.8 um per net. VSS stripes start at x = 2.808 um and VDD stripes at
x = 3.480 um, 0.128 um apart. The chip's grid can connect to them from M8.

Scan
====

The block has 27 chains, each on one clock. Every flop is on a chain except
the flops with an asynchronous reset, because the kit has no scan flop with
one. In each lane these are its 4 reset synchronizers and the capture toggle
``u_capture.cap_toggle``, which clears asynchronously from release 2.2
(design review T5). At the top they are the 20 reset synchronizers, the 16
flops of the four stop detectors' dividers (design review E9) and the 4
registers that return the coefficient toggle to ``aclk`` (design review H2),
40 in all. The lengths come from the flush of the release layouts' netlists
(``make scan-flush`` on the development build of ``release-8``'s layouts),
which passed on all 27 chains of the top and the 5 of the lane. The spares
stay off the chains. The lane's four ``lclk`` chains have 1,709 flops each.
With the capture toggle off the chains they hold one flop fewer than in
release 2.1, where chain 3 had 1,710. At the top each lane region's chain
has 98 flops (99 in release 1.2). Each lost the 5 flops that now take the
lane's reset asynchronously and gained the two registers that delay
``lane_ready`` (101 flops in ``signoff-2-0-3``, before these fixes). The two
``aclk`` chains have 2,099 and 2,100 flops (2,097 and 2,098 in release 2.1,
2,007 and 2,008 in release 1.2). A chain that inverts returns the complement
of what was shifted in. Whether a chain inverts follows its order on the
built tree and can change with a layout. The top's four lane-region chains
return what was shifted in, and all four ``lclk`` chains of the lane invert
(chain 3 did not in release 2.1).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (flops)
     - ``scan_out``
   * - 0 to 3, the top's region of lane 0 to 3
     - ``lclk0`` to ``lclk3``
     - 98 each
     - as shifted in
   * - 4
     - ``aclk``
     - 2,099
     - inverted
   * - 5
     - ``aclk``
     - 2,100
     - as shifted in
   * - 6
     - ``rclk``
     - 215
     - inverted
   * - ``7 + 5 N`` to ``10 + 5 N`` (lane N's chains 0 to 3)
     - ``lclkN``
     - 1,709 each
     - inverted
   * - ``11 + 5 N`` (lane N's chain 4)
     - ``rclk``
     - 344
     - as shifted in

Each chain runs through one clock region (the flops behind one regional
gate, or the clock's ungated flops) after the other. Inside a region the
flops follow the clock arrival of the built tree from the latest to the
earliest, so that no link captures later than it launches. Where a chain
steps into a region that is clocked more than 5 ps later, a lockup latch
(``scan_lockup_*``, DLLx1, open while the clock is low) on the launching
flop's clock passes the bit on half a cycle later. The latches add no bit
to a chain, so the lengths above hold. In the release layouts the lane has
24 latches and the top 47 (22 and 37 in release 2.1). The top's timing
repairs sized 15 of its latches up to DLLx2 or DLLx3.

In shift, ``scan_en`` is 1 and every clock runs at 100 MHz (10 ns). The
enable also forces every regional clock gate on through its test enable,
so every flop on a chain sees every shift edge. The longest chain takes
2,098 cycles, 21.0 us, to load. In shift ``scan_en`` is not held constant, because the kit's gate model passes no clock
edge once its test enable is, and the gated registers would go untimed.
Shift bounds it instead like an asynchronous input, to one lane period
(888 ps) from the port to every scan flop and gate, with no hold check. It
should therefore change only while the clocks are stopped. Shift timing
meets at the top (setup +332.5 ps at SS, hold +4.0 ps at FF), in the lane
(+490.3 ps and +4.1 ps) and flat (+255.0 ps and +4.1 ps), all in
``release-8``. In functional use ``scan_en`` is tied low.

Resets and bring-up
===================

Each domain has its own asynchronous low-active reset: ``lrst0_n`` to
``lrst3_n`` on the west edge, ``arst_n`` and ``rrst_n`` on the north edge.
Each is released through a two-stage reset synchronizer in its own clock and
reaches the other clocks through two-stage synchronizers. A lane reset
leaves the other lanes and the engine running. The reset of ``rclk`` returns
the configuration to its defaults.

After reset every tap is disabled and every coefficient is 0, so each lane
passes its samples through six cycles late. Firmware then writes ``Mt``,
``Mf`` and the reference level, places each tap with the probe (park the
tap, sweep ``PROBE_DELAY``, read ``PROBE_HI`` and ``PROBE_LO``, then write the
delay of the peak with the enable bit), and the engine converges the
coefficients. Writes to a lane whose clock has not started yet are held and
applied when it starts.

Erratum of releases 1.0 to 1.2
==============================

A chip built on release 1.0, 1.1 or 1.2 can form one output word of a lane
with the wrong coefficient set when that lane's clock stops. Release 2.0
does not have this fault.

The engine hands each lane a new set once per capture, every 64 lane cycles.
The fault needs two things. First, ``lclkN`` stops within the five lane
cycles that follow the flip of a hand-over's toggle, before the lane's load
register has taken the set. Second, the engine writes the lane's next set
while the clock is stopped, which happens when the lane's next capture was
taken before the stop. The lane then loads the newer set when its clock
runs again and never uses the set that was being handed over. Neither event
is visible at the ports, and ``COEF_TAG`` afterwards shows the newer set's
tag, which is the engine's latest.

The output shows it in one word at most, the second to last word that
entered the lane before the stop, and only when the stop came on the fifth
of those lane cycles. That word was off by 1 LSB in 3 to 11 of its 25
symbols in run ``erratum-1``, and by up to 8 LSB while the lane was still
converging. Every later word is right, because the stop detector restarts
the fill and the lane stays on the newer set.

The engine writes during a stop only if the capture behind the set waited
about 6 ``aclk`` cycles or more for its slot (5 at 0.888 ns), which every
lane served behind another lane's capture does. For such a lane, a stop at a
random time that lasts more than about 90 ns loses the set with a chance of
up to 5 in 64 (7.8%) and gives a wrong word with 1 in 64 (1.6%). A lane
whose captures never wait behind another's meets it in well under 1% of its
stops.

No workaround is needed, and none is given. The lane recovers by itself
with the next word. An ``RLS_CLEAR`` of the lane after the restart does not
repair the word and costs the lane its converged coefficients
(``erratum-1``).

Known issue of releases 2.0 and 2.1
===================================

After a lane reset that comes while an update carrying tag 1 is in flight,
the engine can send the lane's zero set with tag 1 again if an ``aclk``
reset delays the lane's clear past its next usable capture. That capture was
measured with the set in flight, and the engine takes it for one update
(design review T1). The set from that update has a wrong error term, and the
updates that follow correct it. It needs a lane reset during an update and
an ``aclk`` reset soon after, as at a bring-up that resets the engine while
a lane is being reset. No workaround was worked out or tried. Release 2.2
does not have this fault, nor the three further defects of 2.0 and 2.1
that the design review lists as T5 to T7.

Power and IR drop
=================

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at the workload (TT), with the four lanes, as sign-off gives it
     - 86.0 mW (estimate, counts the register files twice)
     - ``release-8``
   * - the same with 1.2 mW for each register file
     - 52.4 mW (estimate)
     - ``release-8``, the top's power table
   * - the top's own cells
     - 4.9 mW
     - ``release-8``, the top's power table
   * - the 16 register files, from their model's power tables
     - 33.6 mW (estimate)
     - ``release-8``, the top's power table
   * - one lane in its own run
     - 7.07 mW
     - ``release-8``
   * - static IR drop at the top (limit 2%)
     - 0.45%, 3.1 mV of 0.70 V (estimate)
     - ``release-8``
   * - static IR drop in the lane (limit 1%)
     - 0.18%, 1.2 mV
     - ``release-8``

Sign-off's power figure adds the 1.2 mW per SRAM that the requirements give
(19.2 mW for 16) to the register file model's own power tables (33.6 mW),
so each register file counts twice: 4.9 mW for the top's cells, 33.6 and
19.2 mW for the register files and 4 x 7.07 mW for the lanes make the
86.0 mW. The 33.6 mW is the sum of the 16 register files' rows in the
power check's instance table, and the 52.4 mW above is sign-off's figure
less that sum. With 1.2 mW for each SRAM in place of the model's tables the
block draws about 52.4 mW at the workload, against 52.3 mW in release 2.1,
52.0 mW in release 2.0, 50.7 mW in release 1.2 and 53.3 mW in release 1.0. Sign-off's
note names the same two sources for the register files' share of the IR
drop. Whether its drop counts them twice as well was not checked; if it
does, the drop figures are high.

The register file in the east column is a model with a typical view only
and no layout. Its power and currents stand in the top's power and IR
figures, so both are estimates, and so is every SRAM path at SS and FF,
where the constraints derate the typical view by 10% each way.

A real SRAM's views would change the following:

* Its slow and fast Liberty replace the 10% derate. The SRAM-input hold
  (+12.1 ps at FF flat in ``release-8``) and the lane's read-data
  budget, which counts on a clock-to-output of 218 ps typical, must be timed
  again. The SRAM clock offset, derived from the model's 50 ps hold, must
  be derived again from the real hold and clock-to-output, and the hold
  repair on the SRAM inputs may change.
* Its power tables replace the 33.6 mW, and the IR run takes its own
  currents and power pins. The model's pins are M4 rails, which the top's
  grid joins through M5 straps at a 2.16 um pitch.
* Its LEF may move the east column, which reopens the top's layout and its
  sign-off.
* Its GDS fills the column, which today holds no SRAM layout, so DRC and
  LVS cover it only then.

Views
=====

Each level is handed off with the views below. The block is used through
the top's views. The lane's views are made in the same way and the top was
built and timed with them.

.. list-table::
   :header-rows: 1

   * - view
     - corners or modes
     - how it is made
   * - GDS
     - one
     - The flow's final GDS. The top's includes the lane's. The register
       files have no layout.
   * - LEF
     - one
     - An abstract of the routed layout, with the occupied layers blocked
       over the whole block.
   * - Liberty
     - slow, typical, fast (SS, TT, FF as above)
     - A timing model of the routed layout and its parasitics, one session
       per corner with only that corner's libraries loaded. Its constraints
       are the level's own without the ``set_driving_cell`` lines, because
       a driving cell on a clock port would add its delay to every arc. The
       clock source latency is 0, so the model carries the tree's
       insertion. The top's views read the lane's view of the same corner
       and the register file's typical view with its derate.
   * - netlist
     - one
     - The routed netlist. The top's instantiates ``rce_lane`` four times,
       and the lane's netlist comes with it.
   * - SPEF
     - see the note below
     - Extracted from the routed DEF with the kit's RC rules and via
       resistances, in the same way and with the same result as sign-off's
       own extraction. ASAP7 has one set of RC rules.
   * - SDC
     - func and shift, each at slow, typical and fast
     - From the level's constraints, one file per mode and corner, with
       each port budget written as a number (below).
   * - DEF
     - one
     - The routed layout.

``make handoff`` builds both levels' views and copies them to
``build/handoff/rce_lane`` and ``build/handoff/osorno_rce`` with a
``SHA256SUMS`` list, and ``make handoff-open`` then opens each view once, as
its user would. The SPEF comes per corner as ``LEVEL_slow.spef``,
``LEVEL_typical.spef`` and ``LEVEL_fast.spef``. ASAP7 has one set of RC
rules, so the three files hold the same extraction, and the corners differ
in their Liberty alone.

The SDC comes per mode and corner, as ``LEVEL_func_slow.sdc`` to
``LEVEL_shift_fast.sdc``. In the level's constraints each port budget counts
from one register near the mean clock arrival, which the sign-off helper
picks at each corner. Sign-off then takes that register's late arrival for
the ``-max`` delays and its early arrival for the ``-min`` delays. Other
timers take the arrival of the capture side instead (the early one on
setup, which put the top 31.1 ps short of sign-off's setup at SS in release
1.0), so the files carry no reference pin. ``scripts/write_mode_sdc.tcl``
resolves the constraints as sign-off does, on the same parasitics and with
one corner loaded, and adds the reference's arrival to each input delay and
subtracts it from each output delay. The head of each file names the
register and its two arrivals for every clock. For example,
``osorno_rce_func_slow.sdc`` of the release layout (``release-8``)
counts ``lclk2`` from ``u_mem2.read_row[8]``, 286.0 ps late and 245.4 ps
early, so the 425 ps budget of ``in2_sample`` reads as an input delay of
711.0 ps (``-max``) and 245.4 ps (``-min``). In release 2.1 the reference
was the same register at 317.5 and 273.6 ps. Both modes clock the same
registers, so shift counts from the same references.

Timed with these files in a fresh session, each level read sign-off's
worst setup and hold in every mode and corner when this was first checked,
on the release 1.0 layouts (``handoff-sdc-1``). The largest difference
there was at the top in func at SS, +49.2 against +48.7 ps of setup, where
the two timers' delay calculation differs by 0.5 ps on the worst path.
``make handoff-open`` makes the same comparison on every hand-off and fails
beyond 1 ps. On the views of ``handoff-2-0-2``, written from the layouts
of ``signoff-2-0-3``, every figure was within 0.1 ps of sign-off's. The
views of release 2.0, written by ``make handoff`` in ``release-5``, were
within 0.4 ps of sign-off's in every mode and corner, those of release
2.1, written in ``release-7``, within 0.2 ps, and those of release 2.2,
written in ``release-8``, within 0.1 ps, shift included. The hand-off also carries
each level's spare table (``LEVEL_spares.tsv``), which ``make
handoff-open`` checks against the hand-off DEF.

The timing model leaves out path exceptions that use ``-through`` or
``-to``, so it can be tighter than the block. The block's views time the
lanes through their own views. Flat timing of the whole hierarchy
(``make flat-timing``) is the reference for paths that cross into a lane.

Spare cells
===========

Both levels have spare cells for a metal-only ECO, as from release 2.1.
They stand in clusters over every row area, so that from any standard-cell
row a spare of each type lies within 25 um. The lane has 19 clusters of 28
spares (532 cells), the top 83 clusters of 7 (581 cells), all LVT, with
their tie cells. The table gives the counts and, over all types, the
largest distance from a row to the nearest spare of a type, as ``make
spares`` measures them in the layouts of ``release-8``. The specification's section on spare cells gives the mix, the threshold
and how the distance was derived. ``doc/spares/rce_lane.tsv`` and
``doc/spares/osorno_rce.tsv``, copied into the hand-off as
``LEVEL_spares.tsv``, list every spare and tie cell with its cell, the
centre of its placement in um, the unit that the cluster serves and its
clock.

.. list-table::
   :header-rows: 1

   * - cell
     - lane
     - top
   * - ``INVx2``
     - 76
     - 83
   * - ``NAND2x1``, ``NOR2x1``
     - 38 each
     - 83 each
   * - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``AND4x1``
     - 38 each
     - none
   * - ``OR4x1``, ``AO22x1``, ``BUFx4f``
     - 38 each
     - 83 each
   * - ``DFFHQNx1``
     - 114
     - 83
   * - ``TIELOx1`` (tie cells of the spares)
     - 57
     - 83
   * - largest distance from a row
     - 22.9 um (``INVx2``)
     - 22.7 um (``INVx2``, ``NOR2x1``)

Each spare is named ``spare_NNN_<cell>_<k>``, its tie cells
``spare_NNN_tie_<k>`` on nets ``spare_NNN_low_<k>``. A spare's inputs are
tied low and its output is open. A spare flop's clock pin is on the clock
net that most registers of its cluster's unit use, so it is already a
balanced sink of that region's tree, and its ``D`` is tied low. The spares and their ties are
don't-touch in the databases.

A metal-only change uses them as follows.

1. Pick the spare of the needed type nearest to the logic being changed
   (the table gives the place), and the nearest spare flop on the needed
   clock region. A flop that needs another gate's clock has its clock pin
   moved to a leaf net of that gate.
2. Move the spare's input pins from its tie net to the existing nets, and
   the existing loads to its output. No cell is added, removed, moved or
   resized, so every layer that placement defines stays as it is.
3. Destroy the wires of every touched net and route them again
   incrementally, then write the GDS as the flow does.
4. Compare the GDS with the base layer by layer, and run the sign-off with
   the base database frozen (``base_layers``). Reconnecting spares moves no
   cell, so the frozen check needs no exception for them, and it fails on
   one that matches nothing.

The stage that does this is ``flow/eco/metal.tcl`` (``eco/metal.mk``), and
its rehearsals on both levels are recorded in ``metal-eco-rehearsal-1``.

Floorplan
=========

The outline of each level is derived from the first synthesis at 52%
starting utilization and stands in the specification's outline table, which
was fixed at RTL freeze. Each lane's pins lie in its own band of the west
and east edges, so the equalizer and MLSE of a lane face it directly.
