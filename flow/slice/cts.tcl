source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock_pins.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/3_3_detail_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# with 19. The extraction rules come after, or they would give way to these
# values for signal wires as well.
set_wire_rc -clock -layer M5
source $::env(TIMING_SETTINGS_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
unset_case_analysis [get_ports scan_en]

# SRAM clock pins
buffer_macro_clock_pins fakeram_* BUFx4_ASAP7_75t_L

# tree
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# setup at the slow corner and hold at the fast one
# Flat timing of the top reads hold inside a block 4 to 6 ps worse than the
# block alone, so the block keeps 8 ps.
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
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold.txt
set path_report $reports/4_cts_failing.txt
source $::env(PATH_REPORT_TCL)
