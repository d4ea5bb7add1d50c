# The notch revision, third step on the legalized database
# (flow/notch_place.tcl): the moved cells' nets are repaired with every
# other cell and net held, new and resized cells are legalized, and every
# touched net loses its wires and is routed globally for
# flow/notch_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
set flow [file dirname [info script]]
source $flow/eco_common.tcl
source $flow/notch_common.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/notch_place.odb
read_sdc $results/notch_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the strip's cells and the neighbours that shifted in their legalization
set strip_cells [concat [notch_read_names $results/notch_strip_cells.txt] \
  [notch_read_names $results/notch_shifted_cells.txt]]
set outline_nets [notch_read_names $results/notch_nets.txt]
set before [eco_snapshot]

# Timing here rests on the placement's wire estimate: the routed wires of
# the untouched nets are not read back, and the moved nets have none yet.
proc notch_report { title file } {
  utl::info FLW 113 "timing $title, placement parasitics"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators > $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -format end >> $file
  report_checks -path_delay min -group_path_count 5 -format end >> $file
}
log_cmd estimate_parasitics -placement
notch_report "after legalization" $reports/notch_legalized.rpt

# Repair reaches only the moved cells' nets and the cells on them: every
# other cell and net is dont_touch meanwhile, so the base's own misses
# elsewhere stay as they are. A held load on a moved net stopped the
# buffering there (RSZ-3006).
set free {}
set moved_nets {}
foreach name $strip_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    dict set moved_nets [$net getName] 1
    foreach other [$net getITerms] {
      dict set free [[$other getInst] getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $free [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $moved_nets [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
log_cmd repair_design -verbose

# Setup takes threshold swaps and sizing only. Pin swaps reconnect held
# nets (ODB-0373), and hold repair is left out: the moved cells' paths only
# gained wire, and a hold buffer on a held net stops the same way.
log_cmd repair_timing -setup -setup_margin 0 -repair_tns $::env(ECO_TNS_PERCENT) \
  -phases "WNS TNS" -max_iterations $::env(NOTCH_SETUP_ITERATIONS) -skip_last_gasp \
  -sequence "vt_swap,sizeup" -skip_buffering -skip_gate_cloning -verbose
foreach object $held {
  $object setDoNotTouch 0
}

# New and resized cells take their places, the rest stays. On route_9's
# base 46 line-state registers and buffers found no free site so
# (DPL-0036), so the untouched cells within a growing window around the
# changed ones may move as well.
set changed [eco_touched $before]
set placed 0
foreach window {0 2 5 10} {
  set locked [eco_lock_outside $changed $window]
  set failed [catch { log_cmd detailed_placement -max_displacement $::env(NOTCH_MAX_DISPLACEMENT) } message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if { !$failed } {
    set placed 1
    break
  }
  utl::warn FLW 137 "notch repair legalization within $window um of the changed cells failed: $message"
}
if { !$placed } {
  utl::error FLW 138 "notch repair legalization failed within 10 um of the changed cells"
}
check_placement -verbose
log_cmd estimate_parasitics -placement
notch_report "after the repair" $reports/notch_repaired.rpt

# wires of the touched nets go: those of the strip's cells and of new and
# resized cells, the lookup pins' and those that crossed the strip
set names [dict keys $moved_nets]
foreach net [eco_touched_nets $block $before] {
  lappend names [$net getName]
}
set names [lsort -unique [concat $names $outline_nets]]
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 111 "[dict size $changed] instances new or resized in the repair; $destroyed nets lose their wires"

# The nets whose wires crossed the strip kept the base's global routes,
# which cross it too, and the global router's incremental mode takes only
# nets that it saw change in its own session (its incremental pass over
# the strip cells' nets alone ran single-threaded for over 10 minutes). So
# every net is routed globally again, with the layers of the database and
# the adjustments of flow/global_route.tcl; the detailed router reads the
# new routes only for the nets without wires.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
log_cmd global_route -congestion_iterations $::env(NOTCH_GRT_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $reports/notch_congestion.rpt

write_db $results/notch_repaired.odb
write_sdc -no_timestamp $results/notch_repaired.sdc
