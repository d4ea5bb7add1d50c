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

proc notch_unlock { locked } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
