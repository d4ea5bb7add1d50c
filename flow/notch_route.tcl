# The notch revision, last step: every signal net, whose wires
# flow/notch.tcl took off, is routed in detail along the new global routes,
# and the fill cells go back.
source $::env(SCRIPTS_DIR)/load.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/notch_repaired.odb
read_sdc $results/notch_repaired.sdc
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
utl::info FLW 114 "$unrouted nets without wires go to the detailed router"

# The router runs as in the base's route stage, up to
# NOTCH_ROUTE_END_ITERATION (the base's DETAILED_ROUTE_END_ITERATION).
#
# The router stops with DRT-1231 on a pin without an access point. That
# pin's net then loses its wires and the route starts again, at most
# NOTCH_ROUTE_ATTEMPTS times in all (run notch_1, on a route that kept most
# wires). The router names the pin only in the log, so the step reads its
# own log.
proc notch_pins_without_access { log } {
  set pins {}
  set file [open $log]
  foreach line [split [read $file] "\n"] {
    if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set cleared {}
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { log_cmd detailed_route -droute_end_iter $::env(NOTCH_ROUTE_END_ITERATION) -verbose 1 \
                   -drc_report_iter_step 5 -output_drc $reports/6_0_notch_drc.rpt } error] } {
    break
  }
  # only a net that still has wires can give the pin room
  set pins {}
  foreach pin [notch_pins_without_access $log] {
    if { $pin ni $cleared && [[[$block findITerm $pin] getNet] getWire] != "NULL" } {
      lappend pins $pin
    }
  }
  if { $pins == {} || $attempt >= $::env(NOTCH_ROUTE_ATTEMPTS) } {
    error $error
  }
  foreach pin $pins {
    set net [[$block findITerm $pin] getNet]
    odb::dbWire_destroy [$net getWire]
    lappend cleared $pin
    utl::warn FLW 115 "route attempt $attempt stopped at $pin; net [$net getName] loses its wires"
  }
}

# fill cells, and supply pins of the new cells
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/5_route.sdc
