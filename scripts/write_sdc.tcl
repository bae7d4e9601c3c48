source $::env(SCRIPTS_DIR)/sdc_session.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(TIMING_SETTINGS_TCL)

set record [open $::env(SLACK_FILE) w]
foreach {corner setup hold} [corner_slacks] {
  puts $record [format "%s %.3f %.3f" $corner $setup $hold]
}
close $record

# The written file names the reference pins and ports themselves, so it needs
# neither the arrival procs nor the source's variables. The time and
# capacitance units are stated, since another tool may default to ns and pF.
set written $::env(HANDOFF_SDC).tmp
write_sdc -no_timestamp -digits 4 $written
set input [open $written]
set text [read $input]
close $input
file delete $written
set output [open $::env(HANDOFF_SDC) w]
puts $output "# written from $::env(SDC_FILE) on the routed $::env(DESIGN_NAME) with its parasitics"
puts $output "set_units -time ps -capacitance fF"
puts -nonewline $output $text
close $output
