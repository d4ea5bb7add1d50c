# Before detailed routing (PRE_DETAIL_ROUTE_TCL): an M5 track line at each
# half-track position within 0.3 um of every macro's pin column.
#
# Every fakeram pin is a 24 nm M4 square inside the view's M1 to M4
# obstruction, so the router reaches it only by a via up to M5. Its pin
# access put that via at a half-track x next to the pin (an access point of
# the kind the router calls nearby-grid), where its own routing grid has no
# M5 line; where no M6 line was free at the pin's y either, the via led
# nowhere and the first iteration stopped with DRT-0255 (runs route_1 to
# route_3: 29 to 67 pins of three to seven macros). With one more M5 line at
# each such x, each of those vias has a way out along M5 (run route_3).
# Macros stay on the site grid: with every pin column on an M5 track, the
# macros of a kind shared one set of access points, some of them 0.2 um
# inside the macro off the pin, and a net ended there unconnected
# (DRT-0206).
set block [ord::get_db_block]
set layer [[$block getTech] findLayer M5]
set grid [$block findTrackGrid $layer]
set xs [$grid getGridX]
set offset [lindex $xs 0]
set pitch [expr { [lindex $xs 1] - $offset }]
set half [expr { $offset + $pitch / 2 }]
set reach [expr { round(0.3 * [$block getDbUnitsPerMicron]) }]
set lines 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    lappend low [$box xMin]
    lappend high [$box xMax]
  }
  set column [expr { ([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2 }]
  set first [expr { $column - $reach }]
  set first [expr { $first + (($half - $first) % $pitch) }]
  for { set x $first } { $x <= $column + $reach } { incr x $pitch } {
    $grid addGridPatternX $x 1 $pitch
    incr lines
  }
}
utl::info FLW 93 "$lines M5 track lines added at the half tracks beside the macro pin columns"
