=============================================================
Run route_8: the register tree's trunk buffers at their loads
=============================================================

Run route_7's routed timing was lost on the register tree's branch to the
west part (see :doc:`route_7`). This pass takes route_7's placement
(commit b79957c, placement density 0.78, 4 threads) and runs the tree and
everything after it at commit faad32f, whose tree hook moves each trunk
buffer of the register tree that stands more than 40 um from the centroid
of its loads to that centroid before legalization (``FLW-0078``). Thread
counts: the tree 7, global routing 7, detailed routing 14. Every timing
figure rests on the typical-only SRAM views and is an estimate.

Trial on route_7's tree database
================================

The move alone, by hand on a copy of route_7's tree database followed by
legalization (largest displacement 6.9 um) and the flow's global route
step (7 threads), moved six trunk buffers, among them the two that fed the
west part from the second data channel:

::

   clkbuf_4_1_0_clk_regs (82.6, 40.8) -> (4.9, 48.3) um, 8 loads
   clkbuf_4_0_0_clk_regs (83.7, 39.7) -> (16.5, 34.8) um, 7 loads

.. list-table::
   :header-rows: 1

   * - figure
     - route_7's tree
     - trunk buffers moved
   * - global route overflow
     - 732
     - 691
   * - setup on the global route's parasitics: WNS / TNS
     - -314.2 ps / -399.6 ns
     - -193.2 ps / -48.0 ns

That trial moved the buffers after the tree stage's repairs; the flow
moves them before, so that the port-register balance, the hold repair and
the setup repair see the moved trunk.

Clock tree and global route
===========================

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
   * - after the tree, before repair (placement parasitics)
     - -137.6
     - -122.5
   * - after the tree stage's repair (1,356 hold buffers)
     - +1.39
     - +10.0 (2,014 endpoints before)

After the repair: 47,290 cells, 7,258.0 um2, utilization 49.33%, SLVT
10.06% (route_7: 47,746 cells, 7,292.0 um2).

Registers arrive -56.3 to +35.3 ps from the mean at the slow corner
(route_7: -57.1 to +34.5 ps).

Global route (own step, 7 threads)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              387275        143478           37.05%             3 /  0 / 127
   M3              508864        265316           52.14%             0 /  1 / 10
   M4              401799        146171           36.38%             4 /  0 / 280
   M5              623679        285746           45.82%             1 /  2 / 39
   M6              674412        250817           37.19%             4 /  0 / 243
   M7              681424        149795           21.98%             1 /  3 / 51
   Total          3277453       1241323           37.87%            13 /  6 / 750
   [INFO GRT-0018] Total wirelength: 834572 um

Setup on the global route's parasitics is -233.8 ps, TNS -28.4 ns
(route_7: -314.2 ps, -399.6 ns). The worst paths now run inside the fetch
master, from ``fetch.select_flow_id`` to ``fetch.address``, with 69 ps
between launch and capture clocks (430.6 and 361.3 ps) and the rest in the
data path.
