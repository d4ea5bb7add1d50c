========
route_21
========

The base revision from a fresh checkout at commit b2e1976: route_20's
RTL, placement and global route settings, with the tree stage's new step
that feeds far, late leaf buffers one buffer up (FLW-0158, run
:doc:`clock_7`) and the bench's reset sweeps. ``make signoff JOBS=8
SIGNOFF_ARGS=--record``, thread counts as committed. Timing is an
estimate (typical-only SRAM views).

::

  [INFO FLW-0158] 27 far leaf buffers of clk fed one buffer up, port registers within 26.9 ps of the mean (46.5 before) on scaled wires: ...
  [INFO RSZ-0032] Inserted 2823 hold buffers.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clkbuf_macro_feed_0_clk_net
  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  [INFO FLW-0111] global route before repair: setup -429.4 ps, hold -109.9 ps

The placement is route_20's, and the global route ended congested at the
same inner corner after two rounds of 50 extra iterations, so the route
gate would stop the run. It was stopped during the global route's repair
once the corner blockage (FLW-0160) had been committed. The tree's figures
are those of run clock_7. Not run: detailed route, the ECO stage and
sign-off.
