===============================================================
Run clock_5: the macros' feeds and the tree's threshold flavour
===============================================================

Run route_13's tree of ``clk`` missed the clock tree targets in sign-off.
On the extracted wires the check read::

  clk at SS: 7853 registers from 307.2 to 411.8 ps, mean 356.5 ps; 16 macros from 355.2 to 425.5 ps

that is an insertion delay of 425.5 ps, a register skew of 104.7 ps and a
macro offset of 68.9 ps at SS, with the port skew at 46.0 ps and one clock
pin at 60.8 ps of slew at TT. This run reads where the late macros and the
spread come from, and changes the tree stage.

The tree stage ran alone, as the flow's ``do-4_1_cts`` with the hooks and
4 threads, on route_13's ``3_place.odb`` (commit 8413292), copied into a
build folder of its own. The reference is route_13's own ``4_cts.odb``
(8 threads). Each database was routed globally by
``scripts/analysis/clock_route_spef.tcl`` (4 threads, 3 congestion
iterations), and each corner was timed on that SPEF in a session of its own
by ``scripts/check_clock.tcl`` and ``scripts/analysis/clock_tree.tcl``.
Every figure rests on the typical-only SRAM views and is an estimate.

Cause
=====

The three late macros are the high halves of data ways 1 to 3 at the east
end of the data row, where there are few registers. The feed choice hung
them on ``clknet_6_21__leaf_clk_regs``, a net of leaf buffers whose driver
stands at (107, 97) um, 30 to 72 um from their buffers. Routed, that net
had 181 um of wire (M4 79 um, M5 79 um, M6 17 um) and nine loads.
Arrivals at SS along the latest macro's path, in route_13's extraction and
on the global route of its tree database::

                                             extracted          global route
  clkbuf_6_21__f_clk_regs  (106, 97)   arr 265.9 slew  21.3   arr 302.3 slew 22.3
  clkbuf_macro_7_clk       (174, 87)   arr 371.2 slew 220.0   arr 365.6 slew 96.9
  data.data_way[2].high_memory.macro   arr 425.5              arr 410.8

The extraction took 105 ps from that driver's input to the macro's buffer
where the global route gave 63 ps, so the macros that the tree stage had
placed 13 to 20 ps after the registers' mean came 63 to 69 ps after it.
The macros on short feeds stayed within 18 ps of the mean.

The spread and the port skew were widened after the tree stage. The global
route's setup repair swapped five cells of the tree to SLVT
(``clkbuf_0_clk``, ``clkbuf_2_3_0_clk``, ``clkbuf_3_7__f_clk``,
``clkbuf_leaf_24_clk`` and ``fill.fill_gate.gate``), which route_13's
``5_1_grt.odb`` and final database both hold. Timed on the same global
route wires, the tree database and ``5_1_grt.odb`` read at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - ``4_cts.odb``
     - ``5_1_grt.odb``
   * - registers, min / mean / max (ps)
     - 350.6 / 391.8 / 440.9
     - 331.6 / 382.2 / 429.6
   * - register skew (ps)
     - 90.4
     - 98.0
   * - port registers off the mean, min / max (ps)
     - -31.7 / 49.2
     - -50.6 / 42.9

The earliest registers in sign-off were the lookup input registers
(``lookup.input_flow_id[11]`` at -49.4 ps), whose path runs through four
of the five swapped cells.

The insertion delay itself comes from depth. The latest paths pass eight
or nine LVT cells, and route_13's latest register came 440.9 ps after the
port at SS on the global route (411.8 ps extracted).

Fix
===

``flow/cts_post.tcl`` now does three more things.

* It sets every buffer and gate of the tree of ``clk`` to SLVT before the
  tree is trimmed and the macros are fed, so that the trimming and the
  feed choice time the cells that stay (1,688 cells). The pads of the
  trimming and the macros' buffers (``CTS_MACRO_LEAF_BUFFER``) are SLVT
  too.
* It moves each leaf buffer that stands more than 30 um from the centre of
  its flops to that centre. The builder leaves the leaf buffers of a gated
  branch with fewer than 200 flops where its H-tree ends, and
  ``clkbuf_3_6_0_lookup.stage2_clock``, the leaf of sign-off's worst clock
  pin in route_13, stood 87 um from its farthest flop.
* After the feed choice, a macro buffer more than 50 um from the driver of
  its feed net is fed instead from a copy of that driver placed beside it,
  on the same input net. The long wire then carries only the macro
  buffers. The new net has no leaf buffer, so the trunk's rule (double
  spacing) goes on it.

Lines from the stage's log::

  [INFO FLW-0097] 1688 cells of the tree of clk set to SLVT
  [INFO FLW-0098] 28 leaf buffers of clk moved to the centre of their flops
  [INFO FLW-0096] 2 macro feed repeaters: clkbuf_macro_feed_0_clk (1 beside clkbuf_6_21__f_clk_regs), clkbuf_macro_feed_1_clk (1 beside clkbuf_6_19__f_clk_regs)
  [INFO FLW-0088] macros from -2.2 to 25.2 ps off the registers' mean at the slow corner
  [INFO FLW-0077] clk at slow: registers from -35.7 to 41.4 ps off the mean

Before the change the last two lines read -8.1 to 16.4 ps and -34.0 to
51.8 ps. With the feed copies alone (commit e591d14, LVT tree) the two far
macros shared one copy, and on the global route their buffers saw 63 ps
of slew against 97 ps. ``flow/global_route.tcl`` also holds the tree's
buffers through its repair (not its clock gates, below).

Results
=======

Figures on each tree's global route after the stage's repairs. Arrivals
are late arrivals of the rising edge with the constraints' derates at 7,853
register and 16 macro clock pins of ``clk``. Port registers are the 790
registers on paths from and to the ports with budgets. Slew counts every
register and macro clock pin of both clocks (7,976). The targets are those
of the specification.

.. list-table::
   :header-rows: 1

   * - figure
     - route_13, SS
     - clock_5, SS
     - route_13, TT
     - clock_5, TT
     - route_13, FF
     - clock_5, FF
   * - insertion at registers, min / mean / max (ps)
     - 350.6 / 391.8 / 440.9
     - 309.0 / 350.2 / 389.5
     - 266.5 / 301.5 / 346.5
     - 242.2 / 276.9 / 312.3
     - 218.7 / 251.9 / 295.5
     - 208.0 / 241.0 / 275.7
   * - insertion at macros, min / max (ps)
     - 388.1 / 413.5
     - 348.1 / 374.5
     - 296.8 / 319.1
     - 271.1 / 296.4
     - 245.9 / 267.9
     - 232.4 / 257.4
   * - insertion delay, maximum (ps; target 400, 310, 260)
     - 440.9
     - 389.5
     - 346.5
     - 312.3
     - 295.5
     - 275.7
   * - register skew (ps; target 91)
     - 90.4
     - 80.4
     - 80.0
     - 70.1
     - 76.8
     - 67.7
   * - macro offset, maximum (ps; target 45)
     - 21.7
     - 24.3
     - 17.7
     - 19.5
     - 16.0
     - 16.5
   * - port registers off the mean, min / max (ps)
     - -31.7 / 49.2
     - -33.8 / 37.2
     - -27.0 / 45.1
     - -27.2 / 35.4
     - -23.5 / 43.6
     - -23.8 / 34.7
   * - port registers beyond 45.5 ps
     - 29
     - 0
     - 0
     - 0
     - 0
     - 0
   * - clock pins over 60 ps, worst slew (ps)
     - 12, 83.2
     - 1, 67.1
     - 9, 81.5
     - 1, 62.6
     - 10, 81.9
     - 1, 61.8

The steps one at a time, at SS on the global route (insertion, register
skew, macro offset, in ps), and the TT slew:

.. list-table::
   :header-rows: 1

   * - tree stage
     - SS
     - TT clock pins over 60 ps, worst
   * - route_13's own
     - 440.9 / 90.4 / 21.7
     - 9, 81.5 ps
   * - feed copies (commit e591d14)
     - 442.7 / 89.8 / 15.6
     - 7, 64.3 ps
   * - and the SLVT tree (commit fb68449)
     - 388.6 / 79.1 / 28.7
     - 6, 64.2 ps
   * - and the leaf buffers moved (commit 68e5c8b)
     - 389.5 / 80.4 / 24.3
     - 1, 62.6 ps

The SLVT cells took 54 ps off the insertion at SS but only 15 ps at FF,
since SLVT gains less at the fast corner, and TT and FF still miss by 2.3
and 15.7 ps. The latest registers at SS and FF are the six leaves of
``clknet_6_0__leaf_clk_regs`` in the southwest corner, 78 to 90 um from
their driver. The one pin left over 60 ps hangs on
``clknet_6_1__leaf_clk_regs``.

Timing of the stage on placement parasitics, from its log:

.. list-table::
   :header-rows: 1

   * - figure
     - route_13 (8 threads)
     - clock_5
   * - setup, worst slack before repair (ps)
     - -119.1
     - -103.0
   * - hold, worst slack before repair (ps)
     - -104.9
     - -63.4
   * - setup, worst slack after repair (ps)
     - +3.9
     - +8.8
   * - hold, worst slack after repair (ps)
     - -24.2
     - +10.0
   * - cells resized by the setup repair (of them to another flavour)
     - 610 (586)
     - 521 (503)

The hold repair reached its margin with 2,302 buffers, where route_13's
stopped at its buffer bound (``RSZ-0064``). The stage took 5 min 8 s at
4 threads. The SLVT share grows by the 1,688 tree cells, about 3.5% of
the cells (12.05% in route_13).

Global route step
=================

The project's global route step with its repair (``flow/global_route.tcl``,
4 threads against the flow's 8) ran on the tree database of commit
68e5c8b and passed the route gate::

  [INFO FLW-0111] global route before repair: setup -116.1 ps, hold -75.1 ps
  [INFO FLW-0112] global route after repair: setup 32.0 ps, hold 15.0 ps
  route gate: overflow 0, 0 routes ended congested, setup 32.0 ps (bar -45.45 ps), hold 15.0 ps

Run route_14 (commit aeb24f9, LVT tree) read -32.3 and +17.2 ps there.
The repair changed no cell of the tree. On a new global route of its
``5_1_grt.odb`` the clock check read:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - insertion delay, maximum (ps)
     - 392.4
     - 316.9
     - 280.6
   * - register skew (ps)
     - 92.1
     - 81.3
     - 76.4
   * - macro offset, maximum (ps)
     - 29.9
     - 24.6
     - 21.5
   * - port registers beyond 45.5 ps
     - 0
     - 0
     - 0
   * - clock pins over 60 ps, worst slew (ps)
     - 0, 58.8
     - 0, 53.7
     - 0, 52.4

The register skew at SS misses by 1.1 ps there. The same tree read 80.4 ps
on its own global route, and the earliest group, the 48 registers of
``fetch.choice_gate``, came 38.9 ps before the mean on that route and
46.4 ps before it on this one, where the router needed all 50 of its extra
iterations. The step on the tree of commit fb68449 (before the leaf
buffers moved) read +15.9 ps of setup after repair and 82.5 ps of register
skew at SS, with 11 clock pins over 60 ps at TT on the leaves of
``lookup.stage2_clock``.

What failed
===========

Run clock_4's hooks (a BUFx24 beside the port, the two delay buffers in
series below the gates' root taken out, late gates fed again) were tried
on the same placement, with LVT cells and with the SLVT tree and the feed
copies. With LVT cells the insertion at SS came to 404.2 ps but the
register skew rose to 101.5 ps. With the SLVT tree it read 359.7 / 302.2 /
274.0 ps of insertion at SS, TT and FF, but 93.3 ps of register skew at
SS, since the record gate's registers then came early and the southwest
leaves stayed late. Neither is in the flow.

A BUFx24 in front of each clock gate whose registers came more than 25 ps
before the mean at the slow corner on placement parasitics (23 gates,
``fetch.choice_gate`` among them) took that gate to 24.1 ps before the mean
on the global route, but the miss table's flow gates, which placement
parasitics do not show early, then came up to 41.0 ps before it, and the
register skew at SS rose from 80.4 to 85.6 ps. It is not in the flow.

The global route step with the tree's cells held stopped in its first
repair, since a held clock gate cannot take a buffer on its enable::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'control.counter\[1\].gate.gate/ENA' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net control.counter\[1\].gate.enable

The step now holds only the tree's buffers.

A global route with the layer values scaled to route_11's extracted
ratios (run grt_4) read 503.8 ps of insertion at SS on route_13's tree,
where the extraction read 411.8 ps, so it is no stand-in for the
extraction of the clock nets and was not used to judge the change.

Not checked
===========

* No database was routed in detail or extracted. The feed copies address
  a difference between the global route and the extraction, and whether
  the far macros come back within 45 ps of the mean is seen only in a full
  run. Route_13's register skew rose by 14 ps from its global route to its
  extraction.
* The insertion delay still misses at TT and FF on the global route.
* The global route step's input delays refer to one register that the tree
  stage picks near the mean on placement parasitics. On the tree of commit
  fb68449 that register came 18 ps after the mean on the global route
  (route_13's came 33.6 ps before it), and the step read -101.8 ps and, on
  the tree of commit 68e5c8b, -116.1 ps of setup before its repair, against
  -32.3 ps in route_13. The constraints that sign-off reads take the mean
  again on the extracted wires, and the step's repair recovered in both
  probes.
* The register skew at SS has little room. It read 80.4 ps on the tree's
  own global route and 92.1 ps after the global route step.
* The leakage and the static IR drop of the SLVT tree were not measured.
* The stage ran at 4 threads, and the flow's own ``make cts`` at 8 was not
  run. The notch revision was not run.
