# A session of one corner for the ECO stage (flow/eco_route.tcl), on the
# routed database and its extracted wires, which answers the stage's
# commands (eco_ask in flow/eco_common.tcl).
source [file dirname [info script]]/eco_common.tcl

# one corner's libraries only, as sign-off times each corner
set corner $::env(ECO_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner $corner $::env(ECO_SPEF)
# The constraints are read from the project's SDC after the extracted wires,
# as sign-off reads them: port budgets count from the mean clock arrival at
# this corner (at_mean_arrival), which names a register clock pin as the
# reference. The flow's written 5_1_grt.sdc names the pin chosen at the tree
# stage on estimated wires; in run route_13 that pin made the AXI ID inputs'
# paths 19.7 ps better here than in sign-off.
set ::clock_tree_built 1
source $::env(FLOW_SDC_PATH)
source [file dirname [info script]]/scan_enable.sdc
set block [ord::get_db_block]

proc eco_ready { } {
  return [llength [get_cells *]]
}

proc eco_figures { } {
  set figures {}
  foreach min_max {max min} {
    lappend figures [format %.1f [expr { [sta::worst_slack_cmd $min_max] * 1e12 }]] \
      [format %.1f [expr { [sta::total_negative_slack_cmd $min_max] * 1e12 }]] \
      [sta::endpoint_violation_count $min_max]
  }
  lappend figures [sta::max_slew_violation_count]
  return $figures
}

# The instances that drive a point of the worst path to each endpoint with
# less slack than the margin (ps), worst first. The paths' points are read before any slack is
# asked for: a new query of slacks leaves the paths' points dangling.
proc eco_path_cells { min_max count { margin 0 } } {
  set iterms {}
  set ends [find_timing_paths -path_delay $min_max -group_path_count $count \
              -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set captures {}
  foreach end $ends {
    foreach point [get_property $end points] {
      lappend iterms [sta::sta_to_db_pin [get_property $point pin]]
    }
    lappend captures [lindex $iterms end]
  }
  set cells {}
  foreach iterm $iterms {
    if { $iterm != "NULL" && [$iterm isOutputSignal] } {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  # A capturing register's flavour sets its setup time (SDFHx1 at SS:
  # 25.8 ps in LVT, 21.4 ps in SLVT), so the register at the end of a
  # failing setup path is a candidate as well.
  if { $min_max == "max" } {
    foreach iterm $captures {
      if { $iterm == "NULL" } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] && ![string match ICG* [$master getName]] } {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  return [dict keys $cells]
}

# worst slack (ps) at the outputs of each instance, and at the data inputs
# of a register, whose own checks follow its flavour, as name -> slack
proc eco_output_slack { min_max names } {
  set slacks {}
  foreach name $names {
    set worst 1e9
    set inst [$::block findInst $name]
    set register [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      if { ([$iterm isOutputSignal] || ($register && [$iterm isInputSignal])) && [$iterm getNet] != "NULL" } {
        set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_$min_max]
        if { [string is double -strict $slack] } {
          set worst [expr { min($worst, $slack) }]
        }
      }
    }
    dict set slacks $name $worst
  }
  return $slacks
}

# Pins over their slew limit at this corner, as pin -> {slew limit driver}
# in ps, by their names in the database, where the driver is the instance
# on the pin's net that drives it, or the port. The report is read back,
# and a count that differs from the timer's own stops the stage.
proc eco_slew_pins { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 1000000 -no_line_splits -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit slew] } {
      lassign [eco_driver $pin] name driver
      dict set pins $name [list $slew $limit $driver]
    }
  }
  set count [sta::max_slew_violation_count]
  if { [dict size $pins] != $count } {
    error "read [dict size $pins] of $count pins over their slew limit"
  }
  return $pins
}

# a pin's name in the database and the name of its net's driver
proc eco_driver { name } {
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  if { $iterm == "NULL" } {
    return [list $name $name]
  }
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if { [$iterm isOutputSignal] } {
    return [list $name [$inst getName]]
  }
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [list $name [[$other getInst] getName]]
    }
  }
  return [list $name [[lindex [$net getBTerms] 0] getName]]
}

# Every swap ends in a full update of the delays. In a probe on the tree's
# database with estimated wires, the incremental update after swaps and
# swaps taken back left the worst slack at -854 ps at the fast corner while
# no path failed.
proc eco_session_swap { swaps } {
  if { [dict size $swaps] > 0 } {
    eco_swap $::block $swaps
    sta::delays_invalid
  }
  return [dict size $swaps]
}

proc eco_session_report { title file } {
  eco_report "$title at $::corner" $file
  return $file
}

# commands
# Each line names a file with a command, and the answer goes to a file
# beside it. The line that says so starts a line of its own after whatever
# the tools left unfinished on the line before.
while { [gets stdin file] >= 0 } {
  set in [open $file]
  set command [read $in]
  close $in
  set failed [catch { uplevel #0 $command } answer]
  set out [open [file rootname $file].answer w]
  puts -nonewline $out $answer
  close $out
  puts [expr { $failed ? "\nECO-ERROR" : "\nECO-RESULT" }]
  flush stdout
}
