=====================================================================
Run route_7: placement density 0.78, rebuilt from committed files
=====================================================================

The pass started on a new machine with an empty build folder, so every
result was rebuilt from the committed files: synthesis and the floorplan
at commit 9e125ff (the RTL of commit c5cf6c2 with ``-nofsm``), placement
and everything after at commit b79957c, which changes only the placement
density. Synthesis gave 41,451 cells (21,762.6 um2 with the macros).
Thread counts: placement 4 (at 0.78; 7 at 0.70), the clock tree 7, global
routing 7, detailed routing 14. Every timing figure rests on the
typical-only SRAM views and is an estimate.

Placement density
=================

Run route_6's global route overflowed by 3,320, most of it horizontal in
the south strip under banks 0 to 4, where the congested cells named the
miss table's gated clocks and the way select's pair results. The pictures
of the placement at 0.70 show why: the miss table's registers (red) fill
the west part, the whole south strip as far as x 120 um and the lower
halves of the first two data channels, so its 96 gated clock nets and its
compare and write broadcasts run along the strip under banks 2 and 4,
where the pair results of the second channel cross to the record register
in the first.

From the floorplan database of this pass, three placements (the flow's
placement step, ``PLACE_DENSITY`` on the command line), each judged by the
first global route iteration of ``scripts/analysis/global_route_probe.tcl``
and by setup on placement parasitics with ideal clocks
(``scripts/analysis/timing.tcl``):

.. list-table::
   :header-rows: 1

   * - density
     - probe overflow (M2, M4, M6)
     - horizontal overflow in the south strip, x 40 to 80 um, y 0 to 20 um
     - setup WNS / TNS on placement parasitics
     - utilization after placement
   * - 0.70 (as route_6)
     - 2,065 (427, 809, 699)
     - 777
     - -26.1 ps / -105.7 ps (``control.record_base`` to ``fetch.address``)
     - 44.46%
   * - 0.78
     - 1,143 (119, 475, 367)
     - 4
     - -12.0 ps / -28.6 ps (``fill.fill_entry`` to ``fill.fill_flow_id``)
     - 44.37%
   * - 0.85
     - 1,376 (134, 498, 518)
     - 0
     - -50.7 ps / -2,899.8 ps (``fill.fill_entry`` to ``fill.fill_select``)
     - `-`

At 0.78 the miss table keeps to the west part, the strip west of bank 4
and the first data channel; the strip under banks 2 and 4 is clear. What
overflow is left lies at the inner corner (x 100 to 140 um, y 80 to
120 um), where the congested cells traced to their registers
(``scripts/analysis/congestion_trace.py``) are the line state's read
multiplexers and write decode (``state.valid``, ``state.recency_*`` to
``state.fill_valid``, ``state.fill_recency``; ``lookup.stage2_set`` to
``state.recency_*``) and the fill record towards the high-half banks. At
0.85 the fill engine's entry index to its select register misses by
50.7 ps and the inner corner overflows further. The flow takes 0.78
(commit b79957c).

.. image:: route_7_place_070.png
   :width: 320

.. image:: route_7_place_078.png
   :width: 320

The placements at 0.70 (first) and 0.78, drawn by
``scripts/analysis/module_picture.py``: macros orange, miss table red,
record register dark blue, other way-select registers light blue, record
buffer green, line state purple, fill engine amber, fetch master brown,
lookup input cyan, control, bridge and invalidate unit magenta, other
registers dark grey, other cells light grey.

A fence for the miss table (failed)
-----------------------------------

A second experiment put the miss table's 3,162 registers and clock gates
(1,142.5 um2) in a region of the south strip under banks 4 to 7 (x 64.4 to
194.9 um, y 1.08 to 17.0 um), first as an inclusive region with its
instances added to the region: the placer ignored it, and the placement
was the same as without it. As an exclusive region with a group, the
placer counted 8,363.8 um2 of fixed instances inside the 2,078.2 um2
region (the six macros whose halos reach into it), set a negative target
density, and diverged::

   [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
   Automatically adjusting to uniform density -0.1600.
   ...
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The region lived in an experiment's copy of the floorplan database only
and is not in the flow.

Clock tree
==========

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
   * - after the tree, before repair (placement parasitics)
     - -137.6
     - -104.5
     - `-`
   * - after the tree stage's repair (870 hold buffers)
     - +0.11
     - +10.0 (2,249 endpoints before)
     - 47,746; 7,292.0 um2, utilization 49.56%, SLVT 9.87%

The chain stitch made the same eight chains as route_6 (seven of 1,120 or
1,121 flops on clk, 103 on reg_clk). Registers arrive -57.1 to +34.5 ps
from the mean at the slow corner; 34 port registers were moved to another
leaf in the first two rounds and none was left beyond the 30 ps window.

Global route
============

Own step, 7 threads::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              387271        143766           37.12%             2 /  0 / 139
   M3              508864        265606           52.20%             0 /  1 /  8
   M4              401799        144968           36.08%             4 /  1 / 263
   M5              623679        283661           45.48%             1 /  4 / 70
   M6              674412        253162           37.54%             4 /  1 / 228
   M7              681424        146265           21.46%             0 /  3 / 24
   Total          3277449       1237428           37.76%            11 / 10 / 732
   [INFO GRT-0018] Total wirelength: 831566 um

That is 732 against route_6's 3,320 and route_4's 884, and 91,242 um less
wire (route_6: 922,808 um). Of the 587 horizontal, 152 lie in the strip
under bank 0 (x 20 to 40 um, y 0 to 20 um), 135 under bank 4 (x 60 to
80 um) and 83 at the inner corner (x 100 to 120 um, y 100 to 120 um).

Setup on the global route's parasitics is -314.2 ps, TNS -399.6 ns
(route_6: -387.4 ps, -92.7 ns). The worst paths start at miss-table
registers in the west part, and the cause is their clock, not their
logic: the launch clock arrives 695.1 ps after the edge against 337.4 ps
at the capture register. The tree buffers one level above the leaves,
``clkbuf_4_0_0_clk_regs`` and ``clkbuf_4_1_0_clk_regs`` stand at (84,
40) um in the second data channel and drive six and eight leaf buffers
in the west part (x 3 to 8 um, y 21 to 67 um). The tree builder took that as
an 80 um wire on its M5 model; the global route took the net of
``clkbuf_4_1_0_clk_regs`` down the channel, west along the strip on M4 and
up the west part (guides: 205 um on M4, 176 um on M5), 55.1 fF of wire,
and the leaf buffer behind it arrives 363.1 ps after its input's driver::

     8   73.3   18.2   40.0  329.1 ^ clkbuf_4_1_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
    21   17.2   52.7  363.1  692.3 ^ clkbuf_leaf_10_clk_regs/Y (BUFx24_ASAP7_75t_L)
                52.9    2.9  695.1 ^ table_entries.entry_cancelled[36]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)

Experiment D: buffers every 50 um in the tree
---------------------------------------------

The same placement through the tree and the global route with
``CTS_BUF_DISTANCE=50`` (``clock_tree_synthesis -distance_between_buffers
50``), 7 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - route_7 (stock tree)
     - experiment D
   * - after the tree's repair: setup / hold WNS (ps)
     - +0.11 / +10.0
     - -6.2 / -44.4
   * - registers from the mean at the slow corner (ps)
     - -57.1 to +34.5
     - -67.4 to +53.5
   * - global route overflow
     - 732
     - 937
   * - setup on the global route's parasitics: WNS / TNS
     - -314.2 ps / -399.6 ns
     - -194.0 ps / -166.4 ns

The launch clock of the same path still arrived 577.4 ps after the edge
against 374.4 ps at the capture register, so the buffers along the
trunk shortened the detoured wire's delay but left the branch from the
second channel to the west part in place. The pass went on with the stock
tree, which holds hold and the overflow; the setting is not in the flow.

Experiment E: clock nets on M5 to M7
------------------------------------

The tree database of the pass routed again by the flow's global route step
with the clock nets held to M5 to M7 (``set_routing_layers -clock M5-M7``
in place of M4 to M7), 4 threads beside the detailed route: overflow
1,628 against 732, setup on the global route's parasitics -254.0 ps, TNS
-222.3 ns. Keeping the clock off M4 keeps it out of the strip's detour but
takes M6 and M7 from the signals over the macros. The setting is not in
the flow; the tree's branch to the west part is left for the next pass.

Slew on the tree database
-------------------------

The tree stage repairs timing but not slew after its second chain stitch.
On this pass's tree database (placement parasitics, slow corner, a copy
timed by hand), 43 pins exceed the 320 ps limit: 5 scan output buffers'
inputs (463 to 518 ps; the chain's last register stands 140 to 226 um
from its pin), 24 other data pins (scan inputs and line-state outputs
among them) and 14 clock pins, 6 of them the leaf buffers of the record
register's gated clock (up to 541 ps), whose one clock gate serves the
two halves of the register in the first and third data channels.
``repair_clock_nets`` and ``repair_design`` on that copy inserted 19
buffers in 10 nets and resized 4 cells, and left the 14 clock pins. Run
route_6's sign-off found 1,529 pins over the limit at the slow corner, worst
the input of ``scan_out_buffer_scan_out_4``. A repair of slew after the
second stitch is not yet in the flow; this pass ran without it.

Detailed routing
================

14 threads, iterations 0 to 8 (``DETAILED_ROUTE_END_ITERATION=8`` on the
command line, two fewer than the flow's default, to bound the step's
time), on the global route above. Pin
access found an access point for every pin.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed (min)
     - route_5's count
     - route_6's count
   * - 0
     - 51,719
     - 13.5
     - 43,875
     - 61,859
   * - 1
     - 24,200
     - 14.6
     - 18,827
     - 32,004
   * - 2
     - 23,640
     - 13.2
     - 18,357
     - 32,770
   * - 3
     - 11,090
     - 15.8
     - 8,071
     - 19,604
   * - 4
     - 8,121
     - 11.2
     - 6,045
     - 16,645
   * - 5
     - 6,819
     - 9.4
     - 5,184
     - 15,297
   * - 6
     - 6,124
     - 7.4
     - 4,577
     - 14,663
   * - 7
     - 5,456
     - 7.1
     - 4,247
     - 14,060
   * - 8
     - 4,824
     - 8.7
     - 3,904
     - 13,383

The step took 1 h 45 min (18 h of CPU, 10.6 threads busy on average),
peak memory 24.8 GB, and left 724,248 um of signal wire (route_6: 801,787
um after iteration 10). The count falls faster than route_6's and stays
about a quarter above route_5's at each iteration, though the global
route's overflow was lower than route_5's (732 against 884). The 4,824
violations after iteration 8, as the router counts them::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      0      0      1      0      0      0      0
   CutSpcTbl            0      0      0      0    144      0    107      0     59      0     14      0
   EOL                  0     95      0     94      0     96      0     45      0     13      0      3
   Metal Spacing       43     73      0    225      0    342      0     45      0     21      0      3
   Recheck              1      7      0     11      0      7      0      1      0      0      0      0
   Rect Only            0      0      0      0      0     24      0      0      0      0      0      0
   Short                0    390     37    269      4    649     10     83      2    202      3      7
   eolKeepOut           0    371      0    338      0    652      0    237      0     87      0      9

On the extracted wires of the routed database (the ECO stage's report
before any change, ``eco_before.rpt``), setup is -315.8 ps (TNS -431.9 ns)
and hold -191.9 ps. The worst hold endpoints are miss-table registers in
the west part (``table_entries.used[2]``, ``address_pending[*]``), whose
clock arrives late through the detoured branch above, against launches
from registers on the rest of the tree; the worst setup endpoints are the
line state's valid and recency bits, launched from the west part.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record JOBS=12 FLOW_CORES=12`` followed the
route in the pass's clone, with no earlier stage redone: the ECO stage
(extraction and report only, its iterations at 0), fill, the final report,
GDS, the project's own checks and ``signoff run`` (16 minutes). Own
checks: XCHECK PASS; SCAN PASS (eight chains, 1,120 to 1,121 flops on clk
and 103 on reg_clk, 1,441 shift cycles on the final netlist); utilization
49.56% (7,292.0 of 14,713.3 um2) and SLVT 9.87% (4,714 of 47,746 cells),
PASS. The command's verdict::

   SIGNOFF FAIL emmet_fcc (not signed off): 18 passed; failed: rtl, power, ir, parasitics; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

rtl, power, ir and parasitics failed only on their pending rows, with
nothing failing beneath them (``nothing fails under the pending row:
remove the row``): the ``-nofsm`` synthesis and the one-vector pseudo-LRU
bits pair every register, the M5 straps every 2.7 um hold the static drop
to 1.11% (7.8 mV) on the worse rail, power came to 116.47 mW (99.80 mW in
the macros), and the scan output buffers' names are found in the
parasitics. Those rows are gone from ``signoff/pending``. The six open
checks, from the command's report:

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - routing
     - 4,797 in the trace: end-of-line keep-out 1,693, shorts 1,615, metal
       spacing 739, end-of-line spacing 345, cut spacing 324, cut shorts
       56, rectangle-only 24, corner spacing 1; 0 of 49,211 nets open
   * - drc
     - 377 markers in 9 judged rules on 84 of 420 windows: M4.S.2 168,
       M5.S.2 60, V4.S 38, V5.S 37, M4.S.1 22, M4.AUX.3 17, M6.S.2 16,
       V6.S 13, M7.S.2 6
   * - lvs
     - 284 shorts traced in the GDS, VDD and VSS to signal nets among
       them
   * - slack
     - setup func SS -315.8 ps (2,553 of 17,654 endpoints, -431.7 ns), TT
       -47.1 ps, FF +101.5 ps; output setup -77.5 ps to ``scan_out[4]``;
       hold -124.7, -165.7 and -191.9 ps at SS, TT and FF (100, 221 and
       462 endpoints), the same in shift mode; shift setup +720.1 ps
   * - clocks
     - port skew 214.8 ps over 45.5 ps at 52 of 801 port registers (worst
       ``table_entries.entry_open[20]``, 604.6 ps against a mean of
       389.8 ps); clock slew over 60 ps at 1,491 of 7,960 pins at TT
       (worst 216.1 ps)
   * - electrical
     - slew over 0.32 ns at 853 pins at SS (worst
       ``scan_out_buffer_scan_out_4/A``, 0.726 ns), 379 at TT and 343 at
       FF (worst ``clkbuf_leaf_0_clk_regs/A``, 0.668 ns at TT);
       capacitance over 46.08 fF at one pin (``state.valid[33][3]``,
       49.6 fF)

Setup, hold, port skew and much of the clock slew trace to the one
detoured branch of the register tree above; the scan output slew to the
chains' last registers, which stand 140 to 226 um from their pins.

The router's markers of iteration 8 (``5_route_drc.rpt``, 4,824) by 20 um
squares of the layout, rows from the north::

    200     0     0     0     0     0     0     0     0     0     0
    180     0    11     0     0     0     9     0     0     0     0
    160     0    16     0     0     0    10     0     0     0     0
    140     0    16     1     1     4     6     0     0     0     0
    120     0    20     0     0    13     2     0     0     0     0
    100     0     6     0     1     3    92     0     0     0     0
     80     0     4     9     0     8    14    13     0     8     0
     60   178   147   537     0    28     0    26     0    23     0
     40     0   373   694     0    12     0    13     0     8     0
     20     0   407   699     0    41     0    25     0    25     0
      0     0   526   115   665     7     0     4     0     4     0

Most lie in the channel between banks 0 and 2 (x 37.5 to 47.6 um, split
over the columns at 20 and 40 um), which carries both banks' read data
pins, the first way pair, half of the record register and, at 0.78, part
of the miss table; then in the south strip under banks 0, 2 and 4 and in
the west part at y 60 to 80 um.

.. image:: route_7.png

The final database with the router's markers of iteration 8 in red.
Orange are macros, blue scan flops, grey other cells, green the pins.

Experiment G: the ECO stage with repair on the routed database
--------------------------------------------------------------

The flow's ECO stage (``flow/eco_route.tcl``) on a copy of this pass's
routed database, with ``ECO_SETUP_ITERATIONS=300`` and
``ECO_HOLD_ITERATIONS=1000`` on the command line and 4 threads, beside
the sign-off run and route_8's detailed route:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - before the ECO (extracted)
     - -315.8
     - -431.9
     - -191.9
   * - after the setup repair (1,759 cells resized, 1,271 of them by
       threshold, 174 pin swaps)
     - -33.7
     - -1.0
     - `-`
   * - after the hold repair (65 cells resized, one buffer; 888 endpoints
       before, ``RSZ-0064``)
     - `-`
     - `-`
     - -173.1

The repair ran past its bound of 300 moves (the build does not keep it)
and took 1 h 4 min with the hold repair. The setup figures rest on the
extracted wires for unchanged nets and the incremental global route for
the changed ones. The hold repair could not reach the late-clocked
registers of the west part. The legalization that follows, with every
untouched cell locked, then stopped::

   [INFO DPL-0034] Detailed placement failed on the following 13 instances:
   [INFO DPL-0035]  fill.fill_entry\[3\]$_DFF_P_
   ...
   [ERROR DPL-0036] Detailed placement failed.

13 upsized registers (the fill engine's entry index and the miss table's
cancel bits) found no free site beside their locked neighbours. The ECO's
detailed route therefore did not run, and the flow keeps the stage's
iterations at 0.
