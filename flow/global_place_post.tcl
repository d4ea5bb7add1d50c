# the west part's density limit holds for global placement only
if { [info exists ::west_part_blockage] } {
  odb::dbBlockage_destroy $::west_part_blockage
}

source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/check_timing_setup.tcl
