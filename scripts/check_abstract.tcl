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
close $def
if {$die eq {} || $pins eq {} || ![info exists def_units]} {
  puts "FAIL $::env(ROUTED_DEF) gives no outline, units or pin count"
  exit 1
}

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
