source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/top/arrival.tcl
set source $::env(SLICE_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
if {[string match {[56]_*} $source]} {
  source $::env(EXTRACTION_TCL)
} else {
  estimate_parasitics -placement
}

# latency from the slice clock pins to the registers at the slice ports, and
# to all of its flops, at each corner
# The slice constraints drive each clock port through a buffer cell, whose
# delay the top's own clock buffer replaces, so the latency counts from the
# inputs on the port's net.
set groups {
  S0       core_clk {key_s0*/CLK stage_valid?0?*/CLK}
  output   core_clk {u_pick.result*/CLK result_valid*/CLK}
  ring     ring_clk {u_ctrl.u_node.out_*/CLK}
  all_core core_clk {}
  all_ring ring_clk {}
}
set lines {}
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  foreach {group clock patterns} $groups {
    set entry [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
    set start [lindex [arrival_spread $entry $clock $corner] 0]
    lassign [arrival_spread [flop_clock_pins $clock $patterns] $clock $corner] mean low high count
    lappend lines [format "%s %s %s %.1f %.1f %.1f %d" $corner $group $clock \
      [expr {$mean - $start}] [expr {$low - $start}] [expr {$high - $start}] $count]
  }
}
set table [open $::env(LATENCY_TABLE) w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
