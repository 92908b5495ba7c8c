===========================================
lane-route-1: scan chains and the first GDS
===========================================

``make final LEVEL=rce_lane`` on the lane RTL of that hour (25,628 cells,
7,185 registers, 20 clock gates), with scan stitching after global
placement, the stock tree builder and the routing hooks.

Scan
====

The stitching hook traces every scan flop's clock pin back through the gates
to its port and cuts each clock's flops into equal groups by halving along
the longer side. A chain runs down the west half of its group and back up
the east half in bands of eight rows, so that both ends lie at the north
edge, where the lane's scan ports are.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 3
     - ``lclk``
     - 1,709, 1,709, 1,709 and 1,710
   * - 4
     - ``rclk``
     - 344

The four reset-synchronizer flops have no scan twin and stay out. No chain
ends on a synchronizer's first stage (the hook moves such a flop off the
end), every regional gate has ``scan_en`` as its test enable, and each
scan output is driven by a buffer beside the last flop in place of the tie
cell. Placement repair built the ``scan_en`` tree (``rebuffer`` cells on the
net from global placement on).

A first pass ordered each chain from north to south. The top then missed
``scan_out[3]`` by 229 ps, because lane band 3's chain ended 240 um from its
north port behind a string of ``BUFx2`` slew repeaters. Ending chains at the
north fixed that; the ports need no other change.

Clock tree and routing
======================

The tree was built from ``lclk`` and ``rclk`` with ``-max_skew 40``, BUFx4 to
BUFx12f, and the ungated flops hung on one ``BUFx12f`` leaf root per clock in
the gate bank. The builder balanced the registers well (13.7 ps of skew),
but did it by delaying the gates of the small regions ahead of the gate, so
the gates of ``lclk`` were clocked 88 ps apart.

.. list-table::
   :header-rows: 1

   * - figure (SS, routed)
     - lane-route-1
     - limit
   * - ``lclk`` insertion
     - 226.7 ps
     - 350 ps
   * - ``lclk`` skew
     - 13.7 ps
     - 80 ps
   * - gate clock-pin spread, ``lclk``
     - 88.1 ps (``u_cg_sample`` first, ``u_cg_capture_stage`` last)
     - 25 ps
   * - setup WNS / TNS
     - +41.4 ps / 0
     -
   * - detailed-route violations
     - 0
     - 0

In a trial on the netlist before, the first global route left one gcell
edge one track over its reserve (the router's final table read 1 / 0 / 1 on
M2, near the ``coef_data`` inputs; see the tools' log excerpts). M4 to M6 carried 43 to 44% of their tracks
against 20% on M2 and M5, so the reserve on M4 to M6 went from the
platform's 25% to 20% in ``pre_global_route.tcl``, which routed with no
overflow and has stayed in since. A 1-edge excerpt of that log is kept as the
bad case of ``check_global_route.py``.

Hold repair on the chains took 4,423 buffers in the first trial (on the
netlist before, 7,401 scan flops, margin 20 ps), nearly one per link: the
worst ``QN`` to ``SI`` link was 45 ps short of that margin.

The gate spread is what ``lane-route-2`` takes up.
