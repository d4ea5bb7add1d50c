# Slew, capacitance and fanout after the tree stage's last chain stitch. The
# stitch links registers across their leaves and drives the scan_out buffers
# anew, after the design was last repaired at placement. The repair runs in
# the global route's own session: in the tree stage's session, after the
# stitch's database edits, repair_design stopped on signal 11 (run route_9).
estimate_parasitics -placement
repair_design -verbose

# nets of the scan enable tree, from its port through buffers
proc scan_enable_nets { } {
  set nets {}
  set pending [list [[ord::get_db_block] findNet scan_enable]]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" && [lsearch -exact $nets $output] < 0 && [lsearch -exact $pending $output] < 0 } {
        lappend pending $output
      }
    }
  }
  return $nets
}

# The scan enable tree gets a fanout limit of its own. A BUFx10 of it drove
# 54 SE pins up to 59.2 um away, and the extracted wire left ten of them at
# 326.9 ps of slew at the fast corner against 320 ps (run route_17), which
# the global route's estimate had not shown. Other nets over the limit are
# held while the repair splits the tree.
set enable_nets [scan_enable_nets]
set held {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [lsearch -exact $enable_nets $net] >= 0 } {
    continue
  }
  if { [llength [$net getITerms]] > $::env(SCAN_ENABLE_FANOUT) } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set_max_fanout $::env(SCAN_ENABLE_FANOUT) [current_design]

repair_design -verbose

# The repair left a net of 33 SE pins from one of 54 and found it again on
# later passes without a change, so a net still over the limit has its loads
# shared, in order along the longer side of their box, among buffers of the
# driver's kind at each group's centre.
set block [ord::get_db_block]
set splits 0
foreach net [scan_enable_nets] {
  set loads {}
  set driver {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set count [llength $loads]
  if { $driver == {} || $count <= $::env(SCAN_ENABLE_FANOUT) } {
    continue
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr { ($count + $::env(SCAN_ENABLE_FANOUT) - 1) / $::env(SCAN_ENABLE_FANOUT) }]
  set size [expr { ($count + $groups - 1) / $groups }]
  for { set first 0 } { $first < $count } { incr first $size } {
    set group [lrange $loads $first [expr { $first + $size - 1 }]]
    set name scan_enable_split_${splits}
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    set x 0
    set y 0
    foreach load $group {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $output
      incr x $load_x
      incr y $load_y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    incr splits
  }
}
set widest 0
set enable_nets [scan_enable_nets]
foreach net $enable_nets {
  set widest [expr { max($widest, [llength [$net getITerms]] - 1) }]
}
foreach net $held {
  $net setDoNotTouch 0
}
set_max_fanout $::env(GRT_MAX_FANOUT) [current_design]
utl::info FLW 154 "scan enable tree: [llength $enable_nets] nets, at most $widest loads, [llength $held] other nets held, $splits buffers of its own splits"

detailed_placement
check_placement
estimate_parasitics -placement
utl::info FLW 63 "after the scan repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
