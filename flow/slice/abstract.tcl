source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
read_db $results/$::env(ABSTRACT_SOURCE).odb

# The timing model counts a port's driving cell into every arc, which the top
# would then count a second time, so the constraints are read without it.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results/cls_slice.lef
write_timing_model -library_name cls_slice_ss $results/cls_slice_ss.lib
