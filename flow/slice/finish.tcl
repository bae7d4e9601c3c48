source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_2_route.odb

# fill
# Every gap in the rows is filled, as the layout checks ask; no decap cells,
# which can break spacing to routed wires.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/6_final.v

# final timing, slow and fast corner, and parasitics for flat timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
source $::env(EXTRACTION_TCL)
write_spef $results/6_final.spef
report_design_area
report_cell_usage > $reports/6_cells.txt
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew > $reports/6_skew.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt
