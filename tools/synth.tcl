set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(NUM_THREADS)

# libraries
# LVT comes first, and the SLVT set has no sequential library, so flops and
# clock buffers stay LVT. The fakeram views are read last because the first
# library sets the time unit (ps).
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}
# per level: the slice bars FAx1, which the hash trees otherwise take as XOR3
# in chains of four, about 100 ps a stage at SS
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
  set_dont_use $::env(SYNTH_DONT_USE)
}

# sources
set blackboxes {}
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  if {$module ne ""} {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $top {*}$blackboxes {*}$::env(RTL_FILES)

# registers keep their names and polarity for the equivalence and rtl checks,
# and constant or equal registers are not merged away
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ring_rst_n}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $results/1_synth.v
