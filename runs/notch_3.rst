=======
notch_3
=======

The ``notch`` revision on run route_11's base, run by ``make signoff``
after the base's sign-off in route_11's checkout (commit bb47981).
Threads: 4. It was stopped during its global
route. Timing rests on the typical-only SRAM views and is an estimate.

The outline step moved the notch edge from 109.24 to 97.24 um above
y 89.64 um, cut 404 rows at the new edge and took 524 taps out of the
strip, as in notch_2. The legalization step (every other cell locked, 120
um of reach) placed every one of the strip's cells in 50 minutes (route_10's
base: 24 left without a site)::

  [INFO FLW-0110] 6049 cells of the strip legalized west of the new edge

The repair step found 630 slew and 4 capacitance violations on placement
parasitics, put in 1,307 buffers and resized 1,752 cells (1,289 of them to
another threshold flavour), and could not repair every setup violation
(RSZ-0062). Its legalization with every untouched cell locked failed, and
the next window freed every cell within 2 um of a changed one::

  [WARNING FLW-0137] notch repair legalization within 0 um of the changed cells failed: DPL-0036
  [INFO FLW-0103] ECO legalization: 1756 changed instances, 25020 neighbours within 2 um free, 22583 locked
  [INFO FLW-0111] 1756 instances new or resized in the repair; 13894 nets lose their wires

The global route of those nets overflowed and was in its 34th extra
iteration of 50, 95 minutes after the repair step began, when it was
stopped.

What it shows
=============

The strip's cells fit west of the new edge on this base, but the repair
that follows touches so many cells that its legalization frees half of
the die to move (25,020 of 47,603 untouched cells), and every freed cell
that moves counts against the 20% of moved instances. The rerouting of
13,894 nets is a route of its own. The repair's slew and setup work most
likely comes from the strip's cells landing up to 120 um from their nets
(not traced), so the next step to try is a
base that keeps the strip nearly empty without congesting the rows west
of it.
Not reached: the revision's route, final stage, check and sign-off, so no
moved share is measured. The same steps started on route_12's base and
were stopped in their legalization.
