# usage: tclsh move_pin.tcl LEF PIN DX OUTPUT
# Moves every shape of one pin of an abstract along x.
lassign $argv source pin dx output
set input [open $source]
set lines [split [read $input] \n]
close $input
set inside 0
set moved 0
set result {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set inside [expr {$name eq $pin}]
  } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> head x0 y0 x1 y1 tail]} {
    set line [format "%s%.3f %s %.3f %s%s" $head [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1 $tail]
    incr moved
  }
  lappend result $line
}
if {!$moved} {
  puts stderr "$source has no shape of $pin"
  exit 1
}
set out [open $output w]
puts -nonewline $out [join $result \n]
close $out
