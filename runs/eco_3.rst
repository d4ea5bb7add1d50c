=====
eco_3
=====

The ECO stage with a threshold-swap-only round on a copy of run route_10's
routed database (``5_2_route.odb``). The copy's build folder took route_10's
outputs up to the detailed route with their stamps adopted
(``make stamp-adopt``), in a checkout of the working tree after commit
405ada1, where the floorplan section of ``flow/config.mk`` and
``flow/macros.tcl`` had changed (the gcell-line rule retired) while the
routed database was route_10's; only the ECO stage ran::

  make eco ECO_SETUP_ITERATIONS=100 ECO_SETUP_SEQUENCE=vt_swap ECO_REPAIR_DESIGN=0 ECO_HOLD_ITERATIONS=0

Threads: 14 for the stage. Timing on the stage's own extraction
(``rcx_patterns.rules``), which gave route_10's sign-off figure before the
round (-86.7 ps); every figure is an estimate (typical-only SRAM views).

::

  ECO figures, extracted parasitics (ps)
  corner   figure         before      after
  slow     setup_wns       -86.7      -15.7
  slow     setup_tns    -13364.8      -34.3
  slow     hold_wns         19.2       -5.2
  slow     hold_tns          0.0       -5.2
  fast     setup_wns       148.5      149.5
  fast     hold_wns        -26.0      -25.7
  fast     hold_tns      -1091.3    -1380.9
  all      slew              152        141
  instances: 0 added, 0 removed, 0 resized, 426 swapped, 0 moved
  nets rerouted: 0
  ECO time: 108 s

The repair (``repair_timing -setup -sequence vt_swap``, RSZ-0062: not every
endpoint repaired) swapped 426 cells to a faster threshold voltage, which
keeps each cell's footprint and pins, so no wire changed and the detailed
route was left out (``FLW-0139``). The worst endpoints after it are the
fill engine's clock gate enable (-15.7 ps), ``fill.state[0]`` (-7.4 ps)
and the record register (-5.4 ps). Hold at the slow corner fell to -5.2 ps
at one endpoint, and the fast corner's hold TNS grew from -1.09 to
-1.38 ns: the swaps made some short paths faster, and the round repairs
no hold.

Sign-off
========

The swap round then ran as the flow's ECO stage (commit 54fef08) in a
checkout of commit 76dc5e2 whose build folder was this copy, with the
stamps of synthesis to the detailed route taken over as above: ``make
signoff`` reran the ECO stage (the same 426 swaps, 51 s), the final stage,
the project's own checks and ``signoff run``, and was stopped before the
notch revision. The project's checks passed except the clock check
(four-state, chains, utilization and SLVT 11.76%, floorplan)::

  SIGNOFF FAIL emmet_fcc (not signed off): 18 passed; failed: parasitics, record; open: routing, ir, drc, lvs, slack, clocks, electrical, goals

  fail SS: 1070 of 50997 loaded nets have no or partial parasitics (unrouted or open?): _00528_, _01154_, ...
  fail opens: 1070 of 51040 nets open: _01154_ (_41471_/A on M1 at 56.502 71.082 um does not reach _38864_/A), ...

The swapped cells keep their footprints and pin shapes
(``eco_same_footprint`` compares both), yet about 2.5 nets for each of the
426 swapped cells lost their link to the routed wires in the final
database, so its timing (setup -19.2 ps at 6 endpoints in sign-off) counts
those nets without their wires and does not stand. route_10's database
without the round had no open. The cause (how the resizer's threshold swap
changes the instances that the routed wires join) was not traced. The
flow leaves the repair out again (commit after 76dc5e2), and route_10's
figures stand.
