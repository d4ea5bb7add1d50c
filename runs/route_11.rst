========
route_11
========

The base revision with the power grid's 0.54 um halo in y over the
macros (``MACRO_PDN_HALO_Y``), so that the core's M5 straps reach the rails
along the macros' north and south edges. It ran in a fresh checkout at
commit bb47981 with an empty build folder: ``make signoff JOBS=12
SIGNOFF_ARGS=--record``. Thread counts: placement 8, tree 8, global route
8, detailed route 14, final 8, ``signoff run`` 12 jobs. Timing rests on the
typical-only SRAM views, so every timing figure is an estimate.

Synthesis, placement and the tree gave route_10's databases: the tree
stage read setup -34.10 ps and hold +10.01 ps after its repairs, as in
route_10. The grid differs from the floorplan on, and the global route
with it. It had no overflow and passed the route gate with more setup room
than route_10 (+18.6 against -0.7 ps), with 1,586 hold buffers in the
first four mending rounds against 2,643::

  [INFO FLW-0111] global route before repair: setup -59.9 ps, hold -45.1 ps
  [INFO FLW-0112] global route after repair: setup 18.6 ps, hold 15.0 ps
  route gate: overflow 0, 0 routes ended congested, setup 18.6 ps (bar -45.45 ps), hold 15.0 ps

Detailed route
==============

Iterations 0 to 12 took 85 minutes at 14 threads (another 10 to 14
threads of other work ran beside it) and 14.1 GB at peak.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 3
     - 5
     - 8
     - 10
     - 12
   * - route_10
     - 44,572
     - 4,625
     - 1,888
     - 1,017
     - 715
     - 493
   * - route_11
     - 42,863
     - 4,630
     - 2,488
     - 1,405
     - 922
     - 634

About 510 of the 634 lie in the west part (x 0 to 20 um, y 50 to 90 um),
as in route_10: end-of-line keep-outs on M2 to M4, shorts on M2 to M4 and
rectangle-only marks on M4 and M5. The cause is the density that the tree
and the global route's hold buffers add there (``runs/west_1.rst``).

.. image:: route_11.png
   :width: 320

The final layout with the router's 634 markers (red).

Sign-off
========

``signoff run`` (12 jobs)::

  SIGNOFF FAIL emmet_fcc (not signed off): 19 passed; failed: ir; open: routing, drc, lvs, slack, clocks, electrical, goals

The IR check passed both rails (VDD 0.636%, 4.45 mV at
``clkbuf_6_19__f_clk_regs``; VSS 0.617%) and failed only on the pending
row it no longer needs, which was removed after this run. The worst setup
path runs from ``valid_set[1]`` through two buffers of 38 and 36 loads into
the read-valid reduction of the line state, with its launch clock 105 ps
later than its capture clock. Both share the trunk down to
``clkbuf_2_0_0_clk_regs`` and part at its level-4 buffers (39 ps back by
pessimism removal)::

  fail setup/func/SS: -0.085157 ns (at least 0), valid_set[1]$_DFF_P_/QN to state.read_valid[1]$_DFF_P_/D; 210 of 17654 endpoints miss, by 3.559 ns in all
  fail hold/func/FF: -0.012287 ns (at least 0), select.compare_flow_id[18]$_DFF_P_/QN to lookup_edge_next[3]$_SDFF_PN1_/SI; 13 of 17643 endpoints miss
  fail port_skew/func/SS/clk: 0.065384 ns (at most 0.04545), fill.state[0]$_SDFFE_PN0P_/CLK at 0.459, mean 0.3936; 31 of 801 port registers over

The project's own checks on the final database: four-state reset check,
the eight chains' shift simulation, utilization and SLVT share (60.28%,
SLVT 11.31%) and the floorplan check passed; the clock check missed at
every corner::

  clk at SS: 7853 registers from 357.6 to 499.6 ps, mean 421.2 ps; 16 macros from 443.0 to 514.5 ps
  FAIL Insertion delay, maximum: 514.5 ps, target 400 ps
  FAIL Skew, registers: 142.0 ps, target 91 ps
  FAIL Macro offset, maximum: 93.3 ps, target 45 ps

.. list-table::
   :header-rows: 1

   * - figure
     - route_10
     - route_11
   * - IR drop, worse rail
     - 4.58% (VDD)
     - 0.64% (VDD)
   * - router violations after iteration 12
     - 493
     - 634
   * - setup, SS, extracted (ps / TNS ns / endpoints)
     - -86.7 / -13.35 / 579
     - -85.2 / -3.56 / 210
   * - hold, FF (ps / endpoints)
     - -20.5 / 160
     - -12.3 / 13
   * - port skew, SS (ps / registers outside)
     - 73.9 / 39
     - 65.4 / 31
   * - clock pins over 60 ps of slew at TT
     - 3
     - 0 (59.2 ps)
   * - pins over 320 ps of slew at SS
     - 122
     - 95
   * - DRC markers / LVS shorts
     - 174 / 42
     - 163 / 53 (one joins VDD to signals)
   * - clock check at SS: insertion / register skew / macro offset (ps)
     - 538.6 / 153.5 / 86.7
     - 514.5 / 142.0 / 93.3
   * - power (mW)
     - 117.7
     - 117.6
   * - standard-cell area (um2)
     - 7,344
     - 7,255

The global route's estimate read this netlist 99 ps better than the
extraction: a new global route of 5_1_grt.odb read setup +14.1 ps with the
platform's layer values, -67.4 ps with the values scaled by the extracted
ratios of this run's routed nets, against -85.2 ps extracted, and the
failing endpoints' median gap under the scaled values was 0.6 ps
(``scripts/analysis/grt_correlation.tcl``, ``scripts/analysis/layer_rc_ratio.py``)::

  resistance, extracted over estimated: median 1.353
  capacitance, extracted over estimated: median 1.196
  [INFO FLW-0152] 131 failing endpoints within 200 ps on the scaled values, median gap 0.6 ps

Not checked
===========

The ECO stage only extracted and reported. ``signoff run`` found no
``../shared/lock`` beside this checkout, so its lock comparison was not
made (CI makes it). The notch revision's steps followed on this base.
