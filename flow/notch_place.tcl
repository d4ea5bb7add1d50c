# The notch revision, second step on the new outline (flow/notch_outline.tcl):
# the strip's cells are placed west of the new edge in one of two ways
# (NOTCH_PLACEMENT). With "gaps" they are legalized with every other cell
# locked, so that only they move, each to the nearest free site, and their
# neighbours shift only where that fails. With "global" they are placed
# again by incremental global placement, which moves the other cells to
# make room, and the whole is legalized.
source $::env(SCRIPTS_DIR)/load.tcl
set flow [file dirname [info script]]
source $flow/eco_common.tcl
source $flow/notch_common.tcl

set results $::env(RESULTS_DIR)
read_db $results/notch_outline.odb
set block [ord::get_db_block]
set strip_cells [notch_read_names $results/notch_strip_cells.txt]
set placement $::env(NOTCH_PLACEMENT)

if { $placement != "gaps" && $placement != "global" } {
  utl::error FLW 125 "NOTCH_PLACEMENT is '$placement', not gaps or global"
}
# The step runs as the top-level script of a flow step, where a return
# outside a procedure is an error, so the two ways are the two branches.
if { $placement == "gaps" } {
  set free {}
  foreach name $strip_cells {
    dict set free $name 1
  }
  set shifted [notch_legalize $free]
  utl::info FLW 110 "[llength $strip_cells] cells of the strip legalized west of the new edge"

  # the repair step takes the shifted neighbours' nets with the strip's
  set out [open $results/notch_shifted_cells.txt w]
  puts $out [join $shifted "\n"]
  close $out

  write_db $results/notch_place.odb
  file copy -force $results/notch_outline.sdc $results/notch_place.sdc
} else {
  # With every other cell held, the strip's cells could only take the free
  # gaps left among them. On route_13's base the 6,056 cells then lay 52 um
  # on average from where they stood, the global route's demand grew by 44%
  # over the base's and 15,490 gcells were still over capacity after 20
  # extra iterations (run notch_4). Placed again with their neighbours, 787
  # were, but most instances move, against the specification's 20%.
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
  foreach name $strip_cells {
    [$block findInst $name] setPlacementStatus NONE
  }

  # The new inner corner stands over a data channel, whose rows east of the
  # new core edge lie under the notch. Their cells reach the west leg only
  # through the gcells at the corner, which the global router ran full and
  # then cut through the notch itself (run notch_5). The base left line-state
  # cells there beside the strip, so global placement holds those rows to
  # NOTCH_OVERHANG_DENSITY percent over NOTCH_OVERHANG_DEPTH um below the
  # corner, and the blockage goes again before legalization.
  source $flow/outline.tcl
  lassign [outline_core] - - - - corner_x corner_y
  set channel_east {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "fakeram_256x128" || ![string match *data* [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set west [outline_microns [$box xMin]]
    if { $west > $corner_x && [outline_microns [$box yMax]] <= $corner_y \
           && ($channel_east == {} || $west < $channel_east) } {
      set channel_east $west
    }
  }
  set overhang {}
  if { $channel_east != {} && $::env(NOTCH_OVERHANG_DENSITY) < 100 } {
    set bottom [expr { $corner_y - $::env(NOTCH_OVERHANG_DEPTH) }]
    set overhang [create_blockage -region [list $corner_x $bottom $channel_east $corner_y] \
      -max_density $::env(NOTCH_OVERHANG_DENSITY)]
    utl::info FLW 127 [format "channel under the corner: %.2f %.2f %.2f %.2f um at most %s%% full for global placement" \
      $corner_x $bottom $channel_east $corner_y $::env(NOTCH_OVERHANG_DENSITY)]
  }

  log_cmd global_placement -incremental -density $::env(NOTCH_PLACE_DENSITY) -skip_io \
    -pad_left 0 -pad_right 0
  if { $overhang != {} } {
    odb::dbBlockage_destroy $overhang
  }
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
}
