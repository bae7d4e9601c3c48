read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# The bumps of each rail stand on a 50 um grid over the whole die, centred on
# the spine, one over each M9 strap of their rail in every row, so each strap
# is fed where a row of bumps crosses it.
set pitch [expr {50 * $dbu}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rows {}
for {set y [expr {$middle - 2 * $pitch}]} {$y <= [$die yMax]} {incr y $pitch} {
  if {$y >= [$die yMin]} {
    lappend rows $y
  }
}

proc strap_centres {block net_name row} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name in the layout"
  }
  set centres {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box getDY] <= [$box getDX]} continue
      if {$row < [$box yMin] || $row > [$box yMax]} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  lsort -integer -unique $centres
}

set lines {}
foreach net {VDD VSS} {
  lappend lines "sources.$net = \["
  set count 0
  foreach row $rows {
    set centres [strap_centres $block $net $row]
    if {![llength $centres]} {
      error "no M9 strap of $net crosses y = [expr {double($row) / $dbu}] um"
    }
    foreach x $centres {
      lappend lines [format "  \[\"M9\", %.3f, %.3f\]," [expr {double($x) / $dbu}] [expr {double($row) / $dbu}]]
      incr count
    }
  }
  lappend lines "\]"
  puts "$net: $count feed points in [llength $rows] rows"
}

# the source lists replace those under [power] in the sign-off configuration
set file [open $::env(SIGNOFF_TOML)]
set text [split [read $file] \n]
close $file
set kept {}
set skipping 0
foreach line $text {
  if {[regexp {^sources\.(VDD|VSS) = \[} $line]} {
    set skipping [expr {![string match *\] $line]}]
    continue
  }
  if {$skipping} {
    if {[string trim $line] eq "\]"} {
      set skipping 0
    }
    continue
  }
  lappend kept $line
  if {$line eq "\[power\]"} {
    lappend kept {*}$lines
  }
}
if {[lsearch -exact $kept "\[power\]"] < 0} {
  error "no \[power\] table in $::env(SIGNOFF_TOML)"
}
set file [open $::env(SIGNOFF_TOML) w]
puts -nonewline $file [join $kept \n]
close $file
