=====
eco_8
=====

A buffer round in the ECO stage, on run route_23's routed database
(``make signoff`` with the ECO stage at 14 threads in a copy of route_23's
build folder; not committed). After the flavour swaps, each net still over
its slew limit whose driver had no faster flavour got a BUFx4f beside the
driver that took all of its loads; every other cell was locked for
``detailed_placement``, the net lost its wires, and the net and the
buffer's were routed again (``global_route -start_incremental`` /
``-end_incremental``, then ``detailed_route`` with the route stage's
arguments up to iteration 30).

::

  [INFO FLW-0164] ECO buffer: eco_slew_buffer_1 (BUFx4f_ASAP7_75t_L) beside control.counter\[3\].count\[17\]$_SDFF_PN0_ takes the 4 loads of _03075_
  max displacement           34.1 u
  [WARNING FLW-0167] ECO buffer: route attempt 1 stopped at state.recency_0\[94\]$_DFFE_PP_/SE; net net14953 loses its wires
  [INFO DRT-0199]   Number of violations = 20.
  [ERROR FLW-0165] ECO buffer: the detailed route left 20 violations

The driver (x 86.4 um, y 2.6 um) and its loads (x 57.1 to 85.5 um) lie in
the strip along the south edge, whose rows had no free site for the buffer
beside the driver: legalization moved it 34.1 um. The first route stopped
with DRT-1231 on the same untouched scan enable pin as in :doc:`eco_7`;
the second stood at 20 violations (14 shorts, 6 cut spacing and
end-of-line markers) from the first iterations to iteration 30, all on the
driver's net and the buffer's, at x 59 to 93 um along the south edge and
at x 92.9 um, y 3.7 to 20 um, beside the data macro's pins west of data
channel 1. The buffer round stays out of the flow. Mending this net on the
routed database needs a free site beside its driver (a spare cell placed
before routing, or room left in that strip), or the global route's slew
repair has to buffer it before detailed routing.