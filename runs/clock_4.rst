=================================================
Run clock_4: the depth of the tree of ``clk``
=================================================

After run clock_3 the tree of ``clk`` passed its register skew and macro
offset targets on the global route but missed the insertion delay at every
corner (462.3, 350.9 and 292.5 ps against 400, 310 and 260), with the
earliest register already at 382.3 ps at SS. This run reads where that
delay goes, level by level, and tries a shallower tree.

The tree stage ran alone, as the flow's ``do-4_1_cts`` with the hooks and
4 threads, on run route_11's ``3_place.odb`` (commit bb47981), copied into
build folders of its own. The flow pins ``CTS_CORES`` at 8, so the full
flow's repairs may end elsewhere. The reference is clock_3's own database
(the flow at commit 817e592). Each database was routed globally by
``scripts/analysis/clock_route_spef.tcl`` (4 threads, 3 congestion
iterations) and each corner was timed on that SPEF in a session of its own
by ``scripts/check_clock.tcl`` and ``scripts/analysis/clock_tree.tcl``.
Every figure rests on the typical-only SRAM views and is an estimate.

Cause
=====

Arrivals at the inputs along the two latest paths of clock_3's tree, at SS
on its global route, in ps. The fill engine's gate sits below the gates'
tree and the free registers below the padded trunk::

  fill.fill_gate, latest register             free tree, latest register
    55.7  clkbuf_0_clk (slew 114 ps)            47.3  delaybuf_29_clk (slew 108 ps)
   106.8  delaybuf_27_clk                       95.0  delaybuf_30_clk
   137.7  delaybuf_28_clk                      127.2  delaybuf_32_clk
   170.4  clkbuf_2_3_0_clk                     157.2  delaybuf_33_clk
   205.1  delaybuf_10_clk                      186.9  delaybuf_34_clk
   236.4  clkbuf_3_6__f_clk                    215.8  clkbuf_regs_0_clk
   268.8  clkbuf_leaf_12_clk                   242.1  clkbuf_0_clk_regs
   304.7  fill.fill_gate.gate                  280.3  clkbuf_2_1_0_clk_regs
   336.0  clkbuf_0_fill.fill_clock             323.8  clkbuf_4_4_0_clk_regs
   379.7  clkbuf_3_5__f_fill.fill_clock        363.3  clkbuf_6_17__f_clk_regs
   432.3  clkbuf_leaf_28_fill.fill_clock       421.0  clkbuf_leaf_334_clk_regs
   459.6  register                             451.7  register

Each level takes 30 to 45 ps, and a long wire adds 10 to 20 ps more. Three
things come on top of the levels that the registers need. The port's
driving cell (BUFx4 in the constraints) drives the trunk's 115 um to the
gates' root, 55.7 ps with 114 ps of slew. Two delay buffers in series
below the gates' root (``delaybuf_27`` and ``28``, 61 ps) pad 91 of the 121
gates, the fill engine's and the buffer's among them, whose own branches
below the gate are the deepest (root buffer, eight branch buffers and the
leaves, 155 ps from the gate's pin). The free registers' trunk then carries
five delay buffers (168 ps over 85 um) to meet them. The earliest
registers are those of ``control.data_gate`` and ``invalidate.flow_gate``,
whose gates hang on the gates' tree without those two, so clock_3's
trimming, which keeps every register after the earliest one, could take
neither the series nor the trunk's buffers out.

Probes
======

Three shallower trees were tried on the same placement.

* A BUFx24 beside the port, the series below the gates' root taken out
  before clock_3's trimming, and each gate whose registers then came more
  than 20 ps after the mean fed again from the net of the gates' tree
  within 80 um whose arrival lands its registers nearest the mean (the
  hooks of commit bf4ec81, outside the flow). This is the run below.
* The same, with the macros' feed buffers also allowed on the net one
  level above the leaf buffers' nets.
* The gates' tree taken out entirely, the gates hung on the registers'
  tree in groups of up to six behind a BUFx24 of their own, and the padded
  trunk cut to one buffer beside the port.

Lines from the first probe's stage log::

  [INFO FLW-0093] 2 delay buffers in series below the gates' root taken out: delaybuf_27_clk delaybuf_28_clk
  [INFO FLW-0087] 15 delay buffers taken out of clk: delaybuf_19_clk delaybuf_15_clk ...
  [INFO FLW-0089] 3 delay buffers moved down to 1 early branches: delaybuf_21_clk delaybuf_22_clk delaybuf_18_clk
  [INFO FLW-0094] 2 late gates fed again, off the registers' mean: select.record_gate.gate 60.2 to 9.6 ps, control.address_gate.gate 21.0 to 2.4 ps
  [INFO FLW-0088] macros from 6.0 to 33.1 ps off the registers' mean at the slow corner
  [INFO FLW-0077] clk at slow: registers from -25.6 to 32.8 ps off the mean

The record register's gate shares the net of ``clkbuf_leaf_27_clk`` with
the control gates, and once the trimming had taken their delay buffers out
that net carried their loads, so the record gate's 259 registers came
60 ps after the mean until it was fed again. With the series out, the
trimming took one more delay buffer off the free registers' trunk
(``delaybuf_33``), and the fill gate's latest register arrived at
388.3 ps at SS against 459.6 ps.

Results
=======

Figures on each tree's global route after the stage's repairs, for the
first probe. Arrivals are late arrivals of the rising edge with the
constraints' derates at 7,853 register and 16 macro clock pins of ``clk``.
Port registers are the 790 registers on paths from and to the ports with
budgets. Slew counts every register and macro clock pin of both clocks
(7,976).

.. list-table::
   :header-rows: 1

   * - figure
     - clock_3, SS
     - clock_4, SS
     - clock_3, TT
     - clock_4, TT
     - clock_3, FF
     - clock_4, FF
   * - insertion at registers, min / mean / max (ps)
     - 382.3 / 422.1 / 459.6
     - 343.5 / 374.3 / 411.0
     - 289.3 / 319.5 / 350.9
     - 267.3 / 292.3 / 323.1
     - 237.2 / 262.2 / 292.5
     - 224.1 / 245.8 / 274.6
   * - insertion at macros, min / max (ps)
     - 433.6 / 462.3
     - 390.0 / 423.8
     - 324.5 / 350.3
     - 300.4 / 331.7
     - 263.6 / 287.7
     - 249.8 / 279.8
   * - insertion delay, maximum (ps; target 400, 310, 260)
     - 462.3
     - 423.8
     - 350.9
     - 331.7
     - 292.5
     - 279.8
   * - register skew (ps; target 91)
     - 77.3
     - 67.5
     - 61.6
     - 55.8
     - 55.3
     - 50.5
   * - macro offset, maximum (ps; target 45)
     - 40.2
     - 49.5
     - 30.8
     - 39.4
     - 25.5
     - 34.0
   * - port registers off the mean, min / max (ps)
     - -39.8 / 37.5
     - -29.6 / 36.6
     - -30.1 / 31.4
     - -23.0 / 30.7
     - -25.0 / 28.2
     - -19.5 / 27.8
   * - port registers beyond 45.5 ps
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - clock pins over 60 ps, worst slew (ps)
     - 0, 58.2
     - 6, 63.0
     - 0, 56.4
     - 6, 61.4
     - 0, 56.6
     - 6, 61.8

The clock check on the first probe at SS::

  clk at SS: 7853 registers from 343.5 to 411.0 ps, mean 374.3 ps; 16 macros from 390.0 to 423.8 ps
  FAIL Insertion delay, maximum: 423.8 ps, target 400 ps
  PASS Skew, registers: 67.5 ps, target 91 ps
  FAIL Macro offset, maximum: 49.5 ps, target 45 ps

Timing of the stage on placement parasitics, from its log:

.. list-table::
   :header-rows: 1

   * - figure
     - clock_3
     - clock_4
   * - setup, worst slack before repair (ps)
     - -119.3
     - -112.5
   * - hold, worst slack before repair (ps)
     - -84.6
     - -60.9
   * - setup, worst slack after repair (ps)
     - -0.7
     - +3.0
   * - hold, worst slack after repair (ps)
     - 10.0
     - 10.0
   * - instances named ``hold*`` after the stage
     - 3,354
     - 3,064
   * - instances after the stage
     - 53,348
     - 53,056

The stage took 6 min 54 s at 4 threads.

The latest register arrives 48.6 ps earlier at SS and the registers'
skew is 9.8 ps smaller, but the macros did not follow the registers' mean
down. The latest, ``data.data_way[2].high_memory``, is fed from the net of
leaf buffers driven at (106, 90) um, across 68 um of wire to its buffer at
(174, 87) um, with 80 ps of slew at that buffer's input. So the SS macro
offset, which passed in clock_3, fails, and the change is not taken into
the flow.

What failed
===========

With the macros' feeds allowed one level above the leaf buffers' nets,
the stage placed them from -6.1 to 45.0 ps off the mean on placement
parasitics, and on the global route the macro offset at SS rose to
53.4 ps, the register skew to 76.0 ps and the insertion to 428.3 ps. A
BUFx24 in place of each macro's BUFx12f (``CTS_MACRO_LEAF_BUFFER``) placed
the macros from 9.8 to 35.8 ps off the mean on placement parasitics,
later than the BUFx12f, and that probe was stopped before its repairs.

Taking the gates' tree out entirely failed. The gates' own branches take
85 to 141 ps from the gate's pin to its registers, so the gates have to
be fed two to three levels below the free root, and the registers' tree
has only six nets that early. Fed directly, 48 gates of the miss table
took one net of the second level, and the registers spread from -210 to
168 ps off the mean. Behind group buffers, one to a net, groups still
came up to 168 ps late on placement parasitics.

The 6 clock pins over 60 ps are the registers of
``clknet_2_0__leaf_bridge.base_low_clock`` on ``reg_clk``, whose branch
buffer stands 40 to 65 um from its registers in both runs. The tree stage does
not change that branch, and the second probe's route left all of them
under 60 ps (51.7 to 55.6 ps worst), so the count follows that net's
route and not the change.

Not checked
===========

* The macro offset at SS has to come back under 45 ps before the change
  can go into the flow. The latest macro, in the east data row, is fed
  across 68 um of wire.
* No database was routed in detail or extracted, so the figures above are
  on the global route only. Run route_11 extracted 514.5 ps of insertion
  at SS on clock_3's tree.
* The port buffer and the gate feeds judge the slow corner alone, on
  placement parasitics.
* The stage ran at 4 threads, and the flow's own ``make cts`` at 8 was not
  run. The notch revision was not run.
