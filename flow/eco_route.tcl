# The ECO stage on the routed database, sourced by the flow's fill cell step
# (PRE_FILLCELL_TCL) after it has read 5_2_route.odb and before the fill
# cells go in, so that a change here reruns only this step.
#
# The stage swaps cells between the threshold-voltage flavours of one
# footprint: faster on the worst setup paths at the slow corner, slower on
# hold paths with setup room, and faster again where a pin's slew is over
# its limit. A swap keeps every pin shape and wire, so no
# router runs, and the resizer is left out: its swaps go through the global
# router, which dropped the swapped cells' wires (runs/eco_4.rst). Timing
# comes from a session of each corner on the extracted wires.
source [file dirname [info script]]/eco_common.tcl

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set start [clock seconds]

# extraction
# Swaps change no wire and no pin shape, so the routed database's SPEF
# stands for the swapped one: it is extracted once, and the wire check
# below holds every routed net to its shapes.
eco_extract $results/5_2_route.odb $results/5_2_route.spef

# one session a corner
foreach corner $::env(CORNERS) {
  eco_session_start $corner $results/5_2_route.odb $results/5_2_route.spef \
    $::env(LOG_DIR)/5_3_eco_$corner.log
  eco_ask $corner [list eco_session_report "before the ECO" $reports/eco_before_$corner.rpt]
}
set before [eco_corner_figures]
utl::info FLW 146 "ECO before: [eco_figure_line $before]"

set masters [eco_masters $block]
set original $masters
set wires_before [eco_wire_counts $block]
set slow [lindex $::env(CORNERS) 0]
set figures $before

# setup at the slow corner
# Each pass makes the cells on the worst path to every endpoint with less
# than ECO_SETUP_MARGIN of slack one flavour faster, within the fastest flavour's share, and leaves out cells
# whose outputs keep less than ECO_SETUP_HOLD_ROOM of hold slack at a corner.
# Cells that then fail hold go back and stay out of later passes. A pass
# that does not lower the setup TNS is taken back and ends the round.
lassign [eco_fastest_count $masters] fastest cells
set fastest_limit [expr { int($::env(ECO_FASTEST_PERCENT) * $cells / 100) }]
set fastest_flavour [lindex $::env(ECO_FLAVOURS) end]
set refused {}
for { set pass 1 } { $pass <= $::env(ECO_SETUP_PASSES) } { incr pass } {
  set swaps {}
  foreach name [eco_ask $slow [list eco_path_cells max $::env(ECO_PATHS) $::env(ECO_SETUP_MARGIN)]] {
    set master [eco_next $block $masters $name 1]
    if { $master == "" || [dict exists $refused $name] } {
      continue
    }
    if { [string match *_$fastest_flavour $master] } {
      if { $fastest >= $fastest_limit } {
        continue
      }
      incr fastest
    }
    dict set swaps $name $master
  }
  set short [eco_hold_short swaps $::env(ECO_SETUP_HOLD_ROOM)]
  if { [dict size $swaps] == 0 } {
    utl::info FLW 147 "ECO setup pass $pass: no cell to swap ($short short of hold room)"
    break
  }
  set undo [dict filter $masters script {name master} { dict exists $swaps $name }]
  foreach corner $::env(CORNERS) {
    eco_ask $corner [list eco_session_swap $swaps]
  }

  # Cells that now fail hold at a corner go back: several faster cells on
  # one short path can take more than each one's room.
  set kept $swaps
  set failing [eco_hold_short kept 0]
  set back [dict filter $undo script {name master} { expr { ![dict exists $kept $name] } }]
  foreach corner $::env(CORNERS) {
    eco_ask $corner [list eco_session_swap $back]
  }
  set refused [dict merge $refused $back]
  set swaps $kept
  set now [eco_corner_figures]
  set gain [format %.1f [expr { [eco_figure $now $slow setup_tns] - [eco_figure $figures $slow setup_tns] }]]
  utl::info FLW 147 "ECO setup pass $pass: [dict size $swaps] cells faster ($short short of hold\
    room, $failing taken back for hold), setup TNS gain $gain ps; [eco_figure_line $now]"
  # with no failing endpoint before or after, a pass stands on a better WNS
  if { $gain == 0 && [eco_figure $figures $slow setup_tns] == 0 } {
    set gain [format %.1f [expr { [eco_figure $now $slow setup_wns] - [eco_figure $figures $slow setup_wns] }]]
  }
  if { $gain <= 0 } {
    foreach corner $::env(CORNERS) {
      eco_ask $corner [list eco_session_swap [dict filter $undo script {name master} { dict exists $swaps $name }]]
    }
    utl::info FLW 147 "ECO setup pass $pass taken back"
    lassign [eco_fastest_count $masters] fastest cells
    break
  }
  set masters [dict merge $masters $swaps]
  lassign [eco_fastest_count $masters] fastest cells
  set figures $now
}

# hold at every corner
# Each pass makes the cells on the worst path to every endpoint with less
# than ECO_HOLD_MARGIN of hold slack one flavour slower where their outputs keep ECO_HOLD_SETUP_ROOM
# of setup slack at the slow corner. A pass must lower the hold TNS of the
# corners without a worse setup WNS or TNS at the slow corner; otherwise
# its cells that now fail setup are taken back and stay out of later
# passes, and if that is not enough, the whole pass, which ends the round.
set refused {}
for { set pass 1 } { $pass <= $::env(ECO_HOLD_PASSES) } { incr pass } {
  set swaps {}
  foreach corner $::env(CORNERS) {
    foreach name [eco_ask $corner [list eco_path_cells min $::env(ECO_PATHS) $::env(ECO_HOLD_MARGIN)]] {
      set master [eco_next $block $masters $name -1]
      if { $master != "" && ![dict exists $refused $name] } {
        dict set swaps $name $master
      }
    }
  }
  set short 0
  dict for {name slack} [eco_ask $slow [list eco_output_slack max [dict keys $swaps]]] {
    if { $slack < $::env(ECO_HOLD_SETUP_ROOM) } {
      dict unset swaps $name
      incr short
    }
  }
  if { [dict size $swaps] == 0 } {
    utl::info FLW 149 "ECO hold pass $pass: no cell to swap ($short short of setup room)"
    break
  }
  set undo [dict filter $masters script {name master} { dict exists $swaps $name }]
  foreach corner $::env(CORNERS) {
    eco_ask $corner [list eco_session_swap $swaps]
  }
  set now [eco_corner_figures]
  utl::info FLW 149 "ECO hold pass $pass: [dict size $swaps] cells slower ($short short of\
    setup room); [eco_figure_line $now]"
  if { ![eco_hold_better $figures $now $slow] } {
    set failing [dict filter [eco_ask $slow [list eco_output_slack max [dict keys $swaps]]] \
                   script {name slack} { expr { $slack < 0 } }]
    set back [dict filter $undo script {name master} { dict exists $failing $name }]
    foreach corner $::env(CORNERS) {
      eco_ask $corner [list eco_session_swap $back]
    }
    set refused [dict merge $refused $back]
    set swaps [dict filter $swaps script {name master} { expr { ![dict exists $back $name] } }]
    set now [eco_corner_figures]
    utl::info FLW 149 "ECO hold pass $pass: [dict size $back] cells that fail setup taken\
      back; [eco_figure_line $now]"
  }
  if { ![eco_hold_better $figures $now $slow] } {
    set undo [dict filter $undo script {name master} { dict exists $swaps $name }]
    foreach corner $::env(CORNERS) {
      eco_ask $corner [list eco_session_swap $undo]
    }
    utl::info FLW 149 "ECO hold pass $pass taken back"
    break
  }
  set masters [dict merge $masters $swaps]
  set figures $now
}

# slew at every corner
# Each pass makes the driver of every pin over its slew limit at a corner
# one flavour faster. Where the driver cannot go faster, being of the
# fastest flavour or short of hold room, the drivers of its inputs go one
# flavour faster instead, as a sharper input sharpens the output too. The
# swaps keep the share and the hold room of the setup passes, and cells that
# then fail hold go back. A pass that does not lower the slew over the
# limit, summed over the pins and corners, or that leaves a worse setup or
# hold WNS, is taken back and ends the passes.
lassign [eco_fastest_count $masters] fastest cells
set refused {}
set pins [eco_slew_pins]
set excess [eco_slew_excess $pins]
utl::info FLW 150 "ECO slew before: [dict size $pins] pins over their limit at the corners, $excess ps over in all"
for { set pass 1 } { $pass <= $::env(ECO_SLEW_PASSES) && [dict size $pins] > 0 } { incr pass } {
  set drivers {}
  dict for {key values} $pins {
    dict set drivers [lindex $values 2] 1
  }
  set swaps {}
  dict for {driver _} $drivers {
    set candidates [list $driver]
    if { [eco_next $block $masters $driver 1] == "" || [dict exists $refused $driver] } {
      set candidates [eco_input_drivers $block $driver]
    }
    foreach name $candidates {
      set master [eco_next $block $masters $name 1]
      if { $master == "" || [dict exists $refused $name] || [dict exists $swaps $name] } {
        continue
      }
      if { [string match *_$fastest_flavour $master] } {
        if { $fastest >= $fastest_limit } {
          continue
        }
        incr fastest
      }
      dict set swaps $name $master
    }
  }

  # Cells short of hold room stay out, and their inputs' drivers are taken
  # in the next pass.
  set wanted $swaps
  set short [eco_hold_short swaps $::env(ECO_SETUP_HOLD_ROOM)]
  set refused [dict merge $refused [dict filter $wanted script {name master} { expr { ![dict exists $swaps $name] } }]]
  if { [dict size $swaps] == 0 } {
    utl::info FLW 151 "ECO slew pass $pass: no cell to swap ($short short of hold room)"
    lassign [eco_fastest_count $masters] fastest cells
    if { $short == 0 } {
      break
    }
    continue
  }
  set undo [dict filter $masters script {name master} { dict exists $swaps $name }]
  foreach corner $::env(CORNERS) {
    eco_ask $corner [list eco_session_swap $swaps]
  }
  set kept $swaps
  set failing [eco_hold_short kept 0]
  set back [dict filter $undo script {name master} { expr { ![dict exists $kept $name] } }]
  foreach corner $::env(CORNERS) {
    eco_ask $corner [list eco_session_swap $back]
  }
  set refused [dict merge $refused $back]
  set swaps $kept
  set now [eco_corner_figures]
  set now_pins [eco_slew_pins]
  set now_excess [eco_slew_excess $now_pins]
  utl::info FLW 151 "ECO slew pass $pass: [dict size $swaps] cells faster ($short short of hold\
    room, $failing taken back for hold), [dict size $now_pins] pins over, $now_excess ps over in\
    all; [eco_figure_line $now]"
  set worse 0
  foreach corner $::env(CORNERS) {
    foreach name {setup_wns hold_wns} {
      if { [eco_figure $now $corner $name] < min(0, [eco_figure $figures $corner $name]) } {
        set worse 1
      }
    }
  }
  if { $now_excess >= $excess || $worse } {
    foreach corner $::env(CORNERS) {
      eco_ask $corner [list eco_session_swap [dict filter $undo script {name master} { dict exists $swaps $name }]]
    }
    utl::info FLW 151 "ECO slew pass $pass taken back"
    lassign [eco_fastest_count $masters] fastest cells
    break
  }
  set masters [dict merge $masters $swaps]
  lassign [eco_fastest_count $masters] fastest cells
  set figures $now
  set pins $now_pins
  set excess $now_excess
}
eco_slew_report $reports/eco_slew.rpt $block $masters $pins $refused \
  [expr { $fastest >= $fastest_limit }]

# the swaps on this database
set swaps [dict filter $masters script {name master} { expr { $master ne [dict get $original $name] } }]
eco_swap $block $swaps
set faster 0
dict for {name master} $swaps {
  set from [lsearch $::env(ECO_FLAVOURS) [lindex [split [dict get $original $name] _] end]]
  set to [lsearch $::env(ECO_FLAVOURS) [lindex [split $master _] end]]
  if { $to > $from } {
    incr faster
  }
}
utl::info FLW 107 "ECO: [dict size $swaps] cells swapped, $faster faster and\
  [expr { [dict size $swaps] - $faster }] slower"
eco_check_wires $block $wires_before 1
eco_check_fastest $block $::env(ECO_FASTEST_PERCENT)
write_db $results/5_2_route_eco.odb

# timing after, in new sessions on the written database
foreach corner $::env(CORNERS) {
  eco_session_stop $corner
  eco_session_start $corner $results/5_2_route_eco.odb $results/5_2_route.spef \
    $::env(LOG_DIR)/5_3_eco_${corner}_after.log
  eco_ask $corner [list eco_session_report "after the ECO" $reports/eco_after_$corner.rpt]
}
set after [eco_corner_figures]
utl::info FLW 146 "ECO after: [eco_figure_line $after]"
foreach corner $::env(CORNERS) {
  eco_session_stop $corner
}
eco_summary $reports/eco_summary.rpt $before $after [dict size $swaps] $faster \
  [expr { [clock seconds] - $start }]
