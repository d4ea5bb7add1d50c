=======
strip_3
=======

The notch revision moves every cell that the base leaves in the notch
strip (x 96 to 108 um above y 88.56 um) into the base's free gaps. On
route_13's base the strip held 6,056 cells, 11.8% of the instances moved,
and the revision's global route kept 15,490 gcells over capacity after 20
extra iterations (``runs/notch_4.rst``). The base fills the strip to 57.6%
of its rows because global placement sees it as free room at the target
density of 0.78, and the west leg around it is nearly as full.

Fix tried
=========

``flow/place_density.tcl`` can now put a partial blockage of
``NOTCH_STRIP_DENSITY`` percent over the strip, with a tap and one site
west of it, beside the west part's limit, and ``flow/global_place_post.tcl``
takes both out again before detailed placement. The setting is 0 in
``flow/config.mk``, which makes no blockage, since no value tried here
routes in both revisions.

Two values ran from a copy of run route_15's ``2_floorplan.odb`` (the
floorplan is unchanged on this checkout), with ``make place cts grt`` at 4
threads for each stage, against the flow's 8. The synthesis and floorplan
stamps were adopted for the copy. At 10% the global route of run strip_2's
placement had kept 215 gcells over capacity after 45 extra iterations, and
with no blockage the strip holds 57.6%, so 30% and then 45% were tried::

  [INFO FLW-0153] notch strip: 95.904 88.560 108.162 197.640 um at most 30% full for global placement
  [INFO GPL-0019] Utilization:                    74.672 %
  [INFO FLW-0153] notch strip: 95.904 88.560 108.162 197.640 um at most 45% full for global placement
  [INFO GPL-0019] Utilization:                    73.014 %

against 67.515% without the blockage. The strip's share was counted over
the blockage's box by a script outside the project.

Results
=======

The row without a blockage is the global route of the full run at
commit c051f58 (this checkout's tree stage on route_15's placement, 8
threads). Its notch
figures are run notch_4's on route_13's base. Timing is setup at the slow
corner and hold at the fast one on global-route parasitics, and rests on
the typical-only SRAM views, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - strip density
     - strip cells after placement
     - base overflow after extra iterations
     - base setup / hold before repair (ps)
     - base setup / hold after repair (ps)
     - notch moved share
     - notch gcells over capacity (extra iterations)
   * - none
     - 5,400 (57.6%)
     - 0 after 24
     - -417.6 / -51.3
     - +9.6 / +14.8
     - 11.8%
     - 19,768 (5), 15,490 (20)
   * - 30%
     - 2,075 (22.5%)
     - 677 gcells after 20, stopped
     - `-`
     - `-`
     - `-`
     - `-`
   * - 45%
     - 2,915 (30.9%)
     - 40 after 50 (13 gcells)
     - -592.6 / -161.6
     - stopped at -140.5 / `-`
     - 7.4%
     - 11,299 (5), 9,381 (15), stopped

At 30% the wire after legalization grew from 475,177 to 521,199 um of
HPWL, and the router listed 1,094, 720, 892 and 677 gcells over capacity
after 5, 10, 15 and 20 extra iterations. It was stopped at the 21st for
time. The overflow sat at the inner corner and over the south leg's top
rows east of it, 252 gcells at x 110 to 120 um and y 90 to 100 um and 190
at y 80 to 90 um, where the west leg's nets turn into the south leg.
Six of the last seven gcells of the run at c051f58, after 20 iterations,
lay there too.

At 45% the wire grew less, to 481,324 um, and the router listed 170, 30,
26 and 17 gcells over capacity after 5 to 20 extra iterations and 5 to 9
from the 25th to the 50th::

  Total          2922424       1176419           40.25%            14 /  4 / 40
  [INFO GRT-0018] Total wirelength: 791114 um
  [INFO FLW-0111] global route before repair: setup -592.6 ps, hold -161.6 ps

The 13 gcells left lie at the inner corner itself, x 107.7 to 110.6 um
and y 86.6 to 91.2 um. The run at c051f58 ended with none after 24 and
720,411 um of wire. The repair's setup pass had reached -140.5 ps after
403 iterations when it was stopped at 01:17 UTC, so no global-route
database and no figure after the repair exist for this base. The strip
held 3,425 cells (35.1%) after the tree stage, and 2,525 (26.2%) at 30%.
The tree stage had ended at +6.0 ps setup and +10.0 ps hold with 2,810
hold buffers (the run at c051f58: +8.8 and +10.0 ps, 2,302).

Revision on the 45% base
========================

With no global-route database, the revision's steps ran on a copy of the
45% tree-stage database named as the final one (``6_final.odb``, its SDC,
and a SPEF written by ``estimate_parasitics -placement``), through the
make targets of ``flow/notch.mk`` with ``NOTCH_BASE`` pointing at the copy
and 4 threads. The outline and legalization steps are the flow's own::

  [INFO FLW-0101] 404 rows cut at the new edge, 524 taps removed from the strip
  [INFO FLW-0120] 3402 cells spread to free sites, 132910 um in all, at most 183.7 um
  [INFO FLW-0119] 0 cells outside the strip shifted to make room
  ok   moved share: 7.4% of the base's 52974 instances (fill cells aside) moved, removed or added (3806 moved, 120 removed, 0 added; 0 more resized in place), limit 20%

The strip cells travelled 39 um on average, against 52 um in notch_4.
The repair step ran with 20 extra iterations in place of 50. It listed
11,299, 9,243 and 9,381 gcells over capacity after 5, 10 and 15, against
notch_4's 19,768 after 5, then took the rule off a trunk net and began a
second round, as in notch_4, and it was stopped at 01:42 UTC before its
repair::

  [INFO FLW-0113] after legalization, placement parasitics: setup -889.3 ps, hold -438.7 ps, 1247 slew violations
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs

The overflow fills the whole inner corner again: the west leg's rows
from x 60 to 110 um between y 80 and 140 um, and the notch itself east of
the new edge, where the router takes wires over the obstruction.

What it shows
=============

A partial blockage moves the problem rather than removing it. The strip
is about a seventh of the area that global placement has for movable
cells (1,329 of about 9,590 um2), so each share kept out of it raises the
density elsewhere, and the demand grows at the inner corner, the base's
narrowest routing passage. At 45% the base nearly routes, but the
revision still moves 3,402 cells into gaps too few to route them. Neither
value routes in both revisions, so the setting stays off.

Not checked
===========

The base with either blockage was not routed in detail, and the 45%
base's repair did not finish, so its timing after the repair and the
strip's share after the hold buffers of the global route are unknown.
The revision ran on the tree-stage database, not on a global-route or
final one, so the base's repair buffers and its global route's notch
obstructions were not in it, and the revision's repair, route and check
after the route did not run.
Each density is one placement at 4 threads, and densities between 45%
and 57% were not tried.
