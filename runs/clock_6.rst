==================================================
Run clock_6: the tree stage on scaled clock wires
==================================================

Run route_19 missed the port skew at the fill register's port registers,
whose branch the tree stage read +28.6 ps from the registers' mean on its
clock wire model (the platform's M5 values) and the extraction +58.1 ps
(``runs/route_19.rst``). This trial asks whether the tree stage, given the
M5 values scaled by the extraction's ratios of route_18 (resistance 1.30,
capacitance 1.22), builds a tree that keeps those registers within 5% of
the period. Timing rests on the typical-only SRAM views and is an
estimate.

The trial ran ``make cts`` at commit cde5da2 with one change, not
committed: after ``set_wire_rc -clock -layer M5`` in ``flow/cts_pre.tcl``
the clock wires took 1.30 and 1.22 times the M5 values, for the builder
and for every measurement of the tree stage. It started from a copy of
route_19's databases, whose stage stamps kept synthesis, floorplan and
placement; the tree stage ran with its committed 8 threads.

::

  [INFO FLW-0157] clock wires at 1.30 and 1.22 times the M5 values
  [INFO FLW-0087] 28 delay buffers taken out of clk: ...
  [INFO FLW-0077] clk at slow: registers from -37.7 to 49.6 ps off the mean
  [INFO RSZ-0032] Inserted 3224 hold buffers.

``scripts/analysis/clock_tree.tcl`` at SS with ``CLOCK_RC_SCALE="1.30
1.22"`` on each tree-stage database:

.. list-table::
   :header-rows: 1

   * - figure
     - route_19's tree
     - trial tree
   * - registers off the mean, tree stage's own model (ps)
     - -33.8 to +37.9
     - -37.7 to +49.6
   * - insertion at the registers, mean / max (ps)
     - 376.7 / 429.7
     - 375.9 / 429.3
   * - fill register, latest off the mean (ps)
     - +47.4
     - +48.3
   * - port registers over 45.5 ps from the mean (of 790)
     - 11
     - 19
   * - hold buffers of the tree stage
     - 2,457
     - 3,224

The builder's tree on the scaled wires leaves the fill register's branch
as late as before. The tree stage now reads it late, but none of its steps
moves a late branch earlier: the delay buffers it takes out are those
whose registers all stay after the earliest one, and the leaf moves and
sink buffers act on single leaves. The scaled model also cost 767 more
hold buffers. The change stays out of the flow. A tree stage that closes
the port skew on these wires needs a step that makes the fill gate's
branch earlier (its level-3 buffer drives leaf buffers up to 84 um away),
or that hangs the late port registers on leaves nearer the mean. Not run:
global route, detailed route and sign-off on the trial tree.
