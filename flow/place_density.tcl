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

# inner corner
# Every route from the upper leg to data channel 2 turns east at the inner
# corner, over the top of the data macro below it, where only M5 to M7 are
# free. In run route_20 the global route kept 12 of horizontal overflow in
# the gcell at the corner itself after 50 extra iterations, and 42 in the
# squares beside it after its repair. A partial blockage of
# CORNER_DENSITY percent over the rows within CORNER_REACH um of the corner
# leaves that corner's tracks to the routes through it.
lassign [outline_core] core_xmin core_ymin core_xmax core_ymax corner_x corner_y
if { $::env(CORNER_DENSITY) > 0 } {
  set corner_reach $::env(CORNER_REACH)
  set ::corner_blockage [create_blockage \
    -region [list [expr { $corner_x - $corner_reach }] $corner_y $corner_x [expr { $corner_y + $corner_reach }]] \
    -max_density $::env(CORNER_DENSITY)]
  utl::info FLW 160 [format "inner corner: %.2f %.2f %.2f %.2f um at most %s%% full for global placement" \
    [expr { $corner_x - $corner_reach }] $corner_y $corner_x [expr { $corner_y + $corner_reach }] $::env(CORNER_DENSITY)]
}

# channels east of the inner corner
# Rows of the data channels east of the inner corner reach the upper leg
# only through that corner, over the data macro below it (M5 to M7). In the
# placements of runs route_20 and route_22 the upper leg's east part ran
# full, and the line state's flops and gates, fill records and placement
# buffers that did not fit there went to the top of data channel 2, where
# each talks to the upper leg: their nets made the corner's overflow. A
# partial blockage of EAST_CHANNEL_DENSITY percent over the data row east
# of the corner leaves room for the way select and the register units
# that belong there, and sends the rest west. Unset or 0 leaves the
# channels free to the placer.
set east_density [expr { [info exists ::env(EAST_CHANNEL_DENSITY)] && $::env(EAST_CHANNEL_DENSITY) != "" ? $::env(EAST_CHANNEL_DENSITY) : 0 }]
if { $east_density > 0 } {
  set data_ymin {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "fakeram_256x128" && [string match *data* [$inst getName]] } {
      set y [outline_microns [[$inst getBBox] yMin]]
      if { $data_ymin == {} || $y < $data_ymin } {
        set data_ymin $y
      }
    }
  }
  if { $data_ymin == {} } {
    utl::error FLW 161 "channels east of the inner corner: no data macro found"
  }
  set ::east_channel_blockage [create_blockage -region [list $corner_x $data_ymin $core_xmax $corner_y] \
    -max_density $east_density]
  utl::info FLW 162 [format "channels east of the inner corner: %.2f %.2f %.2f %.2f um at most %s%% full for global placement" \
    $corner_x $data_ymin $core_xmax $corner_y $east_density]
}

# strip along the south edge
# The rows below the data macros reach the logic only along the strip
# itself on M2 to M4, or up through M5 over the macros. In run route_23's
# placement they were 67 to 79% full between x 40 and 140 um, and the tree
# stage's buffers and hold buffers took them to 90 to 94%; legalization
# then moved the loads of one scan flip-flop's output up to 28 um from it
# (an SDFHx1, four loads), the detailed router took that net 158 um round,
# and its far pins came to 352 ps of slew at SS against 320 ps. A partial
# blockage of SOUTH_STRIP_DENSITY percent over the strip, from the west
# edge of the data row to the core's east edge, leaves room for the later
# stages' buffers and the strip's routes. Unset or 0 leaves the strip free
# to the placer.
set south_density [expr { [info exists ::env(SOUTH_STRIP_DENSITY)] && $::env(SOUTH_STRIP_DENSITY) != "" ? $::env(SOUTH_STRIP_DENSITY) : 0 }]
if { $south_density > 0 } {
  set data_xmin {}
  set data_ymin {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "fakeram_256x128" && [string match *data* [$inst getName]] } {
      set x [outline_microns [[$inst getBBox] xMin]]
      set y [outline_microns [[$inst getBBox] yMin]]
      if { $data_xmin == {} || $x < $data_xmin } {
        set data_xmin $x
      }
      if { $data_ymin == {} || $y < $data_ymin } {
        set data_ymin $y
      }
    }
  }
  if { $data_xmin == {} } {
    utl::error FLW 163 "strip along the south edge: no data macro found"
  }
  set ::south_strip_blockage [create_blockage -region [list $data_xmin $core_ymin $core_xmax $data_ymin] \
    -max_density $south_density]
  utl::info FLW 164 [format "strip along the south edge: %.2f %.2f %.2f %.2f um at most %s%% full for global placement" \
    $data_xmin $core_ymin $core_xmax $data_ymin $south_density]
}

# notch strip
# The notch revision moves its edge west over the strip, and every cell
# that global placement leaves there has to move into a free gap of the
# base (runs notch_4, strip_3). A partial blockage of NOTCH_STRIP_DENSITY
# percent over the strip, with a tap and one site west of it for the
# revision's end caps, keeps them few. Unset or 0 leaves the strip free to
# the placer.
set strip_density [expr { [info exists ::env(NOTCH_STRIP_DENSITY)] && $::env(NOTCH_STRIP_DENSITY) != "" ? $::env(NOTCH_STRIP_DENSITY) : 0 }]
if { $strip_density > 0 } {
  lassign [outline_core] core_xmin core_ymin core_xmax core_ymax corner_x corner_y
  set site [outline_site_width]
  set tap_width 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master getType] == "CORE_WELLTAP" } {
        set tap_width [expr { max($tap_width, [outline_microns [$master getWidth]]) }]
      }
    }
  }
  set strip_x [expr { $corner_x - $::env(NOTCH_STRIP) - $tap_width - $site }]
  set strip_x [expr { $core_xmin + floor(($strip_x - $core_xmin) / $site + 1e-6) * $site }]
  set ::notch_strip_blockage [create_blockage -region [list $strip_x $corner_y $corner_x $core_ymax] \
    -max_density $strip_density]
  utl::info FLW 153 [format "notch strip: %.3f %.3f %.3f %.3f um at most %s%% full for global placement" \
    $strip_x $corner_y $corner_x $core_ymax $strip_density]
}
