=========================================================
Run route_4: pin centres on the global-route cell lines
=========================================================

The connectivity stops of the detailed router after its first iteration
(DRT-0206, :doc:`route_3`) are traced to the position of the failing pins
against the global router's cell grid, and the macros now keep every
signal pin centre 3 nm off its lines (commit 1646ae8). Every timing figure
rests on the typical-only SRAM views and is an estimate. Thread counts:
placement and clock tree 8, global and detailed routing 14, the experiment
7.

Which pins failed
=================

The detailed router reads the global router's cell grid (``GCELLGRID X 0
DO 343 STEP 570``, the same in y) and splits each iteration's work into
boxes along its lines. Of the 3,184 signal pins on the 16 macros, 42 had
their centre exactly on a line of that grid in y, and 14 of those on a
multiple of 3.99 um (seven cells) as well. Every pin that failed the
connectivity check in route_3's attempts F, G and H and in the pass of
commit 3b5eab3 is among those 14:

.. list-table::
   :header-rows: 1

   * - pin
     - centre y (um)
     - failed in
   * - tag 0 ``we_in`` (``net9065``, ``net9077``)
     - 151.620 = 266 x 0.57
     - F, G, H, pass of 3b5eab3
   * - bank 2 (way 1 low) ``rd_out[10]``
     - 19.950 = 35 x 0.57
     - F, G
   * - bank 3 (way 1 high) ``rd_out[10]``
     - 19.950
     - H

No pin whose centre lay off those lines failed. The router's connectivity
check finds a pin from a via only if the via's origin lies on the pin
shape, so a via in the strip outside the macro needs the short M4 path
segment that the pin access stores with the access point; at these pins
that segment was missing. Why a line through the access point drops it was
not traced in the router's source; the experiment below tests the
position alone.

Experiment I
============

Route_3's global-route database of commit 3b5eab3, with all 16 macros
moved 3 nm north (``setLocation`` on the database, nothing rerouted), and
the first iteration of detailed routing at 7 threads with the flow's
arguments: pin access found an access point for every pin, and the first
iteration ran to its end (39 minutes, 33,606 violations) and the
connectivity check after it passed; the second iteration had started when
the run was stopped by hand.

The rule
========

``flow/macros.tcl`` now lifts each macro from the row grid by the least
amount that keeps every signal pin centre 3 nm or more off the lines of a
0.57 um grid (``ROUTE_GCELL``, ``MACRO_PIN_GCELL_CLEARANCE`` in
``flow/config.mk``). The pins stand on a 0.288 um pitch and the cell is a
multiple of 6 nm, so 3 nm is the most that holds for every pin. It gives
3 nm for every macro but the waiting list, which stays on the row grid.
The floorplan check holds it (rule ``gcell line``; it reads the layout's
own gcell grid once global routing has made one) and rejects the failing
case in ``tests/cases``.

The pass of commit 1646ae8
==========================

The flow was run again from the macro placement (synthesis and the first
floorplan step unchanged).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - instances
   * - detailed placement, ideal clocks (``scripts/analysis/timing.tcl``)
     - no endpoint below 0
     - `-`
     - 48,886 (42,111 standard cells, 6,521 um2); utilization 44.3%, SLVT
       10.7% (4,490)
   * - after the tree, setup and hold repair (the step's own report)
     - -7.4 (469 endpoints below 0 before the repair, worst -196.0)
     - -113.4 (2,895 endpoints below 0 before the repair, worst -159.7)
     - 56,514 (49,739 standard cells, 7,426 um2, 6,293 hold buffers);
       utilization 50.5%, SLVT 9.8%

Hold repair took its bound of buffers (8% of the instances) and stopped
with 1.17 ns of hold TNS left, its worst at a scan input
(``buffer.error[179]`` SI, RSZ-0064). Registers arrive -54.7 to +97.9 ps
from the mean at the slow corner. The chain shift simulation of the tree
database passed (``make scan-check``: eight chains, 1,442 shift cycles).

Global route (own step, 14 threads, 9 minutes)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              387747        155328           40.06%             5 /  0 / 171
   M3              528954        281437           53.21%             0 /  4 / 40
   M4              410121        154979           37.79%             4 /  0 / 221
   M5              641425        290611           45.31%             1 /  3 / 77
   M6              674716        268525           39.80%             4 /  1 / 311
   M7              681424        157135           23.06%             1 /  4 / 64
   Total          3324387       1308015           39.35%            15 / 12 / 884
   [INFO GRT-0018] Total wirelength: 875132 um

The overflow lies in the south-west of the south leg (x 20 to 80 um, y 0
to 40 um: 385 of the 691 horizontal) and at the inner corner (x 100 to
120 um, y 80 to 120 um: 192), by ``scripts/analysis/congestion_map.py``.

Detailed routing, 14 threads: pin access found an access point for every
pin, and no DRT-0255 or DRT-0206 stopped it. Violations after each
iteration and its time:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed (min)
     - CPU time over elapsed
   * - 0
     - 43,875
     - 19.6
     - 13.0
   * - 1
     - 18,827
     - 19.9
     - 13.1
   * - 2
     - 18,357
     - 12.3
     - 12.9
   * - 3
     - 8,071
     - 13.0
     - 10.4
   * - 4
     - 6,045
     - 11.2
     - 8.2
   * - 5
     - 5,184
     - 10.3
     - 8.1
   * - 6
     - 4,577
     - 11.5
     - 6.3
   * - 7
     - 4,247
     - 9.3
     - 7.0
   * - 8
     - 3,904
     - 11.0
     - 6.6
   * - 9
     - 3,622
     - 13.6
     - 6.3
   * - 10
     - 3,309
     - 17.8
     - 4.4
   * - 11
     - 2,949
     - 21.0
     - 4.4
   * - 12
     - 2,561
     - 32.4
     - 3.5

The run was stopped by hand after iteration 12 (3 hours 23 minutes of
detailed routing): each iteration took off about a tenth of what was left
and took longer than the one before, with fewer threads busy, so the
21 iterations of the flow (0 to 20, as run route_5 found) would not have
ended within the time left for this pass, and its routed database was not written. No ECO, fill, GDS
or sign-off run followed.

The markers of iteration 10 (``5_route_drc.rpt-10.rpt``, 3,309) by 20 um
squares of the layout, rows from the north::

    200     0     0     0     0     0     0     0     0     0     0     0
    180     0    11     0     0     0     8     0     0     0     0     0
    160     0    16     0     0     0     8     0     0     0     0     0
    140     0    16     1     1     3     8     0     0     0     0     0
    120     0    23     0     2     6     4     0     0     0     0     0
    100     0    11     0     2     0   246     0     0     0     0     0
     80     0    28     6     0    14    12    13     0     8     0     0
     60     0   308    68     0    31     0    22     0    22     0     0
     40     0   140    62     0    41     0     8     0     8     0     0
     20     2   234  1299     0   119     0    21     0    20     0     0
      0     0    35   209   186    18     0     5     0     4     0     0

1,299 (39%) lie in the square x 40 to 60 um, y 20 to 40 um: the south
mouth of the channel between banks 0 and 2, whose pins face each other
there. Most of the rest lie along the pin edges of those two banks, under
them in the south strip, and at the inner corner (246). The nets that the
markers in that square name are the low-half read data of ways 0 and 1
(227), the way select's ``pair_selected`` and ``half_select`` nets (231),
and the miss table's clock trees (90); the rest are nets of synthesized
names. Kinds over the whole layout: shorts 1,320 (M4 650, M6 227, M2
198, M3 177 and others), end-of-line keep-out 1,038, metal spacing 501,
end-of-line spacing 200, cut spacing 197, cut shorts 37, rectangle-only
12 and 4 rechecks.

Of the tree step's cells (``4_cts.odb``), 161 of the 1,293 clock buffers
and gates stand in that same square, more than in any other, while only 25
of the 6,293 hold buffers do (most stand in the west leg, x 0 to 40 um, y
60 to 140 um). The miss table's clock trees, named by the markers there,
are part of that load.

.. image:: route_4.png

The global-route database of this pass with the markers of iteration 10
in red. Orange are macros, blue scan flops, grey other cells, green the
pins.

Experiments J and K
===================

Soft placement blockages (``odb::dbBlockage_create``, ``setSoft``) added
after the macro placement, each pass taken from the macro placement
through the tree to the flow's own global route with 7 threads, beside
the pass above with none. The blockages lived in an experiment's copy of
the macro placement script only and are not in the flow.

.. list-table::
   :header-rows: 1

   * - pass
     - soft blockages
     - after the tree: setup / hold WNS (ps)
     - global route overflow (total; H in the south-west, x 20 to 80 um,
       y 0 to 40 um; H at the inner corner, x 100 to 140 um, y 80 to
       120 um)
     - wire length (um)
   * - 1646ae8
     - none
     - -7.4 / -113.4
     - 884; 385; 194
     - 875,132
   * - J
     - the channel between banks 0 and 2 from the core's south edge to
       y 29 um (12 um up the channel)
     - -6.3 / -69.5
     - 2,549; 0; 1,651
     - 903,632
   * - K
     - as J, and the south strip under banks 0 to 4 (x 20.8 to 81.1 um,
       up to the macros at y 17.0 um)
     - -15.0 / -42.9
     - 3,823; 0; 2,511
     - 930,656

Both cleared the south-west completely and moved the overflow to the
inner corner, with three to four times the total overflow: the nets most named there are then the
record macro's write data (``buffer.record_high_memory.write_data``) and
the fill record (``buffer.fill_record``), the bus from the fill engine to
the data banks and the record buffer, which crosses the inner corner
between the two legs. The logic that the blockages pushed out of the
south-west went north, into that crossing. Neither is taken into the
flow; the two congestion points have to be relieved together.
