# The ECO stage's last round (flow/eco_route.tcl): a driver that the
# flavour swaps leave over a slew limit takes the next drive strength of its
# cell, in its flavour, and only the nets of the resized cells are routed
# again. In run route_23 the swaps left five pins over the slow corner's
# limit, all on one net driven by a scan flip-flop of the fastest flavour
# and the weakest drive (SDFHx1, four loads up to 29 um away), which no
# swap within a footprint can mend.

# The next drive strength of a master in its family and flavour that the
# platform has and the flow may use (SDFHx1_ASAP7_75t_SL to
# SDFHx2_ASAP7_75t_SL), or none.
proc eco_resize_master { name } {
  if { ![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> head drive fast tail] } {
    return ""
  }
  for { set next [expr { $drive + 1 }] } { $next <= $drive + 3 } { incr next } {
    set candidate $head$next$fast$tail
    if { [[ord::get_db] findMaster $candidate] == "NULL" } {
      continue
    }
    set excluded 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $candidate] } {
        set excluded 1
      }
    }
    if { !$excluded } {
      return $candidate
    }
  }
  return ""
}

# pins that the detailed router named as without an access point in this
# step's log
proc eco_resize_pins_without_access { } {
  set pins {}
  foreach log [glob -nocomplain $::env(LOG_DIR)/5_3_fillcell.tmp.log $::env(LOG_DIR)/5_3_fillcell.log] {
    set file [open $log]
    foreach line [split [read $file] "\n"] {
      if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
        lappend pins $pin
      }
    }
    close $file
  }
  if { $pins == {} } {
    utl::warn FLW 168 "ECO resize: no pin without access found in the step's log"
  }
  return [lsort -unique $pins]
}

# The drivers of the pins over their limit ({corner pin} -> {slew limit
# driver}) with the master each takes: name -> master.
proc eco_resize_choose { block pins } {
  set resizes {}
  dict for {key values} $pins {
    set name [lindex $values 2]
    set inst [$block findInst $name]
    if { $inst == "NULL" || [$inst isDoNotTouch] || [dict exists $resizes $name] } {
      continue
    }
    set master [eco_resize_master [[$inst getMaster] getName]]
    if { $master != "" } {
      dict set resizes $name $master
    }
  }
  return $resizes
}

# Resizes the cells (name -> master), legalizes them with every other cell
# held where it stands, and routes their nets again, globally along the
# flow's layers and adjustments (flow/global_route.tcl) and then in detail
# as the route stage does. Returns the names of the nets routed again.
proc eco_resize_route { block resizes } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2-M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.10
  global_route -start_incremental -allow_congestion

  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $resizes [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  dict for {name master} $resizes {
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    if { ![$inst swapMaster [[ord::get_db] findMaster $master]] } {
      utl::error FLW 163 "ECO resize of $name from $old to $master failed"
    }
    utl::info FLW 164 "ECO resize: $name from $old to $master"
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set nets {}
  dict for {name master} $resizes {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getName]] } {
        dict set nets [$net getName] 1
        eco_destroy_wire $net
      }
    }
  }
  global_route -end_incremental -allow_congestion

  # the route stage's arguments (the flow's scripts/detail_route.tcl)
  set arguments [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  foreach {variable flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DISABLE_VIA_GEN -disable_via_gen
    REPAIR_PDN_VIA_LAYER -repair_pdn_vias} {
    if { [info exists ::env($variable)] && $::env($variable) != "" } {
      lappend arguments $flag $::env($variable)
    }
  }
  # The router can stop with DRT-1231 on a pin without an access point, on
  # a net that was not touched (first seen on run route_23's database).
  # That pin's net then loses its wires too and the route starts again, at
  # most ECO_RESIZE_ROUTE_ATTEMPTS times in all, as in the notch revision's
  # route (flow/notch_route.tcl). The router names the pin only in the
  # log, so the step reads its own log.
  set cleared {}
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_resize_drc.rpt \
                     {*}$arguments } error] } {
      break
    }
    set pins {}
    foreach pin [eco_resize_pins_without_access] {
      set iterm [$block findITerm $pin]
      if { $pin ni $cleared && $iterm != "NULL" && [[$iterm getNet] getWire] != "NULL" } {
        lappend pins $pin
      }
    }
    if { $pins == {} || $attempt >= $::env(ECO_RESIZE_ROUTE_ATTEMPTS) } {
      error $error
    }
    foreach pin $pins {
      set net [[$block findITerm $pin] getNet]
      eco_destroy_wire $net
      dict set nets [$net getName] 1
      lappend cleared $pin
      utl::warn FLW 167 "ECO resize: route attempt $attempt stopped at $pin; net\
        [$net getName] loses its wires"
    }
  }
  set violations [detailed_route_num_drvs]
  if { $violations > 0 } {
    utl::error FLW 165 "ECO resize: the detailed route left $violations violations\
      ($::env(REPORTS_DIR)/5_3_eco_resize_drc.rpt)"
  }
  utl::info FLW 166 "ECO resize: [dict size $resizes] cells resized, [dict size $nets] nets\
    routed again with no violation"
  return [dict keys $nets]
}
