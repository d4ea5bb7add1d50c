========
route_23
========

The base revision at commit 14e12de, the first routed layout of the mended
register crossings: the data row east of the inner corner held to 25% in
global placement (FLW-0162, run :doc:`place_23`). ``make signoff JOBS=8
SIGNOFF_ARGS=--record``, thread counts as committed, in a checkout whose
build folder held route_22's synthesis and floorplan results; the stage
stamps found their inputs unchanged by content, so those stages were kept
and every later stage ran. Timing rests on the typical-only SRAM views, so
every timing figure is an estimate.

::

  [INFO FLW-0162] channels east of the inner corner: 108.16 4.22 197.64 88.56 um at most 25% full for global placement
  [INFO FLW-0158] 61 far leaf buffers of clk fed one buffer up, port registers within 43.5 ps of the mean (45.5 before) on scaled wires
  [INFO FLW-0077] clk at slow: registers from -35.2 to 48.7 ps off the mean
  [INFO RSZ-0032] Inserted 2723 hold buffers.
  Total          2921805       1060671           36.30%             0 /  0 /  0
  [INFO FLW-0111] global route before repair: setup -91.9 ps, hold -24.9 ps
  [INFO FLW-0156] slew repair on scaled wires: 818 pins over the limit before
  [INFO RSZ-0038] Inserted 282 buffers in 158 nets.
  [INFO FLW-0112] global route after repair: setup 37.0 ps, hold 15.0 ps
  route gate: overflow 0, 0 routes ended congested, setup 37.0 ps (bar -45.45 ps), hold 15.0 ps
  [INFO FLW-0146] ECO before: slow setup -7.8 ps / -52.4 ps / 14, hold 29.7 ps / 0.0 ps / 0, slew over at 16 pins; fast ... hold 5.9 ps / 0.0 ps / 0, slew over at 0 pins
  [INFO FLW-0146] ECO after: slow setup 10.5 ps / 0.0 ps / 0, hold 29.7 ps / 0.0 ps / 0, slew over at 5 pins; fast ... hold 5.9 ps / 0.0 ps / 0, slew over at 0 pins

The global route converged after 6 extra iterations with no trunk rule
dropped, and every incremental route of its repair ended without
overflow; before repair the worst setup path was -91.9 ps, against
-398.5 ps in route_22 and -229.4 ps in route_19. Hold mending took five
rounds (772, 258, 46 and 12 buffers). The detailed router went from 36,937
violations after iteration 0 to none after iteration 14 (10,751 after
iteration 2, 48 after 8, 5 after 13), in 4,169 s at 14 threads, part of
them beside a CI run. The ECO stage's swaps took setup at the slow corner
from -7.8 ps (14 endpoints) to +10.5 ps, and left five pins over the slow
corner's slew limit, all on the net of ``control.counter[3].count[17]``,
a scan flip-flop of the fastest flavour and the weakest drive (SDFHx1,
four loads up to 29.4 um away; worst ``_52578_/A`` 351.6 ps against
320 ps), which no swap within a footprint can mend.

.. image:: route_23.png
   :width: 320

Sign-off
========

::

  SIGNOFF FAIL emmet_fcc (not signed off): 24 passed; failed: crossings, electrical; open: clocks, goals

.. list-table::
   :header-rows: 1

   * - figure
     - route_19 (RTL before the mend)
     - route_23
   * - setup at SS, hold at FF (ps)
     - +1.8, +2.3
     - +10.5, +5.9
   * - slew pins over at SS / TT / FF
     - 0 / 0 / 0
     - 5 / 0 / 0 (one net)
   * - port skew at SS (ps, limit 45.45)
     - 53.4 (59 of 804 over)
     - 33.2 (0 of 804 over)
   * - worst clock pin slew at TT (ps, limit 60)
     - 67.8 (2 of 7,968 pins)
     - 61.5 (1 of 8,028 pins)
   * - clock check: insertion SS / TT / FF (ps)
     - 384.8 / 315.2 / 281.7
     - 410.6 / 337.2 / 300.9
   * - clock check: register skew SS / TT / FF (ps, target 91)
     - 101.2 / 95.9 / 94.3
     - 111.7 / 102.7 / 98.3
   * - cell area (um2), power (mW)
     - 7,321, `-`
     - 7,281, 119.3

- crossings failed on the project's configuration: its synchronizer entry
  named ``bridge.enable*``, which also took the enabled base copy's 59
  crossings as synchronizers, whose first stage must feed one flip-flop.
  With the exact name (commit 1af0bd9) ``signoff run --only crossings`` on
  this database passed all seven items.
- electrical failed on the five pins above, in both modes.
- clocks: port skew passed at every corner (the far leaves fed one buffer
  up, FLW-0158); the clock slew at ``table_entries.lookup_match[7]/CLK``
  was 61.5 ps at TT, the one register of the miss table's search clock
  leaf net ``clknet_4_4__leaf_table_entries.search_clock`` that lies at
  y 87.9 um while its driver (a BUFx24) and its six other registers lie at
  y 6.6 to 14.7 um.
- gatesim passed all 24 items on the final netlist, among them
  ``test=reg_reset`` and ``test=core_reset``; lvs, drc, ir, power, slack,
  routing and the rest passed.

The notch revision's build on this base was stopped in its placement, to
free the machine for the slew pins' ECO. The sign-off above ran before the
configuration's crossing pattern was mended; the run's record in
``runs/signoff.csv`` comes from ``signoff run --record`` on this database
at the commit that mended it (section below).

Sign-off at 6bd257e
===================

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` again in the same build
folder at commit 6bd257e, whose flow files are those of 14e12de (every
stage stamp found its inputs unchanged), with the crossing pattern mended
and the open items in ``signoff/pending``. ``runs/signoff.csv`` is this
run's record. The notch revision's build was stopped in its placement.

::

  PASS  crossings    7 of 7 items passed, 124 s
  OPEN  electrical   11 of 13 items passed, 254 s
  OPEN  clocks       14 of 16 items passed, 1103 s
  SIGNOFF OPEN emmet_fcc (not signed off): 25 passed; open: clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossings check took the enabled base copy's 59 crossings as
qualified data, the read data's 32 and the request address's 8 likewise,
and ENABLE's 3 as synchronizers. Slack, electrical and clock figures are
those of the table above (same database). IR drop 0.75% on VDD and 0.90%
on VSS, power 119.3 mW on the workload test at TT (estimates), mutants 29
of 30 and controls 20 of 20, coverage 100% of 481 lines and 173 branches.
