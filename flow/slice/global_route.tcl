source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# global route
# It stops on overflow, after writing the crowded gcells to the report.
global_route -congestion_report_file $reports/5_1_congestion.rpt

# repair on routed wires
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup
set hold_margin 15
source $::env(HOLD_REPAIR_TCL)
detailed_placement
check_placement
global_route -end_incremental

write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_1_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_1_hold.txt
set path_report $reports/5_1_failing.txt
source $::env(PATH_REPORT_TCL)

# The repair's cells must still route clean before the detailed route starts.
set routability_report $reports/5_1_routability.rpt
source $::env(ROUTABILITY_TCL)
