======
west_1
======

Probe of the cause of the detailed router's cluster in the west part and of
the density limit that commit 5694f0d puts into the flow. Synthesis and
floorplan databases of route_11's build (commit bb47981) were taken over.
Placement, tree stage and the global route step ran anew with the limit, at
4 threads each (the flow pins 8 for placement, tree and global route,
``GRT_CORES=8``). Without the limit, placement at 4 threads gave route_11's
``3_place.odb`` bit for bit, so route_11's databases stand for the base. Its
tree and global route ran at 8 threads. Every timing figure is an estimate
(typical-only SRAM views). Nothing past the global route was run.

Cause
=====

Route_11's detailed route ended after iteration 12 with 634 violations,
508 of them in x 0 to 20 um, y 50 to 90 um, the miss table's rows between
the AXI pins and the waiting-list macro. After iteration 5, 2,196 of its
2,488 markers lay there: on M2 to M4 864 end-of-line keep-outs, 484 shorts
and 198 metal spacing marks, and on V3 and V4 183 cut spacing marks. They name mostly synthesized nets, and 134 of them the
leaf nets of the miss table's gated clocks.

Placement leaves that window at 71% of its rows, no denser than the rest of
the west leg. The tree stage then put 564 hold buffers and 95 buffers of the
miss table's gated clocks into it (536 to 654 um2 of cells), and the global
route's hold mending added more: at the detailed route 13 of its 32 bins of
5 um stood at 95% or more. Route_11's markers after iteration 5 follow that
density in the west part:

.. list-table::
   :header-rows: 1

   * - cell density of a 5 um bin at global route
     - west part: bins / markers per bin
     - elsewhere: bins / markers per bin
   * - below 70%
     - 9 / 1.3
     - 154 / 0.1
   * - 70 to 80%
     - 5 / 6.0
     - 143 / 0.2
   * - 80 to 90%
     - 4 / 35.8
     - 104 / 0.3
   * - 90 to 95%
     - 10 / 35.2
     - 51 / 0.4
   * - 95% or more
     - 38 / 47.6
     - 36 / 0.2

Pin density does not set the west part apart (about 19 pins per um2 of row
in the bins at 95% or more, there and elsewhere), and the global route had
no overflow. Its wires do: over the bins at 90% or more in the west part
the route guides take 65% of the M4 tracks, 58% of M5 and 58% of M6,
against 55%, 45% and 34% over such bins elsewhere, which lie mostly in the
west column beside the record pair, the data channels and the south strip.
In the west part the router finds neither free sites beside the miss
table's pins nor spare tracks above them.

Fix
===

Global placement holds the west part (from the west core edge to the
waiting-list macro's east edge, from its south edge to the record pair's)
to 80% of its sites with a partial placement blockage, which
``flow/global_place_post.tcl`` takes out again. The detailed placer moves
every cell out of a partial blockage (390 of 390 cells in a 10 um square at
80% in a trial), so the blockage cannot stay for the later stages::

  [INFO FLW-0151] west part: 1.08 46.37 35.02 105.50 um at most 80% full for global placement
  [INFO GPL-1014] Final placement area: 7200.70 (+11.17%)

The placer's final area was 7,395.68 um2 (+14.18%) in the base.

.. list-table::
   :header-rows: 1

   * - cell density (of row area)
     - base (route_11)
     - limit at 80%
   * - window x 0-20 y 50-90 um, placement
     - 70.9%, worst bin 82.8%
     - 61.8%, worst bin 68.2%
   * - window, after the tree
     - 86.4%, 15 of 32 bins at 95% or more
     - 70.6%, 1 of 32
   * - window, after the global route's repair
     - 87.0%, 13 of 32 bins at 95% or more
     - 71.2%, 1 of 32
   * - west part x 1-35 y 46-106 um, after the global route's repair
     - 90.1%, 43 of 76 bins at 95% or more
     - 77.2%, 15 of 76
   * - record pair's channel, after the global route's repair
     - 81.7%
     - 85.9%

Congestion in the window, as the share of each layer's tracks that the
global route step's guides take (mean and worst 5 um bin), and the step's
figures:

.. list-table::
   :header-rows: 1

   * - global route step
     - base (route_11, 8 threads)
     - limit at 80% (4 threads)
   * - M2
     - 52.2% / 68.8%
     - 45.7% / 67.5%
   * - M3
     - 79.8% / 91.5%
     - 65.5% / 79.7%
   * - M4
     - 57.2% / 79.5%
     - 38.5% / 65.9%
   * - M5
     - 68.1% / 79.8%
     - 44.5% / 74.2%
   * - M6
     - 45.1% / 73.5%
     - 21.3% / 44.4%
   * - M7
     - 46.1% / 76.0%
     - 23.3% / 59.9%
   * - overflow, whole die usage
     - 0, 37.11%
     - 0, 36.93%
   * - setup / hold before repair (ps)
     - -59.9 / -45.1
     - -75.1 / -84.3
   * - setup / hold after repair (ps)
     - +18.6 / +15.0
     - +6.6 / +15.0
   * - hold mending rounds, buffers
     - 12, 1,613
     - 9, 1,022

::

  route gate: overflow 0, 0 routes ended congested, setup 6.6 ps (bar -45.45 ps), hold 15.0 ps
  route gate: PASS

On the placement itself, with the flow's shift budget on ``scan_enable``
and ideal clocks, setup went from -55.5 to -46.7 ps (TNS -0.94 to -0.29 ns),
and a global route of the placement without repair (4 threads, no
overflow either way) from -85.9 to -85.3 ps (TNS -18.98 to -3.93 ns).

.. image:: west_1.png
   :width: 400

The west part at the global route, base (left) and with the limit (right),
x 0 to 60 um, y 0 to 140 um: the miss table red, fill engine amber, other
cells grey (``scripts/analysis/module_picture.py``).

A limit of 70% was probed the same way. Its tree stage closed hold
(+10.0 ps, 3,602 hold buffers, setup -12.2 ps), but the global route
ended its 50 extra iterations with 289 of overflow (M5 246), in the first
data channel (x 40 to 60 um, y 20 to 80 um) and at the inner corner, with
839,021 um of wire against 728,552 um at 80% and setup at -385.3 ps before
repair. The miss table's spill reached the data channel, as at the lower
placement densities of runs route_6 and route_7, so the probe was stopped
there and the limit stays at 80%::

  Total          2922754       1250081           42.77%             4 /  9 / 289

What failed or went unchecked
=============================

No detailed route ran with the limit, so its effect on the router's count
is not measured. The tree stage's hold repair ended at -31.5 ps on
``state.recency_2[110]/SI`` (RSZ-0064, 3,675 hold buffers against 3,383),
where route_11's closed at +10.0 ps. The global route's hold mending
closed it, but setup after the repair is 12 ps below route_11's. The spill
went partly into the record pair's channel (81.7% to 85.9%), and 15 bins of
the west part still stand at 95% or more after the global route, along the
waiting-list macro's pins and in the band under the record pair. Values
between 70% and 80% and a wider box were not tried.
