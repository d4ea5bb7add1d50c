========
route_20
========

The base revision from a fresh checkout with an empty build folder at
commit 8dc4003, the first layout of the mended register crossings: the
bridge keeps a copy of RECORD_BASE taken when ENABLE is set, and the core
loads a status or counter read's data once a request (59 and one more
flip-flops). ``make signoff JOBS=8 SIGNOFF_ARGS=--record``, thread counts
as committed. Timing rests on the typical-only SRAM views, so every timing
figure is an estimate.

The new flip-flops moved the placement, and its global route did not
converge at the inner corner:

::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clkbuf_macro_feed_0_clk_net
  Total          2921832       1171488           40.09%            36 / 12 / 209
  [INFO FLW-0111] global route before repair: setup -661.9 ps, hold -203.3 ps
  [INFO FLW-0156] slew repair on scaled wires: 1958 pins over the limit before
  [INFO RSZ-0038] Inserted 893 buffers in 463 nets.
  final | ... |   -2.405 |     -873.5 |       -7.4 |    336 | control.counter\[5\].low_full$_SDFF_PN0_/D
  [WARNING GRT-0115] Global routing finished with congestion.

After 50 extra iterations the router's report (``congestion-50.rpt``) held
12 of horizontal and 2 of vertical overflow, all in the gcell at the inner
corner (108.87 to 109.44 um, 87.21 to 87.78 um). It then dropped the trunk
rule of one macro feed net and ran 50 more, and ended with 209 of overflow.
After the repair the incremental routes still ended congested, 42
horizontal and 16 vertical at 100 to 120 um, 80 to 100 um. Every route
from the upper leg to data channel 2 turns east at that corner over the
top of the data macro, where only M5 to M7 are free (picture: placement
of the tree stage by unit). route_19's placement had routed there with no
overflow. Each incremental route of the repair ran its own extra
iterations, so the global route stage took over two hours, against about
20 minutes in route_19. The run was stopped during hold mending, since
the route gate fails on any route that ends congested.

.. image:: route_20.png
   :width: 320

The tree stage's own read of the fill register's branch led to run
:doc:`clock_7`. The fix for the corner went into the flow at c3d7231: a
partial blockage of 30% over the rows within 12 um of the inner corner in
global placement (FLW-0160). Not run: detailed route, the ECO stage and
sign-off.
