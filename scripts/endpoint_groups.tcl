# Failing setup endpoints at the slow corner, sorted into the groups that
# the fixes of the 1.35 GHz grade are named by. Sourced once the design,
# its parasitics and the constraints are read. ENDPOINT_TABLE names the
# file for one line per endpoint.
proc endpoint_group {start end launch capture} {
  if {[string match scan_in* $start]} {
    return scan_inputs
  }
  if {$launch ne $capture} {
    return crossings
  }
  if {[string match key_* $start]} {
    return key_edge
  }
  if {[string match result_* $end]} {
    return result_edge
  }
  if {[string match *u_core_reset* $start]} {
    return reset_fanout
  }
  foreach pattern {*u_key_intake* *u_key_station* *u_result_station* *u_result_resolve* *u_action_table* \
    *u_tag_delay* *u_result_register*} {
    if {[string match $pattern $end]} {
      return spine_stations
    }
  }
  if {[string match *u_event_counters* $end]} {
    return counters
  }
  if {[string match *u_hash* $end]} {
    return hash
  }
  if {[string match *g_bloom* $end]} {
    return bloom_test
  }
  if {[string match *u_scheduler* $end]} {
    return bloom_to_scheduler
  }
  foreach pattern {*g_bank* *u_pick* *u_best* *u_compare*} {
    if {[string match $pattern $end]} {
      return compare_and_pick
    }
  }
  return other
}

# ENDPOINT_MARGIN (ps) widens the list to endpoints that pass by less
set endpoint_corner slow
set endpoint_margin [expr {[info exists ::env(ENDPOINT_MARGIN)] && $::env(ENDPOINT_MARGIN) ne "" ? $::env(ENDPOINT_MARGIN) : 0.0}]
set paths [find_timing_paths -path_delay max -corner $endpoint_corner -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $endpoint_margin]
array unset group_count
array unset group_worst
array unset group_total
array unset group_example
set table [open $::env(ENDPOINT_TABLE) w]
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set launch [get_property [get_property $path startpoint_clock] full_name]
  set capture [get_property [get_property $path endpoint_clock] full_name]
  set slack [get_property $path slack]
  set group [endpoint_group $start $end $launch $capture]
  puts $table [format "%-18s %8.1f  %s -> %s" $group $slack $start $end]
  if {![info exists group_count($group)]} {
    set group_count($group) 0
    set group_total($group) 0.0
    set group_worst($group) $slack
    set group_example($group) "$start -> $end"
  }
  incr group_count($group)
  set group_total($group) [expr {$group_total($group) + $slack}]
  if {$slack < $group_worst($group)} {
    set group_worst($group) $slack
    set group_example($group) "$start -> $end"
  }
}
close $table
if {$endpoint_margin == 0.0} {
  puts [format "endpoints failing setup at %s: %d" $endpoint_corner [llength $paths]]
} else {
  puts [format "endpoints with setup slack below %.1f ps at %s: %d" $endpoint_margin $endpoint_corner [llength $paths]]
}
foreach group [lsort [array names group_count]] {
  puts [format "endpoint group %-18s %5d endpoints, worst %7.1f ps, total %9.1f ps, %s" $group \
    $group_count($group) $group_worst($group) $group_total($group) $group_example($group)]
}
