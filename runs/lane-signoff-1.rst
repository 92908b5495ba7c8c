================================================
lane-signoff-1: first whole sign-off of the lane
================================================

A whole ``signoff run`` of ``rce_lane`` (6 cores, 38 minutes) on a copy of
the routed layout of ``lane-route-2`` (netlist, DEF and GDS copied aside so
that later layout runs could not change them under the run; the
configuration was ``signoff/rce_lane.toml`` with only its file paths
changed). 25 checks passed; two failed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      0 of 16 items passed
         fail synth/test=workload: fails from seed3, ones: BENCH FAIL, after:
         ERROR 6300: ring: frame of 1 bytes left the ring
   ERROR record       runs/signoff.csv has no row
   figures: setup_slack_ns=0.047468 hold_slack_ns=0.008374 power_mw=6.8994
            cell_area_um2=5060.4 core_area_um2=8873.3

The netlist simulations start from random states and from all ones, and the
testbench judged the ring output 6.3 ns into the run, before the ring reset
had acted. The bench now judges no output until every reset has been
asserted and released through its synchronizers; the RTL runs pass with the
change, and the netlist runs are to be repeated. ``record`` needs a run with
``--record``, which was not made. Mutant survivors of this draw (lane level)
are listed in the run's log and wait for better tests.
