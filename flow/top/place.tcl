source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
# the scan swap's database, or the spare stage's in release 2.1
read_db $results/$::env(PLACE_SOURCE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# global placement
# The pins and blocks are fixed by the floorplan. The top logic fills a small
# share of the spine, channels and east column, and a density of 0.5 keeps
# each station together near its pins.
global_placement -timing_driven -routability_driven -virtual_cts -skip_io -density 0.5

estimate_parasitics -placement
report_wns
report_tns
write_db $results/3_1_place.odb
write_def $results/3_1_place.def
