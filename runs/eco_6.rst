=====
eco_6
=====

The ECO stage with a slew pass after its setup and hold passes, on a copy
of run route_11's routed database (``5_2_route.odb``, commit bb47981), as
in :doc:`eco_5`. The build folder took route_11's outputs of synthesis to
the detailed route, with their stamps adopted in a checkout of commit
a038522, and the ECO and final stages ran at 3 threads::

  make stamp-adopt STAMP_ADOPT="synth floorplan place cts grt route" ROUTE_CORES=3
  make eco ROUTE_CORES=3
  make final ROUTE_CORES=3 FINAL_CORES=3

Without the adopted stamps, ``make eco`` in this checkout found changed
placement inputs and removed the copied outputs from the placement on, so
they were copied again. Every timing figure rests on the typical-only SRAM
views and is an estimate.

The slew pass
=============

Sign-off's electrical check holds every pin to the Liberty limit of
0.32 ns (``max_transition : 320`` on the pins of the ASAP7 libraries at
every corner, and no ``set_max_transition`` in the SDC) at SS, TT and FF. Route_11 had 95 pins
over at SS, 56 at TT and 80 at FF, and the setup and hold passes of eco_5
left 86 at SS.

The pass reads the pins over their limit in each corner session
(``report_check_types -max_slew -violators``, read back and held to the
timer's own count) and makes the driver of each pin's net one flavour
faster. Where the driver is of the fastest flavour already, or short of
hold room, the drivers of its inputs go one flavour faster instead. The
swaps keep the setup passes' rules: 5 ps of hold room at both corners, the
32% share of SL cells, and cells that then fail hold go back. A pass that
does not lower the slew over the limit, summed over pins and corners, or
that leaves a worse setup or hold WNS, is taken back. The pins still over
are logged by driver (FLW-0152) and listed in ``eco_slew.rpt``.

From the stage's log (``5_3_fillcell.log``)::

  [INFO FLW-0150] ECO slew before: 166 pins over their limit at the corners, 4733.0 ps over in all
  [INFO FLW-0151] ECO slew pass 1: 12 cells faster (0 short of hold room, 0 taken back for hold), 111 pins over, 3421.8 ps over in all; slow setup -8.0 ps / -8.0 ps / 1, hold 20.3 ps / 0.0 ps / 0, slew over at 38 pins; fast setup 158.9 ps / 0.0 ps / 0, hold -5.4 ps / -14.5 ps / 4, slew over at 73 pins
  [INFO FLW-0151] ECO slew pass 2: 6 cells faster (0 short of hold room, 0 taken back for hold), 111 pins over, 3423.6 ps over in all; ...
  [INFO FLW-0151] ECO slew pass 2 taken back
  [INFO FLW-0152] ECO slew still over at fast and slow on 93 pins, worst _40991_/B 385.4 ps (at most 320.0), on net11321 of place11322 BUFx10_ASAP7_75t_SL (74 loads, farthest 35.6 um from the driver): driver of the fastest flavour
  [INFO FLW-0152] ECO slew still over at slow on 1 pins, worst _51377_/A1 330.5 ps (at most 320.0), on _02092_ of state.valid\[245\]\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_SL (4 loads, farthest 39.4 um from the driver): driver of the fastest flavour
  [INFO FLW-0152] ECO slew still over at fast on 17 pins, worst table_entries.table_entry\[17\].set\[0\]$_DFF_P_/SE 335.4 ps (at most 320.0), on net11690 of place11691 BUFx24_ASAP7_75t_SL (103 loads, farthest 17.5 um from the driver): driver of the fastest flavour
  [INFO FLW-0107] ECO: 412 cells swapped, 387 faster and 25 slower
  [INFO FLW-0141] ECO: all 49792 routed nets keep their wires
  [INFO FLW-0148] ECO: 5532 of 48052 cells in the fastest flavour, 11.51% (at most 32%)

The first pass made ten drivers L to SL and two R to L, and cleared every
net but three. The second took the input side of those three and made the
slew 1.8 ps worse in all, so it was taken back.

What is left needs a route. The 37 pins at SS, all 47 at TT and 56 at FF
are loads of ``net11321``, which the SL ``BUFx10`` drives to 74 loads up to
35.6 um away. At FF the slew there is higher than at SS (385.4 against
362.4 ps) with a faster driver, so the wire and its loads set it. It needs
a stronger buffer of another footprint or the net split in two. The 17
scan enable pins at FF hang on ``net11690``, which the largest buffer,
``BUFx24``, already drives to 103 loads, and they too need a split. The
last pin at SS is 39.4 um from a register of the smallest drive
(``SDFHx1``), which needs a buffer.

The setup and hold endpoints left
=================================

The four hold endpoints at FF are scan inputs fed from a register's QN
through two to five ``BUFx2_ASAP7_75t_R`` hold buffers, already of the
slowest flavour. A session a corner on ``5_2_route_eco.odb`` tried the
other flavours of the registers at both ends. The launching registers
cannot be slower: ``fill.fill_entry[2]`` (L) keeps 3.5 ps of setup at SS
on QN and goes to -31.9 ps as R, ``fill.fill_entry[0]`` (SL) goes to
-11.0 ps as L, and ``select.compare_flow_id[18]`` and ``[23]`` are R. The
capturing ``SDFHx1`` registers hold best as L: ``cancelled_now[1]`` goes
from -5.4 to -6.0 ps as R and -7.1 ps as SL, and ``lookup_edge_next[3]``
from -4.0 to -5.9 and -5.6 ps. Closing them takes more delay on the scan
path, a buffer and so a route.

The setup endpoint ``select.record[2]`` (-8.0 ps) is captured by an
``SDFHx1_ASAP7_75t_L`` with 28.1 ps of setup time at SS, on a path whose
cells are all SL, launched by the tag macro, whose clock arrives 125 ps
after the capturing register's. The stage's setup passes walk only the cells that drive the path,
so the capturing register stays L. As SL in the same probe, the endpoint
went to -3.2 ps with its other slacks in room (QN hold 16.3 ps at FF), so
a flavour alone does not close it. The path loses 63 ps on the wire of
``place8415`` (``BUFx10``, 93 loads, 196.7 ps of slew at the next pin),
and the rest needs that net split or the macro's clock earlier, a route
or a tree change.

The reading of the slew report was seen to fail on a report without one
of its pins (``make eco-slew-case``, ``tests/cases/eco_slew_cut.tcl``) on
``5_2_route.odb`` at the slow corner::

  rejected as expected: read 94 of 95 pins over their slew limit

Results
=======

By flavour, from the masters of ``5_2_route.odb`` and
``5_2_route_eco.odb``, the round made 275 cells R to L, 106 L to SL and 6
R to SL, and 12 L to R and 13 SL to L. The 49,792 routed nets of
``6_final.odb`` have the same numbers of wire shapes as in
``5_2_route.odb``, and ``scripts/check_utilization_slvt.sh`` passes on
``6_final.odb`` (5,532 of 48,052, 11.51%).

``signoff run signoff/emmet_fcc.toml -j 2 --only parasitics,slack,electrical``
on ``6_final.odb``::

  PASS  parasitics   3 of 3 items passed, 225 s
  fail slew/func/SS: 38 pins over; worst _40991_/B 0.3624 ns (at most 0.32), _59969_/B 0.3619 ns (at most 0.32)
  fail slew/func/TT: 47 pins over; worst _40991_/B 0.3673 ns (at most 0.32), _59969_/B 0.3668 ns (at most 0.32)
  fail slew/func/FF: 73 pins over; worst _40991_/B 0.3854 ns (at most 0.32), _59969_/B 0.3849 ns (at most 0.32)
  fail setup/func/SS: -0.007998 ns (at least 0), tag.tag_way[2].tag_memory.macro/rd_out[8] to select.record[2]$_DFF_P_/D; 1 of 17654 endpoints miss, by 0.007998 ns in all
  fail hold/func/FF: -0.005354 ns (at least 0), fill.fill_entry[2]$_DFF_P_/QN to table_entries.cancelled_now[1]$_SDFF_PN0_/SI; 4 of 17643 endpoints miss, by 0.01452 ns in all

In the shift mode slew and hold read the same and setup passes.
Capacitance passed at every corner in both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - route_11
     - eco_5
     - eco_6
   * - slew over 0.32 ns, SS (pins / worst ps)
     - 95 / 377.9
     - 86 / 377.9
     - 38 / 362.4
   * - slew over 0.32 ns, TT (pins / worst ps)
     - 56 / 371.2
     - 56 / 371.5
     - 47 / 367.3
   * - slew over 0.32 ns, FF (pins / worst ps)
     - 80 / 387.6
     - 80 / 387.9
     - 73 / 385.4
   * - setup, SS (ps / TNS ps / endpoints)
     - -85.2 / -3,565.2 / 211
     - -8.0 / -8.0 / 1
     - -8.0 / -8.0 / 1
   * - hold, FF (ps / TNS ps / endpoints)
     - -12.3 / -71.1 / 13
     - -5.4 / -14.5 / 4
     - -5.4 / -14.5 / 4
   * - SL cells (check script)
     - 11.31%
     - 11.49%
     - 11.51%
   * - routed nets with their wires
     - 49,792
     - 49,792
     - 49,792

Route_11's slew figures are from a session a corner on its routed
database, which counted the same pins as its sign-off.

Not checked
===========

The stage times only the slow and fast corners, so TT is judged by
sign-off alone. Here every TT pin was also over at FF. As for eco_5, no
DRC or LVS of the final GDS, no clock, crossings or power check, and no run
of the notch revision.
