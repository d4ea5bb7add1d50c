# Routing obstructions over every part of the die's bounding box that lies
# outside the die polygon (the notch), on every routing layer. The global
# router's grid covers the bounding box, and without these it ran guides
# through the notch, outside the die.
proc notch_point_inside { x y points } {
  set inside 0
  set count [expr { [llength $points] / 2 }]
  for { set i 0 } { $i < $count } { incr i } {
    set j [expr { ($i + 1) % $count }]
    set xi [lindex $points [expr { 2 * $i }]]
    set yi [lindex $points [expr { 2 * $i + 1 }]]
    set xj [lindex $points [expr { 2 * $j }]]
    set yj [lindex $points [expr { 2 * $j + 1 }]]
    if { ($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / double($yj - $yi) + $xi } {
      set inside [expr { !$inside }]
    }
  }
  return $inside
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
# die polygon from the database, in database units
set points {}
set corners [[$block getDieAreaPolygon] getPoints]
for { set i 0 } { $i < [$corners size] } { incr i } {
  set corner [$corners get $i]
  lappend points [$corner getX] [$corner getY]
}
# A horizontal layer's obstruction reaches one pitch past a notch edge that
# runs east-west. On the last M6 track below that edge the detailed router
# left a via's M5 landing 61 nm from the notch, where M5 needs 72 nm beside
# a wide shape (runs route_13 and route_14).
set xs [lsort -integer -unique [lmap {x y} $points { set x }]]
set ys [lsort -integer -unique [lmap {x y} $points { set y }]]
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    lappend layers $layer
  }
}
set count 0
for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
  for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr { $i + 1 }]]
    set y0 [lindex $ys $j]
    set y1 [lindex $ys [expr { $j + 1 }]]
    if { [notch_point_inside [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }] $points] } {
      continue
    }
    foreach layer $layers {
      set y_low $y0
      set y_high $y1
      if { [$layer getDirection] == "HORIZONTAL" } {
        if { $y0 > [lindex $ys 0] } {
          set y_low [expr { $y0 - [$layer getPitch] }]
        }
        if { $y1 < [lindex $ys end] } {
          set y_high [expr { $y1 + [$layer getPitch] }]
        }
      }
      odb::dbObstruction_create $block $layer $x0 $y_low $x1 $y_high
      incr count
    }
    utl::info FLW 82 [format "routing obstruction outside the die: %.2f %.2f %.2f %.2f um" \
      [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
      [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
  }
}
if { $count == 0 } {
  utl::warn FLW 83 "die polygon has no notch; no routing obstruction added"
}
