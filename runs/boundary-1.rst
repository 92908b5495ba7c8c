=======================================================
boundary-1: slack and top share of each lane port class
=======================================================

The lane's port budgets split each of the block's budgets between the two
levels, and sign-off judges each level against its own share only. This
run measured, on the signed-off layouts, the worst slack of each lane port
class and how much of each boundary path the top really spends.

It timed the netlists and extracted parasitics that ``signoff-4`` signed
off (its layout and parasitics folders), with the project's constraints in
the functional mode and the platform's cell libraries, in the router's
timer, one corner per session (``scripts/boundary_slack.tcl``, started as
``$(PNR_EXE) -exit`` with the ``BOUNDARY_*`` variables; see
``tools/README.rst``). The lane ran at SS and FF, the top at SS with the
lane's slow view and the register file's typical view. Each session took
under three seconds.

Lane classes
============

.. list-table::
   :header-rows: 1

   * - class
     - setup, SS (this run)
     - setup, SS (``signoff-4``)
     - hold, FF (this run)
     - hold, FF (``signoff-4``)
   * - west samples
     - +246.3 ps
     - +246.3 ps
     - +15.1 ps
     - +15.1 ps
   * - tentative decisions
     - +159.8 ps
     - +159.8 ps
     - +14.0 ps
     - +14.0 ps
   * - SRAM read data
     - +389.3 ps
     - +389.3 ps
     - +9.6 ps
     - +9.7 ps
   * - coefficients
     - +248.3 ps
     - +248.2 ps
     - +9.1 ps
     - +9.2 ps
   * - east samples
     - +84.0 ps
     - +98.8 ps
     - +54.5 ps
     - +70.1 ps
   * - read offsets
     - +173.4 ps
     - +205.4 ps
     - +58.3 ps
     - +71.4 ps
   * - captures
     - +200.4 ps
     - +232.4 ps
     - +48.9 ps
     - +64.5 ps
   * - scan out
     - +84.3 ps
     - +116.3 ps
     - +35.7 ps
     - +48.0 ps

The ``signoff-4`` column is the worst over the class in the sign-off run's
per-endpoint slack table, where the class's port is the endpoint or the
start of the endpoint's worst path. The input classes agree to 0.1 ps. The
output classes come out 15 to 32 ps lower here, because the port budgets
count from a register near the mean clock arrival, and this session picked
``u_input.sample_d2[112]`` where sign-off's constraints name
``u_input.sample_d2[72]``. The specification quotes the sign-off figures.
A first session that read the parasitics only after the constraints chose
its reference without them and gave other figures in every class, so the
script reads them both before and after the constraints.

Top share
=========

From the worst path of each lane at the top (SS), the time from the top's
port to the lane pin, from the lane pin to the top's port, or from the
SRAM's clock pin to the lane pin:

.. code-block:: text

    1.2  101.7 ^ u_lane0/lclk (rce_lane)
  464.1  565.8 v u_lane0/out_sample[137] (rce_lane)
   29.0  594.9 v wire25406/Y (BUFx3_ASAP7_75t_SL)
   ...
   18.7  685.9 v output2566/Y (BUFx6f_ASAP7_75t_SL)
    0.4  686.3 v out0_sample[137] (out)

.. list-table::
   :header-rows: 1

   * - class
     - planned
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - west samples
     - 25 ps
     - 79.4 ps
     - 49.9 ps
     - 49.9 ps
     - 50.0 ps
   * - east samples
     - 60 ps
     - 120.5 ps
     - 122.5 ps
     - 126.8 ps
     - 125.0 ps
   * - tentative decisions
     - 60 ps
     - 78.8 ps
     - 121.0 ps
     - 118.9 ps
     - 72.4 ps
   * - SRAM read data, clock pin to lane pin
     - 300 ps
     - 357.1 ps
     - 393.9 ps
     - 397.9 ps
     - 384.5 ps

Every read-data path carries the register file's clock-to-output of 239.8
ps (218 ps times its 1.10 late derate), and on lane 0's worst path four
repeaters for wire length follow it. The SRAM clock pins on these paths arrive
at 314.3 to 322.4 ps, and the lanes' clock pins at 91.4 to 101.7 ps.

So the top overruns its planned share on every class measured, by up to 54
ps on the west samples, 67 ps on the east samples, 61 ps on the tentative
decisions and 98 ps on the read data. Each lane's own slack on that class is
larger than the overrun, and the paths meet at the top against the block's
budgets (``signoff-4``) and flat (``top-route-2``). No constraint was
changed.

Not covered: the top at FF, the top's share of the scan, coefficient and
capture classes, and the shares of any path but the worst of each lane.
The slack figures at the top in this session's summary carry the same
reference difference as the lane's output classes and are not quoted.
