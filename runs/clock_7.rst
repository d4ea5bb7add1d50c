================================================
Run clock_7: far leaf buffers fed one buffer up
================================================

Run clock_6 showed that the tree stage, even on clock wires scaled to the
extraction, leaves the fill register's branch late, because none of its
steps moves a late branch earlier. This trial reads that branch on route_20's
tree and tries a step that does. Timing rests on the typical-only SRAM
views and is an estimate.

``scripts/analysis/clock_tree.tcl`` at SS with ``CLOCK_RC_SCALE="1.30
1.22"`` on route_20's tree-stage database (commit 8dc4003) put 31 port
registers beyond 45.5 ps of the registers' mean, the latest at +50.0 ps.
Walking the fill gate's branch from the gate down showed the cause:

::

  clkbuf_2_2_0_fill.fill_clock BUFx24 at (56.0,63.5) in -81.6 out -49.5
    clkbuf_3_5__f_fill.fill_clock BUFx24 at (56.0,79.7) in -46.1 out -19.7  far 104.3 um
      clkbuf_leaf_32_fill.fill_clock BUFx12f at (135.0,54.3) in 23.5 out 49.6
      clkbuf_leaf_31_fill.fill_clock BUFx12f at (135.5,55.6) in 23.4 out 49.6
      clkbuf_leaf_30_fill.fill_clock BUFx12f at (135.3,57.5) in 23.2 out 49.6
      clkbuf_leaf_29_fill.fill_clock BUFx12f at (135.6,60.8) in 22.7 out 49.0

The fill register's bits next to the data macros' inputs at the east end
sit 80 um from the level-3 buffer that the builder placed on its H-tree,
and that one wire takes 43 ps. Connecting those four leaf buffers by hand
to the level-2 net, one buffer up, took the port registers to -22.7 to
+28.9 ps with no other change.

The same move as a step of the tree stage (``flow/cts_post.tcl``,
FLW-0158) times the tree on the scaled M5 wires, moves every leaf buffer
over 50 um from its driver whose registers arrive over 20 ps late, keeps
the moves that bring the registers nearer the mean, and undoes the step if
the port registers' worst offset grows. ``make cts`` on a copy of
route_20's databases (synthesis, floorplan and placement kept by their
stamps), 8 threads:

::

  [INFO FLW-0158] 27 far leaf buffers of clk fed one buffer up, port registers within 26.9 ps of the mean (46.5 before) on scaled wires: ...
  [INFO FLW-0077] clk at slow: registers from -24.9 to 44.8 ps off the mean
  [INFO RSZ-0032] Inserted 2823 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure, SS, scaled wires
     - route_20's tree
     - trial tree
   * - port registers off the mean (ps)
     - -22.8 to +50.0
     - -23.2 to +28.3
   * - port registers beyond 45.5 ps (of 790)
     - 31
     - 0
   * - fill register, latest off the mean (ps)
     - +50.0
     - +28.3
   * - registers' spread (ps)
     - 96.7
     - 96.7
   * - clock pin slew, worst (ps)
     - 48.7
     - 48.7
   * - hold buffers of the tree stage
     - 2,746
     - 2,823

The step went into the flow at b2e1976. It does not narrow the registers'
spread, which the clock targets' register skew (91 ps) reads. Not run on
the trial tree: global route, detailed route and sign-off, which run
route_21 gives.
