==========
route_10b
==========

Probes of the tree and global route stages on the outline with the fakeram
pins on M4 tracks and the halo edges off the rails (commit cc0e782 and its
successors), in a development build: synthesis taken over from route_9's
build (the same RTL and settings), floorplan and placement run anew. The
platform's wire values throughout. Threads: placement 8, tree 8, global
route 7 or 8 (each probe names its count). Every figure is an estimate
(typical-only SRAM views); nothing past the global route was run.

Tree stage
==========

.. list-table::
   :header-rows: 1

   * - hold margin of the tree's repair
     - 15 ps
     - 10 ps
     - 10 ps (route_9)
   * - setup before / after repair (ps)
     - -96.8 / -34.1
     - -96.8 / -34.1
     - -138.9 / +2.3
   * - hold before / after repair (ps)
     - -60.2 / -5.8
     - -60.2 / +10.0
     - -63.6 / +10.0
   * - hold buffers
     - 4,002, then RSZ-0060 (the bound of 8%) stopped the stage
     - 3,383
     - 1,557

With 15 ps the worst endpoint (``control.counter[6].count[31]/SI``) stayed
at -5.8 ps while the repair buffered endpoints within the margin until its
bound; the stage failed. With 10 ps it closed. The registers of ``clk``
spread from -49.7 to +38.8 ps around their mean at the slow corner and
from -28.7 to +24.8 ps at the fast corner (route_9: -59.9 to +41.7 and
-38.8 to +38.9 ps).

Global route
============

On the tree database of the 10 ps probe:

.. list-table::
   :header-rows: 1

   * - global route
     - 10 extra iterations (8 threads)
     - 50 extra iterations (7 threads)
   * - overflow after the full route
     - 127 (M5 104), at the inner corner (x 100 to 110 um, y 80 to 90 um)
     - 0
   * - setup / hold on its parasitics before repair (ps)
     - -59.5 / -24.0
     - -58.6 / -46.9
   * - after the setup repair, 50 ps margin (ps)
     - +21.0
     - +20.4
   * - hold repair (repair_timing, 15 ps margin)
     - 4 buffers, RSZ-0064; setup and hold -13.2 ps after it
     - stayed at -7.0 ps on ``state.valid[207][0]/SI`` for 1,170
       iterations while it buffered endpoints within the margin; stopped
   * - full route of the repaired netlist
     - overflow 111, setup -49.5 ps
     - not reached

The worst hold paths on the global route's parasitics before repair ran
from the record register (``select.record``, clocked at 220.5 ps at the
fast corner) to scan inputs clocked at 337.2 ps and to the record macros'
write data: the clock's spread on routed wires is wider than the placement
estimate shows.

What changed
============

Commit 48b3c9d: the global route takes 50 extra iterations, hold after the
setup repair is mended in rounds of one buffer before each endpoint short
of 15 ps (``flow/hold_mend.tcl``), the full route after the repair is
dropped (the route gate reads the incremental routes' GRT-0115 warnings),
and the tree's hold margin stays at 10 ps (commit 63e78b9).
