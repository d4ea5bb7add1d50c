# The notch revision, second step on the new outline (flow/notch_outline.tcl):
# the strip's cells are placed again west of the new edge by incremental
# global placement, which moves the other cells to make room, and the
# whole is legalized.
#
# With every other cell held, the strip's cells could only take the free
# gaps left among them. On route_13's base the 6,056 cells then lay 52 um
# on average from where they stood, the global route's demand grew by 44%
# over the base's (1,529,359 against 1,065,417) and 15,490 gcells were
# still over capacity after 20 extra iterations (run notch_4). The base
# packs the strip as densely as its neighbours, so the revision's cells
# have room near their nets only when the neighbours move too.
source $::env(SCRIPTS_DIR)/load.tcl
set flow [file dirname [info script]]
source $flow/notch_common.tcl

set results $::env(RESULTS_DIR)
read_db $results/notch_outline.odb
set block [ord::get_db_block]
set before [notch_locations]

# The clock tree's buffers and gates stay where the base put them, so that
# its balance holds.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      break
    }
  }
}
utl::info FLW 124 "[llength $locked] clock tree cells held"

# the strip's cells start unplaced, the rest where they stand
set strip_cells [notch_read_names $results/notch_strip_cells.txt]
foreach name $strip_cells {
  [$block findInst $name] setPlacementStatus NONE
}
log_cmd global_placement -incremental -density $::env(PLACE_DENSITY) -skip_io -pad_left 0 -pad_right 0
log_cmd detailed_placement
notch_unlock $locked

# The legalizer turns cells that keep their sites to the row's own
# orientation, which undoes the base's mirroring and moves their pins, so
# they get it back.
set moved 0
dict for {name location} $before {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  if { [$inst getLocation] != [lrange $location 0 1] } {
    incr moved
  } elseif { [$inst getOrient] != [lindex $location 2] } {
    $inst setOrient [lindex $location 2]
    $inst setLocation {*}[lrange $location 0 1]
  }
}
check_placement -verbose
utl::info FLW 110 "[llength $strip_cells] cells of the strip placed west of the new edge, $moved instances moved in all"

write_db $results/notch_place.odb
file copy -force $results/notch_outline.sdc $results/notch_place.sdc
