# Procedures of the notch revision's steps (flow/notch_place.tcl,
# flow/notch.tcl). The flow sources a run script inside no procedure, but
# the steps share these.

proc notch_read_names { path } {
  set file [open $path]
  set names [lsearch -all -inline -not [split [read $file] "\n"] {}]
  close $file
  return $names
}

# instance name -> {x y orientation}, of every instance
proc notch_locations { } {
  set locations {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $locations
}

# names of the given set whose instances stand where they stood
proc notch_unmoved { names locations } {
  set block [ord::get_db_block]
  set unmoved {}
  dict for {name _} $names {
    if { [[$block findInst $name] getLocation] == [lrange [dict get $locations $name] 0 1] } {
      dict set unmoved $name 1
    }
  }
  return $unmoved
}

proc notch_lock_outside { free } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $free [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc notch_unlock { locked } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Every placed cell outside the given set is locked around the
# legalization, so that only the set moves. Returns the names of the other
# cells that moved to make room.
proc notch_legalize { free } {
  set reach $::env(NOTCH_MAX_DISPLACEMENT)
  set before [notch_locations]
  set locked [notch_lock_outside $free]
  set failed [catch { log_cmd detailed_placement -max_displacement $reach } message]
  notch_unlock $locked

  # A cell that finds no free site within reach stays where it was, in the
  # strip, and a cell that the legalizer took up to make room for it and
  # could not place again keeps a site that may now be taken. So after a
  # failure the strip's cells are legalized again with the placed cells
  # within a growing window around them free too, and the neighbours can
  # shift. On route_10's base 24 of the strip's 6,078 cells found no site
  # with every other cell locked (runs/notch_2.rst).
  if { $failed } {
    set stuck [notch_unmoved $free $before]
    utl::warn FLW 116 "[dict size $stuck] cells of the strip found no free site within $reach um: $message"
    foreach window $::env(NOTCH_LEGALIZE_WINDOWS) {
      set locked [eco_lock_outside $free $window]
      set failed [catch { log_cmd detailed_placement -max_displacement $reach } message]
      notch_unlock $locked
      if { !$failed } {
        break
      }
      utl::warn FLW 117 "legalization with the cells within $window um of the strip's cells free failed: $message"
    }
    if { $failed } {
      utl::error FLW 118 "the strip's cells found no site within $reach um"
    }
  }

  # The legalizer also turns the freed neighbours that keep their sites to
  # the row's own orientation, which undoes the base's mirroring and moves
  # their pins (3,030 of 8,926 in run strip_2), so they get it back.
  set shifted {}
  set block [ord::get_db_block]
  dict for {name location} $before {
    if { [dict exists $free $name] } {
      continue
    }
    set inst [$block findInst $name]
    if { [$inst getLocation] != [lrange $location 0 1] } {
      dict set shifted $name 1
    } elseif { [$inst getOrient] != [lindex $location 2] } {
      $inst setOrient [lindex $location 2]
      $inst setLocation {*}[lrange $location 0 1]
    }
  }
  utl::info FLW 119 "[dict size $shifted] cells outside the strip shifted to make room"

  # The diamond search leaves each cell at the nearest free site, often far
  # from its nets. The detailed improver then swaps and moves only these
  # cells and the shifted neighbours: on route_8's database it took the legalized wire of the strip's
  # cells from 773,584 to 690,021 um and setup from -785.3 to -601.5 ps.
  set locked [notch_lock_outside [dict merge $free $shifted]]
  log_cmd improve_placement
  notch_unlock $locked
  check_placement -verbose
  return [dict keys $shifted]
}
