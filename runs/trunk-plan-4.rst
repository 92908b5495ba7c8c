================================================================
trunk-plan-4: the trunk plan's tables on the release 1.1 layouts
================================================================

``make trunk-plan TRUNK_RUN=trunk-plan-4`` on the routed databases of
``signoff-8``, at commit 2aeb399, with the eight tables committed in
``doc/trunk_plan/``. These are the layouts of release 1.1, with the
register files clocked ahead of their registers, the trunk rule and the
channel routes, the engine's region and the new hold and scan flow
together.

.. code-block:: text

   domain          gates  SS spread  FF spread  SS insertion  FF insertion
   lclk0          1 / 17        1.7        3.6         330.3         203.3  met, met
   lclk1          1 / 17       17.4        9.3         334.3         208.5  met, met
   lclk2          1 / 17        1.7        1.8         327.3         200.4  met, met
   lclk3          1 / 17        2.3        3.0         320.5         199.0  met, met
   aclk           28 / 0        2.4        2.0         310.6         190.1  met, met
   rclk           2 / 12       13.1        9.1         316.3         197.2  met, met
   targets: gate spread 25 ps, insertion 595 ps
   trunk nets on a non-default rule: 86 of 86, wire on the rule 2507.1 of 2535.7 um

Every trunk net of both levels is on ``clock_trunk`` and no leaf net is.
The widest gate spread is ``lclk1`` at SS (17.4 ps), where the top's
memory gate ``u_cg_mem1`` arrives after the lane's gates; ``rclk``, the
widest in release 1.0 (19.8 ps), is at 13.1 ps. The latest sink of any
domain is at 334.3 ps at SS, against 595 ps. The 28.6 um of trunk wire off
the rule are the short hops into pins, as in ``trunk-plan-3``.

The bad case of ``make check-scripts-bad`` was rejected as before. Not
measured here: coupling on the trunk nets, and any current density, for
which neither the requirements nor the kit's LEF give a limit.
