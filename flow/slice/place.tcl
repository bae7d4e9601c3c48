source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
# the scan swap's database, or the spare stage's in release 2.1
read_db $results/$::env(PLACE_SOURCE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# global placement
# The pins are fixed by the floorplan. At a target density of 0.6 the hash
# area and the Bloom channel were short of tracks in global routing; 0.5
# routes without overflow.
global_placement -timing_driven -routability_driven -virtual_cts -skip_io -density 0.5

# The partial blockages below the channel mouths serve global placement alone,
# and the legality check counts the taps under them as faults.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
report_wns
report_tns
write_db $results/3_1_place.odb
write_def $results/3_1_place.def
