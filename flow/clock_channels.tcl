# Macro channels
# A channel between two macro columns that both reach the die edge is open at
# one end only, its mouth. Where no layer runs sideways over the macros (in
# the slice they block M1 to M4, and M5 runs north to south), a clock branch
# that the tree builder draws straight across a column is routed around the
# column's far end.
proc macro_channels {halo} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_bottom [ord::dbu_to_microns [$die yMin]]
  set die_top [ord::dbu_to_microns [$die yMax]]

  # stacked macros that overlap in x form one column
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
  set columns {}
  foreach box [lsort -real -index 0 $boxes] {
    lassign $box x0 y0 x1 y1
    set last [lindex $columns end]
    if {[llength $last] && $x0 < [lindex $last 2]} {
      lassign $last lx0 ly0 lx1 ly1
      lset columns end [list [expr {min($lx0, $x0)}] [expr {min($ly0, $y0)}] [expr {max($lx1, $x1)}] [expr {max($ly1, $y1)}]]
    } else {
      lappend columns $box
    }
  }

  # a channel is wider than two halos and closed by the die edge at one end
  set channels {}
  foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    lassign $west wx0 wy0 wx1 wy1
    lassign $east ex0 ey0 ex1 ey1
    if {$ex0 - $wx1 <= 2 * $halo} continue
    # the macros' own pins on the channel side count as in it
    set x0 [expr {$wx1 - $halo}]
    set x1 [expr {$ex0 + $halo}]
    set mouth_x [expr {($wx1 + $ex0) / 2}]
    if {$wy1 >= $die_top - $halo && $ey1 >= $die_top - $halo} {
      set y0 [expr {max($wy0, $ey0)}]
      lappend channels [list $x0 $y0 $x1 $die_top $mouth_x [expr {$y0 - $halo - 1.0}]]
    } elseif {$wy0 <= $die_bottom + $halo && $ey0 <= $die_bottom + $halo} {
      set y1 [expr {min($wy1, $ey1)}]
      lappend channels [list $x0 $die_bottom $x1 $y1 $mouth_x [expr {$y1 + $halo + 1.0}]]
    }
  }
  return $channels
}

# pin locations and the channel, or -1 outside every channel, that holds them
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc channel_of {channels location} {
  lassign $location x y
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}

# how far a point lies past a channel's mouth, along the channel
proc channel_depth {channel location} {
  lassign $channel x0 y0 x1 y1 mouth_x mouth_y
  set y [lindex $location 1]
  return [expr {$mouth_y < $y0 ? $y - $y0 : $y1 - $y}]
}

# Extra wire, over a straight line, of the way between the deepest pins of
# two groups through a channel's mouth. The groups are keyed by channel (-1
# outside), each with its pins' locations.
proc channel_detour {channels groups} {
  set worst 0.0
  dict for {first firsts} $groups {
    dict for {second seconds} $groups {
      if {$first >= $second || $second < 0} continue
      set channel [lindex $channels $second]
      set depth_second [tcl::mathfunc::max {*}[lmap location $seconds {channel_depth $channel $location}]]
      if {$first >= 0} {
        set channel [lindex $channels $first]
      }
      set depth_first [tcl::mathfunc::max {*}[lmap location $firsts {channel_depth $channel $location}]]
      set worst [expr {max($worst, 2 * min($depth_first, $depth_second))}]
    }
  }
  return $worst
}

# clock nets from the clock ports down through the clock gates
proc clock_gate_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set front {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend front [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[lsearch -exact $nets $net] >= 0} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Channel buffers
# Where a clock net has pins both in a channel, deeper than half the given
# length, and elsewhere, the sinks in each channel other than the driver's get
# a buffer of their own at that channel's mouth, and a driver in a channel
# reaches the sinks outside through a buffer at its own mouth. The tree builder
# then builds each channel's part from its mouth, and every branch that it
# draws can be routed about as long as drawn. The pins outside count wherever
# they are, because the tree builder moves clock gates towards their sinks.
proc buffer_channel_sinks {cell halo detour} {
  set channels [macro_channels $halo]
  set buffers {}
  foreach net [clock_gate_nets] {
    set home -1
    set groups [dict create]
    set locations [dict create]
    foreach iterm [$net getITerms] {
      set location [pin_location $iterm]
      set channel [channel_of $channels $location]
      if {[$iterm isOutputSignal]} {
        set home $channel
      } elseif {[$iterm isInputSignal]} {
        dict lappend groups $channel $iterm
      } else {
        continue
      }
      dict lappend locations $channel $location
    }
    set deep 0
    dict for {channel places} $locations {
      if {$channel < 0 || [dict size $locations] < 2} continue
      set depth [tcl::mathfunc::max {*}[lmap location $places {channel_depth [lindex $channels $channel] $location}]]
      if {2 * $depth > $detour} {
        set deep 1
      }
    }
    if {!$deep} continue
    dict for {channel iterms} $groups {
      if {$channel == $home} continue
      set through [expr {$channel >= 0 ? $channel : $home}]
      set mouth [lrange [lindex $channels $through] 4 5]
      set loads [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      set name [string map {. _ \\[ _ \\] _ [ _ ] _} [$net getName]]_[expr {$channel >= 0 ? "into" : "out_of"}]_channel$through
      set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $mouth \
        -buffer_name $name -net_name $name]
      set_dont_touch $buffer
      lappend buffers $buffer
      puts [format "%s: %d sinks of %s at (%.1f, %.1f)" $name [llength $loads] [$net getName] {*}$mouth]
    }
  }
  detailed_placement
  return $buffers
}

# clock nets whose pins are joined through a mouth at more than that length
proc clock_nets_across_channels {halo detour} {
  set channels [macro_channels $halo]
  set across {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set locations [dict create]
    foreach iterm [$net getITerms] {
      set location [pin_location $iterm]
      dict lappend locations [channel_of $channels $location] $location
    }
    set extra [channel_detour $channels $locations]
    if {$extra > $detour} {
      lappend across [list [$net getName] $extra]
    }
  }
  return $across
}

# The same split for one net after the tree is built: the pins in each
# channel other than the driver's get a buffer at that channel's mouth, and a
# driver in a channel reaches the pins outside through a buffer at its mouth.
proc split_at_mouths {net_name cell halo} {
  set channels [macro_channels $halo]
  set net [[ord::get_db_block] findNet $net_name]
  set home -1
  set groups [dict create]
  foreach iterm [$net getITerms] {
    set channel [channel_of $channels [pin_location $iterm]]
    if {[$iterm isOutputSignal]} {
      set home $channel
    } elseif {[$iterm isInputSignal]} {
      dict lappend groups $channel $iterm
    }
  }
  set buffers {}
  dict for {channel iterms} $groups {
    if {$channel == $home} continue
    set through [expr {$channel >= 0 ? $channel : $home}]
    set mouth [lrange [lindex $channels $through] 4 5]
    set loads [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set name [string map {. _ \\[ _ \\] _ [ _ ] _} $net_name]_mouth$through
    # the mouth buffers of the first split are dont_touch, and may be loads here
    set held [lmap iterm $iterms {expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]}}]
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    lappend buffers [insert_buffer -buffer_cell $cell -load_pins $loads -location $mouth \
      -buffer_name $name -net_name $name]
    foreach inst $held {
      $inst setDoNotTouch 1
    }
  }
  return $buffers
}
