source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock_pins.tcl
source $::env(FLOW_DIR)/clock_channels.tcl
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

# clock sinks in the macro channels
# The tree builder joins its cells by straight lines across the macro columns.
# One branch that it drew 24 um long from the Bloom channel to the west of the
# Bloom column was routed around the column's south end, 172 um, and its
# buffer saw 116 ps of slew at SS.
set channel_halo 2.0
set channel_detour 20.0
buffer_channel_sinks BUFx12f_ASAP7_75t_L $channel_halo $channel_detour

# SRAM clock pins
buffer_macro_clock_pins fakeram_* BUFx4_ASAP7_75t_L

# tree
# The tree aims at half the SDC's clock-path limit at the registers. Left to
# that limit, it aimed at 62 ps, and routing adds about a fifth to its
# estimate. No wire of the tree runs longer than 50 um between its cells: a
# 75 um branch from the Bloom channel's mouth to the west of the column reached
# 77 ps at SS.
# A Bloom column with its halos is 20.7 um wide. Leaf clusters of at most
# 18 um cannot hold sinks on both sides of a column, whose leaf net would be
# routed round the column's end (a leaf buffer in the Bloom channel drove
# three staging flops west of the column over 138 um, 109 ps at TT).
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_slew 40 -distance_between_buffers 50 \
  -sink_clustering_max_diameter 18

# repeaters at the mouths on the detours left
# A few gate outputs and upper nets still run round a column's end, and the
# first such net reached 87 ps at SS at its far buffer although an ICGx8DC
# drove it. Each is split at the channel's mouth by a BUFx12f.
foreach entry [clock_nets_across_channels $channel_halo $channel_detour] {
  lassign $entry net_name extra
  set buffers [split_at_mouths $net_name BUFx12f_ASAP7_75t_L $channel_halo]
  puts [format "clock net %s takes %.0f um more through a channel mouth, split by %d buffers" \
    $net_name $extra [llength $buffers]]
}
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# setup at the slow corner and hold at the fast one
# Hold keeps 15 ps at the fast corner. That covers up to 6 ps that flat timing
# of the top loses inside the slice, up to 5 ps by which sign-off reads worse
# than the flow's last repair, and 4 ps of reserve.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 15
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
