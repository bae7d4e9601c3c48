# usage: tclsh make_bad_def.tcl PLACED_DEF BAD_DEF
# Breaks a placed slice in three ways that the floorplan check must find: the
# first SRAM at MY is turned to R0, every hard blockage becomes soft, and the
# first scan link in the nets loses its SI pin.
lassign $argv source target

set file [open $source]
set def [read $file]
close $file

set turned [regsub {(\n\s*-\s+\S+\s+fakeram\S*\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)FN\s*;} $def "\\1N ;" def]
set softened [regsub -all {(\n\s*-\s+PLACEMENT)\s+RECT} $def {\1 + SOFT RECT} def]

set nets [string first "\nNETS " $def]
set tail [string range $def $nets end]
set unlinked [regsub {\(\s+\S+\s+SI\s+\)} $tail "" tail]
set def "[string range $def 0 [expr {$nets - 1}]]$tail"

if {!$turned || !$softened || !$unlinked} {
  puts stderr "make_bad_def: $source has no macro at MY, hard blockage or scan link to break"
  exit 1
}
set file [open $target w]
puts -nonewline $file $def
close $file
puts "turned 1 macro, softened $softened blockages, cut 1 scan link"
