source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set source $::env(ABSTRACT_SOURCE)
set corner $::env(CORNER)
read_db $results/$source.odb

# The timing model counts a port's driving cell into every arc, which the top
# would then count a second time, so the constraints are read without it.
set ::slice_views 1
if {![string match {[123]_*} $source]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
if {[string match {[56]_*} $source]} {
  source $::env(EXTRACTION_TCL)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name cls_slice_$corner $results/cls_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/cls_slice.lef
}
