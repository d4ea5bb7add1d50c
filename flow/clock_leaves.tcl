# the clock gate or buffer that drives a net, or {} at a port
proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return {}
}

# late arrival of the rising edge at a pin, in ps
proc clock_rise_arrival { iterm } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr { $path == "NULL" ? {} : [$path arrival] * 1e12 }]
}

# register clock pins below a net, through buffers and clock gates
proc clock_registers_below { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set name [[[$iterm getInst] getMaster] getName]
    if { [regexp {^(BUF|ICG)} $name] } {
      set output [[$iterm getInst] findITerm [expr { [string match ICG* $name] ? "GCLK" : "Y" }]]
      if { [$output getNet] != "NULL" } {
        lappend pins {*}[clock_registers_below [$output getNet]]
      }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# register clock pins at or below a load pin
proc clock_registers_below_pin { iterm } {
  set name [[[$iterm getInst] getMaster] getName]
  if { ![regexp {^(BUF|ICG)} $name] } {
    return [list $iterm]
  }
  set output [[$iterm getInst] findITerm [expr { [string match ICG* $name] ? "GCLK" : "Y" }]]
  if { [$output getNet] == "NULL" } {
    return {}
  }
  return [clock_registers_below [$output getNet]]
}

# the clock gate that a net lies under, or {} for the free tree
proc clock_gate_above { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [clock_driver $net]
    if { $driver == {} } {
      return {}
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# names of the registers on paths from and to the ports with budgets
proc clock_port_registers { } {
  set names {}
  foreach pattern {lookup_* result_* axi_* invalidate_* reg_*} {
    foreach port [get_ports $pattern] {
      if { [get_full_name $port] in {reg_clk reg_rst_n} } {
        continue
      }
      if { [get_property $port direction] eq "input" } {
        set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
      } else {
        set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
      }
      foreach cell $cells {
        dict set names [get_full_name $cell] 1
      }
    }
  }
  return $names
}

# The largest offset from the mean, in ps, over the corners.
proc clock_worst { offset } {
  set worst 0.0
  dict for {corner value} $offset {
    if { abs($value) > abs($worst) } {
      set worst $value
    }
  }
  return $worst
}

# Measures the clock's registers against their mean arrival at each corner.
# Sets clock_offsets (clock pin to {corner ps}), clock_names (clock pin to
# register name) and clock_leaves (leaf net to {corner ps}, the mean of its
# registers, with its driver's place and the gate above it).
proc clock_measure { clock } {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set sums {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set means [dict map {corner values} $sums {
    expr { [tcl::mathop::+ {*}$values] / [llength $values] }
  }]
  set ::clock_offsets {}
  set ::clock_names {}
  set by_leaf {}
  dict for {pin corners} $pins {
    set offset [dict map {corner time} $corners {
      expr { ($time - [dict get $means $corner]) * 1e12 }
    }]
    set iterm [sta::sta_to_db_pin $pin]
    dict set ::clock_offsets $iterm $offset
    dict set ::clock_names $iterm [sta::get_full_name [$pin instance]]
    dict lappend by_leaf [$iterm getNet] $offset
  }
  set ::clock_leaves {}
  dict for {net values} $by_leaf {
    set driver [clock_driver $net]
    if { $driver == {} } {
      continue
    }
    set corners {}
    foreach value $values {
      dict for {corner time} $value {
        dict lappend corners $corner $time
      }
    }
    set offset [dict map {corner times} $corners {
      expr { [tcl::mathop::+ {*}$times] / [llength $times] }
    }]
    dict set ::clock_leaves $net [list $offset [$driver getLocation] [clock_gate_above $net]]
  }
}

# The leaf under the gate, within reach of the point, whose registers arrive
# nearest the mean, if it is better than the limit; else {}.
proc clock_best_leaf { x y gate reach limit { skip {} } } {
  set best {}
  dict for {net leaf} $::clock_leaves {
    lassign $leaf offset place leaf_gate
    if { $net == $skip || $leaf_gate != $gate } {
      continue
    }
    lassign $place leaf_x leaf_y
    if { abs($leaf_x - $x) + abs($leaf_y - $y) > $reach } {
      continue
    }
    set worst [expr { abs([clock_worst $offset]) }]
    if { $worst < $limit } {
      set best $net
      set limit $worst
    }
  }
  return $best
}

# A free place for a cell near a point, in dbu: the nearest point of a
# row, at least a micron from the row's ends. The rows stop at the macros'
# halos, so the point itself where a row holds it.
proc clock_free_place { x y } {
  set block [ord::get_db_block]
  set inset [$block getDbUnitsPerMicron]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr { [$box xMin] + $inset }]
    set x1 [expr { [$box xMax] - $inset }]
    if { $x1 < $x0 } {
      continue
    }
    set px [expr { min(max($x, $x0), $x1) }]
    set py [expr { min(max($y, [$box yMin]), [$box yMax]) }]
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $best == {} || $distance < [lindex $best 2] } {
      set best [list $px $py $distance]
    }
  }
  return [lrange $best 0 1]
}

# Buffers of a tree under a net, the deepest first.
proc clock_buffers_bottom_up { net } {
  set buffers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if { ![regexp {^(BUF|ICG)} $name] } {
      continue
    }
    set output [$inst findITerm [expr { [string match ICG* $name] ? "GCLK" : "Y" }]]
    if { [$output getNet] != "NULL" } {
      lappend buffers {*}[clock_buffers_bottom_up [$output getNet]]
    }
    if { [string match BUF* $name] } {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Clock wires on M5 at the platform's values, or scaled by the M5 ratios of
# GRT_SLEW_RC_RATIOS (1), and placement parasitics estimated again.
proc clock_wire_model { scaled } {
  set platform_rc $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  if { $scaled } {
    set rc_file [open $platform_rc]
    set found 0
    foreach line [split [read $rc_file] \n] {
      if { [regexp {^\s*set_layer_rc\s+-layer\s+M5\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line \
              -> resistance capacitance] } {
        set found 1
      }
    }
    close $rc_file
    set ratios {}
    foreach {layer resistance_ratio capacitance_ratio} $::env(GRT_SLEW_RC_RATIOS) {
      dict set ratios $layer [list $resistance_ratio $capacitance_ratio]
    }
    if { !$found || ![dict exists $ratios M5] } {
      utl::error FLW 159 "no M5 values in $platform_rc or GRT_SLEW_RC_RATIOS"
    }
    lassign [dict get $ratios M5] resistance_ratio capacitance_ratio
    set_wire_rc -clock -resistance [expr { $resistance * $resistance_ratio }] \
      -capacitance [expr { $capacitance * $capacitance_ratio }]
  }
  estimate_parasitics -placement
}
