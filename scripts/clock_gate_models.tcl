# usage: tclsh clock_gate_models.tcl MODEL OUTPUT NETLIST...
# Writes a copy of the bench's clock gate model for every other clock gate
# cell that the netlists place, since the tree builder sizes and clones them.
set netlists [lassign $argv model output]

set file [open $model]
set text [read $file]
close $file
if {![regexp {module\s+(\w+)} $text -> model_name]} {
  puts stderr "clock_gate_models: no module in $model"
  exit 1
}

set cells {}
foreach netlist $netlists {
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(ICG\w+_ASAP7_75t_\w+)\s} $line -> cell] && $cell ne $model_name} {
      dict set cells $cell 1
    }
  }
  close $file
}

set file [open $output w]
foreach cell [lsort [dict keys $cells]] {
  puts $file [regsub "module\\s+$model_name\\M" $text "module $cell"]
}
close $file
puts "[dict size $cells] clock gate cells besides $model_name"
