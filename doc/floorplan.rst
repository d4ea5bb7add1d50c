=========
Floorplan
=========

The block is an L: a square of 198.72 x 198.72 um with a notch of
89.478 x 109.08 um cut from its north-east corner, which the exact-match
stage fills. The notch takes 24.7% of the bounding box. The inner corner
lies at (109.242, 89.64) um. The core is the die shrunk by 1.08 um (four
rows) on every side, so the core is also an L, of 28,876 um2.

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

The outline is sized for 50% starting utilization, the standard-cell area
after synthesis and the scan swap over the core outside the macros.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - macro area (16 macros)
     - 16,503 um2
   * - standard-cell area after synthesis
     - 5,595 um2 (41,435 cells)
   * - standard-cell area after the scan swap
     - 6,178 um2 (41,517 cells, ``2_1_floorplan.odb`` of run ``route_9``)
   * - core area at 50% utilization
     - 6,178 / 0.5 + 16,503 = 28,859 um2
   * - core of the outline
     - 196.56 x 196.56 - 89.478 x 109.08 = 28,876 um2
   * - starting utilization
     - 6,178 / (28,876 - 16,503) = 49.9%
   * - notch
     - 9,760 um2, 24.7% of the 39,490 um2 bounding box

The specification's die area goal of 37,900 um2 was derived from 5,529 um2
of standard cells, the area of an earlier netlist. With the netlist's
6,178 um2, a bounding box of 37,900 um2 with a notch of at least 23% leaves
at most 11,844 um2 of core outside the macros, or 52.2% starting
utilization, so no outline meets the goal at the specification's 50%. The
goal stays open in ``signoff/pending`` with this figure.

The split of the bounding box between the legs follows from the macros.
The south leg holds the row of eight data macros (84 um high) over a strip
of 3.24 um for the clock root and the south pins' buffers, so the inner
corner lies at y 89.64. The west leg holds, from west to east, a column of
4.32 um for the AXI4 buffers, the record pair (40.44 um), the tag stack
(24.72 um), the handle macro (16.72 um), a 1.08 um halo and the 12 um
strip. The handle is placed first, eight sites and the halo west of the
strip, the tag stack 2.16 um west of it, and the inner corner at x 109.242
is the first on the site grid that leaves at least 2.16 um between the tag
stack and the record pair. After the macros are snapped to their access
tracks, the handle ends 14.54 um from the notch edge and the tag stack
starts 5.23 um east of the record pair. The notch then takes the rest of
the square, and the notch share and the utilization fall inside their
bands. The floorplan check holds the starting utilization between 48% and
52% and the notch between 23% and 27% of the bounding box (``notch
share``, ``starting utilization``), reading the utilization from the
database after the scan swap.

The macros' 1.08 um halos take 2,229 um2 of the core outside the macros,
so the rows offer 10,144 um2. Over the rows, the cells after the scan swap
stand at 60.9%, and 63.7% after placement with tap cells and the
placement's repair (run ``floorplan_1``, probe ``corner``).

Units and regions
=================

The placer's regions do not serve this block: an inclusive region was
ignored, and an exclusive one counted the whole area of the macros whose
halos reach into it and diverged (run ``route_7``). The units are steered
by the macro arrangement instead, so that each unit's free area lies where
its wires go.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (um2)
     - region
   * - line state (``state``)
     - 1,899
     - west leg east of the tag stack, around the handle macro and in the
       12 um strip, next to the lookup input and the tags
   * - miss table (``table_entries``)
     - 1,622
     - west part of the south leg and the band between the data row and
       the record pair, between the AXI4 read channel and the lookup input
   * - reorder buffer (``buffer``)
     - 1,057
     - the record pair's channel and the strip under the result pins
   * - fill engine (``fill``), fetch master (``fetch``)
     - 668, 248
     - the west column and the west part, beside the AXI4 pins
   * - way select (``select``)
     - 223
     - the four data channels and the band north of the row
   * - control, bridge, lookup input, links, invalidate unit
     - 261, 59, 44, 40, 17
     - near their pins

Cell areas count each gate with the register that its output reaches
first, in the database after the scan swap (``2_1_floorplan.odb`` of run
``route_9``). The free areas and the densities that the placement reached
are in ``runs/route_9.rst``.

Global placement holds the west part, from the west core edge to the
waiting-list macro's east edge and from that macro's south edge to the
record pair's, to 80% of its sites (``WEST_PART_DENSITY``), with a partial
blockage that is taken out before legalization. At the placement density
alone, the hold buffers of the tree stage and the global route and the
buffers of the miss table's gated clocks filled its rows to 95% or more in
13 of the 32 bins of 5 um between x 0 and 20 um and y 50 and 90 um, where
the detailed router's markers gathered. With the limit one such bin was
left after the global route (run ``west_1``).

Two more partial blockages hold for global placement only. The rows within
12 um west and north of the inner corner are held to 30% of their sites
(``CORNER_DENSITY``, ``CORNER_REACH``), and the data row east of the inner
corner, from x 108.16 um to the east core edge and from the data macros'
south edge to the corner, to 25% (``EAST_CHANNEL_DENSITY``). The data
channels east of the corner reach the upper leg only through the corner,
over the data macro below it, where only M5 to M7 are free. Without the
second limit the upper leg's east part ran full, and the line state's
flops and gates, fill records and placement buffers that did not fit there
went to the top of data channel 2, each with a load or driver in the upper
leg: a one-iteration global route of that placement overflowed by 1,042,
most of it within 40 um of the corner, and the full runs ended their global
routes congested there (runs ``route_20``, ``route_22``). With it, the
channels east of the corner hold the way select's registers, gates and
buffers (85 um2), and the same probe overflowed by 18 (run ``place_23``).

A fourth partial blockage holds the strip along the south edge below the
data row, from the data row's west edge to the east core edge, to 50% of
its sites (``SOUTH_STRIP_DENSITY``). Above the strip the macros take M1 to
M4, so its cells reach each other only along the strip itself or up
through M5. In run ``route_23`` its rows between x 40 and 140 um were 67
to 79% full after placement and 90 to 94% after the tree stage, whose
buffers and hold buffers legalization pushed along the rows; the loads of
one scan flip-flop's output ended up to 28 um from it, the detailed router
took that net 158 um round, and its far pins reached 352 ps of slew at SS.
With the limit the same rows are 31 to 41% full after placement, and a
one-iteration global route of the placement overflowed by 7 (commit
46218ad, run ``route_24``).

Macros
======

Macros are placed with pins west (R0) or east (MY) and fixed. Every fakeram pin is a 24 nm M4 square inside the view's
M1 to M4 obstruction, reached only by a via from M5, which the detailed
router's pin access puts in the strip one M5 width (24 nm) wide beside the
pin, inside the macro: on an M5 track if one passes there, else on a
half-track, where the router's grid has no M5 line and the via can lead
nowhere (DRT-0255). Each x is therefore the first at or east of the
0.054 um site grid that puts an M5 track (0.012 um + n x 0.048 um) through
the middle of that strip (``runs/route_3.rst``). Each y is the greatest
at or south of the 0.27 um row grid that puts every signal pin centre on
an M4 track (0.012 um + n x 0.048 um; the views' pins stand 0.012 um above
multiples of 0.048 um), so that the router reaches each pin along its
track. In run ``route_9`` the pins stood 3 to 21 nm off the tracks, and
the router reached them through vias on the first M5 track beside the
macro whose M4 enclosure reached 11 nm into the view's obstruction: about
260 of the 569 violations after its last iteration. From there y steps
down by 0.048 um until both halo edges stand at least 0.036 um off the
rails: the core grid's M5 straps stop short of a halo, and a rail that
reaches into it gets no via. In ``route_9`` the rail along the handle
macro's halo (6 nm inside it) was fed from 31 um away and dropped 2.04%
on VSS, the sign-off ir check's worst point. The 0.036 um is short of it:
in run ``route_10`` the core grid's straps stopped 0.050 um outside the
data row's halo, the rail 0.066 um outside it got no via, and VDD dropped
4.58% there (77.2, 89.4 um). A via needs the rail about 0.073 um outside
the halo edge, which a 42 um macro with 1.08 um halos cannot keep at both
edges, since they stand 0.15 um apart on the 0.27 um row grid. The power
grid therefore keeps its own halo of 0.54 um in y (see Power grid), and the
0.036 um step is kept only so that the macros stand where ``route_10``
placed them. The
floorplan check holds these rules (``access track``, ``pin track``, ``halo
rail``), each seen failing on ``tests/cases/floorplan_bad_macros_pins.def``.
Until run ``route_10`` each y also kept the pin centres 3 nm off the
global router's 0.57 um cell lines, since an access via outside a macro on
a pin centred on such a line had stopped the detailed router (DRT-0206,
``runs/route_4.rst``). With the pins on their tracks that cannot hold for
every pin (the pins and the cell are both on 6 nm multiples), and the
global router's ``-grid_origin`` does not reach the database's cell grid,
which starts at 0: in ``route_10`` 28 pin centres of the 16 macros lay within
3 nm of its lines and the
detailed route finished without DRT-0206, so the rule is retired.

Instance names are matched to the roles below, and the way and half come
from the instance names.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - 8 data (bank 2w+h holds half h of way w)
     - one row along the top of the south leg, flush with the east core
       edge, x 35.07 to 197.27, y 4.32 to 88.32, in the order 0 2 | 4 6 |
       1 3 | 5 7
     - each pair MY then R0, so its pins face a shared channel; pairs
       stand back to back
   * - waiting list
     - back to back with the west end of the data row, its top level with
       the row's top
     - R0, pins to the west part
   * - 2 record
     - facing pair 4.32 um from the west core edge, top 8 um below the
       north core edge
     - MY, R0
   * - 4 tag
     - two facing pairs stacked, 2.16 um east of the record pair, centred
       between the data row and the result strip (y 96.93 to 183.21)
     - MY, R0 in each pair
   * - handle
     - 2.16 um east of the tag stack, top 8 um below the north core edge,
       ending 13.46 um west of the notch edge
     - MY, pins towards the lookup input along the notch edge

Each data channel joins two ways of one record half, so the first level of
the way select sits between the macros that it reads, and the two channels
of a half stand side by side.

Channel widths
--------------

A data channel carries the pins of two macros (2 x 139 inputs and 2 x 128
outputs on M4 at a 0.288 um pitch) and the cells that serve them: a quarter
of the way select and record register (about 56 um2) and hold buffers on
the macro inputs, which need up to 50 ps at every corner (up to five BUFx2
on each of 278 inputs, 101 um2). At 60% local density over the 84 um
height that is 3.1 um of cells. With a 1.08 um halo on either macro and
room for the pin escapes to M5, the channel is 7 um. The record pair's
channel has the same pin count and width. A tag channel carries 2 x 42
inputs and 2 x 32 outputs and the tag comparators, and is 8 um.

In run ``route_8`` the data channels were 10 um. The channels of the high
half (banks 1 and 3, 5 and 7) held almost no cells, while the first
channel took the spill of the miss table and the line state, where the
router's violations gathered.

Keep-outs
=========

No macro lies within 12 um of the notch's west inner edge (x 97.242 to
109.242 um, north of the inner corner), because the revision gives that strip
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
     - 198.72 um of edge less 2 um at each end
     - 0.48 um (10 M4 tracks), 174.2 um long (y 12.25 to 186.49)
     - centred, read data in the middle of the edge
   * - north (west leg)
     - 308 (result\_)
     - 2 to 93.24 um, 16 um clear of the notch edge
     - 0.24 um (5 M5 tracks), 73.7 um long (x 10.76 to 84.44)
     - centred in the span
   * - notch west inner edge
     - 50 (lookup\_)
     - 91.64 to 196.72 um
     - 0.96 um (20 M4 tracks), 47 um long (y 120.68 to 167.72)
     - centred, flow ID first from the south
   * - south
     - 130 (invalidate\_, reg\_, scan\_, clk, rst_n)
     - whole edge
     - 0.96 um (20 M5 tracks), x 18.06 to 141.90
     - clk at x 109.242 um, below the inner corner

The pitches are those of the committed pin order. On this outline the west
edge would take 11 M4 tracks (0.528 um) and the north edge 6 M5 tracks
(0.288 um), while the pin order keeps 10 and 5 tracks. The 16 um clearance of the
north pins holds for ``base``; once ``notch`` moves the notch edge 12 um
west, the last north pin stands 12.80 um from it.

Power grid
==========

M1 and M2 rails follow the rows at 0.54 um. M5 straps (0.12 um) have a
2.7 um pitch and M6 straps (0.288 um) a 5.4 um pitch, and M7 straps of 0.544 um at a
10.8 um pitch are the supply pins of the block. Each fakeram carries its
supply on M4 bars across its width, which M5 straps of a macro grid at
2.7 um cross and join to the M6 straps. The M6 to M7 vias are pitched at
0.078 um, because the default via array puts V6 cuts closer than the rule
allows.

The macro grid's halo is 1.08 um in x, as wide as the rows' halo, which
keeps the core straps off the pin access beside each macro's pin edge. In y
it is 0.54 um (``MACRO_PDN_HALO_Y``), against the rows' 1.08 um. The core
straps stop about 0.05 um outside the grid's halo, and a rail needs them
about 0.07 um past it for a via, so every rail along a macro's north and
south halo edges now gets a via on each strap it crosses. On
``3_place.odb`` of run ``route_10``, with the grid rebuilt, 6 of the rail
segments within 1.5 um of a halo edge had a stretch more than 3 um from an
M2 to M5 via with the 1.08 um grid halo (the data row's north VDD rail and
the record pair's north VSS rail), and none with 0.54 um. The static drop
that ``analyze_power_grid`` gave there, with placement power and the
technology's layer resistances, fell from 2.56% to 1.45% on VDD and stayed
at 1.71% on VSS (estimates, typical-only SRAM views). Two strap ends that
now stop on the rail along a data channel's top lose their M2 to M5 vias
(PDN-0195). That rail is fed by the channel's other straps.

Sign-off's IR check on run ``route_11``, the first full run with this
grid, read 0.64% on VDD and 0.62% on VSS against 2% (estimates).
