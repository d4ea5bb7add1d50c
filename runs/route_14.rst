========
route_14
========

The base revision with three changes after run route_13. The detailed
router may run up to iteration 30, since route_13's count was still falling
at iteration 12. The global route's slew repair keeps a margin of 25% for
the extraction (``GRT_SLEW_MARGIN``), since route_13's repair found 36 slew
violations there and sign-off 160 pins over the limit at the slow corner.
The ECO stage's sessions read the project's SDC after the extracted wires,
as sign-off does, so that the port budgets count from the same reference
register. It ran in a fresh checkout at commit aeb24f9 with an empty build
folder: ``make signoff JOBS=12 SIGNOFF_ARGS=--record``, the same thread
counts as route_13. Timing rests on the typical-only SRAM views, so every
timing figure is an estimate.

Slew repair
===========

::

  [INFO FLW-0111] global route before repair: setup -32.3 ps, hold -65.3 ps
  [INFO RSZ-0034] Found 115 slew violations.
  [INFO RSZ-0038] Inserted 167 buffers in 101 nets.
  [INFO FLW-0112] global route after repair: setup 17.2 ps, hold 15.0 ps

No pin was over its slew limit in the ECO stage's sessions or in sign-off,
at any corner or mode. The buffers took the placed cells from 48,759 to
49,065 and utilization from 60.64% to 62.23%.

Detailed route
==============

Iterations 0 to 30 took 26 minutes at 14 threads, with two helper jobs of
four threads beside them. The count was 39 after iteration 8, 5 after
iteration 10 and 2 from iteration 12 on. Both marks are one M5 spacing
violation of net ``_28806_`` at (113.6, 89.6) um against the notch::

  violation type: Metal Spacing
    srcs: obstruction: ... net:_28806_
    bbox = (113.6160, 89.5790) - (113.6400, 89.6400) on Layer M5

The net runs east on the last M6 track below the notch's south edge
(y 89.552 um) and turns down to M5 there. The via's M5 landing ends at
y 89.579 um, 61 nm from the notch, where M5 needs 72 nm beside a wide
shape. route_13's M5 mark at (133.9, 89.6) um is the same case. From
commit f9fe34d the routing obstructions of horizontal layers reach one
pitch past the notch's east-west edge (``flow/notch_blockage.tcl``), which
takes that M6 track out. route_13's four shorts did not come back.

.. image:: route_14.png
   :width: 320

ECO stage
=========

The stage's sessions now read what sign-off reads, and the stage took
setup from -34.9 to -0.8 ps with 138 swaps to faster flavours, where
sign-off also reads -0.8 ps::

  [INFO FLW-0146] ECO before: slow setup -34.9 ps / -1207.4 ps / 122, hold 25.0 ps / 0.0 ps / 0, ...
  [INFO FLW-0147] ECO setup pass 6: 2 cells faster ..., setup TNS gain 19.9 ps; slow setup -0.8 ps / -1.3 ps / 2, ...
  [INFO FLW-0148] ECO: 5865 of 49065 cells in the fastest flavour, 11.95% (at most 32%)

The sixth pass, the last that ``ECO_SETUP_PASSES`` allows, still gained
19.9 ps of TNS, so the limit stopped the stage.

Sign-off
========

::

  SIGNOFF FAIL emmet_fcc (not signed off): 22 passed; failed: lvs, electrical;
  open: routing, slack, clocks, goals

``lvs`` and ``electrical`` failed only because their pending rows no
longer matched anything: LVS found no short or open, and no pin was over
its slew limit.

.. list-table::
   :header-rows: 1

   * - figure
     - route_13
     - route_14
   * - router violations in sign-off
     - 7 (4 shorts)
     - 1 (M5 spacing at the notch)
   * - DRC markers
     - 0
     - 0
   * - LVS shorts
     - 4
     - 0
   * - setup at SS (ps)
     - -19.6 (7 endpoints)
     - -0.8 (2 endpoints)
   * - hold at FF (ps)
     - +2.9
     - +1.0
   * - slew pins over at SS
     - 160
     - 0
   * - port skew at SS (ps, limit 45.45)
     - 46.0 (6 registers)
     - 46.5 (6 registers)
   * - clock pin slew at TT (ps, limit 60)
     - 60.8 (1 pin)
     - 69.4 (2 pins)
   * - IR drop, VDD
     - 1.23%
     - 1.23%
   * - utilization
     - 60.64%
     - 62.23%

The worst setup path runs from ``fill.fill_entry[1]`` to
``fill.fill_select[121]``. The port skew is still the lookup input
registers' gated branch, 46.5 ps before the port registers' mean of
333.0 ps at SS. Of the two clock pins over 60 ps at TT, the worst,
``table_entries.entry_open[29]``, hangs on ``clkbuf_6_1__f_clk_regs``, a
BUFx24 at (53.0, 68.3) um in the channel between the data macros that
drives seven registers from x 1.9 to 56.3 um and y 4.1 to 79.9 um. The tree stage's clock check read 425.1 / 105.1 /
68.0 ps at SS (insertion, register skew, macro offset), as in route_13.

After the base's sign-off the run went on to the notch revision and was
stopped in the strip's locked legalization. Not checked in this run:
views, and the notch revision.
