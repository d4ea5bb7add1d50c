# the density limits hold for global placement only
foreach blockage {west_part_blockage corner_blockage east_channel_blockage south_strip_blockage notch_strip_blockage} {
  if { [info exists ::$blockage] } {
    odb::dbBlockage_destroy [set ::$blockage]
  }
}

source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/check_timing_setup.tcl
