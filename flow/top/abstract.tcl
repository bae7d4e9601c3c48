source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
read_db $results/6_final.odb

# The chip drives the top's inputs and holds scan_en itself, as the top does
# for its slices, so the views are written from a copy of the constraints
# without set_driving_cell (whose delay would enter every arc) and with
# scan_en free (so that the chip can time its scan links).
set source [open $::env(SDC_FILE)]
set kept {}
set dropped 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line] || [regexp {^\s*set_case_analysis\s.*scan_en} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $source
if {$dropped != 2} {
  error "expected one set_driving_cell and one scan_en case analysis in $::env(SDC_FILE), found $dropped lines"
}
set views_sdc $results/cls_top_views_$corner.sdc
set copy [open $views_sdc w]
puts $copy [join $kept \n]
close $copy

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
source $::env(EXTRACTION_TCL)

write_timing_model -library_name cls_top_$corner $results/cls_top_$corner.lib
if {$corner eq "SS"} {
  set abstract_lef $results/cls_top.lef
  write_abstract_lef -bloat_occupied_layers $abstract_lef
  source $::env(FLOW_DIR)/top/supply_pins.tcl
}
