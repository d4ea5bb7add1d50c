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

# Free gaps of the rows on their site grid, between the placed cells
# outside the given set and the halos of the macros. A gap is found for a
# cell width nearest to a point, taken and given back; rows are indexed by
# their place on the row grid.
namespace eval notch_gaps {
  variable gaps {}
  variable segments_at {}
  variable base_y {}
  variable height {}
}

proc notch_gaps_build { free } {
  upvar #0 notch_gaps::gaps gaps notch_gaps::segments_at segments_at \
    notch_gaps::base_y base_y notch_gaps::height height
  set block [ord::get_db_block]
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
  set row_at {}
  foreach row $rows {
    dict lappend row_at [expr { ([lindex $row 0] - $base_y) / $height }] $row
  }

  # taken spans of each row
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
    for { set k [expr { int(floor(($y0 - $base_y) / double($height))) }] } \
        { $base_y + $k * $height < $y1 } { incr k } {
      dict lappend taken $k [list $x0 $x1]
    }
  }

  # each row segment: row index, xmin, site width, orientation, gap starts and ends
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
      dict set gaps $segment [list $k $xmin $xmax $site $orient $starts $ends]
      dict lappend segments_at $k $segment
      incr segment
    }
  }
}

# nearest gap of at least width to (x, y): {distance segment gap x}, or {}
proc notch_gaps_find { width x y } {
  upvar #0 notch_gaps::gaps gaps notch_gaps::segments_at segments_at \
    notch_gaps::base_y base_y notch_gaps::height height
  set k0 [expr { int(round(($y - $base_y) / double($height))) }]
  set best {}
  set best_distance inf
  for { set step 0 } { $step * $height < $best_distance && $step < 1000 } { incr step } {
    foreach k [lsort -unique [list [expr { $k0 - $step }] [expr { $k0 + $step }]]] {
      if { ![dict exists $segments_at $k] } {
        continue
      }
      set dy [expr { abs($base_y + $k * $height - $y) }]
      foreach index [dict get $segments_at $k] {
        lassign [dict get $gaps $index] - - - site - starts ends
        set i [lsearch -integer -sorted -bisect $starts $x]
        # west from the gap that starts at or before x, then east of it
        for { set j $i } { $j >= 0 } { incr j -1 } {
          set a [lindex $starts $j]
          set b [lindex $ends $j]
          if { $b <= $x && $x - $b + $dy >= $best_distance } {
            break
          }
          if { $b - $a >= $width } {
            set at [expr { min(max($x, $a), $b - $width) }]
            set at [expr { $a + ($at - $a) / $site * $site }]
            set distance [expr { abs($at - $x) + $dy }]
            if { $distance < $best_distance } {
              set best_distance $distance
              set best [list $distance $index $j $at]
            }
          }
        }
        for { set j [expr { $i + 1 }] } { $j < [llength $starts] } { incr j } {
          set a [lindex $starts $j]
          if { $a - $x + $dy >= $best_distance } {
            break
          }
          if { [lindex $ends $j] - $a >= $width } {
            set best_distance [expr { $a - $x + $dy }]
            set best [list $best_distance $index $j $a]
          }
        }
      }
    }
  }
  return $best
}

# the cell takes its place in the gap found, and the gap shrinks or splits
proc notch_gaps_take { inst found } {
  upvar #0 notch_gaps::gaps gaps notch_gaps::base_y base_y notch_gaps::height height
  lassign $found - index j at
  lassign [dict get $gaps $index] k xmin xmax site orient starts ends
  set box [$inst getBBox]
  set width [expr { [$box xMax] - [$box xMin] }]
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
  dict set gaps $index [list $k $xmin $xmax $site $orient $starts $ends]
  set mirrored [expr { [$inst getOrient] in {MY R180} }]
  if { $orient == "R0" } {
    $inst setOrient [expr { $mirrored ? "MY" : "R0" }]
  } else {
    $inst setOrient [expr { $mirrored ? "R180" : "MX" }]
  }
  $inst setLocation $at [expr { $base_y + $k * $height }]
}

# the cell's sites become a gap again, joined with the gaps beside it
proc notch_gaps_give { inst } {
  upvar #0 notch_gaps::gaps gaps notch_gaps::segments_at segments_at \
    notch_gaps::base_y base_y notch_gaps::height height
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set k [expr { ([$box yMin] - $base_y) / $height }]
  if { ![dict exists $segments_at $k] } {
    return
  }
  foreach index [dict get $segments_at $k] {
    lassign [dict get $gaps $index] - xmin xmax site orient starts ends
    if { $x0 < $xmin || $x1 > $xmax } {
      continue
    }
    set i [lsearch -integer -sorted -bisect $starts $x0]
    if { $i >= 0 && [lindex $ends $i] == $x0 } {
      set x0 [lindex $starts $i]
      set starts [lreplace $starts $i $i]
      set ends [lreplace $ends $i $i]
      incr i -1
    }
    set after [expr { $i + 1 }]
    if { $after < [llength $starts] && [lindex $starts $after] == $x1 } {
      set x1 [lindex $ends $after]
      set starts [lreplace $starts $after $after]
      set ends [lreplace $ends $after $after]
    }
    set starts [linsert $starts $after $x0]
    set ends [linsert $ends $after $x1]
    dict set gaps $index [list $k $xmin $xmax $site $orient $starts $ends]
    return
  }
}

# The point nearest to the boxes of the cell's nets without it, the median
# of their edges, and the cell's wire from there, over nets of at most 64
# pins.
proc notch_net_boxes { inst } {
  set boxes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] > 64 } {
      continue
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      if { [$other getInst] == $inst } {
        continue
      }
      set box [[$other getInst] getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if { $xs != {} } {
      lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }
  }
  return $boxes
}

proc notch_wire { boxes x y } {
  set wire 0
  foreach box $boxes {
    lassign $box x0 x1 y0 y1
    set wire [expr { $wire + max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1) }]
  }
  return $wire
}

proc notch_median { values } {
  set values [lsort -integer $values]
  return [lindex $values [expr { [llength $values] / 2 }]]
}

proc notch_place_near { inst x y } {
  set box [$inst getBBox]
  set found [notch_gaps_find [expr { [$box xMax] - [$box xMin] }] $x $y]
  if { $found != {} } {
    notch_gaps_take $inst $found
  }
  return $found
}

# Each cell of the set goes to the nearest gap that fits it, from west to
# east, before the legalizer runs. With every other cell locked, the
# legalizer's own search took 50 minutes for the strip's 6,049 cells at
# 120 um of reach (run notch_3), as each cell searched the crowded rows
# around the strip; placed on free sites first, the cells need no reach.
# Nearest to where they stood, the cells end up to 190 um from their nets,
# so each then moves to the gap nearest the middle of its nets where that
# shortens its wire, in NOTCH_SPREAD_PASSES passes.
proc notch_spread { free } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  notch_gaps_build $free
  set height $notch_gaps::height
  set cells {}
  dict for {name _} $free {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if { [$box yMax] - [$box yMin] == $height } {
      lappend cells [list $inst [$box xMin] [$box yMin]]
    }
  }
  set cells [lsort -integer -index 1 $cells]
  set total 0
  set largest 0
  foreach cell $cells {
    lassign $cell inst x y
    set found [notch_place_near $inst $x $y]
    if { $found != {} } {
      set total [expr { $total + [lindex $found 0] }]
      set largest [expr { max($largest, [lindex $found 0]) }]
    }
  }
  utl::info FLW 120 [format "%d cells spread to free sites, %.0f um in all, at most %.1f um" \
    [llength $cells] [expr { $total / double($dbu) }] [expr { $largest / double($dbu) }]]
  set cells [lmap cell $cells { lindex $cell 0 }]

  for { set pass 1 } { $pass <= $::env(NOTCH_SPREAD_PASSES) } { incr pass } {
    set moved 0
    set gained 0
    foreach inst $cells {
      set boxes [notch_net_boxes $inst]
      if { $boxes == {} } {
        continue
      }
      set xs {}
      set ys {}
      foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 1]
        lappend ys [lindex $box 2] [lindex $box 3]
      }
      set box [$inst getBBox]
      set width [expr { [$box xMax] - [$box xMin] }]
      lassign [$inst getLocation] x y
      set wire [notch_wire $boxes [expr { $x + $width / 2 }] [expr { $y + $height / 2 }]]
      notch_gaps_give $inst
      set found [notch_gaps_find $width [expr { [notch_median $xs] - $width / 2 }] \
        [expr { [notch_median $ys] - $height / 2 }]]
      set new_wire $wire
      if { $found != {} } {
        set k [lindex [dict get $notch_gaps::gaps [lindex $found 1]] 0]
        set new_wire [notch_wire $boxes [expr { [lindex $found 3] + $width / 2 }] \
          [expr { $notch_gaps::base_y + $k * $height + $height / 2 }]]
      }
      # the cell keeps its place unless the new one shortens its wire
      if { $new_wire < $wire } {
        incr moved
        set gained [expr { $gained + $wire - $new_wire }]
      } else {
        set found [notch_gaps_find $width $x $y]
      }
      notch_gaps_take $inst $found
    }
    utl::info FLW 123 [format "spread pass %d: %d cells nearer their nets, %.0f um less wire" \
      $pass $moved [expr { $gained / double($dbu) }]]
  }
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
