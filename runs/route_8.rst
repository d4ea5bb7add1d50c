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

Detailed routing
================

14 threads, iterations 0 to 8 (``DETAILED_ROUTE_END_ITERATION=8`` on the
command line, as route_7), beside CI and experiment G of route_7 for its
first hour:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed (min)
     - route_7's count
   * - 0
     - 51,972
     - 13.6
     - 51,719
   * - 1
     - 24,932
     - 15.3
     - 24,200
   * - 2
     - 24,231
     - 13.0
     - 23,640
   * - 3
     - 11,855
     - 15.7
     - 11,090
   * - 4
     - 8,875
     - 12.8
     - 8,121
   * - 5
     - 7,363
     - 9.9
     - 6,819
   * - 6
     - 6,506
     - 7.3
     - 6,124
   * - 7
     - 6,049
     - 8.0
     - 5,456
   * - 8
     - 5,500
     - 10.1
     - 4,824

The step took 1 h 50 min (17 h of CPU), peak memory 24.7 GB, and left
726,274 um of signal wire. The 5,500 violations after iteration 8::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    188      0    151      0     56      0     12      0
   EOL                  0    107      0    126      0     96      0     57      0     26      0      4
   Metal Spacing       31     89      0    244      0    338      0     50      0     28      0      6
   Recheck              1     10      0      3      0      0      0      0      0      0      0      0
   Rect Only            0      0      0      0      0     28      0      0      0      0      0      0
   Short                0    396     25    318      9    689     11    110      6    256      1      2
   eolKeepOut           0    450      0    433      0    669      0    312      0    150      0     12

Routed timing
-------------

On the extracted wires (the ECO stage's report before any change,
``eco_before.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - route_7
     - route_8
   * - setup WNS (ps)
     - -315.8
     - -308.9
   * - setup TNS (ns)
     - -431.9
     - -119.3
   * - hold WNS (ps)
     - -191.9
     - -68.1

The moved trunk took the total setup miss to 28% of route_7's and the
worst hold miss to 35%. The worst setup endpoints are now the fetch
master's address register (``fetch.address[58]``, from
``fetch.select_flow_id``), whose miss is in its data path, and the worst
hold endpoints are still miss-table registers (``entry_cancelled``,
``used``) and the waiting list's write data.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record JOBS=12 FLOW_CORES=12`` in the pass's
clone after the route, no earlier stage redone (ECO stage with extraction
and report only, fill, final report, GDS, own checks, ``signoff run`` of
17 minutes). Own checks: XCHECK PASS, SCAN PASS, utilization 49.33% and
SLVT 10.06%, PASS. The verdict::

   SIGNOFF FAIL emmet_fcc (not signed off): 18 passed; failed: rtl, power, ir, parasitics; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clone's ``signoff/pending`` still held the rtl, power, ir and
parasitics rows, which fail with nothing beneath them, as in route_7.

.. list-table::
   :header-rows: 1

   * - check
     - route_7
     - route_8
   * - setup func SS, TNS, endpoints
     - -315.8 ps, -431.7 ns, 2,553
     - -308.9 ps, -118.8 ns, 2,211
   * - setup func TT
     - -47.1 ps
     - -34.1 ps
   * - output setup to ``scan_out[4]``
     - -77.5 ps
     - -109.0 ps
   * - hold SS / TT / FF
     - -124.7 / -165.7 / -191.9 ps
     - -20.8 / -47.3 / -68.1 ps
   * - port skew at SS (limit 45.5 ps)
     - 214.8 ps, 52 of 801
     - 88.9 ps, 52 of 801
   * - clock slew over 60 ps at TT
     - 1,491 pins, worst 216.1 ps
     - 1,506 pins, worst 195.6 ps
   * - slew over 0.32 ns at SS
     - 853 pins, worst 0.726 ns
     - 922 pins, worst 0.858 ns (``_40818_/A``)
   * - routing (signoff trace)
     - 4,797
     - 5,482
   * - drc (judged markers, rules)
     - 377, 9
     - 421, 11
   * - lvs shorts
     - 284
     - 278
   * - power, IR drop (estimates)
     - 116.47 mW, 1.11%
     - 116.22 mW, 1.04%

The worst setup path now lies in the fetch master's data path
(``fetch.select_flow_id`` to ``fetch.address``) and is not a clock
matter; the hold and port-skew misses that remain are on the miss
table's registers. The router's markers by 20 um squares, rows from the
north::

      200     0     0     0     0     0     0     0     0     0     0
      180     0     6     0     0     0     9     0     0     0     0
      160     0    16     0     0     0    10     0     0     0     0
      140     0    16     2     1     2     5     0     0     0     0
      120     0    18     0     1     7     4     0     0     0     0
      100     0     8     0     0     7    52     0     0     0     0
       80     0     8     8     0    13     0    12     0     8     0
       60   149   127   548     0    24     0    22     0    23     0
       40     0   474  1282     0    15     0     7     0    14     0
       20     0   470   640     0    31     0    22     0    17     0
        0     0   674    40   693     7     0     4     0     4     0

.. image:: route_8.png

The final database with the router's markers of iteration 8 in red.
Orange are macros, blue scan flops, grey other cells, green the pins.

Left open
=========

- The channel between banks 0 and 2 and the strip under banks 0, 2 and
  4 hold most of the routing violations in both passes.
- The fetch master's address path misses setup by 308.9 ps on the
  routed wires, 233.8 ps at the global route.
- No slew repair follows the tree's second chain stitch (see
  :doc:`route_7`).
- The ECO stage's legalization with every untouched cell locked stopped
  on upsized registers (route_7, experiment G).
