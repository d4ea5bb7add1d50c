========
route_19
========

The base revision from a fresh checkout with an empty build folder at
commit 212438f, after route_18's two misses: the event counters' upper
half steps on a registered flag of the lower half, the global route's slew
repair times the wires with the platform's layer values scaled to the
extraction, and the ECO stage may swap the register that captures a
failing setup path. ``make signoff JOBS=12 SIGNOFF_ARGS=--record``, thread
counts as committed. Timing rests on the typical-only SRAM views, so every
timing figure is an estimate.

::

  [INFO FLW-0098] 45 leaf buffers of clk moved to the centre of their flops
  [INFO FLW-0099] 2 registers on trunk nets of clk given a leaf buffer of their own
  [INFO FLW-0077] clk at slow: registers from -33.8 to 37.9 ps off the mean
  [INFO FLW-0111] global route before repair: setup -229.4 ps, hold -40.0 ps
  [INFO FLW-0156] slew repair on scaled wires: 1675 pins over the limit before
  [INFO RSZ-0038] Inserted 516 buffers in 294 nets.
  [INFO FLW-0112] global route after repair: setup 8.7 ps, hold 15.0 ps
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0146] ECO before: slow setup -28.1 ps / -125.3 ps / 9, hold 35.8 ps / 0.0 ps / 0, slew over at 0 pins; fast ... hold 2.3 ps ..., slew over at 0 pins
  [INFO FLW-0146] ECO after: slow setup 1.8 ps / 0.0 ps / 0, ...

The slew repair on the scaled wires put in 516 buffers on 294 nets, against
252 on 141 nets in route_18, and the extraction found no pin over the slew
limit at either corner before the ECO stage. Six rounds of hold mending
added 1,652 buffers. The detailed router reached no violation at iteration
9, in 24 minutes at 14 threads, and the flow to GDS took 44 minutes. The
counters' carry left the worst paths: the ECO stage started from -28.1 ps
at nine endpoints and swapped 56 cells to reach +1.8 ps.

.. image:: route_19.png
   :width: 320

Sign-off
========

::

  SIGNOFF FAIL emmet_fcc (not signed off): 25 passed; failed: electrical; open: clocks, goals

The electrical check failed only because its pending row had nothing left
to excuse: no pin was over a slew, capacitance or fanout limit in either
mode at any corner.

.. list-table::
   :header-rows: 1

   * - figure
     - route_18
     - route_19
   * - router violations, DRC markers, LVS shorts
     - 0, 0, 0
     - 0, 0, 0
   * - setup at SS (ps)
     - -4.1 (1 endpoint)
     - +1.8
   * - hold at FF (ps)
     - +1.3
     - +2.3
   * - slew pins over, SS / TT / FF
     - 6 / 6 / 14
     - 0 / 0 / 0
   * - port skew at SS (ps, limit 45.45)
     - 29.6
     - 53.4 (59 of 804 port registers over)
   * - worst clock pin slew at TT (ps, limit 60)
     - 41.6
     - 67.8 (2 of 7,968 pins)
   * - clock check: insertion SS / TT / FF (ps)
     - 380.3 / 309.1 / 274.7
     - 384.8 / 315.2 / 281.7
   * - clock check: register skew SS / TT / FF (ps, target 91)
     - 77.4 / 70.7 / 69.8
     - 101.2 / 95.9 / 94.3
   * - IR drop, VDD / VSS
     - 1.18% / `-`
     - 1.32% / 1.28%
   * - placed cells, utilization
     - 47,378, 62.00%
     - 47,756, 62.19%
   * - SLVT share (ECO stage's count)
     - 15.52%
     - 18.76%

What failed
===========

The tree of this placement failed where route_18's passed, on two long
clock wires that the tree stage's placement estimate read short.

The latest port registers are the fill register's in the far west, on the
tree of the gate ``fill.fill_gate``. At SS ``fill.fill_record[243]`` is
clocked at 358.7 ps against a mean of 305.2 ps, and 59 of the 804 port
registers lie more than 45.45 ps from the mean. Its branch runs from the
gate at (65.7, 107.9) um to ``clkbuf_3_0_0_fill.fill_clock`` at
(37.5, 102.7) um, whose net carries five leaf buffers up to 84 um away, and
the leaf buffer at (3.5, 152.4) um sees its edge 63 ps after that buffer's
input, with 91.7 ps of slew. At the tree stage, on the placement estimate,
every register lay within -33.8 and +37.9 ps of the mean.

The two clock pins over 60 ps at TT hang on
``clknet_3_6_0_lookup.stage2_clock``, a net of the gate
``lookup.stage2_gate`` whose BUFx24 at (61.5, 100.3) um drives seven
registers directly, ``lookup.stage2_slot[6]`` 86 um away at
(63.6, 186.4) um (67.8 ps). The net feeds no buffer, so the rule for
registers on trunk nets (FLW-0099) does not reach it, and the leaf move
(FLW-0098) does not help a register that far from its net's centre. Both
figures were read with ``openroad`` on the final database and the
sign-off's SPEF.

Neither net detours. ``clknet_3_0_0_fill.fill_clock`` has 90.9 um of wire
(36.6 um on M4, 38.1 um on M5, 15.0 um on M7) over a box of 36.2 x 53.5 um,
and ``clknet_3_6_0_lookup.stage2_clock`` 124.7 um (95.4 um on M5) over
7.2 x 113.1 um. The tree stage times clock wires with the platform's M5
values (``set_wire_rc -clock -layer M5``), while the routed M4 and M5 wires
of route_18 had 1.64 and 1.30 times that resistance and 1.17 and 1.22
times the capacitance, so the longest hops of the tree read short there,
and the more so the longer they are. ``scripts/analysis/clock_tree.tcl``
on this run's databases at SS puts the fill register's latest port
register at these offsets from the mean::

  tree stage's model (M5 values)         final database   +28.6 ps, 0 port registers over 45.5 ps
  M5 values times 1.30 and 1.22          final database   +47.1 ps, 11 over
  M5 values times 1.30 and 1.22          tree database    +47.4 ps, 11 over
  extraction (sign-off SS SPEF)          final database   +58.1 ps, 80 over

The script counts 790 port registers (sign-off 804, 59 over). The scaled
model reads two thirds of the gap already on the tree stage's database, where the stock model saw no port register outside. Not tried: the tree stage on clock
wires scaled to the extraction, and a leaf buffer for a register far from
the driver of a gated leaf net (in route_18, registers up to 72.8 um from
theirs stayed under 60 ps).

The clock check (``scripts/check_clock.tcl``) missed register skew at
every corner (101.2, 95.9 and 94.3 ps against 91 ps) and insertion at TT
and FF (315.2 and 281.7 ps against 310 and 260 ps). The die area goal
stays open (``signoff/pending``).

The project's own scripts passed: four-state reset check, chain flush of
eight chains (7,956 scan flops), utilization and SLVT share (60.8% and
18.8% on the final database), and the floorplan (starting utilization
50.1%). After the base's sign-off the notch revision's repair step stopped
at its input stamp, on the spaces in the new setting (fixed in commit
aef6827), so the revision was not built in this run. Not checked in this
run: the notch revision. The views were built afterwards from this run's
databases.
