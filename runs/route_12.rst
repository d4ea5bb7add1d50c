========
route_12
========

The base revision with three changes since route_11: the tree stage trims
the builder's delay buffers and holds the tree through repair
(:doc:`clock_3`), global placement holds the west part to 80% of its sites
(:doc:`west_1`), and the ECO stage swaps threshold flavours on the routed
database (:doc:`eco_5`). It ran in a fresh checkout at commit 343e7a1 with
an empty build folder: ``make signoff JOBS=12 SIGNOFF_ARGS=--record``.
Thread counts: placement 8, tree 8, global route 8, detailed route 14,
final 8, ``signoff run`` 12 jobs. Timing rests on the typical-only SRAM
views, so every timing figure is an estimate.

Tree and global route
=====================

The tree stage's hold repair stopped at -24.2 ps (setup +3.9 ps); the
global route's mending took hold to +15.0 ps with 1,662 buffers in its
first four rounds (route_11: 1,586). No overflow, and the most setup room
at the route gate so far::

  [INFO FLW-0111] global route before repair: setup -111.1 ps, hold -47.0 ps
  [INFO FLW-0112] global route after repair: setup 31.9 ps, hold 15.0 ps
  route gate: overflow 0, 0 routes ended congested, setup 31.9 ps (bar -45.45 ps), hold 15.0 ps

Detailed route
==============

Iterations 0 to 12 took 24 minutes at 14 threads (route_11: 85 minutes)
and 11.9 GB at peak.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 3
     - 5
     - 8
     - 10
     - 12
   * - route_11
     - 42,863
     - 4,630
     - 2,488
     - 1,405
     - 922
     - 634
   * - route_12
     - 35,604
     - 1,193
     - 176
     - 116
     - 98
     - 86

The west part's cluster is gone. Of sign-off's 85, 84 are rectangle-only
marks on M4 and M5 on the clock trunk's double-width nets (``clk`` 21,
``clknet_4_4_0_clk_regs`` 15, ``clknet_2_1_0_clk_regs`` 12 and others),
and one an M5 spacing mark against a macro obstruction.

.. image:: route_12.png
   :width: 320

The final layout with the router's 86 markers (red).

ECO stage
=========

On the extracted wires the round swapped 20 cells and closed both
corners, keeping every wire::

  [INFO FLW-0146] ECO before: slow setup -16.8 ps / -38.4 ps / 5, hold 17.5 ps / 0.0 ps / 0; fast setup 166.2 ps / 0.0 ps / 0, hold -6.0 ps / -6.0 ps / 1
  [INFO FLW-0107] ECO: 20 cells swapped, 19 faster and 1 slower
  [INFO FLW-0141] ECO: all 49636 routed nets keep their wires
  [INFO FLW-0146] ECO after: slow setup 2.5 ps / 0.0 ps / 0, hold 25.2 ps / 0.0 ps / 0; fast setup 166.2 ps / 0.0 ps / 0, hold 1.8 ps / 0.0 ps / 0

Sign-off
========

``signoff run`` (12 jobs)::

  SIGNOFF FAIL emmet_fcc (not signed off): 21 passed; failed: lvs, slack; open: routing, drc, clocks, electrical, goals

Slack and LVS passed every item and failed only on their pending rows,
which were removed after this run: setup +2.5 ps at SS
(``fill.fill_entry[1]`` to ``fill.fill_select[67]``), hold +1.8 ps at FF,
no short and no open in the GDS. The port skew passed at every corner
(45.4 ps at SS against 45.45 ps, 0 of 804 port registers over). Open:

  fail slew/func/TT: 67.363 ps (at most 60), lookup.stage2_flow_id[10]$_DFF_P_/CLK; 5 of 7960 pins over
  fail slew/func/SS: 98 pins over; worst _52596_/A 0.3622 ns (at most 0.32)
  fail rule/M4.W.3: 49 of 'M4 vertical width may not be an even integer multiple of its minimum width'

The 80 DRC markers are all of width-multiple and bend rules (M4.W.3 49,
M5.AUX.3 12, M5.W.3 7, M6.W.3 6, M4.AUX.3 6), which the kit applies to
wide wires, so the trunk's rule went to double spacing at the layers' own
width after this run.

The project's own checks on the final database: four-state reset check,
the eight chains' shift simulation, utilization and SLVT share (60.11%,
SLVT 12.28%) and the floorplan check passed; the clock check missed at
every corner, by less than before::

  clk at SS: 7853 registers from 309.4 to 413.8 ps, mean 358.0 ps; 16 macros from 358.6 to 410.7 ps
  FAIL Insertion delay, maximum: 413.8 ps, target 400 ps
  FAIL Skew, registers: 104.3 ps, target 91 ps
  FAIL Macro offset, maximum: 52.7 ps, target 45 ps

.. list-table::
   :header-rows: 1

   * - figure
     - route_11
     - route_12
   * - router violations after iteration 12
     - 634
     - 86
   * - setup, SS, extracted (ps)
     - -85.2 (210 endpoints)
     - +2.5
   * - hold, FF (ps)
     - -12.3 (13 endpoints)
     - +1.8
   * - port skew, SS (ps / registers outside)
     - 65.4 / 31
     - 45.4 / 0
   * - clock pins over 60 ps of slew at TT
     - 0
     - 5 (67.4 ps)
   * - pins over 320 ps of slew at SS
     - 95
     - 98
   * - DRC markers / LVS shorts
     - 163 / 53
     - 80 / 0
   * - IR drop, VDD / VSS
     - 0.64% / 0.62%
     - 1.20% / 0.68%
   * - clock check at SS: insertion / register skew / macro offset (ps)
     - 514.5 / 142.0 / 93.3
     - 413.8 / 104.3 / 52.7
   * - power (mW)
     - 117.6
     - 117.3
   * - standard-cell area (um2) / placed cells
     - 7,255 / 48,052
     - 7,234 / 47,896

Not checked
===========

The notch revision's steps followed on this base in the same checkout.
