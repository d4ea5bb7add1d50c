=======
notch_2
=======

The ``notch`` revision on run route_10's base, run by ``make signoff`` after
the base's sign-off in route_10's checkout (``runs/route_10.rst``). During
its legalization step the checkout was brought from commit a665a55 to
c5186d6, which changed only ``flow/notch.tcl`` (the repair step, not
reached) and the runs table. Threads: 4.

The outline step moved the notch edge from 109.24 to 97.24 um above
y 89.64 um, cut 404 rows at the new edge, took 524 taps and 7,657 supply
shapes out of the strip, placed the 50 lookup pins on the new edge at
x 97.14 um (y 120.68 to 167.72 um), and found 6,532 nets with wires in the
strip and 6,078 cells in it (route_9's base: 6,015)::

  [INFO FLW-0100] notch edge moves from 109.24 to 97.24 um (core edge 108.16 to 96.16 um) above y 89.64 um
  [INFO FLW-0101] 404 rows cut at the new edge, 524 taps removed from the strip
  [INFO FLW-0104] 50 lookup pins on the new edge at x 97.14 um, y 120.68 to 167.72 um

The legalization step (every other cell locked, 120 um of reach) ran 46
minutes and placed 6,054 of the 6,078 cells; 24 line-state registers
(``state.valid``, ``state.recency_0`` to ``_2`` of lines 80 to 92) found no
free site::

  Diamond Move Failure:             24
  Rip-up and replace Failure:       24
  [ERROR DPL-0036] Detailed placement failed.

On route_9's base the same step placed every cell at 120 um. route_10's
base holds more cells (61.00% against 58.75% on the final database, after
2,825 hold buffers at its global route), so the free sites west of the
strip ran out. Nothing after the legalization ran: no repair, route, check
or sign-off of the revision.

What it shows
=============

A base that packs the line state into the strip leaves the revision no
room with its other cells held. The base must keep the strip nearly free
of cells (a partial placement blockage over it, with the line state's rows
widened to match), or the revision's legalization must move neighbours as
its repair step now does; neither was run.
