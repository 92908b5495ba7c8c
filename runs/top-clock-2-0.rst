=====================================================================
top-clock-2-0: the lclkN branch buffer and the register files' lead
=====================================================================

This run takes two clock items of release 2.0 at the top, with the lane
clocks at 0.888 ns. T5 is the branch buffer of each ``lclkN`` trunk, which
stood in the channel south of its lane, so the clock to the lane's own pin
ran east and back. T3 is the register files' lead on their registers, which
the flow set at SS against the mean of the memory gate's registers while hold
needs it at FF against the registers that launch into the SRAM.

The lane is a copy of release 1.2's routed lane (``final.*``, its abstract
and its measurement from ``/var/cache/osorno-build/rce_lane``), timed and
laid out at 0.941 ns. The new lane at 0.888 ns is laid out elsewhere, so
every figure that reaches inside a lane is from that older layout.

Every top run is ``make LEVEL=osorno_rce NUM_CORES=6 grt`` (or ``final``)
in the worktree, and its databases and measurements are kept under
``build/keep/<name>`` (``/var/cache/osorno-wt-topclock/keep``). The clock
figures come from ``flow/common/clock_report.tcl``, one corner per session:

.. code-block:: sh

   libs=$(make -s LEVEL=osorno_rce --eval 'libs: ; @echo $(call corner_libs,fast) $(SRAM_LIB) $(LANE_BUILD)/abstract/rce_lane_fast.lib' libs)
   CLOCK_REPORT_LIBS="$libs" CLOCK_REPORT_ODB=.../5_1_grt.odb CLOCK_REPORT_SDC=constraints/osorno_rce.sdc \
     CLOCK_REPORT_OUT=.../report_fast CLOCK_REPORT_EXPORT=.../export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
     $(PNR_EXE) -exit flow/common/clock_report.tcl

At global route it times the top with the lanes as their views on the
global routes' estimate (``CLOCK_REPORT_SPEF`` takes a routed layout's
extraction instead). ``CLOCK_REPORT_EXPORT`` writes the netlist and the
estimate as SPEF, which ``scripts/measure_clocks.tcl`` then times flat with
the lane's routed netlist and SPEF on each ``u_laneN``, as ``make
measure-top`` does, followed by ``check_clock_tree.py --group lane`` and
``check_gate_arrivals.py`` at SS and FF. Hold cells were counted by
``scripts/hold_ends.py`` on each ``grt.def`` and on the routed DEF.

Baseline
========

The baseline is the flow of commit 82e260e (``build/keep/baseline``). The
``lclkN`` trunk leaves its port on the west edge, runs to a branch buffer in
the channel 21 to 52 um east of the west gap and comes back along the
channel to the buffers in the west gap that drive the lane's pin:

.. list-table:: Baseline at global route, lane clock pins
   :header-rows: 1

   * - lane
     - branch buffer, place (um)
     - port net, branch net (um)
     - pin arrival SS, FF (ps)
     - latest lane sink SS, FF (ps)
   * - 0
     - ``clkbuf_0_lclk0``, (21.4, 229.6)
     - 46.7, 135.1
     - 117.1, 68.9
     - 345.4, 210.8
   * - 1
     - ``clkbuf_1_0__f_lclk1``, (52.3, 154.3)
     - 1.7, 193.8
     - 123.8, 81.5
     - 353.0, 223.8
   * - 2
     - ``clkbuf_0_lclk2``, (36.1, 79.3)
     - 78.7, 192.1
     - 111.1, 68.4
     - 340.2, 210.6
   * - 3
     - ``clkbuf_0_lclk3``, (47.9, 4.2)
     - 74.1, 200.1
     - 125.6, 77.3
     - 356.2, 219.5

The register files' lead reached 36 to 55 ps at SS on the mean of their
registers (tree log), short of the 60 ps asked. At FF it was 0 to 16.7 ps on
the earliest launch register and 7.6 to 21.2 ps on the register of each
SRAM's worst input, and hold repair left 38 hold cells at register-file pins
(446 in all). Two sit on read addresses of ``u_mem0`` tap 0, the other 36 on
write data of tap 3 in every lane.

T5: branch buffer in the west gap
=================================

``flow/common/trunk_channels.tcl`` still moves to the channel the trunk
buffers between the lane's west edge and the band's first SRAM, but only
those that feed the bank alone. A buffer on the way from the port to the
lane's pin moves to the west gap at the port's height, so the pin is reached
up the west gap and the bank's run leaves from the same point along the
channel. In every lane the branch buffer now stands at x 2.3 to 2.7 um beside
its port, and the port net is 1.7 to 2.3 um long. The branch net keeps its
135 to 202 um, which is the run east to the bank.

With that change alone (``build/keep/t5``) the pins came 27 to 52 ps
earlier at SS, but the gate spread failed at global route, 25.7 ps on
``lclk0`` and 27.9 ps on ``lclk2`` at SS, 26.2 to 32.5 ps at FF, with the
top's memory gates last. The balance placed the lanes' gates 78.5 ps after
their pin, from the lane's own gate table, whose clock port is driven by the
constraints' weak driving cell. In place they stand 56.0 to 58.3 ps after the
pin. ``flow/common/clock_balance.tcl`` now takes the lane view's insertion
less the gates' distance from the lane's latest sink, 172.3 ps in the lane's
own tables, which gives 50.9 ps for ``lclk`` and 25.9 ps for ``rclk``.

That put no delay ahead of the memory gates, and the first layout routed
with this target (``build/keep/t3c``, routed in ``t3c_routed``) met every
figure at global route but failed two after routing:

.. code-block:: text

   lclk0       18      2    108.5    144.8    36.4  FAIL  (first u_clocks.u_cg_mem0.u_icg, ...)
   lclk3       18      2     93.5    129.5    36.0  FAIL  (first u_clocks.u_cg_mem3.u_icg, ...)
   lane 3                     6972    197.7    301.1   103.3  FAIL  (last at u_lane3/u_capture.valid_d3$_DFF_P_/CLK)

After routing, the memory gate arrived 13 to 26 ps earlier than the
placement estimate that balances it, against 5 to 8 ps for the lane pin, and
the gates' gap to the lanes' grew by 12 to 24 ps. The trunk to the bank is
about 200 um long on the trunk rule, and the path to the pin is now short,
so the two no longer share the estimate's error. The top's gates therefore aim
15 ps past the lanes' gates (``CLOCK_PARTITION_GATE_SHIFT`` in
``flow/osorno_rce/route.mk``). A delay ahead of a gate no longer counts
against its region, which aims later by what the gate took, so that the
delays after the gate, where the SRAM buffers tap, stay. Every memory gate
and both top ``rclk`` gates took one delay buffer ahead, and the top took 121
delay buffers against 130.

.. list-table:: Lane clock pins, baseline and this flow
   :header-rows: 1

   * - lane
     - pin arrival SS (ps), baseline, this flow, routed
     - pin arrival FF (ps), baseline, this flow, routed
     - gained at global route, SS and FF (ps)
     - latest lane sink SS (ps), baseline, this flow, routed
   * - 0
     - 117.1, 90.0, 88.6
     - 68.9, 51.6, 50.5
     - 27.1, 17.3
     - 345.4, 318.4, 317.0
   * - 1
     - 123.8, 79.6, 75.3
     - 81.5, 45.7, 42.8
     - 44.2, 35.8
     - 353.0, 308.5, 303.8
   * - 2
     - 111.1, 61.4, 58.6
     - 68.4, 35.1, 32.8
     - 49.7, 33.3
     - 340.2, 289.9, 287.1
   * - 3
     - 125.6, 73.9, 71.0
     - 77.3, 42.0, 39.7
     - 51.7, 35.3
     - 356.2, 304.0, 301.1

Lane 0 gains least because its pin has three trunk buffers from the port
and the others two.

T3: the lead at FF
==================

Hold at a register-file input is met when the SRAM's clock leads the launch
register by the hold time and uncertainty less the data path. We measure the
lead from the register's early arrival to the SRAM's late arrival at FF, with
the shared part of the two clock paths given back as the hold check does, so
the on-chip variation of the branches is inside it. For the fastest input in
the routed layout (``u_mem0`` tap 3 ``wdata_in[34]``, launched by
``u_mem0.final_dec_q[34]``):

.. list-table::
   :header-rows: 1

   * - term (FF)
     - value
   * - hold at the register file's inputs (Liberty, every corner and slew)
     - 50 ps
   * - hold uncertainty (constraints)
     - 10 ps
   * - data from the launch register's clock pin: ``SDFHx1`` CLK to QN, the
       ``INVx1`` that drives the four SRAMs' input, wire, early derate
     - 53.7 ps (53.7 to 76.6 over the 16 SRAMs' worst inputs)
   * - lead for zero slack
     - 60 - 53.7 = 6.3 ps
   * - what hold repair keeps in hand at the tree stage
     - 15 ps (it padded SRAM inputs that met hold by up to 14 ps)
   * - lead the flow asks for
     - 21.3 ps

The inverter at the four SRAMs' shared write data takes about 15 ps at FF,
so the data path is longer than the 40 ps the specification's derivation
assumes. The old setting (60 ps at SS on the mean) left the buffers at the
highest tap allowed, the output of the first buffer after the gate, in every
lane of the baseline, and the lead there was short because the gate took
three to four delay buffers ahead of it to meet the biased target.

``flow/common/hooks/post_cts.tcl`` now moves the SRAM buffers of one gate up
its tree together until every input of those SRAMs meets hold at the fast
corner by ``CLOCK_MACRO_HOLD_MARGIN`` (15 ps), with the same ceiling. Moved
one SRAM at a time (``build/keep/t3a``), the buffers left low kept loading
the registers' tree and lane 0's skew reached 103.6 ps at global route. The
tree log names the register that sets each SRAM's lead:

.. code-block:: text

   [INFO FLW-0964] u_mem0.g_tap\[3\].u_sram.u_macro: hold 17.9 ps at fast, set by u_mem0.final_dec_q[29]$_DFF_P_/CLK with the clock 24.1 ps ahead of it; earliest register u_mem0.region_rst_n$_DFF_P_/CLK at 19.4 ps; from clock_delay_54_net
   [INFO FLW-0964] u_mem3.g_tap\[3\].u_sram.u_macro: hold 18.2 ps at fast, set by u_mem3.final_dec_q[49]$_DFF_P_/CLK with the clock 23.0 ps ahead of it; earliest register u_mem3.final_dec_q[49]$_DFF_P_/CLK at 23.0 ps; from clock_delay_32_net

Every SRAM ends at the highest tap in this layout, where tap 3's write data
meets hold by 17.8 to 19.5 ps in the tree stage's estimate. The earliest
launch register is mostly ``u_memN.region_rst_n``, which hangs on the leaf
root and not behind the memory gate, and whose path is long enough that it
never sets the lead.

.. list-table:: Register files at FF (16 SRAMs)
   :header-rows: 1

   * - figure
     - baseline (global route)
     - this flow (global route)
     - this flow, routed
   * - lead on the earliest launch register
     - 0.0 to 16.7 ps
     - 11.3 to 21.0 ps
     - 12.5 to 18.1 ps
   * - lead on the register of the worst input
     - 7.6 to 21.2 ps
     - 24.0 to 30.2 ps
     - 22.4 to 27.4 ps
   * - worst input hold (with the hold cells in place)
     - 11.4 to 38.4 ps
     - 19.4 to 47.3 ps
     - 17.1 to 42.9 ps
   * - hold cells at register-file pins, all hold cells
     - 38, 446
     - 0, 426
     - 0, 426
   * - setup at SS, SRAM inputs, worst
     - +390.9 ps
     - +318.0 ps
     - +332.6 ps
   * - setup at SS, read path into the lane's ``mem_rdata``, worst
     - +384.9 ps
     - +379.8 ps
     - +409.5 ps

The read path is timed at the top against the lane view's setup at
``mem_rdata``, which holds the lane's input path to its port register, and
keeps over 379 ps of the 888 ps period. The SRAMs' own input setup pays for
the lead and keeps over 318 ps.

Routed layout
=============

``make LEVEL=osorno_rce NUM_CORES=6 final`` on the flow of commit 30350cd
took about 10 minutes. Detailed routing left 12 violations at SRAM pin edges
on M4 after the route hook's three reroute rounds, on ``net20988`` (write
data of ``u_mem2`` taps 0 to 2) and on the read data nets ``_05564_`` and
``_05570_`` at ``u_mem1`` tap 2, one a short to VDD. The final extraction
then refused the layout (``RCX-0577``). One more round of
``flow/common/reroute_violations.tcl``, run by hand on ``5_2_route.odb``,
rerouted the three nets and left no violation. We wrote that database back
as ``5_2_route.odb`` and ``route.def`` and ran ``make final`` again, which
ran the finish stage alone. The earlier routed layout of ``t3c`` had routed
clean within the hook. The routed figures below come from this layout
(``build/osorno_rce``, kept in ``build/keep/final``), measured with ``make
measure-top flat-timing hold-ends`` and the clock report on ``final.spef``.

.. list-table:: Clock limits, routed (SS unless named)
   :header-rows: 1

   * - figure
     - limit
     - baseline (global route)
     - routed
   * - ``lclkN`` insertion from the port, latest sink per lane
     - 595 ps
     - 343.6 to 360.1 ps
     - 291.1 to 317.0 ps
   * - ``lclkN`` skew per lane, SRAM pins counted (SS, FF)
     - 100 ps
     - 48.0 to 71.4, 29.2 to 53.1 ps
     - 72.9 to 85.0, 37.5 to 43.6 ps
   * - gate spread, ``lclk0`` to ``lclk3`` (SS, FF)
     - 25 ps
     - 3.7 to 20.8, 3.0 to 18.8 ps
     - 1.7 to 18.7, 2.3 to 9.1 ps
   * - gate spread, ``aclk`` and ``rclk`` (SS, FF)
     - 25 ps
     - 2.0 and 9.0, 1.7 and 6.6 ps
     - 2.5 and 8.6, 2.3 and 6.3 ps
   * - ``aclk`` and ``rclk`` skew at the top
     - 100 ps
     - 43.0, 28.7 ps
     - 34.2, 27.2 ps

The gate enables keep +397.3 ps of setup and +183.1 ps of hold. The top
alone meets setup by +0.55 ps at SS in the flow's final report and by
+1.06 ps in the clock report, and hold by +3.2 ps at FF. Flat timing fails
setup at SS by 21.0 ps (TNS -1085.0 ps), on paths inside the lanes such as
``u_lane0/u_probe.negative[10]`` to ``group_sum[54]``, the same in all four
lanes, because the lane copy was closed at 0.941 ns. No failing path
touches the top. Flat hold at FF is +0.2 ps, on ``scan_in[6]`` into
``u_ring.u_ack_sync.stage1``.

At global route the same flow reports the gate spread over the limit
(``lclk2`` 29.9 ps at SS, 34.0 ps at FF, ``lclk3`` 26.2 ps at FF) and the
top's setup at -19.4 ps on ``tent0_dec[8]`` into ``u_lane0``, because the
15 ps shift aims at the routed arrivals and the global routes' estimate is
slower on the banks' trunks still. Only the routed layout is judged.

Kept runs
=========

.. list-table::
   :header-rows: 1

   * - folder under ``build/keep``
     - flow
   * - ``baseline``
     - commit 82e260e
   * - ``t5``
     - branch buffer in the west gap, balance as before
   * - ``t5b``
     - and the gates' target from the lane's tables in place, SRAM lead as
       before
   * - ``t3a``
     - and the SRAM lead by hold at FF, one SRAM at a time
   * - ``t3b``, ``t3c``, ``t3c_routed``
     - SRAMs per gate (``t3c`` with the view's middle insertion, the
       committed form); ``t3c`` routed clean
   * - ``final``
     - commit 30350cd, global route, routed clock report and flat
       measurements (``measure``, ``flat``, ``routed_*``)

Not checked
===========

No sign-off run was made on this layout, and ``make trunk-plan`` was not
run, because it writes ``doc/trunk_plan``. The typical corner and the shift
mode were looked at only through ``make flat-timing``. The register file's
model is typical only (T4), so its 50 ps hold and the lead derived here must
be taken again from real views. The 15 ps gate shift is measured on this
floorplan and this lane and must be measured again on the new lane. The
routed layout needed a reroute round by hand, so the flow as committed does
not yet reach a clean route on its own.
