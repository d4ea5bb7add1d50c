=======
notch_4
=======

The ``notch`` revision on run route_13's base (a copy of its build folder,
commit 8413292), with the revision's steps of this checkout run one by one
through their ``make`` targets, so that no base stage ran again. Threads:
4. Timing rests on the typical-only SRAM views and is an estimate.

The outline step (1.5 minutes) moved the notch edge from 109.24 to
97.24 um, cut 404 rows, took 524 taps and 7,673 supply shapes out of the
strip and left 6,056 cells of the strip to place::

  [INFO FLW-0101] 404 rows cut at the new edge, 524 taps removed from the strip
  [INFO FLW-0108] 6398 nets have wires in the strip

Strip cells alone
=================

The locked legalization took 50 minutes on route_11's base (run notch_3).
The step now first puts each strip cell on the nearest free gap of its
width, row by row, and then moves it to the gap nearest the middle of its
nets where that shortens its wire (commits 32a10cf and 8fee47a). The
legalizer then moved nothing, and the step took 20 seconds without the
passes and about a minute with them::

  [INFO FLW-0120] 6056 cells spread to free sites, 316332 um in all, at most 192.7 um
  [INFO FLW-0123] spread pass 1: 2439 cells nearer their nets, 86548 um less wire
  [INFO FLW-0123] spread pass 2: 1316 cells nearer their nets, 17361 um less wire
  [INFO FLW-0119] 0 cells outside the strip shifted to make room

The revision's check passed this database (a copy written by the same
procedures outside the flow) with 11.8% of the instances moved or removed
(6,460 moved, among them the 404 end caps, and 120 removed). But the cells
lay 52 um on average from where they stood, on the few free sites that the
base leaves, and line-state registers of the strip went east along the
south leg's top rows up to x 177 um. After every signal wire was taken off, the global
route left 19,768 gcells over capacity after 5 extra iterations and 15,490
after 20, around the inner corner and through the notch (the base: 13 and
none). Setup read -750 ps and hold -511 ps on placement parasitics, the
hold through leaf clock buffers that now drive registers far apart.

With the cells kept west of the strip (not committed), 16 found no gap
wide enough, and the legalizer placed them with 5 neighbours shifted.
Against the base's own netlist with its wires taken off, the first pass of
the global route then had 44% more demand (1,529,359 against 1,065,417,
on 7% less capacity) and 57,681 of overflow (the base: 1,082), and 15,984
gcells were over capacity after 5 extra iterations. Global placement of
the strip's cells alone, with the others held, did not converge
(GPL-0305) at densities of 0.78 and 0.95, and with coarse bins it stopped
at HPWL 768,000 um. The free sites near the strip are too few and too
scattered: the base fills the rows west of it to about 74%.

Strip cells placed again with their neighbours
==============================================

``flow/notch_place.tcl`` now leaves the strip's cells unplaced and runs
``global_placement -incremental`` at the base's density with the clock
tree's 1,716 buffers and gates held, then legalizes every cell (25 s and
6 s)::

  [INFO FLW-0110] 6056 cells of the strip placed west of the new edge, 47080 instances moved in all
  original HPWL          564681.6 u
  legalized HPWL         583533.6 u

The wire is 8% over the 538,683 um of the base's own legalization in its
global route step, setup and hold on placement parasitics read -168 and
-235 ps, and the global route left 787 gcells over capacity after 5 extra
iterations and 513 after 20, all at the inner corner (that run, with the
base's 50 iterations, was stopped at the 24th for time). But nearly every
instance moves::

  FAIL moved share: 85.4% of the base's 55761 instances (fill cells aside) moved, removed or added (47484 moved, 120 removed, 0 added; 0 more resized in place), limit 20%

The repair step now takes every signal wire off and routes and repairs the
whole design as the base's global route step does, then the route gate
judges it and the detailed route runs in full (commit 6e00a74). Run again
with 20 extra iterations, the router took the trunk's rule off
``clknet_0_clk`` after them (GRT-0273) and began another 20, and the run
was stopped there for time.
With less capacity held back for the detailed router
(``NOTCH_GRT_ADJUSTMENTS`` of 0.15 on M2 to M4 and 0.05 on M5 to M7,
against the base's 0.25 and 0.10), 630, 321 and 364 gcells were over
capacity after 5, 10 and 15 extra iterations, against 787, 470 and 614.
The hot spots stay at the inner corner: 1,220 of overflow at x 70 to 75 um
in the band over the data row (y 85 to 90 um), 506 at x 85 to 95 um there,
and a column at x 65 to 80 um up to y 125 um. The router again took the
trunk's rule off ``clknet_0_clk`` after its 20 iterations and started
over, and the run was stopped at 23:05 UTC, so neither trial reached the
repair or the route gate.

.. list-table::
   :header-rows: 1

   * - figure
     - strip cells alone
     - placed again
   * - step time
     - about 1 min
     - 37 s
   * - instances moved or removed (check)
     - 11.8%
     - 85.4%
   * - HPWL after legalization (um; base 538,683)
     - 768,618
     - 583,534
   * - setup / hold, placement parasitics (ps)
     - -750 / -511
     - -168 / -235
   * - gcells over capacity after 5 / 20 extra iterations (base 13 / 0)
     - 19,768 / 15,490
     - 787 / 513

An early sign-off run on the placed database (``--early``) passed its five
checks, among them the taps of the cut rows::

  SIGNOFF PARTIAL emmet_fcc_notch (not signed off): 5 passed; not run: ...

A middle way was probed outside the flow: the strip's cells placed again
with only the 6,162 cells within 25 um west of the new edge free (clock
cells held). Those 12,212 moved instances are already 22% of the check's
count, global placement still ended at HPWL 729,417 um, and the legalizer
left 40 cells without a site (DPL-0036); its global route did not finish
within the probe's 15 minutes.

What it shows
=============

On this base the revision cannot keep to 20% of moved instances and route:
with only the strip's cells moving, their wire grows the global route's
demand by 44%, and room near their nets comes only from moving the other
cells. Before the revision can close, the base must leave the strip
nearly free of cells without congesting its own west leg.

Not reached: the revision's repair, detailed route, final report, GDS,
``make notch-check`` and ``signoff run`` on a routed database, so no router
violation count, timing on routed wires or sign-off verdict exists for the
revision.
