========
route_24
========

The base revision at commit 46218ad, laid out anew from placement: the
strip along the south edge below the data row held to 50% in global
placement (FLW-0164), and the tree stage of run :doc:`clock_8`'s tree E
(the builder's branch points free to fall on the macros, far branch
buffers moved to their loads, FLW-0169; a register over 55 um from its
leaf buffer given its own). ``make signoff JOBS=8 SIGNOFF_ARGS=--record``,
thread counts as committed, in a build folder whose synthesis and
floorplan results were route_23's and whose placement was made at the
same inputs in a trial copy; the stage stamps kept those three stages and
every later one ran. The ECO stage and everything after it ran again at
commit 79a5b7f (ECO margins) in a copy whose earlier stages the stamps
kept, and sign-off last at 5b94bf8 (pending rows), whose flow files are
those of 79a5b7f. Timing rests on the typical-only SRAM views, so every
timing figure is an estimate.

::

  [INFO FLW-0164] strip along the south edge: 35.07 1.08 197.64 4.22 um at most 50% full for global placement
  [INFO FLW-0099] 9 registers on trunk nets of clk or far from their leaf buffer given a leaf buffer of their own (5 of them on leaf nets)
  [INFO FLW-0169] 6 of 11 branch buffers of clk far from their loads moved to them: ...
  [INFO FLW-0158] 0 far leaf buffers of clk fed one buffer up, port registers within 52.1 ps of the mean (52.1 before) on scaled wires:
  [INFO FLW-0077] clk at slow: registers from -29.5 to 47.2 ps off the mean
  [INFO FLW-0111] global route before repair: setup -253.1 ps, hold -32.7 ps
  [INFO FLW-0156] slew repair on scaled wires: 947 pins over the limit before
  [INFO FLW-0112] global route after repair: setup 11.9 ps, hold 15.0 ps
  route gate: overflow 0, 0 routes ended congested, setup 11.9 ps (bar -45.45 ps), hold 15.0 ps

Placement: a one-iteration global route of the placement overflowed by 7
(route_23's placement: 18). The strip's rows between x 40 and 140 um were
31 to 41% full after placement and 46 to 70% after the global route's
repair, against 67 to 79% and 90 to 94% in route_23 (standard-cell area whose
centre lies below y 3.12 um, in bins of 20 um, counted on the databases).
``control.counter[3].count[17]`` now stands at (27.0, 7.3) um with its four
loads within 1.2 um.

Tree stage (18 min at 8 threads): the tree's hold repair stopped at
-28.7 ps on scan inputs whose chain runs from an early miss-table register
to a late fill register, and the global route's hold mending took them to
+15.0 ps in four rounds (1,008, 259, 22 and 1 buffers). The global route
converged after 4 extra iterations. The worst path at global route after
repair ran from ``result_ready`` to ``buffer.result_record[72]``, whose
clock came 53 ps before the port budget's reference on the global route's
wires.

Detailed route: 38,476 violations after iteration 0, 11,709 after 1, 27
after 8, 5 after 10, 1 after 13 to 15, none after iteration 16, in 56 min
at 14 threads.

ECO stage at 46218ad (margin 0): setup -82.0 ps at SS (55 endpoints) to
+1.3 ps, hold +3.0 ps at FF, 269 cells swapped faster, no slew pin over
its limit before or after. At 79a5b7f (ECO_SETUP_MARGIN 15 ps,
ECO_HOLD_MARGIN 8 ps), on the same routed database:

::

  [INFO FLW-0146] ECO before: slow setup -82.0 ps / -626.2 ps / 55, hold 35.7 ps / 0.0 ps / 0, slew over at 0 pins; fast setup 188.7 ps / 0.0 ps / 0, hold 3.0 ps / 0.0 ps / 0, slew over at 0 pins
  [INFO FLW-0147] ECO setup pass 1: 1297 cells faster ... slow setup 0.5 ps
  [INFO FLW-0147] ECO setup pass 2: 19 cells faster ... slow setup 7.4 ps
  [INFO FLW-0147] ECO setup pass 3: 7 cells faster ... slow setup 12.9 ps
  [INFO FLW-0149] ECO hold pass 1: 7 cells slower ... fast ... hold 8.6 ps
  [INFO FLW-0148] ECO: 7489 of 49628 cells in the fastest flavour, 15.09% (at most 32%)
  [INFO FLW-0146] ECO after: slow setup 12.9 ps / 0.0 ps / 0, hold 24.1 ps / 0.0 ps / 0, slew over at 0 pins; fast setup 188.7 ps / 0.0 ps / 0, hold 8.6 ps / 0.0 ps / 0, slew over at 0 pins

.. image:: route_24.png
   :width: 320

Clock check
===========

``make check-clock`` (``scripts/check_clock.tcl`` on the final database
and sign-off's parasitics), the same at 46218ad and at 79a5b7f:

::

  clk at SS: 7862 registers from 269.6 to 352.3 ps, mean 302.3 ps; 16 macros from 298.9 to 345.7 ps
  clk at TT: 7862 registers from 207.7 to 285.5 ps, mean 239.7 ps; 16 macros from 232.5 to 277.9 ps
  clk at FF: 7862 registers from 177.1 to 253.5 ps, mean 209.3 ps; 16 macros from 199.4 to 244.7 ps

Every figure meets its target: insertion 352.3 / 285.5 / 253.5 ps against
400 / 310 / 260 ps, register skew 82.7 / 77.8 / 76.4 ps against 91 ps,
macro offset 43.4 / 38.2 / 35.5 ps against 45 ps.

Sign-off at 5b94bf8
===================

``signoff run signoff/emmet_fcc.toml -j 8 --record`` on the build of
79a5b7f; ``runs/signoff.csv`` is this run's record.

::

  SIGNOFF OPEN emmet_fcc (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off of the same database at 79a5b7f, and that of the margin-0
ECO at 46218ad, failed clocks and electrical only because their pending
rows had nothing left to hold ("nothing fails under the pending row ...:
remove the row"); 5b94bf8 takes those rows off.

.. list-table::
   :header-rows: 1

   * - figure
     - route_19
     - route_23
     - route_24
   * - setup at SS, hold at FF (ps)
     - +1.8, +2.3
     - +10.5, +5.9
     - +12.9, +8.6
   * - slew pins over at SS / TT / FF
     - 0 / 0 / 0
     - 5 / 0 / 0
     - 0 / 0 / 0 (worst 297.8 ps at SS)
   * - port skew at SS (ps, limit 45.45)
     - 53.4
     - 33.2
     - 39.8 (``buffer.result_hit``, late)
   * - worst clock pin slew at TT (ps, limit 60)
     - 67.8
     - 61.5
     - 35.0
   * - clock check: insertion SS / TT / FF (ps)
     - 384.8 / 315.2 / 281.7
     - 410.6 / 337.2 / 300.9
     - 352.3 / 285.5 / 253.5
   * - clock check: register skew SS / TT / FF (ps, target 91)
     - 101.2 / 95.9 / 94.3
     - 111.7 / 102.7 / 98.3
     - 82.7 / 77.8 / 76.4
   * - IR drop VDD / VSS (%)
     - `-`
     - 0.75 / 0.90
     - 0.91 / 1.34
   * - cells, cell area (um2), power (mW)
     - `-`, 7,321, `-`
     - 47,915, 7,281, 119.3
     - 49,628, 7,415, 119.6

Port skew is 6.6 ps worse than route_23's, though within its limit: the
latest port register is ``buffer.result_hit`` at 39.8 ps after the mean at
SS (38.1 at TT, 38.3 at FF), on the free tree, whose own spread the tree
stage does not narrow (92 ps on the scaled wires, run :doc:`clock_8`). The
tree's cells are of the fastest flavour already, so the ECO stage cannot
make that register earlier. gatesim passed all 24 items (``test=reg_reset``
and ``test=core_reset`` among them, on the synthesized and final
netlists); crossings 7 of 7, mutants 29 of 30 and controls 20 of 20,
coverage 100%, routing, DRC and LVS passed.

The ``notch`` revision: in ``make signoff`` at 79a5b7f its placement step
stopped with "invoked return outside of a proc" (the free-gap way's early
return, fixed in 9b920bf, after which that step alone ran to its end on
this base: 6,900 strip cells legalized). Its repair, routes and sign-off
were not run on this base.
