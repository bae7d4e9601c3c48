# clock arrival and slack helpers for the top's stages

# Arrival of a rising clock edge at a pin, midway between its early and late
# arrival, as the port budgets take it.
proc clock_arrival {pin clock corner} {
  sta::with_output_to_variable report {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Clock pins of the flops of a clock that match the patterns, all of them
# without patterns. Clock gates, SRAMs and slices are left out.
proc flop_clock_pins {clock {patterns {}}} {
  set flops {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict set flops [get_full_name $pin] $pin
    }
  }
  if {![llength $patterns]} {
    return [dict values $flops]
  }
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern] {
      if {[dict exists $flops [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# mean, least and largest arrival and the count of pins
proc arrival_spread {pins clock corner} {
  if {![llength $pins]} {
    error "no $clock flops to measure"
  }
  set times [lmap pin $pins {clock_arrival $pin $clock $corner}]
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

# {corner {group mean}} from the slice latency table
proc read_slice_latency {path} {
  set latency {}
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line corner group clock mean
    dict set latency $corner $group $mean
  }
  close $file
  return $latency
}

# worst and total slack for setup and hold at each corner
proc report_corner_slacks {} {
  foreach corner {slow fast} {
    puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
