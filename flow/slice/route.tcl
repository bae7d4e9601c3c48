source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# detailed route
# M1 is left to the cells. A wire that the router drew on M1 across an output
# pin covered the pin's V0, which must stay exactly as wide as the M1 over it
# (V0.M1.AUX.3).
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer

# repair on extracted wires
# Hold into the SRAMs lost about 10 ps from global to detailed routes, so
# hold is repaired once more at the fast corner and the new cells routed.
set hold_margin 15
source $::env(ROUTED_REPAIR_TCL)
check_antennas -report_file $reports/5_2_antenna.rpt

write_db $results/5_2_route.odb
write_def $results/5_2_route.def

# timing on extracted wires, slow and fast corner
source $::env(EXTRACTION_TCL)
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_2_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_2_hold.txt
