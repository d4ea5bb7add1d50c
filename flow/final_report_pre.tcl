# The flow's final report deletes every routing obstruction before it writes
# the DEF (deleteRoutingObstructions.tcl). The L-shaped die gives the
# database system-reserved obstructions over the notch, which cannot be
# deleted (ODB-1111 stopped the report), so the deletion passes over them;
# every other obstruction is deleted as before.
if { [info commands ::odb::dbObstruction_destroy_any] == "" } {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
  proc ::odb::dbObstruction_destroy { obstruction } {
    if { [$obstruction isSystemReserved] } {
      return
    }
    ::odb::dbObstruction_destroy_any $obstruction
  }
}
set reserved 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [$obstruction isSystemReserved] } {
    incr reserved
  }
}
utl::info FLW 95 "$reserved system-reserved obstructions of the outline are kept in the final DEF"
