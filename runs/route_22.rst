========
route_22
========

The base revision from a fresh checkout at commit c3d7231: route_21's
flow with the inner corner's rows, 12 um each way from the corner, held to
30% of their sites in global placement (FLW-0160), after route_20 and
route_21 ended their global routes congested at that corner. ``make
signoff JOBS=8 SIGNOFF_ARGS=--record``, thread counts as committed. Timing
is an estimate (typical-only SRAM views).

::

  [INFO FLW-0160] inner corner: 96.16 88.56 108.16 100.56 um at most 30% full for global placement
  [INFO FLW-0158] 0 far leaf buffers of clk fed one buffer up, port registers within 37.1 ps of the mean (37.1 before) on scaled wires:
  [INFO RSZ-0032] Inserted 2205 hold buffers.
  Total          2921895       1133844           38.81%             0 /  0 /  0
  [INFO FLW-0111] global route before repair: setup -398.5 ps, hold -83.1 ps
  [INFO FLW-0156] slew repair on scaled wires: 1406 pins over the limit before
  [INFO RSZ-0038] Inserted 759 buffers in 411 nets.
  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The global route converged after 42 extra iterations with no trunk rule
dropped. The router's overflow reports at the same iteration counts:

.. list-table::
   :header-rows: 1

   * - extra iterations
     - route_20 (H / V)
     - route_22 (H / V)
   * - 30
     - 22 / 7
     - 7 / 3
   * - 40
     - 10 / 7
     - 12 / 6
   * - 50
     - 12 / 2
     - 0 after 42

The corner still carries the last overflow to clear, because the nets
through it (the line state's valid bits in data channel 2 and their logic
in the upper leg, and the fill select's drivers) run between the legs
whatever the rows at the corner hold. On this placement the tree stage's
new step found no far, late leaf to move: the port registers were within
37.1 ps of the mean on the scaled wires before it.

The slew repair then put 759 buffers on 411 nets, and the incremental
route after it ended congested at the same place: 32 of horizontal and 17
of vertical overflow, all within 100 to 120 um, 80 to 100 um
(``congestion.rpt``). The route gate fails on any route that ends
congested, so the run cannot reach detailed routing; it was left in its
setup repair when the records were written. The corner blockage made the
first route converge but does not lower the demand of the nets that cross
between the legs there. Not run: detailed route, the ECO stage and
sign-off.
