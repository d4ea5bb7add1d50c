# Setup at the slow corner on one netlist under three wire models: the
# global route's parasitics with the platform's layer values, the same
# routes with the layer values of RC_FILE, and the extraction (SPEF). It
# tells how far each estimate reads the routed design's paths short.
#   ODB=5_1_grt.odb SDC=5_1_grt.sdc SPEF=SS.spef RC_FILE=rc.tcl OUT=folder \
#     THREADS=4 openroad -exit -no_init scripts/analysis/grt_correlation.tcl
set flow [file normalize [file dirname [info script]]/../../flow]
set out $::env(OUT)
file mkdir $out

# slow corner only
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach f [glob $lib/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] { read_liberty $f }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_liberty $lib/$macro.lib
}
read_db $::env(ODB)
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# routes as the flow's global route step makes them
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
source $flow/notch_blockage.tcl
global_route -congestion_iterations 50 -allow_congestion

proc endpoint_slacks { } {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.2] {
    dict set slacks [get_full_name [$path pin]] [$path slack]
  }
  return $slacks
}

proc summary { label } {
  set wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  utl::info FLW 150 "$label: setup $wns ps, tns $tns ps"
  return [list $wns $tns]
}

estimate_parasitics -global_routing
set platform [summary "global route, platform layer values"]
set platform_slacks [endpoint_slacks]

source $::env(RC_FILE)
estimate_parasitics -global_routing
set scaled [summary "global route, layer values of [file tail $::env(RC_FILE)]"]
set scaled_slacks [endpoint_slacks]

read_spef $::env(SPEF)
set extracted [summary "extraction"]
set extracted_slacks [endpoint_slacks]

# endpoints failing on the extraction: slack under each model
set table [open $out/endpoints.csv w]
puts $table "endpoint,extracted_ps,platform_ps,scaled_ps"
set gaps_platform {}
set gaps_scaled {}
dict for {pin slack} $extracted_slacks {
  if { $slack >= 0 } {
    continue
  }
  set row [list $pin [sta::format_time $slack 1]]
  foreach slacks [list $platform_slacks $scaled_slacks] gaps {gaps_platform gaps_scaled} {
    if { [dict exists $slacks $pin] } {
      set model [dict get $slacks $pin]
      lappend row [sta::format_time $model 1]
      lappend $gaps [expr { $model - $slack }]
    } else {
      lappend row "over 200"
    }
  }
  puts $table [join $row ,]
}
close $table

proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if { $count == 0 } {
    return "none"
  }
  return [sta::format_time [lindex $sorted [expr { $count / 2 }]] 1]
}
utl::info FLW 151 "[llength $gaps_platform] failing endpoints within 200 ps on the platform values, median gap [median $gaps_platform] ps"
utl::info FLW 152 "[llength $gaps_scaled] failing endpoints within 200 ps on the scaled values, median gap [median $gaps_scaled] ps"
