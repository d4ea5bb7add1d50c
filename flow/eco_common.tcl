# Procedures of the ECO stage (flow/eco_route.tcl). ORFS sources hooks inside
# a procedure, so what they share is global.
set ::eco_flow_dir [file dirname [info script]]

# Extracts the routed wires of a written database into a SPEF.
# extract_parasitics drops the detailed router's patches from the database
# that it runs on, so it runs in a session of its own on the written
# database, and the database of this stage keeps its patches.
proc eco_extract { odb spef } {
  set script [file rootname $spef]_extract.tcl
  set out [open $script w]
  puts $out "read_db $odb"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $spef"
  close $out
  file delete $spef
  set log [file rootname $spef]_extract.log
  if { [catch { exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) \
                  $script > $log 2>@1 } err] } {
    utl::error FLW 93 "extraction of $odb failed ($err); see $log"
  }
  if { ![file exists $spef] || [file size $spef] == 0 } {
    utl::error FLW 94 "extraction of $odb wrote no SPEF; see $log"
  }
}

proc eco_report { title file } {
  utl::info FLW 92 "timing $title, extracted parasitics"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  set out [open $file w]
  puts $out "timing $title, extracted parasitics"
  close $out
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -format end >> $file
  report_checks -path_delay min -group_path_count 5 -format end >> $file
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $file
}

# {instances nets}: instance name -> {master x y}, and net name -> its pins
proc eco_snapshot { } {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [list $insts [eco_net_pins $block]]
}

proc eco_net_pins { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# names of the instances that are new, moved, or resized to a master of
# another footprint; a threshold swap keeps the footprint and the pins
proc eco_touched { before } {
  set insts [lindex $before 0]
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $insts $name] } {
      dict set touched $name 1
      continue
    }
    lassign [dict get $insts $name] master x y
    if { [list $x $y] != [$inst getLocation]
         || ![eco_same_footprint $master [[$inst getMaster] getName]] } {
      dict set touched $name 1
    }
  }
  return $touched
}

# same size and the same pin shapes, so that neither the placement nor the
# wires change
proc eco_same_footprint { old new } {
  if { $old == $new } {
    return 1
  }
  if { ![info exists ::eco_footprints] } {
    set ::eco_footprints {}
  }
  foreach name [list $old $new] {
    if { ![dict exists $::eco_footprints $name] } {
      set master [[ord::get_db] findMaster $name]
      set shape [list [$master getWidth] [$master getHeight]]
      foreach mterm [$master getMTerms] {
        lappend shape [$mterm getName]
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if { $layer != "NULL" } {
              set layer [$layer getName]
            }
            lappend shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
      dict set ::eco_footprints $name $shape
    }
  }
  return [expr { [dict get $::eco_footprints $old] == [dict get $::eco_footprints $new] }]
}

# nets that are new or changed their pins (a removed buffer joins two nets),
# and nets on an instance that is new, resized or moved
proc eco_touched_nets { block before } {
  set old [lindex $before 1]
  set nets {}
  dict for {name pins} [eco_net_pins $block] {
    if { ![dict exists $old $name] || [dict get $old $name] != $pins } {
      dict set nets $name 1
    }
  }
  dict for {name _} [eco_touched $before] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] 1
      }
    }
  }
  set found {}
  dict for {name _} $nets {
    lappend found [$block findNet $name]
  }
  return $found
}

# Locks every placed instance that is neither touched nor within window um
# of a touched one, and returns the locked instances. Instances are binned
# by their lower left corner in bins of the window (at least 2 um), so that
# each touched instance looks only at the bins around it.
proc eco_lock_outside { touched window } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round($window * $dbu) }]
  set bin [expr { max($reach, 2 * $dbu) }]
  set bins {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] != "PLACED" || [dict exists $touched [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend bins "[expr { [$box xMin] / $bin }] [expr { [$box yMin] / $bin }]" $inst
  }
  set free {}
  dict for {name _} $touched {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $reach }]
    set y0 [expr { [$box yMin] - $reach }]
    set x1 [expr { [$box xMax] + $reach }]
    set y1 [expr { [$box yMax] + $reach }]
    # one more bin to the west and south for neighbours that begin there
    for { set i [expr { $x0 / $bin - 1 }] } { $i <= $x1 / $bin } { incr i } {
      for { set j [expr { $y0 / $bin - 1 }] } { $j <= $y1 / $bin } { incr j } {
        if { ![dict exists $bins "$i $j"] } {
          continue
        }
        foreach other [dict get $bins "$i $j"] {
          set near [$other getBBox]
          if { [$near xMax] > $x0 && [$near xMin] < $x1 && [$near yMax] > $y0 && [$near yMin] < $y1 } {
            dict set free [$other getName] 1
          }
        }
      }
    }
  }
  set locked {}
  dict for {key insts} $bins {
    foreach inst $insts {
      if { ![dict exists $free [$inst getName]] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  utl::info FLW 103 "ECO legalization: [dict size $touched] changed instances,\
    [dict size $free] neighbours within $window um free, [llength $locked] locked"
  return $locked
}

# routed nets and the number of their wire shapes
proc eco_wire_counts { block } {
  set counts {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { ![$net isSpecial] && $wire != "NULL" } {
      dict set counts [$net getName] [$wire count]
    }
  }
  return $counts
}

# Stops the stage when a net that had a routed wire before the round lost
# it (or, with exact, when its wire changed at all). Nets that the repair
# removed are left out.
proc eco_check_wires { block before exact } {
  set lost {}
  set changed {}
  dict for {name count} $before {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      lappend lost $name
    } elseif { $exact && [$wire count] != $count } {
      lappend changed $name
    }
  }
  if { [llength $lost] > 0 || [llength $changed] > 0 } {
    utl::error FLW 140 "ECO: [llength $lost] routed nets lost their wires\
      ([join [lrange $lost 0 4] {, }]), [llength $changed] changed\
      ([join [lrange $changed 0 4] {, }])"
  }
  utl::info FLW 141 "ECO: all [dict size $before] routed nets keep their wires"
}

proc eco_destroy_wire { net } {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}


# sessions of one corner (flow/eco_corner.tcl)
# The stage writes each command to a file and names it on the session's
# input, and the session writes its answer to a file and names that on its
# output. Answers of several kilobytes written straight to the pipe came
# back with pieces out of place. What the session logs goes to its log.
proc eco_session_start { corner odb spef log } {
  set ::env(ECO_CORNER) $corner
  set ::env(ECO_ODB) $odb
  set ::env(ECO_SPEF) $spef
  set command [list | [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) \
    $::eco_flow_dir/eco_corner.tcl 2>@1]
  set channel [open $command r+]
  fconfigure $channel -buffering line
  dict set ::eco_sessions $corner [list $channel [open $log w] [file rootname $log]]
  eco_ask $corner eco_ready
}

proc eco_ask { corner command } {
  lassign [dict get $::eco_sessions $corner] channel log base
  set out [open $base.command w]
  puts -nonewline $out $command
  close $out
  puts $channel $base.command
  while { [gets $channel line] >= 0 } {
    if { $line == "ECO-RESULT" || $line == "ECO-ERROR" } {
      set in [open $base.answer]
      set answer [read $in]
      close $in
      if { $line == "ECO-ERROR" } {
        utl::error FLW 145 "ECO session $corner: $answer"
      }
      return $answer
    }
    puts $log $line
  }
  close $log
  utl::error FLW 144 "ECO session $corner ended without an answer to [string range $command 0 60]"
}

proc eco_session_stop { corner } {
  lassign [dict get $::eco_sessions $corner] channel log base
  close $channel w
  while { [gets $channel line] >= 0 } {
    puts $log $line
  }
  close $channel
  close $log
  file delete $base.command $base.answer
  dict unset ::eco_sessions $corner
}

# setup and hold at each corner: WNS and TNS in ps, and failing endpoints
proc eco_corner_figures { } {
  set figures {}
  dict for {corner _} $::eco_sessions {
    dict set figures $corner [eco_ask $corner eco_figures]
  }
  return $figures
}

proc eco_figure { figures corner name } {
  set index [lsearch {setup_wns setup_tns setup_ends hold_wns hold_tns hold_ends slew_pins} $name]
  return [lindex [dict get $figures $corner] $index]
}

proc eco_figure_line { figures } {
  set line {}
  dict for {corner values} $figures {
    lassign $values setup_wns setup_tns setup_ends hold_wns hold_tns hold_ends slew_pins
    lappend line "$corner setup $setup_wns ps / $setup_tns ps / $setup_ends, hold $hold_wns ps / $hold_tns ps / $hold_ends, slew over at $slew_pins pins"
  }
  return [join $line "; "]
}

# threshold-voltage flavours
# The master of the same cell one flavour faster (step 1) or slower (-1),
# or none at the end of the range, for a dont-use cell or another footprint.
proc eco_flavour { master step } {
  set flavours $::env(ECO_FLAVOURS)
  if { ![regexp {^(.*_)([A-Z]+)$} $master -> base flavour] } {
    return ""
  }
  set index [lsearch -exact $flavours $flavour]
  if { $index < 0 } {
    return ""
  }
  incr index $step
  if { $index < 0 || $index >= [llength $flavours] } {
    return ""
  }
  set name $base[lindex $flavours $index]
  if { [[ord::get_db] findMaster $name] == "NULL" } {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return ""
    }
  }
  if { ![eco_same_footprint $master $name] } {
    return ""
  }
  return $name
}

# standard cells, without fill and tap cells: instance name -> master
proc eco_masters { block } {
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} } {
      dict set masters [$inst getName] [$master getName]
    }
  }
  return $masters
}

# the master that a standard cell may take one flavour faster or slower, or
# none (another cell, the end of the range, or a cell not to be touched)
proc eco_next { block masters name step } {
  if { ![dict exists $masters $name] || [[$block findInst $name] isDoNotTouch] } {
    return ""
  }
  return [eco_flavour [dict get $masters $name] $step]
}

# the share of the fastest flavour among the standard cells, counted as
# scripts/check_utilization_slvt.sh counts it: {fastest cells}
proc eco_fastest_count { masters } {
  set fastest [lindex $::env(ECO_FLAVOURS) end]
  set count 0
  dict for {name master} $masters {
    if { [string match *_$fastest $master] } {
      incr count
    }
  }
  return [list $count [dict size $masters]]
}

proc eco_check_fastest { block limit } {
  lassign [eco_fastest_count [eco_masters $block]] count cells
  set share [expr { 100.0 * $count / $cells }]
  if { $share > $limit } {
    utl::error FLW 143 [format "ECO: %d of %d cells in the fastest flavour, %.2f%% over %s%%" \
      $count $cells $share $limit]
  }
  utl::info FLW 148 [format "ECO: %d of %d cells in the fastest flavour, %.2f%% (at most %s%%)" \
    $count $cells $share $limit]
}

# Swaps the masters of this session's instances (name -> master). A master
# of another footprint stops the stage, since its pins would miss the wires.
proc eco_swap { block swaps } {
  dict for {name master} $swaps {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 142 "ECO swap: no instance $name"
    }
    set old [[$inst getMaster] getName]
    if { [[ord::get_db] findMaster $master] == "NULL" || ![eco_same_footprint $old $master] } {
      utl::error FLW 142 "ECO swap: $master is not of the footprint of $old ($name)"
    }
    if { ![$inst swapMaster [[ord::get_db] findMaster $master]] } {
      utl::error FLW 142 "ECO swap of $name to $master failed"
    }
  }
}

# A hold pass stands when it lowers the hold TNS over all corners, or with
# no failing endpoint before raises the worst hold WNS over the corners, and
# leaves setup WNS and TNS at the slow corner as they were or better.
proc eco_hold_better { before after slow } {
  set gain 0
  set failing 0
  set wns_before {}
  set wns_after {}
  dict for {corner _} $before {
    set gain [expr { $gain + [eco_figure $after $corner hold_tns] - [eco_figure $before $corner hold_tns] }]
    if { [eco_figure $before $corner hold_tns] != 0 } {
      set failing 1
    }
    lappend wns_before [eco_figure $before $corner hold_wns]
    lappend wns_after [eco_figure $after $corner hold_wns]
  }
  if { $gain == 0 && !$failing } {
    set gain [expr { [tcl::mathfunc::min {*}$wns_after] - [tcl::mathfunc::min {*}$wns_before] }]
  }
  foreach name {setup_wns setup_tns} {
    if { [eco_figure $after $slow $name] < [eco_figure $before $slow $name] } {
      return 0
    }
  }
  return [expr { $gain > 0 }]
}

proc eco_summary { file before after swapped faster seconds } {
  set out [open $file w]
  puts $out "ECO figures, extracted parasitics, one session a corner (ps)"
  puts $out [format "%-6s %-10s %10s %10s" corner figure before after]
  dict for {corner values} $before {
    foreach name {setup_wns setup_tns setup_ends hold_wns hold_tns hold_ends slew_pins} {
      puts $out [format "%-6s %-10s %10s %10s" $corner $name [eco_figure $before $corner $name] \
        [eco_figure $after $corner $name]]
    }
  }
  puts $out "cells swapped: $swapped, $faster faster, [expr { $swapped - $faster }] slower"
  lassign [eco_fastest_count [eco_masters [ord::get_db_block]]] count cells
  puts $out [format "fastest flavour: %d of %d cells, %.2f%%" $count $cells [expr { 100.0 * $count / $cells }]]
  puts $out "ECO time: $seconds s"
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}

# Drops from the swaps (the name of a dict) every cell whose outputs have
# less than room (ps) of hold slack at some corner, and returns how many.
proc eco_hold_short { swaps_name room } {
  upvar $swaps_name swaps
  set short 0
  dict for {corner _} $::eco_sessions {
    dict for {name slack} [eco_ask $corner [list eco_output_slack min [dict keys $swaps]]] {
      if { $slack < $room && [dict exists $swaps $name] } {
        dict unset swaps $name
        incr short
      }
    }
  }
  return $short
}

# pins over their slew limit at every corner, as {corner pin} -> {slew limit
# driver} in ps
proc eco_slew_pins { } {
  set pins {}
  dict for {corner _} $::eco_sessions {
    dict for {pin values} [eco_ask $corner eco_slew_pins] {
      dict set pins [list $corner $pin] $values
    }
  }
  return $pins
}

# the sum over the corners' pins of their slew over the limit (ps)
proc eco_slew_excess { pins } {
  set excess 0.0
  dict for {key values} $pins {
    lassign $values slew limit
    set excess [expr { $excess + $slew - $limit }]
  }
  return [format %.1f $excess]
}

# the instances that drive the inputs of an instance
proc eco_input_drivers { block name } {
  set drivers {}
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    return {}
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net isSpecial] } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] && [$other getInst] != $inst } {
        dict set drivers [[$other getInst] getName] 1
      }
    }
  }
  return [dict keys $drivers]
}

# Writes the pins still over their slew limit by the net's driver, with the
# reason that no swap reached them, and logs a line for each driver.
proc eco_slew_report { file block masters pins refused fastest_full } {
  set drivers {}
  dict for {key values} $pins {
    lassign $key corner pin
    lassign $values slew limit driver
    dict lappend drivers $driver [list $corner $pin $slew $limit]
  }
  set out [open $file w]
  puts $out "pins over their slew limit after the ECO, by driver (ps)"
  dict for {driver list} $drivers {
    set list [lsort -real -decreasing -index 2 $list]
    lassign [lindex $list 0] corner pin slew limit
    set inst [$block findInst $driver]
    if { $inst == "NULL" } {
      set reason "driven by a port"
      set what "port $driver"
    } elseif { ![dict exists $masters $driver] } {
      set reason "driven by a macro"
      set what "$driver [[$inst getMaster] getName]"
    } else {
      set master [dict get $masters $driver]
      set what "$driver $master"
      if { [string match *_[lindex $::env(ECO_FLAVOURS) end] $master] } {
        set reason "driver of the fastest flavour"
      } elseif { [dict exists $refused $driver] } {
        set reason "driver short of hold room"
      } elseif { $fastest_full } {
        set reason "the fastest flavour's share is full"
      } elseif { [eco_flavour $master 1] == "" } {
        set reason "driver has no faster flavour of its footprint"
      } else {
        set reason "the passes ended before the driver"
      }
    }
    lassign [eco_net_reach $block $pin] net loads reach
    set corners [lsort -unique [lmap item $list { lindex $item 0 }]]
    utl::info FLW 152 [format "ECO slew still over at %s on %d pins, worst %s %.1f ps (at most\
      %.1f), on %s of %s (%d loads, farthest %.1f um from the driver): %s" [join $corners " and "] \
      [llength $list] $pin $slew $limit $net $what $loads $reach $reason]
    puts $out [format "%s: net %s, %d loads, farthest %.1f um, %s" $what $net $loads $reach $reason]
    foreach item $list {
      puts $out [format "  %-6s %-50s %8.1f %8.1f" {*}$item]
    }
  }
  close $out
}

# the net of a pin, its loads and the farthest load from the driver (um)
proc eco_net_reach { block pin } {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
  if { $slash < 0 || $inst == "NULL" } {
    set net [[$block findBTerm $pin] getNet]
  } else {
    set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
  }
  set dbu [$block getDbUnitsPerMicron]
  set origin ""
  set loads 0
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set origin [lrange [$other getAvgXY] 1 2]
    } else {
      incr loads
    }
  }
  set reach 0
  if { $origin != "" } {
    lassign $origin x0 y0
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      if { $found } {
        set reach [expr { max($reach, (abs($x - $x0) + abs($y - $y0)) / double($dbu)) }]
      }
    }
  }
  return [list [$net getName] $loads $reach]
}
