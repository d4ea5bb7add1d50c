==========================================================
Run route_5: the first pass to GDS and a sign-off verdict
==========================================================

The pass of commit 1646ae8 (``runs/route_4.rst``) carried on from its
global route to a written routed database, the ECO stage's extraction and
report, fill, the final report, GDS and a full ``signoff run`` in both
modes. The flow files of the pass are those of commit 5c4035e. The
databases up to the global route are the ones of run route_4: the commits
in between change only the GDS merge, the bound on the router's
iterations, the ECO stage, the final report's hook and the sign-off
configuration, none of which is read before detailed routing. Every timing
figure rests on the typical-only SRAM views and is an estimate. Thread
counts: detailed routing 14, the fill and final steps 8, ``signoff run``
``-j 8``.

Detailed routing
================

The router runs iterations 0 to ``-droute_end_iter``, so the bound of 10
(commit a589828) ran eleven iterations. Each iteration ended with the same
count as in route_4, and the marker report of the last iteration is the
same file, byte for byte, as route_4's report of iteration 10: at a fixed
thread count the router repeats exactly. The iterations took longer on
this machine than in route_4:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed (min), route_5
     - elapsed (min), route_4
   * - 0
     - 43,875
     - 21.8
     - 19.6
   * - 1
     - 18,827
     - 25.1
     - 19.9
   * - 2
     - 18,357
     - 20.1
     - 12.3
   * - 3
     - 8,071
     - 21.9
     - 13.0
   * - 4
     - 6,045
     - 16.3
     - 11.2
   * - 5
     - 5,184
     - 14.2
     - 10.3
   * - 6
     - 4,577
     - 14.6
     - 11.5
   * - 7
     - 4,247
     - 10.3
     - 9.3
   * - 8
     - 3,904
     - 13.9
     - 11.0
   * - 9
     - 3,622
     - 14.4
     - 13.6
   * - 10
     - 3,309
     - 21.0
     - 17.8

The step took 3 h 20 min (3 h 14 min of iterations, the rest pin access
and the database), 919% CPU on average, peak memory 23.8 GB. The routed
database has 763,627 um of signal wire (M2 72,095, M3 167,630, M4 111,865,
M5 166,666, M6 154,038, M7 91,331) and 782,081 vias. The 3,309 violations
after iteration 10, as the router counts them::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     68      0     55      0     57      0     17      0
   EOL                  0     50      0     52      0     47      0     31      0     16      0      4
   Metal Spacing       20     43      0     85      0    299      0     25      0     23      0      6
   Recheck              0      3      0      1      0      0      0      0      0      0      0      0
   Rect Only            0      0      0      0      0     12      0      0      0      0      0      0
   Short                0    198     27    177      2    650      6     65      1    227      1      3
   eolKeepOut           0    207      0    193      0    357      0    179      0     96      0      6

Their places are the map of route_4's iteration 10: 1,299 of them in the
square x 40 to 60 um, y 20 to 40 um, the south mouth of the channel between
banks 0 and 2.

.. image:: route_5.png

The final DEF (``6_final.def``) with the 3,309 markers in red. Orange are
macros, blue scan flops, grey other cells, green the pins. The logic stands
in the west leg and the west half of the south leg; the two eastern
channels and the south strip under banks 5 to 7 hold almost no cells.

Fill and final report
=====================

The ECO stage ran with no repair iterations (commit fcdc8c6): it wrote the
routed database's SPEF in a session of its own and reported timing; fill
cells followed. The flow's final report stopped at once::

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
   Error: final_report.tcl, 16 ODB-1111

It deletes every routing obstruction before it writes the DEF, and the
L-shaped die gives the database 30 system-reserved obstructions over the
notch. A PRE_FINAL_REPORT_TCL hook (``flow/final_report_pre.tcl``, commit
5c4035e) makes the deletion pass over those; the report then deleted the
40 others, wrote ``6_final.odb``, the DEF, the netlist and the SPEF, and
the GDS merge wrote ``6_final.gds`` (101 MB, no GDS for the fakeram cells,
which the kit does not ship).

Timing on the extracted wires (the flow's final report, both corners,
``6_corners.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow corner
     - -275.4 ps (``state.valid[231][1]`` D)
   * - setup TNS, slow corner
     - -138.4 ns over 2,211 endpoints
   * - hold WNS, fast corner
     - -85.8 ps (``buffer.error[155]`` SI)

Setup after the tree and repair, on placement parasitics, was -7.4 ps
(run route_4). The worst path starts at tag macro 1 (clock at 517 ps,
read 240 ps), compares the tag (XNOR2, OR4, OR5, OR4: 215 ps), and then
drives the hit through a buffer chain to the valid bits of all 256 sets
in the line state: ``place9222`` (BUFx3, 26 loads) alone takes 338 ps at a
slew of 108 ps, and the path ends at 1,541 ps against a required time of
1,266 ps::

     1    1.4    7.4  239.8  756.4 ^ tag.tag_way[1].tag_memory.macro/rd_out[0] (fakeram7_256x32)
     1    1.8   23.5   56.8  813.1 v _50134_/Y (XNOR2x2_ASAP7_75t_R)
     1    0.6   15.9   33.4  846.5 v _50138_/Y (OR4x1_ASAP7_75t_SL)
     1    0.9   27.2   64.7  911.2 v _50143_/Y (OR5x1_ASAP7_75t_R)
     2    6.3   59.0   59.9  971.1 v _50157_/Y (OR4x1_ASAP7_75t_SL)
    11   71.9   52.4   44.6 1015.7 v place9225/Y (BUFx6f_ASAP7_75t_L)
    26   29.3  107.5  337.7 1353.4 v place9222/Y (BUFx3_ASAP7_75t_L)
    17   18.4   91.3  110.9 1464.2 v place9221/Y (BUFx2_ASAP7_75t_L)
     1    0.9   25.8   76.8 1541.0 v _59774_/Y (OA211x2_ASAP7_75t_R)

The ten worst hold misses are nine scan shift paths (SI pins) and one
record macro write data input; the tree stage's hold repair had stopped at its 8% buffer
bound (run route_4).

The extraction's SPEF names the eight scan output buffers
(``scan_out_buffer_scan_out[N]``) with escaped brackets that the timer
does not find again (STA-1648, STA-1650), so those eight nets are timed
without parasitics in the flow's own reports.

The ECO's repair on a copy of the routed database
===================================================

Experiment L ran the ECO stage with its repair (setup 300 and hold 1000
iterations, its route bounded at iteration 3) on a copy of the routed
database, at 8 threads. The setup repair ran 60 iterations (WNS -275.4 to
-203.6 ps, TNS -138.4 to -112.8 ns) and then stopped::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12178/Y' and net 'net12177' at grid (67545, 109155): found route to 1 pins, expected 40

The same stop came with buffering left out (``-skip_buffering``). After
``global_route -start_incremental`` on a database read from disk, the
repair estimates each changed net from its global route, and the global
route of ``net12177`` (40 pins) reaches one of them. Two more tries on the
same copy, 4 threads, each stopped after the repair: with
``estimate_parasitics -placement`` after the incremental start and the
SPEF read again (L2), the same stop at the same net; with no incremental
global route at all (L3), the repair crashed in
``grt::GlobalRouter::getPinGridPositions`` from
``rsz::Resizer::makeBufferedNetGroute`` at its first move. The ECO's
repair has therefore not yet changed a routed database; the stage's
extraction and report ran in the pass.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record JOBS=8`` on the pass's results (every
stage up to date, so the flow rebuilt nothing): the project's own checks
passed (below), and ``signoff run signoff/emmet_fcc.toml -j 8 --record``
gave **SIGNOFF FAIL** in 25 minutes: 18 checks passed, 10 failed, 6 had
nothing to judge. It wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, design, bench, coverage, mutants, gatesim
     - PASS
     - bench 15 of 15; gatesim 22 of 22 on the synthesized and final
       netlists
   * - size, equiv, structure, crossings
     - PASS
     - 36,976 of 100,000 cells; equiv compared with scan_enable 0; 30
       constant outputs and one unread input listed
   * - placement, macros, grid
     - PASS
     - 
   * - corners, sdc, constrained, exceptions, goals
     - PASS
     - 550.05 M lookups/s, hit latency 6 cycles
   * - rtl
     - FAIL
     - 1,960 of 7,217 registers and 29 of 1,680 macro inputs unmatched
   * - routing
     - FAIL
     - 36 of 40 items; 715 shorts in the trace
   * - drc
     - FAIL
     - 271 markers in 9 judged rules, on 84 of 420 windows
   * - lvs
     - FAIL
     - 162 shorts
   * - parasitics
     - FAIL
     - 16 of 51,161 loaded nets without full parasitics
   * - slack
     - FAIL
     - setup func SS -275.4 ps (2,166 endpoints, -136.7 ns); output
       setup -46.9 ps (``lookup_ready``); hold -52.9 / -73.6 / -85.8 ps
       at SS / TT / FF, scan inputs, both modes
   * - clocks
     - FAIL
     - port skew 70.0 ps against 45.5 ps at 3 of 805 port registers;
       clock slew over 60 ps at 1,422 pins at TT (266.8 ps worst)
   * - electrical
     - FAIL
     - 846 pins over the 0.32 ns slew at SS (0.698 ns); ``scan_in[5]``
       without a port buffer
   * - power, ir
     - ERROR
     - the SPEF's names of the scan output buffers are not found (below)

The power and IR checks stopped on the eight scan output buffers, which
the scan stitch named ``scan_out_buffer_scan_out[N]``: the database keeps
the brackets unescaped, the SPEF escapes them, and the timer does not find
the names again. On a copy of ``6_final.odb`` with the eight renamed
(``--only power,ir``, a trial, not the sign-off run): power 117.29 mW,
PASS; IR drop VDD 3.06% (21.4 mV, at ``clkbuf_4_5_0_clk_regs``, 126.7,
100.7 um, south of the inner corner) against 2%, FAIL; VSS within 2%. Both
rest on the typical-only SRAM views and the specification's macro powers
and are estimates. Commit 31e25e5 names the buffers without brackets.

The rtl check's unmatched registers come from synthesis: the fill engine's
three-bit state is re-encoded one-hot (``fill.state[0]`` to ``[6]``), and
the line state's ``recency`` array of 256 three-bit words becomes two words
of 384 bits, so that 762 registers on each side have no partner and those
they feed are not matched either (``state.valid``, ``buffer.done``,
``fill.fill_select`` and others). A synthesis probe of the canonicalized
RTL with ``synth -nofsm`` kept ``fill.state`` at three bits; ``recency``
kept its two 384-bit words. With ``-nofsm`` in SYNTH_ARGS and ``recency``
declared packed (``logic [255:0][2:0]``), the flow's synthesis of that RTL
named the bits ``state.recency[0]`` to ``[767]``, and ``signoff run --only
rtl`` on that synthesized netlist (a trial in a copy of the tree) found
nothing failing: 28 of 26,020 compare points rest on 20,000 random cycles,
the rest are proved. Commit 720438b made that change, but Icarus, which runs
the four-state reset check, cannot elaborate the packed array's writes
inside the loop over the sets (``error: Array index expressions must be
constant here``, CI of commit 54d38a8), so the RTL went back to the
unpacked array and only ``-nofsm`` stays. With one vector for each recency bit
(``recency_0`` to ``recency_2``, 256 bits each) and ``-nofsm``, Icarus
elaborates the line state (four-state check passed), the bench passes,
and a synthesis of that RTL with ``signoff run --only rtl`` on its netlist
(a trial in a copy of the tree) found nothing failing: 20 of 26,020
compare points rest on 20,000 random cycles, the rest are proved. Commit
c5cf6c2 makes that change; this pass's routed database was built before
it.

Every failure is listed with its figure in ``signoff/pending``.

Own checks
==========

``make signoff`` ran the project's own checks on ``6_final.odb`` before the
signoff command:

- four-state reset simulation (``tests/xcheck/run.sh``): XCHECK PASS.
- chain shift simulation (``make scan-check``): SCAN PASS, eight chains,
  7,952 scan flops (clk 7,849, reg_clk 103), 1,442 shift cycles, on the
  netlist of 49,755 cells.
- utilization and SLVT share (``scripts/check_utilization_slvt.sh``):
  7,426.1 um2 of standard cells over 14,713.3 um2 of core outside the
  macros (31,215.9 less 16,502.6), 50.47%; SLVT 4,866 of 49,739 cells,
  9.78% against at most 32%: PASS.

What the pass shows
===================

- The flow runs from the committed files to a routed database, GDS and a
  sign-off verdict, and the router repeats exactly at a fixed thread
  count. The route stage is the long one: 3 h 20 min for eleven
  iterations here.
- Routing: the violations gather where the logic gathers. The placement
  fills the west leg and the west half of the south leg and leaves the
  east of the south leg almost empty (picture above), so the channel
  mouth between banks 0 and 2 and the inner corner carry the load.
- Timing on routed wires is far from the placement estimate: -275.4 ps
  against -7.4 ps. The worst paths run from a tag macro's read through
  the compare to the valid bits of every set, through a buffer tree that
  spans the line state; 846 pins exceed the slew limit.
- The ECO's repair cannot yet run on a routed database read from disk
  (RSZ-0074 or a crash in the resizer's global-route estimate).
- The grid to M7 drops 3.06% on VDD, over the 2% limit.
- Synthesis has to keep the RTL's register names and encodings for the
  rtl check: ``-nofsm``, and the recency array in a form that keeps its
  words.
