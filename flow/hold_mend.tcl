# Hold endpoints that repair_timing -hold leaves (RSZ-0064). On run
# route_10b's global route it inserted 4 buffers and stopped with scan
# inputs 13.2 ps short at the fast corner, though their setup had room.
# One round puts a buffer before every endpoint still short of the margin
# whose setup slack keeps room for it, and returns how many it put in; the
# caller legalizes, routes and times again between rounds. The room is the
# buffer's delay at the slow corner (about 25 ps for BUFx2) and 10 ps: with
# 60 ps, 13 of the record and data macros' write data inputs stayed up to
# 14.2 ps short of hold (run route_10b).
#   hold_mend margin_ps buffer_cell
proc hold_mend { margin cell } {
  set setup_room 35
  # the paths go stale once timing is updated, so their pins come first
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin] {
    set pin [$path pin]
    if { ![$pin is_top_level_port] } {
      lappend names [get_full_name $pin]
    }
  }
  set inserted 0
  set skipped 0
  foreach name $names {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if { $setup == "INF" || $setup > $setup_room } {
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name holdmend -net_name holdmend_net
      incr inserted
    } else {
      incr skipped
    }
  }
  utl::info FLW 114 "hold mend: $inserted buffers, $skipped endpoints short of setup room left as they are"
  return $inserted
}
