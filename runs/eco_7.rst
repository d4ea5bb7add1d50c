=====
eco_7
=====

A resize round in the ECO stage, on run route_23's routed database
(``make eco`` with 14 threads in a copy of route_23's build folder; not
committed). After the flavour swaps, a driver still over a slew limit took
the next drive strength of its cell in its flavour, every other cell was
locked for ``detailed_placement``, the resized cell's nets lost their wires
and were routed again (``global_route -start_incremental`` /
``-end_incremental``, then ``detailed_route`` with the route stage's
arguments up to iteration 30).

::

  [INFO FLW-0164] ECO resize: control.counter\[3\].count\[17\]$_SDFF_PN0_ from SDFHx1_ASAP7_75t_SL to SDFHx2_ASAP7_75t_SL
  max displacement            0.1 u
  [ERROR DRT-1231] Pin state.recency_0\[94\]$_DFFE_PP_/SE does not have access point
  [WARNING FLW-0167] ECO resize: route attempt 1 stopped at state.recency_0\[94\]$_DFFE_PP_/SE; net net14953 loses its wires
  [INFO DRT-0199]   Number of violations = 31.
  [ERROR FLW-0165] ECO resize: the detailed route left 31 violations

The first route stopped with DRT-1231 on the scan enable pin of a line
state register 83 um from the resized one, on a net that was not touched.
With that net's wires taken off, the second route stood at 31 violations
from about iteration 10 to iteration 30: 9 shorts (6 with VDD or VSS), 6
metal spacing and 16 end-of-line and cut spacing markers, all at x 67 to
94 um, y 0.5 to 2.5 um, on the resized register's data net and scan enable
net (16 loads), both routed again, and a neighbouring scan enable net.
That strip holds the control and bridge registers at their pins, and
rerouting whole nets of many loads through it did not close.

The resize round stays out of the flow, and run :doc:`eco_8` tried a
buffer beside the driver instead, which routes again only the failing net
and the buffer's. Setup through the net had 124.6 ps of slack at the slow
corner, and hold 121.1 ps, on route_23's final database (OpenSTA with the
flow's extraction), so a buffer's delay costs no endpoint.
