# The notch revision, third step on the legalized database
# (flow/notch_place.tcl): every signal net but the kept clock trunk loses
# its wires and the whole design is routed globally and repaired as the
# base's global route step
# does (flow/global_route.tcl), for a full detailed route in
# flow/notch_route.tcl.
#
# In run notch_3 a repair of the moved cells' nets alone put in 1,307
# buffers whose legalization freed 25,020 neighbours, 13,894 nets lost their
# wires, and the global route among the kept wires had not cleared its
# overflow after 34 extra iterations. With every wire gone the router has
# the whole die's capacity again, and the repair and its legalization work
# as on the base.
source $::env(SCRIPTS_DIR)/load.tcl
set flow [file dirname [info script]]
source $flow/eco_common.tcl
source $flow/notch_common.tcl
source $flow/hold_mend.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/notch_place.odb
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $results/notch_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set before [eco_snapshot]

# timing after legalization, on the placement's wire estimate
estimate_parasitics -placement
utl::info FLW 113 "after legalization, placement parasitics: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, [sta::max_slew_violation_count] slew violations"

# The trunk of clk (rule clock_trunk, flow/cts_post.tcl) keeps the base's
# wires wherever none of its cells moved and none of its wires reach the
# strip, and its cells are held through the repair. Its root buffer stands
# at the inner corner and the trunk runs along the band over the data row,
# where the revision's overflow lies. Routed again, it made the global
# router start its iterations over each time it took the rule off one
# trunk net there (GRT-0273 on clknet_0_clk, run notch_5). The global
# router routes no net that has wires.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set strip_cells {}
foreach name [notch_read_names $results/notch_strip_cells.txt] {
  dict set strip_cells $name 1
}
set strip_nets {}
foreach name [notch_read_names $results/notch_nets.txt] {
  dict set strip_nets $name 1
}
set trunk {}
foreach net [$block getNets] {
  if { $trunk_rule == "NULL" || [$net getNonDefaultRule] != $trunk_rule || [$net getWire] == "NULL" \
         || [dict exists $strip_nets [$net getName]] } {
    continue
  }
  set moved 0
  foreach iterm [$net getITerms] {
    if { [dict exists $strip_cells [[$iterm getInst] getName]] } {
      set moved 1
    }
  }
  if { !$moved } {
    lappend trunk $net
  }
}

# The trunk nets whose buffers stood in the strip are placed anew, and most
# cross the inner corner, where their rule takes double the tracks. With it
# the router started over after its 50 iterations on clknet_2_1_0_clk_regs
# (run notch_5), so they are routed without it.
set relaxed {}
foreach net [$block getNets] {
  if { $trunk_rule != "NULL" && [$net getNonDefaultRule] == $trunk_rule && $net ni $trunk } {
    $net setNonDefaultRule NULL
    lappend relaxed [$net getName]
  }
}
utl::info FLW 129 "[llength $relaxed] trunk nets routed again without their rule: $relaxed"
# The trunk's buffers are held from the repair too. Its clock gates stay
# free, since a held gate stops the repair with RSZ-3006 where it buffers
# the gate's enable (select.record_gate.gate in run notch_5).
set trunk_cells {}
foreach net $trunk {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      if { [string match BUF* [[$inst getMaster] getName]] } {
        $inst setDoNotTouch 1
      }
      lappend trunk_cells $inst
    }
  }
}
utl::info FLW 128 "[llength $trunk] trunk nets keep their wires, [llength $trunk_cells] of their cells held: [lmap net $trunk { $net getName }]"

# every other signal wire goes
set destroyed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" && $net ni $trunk } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 121 "$destroyed signal nets lose their wires"

# global route with the base's layers, and capacity held back on them by
# NOTCH_GRT_ADJUSTMENTS (layers, share, ...)
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layers share} $::env(NOTCH_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_iterations $::env(NOTCH_GRT_ITERATIONS) -congestion_report_iter_step 5 \
  -allow_congestion -verbose -congestion_report_file $reports/notch_congestion.rpt

# repair as in flow/global_route.tcl
proc notch_incremental { } {
  global_route -start_incremental -allow_congestion
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
set_placement_padding -global -left 0 -right 0
estimate_parasitics -global_routing
utl::info FLW 111 "global route before repair: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
repair_design -verbose -slew_margin $::env(GRT_SLEW_MARGIN)
notch_incremental
repair_timing -setup -verbose -setup_margin $::env(GRT_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -skip_last_gasp
notch_incremental
for { set round 1 } { $round <= 12 } { incr round } {
  global_route -start_incremental -allow_congestion
  set mended [hold_mend $::env(GRT_HOLD_MARGIN) $::env(GRT_HOLD_BUFFER)]
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  utl::info FLW 115 "hold mend round $round: hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  if { $mended == 0 } {
    break
  }
}
check_placement
foreach net $trunk {
  $net setDoNotTouch 0
}
foreach inst $trunk_cells {
  $inst setDoNotTouch 0
}
notch_unlock $trunk_cells
utl::info FLW 112 "global route after repair: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# what the repair changed, against the 20% of moved instances
set added 0
set changed 0
set insts [lindex $before 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $insts $name] } {
    incr added
    continue
  }
  lassign [dict get $insts $name] master x y
  if { [list $x $y] != [$inst getLocation] || $master != [[$inst getMaster] getName] } {
    incr changed
  }
}
utl::info FLW 122 "repair: $added instances added, $changed moved or resized"

write_db $results/notch_repaired.odb
write_sdc -no_timestamp $results/notch_repaired.sdc

# setup and hold on the global route's parasitics, for flow/route_gate.sh
set report [open $reports/notch_grt_timing.rpt w]
puts $report "setup at the slow corner on global-route parasitics"
puts $report "wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps"
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  >> $reports/notch_grt_timing.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  >> $reports/notch_grt_timing.rpt
