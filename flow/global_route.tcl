# The project's global route step, in place of the flow's: it reads the tree
# database, routes it globally and writes the database and guides that the
# flow's detailed routing step reads (5_1_grt.odb, 5_1_grt.sdc).
#
# The flow's own step stopped three ways on this design (run route_2): its
# pin access made the router stop with GRT-0229; with overflow allowed, its
# incremental route after the full route stopped on that overflow
# (GRT-0116); and once that was allowed too, its parasitics estimate found
# no routes (EST-0005). This step does only the global route.
#   RESULTS=folder THREADS=n openroad -exit -no_init flow/global_route.tcl
set flow [file dirname [info script]]
set results $::env(RESULTS)
read_db $results/4_cts.odb
set_thread_count $::env(THREADS)

# libraries of both corners: the setup repair after the global route is
# judged at the slow corner and must keep hold at the fast one
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach vt {L R SL} {
  foreach f [glob $lib/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] { read_liberty -corner slow $f }
  # the fast corner's views as the platform lists them (not the later
  # SIMPLE_RVT_FF_nldm_250407 beside them)
  foreach f [glob $lib/asap7sc7p5t_*_${vt}VT_FF_nldm_2*.lib*] {
    if { ![string match *_250407.* $f] } {
      read_liberty -corner fast $f
    }
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_liberty -corner slow $lib/$macro.lib
  read_liberty -corner fast $lib/$macro.lib
}
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $results/4_cts.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Repair splits nets of more than GRT_MAX_FANOUT loads. The placement's
# repair left a BUFx10 driving 115 loads over 15 um, and in run route_15
# its extracted wire to the farthest buffer took 150 ps and left 68 pins
# over the slew limit at the slow corner, which no flavour swap could mend.
set_max_fanout $::env(GRT_MAX_FANOUT) [current_design]
source $flow/scan_repair.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Over the data row the fakeram views block M1 to M4, so M6 carries every
# east-west wire there and M5 and M7 every north-south one. These wide-pitch
# layers have few pin accesses, so the detailed router needs less of their
# capacity held back than of M2 to M4: 0.25 stays on M2 to M4 and 0.10 is
# held back on M5 to M7 (runs grt_3 and place_4).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

source $flow/notch_blockage.tcl

# The tree builder's own non-default rules cost the router a new round of
# iterations for each clock net whose rule it dropped (run route_2), so they
# are taken off. The trunk's rule (clock_trunk, flow/cts_post.tcl) stays.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" && [$rule getName] != "clock_trunk" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 85 "non-default rule taken off $ndr_nets nets"

# The first full pass goes on to detailed routing with the overflow that
# the extra iterations leave, so that the detailed router shows where the
# layout is short of tracks.
global_route -congestion_iterations $::env(ITERATIONS) -congestion_report_iter_step 5 \
  -allow_congestion -verbose -congestion_report_file $::env(REPORTS)/congestion.rpt

# Repair on the global route's parasitics, as far as the route gate judges:
# slew and capacitance first, then setup at the slow corner with a margin
# for the extraction (GRT_SETUP_MARGIN), then hold at the fast corner
# (GRT_HOLD_MARGIN), each followed by legalization and an incremental route
# of the nets it moved.
# An incremental route that ends with overflow says so (GRT-0115), which the
# route gate reads; a full route of the repaired netlist instead moved the
# worst slack by 36 ps (run route_10b). Without the repair, run route_9 went
# to detailed routing with -42.0 ps here.
proc grt_incremental { } {
  global_route -start_incremental -allow_congestion
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
set_placement_padding -global -left 0 -right 0
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival,
# which the tree stage chose on placement wires. On the global route's wires
# that register came 18 ps after the mean (run clock_5), and in run
# route_16 the input ports' hold paths that this repair left +14.8 ps failed
# by up to 1.9 ps on the extracted wires. So the constraints are read again
# here, as sign-off reads them on its own wires.
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
source $::env(FLOW_SDC_PATH)
source $flow/scan_enable.sdc
utl::info FLW 111 "global route before repair: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
if { $::env(GRT_REPAIR) } {
  # Slew is repaired with a margin for the extraction (GRT_SLEW_MARGIN, in
  # percent): in run route_13 this repair found 36 slew violations on the
  # global route's wires, and sign-off 160 pins over the limit at the slow
  # corner on the extracted ones, most of them scan enable pins; the
  # extracted resistance of routed nets was a median 1.36 times the layer
  # values (run route_9, above).
  # The setup repair swapped five cells of the tree of clk to SLVT in run
  # route_13 (the gates' root clkbuf_0_clk among them), after the tree
  # stage had balanced the tree and fed the macros. On the same wires that
  # took the earliest registers 19 ps earlier at the slow corner and the
  # registers' spread from 90.4 to 98.0 ps, and the lookup input registers
  # missed the port skew in sign-off. The tree's buffers are held through
  # the repair, as in the tree stage. Its clock gates stay free, since a
  # held gate stops the repair with RSZ-3006 where it buffers the gate's
  # enable.
  set tree_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
        $inst setDoNotTouch 1
        lappend tree_cells $inst
        break
      }
    }
  }
  # Wire-dominated slews come out about twice the estimate once extracted:
  # in run route_18 a BUFx10 with 49 loads on 155 um of M2 to M4 wire read
  # 178 ps at its far pins on the global route and 332 ps extracted, and a
  # BUFx3 with 220 um to its two loads 244 and 338 ps. The routed M3 and M4
  # wires have 1.7 and 1.6 times the platform's resistance, so the slew
  # repair times the wires with the platform's values scaled by the ratios
  # of GRT_SLEW_RC_RATIOS, and the platform's values come back after it.
  set platform_rc $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set layer_values {}
  set rc_file [open $platform_rc]
  foreach line [split [read $rc_file] \n] {
    if { [regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line \
            -> layer resistance capacitance] } {
      dict set layer_values $layer [list $resistance $capacitance]
    }
  }
  close $rc_file
  foreach {layer resistance_ratio capacitance_ratio} $::env(GRT_SLEW_RC_RATIOS) {
    if { ![dict exists $layer_values $layer] } {
      utl::error FLW 155 "no set_layer_rc for $layer in $platform_rc"
    }
    lassign [dict get $layer_values $layer] resistance capacitance
    set_layer_rc -layer $layer -resistance [expr { $resistance * $resistance_ratio }] \
      -capacitance [expr { $capacitance * $capacitance_ratio }]
  }
  estimate_parasitics -global_routing
  utl::info FLW 156 "slew repair on scaled wires: [sta::max_slew_violation_count] pins over the limit before"
  repair_design -verbose -slew_margin $::env(GRT_SLEW_MARGIN)
  source $platform_rc
  grt_incremental
  repair_timing -setup -verbose -setup_margin $::env(GRT_SETUP_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -skip_last_gasp
  grt_incremental
  # Hold in rounds of one buffer before each endpoint short of the margin
  # (flow/hold_mend.tcl): repair_timing -hold stayed on one scan input
  # (-7.0 ps) for over 1,100 iterations while it buffered endpoints within
  # the margin (run route_10b).
  source $flow/hold_mend.tcl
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
  foreach inst $tree_cells {
    $inst setDoNotTouch 0
  }
  utl::info FLW 112 "global route after repair: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}

write_guides $results/route.guide
write_db $results/5_1_grt.odb
file copy -force $results/4_cts.sdc $results/5_1_grt.sdc

# Setup timing at the slow corner on the global route's parasitics, where a
# pass is judged before detailed routing: the routes' detours and layers
# count here, which the placement estimate leaves out (run route_5's worst
# net had 329 um of routed wire where the estimate had about half).
set report [open $::env(REPORTS)/5_1_grt_timing.rpt w]
puts $report "setup at the slow corner on global-route parasitics"
puts $report "wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps"
close $report
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  >> $::env(REPORTS)/5_1_grt_timing.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 \
  >> $::env(REPORTS)/5_1_grt_timing.rpt
