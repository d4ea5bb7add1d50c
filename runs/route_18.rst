========
route_18
========

The base revision from a fresh checkout with an empty build folder at
commit fcad6a7: registers on trunk nets of the tree get a leaf buffer of
their own, and the scan enable tree is split to 24 loads a net at the
global route. ``make signoff JOBS=12 SIGNOFF_ARGS=--record``, thread counts
as committed (placement, tree and global route 8, detailed route 14).
Timing rests on the typical-only SRAM views, so every timing figure is an
estimate.

::

  [INFO FLW-0099] 4 registers on trunk nets of clk given a leaf buffer of their own
  [INFO FLW-0098] 28 leaf buffers of clk moved to the centre of their flops
  [INFO FLW-0154] scan enable tree: 594 nets, at most 24 loads, 465 other nets held, 2 buffers of its own splits
  [INFO FLW-0111] global route before repair: setup -493.5 ps, hold -28.3 ps
  [INFO FLW-0112] global route after repair: setup -6.2 ps, hold 12.1 ps
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0146] ECO before: slow setup -54.3 ps / -3427.9 ps / 149, ...
  [INFO FLW-0146] ECO after: slow setup -4.1 ps / -4.1 ps / 1, ...

The detailed router reached no violation at iteration 11, in 24 minutes
at 14 threads. The whole flow to GDS took 43 minutes.

.. image:: route_18.png
   :width: 320

Sign-off
========

::

  SIGNOFF FAIL emmet_fcc (not signed off): 24 passed; failed: slack, clocks; open: electrical, goals

The clocks check failed only because its pending row had nothing left to
excuse: every clock pin passed (worst 41.6 ps at TT against 60 ps) and the
port skew was 29.6 ps against 45.45 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - route_17
     - route_18
   * - router violations, DRC markers, LVS shorts
     - 0, 0, 0
     - 0, 0, 0
   * - setup at SS (ps)
     - +5.4
     - -4.1 (1 endpoint)
   * - hold at FF (ps)
     - +3.5
     - +1.3
   * - slew pins over, SS / TT / FF
     - 0 / 0 / 10
     - 6 / 6 / 14
   * - port skew at SS (ps, limit 45.45)
     - 39.7
     - 29.6
   * - worst clock pin slew at TT (ps, limit 60)
     - 101.2 (1 pin)
     - 41.6
   * - clock check: insertion SS / TT / FF (ps)
     - 388.6 / 319.3 / 286.8
     - 380.3 / 309.1 / 274.7
   * - clock check: register skew SS / TT / FF (ps, target 91)
     - 103.9 / 94.8 / 93.1
     - 77.4 / 70.7 / 69.8
   * - IR drop, VDD
     - 1.31%
     - 1.18%
   * - placed cells, utilization
     - 47,391, 61.99%
     - 47,378, 62.00%

Two new misses
==============

The worst setup path runs from ``control.counter[7].count[0]`` to
``count[31]`` through eleven OR gates, the carry of a 32-bit increment
that synthesis mapped as a chain, every cell of it already SLVT::

     6    4.96  0.0549  0.0673  0.3870 v control.counter[7].count[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)
     5   14.91  0.1312  0.1001  0.4872 v _52043_/Y (OR5x1_ASAP7_75t_SL)
     ...
     2    1.62  0.0245  0.0346  1.1283 v _52054_/Y (OR3x1_ASAP7_75t_SL)
     1    0.69  0.0124  0.0296  1.1579 ^ _64413_/Y (XNOR2x2_ASAP7_75t_SL)
     1    0.61  0.0191  0.0181  1.1760 ^ _64414_/Y (AND2x2_ASAP7_75t_SL)
                                  -0.0041   slack (VIOLATED)

The capturing register was LVT, whose setup time at SS is 25.8 ps against
21.4 ps in SLVT, but the ECO stage only swapped the cells that drive the
path. With that register a candidate too (commit b439f78), the ECO stage on
this run's routed database took the path to -0.9 ps and no further, so the
counters' upper half now steps on a registered all-ones flag of the lower
half (``rtl/control_registers.sv``). An induction proof with yosys
(``sat -tempinduct``, length 1) on a copy of the counter's logic showed it
equal to a 32-bit increment after every edge, and failed when the flag's
constant was changed.

Six pins at SS and TT and fourteen at FF are over the slew limit, all but
two on ``net8284`` (``place8285``, a BUFx10 with 49 loads on 155 um of
wire, 104 um of it on M2 to M4), worst ``_66838_/B`` at 335.7 ps at FF.
The net was unchanged from placement on. A new global route of this run's
database read that pin at 178 ps, and the extraction 332 ps: the routed
M3 and M4 wires have 1.72 and 1.64 times the platform's resistance
(``scripts/analysis/layer_rc_ratio.py`` over the 5,587 nets of 30 um and
more), so a wire-dominated slew comes out about twice the estimate, and
the 25% margin of the slew repair does not cover it. The other two pins
hang on a BUFx3 with 220 um to its two loads (244 ps estimated, 338 ps
extracted). The global route's slew repair now times the wires with the
platform's values scaled by these ratios (commit 674a3e3).

The die area goal stays open (``signoff/pending``). The clock check met
insertion at SS and TT and register skew at every corner, and missed
insertion at FF (274.7 ps against 260 ps). The project's own scripts
passed: four-state reset check, chain flush (eight chains), utilization
and SLVT share (60.2%, 15.5%), floorplan (starting utilization 49.9%).
The run was stopped after the base's sign-off, in the notch revision's
global route. Not checked in this run: views, and the notch revision.
