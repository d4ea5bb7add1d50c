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

# Each cell of the set goes to the nearest gap between the other placed
# cells (and the halos of the macros) that fits it, row by row, before the
# legalizer runs. With every other cell locked, the legalizer's own search
# took 50 minutes for the strip's 6,049 cells at 120 um of reach (run
# notch_3), as each cell searched the crowded rows around the strip; placed
# on free sites first, the cells need only a short reach.
proc notch_spread { free } {
  set block [ord::get_db_block]
  set height {}
  set base_y {}
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr { [$box yMax] - [$box yMin] }]
    if { $base_y == {} || [$box yMin] < $base_y } {
      set base_y [$box yMin]
    }
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }

  # rows by their index on the row grid
  set row_at {}
  foreach row $rows {
    dict lappend row_at [expr { ([lindex $row 0] - $base_y) / $height }] $row
  }

  # taken intervals of each row
  set taken {}
  foreach inst [$block getInsts] {
    if { [dict exists $free [$inst getName]] || [$inst getPlacementStatus] in {NONE UNPLACED} } {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set halo [$inst getHalo]
    if { $halo != "NULL" } {
      set x0 [expr { $x0 - [$halo xMin] }]
      set y0 [expr { $y0 - [$halo yMin] }]
      set x1 [expr { $x1 + [$halo xMax] }]
      set y1 [expr { $y1 + [$halo yMax] }]
    }
    for { set k [expr { int(floor(($y0 - $base_y) / double($height))) }] }         { $base_y + $k * $height < $y1 } { incr k } {
      dict lappend taken $k [list $x0 $x1]
    }
  }

  # free gaps of each row segment on its site grid: index -> {xmin site orient starts ends}
  set gaps {}
  set segments_at {}
  set segment 0
  dict for {k segments} $row_at {
    set spans {}
    if { [dict exists $taken $k] } {
      set spans [lsort -integer -index 0 [dict get $taken $k]]
    }
    foreach row $segments {
      lassign $row y xmin xmax site orient
      set starts {}
      set ends {}
      set cursor $xmin
      foreach span [concat $spans [list [list $xmax $xmax]]] {
        lassign $span a b
        if { $b <= $cursor } {
          continue
        }
        set end [expr { min($a, $xmax) }]
        set start [expr { $xmin + ($cursor - $xmin + $site - 1) / $site * $site }]
        set end [expr { $xmin + ($end - $xmin) / $site * $site }]
        if { $end > $start } {
          lappend starts $start
          lappend ends $end
        }
        set cursor [expr { max($cursor, $b) }]
        if { $cursor >= $xmax } {
          break
        }
      }
      dict set gaps $segment [list $k $xmin $site $orient $starts $ends]
      dict lappend segments_at $k $segment
      incr segment
    }
  }

  # cells in order from west to east, each to the nearest gap that fits
  set cells {}
  dict for {name _} $free {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if { [$box yMax] - [$box yMin] != $height } {
      continue
    }
    lappend cells [list $inst [$box xMin] [$box yMin] [expr { [$box xMax] - [$box xMin] }]]
  }
  set total 0
  set largest 0
  foreach cell [lsort -integer -index 1 $cells] {
    lassign $cell inst x y width
    set k0 [expr { int(round(($y - $base_y) / double($height))) }]
    set best {}
    set best_distance inf
    for { set step 0 } { $step * $height < $best_distance } { incr step } {
      set dy [expr { $step * $height + abs($base_y + $k0 * $height - $y) }]
      foreach k [lsort -unique [list [expr { $k0 - $step }] [expr { $k0 + $step }]]] {
        if { ![dict exists $segments_at $k] } {
          continue
        }
        foreach index [dict get $segments_at $k] {
          lassign [dict get $gaps $index] - xmin site orient starts ends
          set i [lsearch -integer -sorted -bisect $starts $x]
          # west from the gap that starts at or before x, then east of it
          for { set j $i } { $j >= 0 } { incr j -1 } {
            set a [lindex $starts $j]
            set b [lindex $ends $j]
            if { $x - $b + $dy >= $best_distance && $b <= $x } {
              break
            }
            if { $b - $a >= $width } {
              set at [expr { min(max($x, $a), $b - $width) }]
              set at [expr { $a + ($at - $a) / $site * $site }]
              set distance [expr { abs($at - $x) + $dy }]
              if { $distance < $best_distance } {
                set best_distance $distance
                set best [list $index $j $at]
              }
            }
          }
          for { set j [expr { $i + 1 }] } { $j < [llength $starts] } { incr j } {
            set a [lindex $starts $j]
            if { $a - $x + $dy >= $best_distance } {
              break
            }
            set b [lindex $ends $j]
            if { $b - $a >= $width } {
              set distance [expr { $a - $x + $dy }]
              if { $distance < $best_distance } {
                set best_distance $distance
                set best [list $index $j $a]
              }
            }
          }
        }
      }
      if { $step > 4000 } {
        break
      }
    }
    if { $best == {} } {
      continue
    }

    # the cell takes its place, and its gap shrinks or splits
    lassign $best index j at
    lassign [dict get $gaps $index] k xmin site orient starts ends
    set a [lindex $starts $j]
    set b [lindex $ends $j]
    set starts [lreplace $starts $j $j]
    set ends [lreplace $ends $j $j]
    if { $at + $width < $b } {
      set starts [linsert $starts $j [expr { $at + $width }]]
      set ends [linsert $ends $j $b]
    }
    if { $at > $a } {
      set starts [linsert $starts $j $a]
      set ends [linsert $ends $j $at]
    }
    dict set gaps $index [list $k $xmin $site $orient $starts $ends]
    set mirrored [expr { [$inst getOrient] in {MY R180} }]
    if { $orient == "R0" } {
      $inst setOrient [expr { $mirrored ? "MY" : "R0" }]
    } else {
      $inst setOrient [expr { $mirrored ? "R180" : "MX" }]
    }
    $inst setLocation $at [expr { $base_y + $k * $height }]
    set total [expr { $total + $best_distance }]
    set largest [expr { max($largest, $best_distance) }]
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 120 [format "%d cells spread to free sites, %.0f um in all, at most %.1f um" \
    [llength $cells] [expr { $total / double($dbu) }] [expr { $largest / double($dbu) }]]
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
  notch_spread $free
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
