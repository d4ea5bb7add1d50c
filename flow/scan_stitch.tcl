# Scan chain stitching by location, one set of chains per clock domain:
# chains 0 to 6 on clk and chain 7 on reg_clk. Each domain's flops are
# ordered in a serpentine over bands of rows and cut into equal chains.
source [file dirname [info script]]/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set domains [scan_domains $::env(RESULTS_DIR)/1_2_yosys.v]

set band [expr { 8 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set chain 0
foreach {port count} [list clk $::env(SCAN_REGISTER_CHAINS) reg_clk [expr { $::env(SCAN_CHAINS) - $::env(SCAN_REGISTER_CHAINS) }]] {
  set flops [scan_order [dict get $domains $port] $band]
  set total [llength $flops]
  if { $total < $count } {
    utl::error FLW 53 "$total flops on $port for $count chains"
  }
  for { set part 0 } { $part < $count } { incr part } {
    set first [expr { $part * $total / $count }]
    set last [expr { ($part + 1) * $total / $count - 1 }]
    set previous [scan_connect_input "scan_in\[$chain\]"]
    foreach inst [lrange $flops $first $last] {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    scan_connect_output "scan_out\[$chain\]" $previous
    utl::info FLW 54 "scan chain $chain on $port: [expr { $last - $first + 1 }] flops"
    incr chain
  }
}
