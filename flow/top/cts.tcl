source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock_pins.tcl
source $::env(FLOW_DIR)/top/arrival.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/3_3_detail_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# The tree's long wires run on M6 along the spine, at 12 ohm/um against the
# platform's 51.
set_wire_rc -clock -layer M6
source $::env(TIMING_SETTINGS_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
unset_case_analysis [get_ports scan_en]

# action SRAM clock pins
# The slices stay on the net as sinks, and the tree builder clocks each slice
# pin early by the insertion delay that the slice's Liberty view gives.
buffer_macro_clock_pins fakeram7_2048x39 BUFx4_ASAP7_75t_L

# tree
# Skew is held to 30 ps, since the top's port registers must lie within
# 30 ps of their mean.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set max_skew 30
# No wire of the tree runs longer than 80 um between its cells. A 290 um
# branch along the spine left 63 ps at the next buffer at TT, where the limit
# is 60.
set buffer_distance 80
# The tree aims at half the SDC's clock-path limit at the registers, as in the
# slice, where that limit alone set an aim of 62 ps.
set max_slew 40
source $::env(CLOCK_TREE_TCL)

# slice clock pins
# The Liberty view's clock tree arcs span every slice register, SRAMs and
# gated ones included, so the tree builder can leave a slice pin tens of ps
# off against the slice's port registers. Each pin is brought to the mean
# arrival of the top's flops less the routed slice's own latency to its port
# registers, at the slow corner, by buffers in front of the pin. One buffer
# of 18 to 30 ps goes in at a time, the size that comes nearest, while that
# brings the pin nearer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc delay_clock_pin {pin clock target} {
  set cells {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  set name [string map {/ _} [get_full_name $pin]]
  set added 0
  while {$added < 4} {
    set off [expr {abs($target - [clock_arrival $pin $clock slow])}]
    set best ""
    foreach cell $cells {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name ${name}_trial -net_name ${name}_trial]
      estimate_parasitics -placement
      set miss [expr {abs($target - [clock_arrival $pin $clock slow])}]
      remove_buffers [list $buffer]
      estimate_parasitics -placement
      if {$miss < $off} {
        set off $miss
        set best $cell
      }
    }
    if {$best eq ""} break
    set buffer [insert_buffer -buffer_cell $best -load_pins [list $pin] -buffer_name ${name}_delay -net_name ${name}_delayed]
    set_dont_touch $buffer
    estimate_parasitics -placement
    incr added
  }
  return $added
}

set inside [read_slice_latency $::env(LATENCY_TABLE)]
foreach clock {core_clk ring_clk} groups {{S0 output} {ring}} {
  set latency 0.0
  foreach group $groups {
    set latency [expr {$latency + [dict get $inside slow $group] / [llength $groups]}]
  }
  set target [expr {[lindex [arrival_spread [flop_clock_pins $clock] $clock slow] 0] - $latency}]
  foreach slice {u_slice_nw u_slice_ne u_slice_sw u_slice_se} {
    set pin [get_pins $slice/$clock]
    set before [clock_arrival $pin $clock slow]
    set added [delay_clock_pin $pin $clock $target]
    puts [format "%s/%s: aim %.1f ps, arrival %.1f ps, %.1f ps after %d buffers" \
      $slice $clock $target $before [clock_arrival $pin $clock slow] $added]
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# setup at the slow corner and hold at the fast one
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 8
detailed_placement
check_placement

write_db $results/4_cts.odb
write_def $results/4_cts.def

estimate_parasitics -placement
report_design_area
report_clock_skew > $reports/4_cts_skew.txt
report_clock_latency > $reports/4_cts_latency.txt
report_clock_latency -include_internal_latency > $reports/4_cts_latency_internal.txt
report_corner_slacks
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/4_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.txt
set path_report $reports/4_cts_failing.txt
source $::env(PATH_REPORT_TCL)
