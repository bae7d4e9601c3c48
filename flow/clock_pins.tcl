# helpers that take macro clock pins off a clock net before the tree is built
# and hang them on its register tree after it; both levels source this file

# macro clock pins as a list of {instance pin net}
proc detach_macro_clock_pins {} {
  set detached {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set net [$iterm getNet]
    lappend detached [list $inst [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  return $detached
}

# nets that a chain of buffers drives from the named net, and that reach the
# clock pin of a register
proc leaf_nets_of {block root} {
  set leaves {}
  set front [list [$block findNet $root]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

# The fakeram clock pin sits at the far end of its channel, so each pin joins
# the leaf net with a register clock pin nearest to it, and no two macros
# share a leaf while another one is near.
proc attach_macro_clock_pins {detached} {
  set block [ord::get_db_block]
  set taken {}
  foreach entry $detached {
    lassign $entry inst pin root
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [leaf_nets_of $block $root] {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || ![[[$sink getInst] getMaster] isSequential]} continue
        lassign [$sink getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {[$net getName] in $taken} {
          set distance [expr {$distance + [ord::microns_to_dbu 20.0]}]
        }
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no register tree leaf under $root for [$inst getName]/$pin"
    }
    $iterm connect $best
    lappend taken [$best getName]
    puts "[$inst getName]/$pin on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its nearest register"
  }
}
