========
route_15
========

The base revision with the notch's routing obstructions on horizontal
layers one pitch past the notch's east-west edge (commit f9fe34d), after
route_14's last two router violations, an M5 landing of a via on the last
M6 track below that edge. It ran in a fresh checkout at commit f9fe34d
with an empty build folder: ``make signoff JOBS=12 SIGNOFF_ARGS=--record``,
the same thread counts as route_14. Timing rests on the typical-only SRAM
views, so every timing figure is an estimate.

Synthesis to the tree stage gave route_14's databases. The global route
read a worse setup before its repair, and passed the gate::

  [INFO FLW-0111] global route before repair: setup -129.7 ps, hold -50.7 ps
  [INFO FLW-0112] global route after repair: setup 11.2 ps, hold 15.0 ps

The detailed router reached no violation after iteration 14, in 25
minutes at 14 threads (35,586 after iteration 0, 78 after iteration 6, 27
after iteration 11, 1 after iteration 12). The ECO stage took setup from
-86.6 to +0.9 ps with 107 swaps in four passes.

.. image:: route_15.png
   :width: 320

Sign-off
========

::

  SIGNOFF FAIL emmet_fcc (not signed off): 22 passed; failed: routing, lvs, slack;
  open: clocks, electrical, goals

``routing``, ``lvs`` and ``slack`` failed only on pending rows that no
longer matched anything: sign-off found no router violation, no short or
open, and setup and hold passed in every mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - route_14
     - route_15
   * - router violations in sign-off
     - 1
     - 0
   * - DRC markers
     - 0
     - 0
   * - LVS shorts and opens
     - 0
     - 0
   * - setup at SS (ps)
     - -0.8
     - +0.9
   * - hold at FF (ps)
     - +1.0
     - +5.1
   * - slew pins over, SS / TT / FF
     - 0 / 0 / 0
     - 68 / 67 / 68
   * - port skew at SS (ps, limit 45.45)
     - 46.5 (6 registers)
     - 45.6 (1 register)
   * - clock pin slew at TT (ps, limit 60)
     - 69.4 (2 pins)
     - 69.1 (12 pins)
   * - IR drop, VDD
     - 1.23%
     - 1.22%
   * - placed cells, utilization
     - 49,065, 62.23%
     - 48,766, 62.18%

Every pin over its slew limit is a load of one net, ``net10827``, which
the placement's repair gave a BUFx10 and 115 loads over about 15 um. Its
extracted wire to the farthest buffer, ``place10826``, took 150 ps at the
slow corner, and the slew there was 453 ps::

  place10828/Y (BUFx10_ASAP7_75t_SL)   slew  53.0   delay  60.5
  place10826/A (BUFx6f_ASAP7_75t_SL)   slew 452.6   delay 150.3

The net's total wire capacitance and resistance were route_14's, where the
same pin read 291 ps, so this run's wire took a more resistive path to
that buffer. Its driver was already of the fastest flavour, so the ECO
stage's slew pass could not mend it. From commit 9f011c1 the global
route's repair splits nets of more than 64 loads (``GRT_MAX_FANOUT``).

The tree stage's clock check read 413.3 / 103.3 / 50.5 ps at SS
(insertion, register skew, macro offset), against route_14's 425.1 /
105.1 / 68.0 ps, as the route around the east data macros' feed changed.
The worst clock pin at TT was ``lookup.stage2_flow_id[10]``, on a leaf
buffer 87 um from its farthest register (``runs/clock_5.rst``).

After the base's sign-off the run went on to the notch revision and was
stopped. Not checked in this run: views, and the notch revision.
