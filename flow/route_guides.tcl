# Route guides of a globally routed database, and the grid that the congestion
# map divides them by: the gcells, each routing layer with its tracks and its
# adjustment, the obstructions of the blocks and the supply shapes. The
# capacity model that uses them is stated in flow/congestion_map.py.
read_db $::env(GUIDES_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
write_guides $::env(GUIDES_FILE)

# the layers of a name such as M3, a range such as M2-M5, or * for all
proc layer_range {tech range} {
  if {$range eq "*"} {
    set low 1
    set high [$tech getRoutingLayerCount]
  } else {
    set levels {}
    foreach name [split $range -] {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "no routing layer $name in $range"
      }
      lappend levels [$layer getRoutingLevel]
    }
    if {[llength $levels] ni {1 2}} {
      error "not a layer range: $range"
    }
    set low [tcl::mathfunc::min {*}$levels]
    set high [tcl::mathfunc::max {*}$levels]
  }
  set names {}
  for {set level $low} {$level <= $high} {incr level} {
    lappend names [[$tech findRoutingLayer $level] getName]
  }
  return $names
}

# The router gives no query for its layer adjustments, so they are read from
# the level's global route script, which sets them before it routes.
set adjustments [dict create]
set script [open $::env(GLOBAL_ROUTE_TCL)]
foreach line [split [read $script] \n] {
  if {[regexp {^\s*#} $line] || ![regexp {set_global_routing_\S*adjustment} $line]} continue
  if {![regexp {^\s*set_global_routing_layer_adjustment\s+(\S+)\s+([0-9.]+)\s*$} $line -> range value]
      || $value > 1.0} {
    error "cannot read the adjustment in $::env(GLOBAL_ROUTE_TCL): [string trim $line]"
  }
  foreach name [layer_range $tech $range] {
    dict set adjustments $name $value
  }
}
close $script

set signal_layers [layer_range $tech $::env(SIGNAL_LAYERS)]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(GUIDES_DB) has no gcell grid"
}
set die [$block getDieArea]

set out [open $::env(GUIDES_GRID) w]
puts $out "design [$block getName]"
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "gcells x [$grid getGridX]"
puts $out "gcells y [$grid getGridY]"

# tracks along each layer's own direction
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  set direction [string tolower [$layer getDirection]]
  set adjustment [expr {[dict exists $adjustments $name] ? [dict get $adjustments $name] : 0.0}]
  puts $out "layer $name $direction width [$layer getWidth] spacing [$layer getSpacing]\
    adjustment $adjustment signal [expr {$name in $signal_layers}]"
  set tracks [$block findTrackGrid $layer]
  if {$tracks eq "NULL"} continue
  if {$direction eq "horizontal"} {
    for {set index 0} {$index < [$tracks getNumGridPatternsY]} {incr index} {
      puts $out "tracks $name [$tracks getGridPatternY $index]"
    }
  } else {
    for {set index 0} {$index < [$tracks getNumGridPatternsX]} {incr index} {
      puts $out "tracks $name [$tracks getGridPatternX $index]"
    }
  }
}

# The SRAMs obstruct M1 to M4 and the slice's abstract M1 to M5, each over
# its whole outline, so a block is written as its outline and the layers
# that its obstructions name.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set layers {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
    }
  }
  set box [$inst getBBox]
  puts $out "block [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
    [lsort -unique $layers]"
}

# supply rails, straps, their pads, and vias as their outline on both metals
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        puts $out "supply $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $out
