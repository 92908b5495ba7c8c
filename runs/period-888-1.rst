==============================================================
period-888-1: release 1.2's layouts timed at 888 ps, no change
==============================================================

Before any change for the 1.125 GHz grade, the routed lane and top of
release 1.2 (the lane of ``signoff-8``, the top of ``eco1-signoff-1``) were
timed again with the lane clocks at 888 ps. The hand-off SDCs of both levels
(func mode, SS) had their lane clock period and the crossing bound changed
from 941 to 888 ps and nothing else. A scratch timer session of the layout
tool read the SS cell libraries (the lane's slow view and the register
file's model at the top), each level's netlist, that SDC and the level's SS
parasitics, and reported the worst endpoints of each path group
(``build/v2/sta888``, 4 threads, about two minutes a level).

.. list-table:: Worst setup endpoints at 888 ps, SS
   :header-rows: 1

   * - level
     - endpoint
     - slack (ps)
   * - ``rce_lane``
     - ``u_probe.group_sum[54]`` (also ``[68]`` -14.2, ``[82]`` -13.2,
       ``[96]`` -3.5)
     - -16.7
   * - ``rce_lane``
     - ``u_sum.term[42]``
     - -11.8
   * - ``rce_lane``
     - ``u_sum.g_pair[0].sum[89]``, 8 more pair sums down to -0.8
     - -9.9
   * - ``osorno_rce``
     - ``u_lane0/tent_dec[8]`` (lclk0; lclk1 +14.1, lclk2 +29.3, lclk3
       +38.9)
     - +14.0
   * - ``osorno_rce``
     - ``u_engine.error_adjusted_q[14]`` (aclk, unchanged)
     - +96.1

The lane failed on 14 endpoints with -102 ps in all. Its worst path starts
at the probe's sign register ``u_probe.negative[10]``, whose inverted output
drives 11 loads, and runs through 13 full adders (FAx1, LVT) in one carry
chain: the group stage adds three signed products and their three carry-in
corrections in one cycle. The term sums are the other group: the pair
registers add two tap products, and the term register adds three pairs and
the rounding constant. The top met setup and hold at 888 ps with the
layout as it was; its worst lane-clock paths are the tentative decisions
into the lanes' ports.

The flat figure was not timed in this run. Release 1.2's flat setup slack
(+32.0 ps at 941 ps) lay inside a lane, so it follows the lane.

What this decided: the lane is the level to close, and its first attempt is
the stock repair aimed at 888 ps (sizing and threshold choice on the failing
paths), judged at global route, before any change of the probe's adder tree.
The result is ``lane-888-1``.
