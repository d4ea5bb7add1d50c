# Procedures of the ECO stage (flow/eco_route.tcl). ORFS sources hooks inside
# a procedure, so what they share is global.

# Extracts the routed wires of a written database and reads them at both
# corners: with one read_spef for all corners the fast corner's hold was seen
# 6 ps off. extract_parasitics drops the detailed router's patches from the
# database that it runs on, so it runs in a session of its own on the
# written database, and the database of this stage keeps its patches.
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
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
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

# names of the instances that are new, or whose master or place changed
proc eco_touched { before } {
  set insts [lindex $before 0]
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if { ![dict exists $insts $name] || [dict get $insts $name] != $now } {
      dict set touched $name 1
    }
  }
  return $touched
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
