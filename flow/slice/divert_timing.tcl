# timing of the pins that the patch touches, at both corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TIMING_SETTINGS_TCL)
source $::env(EXTRACTION_TCL)

proc report_divert_timing {stage pins} {
  foreach corner {slow fast} {
    puts [format "divert %s %s: setup %.1f ps, hold %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  set file [open $::reports/divert_${stage}_pins.txt w]
  foreach name $pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      puts $file "$name not found"
      continue
    }
    puts $file [format "%s setup %.1f hold %.1f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  close $file
  # a cut pin that is no register input is reported by the paths through it
  file delete $::reports/divert_${stage}_paths.txt
  foreach name $pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    set where [expr {[string match */D $name] ? "-to" : "-through"}]
    report_checks $where $pin -path_delay min_max -fields {slew cap fanout} -digits 1 >> $::reports/divert_${stage}_paths.txt
  }
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::reports/divert_${stage}_setup.txt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::reports/divert_${stage}_hold.txt
}
