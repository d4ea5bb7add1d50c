========
route_10
========

The base revision with the fakeram pins on M4 tracks, the macros' halo
edges off the rails and the repair on the global route's parasitics. It
ran in a fresh checkout with an empty build folder: ``make signoff
SIGNOFF_ARGS=--record`` at commit 48b3c9d built synthesis to the tree
stage, and was stopped in its global route, whose hold mending (eight
rounds, 60 ps of setup room) had left -14.2 ps in the probe of the same
database (``runs/route_10b.rst``). The checkout was brought to commit
a665a55 (35 ps of setup room, twelve rounds, the route gate's hold bar)
and ``make signoff SIGNOFF_ARGS=--record`` ran again: the stage stamps
kept synthesis to the tree stage (their inputs unchanged in content) and
ran the global route, detailed route, ECO stage (report only), final
stage, the project's own checks, ``signoff run`` and the notch revision
(``runs/notch_2.rst``). Thread counts: placement 8, tree 8, global route
8, detailed route 14, final 8, ``signoff run`` 12 jobs. Timing rests on
the typical-only SRAM views, so every timing figure is an estimate.

Tree and global route
=====================

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
   * - after the tree's repairs (placement parasitics; 3,383 hold buffers)
     - -34.1
     - +10.0
   * - global route, 50 extra iterations, before its repair
     - -58.6
     - -46.9
   * - after its setup repair (50 ps margin)
     - +20.4
     - `-`
   * - after twelve rounds of hold mending (15 ps margin)
     - -0.7
     - +5.1

The global route had no overflow, and none of its incremental routes
ended congested::

  Total          2922796       1083175           37.06%             0 /  0 /  0
  route gate: overflow 0, 0 routes ended congested, setup -0.7 ps (bar -45.45 ps), hold 5.1 ps
  route gate: PASS

Hold mending put in 1,399, 797, 339, 108 buffers in its first four rounds
and 5 in its last (2,825 in all); the worst hold moved between -35.0 and
+5.1 ps from round to round, as each incremental route moved wires of
nearby nets. Three endpoints kept less than 35 ps of setup room and were
left as they were.

Detailed route
==============

Iterations 0 to 12 (50 minutes at 14 threads, 14.5 GB at peak):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 8
     - 10
     - 12
   * - route_9
     - 43,377
     - 14,793
     - 14,016
     - 3,096
     - 1,319
     - `-`
     - 649
     - 570
   * - route_10
     - 44,572
     - 16,712
     - 15,595
     - 4,625
     - 1,888
     - 1,017
     - 715
     - 493

No marker lies on a fakeram pin any more (route_9: about 260 after
iteration 5 and to the end). Of the 493, about 340 lie in the west part
between x 0 and 20 um and y 50 and 90 um, beside the AXI pins of the west
edge and the miss table's rows: end-of-line keep-outs on M2 to M4 (140),
rectangle-only on M4 and M5 (114), shorts on M2 to M4 (71), metal spacing
(48). The rest are scattered, several of them rectangle-only marks on the
clock trunk's double-width wires (``clk``, ``clknet_2_2_0_clk``).

.. image:: route_10.png
   :width: 320

The final layout with the router's 493 markers (red).

Sign-off
========

Setup on the extracted wires before the ECO stage's report: -86.7 ps (TNS
-13.4 ns), hold -26.0 ps at the fast corner. The project's own checks on
the final database: four-state reset check, the eight chains' shift
simulation, utilization and SLVT share (61.00%, SLVT 10.89%) passed; the
floorplan check failed on its gcell line rule at all 16 macros (28 pin
centres within 3 nm of the database's cell lines, since the global
router's grid origin does not reach the database; the rule was retired
after this run, commit a1e0d2f, and the check passes on this database
without it); the clock check missed at all three corners::

  clk at SS: 7853 registers from 373.0 to 526.5 ps, mean 451.9 ps; 16 macros from 466.0 to 538.6 ps
  FAIL Insertion delay, maximum: 538.6 ps, target 400 ps
  FAIL Skew, registers: 153.5 ps, target 91 ps
  FAIL Macro offset, maximum: 86.7 ps, target 45 ps

The free registers' branch carries six delay buffers (``delaybuf_29`` to
``34``, route_9: three), which the tree builder put in to balance the gated
branches; the mean arrival rose by 74 ps against route_9.

``signoff run`` (12 jobs)::

  SIGNOFF OPEN emmet_fcc (not signed off): 19 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, goals

.. list-table::
   :header-rows: 1

   * - figure
     - route_9
     - route_10
   * - setup at global route (ps)
     - -42.0 (no repair there)
     - -0.7 (after its repair)
   * - router violations after iteration 12
     - 569
     - 493
   * - setup, SS, extracted (ps / TNS ns / endpoints)
     - -139.9 / -57.07 / 1,671
     - -86.7 / -13.35 / 579
   * - worst setup path
     - ``fill.fill_entry`` to ``state.valid``
     - ``fill.fill_entry[0]`` to ``fill.response_ready``; then
       ``fill.state[0]`` to the reorder buffer's ``done`` and ``error`` bits
   * - hold, FF (ps / endpoints)
     - -22.7 / 60
     - -20.5 / 160 (``invalidate_valid`` to ``invalidate.hashing``,
       the miss table's ``allocate_choice`` registers)
   * - port skew, SS (ps)
     - 38.0, none outside 45.5 ps
     - 73.9, 39 of 801 port registers outside
   * - clock pins over 60 ps of slew at TT
     - 4 (67.6 ps)
     - 3 (66.0 ps)
   * - pins over 320 ps of slew at SS
     - 269 (worst 0.492 ns)
     - 122 (worst 0.391 ns)
   * - DRC markers / LVS shorts
     - 146 / 34
     - 174 in 10 rules / 42 (one joins VDD to a signal)
   * - IR drop, worse rail
     - 2.04% (VSS, at the handle macro's halo)
     - 4.58% (VDD, 77.2 x 89.4 um, above the data row's halo)
   * - power (mW)
     - 117.1
     - 117.7
   * - standard-cell area (um2)
     - 7,066
     - 7,344

The IR drop: the rail 66 nm outside the data row's halo (the halo edge at
89.304 um, the rail at 89.37 um) has no via from the core grid's M5
straps, which stop at 89.354 um, 50 nm outside the halo; it is fed along
its length, and VDD dropped 4.58% at its west end. route_9's handle rail
had the same cause at another edge. The floorplan rule's 36 nm clearance
is short of the about 73 nm that the via needs (``doc/floorplan.rst``).

Not checked
===========

The ECO stage only extracted and reported. TT and FF figures of the clock
check are above. The notch revision on this base is recorded in
``runs/notch_2.rst``.
