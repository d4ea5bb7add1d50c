# After detailed routing: the M5 access strips of flow/macro_access_strips.tcl go.
set ::env(MACRO_ACCESS_STRIPS) remove
source [file dirname [info script]]/macro_access_strips.tcl
