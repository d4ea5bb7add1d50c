# The notch revision, second step on the new outline (flow/notch_outline.tcl):
# the strip's cells are legalized west of the new edge with every other cell
# locked, so that only they move, each to the nearest free site, and their
# neighbours shift only where that fails.
source $::env(SCRIPTS_DIR)/load.tcl
set flow [file dirname [info script]]
source $flow/eco_common.tcl
source $flow/notch_common.tcl

set results $::env(RESULTS_DIR)
read_db $results/notch_outline.odb
set strip_cells [notch_read_names $results/notch_strip_cells.txt]

set free {}
foreach name $strip_cells {
  dict set free $name 1
}
set shifted [notch_legalize $free]
utl::info FLW 110 "[llength $strip_cells] cells of the strip legalized west of the new edge"

# the repair step takes the shifted neighbours' nets with the strip's
set out [open $results/notch_shifted_cells.txt w]
puts $out [join $shifted "\n"]
close $out

write_db $results/notch_place.odb
file copy -force $results/notch_outline.sdc $results/notch_place.sdc
