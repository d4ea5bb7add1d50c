=========
Floorplan
=========

The block is an L: a rectangle of 196.02 x 207.36 um with a notch of
81.54 x 105.03 um cut from its north-east corner, which the exact-match stage
fills. The notch takes 21% of the bounding box. The inner corner lies at
(114.48, 102.33) um. The core is the die shrunk by 1.08 um (four rows) on
every side, so the core is also an L, of 31,216 um2.

OpenROAD carries the L itself. ``initialize_floorplan`` takes the die and
core as polygons and cuts the rows at the notch, and the pins, the macros,
the power grid and global placement follow the polygon. No placement
blockage stands in for the notch. The global router's grid covers the
bounding box, and it laid guides through the notch, so the route stage
obstructs the notch on every routing layer (``flow/notch_blockage.tcl``).

All coordinates below are die coordinates in microns. Every position in the
flow is derived from the outline and the macro sizes by the floorplan
scripts, which find the macros by master and instance name.

Outline
=======

The outline is the larger of two sizes.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - macro area (16 macros)
     - 16,503 um2
   * - standard-cell area after synthesis
     - 5,010 um2 (41,367 cells, 7,127 flip-flops)
   * - standard-cell area after the scan flop swap
     - 5,529 um2 (each SDFH is 0.073 um2 larger than its DFFHQN)
   * - core area at 50% utilization
     - 5,529 / 0.5 + 16,503 = 27,561 um2
   * - bounding box of that core, notch a quarter
     - 191.7 um square
   * - core area that the macro rows need
     - 31,216 um2
   * - resulting utilization
     - 5,529 / (31,216 - 16,503) = 37.6% before taps and repair

The macro rows set the outline, as follows. The south leg holds the row of
eight data macros and, west of it, the waiting-list macro and the fetch
logic beside the AXI4 pins. Its core width is 11.25 um of west part, 8.36 um
of waiting-list macro and 173.76 um of data row, and the data row is eight
macros of 16.72 um and four channels of 10 um. That gives a die width of
196.02 um, against 191.7 um from the area alone. The south leg height is the
84 um data row plus a strip of 16 um along the south edge for the miss table,
invalidate unit and register bridge next to their pins.

The west leg holds the record pair, the tags and the handle macro beside the
12 um strip. Its width is 4.32 um west column, 43.44 um of record pair,
2 um, 49.44 um of tag row, a 1.08 um halo and the 12 um strip, with the core
margins 114.48 um. Its height is set by the tag row, 10 um above the data
row, and the handle macro above it under an 8 um strip for the result
register on the north edge: 105.03 um.

Because the macro fit is larger than the area-derived size, the utilization
is 37.6% and not 50%. With tap cells and the buffers that placement adds it
is 44.4% after detailed placement (run ``route_7``, commit b79957c; 44.3%
in run ``route_4``). The placement density is 0.78. Below 0.70 the line
state spilled into the data channels (runs ``place_4`` to ``place_6``); at
0.70 the miss table spread along the south strip and up the first two data
channels, where its gated clocks and the way select's pair results
overflowed the strip (run ``route_6``); at 0.78 it keeps to the west part
and the strip west of bank 4, and the global route probe of the placement
overflowed by 1,143 against 2,065 at 0.70 and 1,376 at 0.85 (run
``route_7``). The floorplan check holds the utilization between 32% and
55%.

Macros
======

Macros are placed with pins west (R0) or east (MY) and fixed. Every fakeram pin is a 24 nm M4 square inside the view's
M1 to M4 obstruction, reached only by a via from M5, which the detailed
router's pin access puts in the strip one M5 width (24 nm) wide beside the
pin, inside the macro: on an M5 track if one passes there, else on a
half-track, where the router's grid has no M5 line and the via can lead
nowhere (DRT-0255). Each x is therefore the first at or east of the
0.054 um site grid that puts an M5 track (0.012 um + n x 0.048 um) through
the middle of that strip (``runs/route_3.rst``). Each y is the first at
or north of the 0.27 um row grid that keeps every signal pin centre 3 nm
or more off the lines of the global router's 0.57 um cells, along which
the detailed router splits its work: an access via outside a macro, on a
pin whose centre lay on such a line, lost its link to the pin and stopped
the router's connectivity check (DRT-0206, ``runs/route_4.rst``). The pins
stand on a 0.288 um pitch, so 3 nm is the most that holds for every pin;
it puts the waiting list on the row grid and every other macro 3 nm above
it. The floorplan check holds both rules (``access track``, ``gcell
line``). Instance names are
matched to the roles below, and the way and half come from the instance
names.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - 8 data (bank 2w+h holds half h of way w)
     - one row along the top of the south leg, flush with the east core
       edge, y 17.013 to 101.013, in the order 0 2 | 4 6 | 1 3 | 5 7
     - each pair MY then R0, so its pins face a shared channel; pairs
       stand back to back
   * - waiting list
     - back to back with the west end of the data row, on the row grid 3 nm
       below the data row's bottom
     - R0, pins to the west part
   * - 2 record
     - facing pair 4.32 um from the west core edge, top 8 um below the
       north core edge
     - MY, R0
   * - 4 tag
     - two facing pairs, 10 um above the data row, ending 14.16 um west of
       the notch edge
     - MY, R0, MY, R0
   * - handle
     - above the tag row, east end aligned with it, top 8 um below the north
       core edge
     - MY, pins towards the lookup input along the notch edge

Each data channel joins two ways of one record half, so the first level of
the way select sits between the macros that it reads, and the two channels
of a half stand side by side.

Channel widths
--------------

A data channel carries the pins of two macros (2 x 139 inputs and 2 x 128
outputs on M4 at a 0.288 um pitch) and the cells that serve them: a quarter
of the record select and record register (about 45 um2) and hold buffers on
the macro inputs, which need up to 50 ps at every corner (up to five BUFx2
on each of 278 inputs, 101 um2). At 60% local density over the 84 um
height that is 2.9 um of cells. With a 1.08 um row halo on either macro and
room for the 534 pin escapes to M5, the channel is 10 um. A tag channel
carries 2 x 42 inputs and 2 x 32 outputs and the tag comparators, and is
8 um.

Keep-outs
=========

No macro lies within 12 um of the notch's west inner edge (x 102.48 to
114.48 um, north of the inner corner), because the revision gives that strip
away. Cells may be placed in the strip. No north-edge pin lies within 16 um
of the notch edge.

Pins
====

The pin order is committed in ``flow/pin_order.txt``, one list per edge,
and the flow places each pin at its position on a routing track.
Horizontal edges use M5 and vertical edges M4.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span
     - pitch
     - placement
   * - west
     - 364 (axi\_)
     - 202.4 um of edge less 2 um at each end
     - 0.48 um (10 M4 tracks), 174.2 um long
     - centred, read data in the middle of the edge
   * - north (west leg)
     - 308 (result\_)
     - 2 to 98.5 um, 16 um clear of the notch edge
     - 0.24 um (5 M5 tracks), 73.7 um long
     - centred in the span
   * - notch west inner edge
     - 50 (lookup\_)
     - 104.3 to 205.4 um
     - 0.96 um (20 M4 tracks), 47 um long
     - centred, flow ID first from the south
   * - south
     - 130 (invalidate\_, reg\_, scan\_, clk, rst_n)
     - whole edge
     - 0.96 um (20 M5 tracks)
     - clk at x 114.48 um, below the inner corner

The west pitch is the widest whole number of M4 tracks that fits 364 pins
along the edge with the ends free. The north pitch is the widest that fits
308 pins west of the 16 um clearance with margin.

Power grid
==========

M1 and M2 rails follow the rows at 0.54 um. M5 straps (0.12 um) and M6
straps (0.288 um) have a 5.4 um pitch, and M7 straps of 0.544 um at a
10.8 um pitch are the supply pins of the block. Each fakeram carries its
supply on M4 bars across its width, which M5 straps of a macro grid at
2.7 um cross and join to the M6 straps. The M6 to M7 vias are pitched at
0.078 um, because the default via array puts V6 cuts closer than the rule
allows.
