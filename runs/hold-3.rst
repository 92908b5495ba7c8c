=================================
hold-3: delay cells for hold only
=================================

The kit's hold-buffer cells HB1xp67 to HB4xp67 are barred by the
platform's don't-use pattern ``*xp*_ASAP7*``, which was set because of pin
access on the kit's small cells. For hold they give more delay per cell and
per area than the buffers the repair used (RVT, FF, smallest load):

.. list-table::
   :header-rows: 1

   * - cell
     - area (um2)
     - delay FF
     - delay SS
   * - BUFx2
     - 0.073
     - 12.8 ps
     - 24.4 ps
   * - BUFx4
     - 0.102
     - 17.9 ps
     - 33.5 ps
   * - HB1xp67
     - 0.058
     - 11.6 ps
     - 22.5 ps
   * - HB2xp67
     - 0.073
     - 18.2 ps
     - 35.8 ps
   * - HB3xp67
     - 0.087
     - 25.6 ps
     - 50.7 ps
   * - HB4xp67
     - 0.102
     - 33.8 ps
     - 67.1 ps

The tree hook now lifts the bar on ``HOLD_DELAY_CELLS`` for its hold repair
alone and sets it again right after, so setup repair, the global-route
repair, the routed repair and the tree never pick them. Two lane runs from
synthesis to GDS, both with ``hold-2``'s chains:

.. list-table:: Lane hold cells and sign-off
   :header-rows: 1

   * - run
     - hold cells
     - at SI
     - at D
     - other and mixed
     - placed cells
     - setup SS
     - hold FF
   * - ``hold-2`` (``build/runs/hold-3``)
     - 1,478
     - 24
     - 1,417
     - 37
     - 29,543
     - +44.7 ps
     - +6.4 ps
   * - HB1xp67 to HB4xp67 (``build/runs/hold-4``)
     - 821
     - 21
     - 757
     - 43
     - 28,874
     - +39.3 ps
     - +6.4 ps
   * - HB3xp67 and HB4xp67 (``build/runs/hold-5``)
     - 782
     - 20
     - 741
     - 21
     - 28,828
     - +21.1 ps
     - +5.1 ps

With all four freed the repair took 136 HB1xp67 and 165 HB2xp67 for the
smaller fixes, and stayed 11 cells above the lane's target of 810. The port
paths need about 45 ps each, which two HB3 or HB4 cells cover, so the last
run frees those two alone (204 HB3xp67, 278 HB4xp67, with 300 plain buffers
for the small fixes). Its setup figure belongs to an adder path of
``u_probe`` (``negative[17]`` to ``group_sum[82]``) with no hold cell on it,
which lost placement to its neighbors in this run. We kept the last run.

Pin access and routing are clean with these cells. The detailed router
ended with 0 violations on all three layouts that hold them
(``build/runs/hold-1`` with 987 HB1 and HB2 cells, ``hold-4`` and
``hold-5``), and sign-off's drc group passed on each. On ``hold-5`` the
placement, routing, equiv, rtl, crossings, clocks, structure, slack and
electrical checks passed too (``build/runs/hold-5/so`` and ``so_logic``).
Detailed routing did not grow: every run routed in three optimization
iterations.

The lane's 741 cells at D pins all sit on port paths: the west samples
(``u_input.sample_port``), the read data (``g_tap[k].u_window.mem_port``),
and the tentative decisions (``u_history.stored``, ``u_capture.tentative``).
They keep the 10 ps of ``hold-1``, and most of their delay comes from the
port registers' late clock against the early reference of the minimum
delay.

Not checked: power, and a whole sign-off run of the lane.
