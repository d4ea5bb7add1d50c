source [file dirname [info script]]/clock_leaves.tcl

# the tree's fanout limit lifted
set_max_fanout 1000000 [current_design]

# The tree of clk takes SLVT buffers and gates. With LVT cells, eight or
# nine deep, its latest register came 440.9 ps after the port at SS on the
# global route against the specification's 400 ps, and the setup repair
# after the global route swapped five of its cells to SLVT on its own (run
# route_13). They are swapped before the tree is trimmed and the macros are
# fed, so that every later step times the cells that stay.
proc clock_tree_cells { net } {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if { [$iterm isOutputSignal] || ![regexp {^(BUF|ICG)} $name] } {
      continue
    }
    lappend cells $inst
    set output [$inst findITerm [expr { [string match ICG* $name] ? "GCLK" : "Y" }]]
    if { [$output getNet] != "NULL" } {
      lappend cells {*}[clock_tree_cells [$output getNet]]
    }
  }
  return $cells
}
set block [ord::get_db_block]
set swapped 0
foreach inst [clock_tree_cells [[$block findBTerm clk] getNet]] {
  set name [[$inst getMaster] getName]
  if { [regsub {_L$} $name _SL faster] } {
    $inst swapMaster [[ord::get_db] findMaster $faster]
    incr swapped
  }
}
utl::info FLW 97 "$swapped cells of the tree of clk set to SLVT"

# Below 200 registers the builder leaves a gate's leaf buffers where its
# H-tree ends, up to 87 um from their flops (clkbuf_3_6_0 of the lookup's
# second stage, whose leaf had a pin at 60.8 ps of slew at TT in run
# route_13). A leaf buffer over 30 um from the centre of its flops moves to
# that centre, so that its input wire, which carries one pin, is the long
# one.
set leaf_reach [expr { 30 * [$block getDbUnitsPerMicron] }]
set centred 0
foreach inst [clock_tree_cells [[$block findBTerm clk] getNet]] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]] } {
      set xs {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if { $xs == {} } {
    continue
  }
  set x [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
  set y [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
  lassign [$inst getLocation] inst_x inst_y
  if { abs($x - $inst_x) + abs($y - $inst_y) > $leaf_reach } {
    $inst setLocation $x $y
    incr centred
  }
}
utl::info FLW 98 "$centred leaf buffers of clk moved to the centre of their flops"

# The builder hangs a few registers straight on trunk nets that feed leaf
# buffers. table_entries.entry_open[29] sat 59 um from the BUFx24 of
# clknet_6_1__leaf_clk_regs and reached 101.2 ps of slew at TT (run
# route_17). A register over 15 um from such a trunk's driver gets a leaf
# buffer of its own beside it, which also puts it one buffer down like its
# neighbours.
set sink_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set sink_reach [expr { 15 * [$block getDbUnitsPerMicron] }]
# The same holds for a register far from the buffer of its leaf net: the
# builder's clusters left table_entries.lookup_match[7] 73 um from its
# leaf's BUFx24, whose six other registers lay within 9 um of it, and its
# clock pin came to 61.5 ps of slew at TT against 60 ps (run route_23). A
# register over 55 um from its leaf buffer gets a buffer of its own beside
# it, fed from the net that feeds the leaf buffer.
set leaf_sink_reach [expr { 55 * [$block getDbUnitsPerMicron] }]
set leaf_sinks 0
set sink_buffers 0
foreach inst [clock_tree_cells [[$block findBTerm clk] getNet]] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" } {
    continue
  }
  set branches 0
  set far {}
  lassign [$inst getLocation] inst_x inst_y
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set name [[[$iterm getInst] getMaster] getName]
    if { [regexp {^(BUF|ICG)} $name] } {
      incr branches
    } elseif { ![regexp {^(INV|HB)} $name] } {
      lassign [$iterm getAvgXY] found x y
      if { abs($x - $inst_x) + abs($y - $inst_y) > $sink_reach } {
        lappend far [list $iterm $x $y]
      }
    }
  }
  set feed $output
  if { $branches == 0 } {
    # a leaf net: only its registers beyond leaf_sink_reach, fed from the
    # leaf buffer's own input net, so that they stay at the leaf's depth
    set feed [[$inst findITerm A] getNet]
    set far [lmap sink $far {
      lassign $sink iterm x y
      expr { abs($x - $inst_x) + abs($y - $inst_y) > $leaf_sink_reach ? $sink : [continue] }
    }]
    if { $feed == "NULL" } {
      continue
    }
    incr leaf_sinks [llength $far]
  }
  foreach sink $far {
    lassign $sink iterm x y
    set name clkbuf_leaf_sink_${sink_buffers}_clk
    set buffer [odb::dbInst_create $block $sink_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
    incr sink_buffers
  }
}
utl::info FLW 99 "$sink_buffers registers on trunk nets of clk or far from their leaf buffer given a leaf buffer of their own ($leaf_sinks of them on leaf nets)"
if { $centred > 0 || $sink_buffers > 0 } {
  detailed_placement
}

# Port budgets count from the mean clock arrival once the tree stands, so
# the constraints are read again before the tree is trimmed and repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC_PATH)
source [file dirname [info script]]/scan_enable.sdc
estimate_parasitics -placement
report_clock_skew -setup

# The builder keeps its branch points off the macros, and where a point
# falls on the data row it can land on the far side of a macro pair from
# the branch's loads: under the record register's gate, the branch buffer
# of 22 registers at y 58 to 125 um stood at y 2 um below data way 2, the
# builder's repeater on its long wire stood at y 33 um, and those registers
# came 110 ps after the gate's earliest ones at SS (run route_23). So each
# branch buffer over 40 um from the centre of its loads' bounding box is
# tried at the free place nearest that centre, the deepest first, so that a
# moved branch counts at its new place for the buffer above it. A move is
# kept if the latest register below the buffer then arrives at least 5 ps
# earlier at the slow corner and none below it before the earliest register
# of clk, timed on the clock wires scaled to the extraction (the tree
# stage's plain wire model read route_23's spread at 84 ps where the scaled
# one read 113 ps and the extraction 112 ps). A dummy load of the builder
# on the buffer's output net moves with it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set branch_reach [expr { 40 * $units }]
clock_wire_model 1
proc clock_register_times { registers } {
  set times {}
  foreach iterm $registers {
    set time [clock_rise_arrival $iterm]
    if { $time != {} } {
      lappend times $time
    }
  }
  return $times
}
sta::worst_slack_cmd max
set floor [tcl::mathfunc::min {*}[clock_register_times [clock_registers_below [[$block findBTerm clk] getNet]]]]
set branch_moves {}
set branch_tries 0
foreach inst [clock_buffers_bottom_up [[$block findBTerm clk] getNet]] {
  set output [[$inst findITerm Y] getNet]
  if { $output == "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  set dummies {}
  set branches 0
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    set name [[$load getMaster] getName]
    set load_output {}
    foreach other [$load getITerms] {
      if { [$other isOutputSignal] } {
        set load_output $other
      }
    }
    if { [regexp {^(BUF|INV|HB)} $name] && ($load_output == {} || [$load_output getNet] == "NULL") } {
      lappend dummies $load
      continue
    }
    if { [regexp {^(BUF|ICG)} $name] } {
      incr branches
    }
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set registers [clock_registers_below $output]
  if { $branches == 0 || $registers == {} } {
    continue
  }
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  lassign [$inst getLocation] old_x old_y
  if { abs($x - $old_x) + abs($y - $old_y) <= $branch_reach } {
    continue
  }
  set place [clock_free_place $x $y]
  if { $place == {} } {
    utl::warn FLW 170 [format "no free place near (%.1f, %.1f) um for %s" \
      [expr { $x / double($units) }] [expr { $y / double($units) }] [$inst getName]]
    continue
  }
  set times [clock_register_times $registers]
  if { $times == {} } {
    continue
  }
  incr branch_tries
  set before_late [tcl::mathfunc::max {*}$times]
  set cells [concat [list $inst] $dummies]
  set old_places [lmap cell $cells { $cell getLocation }]
  lassign $place new_x new_y
  foreach cell $cells {
    $cell setLocation $new_x $new_y
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times [clock_register_times $registers]
  set after_late [tcl::mathfunc::max {*}$times]
  set after_early [tcl::mathfunc::min {*}$times]
  if { $after_late <= $before_late - 5.0 && $after_early >= $floor } {
    lappend branch_moves [format "%s (%.0f, %.0f) to (%.0f, %.0f) um, latest %.1f to %.1f ps" [$inst getName] \
      [expr { $old_x / double($units) }] [expr { $old_y / double($units) }] \
      [expr { $new_x / double($units) }] [expr { $new_y / double($units) }] $before_late $after_late]
  } else {
    foreach cell $cells old $old_places {
      $cell setLocation {*}$old
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
}
utl::info FLW 169 "[llength $branch_moves] of $branch_tries branch buffers of clk far from their loads moved to them: [join $branch_moves {, }]"
if { $branch_moves != {} } {
  detailed_placement
}
clock_wire_model 0

set reach [expr { 40 * [$block getDbUnitsPerMicron] }]

# The builder pads every branch with delay buffers up to the branch that it
# takes for the slowest, the record register's gate. Its buffers take 25 to
# 33 ps each at the slow corner, more than it allows for, and the record
# gate's registers came 46 ps before the registers' mean (run clock_3). So
# each delay buffer is taken out whose registers would all still arrive
# after the earliest register without it, the one with the most room first,
# and the tree is timed again after each round. A round takes only buffers
# with no register in common.
set trimmed {}
while { 1 } {
  clock_measure clk
  set floor [tcl::mathfunc::min {*}[lmap offset [dict values $::clock_offsets] { dict get $offset slow }]]
  set candidates {}
  foreach inst [$block getInsts] {
    if { ![regexp {^delaybuf_[0-9]+_clk$} [$inst getName]] } {
      continue
    }
    set delay [expr { [clock_rise_arrival [$inst findITerm Y]] - [clock_rise_arrival [$inst findITerm A]] }]
    set registers [lmap iterm [clock_registers_below [[$inst findITerm Y] getNet]] {
      expr { [dict exists $::clock_offsets $iterm] ? $iterm : [continue] }
    }]
    if { $registers == {} } {
      continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap iterm $registers { dict get $::clock_offsets $iterm slow }]]
    set room [expr { $earliest - $delay - $floor }]
    if { $room > 0 } {
      lappend candidates [list $room $inst $registers]
    }
  }
  set taken {}
  set round 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate room inst registers
    if { [llength [lmap iterm $registers { expr { [dict exists $taken $iterm] ? 1 : [continue] } }]] > 0 } {
      continue
    }
    foreach iterm $registers {
      dict set taken $iterm 1
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { ![$iterm isOutputSignal] } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    lappend trimmed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr round
  }
  if { $round == 0 } {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 87 "[llength $trimmed] delay buffers taken out of clk: $trimmed"

# The delay buffers left sit on trunks shared by early and late registers.
# One is taken out where a BUFx24 of its own, put in front of at most six
# early branches below it, keeps those after the earliest register, the one
# that makes the most registers earlier first. Each new buffer is counted
# at 15 ps, less than the 25 ps or more that a delay buffer takes.

# the branches below a net that would come before the earliest register
# without the delay, each at its highest point with no late register and
# with its own earliest arrival
proc clock_early_branches { net delay floor } {
  set branches {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set times {}
    foreach pin [clock_registers_below_pin $iterm] {
      if { [dict exists $::clock_offsets $pin] } {
        lappend times [dict get $::clock_offsets $pin slow]
      }
    }
    if { $times == {} || [tcl::mathfunc::min {*}$times] - $delay >= $floor } {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if { [string match BUF* [[$inst getMaster] getName]] && $output != "NULL" && [$output getNet] != "NULL" \
      && [tcl::mathfunc::max {*}$times] - $delay >= $floor \
      && [llength [clock_registers_below [$output getNet]]] > [llength [lmap i [[$output getNet] getITerms] { expr 1 }]] } {
      lappend branches {*}[clock_early_branches [$output getNet] $delay $floor]
    } else {
      lappend branches [list $iterm [tcl::mathfunc::min {*}$times]]
    }
  }
  return $branches
}
set pad_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set pad_delay 15
set moved {}
set pads 0
while { 1 } {
  clock_measure clk
  sta::worst_slack_cmd max
  set floor [tcl::mathfunc::min {*}[lmap offset [dict values $::clock_offsets] { dict get $offset slow }]]
  set best {}
  set best_gain 0
  foreach inst [$block getInsts] {
    if { ![regexp {^delaybuf_[0-9]+_clk$} [$inst getName]] } {
      continue
    }
    set delay [expr { [clock_rise_arrival [$inst findITerm Y]] - [clock_rise_arrival [$inst findITerm A]] }]
    set early [clock_early_branches [[$inst findITerm Y] getNet] $delay $floor]
    if { [llength $early] > 6 } {
      continue
    }
    set gain [llength [clock_registers_below [[$inst findITerm Y] getNet]]]
    foreach branch $early {
      lassign $branch iterm earliest
      if { $earliest - $delay + $pad_delay < $floor } {
        set gain 0
      }
      incr gain -[llength [clock_registers_below_pin $iterm]]
    }
    if { $gain > $best_gain } {
      set best [list $inst $early]
      set best_gain $gain
    }
  }
  if { $best == {} } {
    break
  }
  lassign $best inst early
  foreach branch $early {
    set iterm [lindex $branch 0]
    set feed [$iterm getNet]
    set name delaybuf_pad_${pads}_clk
    set pad [odb::dbInst_create $block $pad_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $net
    lassign [$iterm getAvgXY] found x y
    $pad setLocation [expr { int($x) }] [expr { int($y) }]
    $pad setPlacementStatus PLACED
    incr pads
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { ![$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  lappend moved [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}
utl::info FLW 89 "[llength $moved] delay buffers moved down to $pads early branches: $moved"

# The builder's buffers can hang leaf buffers far from themselves: under
# the fill register's gate, clkbuf_3_5__f_fill.fill_clock at (56, 80) fed
# four leaves 80 um east, whose 31 port registers came 50 ps after the
# registers' mean at SS with the clock wires scaled to the extraction,
# against the 45.5 ps that the port budget allows (+58.1 ps extracted on run
# route_19). The tree stage's own wire model read them at +34 ps. So this
# step times the clock wires on M5 scaled by the M5 ratios of
# GRT_SLEW_RC_RATIOS. A leaf buffer over 50 um from its driver, whose
# registers arrive over 20 ps after the mean, is fed from its driver's input
# net instead, one buffer up, and keeps that feed only if its registers then
# arrive nearer the mean. The step is undone if the port registers' worst
# offset from the mean grows. A leaf never moves above its clock gate.
proc clock_port_worst { port_registers } {
  set worst 0.0
  dict for {iterm offset} $::clock_offsets {
    if { [dict exists $port_registers [dict get $::clock_names $iterm]] } {
      set worst [expr { max($worst, abs([dict get $offset slow])) }]
    }
  }
  return $worst
}

set port_registers [clock_port_registers]
set hop_reach [expr { 50 * [$block getDbUnitsPerMicron] }]
set hop_late 20.0
clock_wire_model 1
clock_measure clk
set port_before [clock_port_worst $port_registers]
set hops {}
dict for {net leaf} $::clock_leaves {
  lassign $leaf offset place gate
  set late [dict get $offset slow]
  set buffer [clock_driver $net]
  if { $late <= $hop_late || ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set driver [clock_driver $feed]
  if { $driver == {} || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  lassign [$buffer getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if { abs($x - $driver_x) + abs($y - $driver_y) <= $hop_reach } {
    continue
  }
  $input disconnect
  $input connect [[$driver findITerm A] getNet]
  lappend hops [list $net $input $feed $late]
}
set kept {}
set port_after $port_before
if { $hops != {} } {
  estimate_parasitics -placement
  clock_measure clk
  set restored 0
  foreach hop $hops {
    lassign $hop net input feed late
    set now [dict get [lindex [dict get $::clock_leaves $net] 0] slow]
    if { abs($now) < $late } {
      lappend kept [format "%s (%.1f to %.1f ps)" [[$input getInst] getName] $late $now]
    } else {
      $input disconnect
      $input connect $feed
      incr restored
    }
  }
  if { $restored > 0 } {
    estimate_parasitics -placement
    clock_measure clk
  }
  set port_after [clock_port_worst $port_registers]
  if { $port_after > $port_before } {
    foreach hop $hops {
      lassign $hop net input feed late
      $input disconnect
      $input connect $feed
    }
    set kept {}
    set port_after $port_before
  }
}
clock_wire_model 0
utl::info FLW 158 [format "%d far leaf buffers of clk fed one buffer up, port registers within %.1f ps of the mean (%.1f before) on scaled wires: %s" \
  [llength $kept] $port_after $port_before [join $kept {, }]]

# Each fakeram clock pin gets a leaf buffer of its own beside the pin, fed
# from the net that feeds the free leaf nearby whose registers arrive nearest
# the mean. The macro then sits on the register tree at the leaf level, and
# its pin's load stays off the registers' leaf.
clock_measure clk
set leaf_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_LEAF_BUFFER)]
set macro_leaves 0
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
  set feed [[[clock_driver $leaf] findITerm A] getNet]
  set name clkbuf_macro_${macro_leaves}_clk
  set buffer [odb::dbInst_create $block $leaf_buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  incr macro_leaves
  lassign [dict get $::clock_leaves $leaf] offset place
  utl::info FLW 72 [format "%s clocked by %s from %s, beside %s (%.1f ps from the mean)" \
    [$macro getName] $name [$feed getName] [$leaf getName] [clock_worst $offset]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# A macro's pin takes about 10 ps longer from its leaf buffer than a leaf of
# eight flops does, and the feed nearby may itself be late (up to 49 ps over
# the registers' mean at SS on the global route, run clock_1). Each macro's
# buffer therefore moves to the net of leaf buffers, with a leaf buffer or
# its driver within reach, whose arrival plus the buffer's own delay lands
# nearest the registers' mean at the slow corner. Nets further up stay as
# built: a macro's load there made every register below it later.
sta::worst_slack_cmd max
set times {}
dict for {iterm offset} $::clock_offsets {
  lappend times [clock_rise_arrival $iterm]
}
set register_mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
# The wire from the feed to the buffer comes on top of the feed's own
# arrival: fed so, the macros came 7 to 34 ps after the registers' mean on
# placement parasitics (run clock_3). So the feeds are chosen twice, the
# second time for a target earlier by what that wire took the first time.
set penalties [dict create]
set outcomes [dict create]
for { set index 0 } { $index < $macro_leaves } { incr index } {
  dict set penalties $index 0.0
}
foreach pass {first second} {
  set branches {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || [clock_driver $net] == {} || [clock_gate_above $net] != {} } {
      continue
    }
    set time {}
    set places [list [[clock_driver $net] getLocation]]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]] } {
        if { $time == {} } {
          set time [clock_rise_arrival $iterm]
        }
        lappend places [[$iterm getInst] getLocation]
      }
    }
    if { $time != {} } {
      lappend branches [list $net $time $places]
    }
  }
  for { set index 0 } { $index < $macro_leaves } { incr index } {
    set buffer [$block findInst clkbuf_macro_${index}_clk]
    set input [$buffer findITerm A]
    set macro_pin {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if { [[$iterm getInst] getMaster] != $leaf_buffer } {
        set macro_pin $iterm
      }
    }
    set delay [expr { [clock_rise_arrival $macro_pin] - [clock_rise_arrival $input] }]
    set target [expr { $register_mean - $delay - [dict get $penalties $index] }]
    lassign [$buffer getLocation] x y
    set best {}
    set best_error 1e9
    foreach distance [list $reach [expr { 2 * $reach }] [expr { 4 * $reach }]] {
      foreach branch $branches {
        lassign $branch net time places
        set near 0
        foreach place $places {
          lassign $place branch_x branch_y
          if { abs($branch_x - $x) + abs($branch_y - $y) <= $distance } {
            set near 1
          }
        }
        set error [expr { abs($time - $target) }]
        if { $near && $error < $best_error } {
          set best $net
          set best_error $error
          set best_time $time
        }
      }
      if { $best != {} } {
        break
      }
    }
    if { $best == {} } {
      utl::error FLW 73 "no branch net within reach of [$buffer getName]"
    }
    $input disconnect
    $input connect $best
    dict set feeds $index [list $input $best_time $macro_pin]
    utl::info FLW 74 [format "%s fed from %s, %.1f ps from the target arrival" \
      [$buffer getName] [$best getName] $best_error]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {index feed} $feeds {
    lassign $feed input time macro_pin
    dict set penalties $index [expr { [clock_rise_arrival $input] - $time }]
    dict set outcomes $index $pass [list [$input getNet] \
      [expr { abs([clock_rise_arrival $macro_pin] - $register_mean) }]]
  }
}

# a macro whose second feed landed further from the mean goes back to its first
set restored 0
dict for {index outcome} $outcomes {
  lassign [dict get $outcome first] net error
  if { $error < [lindex [dict get $outcome second] 1] } {
    set input [[$block findInst clkbuf_macro_${index}_clk] findITerm A]
    $input disconnect
    $input connect $net
    incr restored
  }
}
if { $restored > 0 } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# The east end of the data row has few registers, so its macros' buffers
# hang 70 um or more from the driver of their feed, a net of leaf buffers.
# Extracted, such a net gave 206 to 220 ps of slew at three of them, against
# 83 to 97 ps on the global route, and put them 63 to 69 ps after the
# registers' mean (run route_13). So the macro buffers over 50 um from their
# feed's driver are fed from a copy of that driver beside it, on the same
# input net, and the long wire carries only their pins.
set repeater_reach [expr { 50 * [$block getDbUnitsPerMicron] }]
set far_feeds [dict create]
for { set index 0 } { $index < $macro_leaves } { incr index } {
  set buffer [$block findInst clkbuf_macro_${index}_clk]
  set feed [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] x y
  lassign [[clock_driver $feed] getLocation] driver_x driver_y
  if { abs($x - $driver_x) + abs($y - $driver_y) > $repeater_reach } {
    dict lappend far_feeds $feed $buffer
  }
}
set repeaters {}
dict for {feed buffers} $far_feeds {
  set driver [clock_driver $feed]
  set name clkbuf_macro_feed_[llength $repeaters]_clk
  set repeater [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$repeater findITerm A] connect [[$driver findITerm A] getNet]
  [$repeater findITerm Y] connect $net
  foreach buffer $buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  }
  lassign [$driver getLocation] x y
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  lappend repeaters "$name ([llength $buffers] beside [$driver getName])"
}
utl::info FLW 96 "[llength $repeaters] macro feed repeaters: [join $repeaters {, }]"
if { $repeaters != {} } {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
set offsets {}
foreach entry $::fakeram_clock_pins {
  lappend offsets [expr { [clock_rise_arrival [[lindex $entry 0] findITerm clk]] - $register_mean }]
}
utl::info FLW 88 [format "macros from %.1f to %.1f ps off the registers' mean at the slow corner" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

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

# Setup repair swapped five buffers of the gates' trunk to SLVT once the
# macros were fed, and took the gated registers 11 ps earlier at the slow
# corner (run clock_3). The tree's cells are held through the repairs.
set tree_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      $inst setDoNotTouch 1
      lappend tree_cells $inst
      break
    }
  }
}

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
foreach inst $tree_cells {
  $inst setDoNotTouch 0
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# The trunk of clk (the root net and the long nets of the upper levels, which
# drive buffers or gates rather than registers or leaf buffers) takes double
# spacing on M4 to M7 at the layers' own width. The kit bars a width that is
# an even multiple of the minimum and any bend in a wide wire. In run
# route_12 the double-width trunk carried 84 of the 85 router violations
# left (rectangle-only marks on M4 and M5), and the 80 DRC markers were all
# of those two kinds (M4.W.3 49, M5.AUX.3 12, M5.W.3 7, M6.W.3 6, M4.AUX.3 6).
# The global router drops a rule where it is congested and starts its
# iterations again each time, so the rule is kept to nets over 40 um above
# the clock gates and the leaf level: the roots of the miss table's gated
# branches lie in its congested rows, and 48 such rounds took longer than
# the route. It goes on after repair, which can stop with ODB-0445 on nets
# that carry one.
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr { double([$layer getWidth]) / $units }]
  lappend spacings $name [expr { 2.0 * [$layer getSpacing] / $units }]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [clock_gate_above $net] != {} } {
    continue
  }
  set root $net
  while { [clock_driver $root] != {} } {
    set root [[[clock_driver $root] findITerm A] getNet]
  }
  if { [$root getName] != "clk" } {
    continue
  }
  set registers 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isOutputSignal] && (![regexp {^(BUF|ICG)} [$master getName]] \
      || [string match clkbuf_leaf_* [[$iterm getInst] getName]]) } {
      incr registers
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units) }]
  if { $registers == 0 && $length > 40 } {
    $net setNonDefaultRule $trunk_rule
    lappend trunk_nets [$net getName]
  }
}
utl::info FLW 86 "[llength $trunk_nets] trunk nets of the clock tree on rule clock_trunk: $trunk_nets"
