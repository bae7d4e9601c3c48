source $::env(SCRIPTS_DIR)/sdc_session.tcl

set failures {}
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    lappend failures "$command is defined before the constraints are read"
  }
}
set input [open $::env(HANDOFF_SDC)]
set text [read $input]
close $input
set commands [regsub -all -line {^\s*#.*$} $text {}]
set commands [regsub -all {\{[^\}]*\}} $commands {}]
foreach word {at_mean_arrival mean_clock_arrival source {$}} {
  if {[string first $word $commands] >= 0} {
    lappend failures "the file still has '$word' outside braces"
  }
}

read_sdc $::env(HANDOFF_SDC)
source $::env(TIMING_SETTINGS_TCL)
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    lappend failures "reading the file defined $command"
  }
}

set source {}
set record [open $::env(SLACK_FILE)]
foreach line [split [string trim [read $record]] \n] {
  lassign $line corner setup hold
  dict set source $corner [list $setup $hold]
}
close $record

set name [file tail $::env(HANDOFF_SDC)]
foreach {corner setup hold} [corner_slacks] {
  if {![dict exists $source $corner]} {
    lappend failures "no slack of the source at $corner"
    continue
  }
  lassign [dict get $source $corner] source_setup source_hold
  puts [format "%s %s: setup %.2f ps (source %.2f), hold %.2f ps (source %.2f)" \
    $name $corner $setup $source_setup $hold $source_hold]
  if {abs($setup - $source_setup) > 0.05 || abs($hold - $source_hold) > 0.05} {
    lappend failures "$corner slack differs from the source's by more than 0.05 ps"
  }
}
foreach failure $failures {
  puts "FAIL $name: $failure"
}
if {[llength $failures]} {
  exit 1
}
