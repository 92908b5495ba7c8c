===================================================
trunk-plan-3: the trunk plan's tables with the rule
===================================================

We ran ``make trunk-plan TRUNK_RUN=trunk-plan-3`` on the layouts of
``trunk-route-1`` (trial 4) and committed its eight tables in
``doc/trunk_plan/``. The layout script now writes each trunk net's rule and
the length of its wire that keeps the rule, and lists every net of a level
that has a non-default rule. The net tables name the rule of each trunk net,
and the summary has a table of the rule per domain.

.. code-block:: text

   domain          gates  SS spread  FF spread  SS insertion  FF insertion
   lclk0          1 / 17       14.6        7.2         330.0         201.6  met, met
   lclk1          1 / 17       10.1        9.1         334.7         203.3  met, met
   lclk2          1 / 17       14.9        7.7         322.7         195.4  met, met
   lclk3          1 / 17        3.5        4.0         324.4         196.5  met, met
   aclk           28 / 0        1.9        1.6         310.1         190.7  met, met
   rclk           2 / 12       12.5        4.0         303.6         186.4  met, met
   targets: gate spread 25 ps, insertion 595 ps
   trunk nets on a non-default rule: 82 of 82, wire on the rule 2563.8 of 2592.8 um

The 82 nets count the lane's seven trunk nets once for each lane copy in
its domains. On the layouts of trial 3 the same target failed, on the
``rclk`` spread and on two nets of 0.1 um between abutting delay buffers
that had no wire on the rule. The check now asks for wire on the rule only
from trunk nets with 1 um of wire or more, because the router writes the
wire right at a pin at the default width.

The bad case in ``tests/cases/bad_trunk`` got a trunk net on the default
rule, a trunk net with none of its 160 um on the rule and a leaf net on the
rule. The script rejects it with five problems:

.. code-block:: text

   FAIL clknet_0_lclk0: none of its 160.0 um of wire keeps rule clock_trunk
   FAIL u_lane0/clknet_0_lclk: trunk net on the default rule
   FAIL lclk0: gate arrivals spread 30.0 ps at SS, over 25 ps
   FAIL lclk0: insertion 600.0 ps at SS, over 595 ps
   FAIL clknet_leaf_3_lclk0 in the top is no trunk net but has rule clock_trunk
   trunk_plan: 5 problems

``make check-scripts-bad`` passed, every script rejecting its bad case.
The typical corner, the shift mode and the early arrivals are still not
tabulated.
