set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN_NAME)
foreach corner $corners {
  read_spef -corner $corner $::env(TIMING_SPEF)
}

read_sdc $::env(HANDOFF_SDC)
if {[info commands at_mean_arrival] ne ""} {
  puts "FAIL the arrival procs are defined"
  exit 1
}
set name [file tail $::env(HANDOFF_SDC)]
foreach corner $corners {
  puts [format "sta %s %s: setup %.2f ps, hold %.2f ps" $name $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
