========
route_16
========

The base revision with the tree of run ``clock_5`` (SLVT buffers and
gates, macro feed copies, leaf buffers moved to their registers' centre,
tree buffers held through the global route's repair) and the global
route's fanout limit of 64 (``GRT_MAX_FANOUT``), after route_15's 115-load
net over the slew limit. It ran at commit c051f58 in a checkout of its own
with run route_15's synthesis, floorplan and placement databases, whose
stage stamps showed unchanged inputs; the tree stage and everything after
it ran anew: ``make signoff JOBS=12 SIGNOFF_ARGS=--record``. Timing rests
on the typical-only SRAM views, so every timing figure is an estimate.

Tree and global route
=====================

::

  [INFO FLW-0087] 19 delay buffers taken out of clk: ...
  [INFO FLW-0088] macros from -2.2 to 25.2 ps off the registers' mean at the slow corner
  [INFO FLW-0077] clk at slow: registers from -35.7 to 41.4 ps off the mean
  [INFO RSZ-0038] Inserted 114 buffers in 62 nets.
  [INFO FLW-0111] global route before repair: setup -417.6 ps, hold -51.3 ps
  [INFO FLW-0112] global route after repair: setup 9.6 ps, hold 14.8 ps

The 114 buffers split the nets over the fanout limit, before the global
route. The worst setup before the repair was not traced; its port
budgets still counted from the register that the tree stage chose as
nearest the mean on placement wires.
The detailed router reached no violation after iteration 8, in 20
minutes at 14 threads.

.. image:: route_16.png
   :width: 320

ECO stage and sign-off
======================

The ECO stage took setup from -33.7 to +2.5 ps with 194 swaps to faster
flavours and hold at the fast corner from -4.2 to -1.9 ps with 39 swaps to
slower ones, after which no cell on the failing hold paths had a slower
flavour::

  SIGNOFF FAIL emmet_fcc (not signed off): 23 passed; failed: routing, clocks,
  electrical; open: slack, goals

``routing`` and ``clocks`` failed only on pending rows that no longer
matched anything. Port skew and clock pin slew passed for the first time.

.. list-table::
   :header-rows: 1

   * - figure
     - route_15
     - route_16
   * - router violations in sign-off
     - 0
     - 0
   * - setup at SS (ps)
     - +0.9
     - +2.5
   * - hold at FF (ps)
     - +5.1
     - -1.9 (12 endpoints)
   * - slew pins over, SS / TT / FF
     - 68 / 67 / 68
     - 0 / 0 / 8
   * - port skew at SS (ps, limit 45.45)
     - 45.6
     - 40.1
   * - worst clock pin slew at TT (ps, limit 60)
     - 69.1 (12 pins over)
     - 58.2
   * - clock check at SS: insertion, register skew, macro offset (ps)
     - 413.3, 103.3, 50.5
     - 388.1, 103.6, 27.7
   * - IR drop, VDD
     - 1.22%
     - 1.30%
   * - placed cells, utilization
     - 48,766, 62.18%
     - 46,925, 61.90%
   * - SLVT share (ECO stage's count)
     - 12.11%
     - 16.21%

The hold misses are input port paths, ``axi_rdata[205]`` to
``fill.fill_record[205]`` the worst, and ``lookup_flow_id`` to the lookup
input registers. The global route's hold repair left them +14.8 ps on its
own wires, against port budgets that still counted from the tree stage's
reference register, which run clock_5 found 18 ps after the mean on the
global route. From commit 5aa9413 the global route reads the constraints
again on its own wires before the repair. The 8 slew pins are loads of
``net8284``, a BUFx10 of the fastest flavour with 49 loads up to 46.5 um
away, 322.7 ps against 320 ps at the fast corner only.

The clock check met insertion and macro offset at SS and the macro offset
at every corner; register skew (103.6, 94.6 and 92.1 ps against 91 ps) and
insertion at TT and FF (318.8 and 286.2 ps against 310 and 260 ps) stayed
over their targets. The run was stopped after the base's sign-off. Not
checked in this run: views, and the notch revision.
