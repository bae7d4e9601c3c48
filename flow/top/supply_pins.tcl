set block [ord::get_db_block]
set strap_layers {M8 M9}

# supply straps and their keep-out
# The keep-out is the spacing the layer's table asks of a strap of that
# width and length, so that the chip's router never meets an obstruction
# closer to a strap than it may come itself.
set straps {}
set keepouts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set pin [$bterm getName]
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $strap_layers} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set width [expr {min([$box getDX], [$box getDY])}]
      set length [expr {max([$box getDX], [$box getDY])}]
      set spacing [$layer getSpacing $width $length]
      dict lappend straps $pin [list [$layer getName] {*}$rect]
      dict lappend keepouts [$layer getName] [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
    }
  }
  foreach layer $strap_layers {
    if {![dict exists $straps $pin] || [lsearch -index 0 [dict get $straps $pin] $layer] < 0} {
      error "supply net $pin has no strap on $layer"
    }
  }
}

# other metal on the strap layers
# Vias of the grid land inside the straps. Any of their shapes that does not
# is obstructed as drawn.
set extra {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set bounds [$via getBBox]
      set dx [expr {[$box xMin] - [$bounds xMin]}]
      set dy [expr {[$box yMin] - [$bounds yMin]}]
      foreach shape [$via getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $strap_layers} {
          continue
        }
        set rect [list [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
          [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]]
        set inside 0
        dict for {pin shapes} $straps {
          foreach strap $shapes {
            lassign $strap strap_layer x0 y0 x1 y1
            if {$strap_layer eq $layer && [lindex $rect 0] >= $x0 && [lindex $rect 1] >= $y0 \
                && [lindex $rect 2] <= $x1 && [lindex $rect 3] <= $y1} {
              set inside 1
              break
            }
          }
          if {$inside} {
            break
          }
        }
        if {!$inside} {
          dict lappend extra $layer $rect
        }
      }
    }
  }
}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $strap_layers} {
      error "[$master getName] has shapes on [[$box getTechLayer] getName], which the strap pins leave open"
    }
  }
}

proc lef_number {value} {
  regsub {\.?0+$} [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]] {}
}

proc lef_rect {indent rect} {
  return "${indent}RECT  [join [lmap value $rect {lef_number $value}]] ;"
}

proc shapes_on {shapes layer} {
  if {[dict exists $shapes $layer]} {
    return [dict get $shapes $layer]
  }
  return {}
}

# area minus holes, as rectangles merged along x and then along y
proc cut {areas holes} {
  set result {}
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    set xs [list $ax0 $ax1]
    set ys [list $ay0 $ay1]
    set inside {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx1 <= $ax0 || $hx0 >= $ax1 || $hy1 <= $ay0 || $hy0 >= $ay1} {
        continue
      }
      lappend inside $hole
      lappend xs [expr {max($hx0, $ax0)}] [expr {min($hx1, $ax1)}]
      lappend ys [expr {max($hy0, $ay0)}] [expr {min($hy1, $ay1)}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set active {}
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      set cy [expr {($y0 + $y1) / 2.0}]
      set spans {}
      set start {}
      for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        set covered 0
        foreach hole $inside {
          lassign $hole hx0 hy0 hx1 hy1
          if {$cx > $hx0 && $cx < $hx1 && $cy > $hy0 && $cy < $hy1} {
            set covered 1
            break
          }
        }
        if {!$covered && $start eq {}} {
          set start [lindex $xs $i]
        } elseif {$covered && $start ne {}} {
          lappend spans [list $start [lindex $xs $i]]
          set start {}
        }
      }
      if {$start ne {}} {
        lappend spans [list $start [lindex $xs end]]
      }
      set next {}
      foreach span $spans {
        if {[dict exists $active $span]} {
          set rect [lreplace [dict get $active $span] 3 3 $y1]
        } else {
          set rect [list [lindex $span 0] $y0 [lindex $span 1] $y1]
        }
        dict set next $span $rect
      }
      dict for {span rect} $active {
        if {![dict exists $next $span]} {
          lappend result $rect
        }
      }
      set active $next
    }
    lappend result {*}[dict values $active]
  }
  return $result
}

# rewrite the abstract
# Strap-layer shapes of the supply pins are replaced by the straps, and the
# strap-layer obstructions are cut around them.
set input [open $abstract_lef]
set lines [split [read $input] \n]
close $input
set units [$block getDbUnitsPerMicron]
set result {}
set pin {}
set in_obs 0
set skip 0
set areas {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set skip 0
  } elseif {[regexp {^\s*END\s+\S+} $line]} {
    set pin {}
    set skip 0
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer in $strap_layers && ($in_obs || [dict exists $straps $pin])}]
    if {$skip} {
      continue
    }
  } elseif {$skip && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$in_obs} {
      dict lappend areas $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    }
    continue
  } elseif {[regexp {^\s*END\s*$} $line] && [dict exists $straps $pin]} {
    set counts {}
    foreach layer [lreverse $strap_layers] {
      lappend result "      LAYER $layer ;"
      set count 0
      foreach strap [dict get $straps $pin] {
        if {[lindex $strap 0] eq $layer} {
          lappend result [lef_rect "        " [lrange $strap 1 end]]
          incr count
        }
      }
      lappend counts "$count on $layer"
    }
    puts "supply pin $pin: straps [join $counts {, }]"
    dict unset straps $pin
    set skip 0
  } elseif {[regexp {^\s*END\s*$} $line] && $in_obs} {
    foreach layer $strap_layers {
      set shapes [concat [cut [shapes_on $areas $layer] [shapes_on $keepouts $layer]] [shapes_on $extra $layer]]
      if {[llength $shapes]} {
        lappend result "    LAYER $layer ;"
        foreach rect $shapes {
          lappend result [lef_rect "     " $rect]
        }
      }
      puts "obstruction on $layer: [llength $shapes] shapes, [llength [shapes_on $extra $layer]] of them other metal"
    }
    set in_obs 0
    set skip 0
  } elseif {$skip && [regexp {^\s*\S} $line]} {
    error "unexpected shape on a strap layer in $abstract_lef: $line"
  }
  lappend result $line
}
if {[dict size $straps]} {
  error "$abstract_lef has no port of [dict keys $straps]"
}
set output [open $abstract_lef w]
puts -nonewline $output [join $result \n]
close $output
