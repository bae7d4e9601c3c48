# usage: tclsh check_slvt.tcl SLICE_NETLIST TOP_NETLIST
# The die holds four slices and one top, and the share counts standard cells
# of every kind but fill and taps, which the netlists leave out. The limit
# holds for each level and for the die.
lassign $argv slice_netlist top_netlist
set limit 28.0

proc count_cells {netlist} {
  set file [open $netlist]
  set counts [dict create SL 0 other 0]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*[A-Za-z0-9_]+_ASAP7_75t_([A-Z]+)\s} $line -> flavor]} {
      dict incr counts [expr {$flavor eq "SL" ? "SL" : "other"}]
    }
  }
  close $file
  return $counts
}

set failed 0
foreach netlist [list $slice_netlist $top_netlist] {
  if {![file exists $netlist]} {
    puts "missing input: $netlist"
    set failed 1
  }
}
if {$failed} {
  exit 1
}

set slice [count_cells $slice_netlist]
set top [count_cells $top_netlist]
set slvt 0
set cells 0
set over 0
foreach {name counts copies} [list slice $slice 4 top $top 1] {
  set level_cells [expr {[dict get $counts SL] + [dict get $counts other]}]
  if {$level_cells == 0} {
    puts "no standard cells in the $name netlist"
    exit 1
  }
  set level_share [expr {100.0 * [dict get $counts SL] / $level_cells}]
  puts [format "%-5s %7d cells, %6d SLVT (%.1f%%)" $name $level_cells [dict get $counts SL] $level_share]
  if {$level_share > $limit} {
    puts "SLVT share of the $name over the limit"
    set over 1
  }
  incr slvt [expr {$copies * [dict get $counts SL]}]
  incr cells [expr {$copies * $level_cells}]
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "die   %7d cells, %6d SLVT (%.1f%%), limit %.0f%%" $cells $slvt $share $limit]
if {$share > $limit} {
  puts "SLVT share over the limit"
  set over 1
}
if {$over} {
  exit 1
}
