================
Outline revision
================

The ``notch`` revision gives the exact-match stage the strip of
``NOTCH_STRIP`` (12 um) along the notch's west inner edge, which ``base``
keeps free of macros. It is made from the routed ``base`` database
(``6_final.odb``) by four scripts that ``make`` runs once ``base`` is
built. RTL, netlist function, macro placement and the ``clk`` root are those
of ``base``, and the base's RTL, scripts and database are not changed. The
revision is a flow variant of its own, ``notch``, with its results under
``build/flow/results/asap7/emmet_fcc/notch/``, and it is signed off with
``signoff/emmet_fcc_notch.toml`` against the same locked limits.

Every coordinate is derived from the base database's die polygon and from
``flow/config.mk``, so the scripts follow a change of the base outline.

What changes
============

.. list-table::
   :header-rows: 1

   * - object
     - in ``notch``
   * - die
     - the inner corner moves ``NOTCH_STRIP`` west; the bounding box is
       unchanged
   * - core
     - follows the die with the same margin; the rows of the west leg that
       reached into the strip end at the new core edge on the site grid
   * - taps
     - the taps in the strip are removed, and each cut row gets its right
       end cap back at its new end, under the same name
   * - power grid
     - shapes and vias in the strip are removed; M1 and M2 rails end at the
       new core edge, M6 straps at the last M7 strap, and an M7 strap of
       the strip that runs on south ends where the M7 straps east of the
       notch end
   * - supply pins (M7 straps)
     - cut as the M7 straps
   * - lookup pins
     - on the new notch edge, in the order of ``flow/pin_order.txt`` and at
       its pitch, placed by the rule of ``flow/pins.tcl``; their y positions
       are those of ``base``, since the edge's span is unchanged
   * - other pins
     - unchanged, shape for shape
   * - routing obstructions over the notch
     - those of ``base`` are removed and ``flow/notch_blockage.tcl`` makes
       them again from the new die polygon
   * - cells in the strip
     - placed west of the new edge, either in free gaps near their nets
       with the other cells held (``NOTCH_PLACEMENT=gaps``) or by
       incremental global placement with every cell but the clock tree's
       free to move (``global``)
   * - wires
     - every signal net but the clock trunk's unmoved nets is routed
       again, globally and in detail, and repaired as in the base's global
       route step

Steps
=====

.. list-table::
   :header-rows: 1

   * - step
     - script
     - writes
   * - outline, rows, taps, grid, pins
     - ``flow/notch_outline.tcl``
     - ``notch_outline.odb``, the strip's cells and the nets to route again
   * - placement of the strip's cells
     - ``flow/notch_place.tcl``
     - ``notch_place.odb``
   * - wires removed, global route and repair, route gate
     - ``flow/notch.tcl``, ``flow/route_gate.sh``
     - ``notch_repaired.odb``
   * - detailed route, fill
     - ``flow/notch_route.tcl``
     - ``6_1_fill.odb``
   * - extraction, final report, GDS
     - the flow's ``do-6_report`` and ``do-gds``
     - ``6_final.odb``, ``6_final.spef``, ``6_final.gds``

``flow/notch.mk`` holds the targets: ``notch`` builds the revision,
``notch-check`` runs ``scripts/check_notch.py`` and its bad inputs
(``notch-cases``), and ``notch-signoff`` adds the scan flush, the
utilization and SLVT check and the sign-off command. The scripts run at
``NOTCH_CORES`` (4) threads.

The outline step sets the die with ``ifp::make_polygon_die``, which also
renews the system-reserved obstructions outside the polygon but clears the
routing tracks. The kit's track script makes them again from the unchanged
die box, and the step stops (``FLW-0107``) unless they equal the base's.

``NOTCH_PLACEMENT`` chooses how the strip's cells are placed. With ``gaps``
(the default) each of the strip's cells goes to the nearest free gap of its
size, row by row, and then, in two passes, to the free gap nearest the
middle of its nets where that shortens its wire
(``flow/notch_common.tcl``). The legalizer then confirms them with every
other cell locked; should a cell find no site, the cells within a growing
window around the strip's cells are freed too, and those that keep their
sites get the base's orientation back. The rows beside the strip are about
three quarters full, so the strip's cells land far from their nets: in run
``notch_4`` they travelled 52 um on average, the global route's demand grew
by 44% and its overflow did not clear.

With ``global`` the strip's cells start unplaced and
``global_placement -incremental`` places them at ``NOTCH_PLACE_DENSITY``
(the base's ``PLACE_DENSITY``) with the clock tree's buffers and gates held where the
base put them. The legalizer then places every cell, and those that keep
their sites get the base's orientation back. On run route_18's base the cells
(7,280 um2) fill 91% of the free rows, so the placer raises the density to
what they need (0.918). The routability mode of the base's placement does
not run in incremental placement: given ``-routability_driven``, the placer
made no routability iteration. Nearly every instance moves, by 0.5 um on
average, and the revision misses the limit of 20% on the moved share (run
``notch_5``).

The new inner corner stands over data channel 2, whose rows east of the new
core edge lie under the notch. Their cells reach the west leg only through
the corner, so with ``global`` they are held to ``NOTCH_OVERHANG_DENSITY``
(20%) over ``NOTCH_OVERHANG_DEPTH`` (28.56 um) below the corner during
global placement. In the base these rows hold line-state cells beside the
strip.

The trunk nets of ``clk`` (rule ``clock_trunk``) whose cells all stay in
place and whose wires keep out of the strip keep the base's wires, and
their cells are held through the repair. The trunk's root buffer stands at
the inner corner and the trunk runs along the band over the data row.
Routed again there, it made the global router take the rule off one trunk
net after each full round of iterations that left overflow on it
(``GRT-0273``) and start the round again. The global router routes no net
that has wires. The trunk nets whose buffers stood in the strip are placed
anew, and they are routed again without the rule.

Every other signal net loses its wires, and the repair step routes the
whole design globally with the capacity held back by
``NOTCH_GRT_ADJUSTMENTS`` and repairs it as ``flow/global_route.tcl`` does
(slew with its margin, setup with 50 ps, hold in mending rounds, each
followed by legalization and an incremental route). The capacity held back
is 0.20 on M2 to M4 and none on M5 to M7, since every east-west wire from
the channels east of the corner crosses the data row on M6 and turns north
over the macros on M5 and M7, where no pin is reached. The base's route
gate (``flow/route_gate.sh``) judges the result before the detailed route,
which runs in full up to the base's last iteration. Should the router stop
with ``DRT-1231`` on a pin whose net has wires, that net loses them and the
route starts again, at most ``NOTCH_ROUTE_ATTEMPTS`` (4) times.

Checks
======

``scripts/check_notch.py`` compares the revision's database with the base's
and with the base's floorplan database (``2_1_floorplan.odb``, after the
scan swap).

.. list-table::
   :header-rows: 1

   * - rule
     - passes when
     - bad input
   * - outline
     - the inner corner lies ``NOTCH_STRIP`` west of the base's, in the
       same box
     - ``tests/cases/notch_utilization.tcl`` (fails both rules)
   * - moved share
     - at most 20% of the base's instances (fill cells aside) are moved,
       removed or added
     - ``tests/cases/notch_moved_share.tcl``
   * - utilization
     - the starting utilization, the standard-cell area after the scan
       swap over the core outside the macros (as ``scripts/check_floorplan.py``
       computes it for ``base``), lies within 2 points of 54%
     - ``tests/cases/notch_utilization.tcl``
   * - pins
     - every signal pin but ``lookup_*`` keeps its shapes, and the supply
       pins change only east of the new edge
     - ``tests/cases/notch_pin_moved.tcl``
   * - lookup pins
     - the lookup pins lie on the new edge in the committed order at its
       pitch
     - ``tests/cases/notch_lookup_order.tcl``
   * - macros
     - every macro keeps master, place and orientation
     - ``tests/cases/notch_macro_moved.tcl``

Each case script writes a damaged copy of the revision's database, and
``make notch-cases`` requires the check to fail it under the rule named.

The sign-off configuration's ``[frozen]`` table compares the revision with
the base's ``6_final.odb``. It keeps ports, logic, pins and the pin order,
and excepts the lookup pins. Placement, the clock tree and the outline
change by design and are not kept.
It also holds a goal on the share of moved, removed and added cells, from
the frozen check's figures over the placement check's cell count, at the
limit of 20%. ``scripts/check_notch.py`` counts the same share over every
instance, taps included.

Figures
=======

The figures below come from run ``notch_1`` (``runs/notch_1.rst``) on a
copy of run ``route_8``'s routed database, whose outline predates the
current one. Timing rests on the typical-only SRAM views and on placement
parasitics, and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - ``notch_1``
   * - cells of the strip legalized
     - 5,491 (1,200 um2)
   * - rows cut, taps removed (end caps returned)
     - 57, 713 (57)
   * - supply shapes removed or cut
     - 7,654
   * - nets routed again
     - 6,475 (6,351 that lost their wires and the new buffers' nets)
   * - instances moved, removed or added (check)
     - 11.7% of 54,065, against 20%, on the repaired database
   * - setup WNS / TNS, base and revision (placement parasitics)
     - -45.3 ps / -0.9 ns and -188.9 ps / -19.2 ns
   * - starting utilization (check)
     - 45.9%, since route_8's outline was drawn for 37.6% in ``base``

The lookup logic that the base's placer packs into the strip carries most
of the revision's cost. Its cells travel an average of 44 um to free sites
west of the tag and handle macros, whose halos reach the new core edge, and
the worst paths after the repair run through the line state's read-valid
and recency registers.


On the current base (run ``route_9``), the strip holds 6,015 cells of the
line state. Their legalization within 60 um, with every other cell locked,
stopped with DPL-0036 after 42 minutes; within 120 um it placed them all,
and the check gave 12.4% of the instances moved and 55.8% starting
utilization on the legalized database. Setup there read -1,011.8 ps on
placement parasitics, and the repair step's legalization stopped with
DPL-0036, so the revision has no routed database on that base
(``runs/notch_1.rst``).

On run route_13's base (``runs/notch_4.rst``) the strip's 6,056 cells,
spread to the free gaps with every other cell held, moved 11.8% of the
instances, but the global route kept 15,490 gcells over capacity after 20
extra iterations. Placed again by incremental global placement, the
revision's global route came to 513 gcells over capacity after 20, all at
the inner corner, while 85.4% of the instances moved, against the limit
of 20%.

On run route_18's base (``runs/notch_5.rst``), placed again by incremental
global placement, 85.1% of the instances moved and the starting
utilization was 55.8%. With no capacity held back on M5 to M7, 0.20 on M2
to M4, the trunk's wires kept and channel 2's rows under the notch limited,
the global route still kept 52 gcells over capacity after 50 extra
iterations, most of them at the mouth of channel 2 under the inner corner,
so the revision has no routed database on that base either.
