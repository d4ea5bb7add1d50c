# Standard-cell area of a database by kind, against the row area, and the
# row area west of the notch's core edge that the revision gives away.
#   openroad -exit -no_init scripts/analysis/area_budget.tcl  (DB=path)
set flow [file join [file dirname [info script]] .. .. flow]
source $flow/outline.tcl
read_db $::env(DB)
set block [ord::get_db_block]

proc clock_driver { inst } {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] && [$term getNet] != "NULL" \
        && [[$term getNet] getSigType] == "CLOCK" } {
      return 1
    }
  }
  return 0
}

# kinds
set kinds {physical registers clock_tree hold_buffers repair_buffers logic}
foreach kind $kinds {
  set area($kind) 0.0
  set count($kind) 0
}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  set name [$inst getName]
  set cell [$master getName]
  if { [$master getType] != "CORE" || [string match TAPCELL* $cell] } {
    set kind physical
  } elseif { [string match ICG* $cell] || [clock_driver $inst] } {
    set kind clock_tree
  } elseif { [$master isSequential] } {
    set kind registers
  } elseif { [regexp {^hold[0-9]+$} $name] } {
    set kind hold_buffers
  } elseif { [regexp {^(place|input|output|rebuffer|split|wire|max_cap|max_length|scan_enable_split_)[0-9_]*} $name] } {
    set kind repair_buffers
  } else {
    set kind logic
  }
  set area($kind) [expr { $area($kind) + [outline_microns [$master getWidth]] * [outline_microns [$master getHeight]] }]
  incr count($kind)
}

# rows, and their part in the strip west of the notch's inner edge
lassign [outline_core] xmin ymin xmax ymax corner_x corner_y
set strip_west [expr { $corner_x - $::env(NOTCH_STRIP) }]
set rows 0.0
set strip 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [outline_microns [$box xMin]]
  set x1 [outline_microns [$box xMax]]
  set height [outline_microns [$box dy]]
  set rows [expr { $rows + ($x1 - $x0) * $height }]
  if { [outline_microns [$box yMax]] > $corner_y } {
    set west [expr { max($x0, $strip_west) }]
    set east [expr { min($x1, $corner_x) }]
    if { $east > $west } {
      set strip [expr { $strip + ($east - $west) * $height }]
    }
  }
}

set total 0.0
foreach kind $kinds {
  puts [format "%-16s %7d cells %9.1f um2" $kind $count($kind) $area($kind)]
  set total [expr { $total + $area($kind) }]
}
puts [format "%-16s %7d cells %9.1f um2 (%d macros left out)" total \
  [expr { [llength [$block getInsts]] - $macros }] $total $macros]
puts [format "rows %.1f um2, filled %.1f%%" $rows [expr { 100.0 * $total / $rows }]]
puts [format "strip rows %.1f um2 (x %.2f to %.2f um above y %.2f um); without them %.1f%%" \
  $strip $strip_west $corner_x $corner_y [expr { 100.0 * $total / ($rows - $strip) }]]
