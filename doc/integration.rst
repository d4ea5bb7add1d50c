=====================
emmet-fcc integration
=====================

``emmet_fcc`` is delivered as a hard block on an L-shaped outline. The
exact-match stage fills the notch cut from the north-east corner of its
bounding box and abuts the notch's west inner edge, where the lookup pins
are. Results leave on the north edge, the AXI4 read master is on the west
edge, and the invalidate, register, scan, clock and reset pins are on the
south edge. Signals and supplies use M1 to M7, and M8 and above are free
over the whole block. The block comes in two revisions, ``base`` and
``notch``, with the same ports, function and limits.

Every figure below names the run that made it: the timing, clock and supply
figures come from run ``route_19`` of ``base``, and the outline and pin
figures from run ``route_9``, whose outline and pins route_19 keeps (the
same die and ``flow/pin_order.txt``; its macros stand up to 0.1 um lower,
on the M4 pin tracks), on the outline of 198.72 x 198.72 um (39,490 um2 of
bounding box) given in :doc:`floorplan`. ``make views`` reports the
coordinates and the view sessions' timing in the same form (see `Views`_).
Timing, power and IR drop figures are estimates (see `Estimates`_).

Outline
=======

The die is the polygon of the final database, and the core is the die
shrunk by 1.08 um on every side. In run ``route_9`` the inner corner of the
L lies at (109.242, 89.64) um, so the notch is 89.478 x 109.08 um.

The abstract (``emmet_fcc.lef``) gives the bounding box as its ``SIZE``.
Its obstructions cover the L only, as two rectangles on every layer up to
M7 (the south leg, and the west leg above the inner corner), so the notch is
free on every layer. The abstract carries no antenna figures, and its
clock pins are marked ``USE SIGNAL``. The kit's technology LEF has no ``OVERLAP`` layer, so a
placer that judges blocks by their ``SIZE`` alone sees the notch as taken and
needs the obstructions or an explicit allowance to place the exact-match
stage there.

Pins
====

Each edge takes the pins of one list in ``flow/pin_order.txt``, in the
order written, with bus ranges expanded in the order given. The west and
notch edges run from south to north, the north and south edges from west to
east. ``flow/pins.tcl`` places each list on routing tracks (M4 at
0.012 + n x 0.048 um on the west and notch edges, M5 likewise on the north
and south edges) with pin shapes 0.2 um deep. The west, north and notch lists
are centred in their spans, which end 2 um short of each corner. The north
span also ends 16 um west of the notch edge. The south list is anchored so
that ``clk`` lies under the inner corner.

.. list-table:: Pins by edge (run ``route_9``, centres in um)
   :header-rows: 1

   * - edge
     - order
     - pins
     - layer
     - first to last
     - pitch
   * - west (x 0)
     - ``axi_arvalid``, ``axi_arready``, ``axi_arid``, ``axi_arlen``,
       ``axi_arsize``, ``axi_arburst``, ``axi_arlock``, ``axi_arcache``,
       ``axi_arprot``, ``axi_arqos``, ``axi_araddr``, ``axi_rvalid``,
       ``axi_rready``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``,
       ``axi_rdata`` (bit 0 first)
     - 364
     - M4
     - y 12.252 to 186.492
     - 0.48
   * - north (y 198.72)
     - ``result_valid``, ``result_ready``, ``result_hit``,
       ``result_error``, ``result_handle``, ``result_flow_id``,
       ``result_record`` (bit 0 first)
     - 308
     - M5
     - x 10.764 to 84.444
     - 0.24
   * - notch west inner edge (x 109.242)
     - ``lookup_flow_id`` (bit 0 first), ``lookup_valid``,
       ``lookup_ready``, ``lookup_handle``
     - 50
     - M4
     - y 120.684 to 167.724
     - 0.96
   * - south (y 0)
     - ``scan_enable``, ``scan_in``, ``scan_out``, ``reg_clk``,
       ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_rdata``, ``rst_n``, ``clk``,
       ``invalidate_valid``, ``invalidate_ready``, ``invalidate_flow_id``
     - 130
     - M5
     - x 18.060 to 141.900
     - 0.96

In run ``route_9`` ``axi_rdata`` takes y 64.092 to 186.492 um, ``clk`` lies at
x 109.260 um and ``rst_n`` at 108.300 um, and the last north pin stands
24.8 um west of the notch edge. The position of every pin is listed in
``emmet_fcc.pins.txt`` beside the views.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, ``func``
     - period, ``shift``
     - registers
   * - ``clk``
     - ``clk``, south edge under the inner corner
     - 909 ps
     - 10 ns
     - every core register and the 16 macros
   * - ``reg_clk``
     - ``reg_clk``, south edge
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - register bridge and configuration registers

Both clocks have a tree of their own inside the block, built from the pin.
The macros' clock pins are on the register tree. The chip delivers each
clock to its pin and balances its own registers against the block's
insertion delay, which the Liberty models carry as the minimum and maximum
clock tree path of each clock pin.

The insertion delay is given below as the mean clock arrival at the
registers. The sign-off figures are timed with the SDC's ``BUFx4`` driver on
the clock pins, and the view figures with an ideal edge at the pin, as the
Liberty models hold them.

.. list-table:: Insertion delay (run ``route_19``, ps)
   :header-rows: 1

   * - corner
     - ``clk``, sign-off (mean of its port skew check)
     - ``clk``, views
     - ``reg_clk``, views
   * - SS
     - 305.2
     - 267.2
     - 184.7
   * - TT
     - 241.2
     - 220.2
     - 148.3
   * - FF
     - 209.7
     - 196.5
     - 126.8

In run ``route_19`` the sign-off found 59 of the 804 port registers more
than the specification's 5% of the period (45.5 ps) from the mean arrival
at SS, the largest 53.4 ps (``fill.fill_record[243]``, on a branch of the
fill register's gated tree), and 41 and 47 at TT and FF
(``signoff/pending``). In run ``route_18``, on another placement, every
port register was within 29.6 ps at SS. The chip's budgets at these ports
must allow for the larger figure until the block is signed off.

The clock check (``scripts/check_clock.tcl``, with the SDC's driver) takes
the latest rising arrival at each clock pin of ``clk``. On run
``route_19``'s final database at SS it found the 7,861 registers between
283.6 and 384.8 ps, with a mean of 326.7 ps, and the 16 macros between
328.0 and 353.4 ps. This meets the specification's insertion target at SS
(400 ps) and its macro offset target (45 ps) at every corner, and misses
the register skew target of 91 ps by 10.2 ps at SS, as well as the
insertion at TT and FF and the register skew there (``signoff/pending``,
``clock_targets``). The SDCs' ``at_mean_arrival``
takes the sign-off's mean, not this one.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - in ``shift``
     - what the chip must do
   * - ``rst_n``
     - ``clk``
     - held at 1
     - reset the AXI4 subordinate with it, since reads in flight are
       abandoned
   * - ``reg_rst_n``
     - ``reg_clk``
     - held at 1
     - none beyond the handshake rules of the register port

Both resets are active low. Each is asserted asynchronously and released
after two edges of its own clock by a reset synchronizer inside the block.
While a reset is asserted, every handshake output of its domain is low
(``lookup_ready``, ``invalidate_ready``, ``result_valid``, ``axi_arvalid``
and ``axi_rready`` for ``rst_n``, ``reg_ack`` for ``reg_rst_n``). With
ENABLE set and the core idle, ``lookup_ready`` is first high in the cycle
after the sixth ``clk`` edge after ``rst_n`` rises (6 cycles in the bench,
run ``route_9``). A core reset alone keeps the configuration, and a register
reset alone clears ENABLE and RECORD_BASE (see :doc:`specification`).

The reset pins are timed only to the synchronizers. Their wires are bounded
to 909 ps from the pin, and no hold or removal check applies.

Port budgets
============

The input and output delays below are the time outside the block. Each is
counted from the mean clock arrival at the block's registers, not from the
clock pin, so the insertion delay does not enter them. A neighbour's path to
or from the block must therefore fit the budget from the edge at which the
block's registers are clocked on average. The SDCs take that edge from the
register nearest the mean arrival (``at_mean_arrival``). Every minimum
delay is 0.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay
     - output delay
   * - lookup
     - ``lookup_*``
     - ``clk``
     - 320 ps
     - 320 ps
   * - result
     - ``result_*``
     - ``clk``
     - 410 ps
     - 410 ps
   * - AXI4
     - ``axi_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - invalidate
     - ``invalidate_*``
     - ``clk``
     - 410 ps
     - 410 ps
   * - register port
     - ``reg_*``
     - ``reg_clk``
     - 5 ns
     - 5 ns
   * - scan chains 0 to 6
     - ``scan_in[0:6]``, ``scan_out[0:6]``
     - ``clk``
     - 454.5 ps
     - 454.5 ps
   * - scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 5 ns
     - 5 ns

In ``shift`` every port takes half the shift period (5 ns) outside the block.
``scan_enable`` is held at 0 in ``func`` and at 1 in ``shift``. The sign-off
SDCs drive every input from a ``BUFx4_ASAP7_75t_R`` and load every output
with 10 fF. The Liberty models carry no input driver, so the chip's own
drivers and loads apply.

.. list-table:: Worst port slack in the view sessions (run ``route_19``, ps)
   :header-rows: 1

   * - interface
     - inputs, setup at SS
     - inputs, hold at FF
     - outputs, setup at SS
     - outputs, hold at FF
   * - lookup
     - 132.3
     - 14.5
     - 181.5
     - 83.3
   * - result
     - 45.1
     - 16.4
     - 99.1
     - 44.4
   * - AXI4
     - 38.6
     - 14.2
     - 82.7
     - 57.7
   * - invalidate
     - 189.2
     - 14.2
     - 221.8
     - 93.5
   * - register port
     - 651.0
     - 11.9
     - 4,595.3
     - 53.1
   * - scan
     - 178.6
     - 13.7
     - 225.4
     - 31.9

The register port's inputs include ``reg_rst_n``, whose bound is 909 ps.
These slacks are timed with an ideal edge at the clock pins and without
input drivers, so they differ from the sign-off's by the driver's share.
The sign-off, with the drivers, passes setup and hold at every port in both
modes.

Supply
======

``VDD`` and ``VSS`` are the M7 straps of the block's grid, 0.544 um wide, at
a pitch of 10.8 um, with each ``VDD`` strap 1.088 um east of a ``VSS``
strap. In run ``route_9`` there are 18 ``VDD`` and 19 ``VSS`` straps, and
the easternmost ``VSS`` strap (x 197.208 um) has no ``VDD`` strap beside it.
The straps of the south leg east of the notch edge run from y 1.071 to
89.568 um and those of the west leg from 1.071 to 197.649 um. The chip joins them from M8 and above. Supplies are
0.63 V at SS, 0.70 V at TT and 0.77 V at FF.

The limit on static IR drop is 2% of the supply on each rail. Drops of the
levels add, so the block's own drop, measured from ideal supplies on its M7
pins, takes its share of that limit, and the chip's grid down to those pins
must stay within the rest. In run ``route_19`` the block dropped 1.32%
(9.24 mV) on ``VDD`` and 1.28% (8.94 mV) on ``VSS`` at TT on the bench's
workload (119.2 mW), so the chip's grid may take up to 0.68% on ``VDD``.
These are estimates, since the SRAM macros' power is only what their views
and the specification's per-macro figures state. Run ``route_10``, whose
grid kept a 1.08 um halo in y over the macros, dropped 4.58% on ``VDD`` on
a rail along the data row's halo that the core straps did not reach
(:doc:`floorplan`).

Keep-outs
=========

No macro lies within 12 um of the notch's west inner edge north of the inner
corner (x 97.242 to 109.242 um in run ``route_9``), because the ``notch``
revision gives that strip away. Standard cells and wires may lie in the
strip in ``base``, and two of the M7 straps do (``VSS`` at x 100.008 um and
``VDD`` at 101.096 um in run ``route_9``). No north-edge pin lies within
16 um of the notch edge, so that the north pins keep their places when the
edge moves. Nothing of the block lies in the notch on any layer. The
floorplan check holds the strip, the pin clearance and the pin sides in CI.

The ``notch`` revision
======================

``notch`` is made from the routed ``base`` database (see :doc:`revision`).
The notch's west inner edge moves 12 um west into the strip, and the lookup
pins move to the new edge in the same order and at the same heights. Every
other pin keeps its place, and the bounding box, the RTL, the function, the
macro placement and the clock root are unchanged. Cells in the strip are
moved out, and at most 20% of the instances may be moved, removed or added.
The starting utilization becomes about 54%, and both revisions are held to
the same limits.

For the chip, the notch grows by the strip and the lookup interface moves
12 um west. The north pins then stand at least 4 um from the moved edge
(12.8 um at run ``route_9``'s positions). The M7 straps in the strip keep
only their part in the south leg, ending where the straps east of the notch
end (in run ``route_9``'s positions the ``VSS`` strap at x 100.008 um and
the ``VDD`` strap at 101.096 um). The ``notch`` views are built from that
revision's own final database, and its pin list, straps and timing replace
the ``base`` figures above. No figure of the ``notch`` revision is given
here, since it has not been built to the end: on run ``route_18``'s
database the strip's cells were placed again with their neighbours, and
the revision's global route kept 52 gcells over capacity at the new inner
corner (``runs/notch_5.rst``), and on run ``route_13``'s database the
strip's cells placed in the free gaps left far more (``runs/notch_4.rst``).

Views
=====

``make views`` builds the views of a revision from its final database into
``build/views/REVISION``. Views are built, never committed.

.. code-block:: sh

   make gds views                      # base
   make gds views REVISION=notch       # notch, from build/flow/results/asap7/emmet_fcc/notch/6_final.odb

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``emmet_fcc.gds``
     - layout
     - copy of the flow's ``6_final.gds``
   * - ``emmet_fcc.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``, with each obstruction
       written again as the die polygon up to the top routing layer
   * - ``emmet_fcc.v``
     - netlist without taps, fill and decaps
     - ``write_verilog``
   * - ``emmet_fcc.spef``, ``emmet_fcc_SS.spef``, ``emmet_fcc_TT.spef``,
       ``emmet_fcc_FF.spef``
     - parasitics
     - ``extract_parasitics`` with the platform's rules, as the flow's final
       report extracts them. The corner names are links to the one file
   * - ``emmet_fcc_func_SS.lib``, ``emmet_fcc_func_TT.lib``,
       ``emmet_fcc_func_FF.lib``
     - timing models in ``func``
     - ``write_timing_model``, one corner loaded in each session
   * - ``sdc/emmet_fcc.func.sdc``, ``sdc/emmet_fcc.shift.sdc``
     - constraints of each mode
     - copies of ``constraints/``, for the modes that the sign-off
       configuration defines
   * - ``emmet_fcc.pins.txt``
     - every pin with its edge, layer and centre
     - the layout session

A build from run ``route_9``'s database at 2 threads took about 3 min
(from the times of its files). The modes are read from ``signoff/emmet_fcc.toml`` for ``base`` and from
``signoff/emmet_fcc_notch.toml`` for ``notch`` (``VIEWS_CONFIG`` overrides).
Each view is read back before the target ends: every Liberty model and the
SPEF in ``sta`` (each model holds ``emmet_fcc`` with a pin for every port,
and every driver of a loaded net has parasitics), and the abstract in
``openroad`` (its size is the die's, every port has a pin, the supply pins
are on M7, and no obstruction reaches into the notch or above M7).
``make views-cases`` shows that each read-back rejects its bad input in
``tests/cases``.

The timing models are written from a copy of the main mode's SDC without
``set_driving_cell``, made in the build folder, because ``write_timing_model``
counts the clock pin's driver into every arc. With the driver, the SS model
of run ``route_9`` had its ``clk`` tree path and its clock-to-output arcs
about 40 ps longer (282.3 against 243.4 ps for the shortest tree path, and
40.3 to 43.0 ps more on every arc from ``clk`` to an output at the
smallest load). Each
corner is written in a session of its own, since with several corners
loaded every model gets the slow corner's clock-to-output. In a trial on
run ``route_9`` with SS and FF in one session, the FF model's arc from
``clk`` to ``invalidate_ready`` at 1.44 fF was 610.4 ps (SS alone 604.2 ps),
against 371.9 ps with FF alone. No model is written for ``shift``, because every clock gate's test enable is held at 1
there and OpenSTA passes no clock edge through such a gate, so the model
would leave those registers untimed (61 timing groups against 1,221 in
``func`` in a trial on run ``route_9``). Shift timing at the chip uses
the netlist and SPEF instead.

The kit's extraction rules have a single corner, so the one SPEF serves SS,
TT and FF, and no minimum or maximum RC corner exists. The sign-off
command's parasitics are the same extraction (its three corner files were
identical in run ``route_9``, and equal to the views' SPEF apart from the
header).

The SDCs source ``/opt/signoff/sdc.tcl``, installed with the sign-off
command, for ``at_mean_arrival``. In a session without the block's clock
tree (``::clock_tree_built`` unset) it gives plain ``-clock`` budgets.

Estimates
=========

The three macro views are typical-only (TT, 0.7 V, 25 C), and carry a 10%
derate at every corner. Every figure through a macro is therefore an
estimate at SS and FF. These are the block's timing figures, which include
the paths through the macros (run ``route_19``, +1.8 ps setup at SS and
+2.3 ps hold at FF), the clock arrival at the macros' clock pins and on the
tree branches that they load, and the power and IR drop figures, whose macro power comes from the specification's
4, 2.5 and 1.5 mW per 256x128, 256x64 and 256x32 macro. The Liberty models'
port arcs start or end at registers, as the timing budgets of
:doc:`specification` require, but their clock tree paths include the macro
loads and are estimates to that extent. The parasitics rest on nominal RC at
every corner, as above.
