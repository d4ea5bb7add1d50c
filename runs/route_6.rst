===================================================================
Run route_6: a pass from a clean checkout, with the grid and scan fixes
===================================================================

The pass ran in a fresh clone of the repository with an empty build folder,
on the RTL of commit c5cf6c2 with ``-nofsm`` in synthesis, so that it
carries every change since route_5: the scan output buffers named without
brackets (31e25e5), a port buffer at each chain input (39c1420), M5 straps
every 2.7 um (1344392), the global route step's timing report (ef0a3fc)
and the ECO stage's sizing-only repair (5108cd8). Synthesis and the
floorplan's first three steps ran at commit 1d9d0a0, the grid step and
everything after it at the commits named, none of which touches a file
that synthesis or those steps read. Every timing figure rests on the
typical-only SRAM views and is an estimate. Thread counts: placement and
the clock tree 7, global routing 7, detailed routing 14.

Power grid
==========

Run route_5's static drop on VDD (3.06%, 21.4 mV, against 2%) sat on the
topmost rows of the channel between the two middle banks (126.7, 100.7
um), under two clock buffers (``clkbuf_4_4_0_clk_regs`` and
``clkbuf_4_5_0_clk_regs``, BUFx24) at the west end of a short row segment.
The M1 and M2 rails of such a segment reach the grid only through the M2
to M5 via stacks under the M5 straps, which stood every 5.4 um, so the
buffers drew their current along some 3 um of 18 nm rail. The voltage map
of the trial shows it: the ten lowest points all lie on that row or on
one row at (24, 124) um, and half of all points drop under 1 mV.

Commit 1344392 puts the core grid's M5 straps every 2.7 um. On a copy of
route_5's final database with the grid taken off and built again by
``flow/pdn.tcl`` (the routed signal wires stayed, so the grid met them as
obstructions, as the flow's own grid step meets nothing), ``signoff run
--only power,ir`` gave:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst drop
     - VSS worst drop
   * - M5 every 5.4 um (route_5)
     - 21.4 mV, 3.06%
     - within 2%
   * - M5 every 2.7 um (trial)
     - 10.1 mV, 1.45%
     - 6.5 mV, 0.93%

Power stayed at 117.27 mW. Both figures are estimates (typical-only SRAM
views, the specification's macro powers).

Pass B: cell padding and a setup margin (failed)
================================================

Beside the pass, a second clone (pass B) took the same floorplan with one
site of cell padding on each side in global and detailed placement and a
setup margin of 40 ps in the tree stage's repair, to spread the densest
logic and leave room for the routed wires. Its tree stage repaired setup
to -6.0 ps against the 40 ps margin and hold to -27.6 ps, and then the
flow's own legalization after the hook stopped::

   [INFO DPL-0034] Detailed placement failed on the following 14 instances:
   [INFO DPL-0035]  select.compare_flow_id\[14\]$_DFF_P_
   ...
   [ERROR DPL-0036] Detailed placement failed.

The padded cells no longer fit where the repair had grown them. The pass
was not taken further and its settings are not in the flow.

Placement, clock tree and global route
======================================

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
   * - after the tree, before repair (placement parasitics)
     - -156.1
     - -117.2
     - `-`
   * - after the tree stage's repair
     - +0.35
     - -35.4 (2,344 endpoints before)
     - 48,612; 7,371.1 um2, utilization 50.10%, SLVT 9.89%
   * - global route, on its own parasitics (``5_1_grt_timing.rpt``)
     - -387.4 (TNS -92.7 ns)
     - `-`
     - `-`

The chain stitch made eight chains (seven of 1,120 or 1,121 flops on clk,
103 on reg_clk) and a port buffer at each of the eight chain inputs.
Registers arrive -57.0 to +83.7 ps from the mean at the slow corner.

Global route (own step, 7 threads)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              387528        161402           41.65%             3 /  0 / 521
   M3              508864        284866           55.98%             1 /  2 / 72
   M4              401799        165593           41.21%             4 /  1 / 945
   M5              623679        310272           49.75%             1 /  3 / 219
   M6              674412        294976           43.74%             5 /  1 / 1458
   M7              681424        154324           22.65%             1 /  4 / 105
   Total          3277706       1371433           41.84%            15 / 11 / 3320
   [INFO GRT-0018] Total wirelength: 922808 um

That is 3,320 against route_4's 884 on the same floorplan, 2,886 of it
horizontal, and 2,600 of that in the south-west (x 20 to 60 um, y 0 to
60 um) by ``scripts/analysis/congestion_map.py``. Of the nets that the
congested cells name, the most named are the way select's pair results
(``select.pair_selected``, 1,506 cells) and its OR (``select.selected``,
778), then the gated clock nets of the miss table entries (``flow_clock``,
about 2,700 together) and the fill record (190). The pair results are
2 x 256 wires from the two channels where the ways are selected to the
record register. The miss table (``table_entries``, 3,162 flops, centre
of gravity at 39, 48 um) and the fetch master (23, 27 um) stand in the
south-west, near the AXI pins on the west edge.

The denser M5 straps took 2.8% of M5's resource. On the same tree
database with the grid built again at the old pitch (M5 every 5.4 um; a
probe with 2 threads, the flow's layer adjustments and congestion
iterations), the global route overflowed by 2,866: M2 495, M3 55, M4
764, M5 159, M6 1,313, M7 80. The grid change accounts for 454 of the
3,320, and the rest of the rise over route_4 comes with this pass's
netlist and placement.

The worst path on the global route's parasitics runs from
``table_entries.compare_flow_id[21]`` through a buffer pair to the 48
entries' comparators: ``place11057`` (BUFx3, 17 loads) arrives 469.5 ps
after its driver, behind a 62.1 fF net of ``place11058``. As in route_5, a
broadcast net that the placement estimate takes as short is routed long.

The pass went on to detailed routing with this overflow, since a further
placement round could not have reached a verdict in the time.

Detailed routing
================

14 threads, iterations 0 to 10 (``DETAILED_ROUTE_END_ITERATION``), at
commit 5108cd8. Pin access found an access point for every pin.
Iterations 5 and 6 ran beside CI and a global-route probe of 2 threads,
which slowed them.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed (min)
     - route_5's count
   * - 0
     - 61,859
     - 23.0
     - 43,875
   * - 1
     - 32,004
     - 20.9
     - 18,827
   * - 2
     - 32,770
     - 18.3
     - 18,357
   * - 3
     - 19,604
     - 26.0
     - 8,071
   * - 4
     - 16,645
     - 25.2
     - 6,045
   * - 5
     - 15,297
     - 30.5
     - 5,184
   * - 6
     - 14,663
     - 32.7
     - 4,577
   * - 7
     - 14,060
     - 30.1
     - 4,247
   * - 8
     - 13,383
     - 31.3
     - 3,904
   * - 9
     - 12,605
     - 43.2
     - 3,622
   * - 10
     - 12,132
     - 66.0
     - 3,309

The step took 5 h 47 min (43 h of CPU), peak memory 24.8 GB, and left
801,787 um of signal wire. The 12,132 violations after iteration 10, as
the router counts them::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    329      0    271      0    266      0     89      0
   EOL                  0    167      0    221      0    185      0    177      0     78      0     22
   Metal Spacing       27    153      0    380      0    644      0    162      0    128      0     22
   Recheck              0      4      0      5      0      1      0      0      0      0      0      0
   Rect Only            0      0      0      0      0    100      0      0      0      0      0      0
   Short                0    687     60    599      7   1226     51    321     26   1267     11     42
   eolKeepOut           0    675      0    745      0   1390      0    902      0    620      0     72

That is 3.7 times route_5's count, in line with the global route's
overflow (3,320 against 884). The M6 shorts (1,267) follow the M6
overflow in the south-west. The pass's ``make signoff`` (ECO stage with
extraction and report only, fill, final report, GDS, the project's own
checks and ``signoff run`` at ``-j 14``) followed the route; its verdict
is not in this record.

The ECO's repair on route_5's routed database (experiments M and N)
=====================================================================

Route_5's ECO experiments stopped on RSZ-0074 while the repair rebuffered
nets on their global routes. Experiment M ran the ECO stage on a copy of
route_5's routed database (2 threads) with the setup repair limited to
threshold swaps, sizing and pin swaps (``-sequence "vt_swap,sizeup,swap"
-skip_buffering -skip_gate_cloning``) and stopped after the repair: no
stop, and the worst slack went from -275.4 to -107.2 ps in 450 moves.
Commit 5108cd8 takes that sequence into the stage. Experiment N ran the
stage as committed (setup 300 and hold 1,000 iterations, its route bounded
at iteration 1, 3 threads) on the same copy:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - before the ECO (extracted)
     - -275.4
     - -138.4
     - -85.8
   * - after the setup repair (1,127 cells resized, 150 pin swaps)
     - -64.1
     - -8.0
     - `-`
   * - after the hold repair (4 buffers)
     - `-`
     - `-`
     - -42.1

Those figures rest on the extracted wires for unchanged nets and the
incremental global route for the changed ones. Legalization then moved
1,685 instances, and 3,956 nets lost their wires for the incremental route
(one GRT-0304 warning: a net whose guides missed one pin). The ECO's
detailed router took 19 minutes for pin access at 3 threads and reached
19 GB in its first iteration, beside the pass's detailed route at 24 GB
on this 47 GB machine, so the experiment was stopped there. The ECO route
has not yet finished on a routed database.
