# usage: tclsh break_supply.tcl LEF OUTPUT
# Drops the first M8 strap of VSS and lays an M9 obstruction over the whole
# outline.
lassign $argv source output
set input [open $source]
set lines [split [read $input] \n]
close $input
set pin {}
set layer {}
set dropped 0
set added 0
set result {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$pin eq "VSS" && $layer eq "M8" && !$dropped && [regexp {^\s*RECT\s} $line]} {
    incr dropped
    continue
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set pin {}
    lappend result $line "    LAYER M9 ;" "     RECT  0 0 508.302 245.16 ;"
    incr added
    continue
  }
  lappend result $line
}
if {!$dropped || !$added} {
  puts stderr "$source has no M8 shape of VSS or no OBS"
  exit 1
}
set out [open $output w]
puts -nonewline $out [join $result \n]
close $out
