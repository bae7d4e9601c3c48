set mode $::env(TIMING_MODE)
set reports $::env(REPORTS_DIR)

# corners
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}

# The slice netlist defines the module that the top's netlist places four
# times, so the timer sees every slice flop and its clock tree.
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cls_top

# parasitics, the slice's once for each placed slice
read_spef $::env(TOP_SPEF)
foreach slice {u_slice_nw u_slice_ne u_slice_sw u_slice_se} {
  read_spef -path $slice $::env(SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(TIMING_SETTINGS_TCL)

set failures 0
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts [format "flat %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/flat_${mode}_${corner}_setup.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/flat_${mode}_${corner}_hold.txt
  if {$setup < 0} {
    puts "FAIL negative setup slack in $mode at $corner"
    incr failures
  }
  if {$hold < 0} {
    puts "FAIL negative hold slack in $mode at $corner"
    incr failures
  }
}

# worst path of each group
if {$mode eq "func"} {
  source scripts/group_report.tcl
}

# failing endpoints by group, where a table is asked for
if {[info exists ::env(ENDPOINT_TABLE)]} {
  source scripts/endpoint_groups.tcl
}

# worst path through each boundary, for the excerpt of this run
if {[info exists ::env(BOUNDARY_EXCERPT)]} {
  source scripts/flat_boundaries.tcl
}

if {$failures > 0} {
  exit 1
}
puts "flat timing ($mode): passed"
