========
route_17
========

The base revision with the global route reading the constraints again on
its own wires before its repair (commit 5aa9413), after route_16's hold
misses at the input ports. It ran at commit 5aa9413 in a checkout of its
own with run route_16's databases up to the tree stage, whose stage stamps
showed unchanged inputs; the global route and everything after it ran
anew: ``make signoff JOBS=12 SIGNOFF_ARGS=--record``. Timing rests on the
typical-only SRAM views, so every timing figure is an estimate.

::

  [INFO FLW-0111] global route before repair: setup -417.6 ps, hold -51.3 ps
  [INFO RSZ-0038] Inserted 255 buffers in 152 nets.
  [INFO FLW-0112] global route after repair: setup 12.6 ps, hold 15.0 ps

The worst slacks before the repair equal route_16's, so the port budgets
read again did not move them; those paths were not read. The hold mending took ten rounds. The detailed router reached
no violation after iteration 13, in 23 minutes at 14 threads. The ECO
stage took setup from -2.3 to +5.4 ps with 23 swaps, and found hold met
at both corners (+3.5 ps at the fast corner).

.. image:: route_17.png
   :width: 320

Sign-off
========

::

  SIGNOFF OPEN emmet_fcc (not signed off): 25 passed; open: clocks, electrical, goals

.. list-table::
   :header-rows: 1

   * - figure
     - route_16
     - route_17
   * - router violations, DRC markers, LVS shorts
     - 0, 0, 0
     - 0, 0, 0
   * - setup at SS (ps)
     - +2.5
     - +5.4
   * - hold at FF (ps)
     - -1.9 (12 endpoints)
     - +3.5
   * - slew pins over, SS / TT / FF
     - 0 / 0 / 8
     - 0 / 0 / 10
   * - port skew at SS (ps, limit 45.45)
     - 40.1
     - 39.7
   * - worst clock pin slew at TT (ps, limit 60)
     - 58.2
     - 101.2 (1 pin)
   * - clock check at SS: insertion, register skew, macro offset (ps)
     - 388.1, 103.6, 27.7
     - 388.6, 103.9, 30.6
   * - IR drop, VDD
     - 1.30%
     - 1.31%
   * - placed cells, utilization
     - 46,925, 61.90%
     - 47,391, 61.99%
   * - power (estimate)
     - 119.5 mW
     - 119.5 mW

Slack, routing, LVS, DRC and IR drop passed. Three items stay open:

* One clock pin, ``table_entries.entry_open[29]/CLK``, reached 101.2 ps at
  TT; in route_16 every clock pin was under 58.2 ps. That register sits in
  the west part, on the leaf net ``clknet_6_1__leaf_clk_regs``, whose
  BUFx24 stands at (53.0, 68.3) um, as in route_14, and drives seven
  registers over x 1.9 to 56.3 um and y 4.1 to 79.9 um; the tree stage's
  leaf move (more than 30 um from the registers' centre) left it there.
  Its route in this run was not read.
* Ten scan enable pins are over the slew limit at the fast corner only, the
  worst ``lookup.stage2_valid/SE`` at 326.9 ps against 320 ps. They hang on
  ``net11345``, a BUFx10 of the fastest flavour with 54 loads up to
  59.2 um away, which the ECO stage's flavour swaps cannot mend. Nets of
  this span need a buffer or a split at the global route.
* The die area goal (``signoff/pending``).

The clock check met insertion at SS and the macro offset at every corner;
register skew (103.9, 94.8 and 93.1 ps against 91 ps) and insertion at TT
and FF (319.3 and 286.8 ps against 310 and 260 ps) stayed over their
targets. The run was stopped after the base's sign-off. Not checked in
this run: views, and the notch revision.
