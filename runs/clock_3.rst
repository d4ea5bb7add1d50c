===============================================
Run clock_3: the tree's delay buffers trimmed
===============================================

Run route_10's tree of ``clk`` missed every clock tree target of the
specification at sign-off, and run clock_2 traced the padding on its trunk
to the builder's latency balancing. This run reads where the padding sits
and how late it leaves each branch, and takes out the part that only makes
registers late.

The tree stage ran alone, as the flow's ``do-4_1_cts`` with the project's
hooks and 4 threads, on run route_11's ``3_place.odb`` (commit bb47981),
copied into build folders of its own. The flow pins ``CTS_CORES`` at 8, so
the repairs of the full flow may end elsewhere. The reference is route_11's
own ``4_cts.odb`` (8 threads). Its tree before repair matches route_10's
(``FLW-0077`` from -49.7 to 38.8 ps at the slow corner, as in run
clock_2). Each
database was routed globally by ``scripts/analysis/clock_route_spef.tcl``
(4 threads, 3 congestion iterations, overflow 137 for the reference and
165 for the new tree), and each corner was timed on that SPEF in a session
of its own by ``scripts/check_clock.tcl`` and
``scripts/analysis/clock_tree.tcl``. Every figure rests on the typical-only
SRAM views and is an estimate.

Cause
=====

The builder put 35 delay buffers (BUFx24) on ``clk``::

  [INFO CTS-0011]  Clock net "clk" for macros has 121 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 2934 sinks.
  [INFO CTS-0033] Balancing latency for clock clk
  [INFO CTS-0036]  inserted 35 delay buffers

Six of them stand 14 um apart on the free registers' trunk, from the port
at (109.3, 0.1) um to ``clkbuf_regs_0_clk`` at (85.2, 99.6) um. Two more
(``delaybuf_27`` and ``28``) follow the gates' root buffer and serve 91 of
the 121 clock gates, and the rest sit lower in the gates' tree, up to seven
on the path to a miss table entry's tail gate. The one gate of ``clk``
without any is ``select.record_gate`` (259 registers, at (95.8, 46.4) um),
so the balancer took its branch for the slowest and padded every other
branch up to it.

That estimate was wrong. At the slow corner each delay buffer takes 25 to
33 ps (42 and 46 ps for two on long wires, one of them beside the port),
and on the global route the record gate's registers came before the
registers' mean, not after it. Groups by clock gate from ``clock_tree.tcl`` on the tree before repair,
mean offset from the registers' mean, registers and spread in ps::

    -55.7    32     6.6  control.data_gate.gate
    -51.3    32    24.1  invalidate.flow_gate.gate
    -46.4   259    14.6  select.record_gate.gate
      9.9  2934    37.7  (free)
     37.1     8     0.4  table_entries.table_entry\[43\].tail_gate.gate

The free registers, behind six delay buffers, thus came 56 ps after the
branch that they were padded to meet, and the tail gates behind seven came
84 ps after it.

Fix
===

``flow/cts_post.tcl`` now times the tree at the slow corner on placement
parasitics and takes out each delay buffer of ``clk`` whose registers
would all still arrive after the earliest register without it, the one
with the most room first. A round takes buffers with no register in
common, and the tree is timed again after each round. This took out 17 of
the 35. The earliest registers (``control.data_gate``,
``invalidate.flow_gate``) then limit any further trimming.

The delay buffers left sit on trunks shared by early and late registers.
One of them is taken out where a BUFx24 of its own, put in front of at most
six early branches below it, keeps those branches after the earliest
register (with 15 ps allowed for that buffer), the one that makes the most
registers earlier first. That moved ``delaybuf_25_clk``, above 2,001
registers, down to four branches of 128, 32, 32 and 32 registers.

The macros' feeds are now chosen twice. The wire from the feed net to a
macro's buffer came on top of the net's own arrival, so the macros landed
7 to 34 ps after the registers' mean on placement parasitics. The second
choice aims earlier by what that wire took the first time, and a macro
whose second feed lands further from the mean goes back to its first.
Lines from the stage's log::

  [INFO FLW-0087] 17 delay buffers taken out of clk: delaybuf_4_clk delaybuf_24_clk ...
  [INFO FLW-0089] 1 delay buffers moved down to 4 early branches: delaybuf_25_clk
  [INFO FLW-0088] macros from 2.3 to 29.3 ps off the registers' mean at the slow corner
  [INFO FLW-0077] clk at slow: registers from -31.3 to 29.1 ps off the mean
  [INFO FLW-0077] clk at fast: registers from -17.7 to 27.0 ps off the mean

Before the change the last two lines read -49.7 to 38.8 ps and -28.7 to
24.8 ps. The tree's cells are then held through the setup and hold
repairs, since the setup repair otherwise swapped trunk buffers to SLVT
after the macros had been fed (below). No setting of the builder changed.

Results
=======

Figures on each tree's global route after the stage's repairs. Arrivals
are late arrivals of the rising edge with the constraints' derates at
7,853 register and 16 macro clock pins of ``clk``. Port registers are the
790 registers on paths from and to the ports with budgets. Slew counts
every register and macro clock pin of both clocks (7,976).

.. list-table::
   :header-rows: 1

   * - figure
     - before, SS
     - after, SS
     - before, TT
     - after, TT
     - before, FF
     - after, FF
   * - insertion at registers, min / mean / max (ps)
     - 379.7 / 438.9 / 476.3
     - 382.3 / 422.1 / 459.6
     - 287.4 / 331.9 / 360.9
     - 289.3 / 319.5 / 350.9
     - 235.4 / 272.3 / 297.6
     - 237.2 / 262.2 / 292.5
   * - insertion at macros, min / max (ps)
     - 455.4 / 490.5
     - 433.6 / 462.3
     - 340.8 / 373.4
     - 324.5 / 350.3
     - 277.0 / 308.3
     - 263.6 / 287.7
   * - insertion delay, maximum (ps; target 400, 310, 260)
     - 490.5
     - 462.3
     - 373.4
     - 350.9
     - 308.3
     - 292.5
   * - register skew (ps; target 91)
     - 96.6
     - 77.3
     - 73.5
     - 61.6
     - 62.2
     - 55.3
   * - macro offset, maximum (ps; target 45)
     - 51.6
     - 40.2
     - 41.5
     - 30.8
     - 36.0
     - 25.5
   * - port registers off the mean, min / max (ps)
     - -59.2 / 33.1
     - -39.8 / 37.5
     - -44.5 / 27.2
     - -30.1 / 31.4
     - -36.8 / 24.4
     - -25.0 / 28.2
   * - port registers beyond 45.5 ps
     - 28
     - 0
     - 0
     - 0
     - 0
     - 0
   * - clock pins over 60 ps, worst slew (ps)
     - 4, 60.7
     - 0, 58.2
     - 0, 59.1
     - 0, 56.4
     - 0, 59.2
     - 0, 56.6

The clock check on the new tree::

  clk at SS: 7853 registers from 382.3 to 459.6 ps, mean 422.1 ps; 16 macros from 433.6 to 462.3 ps
  FAIL Insertion delay, maximum: 462.3 ps, target 400 ps
  PASS Skew, registers: 77.3 ps, target 91 ps
  PASS Macro offset, maximum: 40.2 ps, target 45 ps
  clk at TT: 7853 registers from 289.3 to 350.9 ps, mean 319.5 ps; 16 macros from 324.5 to 350.3 ps
  FAIL Insertion delay, maximum: 350.9 ps, target 310 ps
  PASS Skew, registers: 61.6 ps, target 91 ps
  PASS Macro offset, maximum: 30.8 ps, target 45 ps
  clk at FF: 7853 registers from 237.2 to 292.5 ps, mean 262.2 ps; 16 macros from 263.6 to 287.7 ps
  FAIL Insertion delay, maximum: 292.5 ps, target 260 ps
  PASS Skew, registers: 55.3 ps, target 91 ps
  PASS Macro offset, maximum: 25.5 ps, target 45 ps

The latest groups at SS are now the fill engine's gated branches
(``fill.fill_gate`` 28.9 ps and ``fill.flow_gate`` 19.2 ps after the
registers' mean), and the earliest are still ``control.data_gate`` and
``invalidate.flow_gate`` (35.5 and 32.6 ps before it). The miss table's
``search_gate``, 35.0 ps after the mean before the buffer above it moved
down, is now 12.8 ps after it.

Timing of the stage on placement parasitics, from its log:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, worst slack before repair (ps)
     - -96.8
     - -119.3
   * - hold, worst slack before repair (ps)
     - -60.2
     - -84.6
   * - setup, worst slack after repair (ps)
     - -34.1
     - -0.7
   * - hold, worst slack after repair (ps)
     - 10.0
     - 10.0
   * - instances named ``hold*`` after the stage
     - 3,383
     - 3,354
   * - instances after the stage
     - 53,395
     - 53,348

The repair's own count of hold buffers (``RSZ-0032``) reads 3,383 before
and 259 after, and does not match the database in the second case, so the
database's count stands here. The stage took 6 min 15 s at 4 threads.

What failed
===========

Taking out every delay buffer of ``clk`` does not balance the tree. With
all 35 gone the registers spread from 293 to 475 ps at the slow corner on
placement parasitics. The free registers came earliest, and the record
gate's registers latest, since the nets above that gate then carried the
loads that the buffers had held.

Each clock gate was also fed again from the net above the leaf level,
within 40 um, whose arrival landed its registers nearest the mean (84 of
121 gates moved), before a second trimming. No further buffer came out,
and the stage's own figure at the slow corner widened to -36.4 to 52.2 ps,
so that step is not kept.

With the trunk buffer moved down but without the macros' return to their
first feed, one macro came 58.3 ps after the registers' mean at SS on the
global route. With both, the stage's setup repair then swapped five
buffers of the gates' trunk (``clkbuf_0_clk``, ``clkbuf_2_3_0_clk``,
``clkbuf_3_6__f_clk``, ``clkbuf_leaf_12_clk`` and ``delaybuf_10_clk``) to
SLVT. The registers' mean at SS fell by 11 ps after the macros had been
fed, and the macro offset at SS rose to 51.7 ps. The tree's cells are now
held (``setDoNotTouch``) through both repairs and released after them.

Not checked
===========

* The insertion delay still misses at every corner, by 62, 41 and 33 ps.
  The earliest register arrives at 382 ps at the slow corner, so the tree's
  own depth from the port to the leaves has to shrink before the target
  can hold.
* No database was routed in detail or extracted, and sign-off's port skew
  and clock check did not run. The register skew at SS was 153.5 ps on
  route_10's extraction and 96.6 ps on the global route of route_11's
  tree stage, which builds the same tree, so the global route's figures
  are optimistic.
* The trimming and the move down judge the slow corner alone, on placement
  parasitics.
* Holding the tree's cells changed the setup repair's course (-0.7 ps
  after it, against -9.1 ps in a run of the trimming alone that left the
  tree's cells free). Why the repair reached so much further was not
  looked into.
* The stage ran at 4 threads, and the flow's own ``make cts`` at 8 was not
  run. The notch revision was not run.
