# Clock tree figures of a database at one corner: insertion delay at the
# registers and at the macros, skew, clock-pin slew, and the spread of the
# port registers' arrivals about the mean of all registers.
# Without SPEF, placement parasitics with the flow's clock wire model.
# MATCH=pattern adds the offsets of the registers whose names match.
# CLOCK_RC_SCALE="r c" scales that model's M5 resistance and capacitance.
#   ODB=4_cts.odb [SPEF=grt.spef] CORNER=SS|TT|FF [MATCH=pattern] \
#     [CLOCK_RC_SCALE="1.30 1.22"] openroad -exit -no_init scripts/analysis/clock_tree.tcl
set flow [file normalize [file dirname [info script]]/../../flow]
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
foreach vt {L R SL} {
  foreach file [glob $lib/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*] { read_liberty $file }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_liberty $lib/$macro.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc [file dirname $flow]/constraints/emmet_fcc.func.sdc
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
} else {
  set platform_rc $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source $platform_rc
  set_wire_rc -clock -layer M5
  if { [info exists ::env(CLOCK_RC_SCALE)] } {
    lassign $::env(CLOCK_RC_SCALE) resistance_ratio capacitance_ratio
    set rc_file [open $platform_rc]
    set found 0
    foreach line [split [read $rc_file] \n] {
      if { [regexp {^\s*set_layer_rc\s+-layer\s+M5\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line \
              -> resistance capacitance] } {
        set_wire_rc -clock -resistance [expr { $resistance * $resistance_ratio }] \
          -capacitance [expr { $capacitance * $capacitance_ratio }]
        set found 1
      }
    }
    close $rc_file
    if { !$found } {
      error "no set_layer_rc for M5 in $platform_rc"
    }
  }
  estimate_parasitics -placement
}
source $flow/clock_leaves.tcl

proc arrival_ps { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr { [$path arrival] * 1e12 }]
}

proc summary { label values } {
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  puts [format "%-28s %5d  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" $label \
    [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr { [lindex $sorted end] - [lindex $sorted 0] }]]
  return $mean
}

sta::worst_slack_cmd max
set registers {}
set macros {}
set names {}
foreach pin [sta::all_registers -clock_pins] {
  set clocks [sta::pin_property $pin clocks]
  if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk" } {
    continue
  }
  set time [arrival_ps $pin]
  if { [[[$pin instance] cell] name] in [::clock_arrival::macros] } {
    lappend macros $time
  } else {
    lappend registers $time
    dict set names [get_full_name [$pin instance]] $time
  }
}
puts "corner $corner, database $::env(ODB)"
set mean [summary "insertion, registers" $registers]
summary "insertion, macros" $macros

set port_registers [clock_port_registers]
set port_offsets {}
set port_outside {}
dict for {name time} $names {
  if { [dict exists $port_registers $name] } {
    lappend port_offsets [expr { $time - $mean }]
    if { abs($time - $mean) > 0.05 * 909 } {
      lappend port_outside [format "%s %.1f" $name [expr { $time - $mean }]]
    }
  }
}
if { [info exists ::env(MATCH)] } {
  set matched {}
  dict for {name time} $names {
    if { [string match $::env(MATCH) $name] } {
      lappend matched [expr { $time - $mean }]
    }
  }
  summary "$::env(MATCH), off mean" $matched
}
set limit [expr { 0.05 * 909 }]
set outside [llength [lmap offset $port_offsets { expr { abs($offset) > $limit ? 1 : [continue] } }]]
summary "port registers, off mean" $port_offsets
puts [format "port registers beyond %.1f ps of the mean: %d" $limit $outside]
foreach entry [lrange $port_outside 0 19] {
  puts "  $entry"
}

set slews {}
foreach pin [sta::all_registers -clock_pins] {
  lappend slews [get_property $pin slew_max]
}
set over [llength [lmap slew $slews { expr { $slew > 60 ? 1 : [continue] } }]]
set slow_nets {}
foreach pin [sta::all_registers -clock_pins] {
  if { [get_property $pin slew_max] > 60 } {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [clock_driver $net]
    set label "[$net getName] ([expr { $driver == {} ? {port} : [[$driver getMaster] getName] }], [llength [$net getITerms]] pins)"
    dict incr slow_nets $label
  }
}
puts "leaf nets with clock pins over 60 ps:"
foreach {label count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $slow_nets] 0 29] {
  puts "  $count  $label"
}
puts [format "clock pin slew: worst %.1f ps, %d of %d over 60 ps" \
  [tcl::mathfunc::max {*}$slews] $over [llength $slews]]

# mean arrival under each clock gate, and of the free tree
set groups {}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  if { ![dict exists $names $name] } {
    continue
  }
  set gate [clock_gate_above [[sta::sta_to_db_pin $pin] getNet]]
  dict lappend groups [expr { $gate == {} ? "(free)" : $gate }] [dict get $names $name]
}
set rows {}
dict for {gate times} $groups {
  set group_mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  lappend rows [list [expr { $group_mean - $mean }] [llength $times] \
    [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }] $gate]
}
puts "groups by clock gate, off the mean: mean offset, registers, spread"
foreach row [lsort -real -index 0 $rows] {
  puts [format "  %7.1f %5d %7.1f  %s" {*}$row]
}
report_clock_skew -setup -digits 1
