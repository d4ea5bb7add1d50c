=======================================================
Run route_3: the detailed router and the fakeram pins
=======================================================

The stops of the detailed router at macro pins (DRT-0255) in
:doc:`route_1` and :doc:`route_2` are traced to the access vias that its
pin access puts beside each fakeram pin, and the floorplan now places the
macros so that those vias stand on M5 tracks (commit 3b5eab3). The first
iteration of detailed routing then runs to its end, and the router's
connectivity check after it stops the step on one to three nets
(DRT-0206), which is left open. The flow was first rebuilt from synthesis
to global route with the committed files of route_2 (RTL f7c2e78) and gave
the same databases: tree
setup -11.56 ps and hold -72.47 ps as in :doc:`cts_3`, and the same global
route (989 of overflow, 876,756 um); the experiments below use that global
route. Every timing figure rests on the typical-only SRAM views and is an
estimate. Thread counts: placement and clock tree 8, global and detailed
routing 14, experiments 7 or 14.

Why the detailed router stopped
===============================

Every fakeram pin is a 24 nm M4 square on one vertical edge of the view,
inside its M1 to M4 obstruction, so the router reaches it only by a via up
to M5 (``#macroValidPlanarAp = 0``). The router writes the grid of the
first worker that fails (``-output_maze``). In route_2's database the
failing pin ``addr_in[5]`` of bank 7 lies at x 177.930 to 177.954 and y
96.834 to 96.858; the only via into it in the grid stands at x 177.924::

   Edge: 177924 96846 3 177924 96846 4

and the M5 node above it has no other edge: x 177.924 is the half-track
between the M5 tracks at 177.900 and 177.948, where the grid draws no M5
line, and the pin's y (96.846) is 2 nm off the M6 track at 96.848, so no M6
line passes it either. The via leads nowhere, and the maze search stops
the whole step. Six pins of that worker had their vias at the same x.

Attempts
========

Each was stopped in or after the first iteration of detailed routing.

.. list-table::
   :header-rows: 1

   * - attempt
     - macros
     - result
   * - A: route_2's global route as it stands
     - on the site grid
     - 29 stops (DRT-0255), all at bank 7
   * - B: every macro moved on that global route so that the centre of
       its pin column lies on an M5 track
     - moved by -22 to +22 nm
     - stops at five other macros (record high half, tags 0 and 1, banks
       4 and 6)
   * - C: banks 5 and 7 and tag 1 moved on that global route to the
       position modulo 0.576 um (every track pitch of M1 to M7) of a macro
       of their kind that had routed
     - -234, +342 and -36 nm
     - stops at banks 5 and 7 and tag 1 as before; bank 7's vias at
       x 177.684, a half-track
   * - D: the flow rebuilt from the floorplan with every pin column on an
       M5 track (commit ea34c2d without its M5 lines)
     - 0 to +47 nm from the site grid
     - 67 stops at seven macros; bank 7's vias at x 178.164, a half-track
       0.2 um inside the macro
   * - E: as D, with one more M5 track line at each half-track position
       within 0.3 um of every pin column (192 lines, commit ea34c2d)
     - as D
     - no stop in the first iteration (22 minutes, 36,208 violations); the
       connectivity check after it stopped the step: ``[ERROR DRT-0206]
       checkConnectivity error`` on ``net8560``, whose wire ended on M5 at
       x 92.148, 0.11 um inside tag 3 and off its pin
   * - F: route_2's global route with the same 192 lines
     - on the site grid
     - no stop in the first iteration (21 minutes, 38,957 violations);
       DRT-0206 on three nets, among them bank 2's ``read_data[10]``,
       whose last via stands 12 nm west of the pin
   * - G: route_2's global route, no lines, every macro moved east by the
       least amount that puts an M5 track through the middle of the 24 nm
       strip beside its pin column inside the macro
     - +2 to +62 nm
     - no stop in the first iteration (35 minutes at 7 threads, 30,060
       violations at 90%); DRT-0206 on two nets, the same two as in F
       (bank 2's ``read_data[10]`` and ``net9077`` at tag 0)

The pin access puts each via in the 24 nm strip on either side of the pin
(inside the macro, or just outside it), on an M5 track where one passes
through the strip and else on a half-track. A half-track via has no way on
(DRT-0255); attempt G, whose strips inside the macros each hold a track,
had none. Pin columns on the M5 tracks (B, D) leave a half-track in both
strips. The lines of E and F give the half-track vias a way on, but then
the router also reached vias off the pin whose short M4 link to the pin it
did not draw, and its connectivity check stopped it (DRT-0206); G shows
the same two links missing without the lines, so that failure is not the
lines' own.

The floorplan now places every macro as in G (``flow/macros.tcl``; the
floorplan check's rule ``access track`` holds it), and the lines are not
used.

The pass of commit 3b5eab3
==========================

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - instances
   * - detailed placement, ideal clocks (``scripts/analysis/timing.tcl``)
     - -41.3
     - -0.38
     - `-`
     - 49,103 (42,328 standard cells, 6,341 um2)
   * - after the tree, setup and hold repair
     - -35.5
     - `-`
     - -28.4
     - 54,992 (48,217 standard cells, 7,131 um2, 4,482 hold buffers)

Utilization 44.4%, SLVT 10.6% of cells (4,490 of 42,328), by
``scripts/check_utilization_slvt.sh``. The worst placement paths end at the line state's read-valid bits (4
endpoints, -41.3 ps) and its valid and recency bits from the fill engine's
entry registers (-26.5 ps). After the tree the setup repair ended at
``select.record[210]`` with 261 endpoints violating; hold repair stopped
at a miss table scan input (RSZ-0064). Registers arrive -82.0 to +31.0 ps
from the mean at the slow corner.

.. image:: route_3.png

The global-route database of this pass. Orange are macros, blue scan
flops, grey other cells, green the pins.

Global route, 14 threads::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              387716        151638           39.11%             3 /  0 / 118
   M3              528954        277914           52.54%             0 /  3 / 19
   M4              410375        153921           37.51%             3 /  1 / 177
   M5              641425        292619           45.62%             0 /  3 / 96
   M6              674716        262714           38.94%             5 /  0 / 209
   M7              681424        152722           22.41%             0 /  4 / 83
   Total          3324610       1291528           38.85%            11 / 11 / 702
   [INFO GRT-0018] Total wirelength: 863073 um

Detailed routing, 14 threads: pin access found an access point for every
pin, and the first iteration ran to its end with no DRT-0255 (24 minutes,
33,518 violations). The connectivity check after it stopped the step on
one net, the write enable (``we_in``) of tag 0::

   Error: net9065 1 pin not visited #guides = 17
   frPathSeg: begin (59340 151632 ) end ( 59436 151632 ) layerNum 12
   frPathSeg: begin (59340 151620 ) end ( 59340 151632 ) layerNum 10
   frVia: at ( 59340 151620 )
   INSTTERM: (INST/CELL/TERM/NET) place9066 BUFx6f_ASAP7_75t_L Y net9065
   [ERROR DRT-0206] checkConnectivity error.

The wire ends in a via down to M4 at x 59.340, 12 nm east of the pin
(59.304 to 59.328), in the strip outside the macro; the via's M4 reaches
11 nm onto the pin, but the router's own link from its access point to
the pin is missing, so it counts the pin as not reached. The same pin
failed so in attempts F and G.

Attempt H, on the same global route (commit 4be2696): an M5 obstruction
30 nm wide along the outside of every macro's pin edge during detailed
routing, so that the pin access would keep only the strip inside the
macro. It counted 898 valid macro access points in place of 3,184, ran the
first iteration to its end (about 30 minutes, 51,984 violations) and
stopped the same way on two nets: tag 0's ``we_in`` again, ending in a via at
x 59.340 inside the obstruction, and bank 3's ``read_data[10]``, ending in
a via at x 134.700, 12 nm west of its pin. The obstruction keeps no access
point out of that strip, and it was taken out of the flow again.

What is left
============

The access vias in the strip outside a macro need the router's short M4
link to the pin, and for a few pins (one to three in each run) it does not
draw it. Both strips beside a pin hold an M5 track or both a half-track,
so the macro placement cannot leave only the inner one usable. Not tried
yet: the link drawn by the flow itself, as a piece of each such net's
wiring from the strip inside the macro to the pin before detailed routing;
and a detailed route on the pin access of a run of its own whose access
points in the outer strip are removed from the database before
``detailed_route -no_pin_access``.
