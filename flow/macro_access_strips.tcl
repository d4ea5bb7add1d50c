# Around detailed routing: an M5 obstruction 30 nm wide along the outside of
# every macro's pin edge while the router runs (PRE_DETAIL_ROUTE_TCL), taken
# out again after it (POST_DETAIL_ROUTE_TCL, with MACRO_ACCESS_STRIPS=remove).
#
# The router's pin access puts the via to a fakeram pin in the 24 nm strip
# on either side of the pin. Where it took the strip outside the macro, the
# router at times did not draw the short M4 link from that via to the pin,
# and its connectivity check stopped the step after the first iteration
# (DRT-0206: tag 0's clock pin in run route_3, bank 2's read_data[10] in
# its experiments). The obstruction leaves the pin access only the strip
# inside the macro, where the floorplan puts an M5 track.
set block [ord::get_db_block]
set tech [$block getTech]
set m5 [$tech findLayer M5]
set width [expr { round(0.030 * [$block getDbUnitsPerMicron]) }]
if { [info exists ::env(MACRO_ACCESS_STRIPS)] && $::env(MACRO_ACCESS_STRIPS) == "remove" } {
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] == $m5 && [$box getDX] == $width } {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  utl::info FLW 95 "$removed macro access strips removed"
  return
}
set made 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "MY" } {
    set x0 [$box xMax]
  } else {
    set x0 [expr { [$box xMin] - $width }]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] [expr { $x0 + $width }] [$box yMax]
  incr made
}
utl::info FLW 94 "$made macro access strips on M5"
