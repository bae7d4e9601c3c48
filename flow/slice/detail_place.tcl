source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/3_2_scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# scan_en is left free here so that its net gets a buffer tree and the shift
# links are repaired. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# ports and electrical repair
# buffer_ports skips scan_en, so its port buffer is put in by hand.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port_buffer -net_name scan_en_buffered
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
improve_placement

# setup repair on placement wires, then legalize what it added
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

write_db $results/3_3_detail_place.odb
write_def $results/3_3_detail_place.def

# timing at the slow corner, as sign-off will read it
estimate_parasitics -placement
report_design_area
report_cell_usage > $reports/3_3_cells.txt
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_3_paths.txt
set path_report $reports/3_3_failing.txt
source $::env(PATH_REPORT_TCL)
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.txt

