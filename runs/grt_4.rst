=====
grt_4
=====

A trial of the global route step with a wire model scaled to the
extraction, on the tree database of :doc:`clock_3` (route_11's placement,
the trimmed tree), at 4 threads against the flow's 8. It was not taken
into the flow. Timing rests on the typical-only SRAM views and is an
estimate.

Why
===

In run route_11 the global route's repair left setup at +18.6 ps with a
50 ps margin, and the extraction read -85.2 ps. A new global route of
route_11's 5_1_grt.odb, timed three ways on the same netlist
(``scripts/analysis/grt_correlation.tcl``, slow corner alone), showed that
the platform's layer values read the paths about 100 ps short, and that
the values scaled by the extracted ratios of route_11's routed nets
(``scripts/analysis/layer_rc_ratio.py``: M3 resistance 1.731, M4 1.585,
M5 to M7 about 1.3, capacitance 1.12 to 1.35, M2 kept) track the
extraction at the failing endpoints::

  [INFO FLW-0150] global route, platform layer values: setup 14.1 ps, tns 0.0 ps
  [INFO FLW-0150] global route, layer values of rc_route11.tcl: setup -67.4 ps, tns -4732.3 ps
  [INFO FLW-0150] extraction: setup -85.2 ps, tns -3565.2 ps
  [INFO FLW-0152] 131 failing endpoints within 200 ps on the scaled values, median gap 0.6 ps

With route_9's ratios, which also scale M2, the estimate read -92.2 ps
and a median gap of -16.1 ps.

What was tried
==============

The global route step read the scaled values after the platform's, and
its setup repair aimed 10 ps above zero in place of 50.

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
   * - before repair
     - -162.8
     - -33.2
   * - after the setup repair (1,231 moves, 793 cells resized, 647 of
       them to another threshold flavour)
     - -14.9
     - `-`
   * - after six rounds of hold mending (743 buffers)
     - -122.7
     - +13.7

The route gate (-45.45 ps) would have stopped the run. The worst paths
after mending run from ``axi_rdata`` on the west edge to the fill
register through chains of seven BUFx2 hold buffers, from the tree stage
and from the mending, that legalization scattered over 20 um of the full
west part (``hold13969`` at x 10.1 um, ``hold11948`` at x 1.5 um and
y 50.0 um, back to x 8.8 um): a BUFx2 drove 21.8 fF with 179 ps of slew::

   1   21.8  178.7   88.5 1053.0 ^ hold13969/Y (BUFx2_ASAP7_75t_R)
   1   15.2  125.5  139.6 1192.6 ^ hold11948/Y (BUFx2_ASAP7_75t_R)

The mending judges each endpoint's setup room before its buffer is
placed, and the scaled values make the scattered buffers' wires slower
still.

What follows
============

The scaled wire model stays out of the flow until the west part has room
for the hold buffers near their loads (:doc:`west_1`); the setup lost
after the global route is taken back on the routed database by the ECO
stage's threshold-voltage round (:doc:`eco_5`). Not tried: the scaled model
together with the west part's density limit, and hold buffers placed at
their load pins.
