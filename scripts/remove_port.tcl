# usage: tclsh remove_port.tcl NETLIST PORT COPY
# Writes a copy of a flat netlist in which the output PORT is an inner wire of
# the top module, as the scan outputs must be for the equivalence check.
lassign $argv netlist port copy

set file [open $netlist]
set text [read $file]
close $file

set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
if {![regsub "\\s*,\\s*$port\\M" $header "" header] && ![regsub "\\m$port\\s*,\\s*" $header "" header]} {
  puts stderr "remove_port: $port is not in the port list of $netlist"
  exit 1
}
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub -line "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $body {\1wire\2} body]} {
  puts stderr "remove_port: no output declaration of $port in $netlist"
  exit 1
}

set file [open $copy w]
puts -nonewline $file "$header$body"
close $file
