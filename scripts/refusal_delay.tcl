# delay of the node's refusal from the fall of core_rst_n, at the slow corner
# The path runs through the clear arc of the ring synchronizer's second stage,
# which the timer leaves out unless told, into the node's out_data[13]. The
# SDC bounds every path from the raw resets by one core period.
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(REFUSAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(REFUSAL_SPEF)
set sta_preset_clear_arcs_enabled 1

set clear [get_pins -quiet $::env(REFUSAL_CLEAR)]
set reply [get_pins -quiet $::env(REFUSAL_REPLY)]
if {[llength $clear] != 1 || [llength $reply] != 1} {
  puts "FAIL no single pin for $::env(REFUSAL_CLEAR) or $::env(REFUSAL_REPLY)"
  exit 1
}
set ends [find_timing_paths -from [get_ports core_rst_n] -through $clear -to $reply -path_delay max]
if {[llength $ends] != 1} {
  puts "FAIL no timed path from core_rst_n through $::env(REFUSAL_CLEAR) to $::env(REFUSAL_REPLY)"
  exit 1
}
set end [lindex $ends 0]
set arrival [expr {[$end data_arrival_time] * 1e12}]
set slack [expr {[$end slack] * 1e12}]
report_checks -from [get_ports core_rst_n] -through $clear -to $reply -path_delay max -fields {slew cap fanout}
puts [format "refusal delay %.1f ps, slack %.1f ps against the raw reset's bound" $arrival $slack]
if {$slack < 0} {
  puts "FAIL the refusal is later than the raw reset's bound"
  exit 1
}
