source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTED_DEF)
set block [ord::get_db_block]

check_placement
check_antennas -report_file $reports/eco_antenna.rpt

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/6_final.v

set file [open $results/eco_timing_pins.txt]
set timing_pins [split [string trim [read $file]] \n]
close $file
source $::env(FLOW_DIR)/slice/divert_timing.tcl
report_divert_timing after $timing_pins
write_spef $results/6_final.spef

report_design_area
report_cell_usage > $reports/6_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt
puts "finish: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
