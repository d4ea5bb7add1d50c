=======
notch_5
=======

The ``notch`` revision on run route_18's base (commit fcad6a7), with a copy of
route_18's base results in a build folder of its own, whose stage stamps showed
every base stage unchanged. The revision's steps ran one by one through
their ``make`` targets with ``NOTCH_PLACEMENT=global``, and the trials
beside them ran the same scripts in flow variants of their own. Threads: 4
for every step. Timing rests on the typical-only SRAM views and is an
estimate.

The outline step moved the notch edge from 109.24 to 97.24 um as in
notch_4::

  [INFO FLW-0101] 404 rows cut at the new edge, 524 taps removed from the strip
  [INFO FLW-0108] 6369 nets have wires in the strip

Placement
=========

Incremental global placement (commit b314a88) placed the strip's 5,996
cells with the clock tree's 1,721 buffers and gates held. The cells fill
91% of the rows that the revision leaves, so the placer raised its
density from 0.78 to what they need::

  [INFO GPL-1002] Placed Cell Area             7279.6055
  [INFO GPL-1003] Available Free Area          8016.8859
  [INFO GPL-1004] Minimum Feasible Density        0.9100 (cell_area / free_area)

The average cell moved 0.5 um, but nearly every one moved. The check on
the placed database::

  FAIL moved share: 85.1% of the base's 54380 instances (fill cells aside) moved, removed or added (46131 moved, 120 removed, 0 added; 0 more resized in place), limit 20%
  ok   utilization: starting utilization 55.8% (cells after the scan swap 6178 um2, core 27567 um2, macros 16503 um2), about 54% (52 to 56%)

The base's placement is routability-driven, but given
``-routability_driven`` the incremental placement made no routability
iteration (on a copy of route_18's tree-stage database, whose cells fill 88%
of the rows), and its result was the same as without.

Where the overflow lies
=======================

The new inner corner (96.16, 88.56 um on the core) stands over data
channel 2 (x 92.30 to 99.34 um), so 3.2 um of the channel lie under the
notch, and everything that leaves the channel northwards, or comes from
the channels east of it, passes the 3.9 um between bank 2 and the new
edge or crosses the macros on M5 to M7. In the base the 12 um strip above
the channel was open. On the tree-stage copy, after 5 extra iterations
with the base's adjustments, the overflow lay on M4 (516) and M6 (475),
then M5 (234), M2 (161), M3 (135) and M7 (86), in 5 um squares at
x 85 to 105 um, y 80 to 100 um and over the east tag macro
(x 65 to 80 um, y 85 to 115 um). The nets named there were the line
state's read multiplexers, the high record macro's write data from
channel 3 and the fill bus from the AXI4 pins. The line state, which sat
in the strip and in channel 2 in the base, stayed partly in channel 2 and
met the rest of it through the corner.

The clock trunk's root buffer ``clkbuf_0_clk`` stands at (80.95, 89.37)
um, and ``clknet_0_clk`` runs along the band over the data row from x 34.8
to 96.5 um. Routed again with its rule on the tree-stage copy, it was the
first net whose rule the router took off once its 20 extra iterations ran
out with overflow, and each of up to 21 trunk nets could start them
again::

  [INFO GRT-0102] Start extra iteration 19/20
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk
  [INFO GRT-0102] Start extra iteration 1/20

Fixes
=====

* Capacity (commit db1404d): none is held back on M5 to M7, which carry
  the corner's traffic over the macros and reach no pin there. On the
  tree-stage copy, with the trunk's rule off, 5 extra iterations left
  1,244 gcells over capacity with the base's 0.10, 516 with none on M6
  alone and 256 with none on M5 to M7. With 0.15 on M2 to M4 and 0.05 on
  M5 to M7, as in notch_4, 956. Less on M2 to M4 gained little (0.20: 251
  and 130 after 5 and 10, against 256 and 158 at 0.25).
* Trunk (commit ac6f4f8): the 15 trunk nets whose cells stay and whose
  wires keep out of the strip keep the base's wires and rule, so the
  global router leaves them alone. The 6 whose buffers stood in the strip
  are routed again without the rule. With the rule on those 6, the router
  took it off ``clknet_2_1_0_clk_regs`` after its 50 extra iterations and
  started over; without, it did not.
* Placement (commit 560c890): the rows of channel 2 under the notch, 28.56
  um down from the corner, are held to 20% in global placement. They held
  48 um2 of cells, 35 um2 of them the line state's.

A density limit over the west leg's corner instead (x 75.9 to 96.2 um, y
88.6 to 147.4 um, 65%) pushed its cells out to 93% elsewhere and raised the
demand by 5.6%, and the overflow after 5 iterations from 1,607 to 2,829,
so it was dropped. A limit of 40% over the whole height of channel 2 left
cells without a site by the north result pins (DPL-0036), as the rows were
already 91% full.

Global route
============

The full step (flow/notch.tcl) ran with every fix but the placement limit,
and then with it too (the limit, run beside the flow in a variant of its
own, gave a placement identical to the committed step's, cell for cell).
The kept trunk nets were not routed again::

  [INFO FLW-0128] 15 trunk nets keep their wires, 53 of their cells held: clknet_leaf_27_clk clknet_leaf_28_clk clknet_0_clk ...
  [INFO FLW-0129] 6 trunk nets routed again without their rule: clknet_0_clk_regs clknet_2_1_0_clk_regs ...
  [INFO GRT-0014] Routed nets: 49103

With the limit the overflow after 50 extra iterations (30 minutes) was 279
on the layers (M2 23, M3 47, M4 46, M5 54, M6 67, M7 42), and 52 gcells
stayed over capacity with 77 of overflow. 28 of them lie at the mouth of
channel 2 (x 88 to 97 um, y 82 to 90 um), where a gcell's vertical
capacity of 32 to 33 tracks held 33 to 35 wires (46), and 6 in the notch
beside the corner, whose capacity is 0 and which the router crossed
rather than go round (13). The rest lie over the east tag macro (x 70 to
80 um, y 95 to 110 um, 12) and over the east edge of bank 2 on M6 (6).
The picture shows them on the placed revision.

.. list-table::
   :header-rows: 1

   * - gcells over capacity (total overflow) after extra iterations
     - 5
     - 10
     - 20
     - 30
     - 45
     - 50
   * - base's adjustments, tree-stage copy, trunk's rule off
     - 1,244 (1,746)
     -
     -
     -
     -
     -
   * - 0.25 / 0 on M2-M4 / M5-M7, rule on the moved trunk nets
     - 271 (414)
     - 137 (472)
     - 136 (190)
     - 121 (164)
     - 73 (114)
     - restarted (GRT-0273)
   * - 0.20 / 0, moved trunk nets without rule
     - 204 (326)
     - 116 (232)
     - 112 (163)
     - 109 (145)
     - 70 (97)
     - 79 (112)
   * - the same, channel rows under the notch at 20%
     - 165 (252)
     - 96 (188)
     - 104 (140)
     - 84 (114)
     - 75 (100)
     - 52 (77)

Timing before the repair, at the slow corner (typical-only SRAM views)::

  [INFO FLW-0113] after legalization, placement parasitics: setup -204.6 ps, hold -132.5 ps, 786 slew violations
  [INFO FLW-0111] global route before repair: setup -507.6 ps, hold -225.0 ps

The base's own global route read -493.5 ps and -28.3 ps before its repair
and -6.2 ps and +12.1 ps after it. On the revision's route the repair
stopped after 34,000 of 49,287 nets in its slew repair::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'select.record_gate.gate/ENA' is dont_touch. Cannot insert a buffer
  [ERROR RSZ-3006] Failed to insert buffer before loads for net lookup.stage2_valid

The step had held the kept trunk's clock gates with its buffers. It now
holds only the buffers, as the base's global route step does (commit
c76a540). That repair ran through on the same placement after a global
route without extra iterations (overflow 3,996, route at the router's
first pass), so its timing is that of a shorter route than a clean one::

  [INFO FLW-0111] global route before repair: setup -216.5 ps, hold -53.9 ps
  [INFO FLW-0112] global route after repair: setup -59.7 ps, hold -28.6 ps
  [INFO FLW-0122] repair: 2693 instances added, 9691 moved or resized

Setup there misses the route gate's -45.45 ps and hold its -25 ps, beside
the overflow. The same step with 100 extra iterations came to 64 and 51
gcells over capacity after 55 and 60, and its 62nd iteration had run 18
minutes when it was stopped, so the route gate was not run on any
revision route.

What it shows
=============

The corner's overflow is one of capacity. After 5 extra iterations the
capacity released on M5 to M7 took the gcells over capacity from 1,244 to
256 on the tree-stage copy. On route_18's base the moved trunk nets without
their rule, 0.20 on M2 to M4 and the limit in channel 2 took them from 271
to 165 and ended the router's restarts, but 50 iterations left 52. Every
wire out of channel 2 northwards now passes the 3.9 um between bank 2 and
the new core edge or climbs over the macros, and the line state, spread
over channel 2 and the corner in the base, talks across that mouth. The
limit could not be widened to the whole channel, since the rows are 91%
full and the legalizer then found no site for cells by the north result
pins. A lasting fix needs room at the corner in the base, such as a data
row order or a strip width that keeps the revision's corner off a
channel, or the line state kept out of channel 2 in the base's own
placement.

An early sign-off run on the placed database passed its five checks::

  SIGNOFF PARTIAL emmet_fcc_notch (not signed off): 5 passed; not run: design, bench, ...

Not reached: the route gate, the detailed route, the final report and
GDS, ``make notch-check`` on a routed database and ``signoff run``, so the
revision has no router violation count, no timing on routed wires and no
sign-off verdict. The picture was drawn by ``flow/layout_picture.py`` from
a DEF written from the placed database (``notch_place.odb``), with the
last trial's congestion report after 50 extra iterations as the markers.

.. image:: notch_5.png
   :width: 320
