==============================================
flat-hold-1: hold at the fast corner, by class
==============================================

Flat hold is +4.0 ps at FF, against +8.4 ps in the lane's sign-off run and
+6.2 ps in the top's (``signoff-4``). We ran the project's flat timing again
to find out which paths set that figure and what each kind of path takes
for granted about the neighbors. The same sessions also measure the clock
arrival at each lane's port registers, which the integration notes need.

What was run
============

``scripts/flat_timing.tcl`` now also writes the worst hold paths by class
and the clock arrivals at the port registers of each lane. It ran in the
timer with 4 threads, once per mode (func, shift) and corner (SS, TT, FF),
with the environment that the ``flat-timing`` target passes. The inputs
were the routed netlists and SPEFs of both levels as built on main at commit
d1e81ab. Their GDS is byte-identical to the GDS of ``signoff-4`` (lane
``5f99df83``, top ``c0fa011a``, MD5). We called the recipe directly on
copies of the two build folders, because make would otherwise have
rebuilt the layouts from their stamps. Each session took about 5 s.
``scripts/flat_tables.py`` then turned the tables into the ones below.

The summaries equal those of ``top-route-2`` and ``release-1``:

.. code-block:: text

   mode   corner    setup WNS  setup TNS  hold WNS  hold TNS
   func   slow           35.2        0.0      24.3       0.0  ok
   func   typical       159.5        0.0      10.7       0.0  ok
   func   fast          215.8        0.0       4.0       0.0  ok
   shift  slow          269.7        0.0      24.3       0.0  ok
   shift  typical       487.3        0.0      10.7       0.0  ok
   shift  fast          608.4        0.0       4.0       0.0  ok

The hold tables of func and shift are identical at every corner. Hold does
not depend on the period, and both modes time the same D and SI checks.
Only the figures of func are given below.

The three figures are three different paths
============================================

.. list-table::
   :header-rows: 1

   * - run
     - worst hold at FF
     - path
     - the same path flat
   * - lane sign-off (``signoff-4``)
     - +8.4 ps
     - scan link ``u_correct.out_sample[126]`` to ``[125]``
     - +8.7 ps (lanes 1 and 2)
   * - top sign-off (``signoff-4``)
     - +6.2 ps
     - ``u_mem0.final_dec_q[23]`` to the register file's ``wdata_in[23]``
     - +9.7 ps
   * - flat (this run)
     - +4.0 ps
     - ``final3_dec[49]`` to ``u_mem3.final_dec_q[49]``
     - +13.7 ps in the top's sign-off run

The final-decision inputs lose most between the two analyses. Their
registers are the top's own and belong to the lane clock's memory region.
Each port's minimum input delay of 0 counts from the mean arrival of the
lane clock. In the top's sign-off run the lanes are timing views, so that
mean covers the top's registers alone, and ``lclk3``'s reference is
``u_bridge3.u_coef_sync.stage2`` (early arrival 163.7 ps at FF). Flat, the
lanes' registers count too, and the reference becomes
``u_lane3/u_probe.group_sum[0]`` at 151.7 ps. The data now launches 12.0 ps
earlier against nearly the same capture (179.6 ps late flat, 181.5 ps in
the sign-off run). ``top-route-2`` described the same effect. The top's flow
repairs hold against its own reference, so these paths kept 13.7 ps there
and have 4.0 ps flat.

Ten worst paths
===============

All ten are final-decision inputs of lanes 3 and 0, in the class of east
ports. Arrivals are counted from the lane clock port. A port launches at its
clock's reference (early), a register at its clock pin (early), and the
capture counts the late arrival.

.. list-table:: Ten worst hold paths, func, FF (ps)
   :header-rows: 1

   * - slack
     - class
     - startpoint
     - endpoint
     - launch clock
     - capture clock
   * - 4.0
     - east
     - ``final3_dec[49]``
     - ``u_mem3.final_dec_q[49]$_DFF_P_``
     - lclk3 151.7
     - lclk3 179.6
   * - 4.0
     - east
     - ``final3_dec[45]``
     - ``u_mem3.final_dec_q[45]$_DFF_P_``
     - lclk3 151.7
     - lclk3 180.0
   * - 4.2
     - east
     - ``final0_dec[0]``
     - ``u_mem0.final_dec_q[0]$_DFF_P_``
     - lclk0 156.7
     - lclk0 181.3
   * - 4.4
     - east
     - ``final0_dec[23]``
     - ``u_mem0.final_dec_q[23]$_DFF_P_``
     - lclk0 156.7
     - lclk0 181.3
   * - 4.5
     - east
     - ``final0_dec[49]``
     - ``u_mem0.final_dec_q[49]$_DFF_P_``
     - lclk0 156.7
     - lclk0 181.1
   * - 4.6
     - east
     - ``final0_dec[22]``
     - ``u_mem0.final_dec_q[22]$_DFF_P_``
     - lclk0 156.7
     - lclk0 181.2
   * - 4.8
     - east
     - ``final0_dec[5]``
     - ``u_mem0.final_dec_q[5]$_DFF_P_``
     - lclk0 156.7
     - lclk0 181.3
   * - 5.0
     - east
     - ``final0_dec[4]``
     - ``u_mem0.final_dec_q[4]$_DFF_P_``
     - lclk0 156.7
     - lclk0 181.2
   * - 5.0
     - east
     - ``final0_dec[3]``
     - ``u_mem0.final_dec_q[3]$_DFF_P_``
     - lclk0 156.7
     - lclk0 181.1
   * - 5.1
     - east
     - ``final0_dec[27]``
     - ``u_mem0.final_dec_q[27]$_DFF_P_``
     - lclk0 156.7
     - lclk0 181.3

By class
========

Each class was also searched on its own (through its ports, the register
files' input pins, the SI pins or the lanes' output pins), so that its worst
paths show even where they are far from the ten above.

.. list-table:: Worst hold slack by class, func (ps)
   :header-rows: 1

   * - class
     - SS
     - TT
     - FF
     - worst path at FF
   * - west inputs
     - 61.1
     - 33.0
     - 19.3
     - ``in0_valid`` to ``u_lane0/u_input.valid_port``
   * - east, tentative inputs
     - 71.6
     - 47.8
     - 32.9
     - ``tent3_dec[45]`` to ``u_lane3/u_history.stored[45]``
   * - east, final inputs
     - 26.9
     - 10.7
     - 4.0
     - ``final3_dec[49]`` to ``u_mem3.final_dec_q[49]``
   * - east outputs
     - 168.7
     - 116.7
     - 85.2
     - ``u_lane3/u_correct.out_sample[19]`` to ``out3_sample[19]``
   * - ring inputs
     - 66.9
     - 40.0
     - 20.4
     - ``ring_in_data[4]`` to ``u_ring.ring_out_data[4]``
   * - ring outputs
     - 442.8
     - 301.1
     - 219.8
     - ``u_lane3/u_regs.ring_out_data[5]`` to ``ring_out_data[5]``
   * - SRAM inputs
     - 84.1
     - 37.5
     - 9.7
     - ``u_mem0.final_dec_q[23]`` to ``u_mem0.g_tap[1].u_sram.u_macro/wdata_in[23]``
   * - scan links
     - 24.3
     - 15.6
     - 8.6
     - ``u_lane1/u_sum.g_pair[1].sum[94]`` to ``u_lane1/u_probe.line_dec[0][15]/SI``
   * - scan inputs
     - 58.2
     - 36.1
     - 18.5
     - ``scan_in[10]`` to ``u_lane0/u_regs.hold_result[30]/SI``
   * - scan outputs
     - 119.8
     - 68.7
     - 52.1
     - ``u_lane0/u_regs.ring_out_data[2]`` to ``scan_out[11]``
   * - crossings into the top's registers
     - 135.6
     - 84.9
     - 54.2
     - ``u_lane1/g_tap[3].u_setup.mem_offset[5]`` to ``u_mem1.read_row[26]``

West ports. The samples and their valid go straight to each lane's
``u_input`` port registers. The constraints give them a minimum input delay
of 0 from the mean arrival of the lane clock. That means the equalizer's
output may not change before the reference's early arrival, counting its
own clock-to-output and the wire. The 19.3 ps at FF is how much earlier it
may change.

East ports. The tentative decisions enter the lane and go straight to the
history, the capture and the four taps' windows (306 registers per lane),
with 32.9 ps at FF. The final decisions are the worst class in the block. They
bypass the lanes and go into the top's ``u_memN.final_dec_q``, which
writes them to the register files. They assume a minimum input delay of 0
against the same reference, so the MLSE's final-decision launch may lead
that reference by no more than 4.0 ps at FF. The corrected samples leave
through a port buffer with a minimum output delay of 0. The MLSE's capture
register may need up to 85.2 ps at FF for its hold time plus its clock's
lateness against the reference, less the wire.

Ring ports. They assume the same of the neighbors, on ``rclk``, with 20.4 ps
at the inputs and 219.8 ps at the outputs.

SRAM inputs. These paths lie inside the block and assume nothing of the
neighbors. They assume that the register file's typical view, derated by
10% each way, stands for its fast corner. The write data from
``final_dec_q`` has 9.7 ps flat and 6.2 ps in the top's sign-off run. A real
SRAM's fast view decides this class.

Scan links. Inside the lanes the worst SI links have 8.6 ps (lanes 1 to 3).
They are the links that are also the worst in the lane's sign-off run
(+8.4 ps and +8.7 ps there). The chains' ports assume a
minimum delay of 0 against the mean arrival of the chain's clock, with
18.5 ps at ``scan_in`` and 52.1 ps at ``scan_out``. Shift runs every clock
at 100 MHz with the gates forced on, and the hold figures equal those of
func.

Crossings into the top's registers. The lanes' read offsets go into the
top's address registers (``u_memN.read_row``) with 54.2 ps at FF. Both clock
trees are the block's own, so nothing is asked of the neighbors. The lane's
constraints give these outputs a minimum output delay of 0 against the
lane's mean, and the flat figure is the real margin.

No path of any other class came within the ten worst. The engine's
``aclk`` SI links (+9.9 ps) count as scan links.

Clock arrival at the port registers
===================================

The mean is taken over every register that a lane's west, tentative and
final inputs reach directly and every register that drives its east
outputs (759 per lane: 201, 306, 51 and 201). The reference is the register
clock pin from which the constraints count the port budgets in the flat
session. Figures are in ps from the lane clock port, late and early, with
the constraints' 5% derates.

.. list-table:: Clock arrival at the port registers, func (ps)
   :header-rows: 1

   * - lane
     - corner
     - reference (late / early)
     - mean (late / early)
     - spread (late)
     - west
     - tentative
     - final
     - east
   * - 0
     - SS
     - 304.0 / 256.9
     - 310.4 / 263.0
     - 298.4 to 316.7
     - 312.1
     - 309.2
     - 303.2
     - 312.5
   * - 1
     - SS
     - 313.0 / 265.1
     - 311.0 / 263.3
     - 298.7 to 317.0
     - 312.4
     - 309.5
     - 307.5
     - 312.8
   * - 2
     - SS
     - 294.8 / 249.4
     - 301.6 / 255.8
     - 289.3 to 307.7
     - 303.0
     - 300.1
     - 297.6
     - 303.5
   * - 3
     - SS
     - 295.6 / 249.9
     - 301.1 / 255.2
     - 288.9 to 307.3
     - 302.6
     - 299.7
     - 294.8
     - 303.1
   * - 0
     - TT
     - 226.1 / 192.9
     - 231.2 / 197.4
     - 218.8 to 236.7
     - 232.9
     - 229.8
     - 225.2
     - 233.2
   * - 1
     - TT
     - 234.3 / 199.9
     - 233.1 / 199.0
     - 220.4 to 238.3
     - 234.5
     - 231.4
     - 232.0
     - 234.8
   * - 2
     - TT
     - 218.3 / 186.4
     - 223.7 / 191.1
     - 211.1 to 228.9
     - 225.1
     - 222.0
     - 221.8
     - 225.4
   * - 3
     - TT
     - 219.1 / 186.9
     - 223.3 / 190.7
     - 210.7 to 228.5
     - 224.8
     - 221.6
     - 221.2
     - 225.0
   * - 0
     - FF
     - 182.5 / 156.7
     - 186.9 / 160.6
     - 174.2 to 191.9
     - 188.7
     - 185.4
     - 181.1
     - 188.7
   * - 1
     - FF
     - 190.4 / 163.6
     - 189.8 / 163.0
     - 176.7 to 194.5
     - 191.2
     - 187.9
     - 189.5
     - 191.3
   * - 2
     - FF
     - 175.7 / 151.0
     - 180.3 / 155.0
     - 167.3 to 185.0
     - 181.8
     - 178.5
     - 179.1
     - 181.8
   * - 3
     - FF
     - 176.6 / 151.7
     - 180.1 / 154.8
     - 167.1 to 184.8
     - 181.5
     - 178.3
     - 179.9
     - 181.6

The references are ``u_lane0/u_probe.group_sum[24]``,
``u_lane1/u_correct.out_sample[0]``, ``u_lane2/u_probe.group_sum[14]`` and
``u_lane3/u_probe.group_sum[0]``, the same at every corner. They sit up to
6.8 ps (lane 2, SS) before the mean of the port registers in lanes 0, 2 and
3, and 2.0 ps after it in lane 1.

Scan flush on the same netlists
===============================

``make scan-flush`` ran on the same two netlists (simulator, 4 threads, one
minute) and passed, with chain tables equal to those of the last flush
on main:

.. code-block:: text

   PASS flush: 5 chains      (lane)
   PASS flush: 27 chains     (top)

Not checked
===========

The flat sessions read the flow's SPEFs, not the sign-off run's fresh
extraction, and capture arrivals differ between the two by about 2 ps
(179.6 ps against 181.5 ps for ``u_mem3.final_dec_q[49]``). The register
file has a typical view only, so every SRAM path at SS and FF is an
estimate. Arrivals count rising edges, which every port register uses. We
did not rerun the layouts, so hold was not repaired against the flat
reference. The 4.0 ps stand until the top's flow times the final-decision
inputs flat or the neighbors launch them later.
