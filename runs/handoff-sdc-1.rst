========================================================
handoff-sdc-1: hand-off SDC with sign-off's port budgets
========================================================

In ``release-2`` the top's hand-off SDC, timed with its netlist and SPEF in a
fresh session, read +17.6 ps of setup at SS against sign-off's +48.7 ps. We
timed both on the layouts of release 1.0 (the copies of ``signoff-6``) and
compared the worst path, ``u_lane3`` to ``scan_out[24]``, which ends on an
output delay counted from ``u_mem3.read_row[9]`` in both:

.. code-block:: text

   sign-off:    1239.9  u_mem3.read_row[9]$_DFF_P_/CLK   clock reconvergence pessimism 0.0   slack 48.7
   open check:  1199.5  u_mem3.read_row[9]$_DFF_P_/CLK   clock reconvergence pessimism 7.2   slack 17.6

Sign-off's timer takes the reference register's late arrival for a
``-max`` port delay and its early arrival for a ``-min`` one. The layout
tool's timer takes the capture side's arrival, the early one on setup, with
the reconvergence credit. The required times differ by 33.2 ps for that
reason, and the data arrive 2.1 ps later in sign-off, which leaves 31.1 ps.
Two smaller causes came up on the way. The
view session ran at SS alone and in the layout tool, whose resolution of the
sign-off helper picked other registers than sign-off for ``lclk0``,
``lclk1``, ``aclk`` and ``rclk``, and the TT and FF files used the SS
registers as well. Its extraction also differs from sign-off's (the net of
``scan_out[24]`` has 0.193 fF against 0.162 fF, and ``u_mem0.read_row[17]``
gets its clock 3.3 ps earlier at SS with it), which alone moved the top's
setup at SS by 1.5 ps.

The views now extract the parasitics in OpenROAD from the DEF with the
kit's via resistances, which gives sign-off's SPEF byte for byte after the
header (both levels, compared with the SPEF of ``signoff run --only
slack``). The SDC is written per mode and corner, in a session with that
corner alone and that SPEF, and each budget is a number: the reference's
late arrival is added to ``-max`` input delays and taken from ``-max``
output delays, the early arrival likewise for ``-min``. Every reference
register in the func files is sign-off's, at every corner of both levels.
Shift takes the func registers of its corner, as sign-off does, because
the held regional gates drop the gated registers from the mean in the kit's
gate model. ``make handoff-open`` now compares each timing view with the
level's sign-off report and fails beyond 1 ps (``handoff-open-bad`` shows a
view at +17.6 ps failing).

Figures in ps, worst slack, timing views against sign-off (``signoff run
--only slack`` into ``build/so_rce_lane_slack`` and
``build/so_osorno_rce_slack``, which equal ``signoff-6``). Before is
``release-2``'s open check.

.. list-table::
   :header-rows: 1

   * - level, mode
     - corner
     - setup before
     - setup after
     - setup sign-off
     - hold before
     - hold after
     - hold sign-off
   * - ``rce_lane``, func
     - SS
     - +42.4
     - +47.4
     - +47.5
     - +29.3
     - +29.1
     - +29.1
   * - ``rce_lane``, func
     - TT
     - +173.9
     - +189.5
     - +189.4
     - +16.0
     - +16.3
     - +16.3
   * - ``rce_lane``, func
     - FF
     - +220.4
     - +232.2
     - +232.1
     - +8.2
     - +8.4
     - +8.4
   * - ``rce_lane``, shift
     - SS, TT, FF
     - not recorded
     - +655.3, +754.1, +808.4
     - +655.3, +754.1, +808.4
     - not recorded
     - +29.1, +16.3, +8.4
     - +29.1, +16.3, +8.4
   * - ``osorno_rce``, func
     - SS
     - +17.6
     - +49.2
     - +48.7
     - +28.5
     - +28.4
     - +28.4
   * - ``osorno_rce``, func
     - TT
     - +145.4
     - +173.1
     - +172.8
     - +17.7
     - +17.6
     - +17.6
   * - ``osorno_rce``, func
     - FF
     - +208.0
     - +230.9
     - +230.6
     - +9.5
     - +9.5
     - +9.5
   * - ``osorno_rce``, shift
     - SS, TT, FF
     - not recorded
     - +122.0, +380.4, +521.4
     - +121.9, +380.3, +521.3
     - not recorded
     - +28.4, +17.6, +9.5
     - +28.4, +17.6, +9.5

What still differs is the two timers' delay calculation on the same files.
At the top's func SS the worst path arrives at ``scan_out[24]`` at 784.3 ps
in the open check and 784.8 ps in sign-off, against the same required time
of 833.5 ps, so the view reads 0.5 ps more setup. Every other figure lies
within 0.3 ps.

The fast Liberty views were checked as well. Each corner's view is written
in a session of its own with only that corner's cells (and the lane's view
of that corner at the top), from constraints without ``set_driving_cell``.
The first entry of the lane's ``out_sample[0]`` clock-to-output table (early
arc) reads 355.6 ps at SS, 258.1 at TT and 202.2 at FF, and the top's
``out0_sample[0]`` 566.7 ps at SS and 315.7 at FF, so the fast views carry
fast delays. Nothing was changed there.

Commands, with the views of both levels made by ``make views`` targets on
the copied layouts, then ``make handoff-open handoff-open-bad
SIGNOFF_OUT=build/so_ref`` (links to the two sign-off folders). Not checked:
the SDC in a third timer, sign-off's copy of the sequential libraries
(which the views do not use; the shift figures agree all the same), and a
whole ``make handoff`` from the sources, since the layouts were not rebuilt.
