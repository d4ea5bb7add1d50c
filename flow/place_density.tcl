# Density limit over the west part for global placement only: a partial
# blockage from the west core edge to the waiting-list macro's east edge,
# and from that macro's south edge to the record pair's. The tree stage
# and the global route's hold mending add about a quarter to the cell area
# there (hold buffers, the buffers of the miss table's gated clocks), which
# filled the rows that placement had left at the target density (run
# west_1). flow/global_place_post.tcl takes the blockage out again, since
# detailed placement moves every cell out of a partial blockage.
source [file dirname [info script]]/outline.tcl

set block [ord::get_db_block]
set list {}
set records {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "fakeram7_256x32" && ![string match *tag* [$inst getName]] } {
    lappend list $inst
  }
  if { $master == "fakeram_256x128" && ![string match *data* [$inst getName]] } {
    lappend records $inst
  }
}
if { [llength $list] != 1 || [llength $records] != 2 } {
  utl::error FLW 150 "west part: found [llength $list] waiting-list and [llength $records] record macros"
}
set list_box [[lindex $list 0] getBBox]
set record_box [[lindex $records 0] getBBox]
set core [$block getCoreArea]
set x0 [outline_microns [$core xMin]]
set x1 [outline_microns [$list_box xMax]]
set y0 [outline_microns [$list_box yMin]]
set y1 [outline_microns [$record_box yMin]]
set ::west_part_blockage [create_blockage -region [list $x0 $y0 $x1 $y1] \
  -max_density $::env(WEST_PART_DENSITY)]
utl::info FLW 151 [format "west part: %.2f %.2f %.2f %.2f um at most %s%% full for global placement" \
  $x0 $y0 $x1 $y1 $::env(WEST_PART_DENSITY)]
