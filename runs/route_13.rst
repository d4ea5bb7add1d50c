========
route_13
========

The base revision with the clock trunk's non-default rule at double
spacing and the layers' own width, in place of double width and spacing.
In run route_12 the double-width trunk carried 84 of the 85 router
violations (rectangle-only marks on M4 and M5) and every one of the 80 DRC
markers was a width-multiple or bend rule of wide wires. It ran in a fresh
checkout at commit 8413292 with an empty build folder: ``make signoff
JOBS=12 SIGNOFF_ARGS=--record``, the same thread counts as route_12.
Timing rests on the typical-only SRAM views, so every timing figure is an
estimate.

Synthesis and placement gave route_12's databases. The tree stage read
setup +3.9 ps and hold -24.2 ps after its repairs, as in route_12, and the
global route passed the gate with less setup room::

  [INFO FLW-0111] global route before repair: setup -32.3 ps, hold -65.3 ps
  [INFO FLW-0112] global route after repair: setup 17.0 ps, hold 15.0 ps

Detailed route
==============

Iterations 0 to 12 took 24 minutes at 14 threads.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 3
     - 5
     - 8
     - 10
     - 12
   * - route_12
     - 35,604
     - 1,193
     - 176
     - 116
     - 98
     - 86
   * - route_13
     - 34,397
     - 1,023
     - 232
     - 104
     - 44
     - 8

No rectangle-only mark is left. Of sign-off's 7, four are shorts on M2 and
M3 between x 17 and 21 um near the south edge and at (20.6, 85.1) um, one
of them joining ``VDD`` to ``lookup.stage2_flow_id[1]`` on M3; two are M3
spacing marks against ``VSS`` and one an M5 spacing mark against a macro
obstruction.

.. image:: route_13.png
   :width: 320

The final layout with the router's 8 markers (red).

ECO stage
=========

  [INFO FLW-0146] ECO before: slow setup -20.2 ps / -201.6 ps / 36, hold 30.2 ps / 0.0 ps / 0; fast setup 170.7 ps / 0.0 ps / 0, hold 2.9 ps / 0.0 ps / 0
  [INFO FLW-0107] ECO: 43 cells swapped, 43 faster and 0 slower
  [INFO FLW-0146] ECO after: slow setup 0.1 ps / 0.0 ps / 0, hold 30.2 ps / 0.0 ps / 0; fast setup 170.7 ps / 0.0 ps / 0, hold 2.9 ps / 0.0 ps / 0

Sign-off
========

``signoff run`` (12 jobs)::

  SIGNOFF FAIL emmet_fcc (not signed off): 21 passed; failed: drc; open: routing, lvs, slack, clocks, electrical, goals

The DRC check judged no marker and failed only on its pending row, which
was removed after this run. Setup at SS missed where the ECO stage's
sessions read it met: the worst paths start at ``axi_rid`` and end at the
miss table's ``entry_open`` registers, the port registers that the
sign-off's port budget times against the mean clock arrival. The stage and
sign-off differ there by about 20 ps, which was not traced::

  fail setup/func/SS: -0.019552 ns (at least 0), axi_rid[5] to table_entries.entry_open[3]$_SDFFE_PP0P_/D; 7 of 17654 endpoints miss, by 0.089 ns in all
  fail port_skew/func/SS/clk: 0.046045 ns (at most 0.04545), lookup.input_flow_id[11]$_DFF_P_/CLK at 0.2864, mean 0.3324; 6 of 804 port registers over
  fail slew/func/TT: 60.846 ps (at most 60), lookup.stage2_flow_id[10]$_DFF_P_/CLK; 1 of 7960 pins over
  fail slew/func/SS: 160 pins over; worst fill.fill_select[227]$_DFF_P_/SE 0.4257 ns (at most 0.32)

The slew misses are now mostly on the fill register's scan-enable pins.
This run's ECO stage had no slew pass (``runs/eco_6.rst`` came later).

The project's own checks on the final database: four-state reset check,
chain shift simulation, utilization and SLVT share (60.64%, SLVT 12.05%)
and the floorplan check passed; the clock check missed. The trunk's
narrower wires made the macros later::

  clk at SS: 7853 registers from 307.2 to 411.8 ps, mean 356.5 ps; 16 macros from 355.2 to 425.5 ps

.. list-table::
   :header-rows: 1

   * - figure
     - route_12
     - route_13
   * - router violations after iteration 12 / in sign-off
     - 86 / 85
     - 8 / 7
   * - DRC markers judged
     - 80
     - 0
   * - LVS shorts
     - 0
     - 4 (one joins VDD to a signal)
   * - setup SS / hold FF, sign-off (ps)
     - +2.5 / +1.8
     - -19.6 (7 endpoints) / +2.9
   * - port skew, SS (ps)
     - 45.4
     - 46.0 (6 of 804 over)
   * - clock pins over 60 ps of slew at TT
     - 5 (67.4 ps)
     - 1 (60.8 ps)
   * - pins over 320 ps of slew at SS
     - 98
     - 160
   * - clock check at SS: insertion / register skew / macro offset (ps)
     - 413.8 / 104.3 / 52.7
     - 425.5 / 104.7 / 68.9
   * - IR drop, VDD / VSS
     - 1.20% / 0.68%
     - 1.23% / 0.65%
   * - standard-cell area (um2) / placed cells
     - 7,234 / 47,896
     - 7,299 / 48,759

Not checked
===========

The ``notch`` steps that follow in ``make signoff`` were stopped before
they ran. On route_12's base the revision's locked legalization left 16 of
the strip's 6,004 cells without a site (DPL-0036, after 54 minutes).
