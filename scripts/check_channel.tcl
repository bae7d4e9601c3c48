# usage: tclsh check_channel.tcl TOP_DEF SLICE_LEF
# Measures the plain channels between the west and the east slice of each row.
lassign $argv top_def slice_lef
set limit 12.0

foreach input [list $top_def $slice_lef] {
  if {![file exists $input]} {
    puts "missing input: $input"
    exit 1
  }
}

set file [open $slice_lef]
set lef [read $file]
close $file
if {![regexp {MACRO\s+cls_slice\M.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> width height]} {
  puts "no size of cls_slice in $slice_lef"
  exit 1
}

set file [open $top_def]
set def [read $file]
close $file
regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $def -> units

# slice boxes in um; none of the slices is turned by 90 degrees
set slices {}
foreach {match name x y orient} [regexp -all -inline -- {-\s+(\S+)\s+cls_slice\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $def] {
  if {$orient ni {N S FN FS}} {
    puts "slice $name is turned ($orient)"
    exit 1
  }
  set x0 [expr {double($x) / $units}]
  set y0 [expr {double($y) / $units}]
  lappend slices [list $name $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}
if {[llength $slices] != 4} {
  puts "found [llength $slices] placed slices in $top_def, expected 4"
  exit 1
}

set failed 0
set by_height [lsort -real -index 2 $slices]
foreach row [list [lrange $by_height 0 1] [lrange $by_height 2 3]] {
  lassign [lsort -real -index 1 $row] west east
  set channel [expr {[lindex $east 1] - [lindex $west 3]}]
  puts [format "channel between %s and %s: %.3f um, limit %.1f um" [lindex $west 0] [lindex $east 0] $channel $limit]
  if {$channel > $limit + 1e-6 || $channel < 0} {
    set failed 1
  }
}
lassign $by_height south_west
lassign [lrange $by_height 2 end] north_west
puts [format "spine between the rows: %.3f um" [expr {[lindex $north_west 2] - [lindex $south_west 4]}]]
if {$failed} {
  puts "channel width out of bounds"
  exit 1
}
