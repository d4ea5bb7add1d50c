source [file dirname [info script]]/clock_leaves.tcl

# Port budgets count from the mean clock arrival once the tree stands, so
# the constraints are read again before the tree is trimmed and repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC_PATH)
source [file dirname [info script]]/scan_enable.sdc
estimate_parasitics -placement
report_clock_skew -setup

set block [ord::get_db_block]
set reach [expr { 40 * [$block getDbUnitsPerMicron] }]

# The tree builder puts each buffer of the register tree's trunk where its
# branch splits on a Manhattan model, so a buffer in a data channel can
# drive leaf buffers 80 um away across a macro row. The global route then
# took such a net down the channel and along the south strip on M4, and
# the west part's registers were clocked up to 360 ps late on the routed
# wires (run route_7). Each trunk buffer that stands more than 40 um from
# the centroid of its loads moves to that centroid, and legalization puts
# it on the nearest free site.
set trunk_moves 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match clkbuf_*_clk_regs $name] || [string match clkbuf_leaf_* $name] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm getInst] != $inst && [[$iterm getMTerm] getIoType] == "INPUT" } {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if { $loads == 0 } {
    continue
  }
  lassign [$inst getLocation] x y
  set centre_x [expr { $sum_x / $loads }]
  set centre_y [expr { $sum_y / $loads }]
  if { abs($centre_x - $x) + abs($centre_y - $y) > $reach } {
    $inst setLocation $centre_x $centre_y
    incr trunk_moves
  }
}
if { $trunk_moves > 0 } {
  detailed_placement
}
utl::info FLW 78 "$trunk_moves trunk buffers of the register tree moved to their loads' centroid"
estimate_parasitics -placement
set window $::env(CLOCK_PORT_WINDOW)

# The tree builder balances the clock gates against the free registers by an
# estimate of each gated branch, and leaves many gated registers late. A gate
# whose registers are late as a whole gets the strongest LVT clock gate,
# which drives its branch faster.
clock_measure clk
set gate_offsets {}
dict for {net leaf} $::clock_leaves {
  lassign $leaf offset place gate
  if { $gate != {} } {
    dict lappend gate_offsets $gate [clock_worst $offset]
  }
}
set strong [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set swapped 0
dict for {gate offsets} $gate_offsets {
  if { [tcl::mathop::+ {*}$offsets] / [llength $offsets] > $window / 2.0 } {
    [$block findInst $gate] swapMaster $strong
    incr swapped
  }
}
utl::info FLW 76 "$swapped of [dict size $gate_offsets] clock gates swapped for [$strong getName]"
estimate_parasitics -placement

# fakeram clock pins onto the free leaf nearby whose registers arrive nearest
# the mean, so that the macros sit on the register tree at its mean
clock_measure clk
foreach entry $::fakeram_clock_pins {
  lassign $entry macro root
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found x y
  # the east end of the data row has few registers, so the search widens
  set leaf {}
  foreach distance [list $reach [expr { 2 * $reach }] [expr { 4 * $reach }]] {
    if { $leaf == {} } {
      set leaf [clock_best_leaf $x $y {} $distance 1e9]
    }
  }
  if { $root != "clk" || $leaf == {} } {
    utl::error FLW 71 "no register tree leaf of $root for [$macro getName]"
  }
  $pin connect $leaf
  lassign [dict get $::clock_leaves $leaf] offset place
  utl::info FLW 72 [format "%s clocked from %s, %.1f ps from the mean" [$macro getName] \
    [$leaf getName] [clock_worst $offset]]
}
estimate_parasitics -placement

# Each register on a port path that is off the mean by more than the window
# moves to the leaf nearby, under the same gate, that arrives nearest it.
for { set round 1 } { $round <= 3 } { incr round } {
  clock_measure clk
  if { $round == 1 } {
    set port_registers [clock_port_registers]
  }
  set off 0
  set moved 0
  dict for {iterm offset} $::clock_offsets {
    if { ![dict exists $port_registers [dict get $::clock_names $iterm]] } {
      continue
    }
    set worst [expr { abs([clock_worst $offset]) }]
    if { $worst <= $window } {
      continue
    }
    incr off
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set gate [lindex [dict get $::clock_leaves $net] 2]
    set leaf [clock_best_leaf $x $y $gate $reach [expr { $worst - 5.0 }] $net]
    if { $leaf != {} } {
      $iterm disconnect
      $iterm connect $leaf
      incr moved
    }
  }
  utl::info FLW 75 "round $round: $off port registers beyond $window ps, $moved moved to another leaf"
  estimate_parasitics -placement
  if { $moved == 0 } {
    break
  }
}
# chains again leaf by leaf, so that hold repair on the scan inputs is left
# with the leaf changes only
source [file dirname [info script]]/scan_restitch.tcl
estimate_parasitics -placement

clock_measure clk
foreach corner {slow fast} {
  set values {}
  dict for {iterm offset} $::clock_offsets {
    lappend values [dict get $offset $corner]
  }
  utl::info FLW 77 [format "clk at %s: registers from %.1f to %.1f ps off the mean" $corner \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Far from closure, repair runs for hours on thousands of endpoints without
# moving the worst slack. Each repair takes its bound of moves here, which
# this OpenROAD build does not keep, and is left out at 0. The setup repair
# runs the worst-path phase and then the total-slack phase by name: with the
# build's default sequence it printed no progress past its first move for
# eight minutes on the database of run place_4, and with these two it took
# the worst slack from -381 to -149 ps in 960 moves, after which its
# total-slack phase over every violating endpoint (2,227) made ten moves in
# five minutes. The total-slack phase therefore takes the worst tenth of the
# endpoints (TNS_END_PERCENT).
if { $::env(SETUP_REPAIR_ITERATIONS) > 0 } {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -phases "WNS TNS" -max_iterations $::env(SETUP_REPAIR_ITERATIONS) -skip_last_gasp -verbose
}

# hold at both corners, the fakeram inputs included; the buffers that it may
# add are bounded (8% of the instances), since the move bound is not kept and
# run cts_2's hold repair added 3,833 buffers without moving its worst slack
if { $::env(HOLD_REPAIR_ITERATIONS) > 0 } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_iterations $::env(HOLD_REPAIR_ITERATIONS) -max_buffer_percent 8 -verbose
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
