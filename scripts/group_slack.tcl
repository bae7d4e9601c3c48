define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(GROUP_DB)
read_spef -corner slow $::env(GROUP_PARASITICS)/SS.spef
read_spef -corner fast $::env(GROUP_PARASITICS)/FF.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(TIMING_SETTINGS_TCL)

source scripts/group_report.tcl
