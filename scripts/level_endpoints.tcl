# failing endpoints of one level at the slow corner, on the extracted
# parasitics in ENDPOINT_SPEF, or on the stage's own estimate where it is empty
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db $::env(ENDPOINT_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
if {$::env(ENDPOINT_SPEF) ne ""} {
  read_spef $::env(ENDPOINT_SPEF)
} elseif {[string match *5_1_grt* $::env(ENDPOINT_DB)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts [format "worst setup slack %.1f ps" [worst_slack -max]]
source scripts/endpoint_groups.tcl
