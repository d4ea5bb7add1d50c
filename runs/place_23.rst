========
place_23
========

Placement of the mended RTL with the data row east of the inner corner
held to 25% in global placement (FLW-0162), against run route_22's
placement of the same netlist. Each variant is ``make place`` at 8 threads
from route_22's floorplan database (synthesis and floorplan unchanged by
content), then a one-iteration global route of ``3_place.odb`` for its
congestion only (``scripts/analysis/global_route_probe.tcl``, ``ITER=1``,
2 threads, the notch obstructed). Variant A is commit 14e12de (corner's
rows at 30% kept); variant B drops the corner's blockage
(``CORNER_DENSITY = 0``).

::

  [INFO FLW-0160] inner corner: 96.16 88.56 108.16 100.56 um at most 30% full for global placement
  [INFO FLW-0162] channels east of the inner corner: 108.16 4.22 197.64 88.56 um at most 25% full for global placement

.. list-table::
   :header-rows: 1

   * - figure
     - route_22 (c3d7231)
     - A (14e12de)
     - B (no corner blockage)
   * - cells east of x 132 um in the south leg (um2)
     - 355
     - 85
     - 87
   * - of them line state, fill engine, control and bridge (um2)
     - 28 + 10 + 17 + 16
     - 0
     - 0 + 1 + 0 + 0
   * - one-iteration overflow, max H / max V / total
     - 15 / 10 / 1,042
     - 4 / 1 / 18
     - 4 / 1 / 28
   * - one-iteration wirelength (um)
     - 640,939
     - 609,668
     - 607,784
   * - routing demand (of 2.92 M)
     - 957,836 (32.8%)
     - 905,458 (31.0%)
     - 902,273 (30.9%)

Cells by region come from the instances' locations in ``3_place.odb``
(bounding box corner, south leg below y 88.56 um). In route_22 the cells
at the top of data channel 2 (x 134 to 139 um) were line-state flops of
``valid`` and ``recency``, their write gates, fill records and placement
buffers, each with a load or driver in the upper leg's east part; the
congested gcells of route_22's one-iteration route lay at x 100 to 140 um,
y 60 to 110 um. In A the channels east of the corner hold 46 um2 of
way-select registers, 25 um2 of gates and 12 um2 of placement buffers; the
control and bridge registers moved to the bottoms of data channels 0 and
1, beside their pins. The remaining overflow of A lies in squares of 10 um
at x 60 to 80 um, y 80 to 110 um (9) and at x 100 to 110 um, y 80 to 100
um (9, beside the corner).

.. image:: place_23.png
   :width: 320

A continues as run route_23. Not judged here: timing (the global route of
the full run reports it), and the tree stage's hold buffers, which the
upper leg's east part, now fuller, has to take.
