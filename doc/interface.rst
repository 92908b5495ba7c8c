=====================
Osorno-RCE interfaces
=====================

This document gives everything seen at the ports and registers of
``osorno_rce`` and ``rce_lane`` in release 2.0, the 1.125 GHz speed grade
for 56.25 Gb/s lanes. ``T`` is ``TAPS`` from ``rce_pkg`` (4). Port
timing budgets are the specification's and stand in the constraints; they
count from the mean clock arrival at the port registers.

Top ports
=========

``N`` is the lane, 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``lclkN``
     - in
     - 1
     -
     - west
     - lane N clock, 1.125 GHz (0.888 ns), from the lane's CDR
   * - ``lrstN_n``
     - in
     - 1
     - async
     - west
     - lane N reset, low active
   * - ``inN_sample``
     - in
     - 200
     - ``lclkN``
     - west
     - 25 equalized samples, symbol ``p`` in ``[8p+7:8p]``
   * - ``inN_valid``
     - in
     - 1
     - ``lclkN``
     - west
     - sample word valid
   * - ``outN_sample``
     - out
     - 200
     - ``lclkN``
     - east
     - corrected samples, 6 cycles after the input word
   * - ``outN_valid``
     - out
     - 1
     - ``lclkN``
     - east
     - ``inN_valid`` of the same word
   * - ``tentN_dec``
     - in
     - 50
     - ``lclkN``
     - east
     - MLSE tentative decisions for output word ``m``, in cycle ``m + 6 + Mt``
   * - ``tentN_valid``
     - in
     - 1
     - ``lclkN``
     - east
     - tentative word valid
   * - ``finalN_dec``
     - in
     - 50
     - ``lclkN``
     - east
     - MLSE final decisions for output word ``m``, in cycle ``m + 6 + Mf``
   * - ``finalN_valid``
     - in
     - 1
     - ``lclkN``
     - east
     - final word valid
   * - ``aclk``
     - in
     - 1
     -
     - north
     - 500 MHz engine clock
   * - ``arst_n``
     - in
     - 1
     - async
     - north
     - engine reset
   * - ``rclk``
     - in
     - 1
     -
     - north
     - 100 MHz ring clock
   * - ``rrst_n``
     - in
     - 1
     - async
     - north
     - ring reset
   * - ``ring_in_data``
     - in
     - 8
     - ``rclk``
     - north
     - ring byte
   * - ``ring_in_valid``
     - in
     - 1
     - ``rclk``
     - north
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``rclk``
     - north
     - ring byte, 5 cycles after ``ring_in_data``
   * - ``ring_out_valid``
     - out
     - 1
     - ``rclk``
     - north
     - ring byte valid
   * - ``scan_en``
     - in
     - 1
     - shift
     - north
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 27
     - shift
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 27
     - shift
     - north
     - chain outputs, 0 until the chains are stitched

Scan chains: chain ``N`` (0 to 3) is the top's ``lclkN`` region, chains 4 and 5
are ``aclk``, chain 6 is ``rclk``, and chain ``7 + 5 N + k`` is chain ``k`` of
lane ``N`` (0 to 3 on ``lclk``, 4 on ``rclk``).

At power-up every reset (``lrstN_n``, ``arst_n`` and ``rrst_n``) must be
asserted together, whether or not the clocks run yet. The stop detector's
count takes its first value from the lane reset, and the coefficient
crossing's returned copy clears on it, so a lane whose reset was never
asserted is not defined. Later, each reset may be asserted alone at any time.

Lane ports
==========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``lclk``
     - in
     - 1
     -
     - west
     - lane clock
   * - ``lrst_n``
     - in
     - 1
     - async
     - west
     - lane reset
   * - ``in_sample``, ``in_valid``
     - in
     - 200, 1
     - ``lclk``
     - west
     - as the top's ``inN_*``
   * - ``out_sample``, ``out_valid``
     - out
     - 200, 1
     - ``lclk``
     - east
     - as the top's ``outN_*``
   * - ``tent_dec``, ``tent_valid``
     - in
     - 50, 1
     - ``lclk``
     - east
     - as the top's ``tentN_*``
   * - ``mem_rdata``
     - in
     - ``51 T``
     - ``lclk``
     - east
     - SRAM read data of tap ``j`` in ``[51j+50:51j]``; bit 50 of each is the
       row's valid
   * - ``mem_offset``
     - out
     - ``7 T``
     - ``lclk``
     - east
     - read offset of tap ``j`` in ``[7j+6:7j]``, rows behind the write pointer
   * - ``cap_data``
     - out
     - ``13 + 4 T``
     - ``lclk``
     - east
     - held capture ``{ok, tag, parked, x, e}``
   * - ``cap_toggle``
     - out
     - 1
     - ``lclk``
     - east
     - changes when a new capture is held
   * - ``coef_data``
     - in
     - ``10 T``
     - ``lclk``
     - east
     - coefficient of tap ``j`` in ``[10j+9:10j]``
   * - ``coef_tag``
     - in
     - 2
     - ``lclk``
     - east
     - tag of the set on ``coef_data``
   * - ``coef_load``
     - in
     - 1
     - ``lclk``
     - east
     - one-cycle pulse: load ``coef_data`` and ``coef_tag``
   * - ``fill_clear``
     - in
     - 1
     - ``lclk``
     - east
     - restarts the fill counter while high
   * - ``rclk``, ``rrst_n``
     - in
     - 1, 1
     -
     - north
     - ring clock and reset
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ``rclk``
     - north
     - ring bytes from the node before
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ``rclk``
     - north
     - ring bytes to the node after, one cycle later
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - shift
     - north
     - four ``lclk`` chains and one ``rclk`` chain

Lane port timing
----------------

All lane ports but the resets and ``scan_*`` are registered inside the lane at
both ends, except ``coef_data`` and ``coef_tag``, which are held stable around
``coef_load`` and loaded behind it. The read offset driven in cycle ``c`` sets
the address that the top registers at the end of cycle ``c``, for the SRAM
read at the end of cycle ``c + 1``; that read's data is in the lane's port
register in cycle ``c + 3``.

Register ring
=============

Frame
-----

A frame is four bytes on ``ring_in_data`` in consecutive ``rclk`` cycles with
``ring_in_valid`` high. A node counts the valid bytes of a frame, and any
cycle with ``ring_in_valid`` low restarts the count, so frames may follow each
other directly or with gaps. Each node passes every byte on one cycle later.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - content
   * - 0
     - 7
     - 1 write, 0 read
   * - 0
     - 6:4
     - hop count: the node that receives 0 is addressed; every node passes
       the count on less one (modulo 8)
   * - 0
     - 3
     - broadcast: a write to every lane node, whatever the hop count
   * - 0
     - 2:0
     - 0
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - data bits 15 to 8
   * - 3
     - 7:0
     - data bits 7 to 0

``ring_top`` is node 0 and lane N is node ``N + 1``. On a read the addressed
node replaces bytes 2 and 3 with the register's value as they pass; the
value is taken whole when byte 2 passes. On a write the register takes the
data one ``rclk`` cycle after byte 3. The broadcast bit applies to writes to
lane nodes only; reads go by hop count, and ``ring_top`` ignores it. Bytes
with ``ring_in_valid`` low pass through unchanged. An address that holds no
register reads 0 and ignores writes. A frame leaves ``ring_out`` five cycles
after it entered.

Lane registers
--------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ``LANE_ID``
     - R
     - ``0x4C00 + TAPS``
     -
   * - 0x01
     - ``LANE_CTRL``
     - RW
     - [1:0] ``Mt``, [5:2] ``Mf``
     - Mt 2, Mf 2
   * - 0x02
     - ``LEVEL``
     - RW
     - [6:0] reference level ``h``
     - 32
   * - 0x04 + j
     - ``TAP_j``
     - RW
     - [15] enable, [11:0] delay in symbols
     - 0
   * - 0x0C
     - ``PROBE_CTRL``
     - RW
     - [15] borrow, [14] start (write 1 to start, reads 0), [10:8] tap,
       [3:0] ``L``
     - 0
   * - 0x0D
     - ``PROBE_DELAY``
     - RW
     - [11:0] probe delay in symbols
     - 0
   * - 0x0E
     - ``PROBE_STATUS``
     - R
     - [0] done, [1] running
     - 0
   * - 0x0F
     - ``PROBE_HI``
     - R
     - result bits 31 to 16
     - 0
   * - 0x10
     - ``PROBE_LO``
     - R
     - result bits 15 to 0
     - 0
   * - 0x11
     - ``CAP_COUNT``
     - R
     - captures taken since the lane's reset, modulo 2^16
     - 0
   * - 0x12
     - ``FILL``
     - R
     - [7:0] fill counter
     - 0
   * - 0x13
     - ``COEF_TAG``
     - R
     - [1:0] tag of the set in use
     - 0
   * - 0x14 + j
     - ``COEF_j``
     - R
     - coefficient of tap ``j`` in use, sign-extended
     - 0

A ``TAP_j`` with ``j >= TAPS`` and a ``PROBE_CTRL`` tap field of ``TAPS`` or more
hold no setting; the probe then borrows nothing and measures nothing. Values
of ``L`` below 4 act as 4.

The writable registers live on ``rclk`` and are copied into the lane clock by
the configuration handshake; the readable status is the last copy back
through the same handshake. A status read can therefore lag the lane by a
few ``rclk`` cycles, and shows the last values seen before a clock stopped.

Configuration after a lane reset
--------------------------------

A lane reset returns the lane's copy of the writable registers to their reset
values, so the lane runs with its taps disabled and the probe off until the
configuration held on ``rclk`` is copied in again. Both halves of the
configuration handshake restart. The ``lclk`` half follows the lane's reset
synchronizer, and the ``rclk`` half follows the same reset once it has crossed
into ``rclk`` through a two-stage synchronizer of its own. When that one
releases, the ``rclk`` half raises its request two ``rclk`` cycles later, and
the lane copies the configuration once the request has crossed into ``lclk``.

After a lane reset held low for 38 ns or more, the lane takes its
configuration on a lane clock edge at most 57.1 ns after ``lrstN_n`` rises.
Every synchronizer on the way is counted as resolving one edge late:

.. list-table::
   :header-rows: 1

   * - step
     - ``lclk`` cycles
     - ``rclk`` cycles
     - at 0.888 ns
   * - lane reset synchronizer releases
     - 3
     -
     - 2.7 ns
   * - release reaches the ``rclk`` half
     -
     - 3
     - 30.0 ns
   * - request raised
     -
     - 2
     - 20.0 ns
   * - request reaches the ``lclk`` half
     - 3
     -
     - 2.7 ns
   * - copy enable registered, configuration copied
     - 2
     -
     - 1.8 ns
   * - total
     - 8
     - 5
     - 57.1 ns

The taps then set up as after any copy. With the copy on the edge that ends
lane cycle ``c``, the new settings form output word ``c + 11`` and later, and
after the three words of settling the taps contribute from word ``c + 14`` on.
For example, a copy 40 ns after ``lrstN_n`` rises reaches every word that
enters the west port from about 52 ns on, once a set with nonzero coefficients
is in use.

A shorter reset can end before the ``rclk`` half has dropped a request from
before the reset. The lane half then acknowledges that request, and the
``rclk`` half starts again only once the acknowledge has fallen, which puts the
copy up to 90 ns and 5 lane cycles after ``lrstN_n`` falls. That is later than
the bound above for any reset under 37.3 ns. A reset shorter than one
``rclk`` period can also pass between two ``rclk`` edges, and the handshake
then finishes the round under way before the lane copies. After any lane
reset the copy comes at most 98.0 ns (90 ns and 9 lane cycles) after
``lrstN_n`` rises.

Top registers (``ring_top``)
----------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ``TOP_ID``
     - R
     - ``0x5200 + TAPS``
     -
   * - 0x01
     - ``RLS_CTRL``
     - RW
     - [3:0] ``k``, [6:4] ``p``, [11:8] lane enable
     - k 8, p 2, lanes 0xF
   * - 0x02
     - ``RLS_CLEAR``
     - W
     - [3:0] re-initialize lane N (each write with a bit set clears once)
     -
   * - 0x03
     - ``LANE_STATUS``
     - R
     - [3:0] alive, [7:4] in reset
     - 0
   * - 0x04 + N
     - ``UPDATES_N``
     - R
     - updates of lane N, modulo 2^16
     - 0
   * - 0x08 + N
     - ``DROPS_N``
     - R
     - captures of lane N dropped, modulo 2^16
     - 0

A lane whose enable bit is 0 has its captures dropped. ``k`` values outside
4 to 14 act as the nearest limit.

In both register tables, ``RLS_CLEAR`` and unused bits read 0, and the
``PROBE_CTRL`` tap field reads back as written.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SRAM read and write of one row in one cycle
     - The read returns the row as it was before the write. The lane never
       drives offset 0, so it happens only while an offset is being changed,
       and that tap is settling then.
   * - ring write to a register that traffic is using
     - The new value reaches the lane clock through the handshake and takes
       effect between two output words. A changed tap settles for three
       words with a zero contribution. The word at which it takes effect is
       not fixed relative to the frame.
   * - tap delay or enable changed in traffic
     - As above; the other taps and the sample path are not disturbed.
   * - probe borrows a tap
     - The tap is parked (zero term, zero regressor, parked in the capture)
       from the word the borrow takes effect, and settles for three words
       when it is returned.
   * - lane clock stops in a crossing
     - A held capture stays stable, so the engine copies either all of it or
       none. The engine drops captures while the lane is not alive. A set
       sent while the clock is stopped is loaded when it runs again, and is
       then the latest set. The configuration waits on ``rclk``.
   * - new capture before the last one was served
     - Cannot happen at 64 lane cycles per capture. The engine interlock and
       initiation interval keep every lane's wait at 24 ``aclk`` cycles or
       less, clears included.
   * - ``RLS_CLEAR`` while other lanes' captures wait
     - The waiting captures are served first, so a clear never changes the
       ``DROPS_N`` or ``UPDATES_N`` of a lane that it does not name. Each lane
       that it names loses one or two captures, counted in its ``DROPS_N``.
       The re-initialization at the end of a lane's own reset goes ahead
       of every capture that arrives after the reset has ended.
   * - two ``RLS_CLEAR`` writes close together
     - Writes that reach the same settings handshake round act as one clear
       of both masks. A write that lands while a named lane's
       re-initialization still waits merges with it, and one that lands
       later re-initializes the lane again after the first has left its
       first two slots.
   * - capture and coefficient load in one lane cycle
     - The capture keeps the tag of the set that formed its word.
   * - two ring writes to one stopped lane
     - Both are held on ``rclk``; the lane gets the latest set when its clock
       runs again.
