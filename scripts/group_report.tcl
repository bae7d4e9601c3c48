# Worst setup at the slow corner and hold at the fast one, group by group.
# The crossings' max_delay bound and the reset inputs have no hold check.
set group_failures 0
foreach {group checks} [list core_clk {max slow min fast} ring_clk {max slow min fast} "path delay" {max slow} \
  asynchronous {max slow}] {
  foreach {delay corner} $checks {
    set paths [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "FAIL no $delay path in group $group"
      incr group_failures
      continue
    }
    set path [lindex $paths 0]
    puts [format "group %-12s %s %-5s %8.1f ps  %s -> %s" [string map {" " _} $group] $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
if {$group_failures > 0} {
  exit 1
}
