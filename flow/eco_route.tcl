# The ECO stage on the routed database, sourced by the flow's fill cell step
# (PRE_FILLCELL_TCL) after it has read 5_2_route.odb and before the fill
# cells go in, so that a change here reruns only this step.
#
# The tree stage repairs setup and hold on placement parasitics; this stage
# times the routed wires (extracted, both corners) and repairs what is left:
# setup first, then hold. Only new and resized cells move in legalization,
# the nets whose pins changed or moved lose their wires, and the global and
# detailed routers route those nets again with the rest held.
source [file dirname [info script]]/eco_common.tcl

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_propagated_clock [all_clocks]
eco_extract $results/5_2_route.odb $results/5_2_route.spef
eco_report "before the ECO" $reports/eco_before.rpt

if { $::env(ECO_SETUP_ITERATIONS) == 0 && $::env(ECO_HOLD_ITERATIONS) == 0 } {
  utl::info FLW 90 "ECO stage left out (no iterations)"
  return
}

set before [eco_snapshot]
global_route -start_incremental -allow_congestion

# Sizing, threshold swaps and pin swaps only: with buffering the repair
# stopped on RSZ-0074 (a changed net's global route reached one of its 40
# pins) on route_5's database after 60 moves, and without the incremental
# global route it crashed. Sizing alone took that database's worst slack
# from -275 to -107 ps before legalization.
if { $::env(ECO_SETUP_ITERATIONS) > 0 } {
  repair_timing -setup -setup_margin 0 -repair_tns $::env(ECO_TNS_PERCENT) \
    -phases "WNS TNS" -max_iterations $::env(ECO_SETUP_ITERATIONS) -skip_last_gasp \
    -sequence "vt_swap,sizeup,swap" -skip_buffering -skip_gate_cloning -verbose
}
if { $::env(ECO_HOLD_ITERATIONS) > 0 } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_iterations $::env(ECO_HOLD_ITERATIONS) -max_buffer_percent 3 -verbose
}

# only new and resized cells move
set touched [eco_touched $before]
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $touched [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a pin that changed or moved go, and both routers
# route those nets again
set nets [eco_touched_nets $block $before]
foreach net $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 91 "ECO: [dict size $touched] instances new, resized or moved; [llength $nets] nets rerouted"
global_route -end_incremental -allow_congestion

set arguments [list -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $reports/5_2_route_eco_drc.rpt]
detailed_route {*}$arguments

# written for the extraction only; the flow writes the stage's database
write_db $results/5_2_route_eco.odb
eco_extract $results/5_2_route_eco.odb $results/5_2_route_eco.spef
eco_report "after the ECO" $reports/eco_after.rpt
