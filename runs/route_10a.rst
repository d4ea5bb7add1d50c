==========
route_10a
==========

A trial of a wire model scaled to the extraction, stopped at global route.
It ran in a development build of the working tree after commit 350e0c6
(synthesis taken over from route_9's build, the same RTL and settings),
with the fakeram pins on M4 tracks (the macros' y on the 48 nm pitch) and
the repair on the global route's parasitics of commit cc0e782. Threads:
placement 8, tree 8, global route 8. Timing rests on the typical-only SRAM
views and is an estimate.

Why
===

On route_9's final database the worst path read -38.5 ps on the global
route's parasitics (the same netlist, routed again globally) and -139.9 ps
on the sign-off extraction. Along it the wire delays and loads grew
throughout, by about 10 to 30% and 37 ps on one net alone (``_13911_``, an
inverter driving 123 loads: 80.8 ps of wire delay on the global route's
parasitics, 118.3 ps extracted)::

  scripts/analysis/layer_rc_ratio.py 6_final.def parasitics/SS.spef setRC.tcl  (run route_9)
  nets compared: 5634 (at least 30 um of routed wire)
  resistance, extracted over estimated: median 1.357
  capacitance, extracted over estimated: median 1.194
    mostly M3: 1346 nets, resistance 1.737, capacitance 1.195
    mostly M4: 360 nets, resistance 1.578, capacitance 1.171
    mostly M5: 1521 nets, resistance 1.310, capacitance 1.217
    mostly M6: 1549 nets, resistance 1.318, capacitance 1.120
    mostly M7: 762 nets, resistance 1.302, capacitance 1.331

The estimate counts the routed length on each layer at the platform's
values (``setRC.tcl``); the extraction adds the pins' access vias and the
coupling of dense routing. ``_13911_`` had 664 vias.

What was tried
==============

Every stage from the floorplan on read the platform's layer values with
resistance times 1.36 and capacitance times 1.19 (clock wires on M5 as
before), the tree's and the global route's hold repair kept 25 ps, and the
global route's setup repair aimed 30 ps above zero. On route_9's tree
database the scaled model read the worst path -101.6 ps on placement
parasitics, against -40.6 ps with the platform's values.

.. list-table::
   :header-rows: 1

   * - step
     - route_9
     - route_10a
   * - tree: setup before / after repair (ps)
     - -138.9 / +2.3
     - -178.2 / -42.5
   * - tree: hold before / after repair (ps)
     - -63.6 / +10.0
     - -98.4 / -83.5
   * - tree: hold buffers
     - 1,557
     - 3,886 (worst endpoint unchanged from iteration 10 on)
   * - registers of clk off their mean, slow / fast (ps)
     - -59.9..+41.7 / -38.8..+38.9
     - -49.7..+71.7 / -32.9..+60.7
   * - global route: overflow
     - 0
     - 3,349
   * - global route: setup / hold before its repair (ps)
     - -42.0 / -
     - -436.7 / -212.5

The worst hold path (``fill.fill_record[238]`` to
``table_entries.cancelled_now[4]/SI``, the scan chain) was launched from
the fill engine's gated branch at 227.9 ps and captured at 355.2 ps at the
fast corner: the free tree's branch carried 108 ps of wire delay, which the
wire model made slower, while the gated branch's delay is mostly cells,
which speed up at the fast corner. A second trial with the tree's repeaters
every 40 um in place of 60 um spread the registers further (-61.4 to
+86.2 ps at the slow corner, hold -135.9 ps before repair) and was stopped.

The global route with 51,134 cells (route_9: 45,740) overflowed on every
layer::

  M3              436209        284276           65.17%             0 /  6 / 1029
  M5              561502        273608           48.73%             1 /  7 / 1043
  Total          2922995       1241445           42.47%            15 / 19 / 3349

Result
======

The scaled model is not in the flow: the tree built against it is worse
balanced at the fast corner, and the hold buffers it takes crowd the
global route. The flow keeps the platform's values, and the global route's
setup repair aims 50 ps above zero to cover the part of the gap between
its parasitics and the extraction that route_9 showed (commit cc0e782).
The runs were stopped at global route; nothing after it was run.
