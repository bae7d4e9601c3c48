read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# The bumps of each rail stand on a 50 um grid. The rows run along M8 straps
# of their own rail, one of them next to the middle of the south slices, and
# the columns of VSS start at the strap nearest x = 10 um and those of VDD
# half a pitch east. Each bump lands on a crossing of an M8 and an M9 strap
# of its rail, over the via array between them.
set pitch [expr {50 * $dbu}]
set anchor_x [dict create VSS [expr {10 * $dbu}] VDD [expr {35 * $dbu}]]
set slice_middle {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cls_slice"} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$slice_middle eq "" || $middle < $slice_middle} {
    set slice_middle $middle
  }
}
if {$slice_middle eq ""} {
  error "no cls_slice in the layout"
}

proc strap_centres {block net_name layer vertical} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name in the layout"
  }
  set centres {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$vertical} {
        if {[$box getDY] <= [$box getDX]} continue
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        if {[$box getDX] <= [$box getDY]} continue
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  lsort -integer -unique $centres
}

proc nearest {centres target} {
  set best ""
  foreach centre $centres {
    if {$best eq "" || abs($centre - $target) < abs($best - $target)} {
      set best $centre
    }
  }
  return $best
}

# targets one pitch apart from the anchor, kept inside the die
proc grid_targets {anchor low high pitch} {
  while {$anchor - $pitch >= $low} {
    set anchor [expr {$anchor - $pitch}]
  }
  set targets {}
  for {set value $anchor} {$value <= $high} {incr value $pitch} {
    lappend targets $value
  }
  return $targets
}

set lines {}
foreach net {VDD VSS} {
  set rows [lmap target [grid_targets $slice_middle [$die yMin] [$die yMax] $pitch] {
    nearest [strap_centres $block $net M8 0] $target
  }]
  set columns [lmap target [grid_targets [dict get $anchor_x $net] [$die xMin] [$die xMax] $pitch] {
    nearest [strap_centres $block $net M9 1] $target
  }]
  if {![llength $rows] || ![llength $columns]} {
    error "no M8 or M9 straps of $net"
  }
  lappend lines "sources.$net = \["
  foreach row $rows {
    foreach x $columns {
      lappend lines [format "  \[\"M9\", %.3f, %.3f\]," [expr {double($x) / $dbu}] [expr {double($row) / $dbu}]]
    }
  }
  lappend lines "\]"
  puts "$net: [expr {[llength $rows] * [llength $columns]}] feed points in [llength $rows] rows"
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
