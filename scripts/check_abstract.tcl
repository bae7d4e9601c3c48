set abstract $::env(ABSTRACT_LEF)
set design $::env(DESIGN_NAME)

# outline and pin count of the routed layout
set def [open $::env(ROUTED_DEF)]
set die {}
set pins {}
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
  } elseif {[regexp {^PINS (\d+)} $line -> pins]} {
    break
  }
}
if {$die eq {} || $pins eq {} || ![info exists def_units]} {
  puts "FAIL $::env(ROUTED_DEF) gives no outline, units or pin count"
  exit 1
}

# supply straps of the routed layout
# Special wires end flush at their points unless an extension is given.
set strap_layers [expr {[info exists ::env(STRAP_LAYERS)] ? $::env(STRAP_LAYERS) : {}}]
set straps {}
set point {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)}
if {[llength $strap_layers]} {
  set net {}
  while {[gets $def line] >= 0} {
    if {[regexp {^END SPECIALNETS} $line]} {
      break
    } elseif {[regexp {^\s*-\s+(\S+)} $line -> net]} {
    } elseif {[regexp {^\s*(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(\d+)\s+.*SHAPE STRIPE\s+(\(.*)$} $line -> layer width path]
              && $layer in $strap_layers} {
      set points {}
      foreach {-> x y extension} [regexp -all -inline $point $path] {
        set x [expr {$x eq "*" ? [lindex $points end 0] : $x}]
        set y [expr {$y eq "*" ? [lindex $points end 1] : $y}]
        lappend points [list $x $y [expr {$extension eq {} ? 0 : $extension}]]
      }
      for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points $i-1] x0 y0 e0
        lassign [lindex $points $i] x1 y1 e1
        set half [expr {$width / 2}]
        if {$y0 == $y1} {
          set rect [list [expr {min($x0, $x1) - ($x0 < $x1 ? $e0 : $e1)}] [expr {$y0 - $half}] \
            [expr {max($x0, $x1) + ($x0 < $x1 ? $e1 : $e0)}] [expr {$y0 + $half}]]
        } else {
          set rect [list [expr {$x0 - $half}] [expr {min($y0, $y1) - ($y0 < $y1 ? $e0 : $e1)}] \
            [expr {$x0 + $half}] [expr {max($y0, $y1) + ($y0 < $y1 ? $e1 : $e0)}]]
        }
        dict lappend straps $net [list $layer {*}$rect]
      }
    }
  }
}
close $def

read_lef $::env(TECH_LEF)
read_lef $abstract
set master {}
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq {}} {
  puts "FAIL $abstract has no macro $design"
  exit 1
}

set failures {}
set units [[[ord::get_db] getTech] getLefUnits]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set expected_width [expr {double([lindex $die 0]) / $def_units}]
set expected_height [expr {double([lindex $die 1]) / $def_units}]
if {abs($width - $expected_width) > 0.001 || abs($height - $expected_height) > 0.001} {
  lappend failures "size $width x $height um, layout $expected_width x $expected_height um"
}
if {[$master getType] ne "BLOCK"} {
  lappend failures "class [$master getType], not BLOCK"
}

# pins, their layers and shapes
set signal_layers {}
set signal_count 0
set supply_count 0
foreach term [$master getMTerms] {
  set name [$term getName]
  set layers {}
  set shapes 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
        incr shapes
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$shapes == 0} {
    lappend failures "pin $name has no shape"
    continue
  }
  switch [$term getSigType] {
    POWER - GROUND {
      incr supply_count
      foreach layer $::env(SUPPLY_LAYERS) {
        if {$layer ni $layers} {
          lappend failures "supply pin $name has no shape on $layer"
        }
      }
      puts [format "%s: %s %s on %s, %d shapes" $abstract [string tolower [$term getSigType]] $name [join $layers {, }] $shapes]
    }
    default {
      incr signal_count
      lappend signal_layers {*}$layers
    }
  }
}
set signal_layers [lsort -unique $signal_layers]
foreach layer $signal_layers {
  if {$layer ni $::env(SIGNAL_PIN_LAYERS)} {
    lappend failures "signal pins on $layer, outside $::env(SIGNAL_PIN_LAYERS)"
  }
}

# each strap under a supply pin shape of its layer, and no obstruction over one
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $strap_layers} {
    dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $strap_layers} {
        dict lappend shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach layer $strap_layers {
    set pin_shapes [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
    set covered 0
    set total 0
    set uncovered {}
    foreach strap [expr {[dict exists $straps $name] ? [dict get $straps $name] : {}}] {
      if {[lindex $strap 0] ne $layer} {
        continue
      }
      incr total
      lassign [lmap value [lrange $strap 1 end] {expr {round($value * double($units) / $def_units)}}] x0 y0 x1 y1
      set found 0
      foreach shape $pin_shapes {
        lassign $shape px0 py0 px1 py1
        if {$px0 <= $x0 + 1 && $py0 <= $y0 + 1 && $px1 >= $x1 - 1 && $py1 >= $y1 - 1} {
          set found 1
          break
        }
      }
      if {$found} {
        incr covered
      } elseif {$uncovered eq {}} {
        set uncovered [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]
      }
    }
    set overlaps 0
    foreach obstruction [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
      lassign $obstruction ox0 oy0 ox1 oy1
      foreach shape $pin_shapes {
        lassign $shape px0 py0 px1 py1
        if {$ox0 < $px1 && $px0 < $ox1 && $oy0 < $py1 && $py0 < $oy1} {
          incr overlaps
        }
      }
    }
    puts [format "%s: supply %s on %s, %d pin shapes over %d of %d straps, %d obstruction overlaps" \
      $abstract $name $layer [llength $pin_shapes] $covered $total $overlaps]
    if {$total == 0} {
      lappend failures "$::env(ROUTED_DEF) has no $name strap on $layer"
    } elseif {$covered < $total} {
      lappend failures "supply pin $name covers $covered of $total straps on $layer, first uncovered at [join $uncovered { }]"
    }
    if {$overlaps} {
      lappend failures "$overlaps obstruction overlaps with supply pin $name on $layer"
    }
  }
}

set count [llength [$master getMTerms]]
if {$count != $pins} {
  lappend failures "$count pins, the layout has $pins"
}
if {$supply_count < 2} {
  lappend failures "$supply_count supply pins"
}

puts [format "%s: %s %.3f x %.3f um, %d pins (%d signal on %s, %d supply), layout %.3f x %.3f um with %d pins" \
  $abstract $design $width $height $count $signal_count [join $signal_layers {, }] $supply_count \
  $expected_width $expected_height $pins]
foreach failure $failures {
  puts "FAIL $abstract: $failure"
}
if {[llength $failures]} {
  exit 1
}
