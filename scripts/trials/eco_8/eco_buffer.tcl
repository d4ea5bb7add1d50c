# The ECO stage's last round (flow/eco_route.tcl): a net whose driver the
# flavour swaps leave over a slew limit, with no faster flavour left, gets
# a buffer beside its driver that takes all of its loads, and only that net
# and the buffer's own are routed again. In run route_23 the swaps left five
# pins over the slow corner's limit, all on one net driven by a scan
# flip-flop of the fastest flavour and the weakest drive (SDFHx1, four
# loads up to 29 um away). Resizing that flip-flop moved it, and routing
# again its scan enable net of 16 loads and its clock net in the crowded
# strip along the south edge left 31 violations (run eco_7).

# pins that the detailed router named as without an access point in this
# step's log
proc eco_buffer_pins_without_access { } {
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
    utl::warn FLW 168 "ECO buffer: no pin without access found in the step's log"
  }
  return [lsort -unique $pins]
}

# The nets driven by the drivers of the pins over their limit ({corner pin}
# -> {slew limit driver}) that have no faster flavour: net name -> driver
# name.
proc eco_buffer_choose { block pins } {
  set nets {}
  dict for {key values} $pins {
    set name [lindex $values 2]
    set inst [$block findInst $name]
    if { $inst == "NULL" || [eco_flavour [[$inst getMaster] getName] 1] != "" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $name
      }
    }
  }
  return $nets
}

# Puts a buffer of ECO_SLEW_BUFFER beside the driver of each net (name ->
# driver), which takes all of the net's loads, legalizes the buffers with
# every other cell held where it stands, and routes the nets and the
# buffers' nets again, globally along the flow's layers and adjustments
# (flow/global_route.tcl) and then in detail as the route stage does.
proc eco_buffer_route { block buffers } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2-M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.10
  global_route -start_incremental -allow_congestion

  set master [[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER)]
  if { $master == "NULL" } {
    utl::error FLW 163 "ECO buffer: no master $::env(ECO_SLEW_BUFFER)"
  }
  set nets {}
  set count 0
  set new {}
  dict for {name driver} $buffers {
    set net [$block findNet $name]
    incr count
    set buffer [odb::dbInst_create $block $master eco_slew_buffer_$count]
    set out [odb::dbNet_create $block eco_slew_net_$count]
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $out
        incr loads
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set location [[$block findInst $driver] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    lappend new $buffer
    eco_destroy_wire $net
    dict set nets $name 1
    dict set nets [$out getName] 1
    utl::info FLW 164 "ECO buffer: [$buffer getName] ($::env(ECO_SLEW_BUFFER)) beside $driver takes the\
      $loads loads of $name"
  }
  global_connect
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && $inst ni $new } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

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
  # most ECO_BUFFER_ROUTE_ATTEMPTS times in all, as in the notch revision's
  # route (flow/notch_route.tcl). The router names the pin only in the
  # log, so the step reads its own log.
  set cleared {}
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_buffer_drc.rpt \
                     {*}$arguments } error] } {
      break
    }
    set pins {}
    foreach pin [eco_buffer_pins_without_access] {
      set iterm [$block findITerm $pin]
      if { $pin ni $cleared && $iterm != "NULL" && [[$iterm getNet] getWire] != "NULL" } {
        lappend pins $pin
      }
    }
    if { $pins == {} || $attempt >= $::env(ECO_BUFFER_ROUTE_ATTEMPTS) } {
      error $error
    }
    foreach pin $pins {
      set net [[$block findITerm $pin] getNet]
      eco_destroy_wire $net
      dict set nets [$net getName] 1
      lappend cleared $pin
      utl::warn FLW 167 "ECO buffer: route attempt $attempt stopped at $pin; net\
        [$net getName] loses its wires"
    }
  }
  set violations [detailed_route_num_drvs]
  if { $violations > 0 } {
    utl::error FLW 165 "ECO buffer: the detailed route left $violations violations\
      ($::env(REPORTS_DIR)/5_3_eco_buffer_drc.rpt)"
  }
  utl::info FLW 166 "ECO buffer: [dict size $buffers] buffers, [dict size $nets] nets\
    routed again with no violation"
  return [dict keys $nets]
}
