=====
eco_5
=====

The ECO stage's own threshold-voltage round on a copy of run route_11's
routed database (``5_2_route.odb``, commit bb47981). The build folder took
route_11's outputs of synthesis to the detailed route, with their stamps
adopted in a checkout of commit e129a34; the ECO and final stages then ran
at 3 threads::

  make stamp-adopt STAMP_ADOPT="synth floorplan place cts grt route" ROUTE_CORES=3
  make final ROUTE_CORES=3 FINAL_CORES=3

An earlier ``make eco`` at commit 60115f2, which differs only in how the
log prints a pass's gain, made the same 400 swaps with the same figures.
Every timing figure rests on the typical-only SRAM views and is an
estimate.

The round
=========

The resizer's ``repair_timing`` is gone from the stage. Its swaps went
through the global router's incremental callback, which dropped the wires
of the swapped cells' nets (runs eco_3 and eco_4). The stage now swaps
masters itself with ``dbInst::swapMaster`` between the R, L and SL
flavours of one cell, and only where size and pin shapes are equal
(``eco_same_footprint``), so no router runs and the wire check (FLW-0140)
stays exact: every routed net must keep its number of wire shapes.

Timing comes from two sessions of their own (``flow/eco_corner.tcl``), one
for each corner, each with only that corner's libraries, the stage's SDC
and the extracted SPEF. The stage sends them the swaps, so both time the
same netlist. Setup passes walk the worst path to every endpoint that
fails at the slow corner and make its cells one flavour faster, leaving
out cells with less than 5 ps of hold slack at either corner and keeping
the SL share under the specification's 32%. A pass that does not lower
the setup TNS is taken back and ends the setup passes. Hold passes walk
the hold-failing paths at both corners and make their cells one flavour
slower where the outputs keep 20 ps of setup slack at the slow corner. A
pass must lower hold TNS without a worse setup WNS or TNS, otherwise its
cells that now fail setup go back. Each swap ends in a full update of the
delays, since in a probe on the tree's database with estimated wires the
incremental update read -854 ps of setup at the fast corner where no path
failed. The figures after the round come from new sessions on the written
``5_2_route_eco.odb``.

The SPEF is extracted once, from ``5_2_route.odb``, and serves the swapped
database too, as a swap changes no wire and no pin shape. This was checked
once by extracting ``5_2_route_eco.odb``. The two files differ only in the
driver cell named on 1,505 connection lines (``*D INVx4_ASAP7_75t_R``
against ``_L``), and every resistance and capacitance is the same.

On this database one session with both corners reads the same figures as
a session a corner. Route_11's own ECO stage (both corners, the SPEF read
for each) read -85.2 ps of setup and -12.3 ps of hold before the round,
and the final report (both corners, its own extraction of
``6_final.odb``) read -8.00 ps and -5.35 ps after it.

Results
=======

From the stage's log (``5_3_fillcell.log``)::

  [INFO FLW-0146] ECO before: slow setup -85.2 ps / -3565.2 ps / 211, hold 20.3 ps / 0.0 ps / 0; fast setup 158.9 ps / 0.0 ps / 0, hold -12.3 ps / -71.1 ps / 13
  [INFO FLW-0147] ECO setup pass 1: 326 cells faster (1 short of hold room, 0 taken back for hold), setup TNS gain 3432.8 ps; slow setup -29.3 ps / -132.4 ps / 14, ...
  [INFO FLW-0147] ECO setup pass 2: 26 cells faster (0 short of hold room, 0 taken back for hold), setup TNS gain 98.4 ps; slow setup -19.0 ps / -34.0 ps / 3, ...
  [INFO FLW-0147] ECO setup pass 3: 15 cells faster (0 short of hold room, 0 taken back for hold), setup TNS gain 17.0 ps; slow setup -8.0 ps / -17.0 ps / 3, ...
  [INFO FLW-0147] ECO setup pass 4: 14 cells faster (0 short of hold room, 0 taken back for hold), setup TNS gain 9.0 ps; slow setup -8.0 ps / -8.0 ps / 1, ...
  [INFO FLW-0147] ECO setup pass 5: no cell to swap (0 short of hold room)
  [INFO FLW-0149] ECO hold pass 1: 25 cells slower (2 short of setup room); ... fast setup 158.9 ps / 0.0 ps / 0, hold -5.4 ps / -14.5 ps / 4
  [INFO FLW-0149] ECO hold pass 2: no cell to swap (2 short of setup room)
  [INFO FLW-0107] ECO: 400 cells swapped, 375 faster and 25 slower
  [INFO FLW-0141] ECO: all 49792 routed nets keep their wires
  [INFO FLW-0148] ECO: 5522 of 48052 cells in the fastest flavour, 11.49% (at most 32%)

By flavour, from the masters of ``5_2_route.odb`` and
``5_2_route_eco.odb``, the round made 273 cells R to L, 96 L to SL and 6
R to SL, and 12 L to R and 13 SL to L. Among them are the reset
synchronizer's output register ``core_reset_sync/reset_out_n`` and the
inverter after it, both now SL.

The stage took 240 s. The SL share is the one that
``scripts/check_utilization_slvt.sh`` gives on ``5_2_route.odb`` and
``6_final.odb`` (PASS both), and the 49,792 routed nets of
``6_final.odb`` have the same numbers of wire shapes as in
``5_2_route.odb``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, SS (ps / TNS ps / endpoints)
     - -85.2 / -3,565.2 / 211
     - -8.0 / -8.0 / 1
   * - hold, FF (ps / TNS ps / endpoints)
     - -12.3 / -71.1 / 13
     - -5.4 / -14.5 / 4
   * - hold, SS (ps)
     - 20.3
     - 20.3
   * - setup, FF (ps)
     - 158.9
     - 158.9
   * - SL cells (check script)
     - 5,433 of 48,052, 11.31%
     - 5,522 of 48,052, 11.49%
   * - routed nets with their wires
     - 49,792
     - 49,792

The one setup endpoint left is ``select.record[2]`` (-8.0 ps), on a path
from the tag macro ``tag.tag_way[2]`` whose cells are all SL already; its
clock reaches the macro 125 ps after the capturing register (454.1 against
328.7 ps). The four hold endpoints left are scan inputs at the fast
corner, ``table_entries.cancelled_now[1]`` (-5.35 ps),
``cancelled_now[19]``, ``lookup_edge_next[3]`` and ``[1]``, whose cells
are R already or keep less than 20 ps of setup room.

The checks of the round were seen to fail on bad inputs (``make
eco-swap-case``, ``tests/cases/eco_swap_bad.tcl``) on ``5_2_route.odb``::

  [ERROR FLW-0142] ECO swap: A2O1A1Ixp33_ASAP7_75t_L is not of the footprint of INVx1_ASAP7_75t_R (_38864_)
  [ERROR FLW-0143] ECO: 15858 of 48052 cells in the fastest flavour, 33.00% over 32%

and the wire check as before (``make eco-wire-case``).

Sign-off
========

``signoff run signoff/emmet_fcc.toml -j 2 --only parasitics,slack,electrical``
on ``6_final.odb`` (its own extraction, a session a corner) found every
loaded net with its parasitics, and the stage's figures::

  PASS  parasitics   3 of 3 items passed, 269 s
  fail setup/func/SS: -0.007998 ns (at least 0), tag.tag_way[2].tag_memory.macro/rd_out[8] to select.record[2]$_DFF_P_/D; 1 of 17654 endpoints miss, by 0.007998 ns in all
  fail hold/func/FF: -0.005354 ns (at least 0), fill.fill_entry[2]$_DFF_P_/QN to table_entries.cancelled_now[1]$_SDFF_PN0_/SI; 4 of 17643 endpoints miss, by 0.01452 ns in all

Hold passed at SS and TT in both modes. Slew was over 0.32 ns at 86 pins
at SS, 56 at TT and 80 at FF (route_10: 122, 63 and 91); the round does
not repair slew, and the count before it was not taken.

Not checked
===========

The rest of sign-off was not run: no DRC or LVS of the final GDS, where
the swapped cells bring their own threshold-voltage implant shapes, no
clock check, no crossings check on the swapped synchronizer register, no
power (SL leaks more), and no run of the notch revision, whose stages read
``flow/eco_common.tcl`` and will run again.
