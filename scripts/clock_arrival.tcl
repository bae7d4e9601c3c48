source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/top/arrival.tcl
read_db $::env(ARRIVAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
if {$::env(ARRIVAL_PARASITICS) eq "extracted"} {
  source $::env(EXTRACTION_TCL)
} else {
  estimate_parasitics -placement
}
set inside [read_slice_latency $::env(LATENCY_TABLE)]

# top registers at the slice ports and at the top ports
set top_groups {
  K0       core_clk {u_key_intake.*/CLK}
  K1       core_clk {u_key_station.*/CLK}
  R1       core_clk {u_result_station_*.*/CLK}
  RS       core_clk {u_result_resolve.*/CLK}
  result   core_clk {u_result_register.*/CLK}
  ring     ring_clk {u_top_ctrl.u_node.out_*/CLK}
  all_core core_clk {}
  all_ring ring_clk {}
}
set slices {u_slice_nw u_slice_ne u_slice_sw u_slice_se}

foreach corner [lmap scene [sta::scenes] {$scene name}] {
  puts "\nclock arrival at $corner, ps (mean over each group, midway between early and late)"
  puts [format "%-20s %-8s %8s %8s %8s %6s" registers clock mean least largest count]
  foreach {group clock patterns} $top_groups {
    lassign [arrival_spread [flop_clock_pins $clock $patterns] $clock $corner] mean low high count
    dict set at top $group $mean
    puts [format "%-20s %-8s %8.1f %8.1f %8.1f %6d" "top $group" $clock $mean $low $high $count]
  }

  # a slice register is clocked at the slice pin's arrival plus the routed
  # slice's own latency to it
  foreach slice $slices {
    foreach clock {core_clk ring_clk} groups {{S0 output} {ring}} {
      set pin_arrival [clock_arrival [get_pins $slice/$clock] $clock $corner]
      puts [format "%-20s %-8s %8.1f" "$slice pin" $clock $pin_arrival]
      foreach group $groups {
        set mean [expr {$pin_arrival + [dict get $inside $corner $group]}]
        dict set at $slice $group $mean
        puts [format "%-20s %-8s %8.1f" "$slice $group" $clock $mean]
      }
    }
  }

  puts "\nskew across the levels at $corner, ps (capture minus launch)"
  foreach {launch capture} {
    {top K0} {u_slice_nw S0}            {top K0} {u_slice_sw S0}
    {top K1} {u_slice_ne S0}            {top K1} {u_slice_se S0}
    {u_slice_nw output} {top R1}        {u_slice_sw output} {top R1}
    {u_slice_ne output} {top RS}        {u_slice_se output} {top RS}
    {top ring} {u_slice_nw ring}        {u_slice_nw ring} {u_slice_ne ring}
    {u_slice_ne ring} {u_slice_sw ring} {u_slice_sw ring} {u_slice_se ring}
  } {
    set skew [expr {[dict get $at {*}$capture] - [dict get $at {*}$launch]}]
    puts [format "skew %-18s -> %-18s %8.1f" [join $launch] [join $capture] $skew]
  }
}
