read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set level $::env(LEVEL)
set checks [expr {[info exists ::env(FLOORPLAN_CHECKS)] ? $::env(FLOORPLAN_CHECKS) : {utilization halos pins orientation chains layers}}]
# a level whose outline is fixed names it, and slices their least macro channel
if {[info exists ::env(FLOORPLAN_OUTLINE)] && $::env(FLOORPLAN_OUTLINE) ne "" && ![info exists ::env(FLOORPLAN_CHECKS)]} {
  lappend checks outline channels
}
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set die [$block getDieArea]

# utilization
# Cells, taps and macros count against the core area, fill and decap cells
# do not.
if {"utilization" in $checks && $level eq "slice"} {
  set target 53.0
  set tolerance 1.5
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $used / $area}]
  puts [format "utilization: %.2f%% (%.1f of %.1f um2), target %.1f +- %.1f" $utilization $used $area $target $tolerance]
  if {abs($utilization - $target) > $tolerance} {
    fail [format "utilization %.2f%% is outside %.1f +- %.1f" $utilization $target $tolerance]
  }
}

# keep-outs
# Every macro needs a hard blockage over its outline grown by the halo, and
# no cell may stand in that ring.
if {"halos" in $checks} {
  set halo [ord::microns_to_dbu 2.0]
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend hard [$blockage getBBox]
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max([$die xMin], [$box xMin] - $halo)}]
    set y0 [expr {max([$die yMin], [$box yMin] - $halo)}]
    set x1 [expr {min([$die xMax], [$box xMax] + $halo)}]
    set y1 [expr {min([$die yMax], [$box yMax] + $halo)}]
    set covered 0
    foreach rect $hard {
      if {[$rect xMin] <= $x0 && [$rect yMin] <= $y0 && [$rect xMax] >= $x1 && [$rect yMax] >= $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      fail "macro [$inst getName] has no hard keep-out of [um $halo] um"
    }
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] getType] eq "BLOCK" || ![$cell isPlaced]} continue
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
        fail "cell [$cell getName] stands in the keep-out of [$inst getName]"
      }
    }
  }
  puts "keep-outs: [llength $macros] macros checked"
}

# pin sides and layers
if {"pins" in $checks} {
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$level eq "slice"} {
      set side south
      set layers {M5}
    } elseif {[regexp {^key_} $name]} {
      set side west
      set layers {M2 M3 M4 M5 M6 M7}
    } elseif {[regexp {^result_} $name]} {
      set side east
      set layers {M2 M3 M4 M5 M6 M7}
    } elseif {[regexp {^(ring_|core_clk$|core_rst_n$)} $name]} {
      set side south
      set layers {M2 M3 M4 M5 M6 M7}
    } elseif {[regexp {^scan_} $name]} {
      set side north
      set layers {M2 M3 M4 M5 M6 M7}
    } else {
      fail "pin $name has no side in the pin plan"
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      fail "pin $name is not placed"
      continue
    }
    foreach bpin $bpins {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        set on_edge [dict create \
          south [expr {[$shape yMin] == [$die yMin]}] \
          north [expr {[$shape yMax] == [$die yMax]}] \
          west [expr {[$shape xMin] == [$die xMin]}] \
          east [expr {[$shape xMax] == [$die xMax]}]]
        if {![dict get $on_edge $side]} {
          fail "pin $name is not on the $side edge"
        }
        if {$layer ni $layers} {
          fail "pin $name is on $layer, not on [join $layers {, }]"
        }
      }
    }
    incr pins
  }
  puts "pins: $pins signal pins checked"
}

# macro orientation
if {"orientation" in $checks} {
  if {$level eq "slice"} {
    # columns of macros from west to east alternate MY, R0
    set columns {}
    foreach inst $macros {
      dict lappend columns [[$inst getBBox] xMin] $inst
    }
    set index 0
    foreach x [lsort -integer [dict keys $columns]] {
      set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
      foreach inst [dict get $columns $x] {
        if {[$inst getOrient] ne $expected} {
          fail "macro [$inst getName] in column $index is [$inst getOrient], not $expected"
        }
      }
      incr index
    }
    puts "orientation: [dict size $columns] macro columns checked"
  } else {
    # north slices R0, south slices MX
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set slices 0
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne "cls_slice"} continue
      set box [$inst getBBox]
      set expected [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "R0" : "MX"}]
      if {[$inst getOrient] ne $expected} {
        fail "slice [$inst getName] is [$inst getOrient], not $expected"
      }
      incr slices
    }
    if {$slices != 4} {
      fail "found $slices slices, expected 4"
    }
    puts "orientation: $slices slices checked"
  }
}

# scan chains
proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the clock port that a clock pin traces back to, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_of {inst} {
  clock_root [[$inst findITerm CLK] getNet]
}

# a flop whose D comes from a register of another clock
proc is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[is_buffer $source]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    return [expr {[is_register $source] && [clock_of $source] ne [clock_of $inst]}]
  }
  return 0
}

# The scan inputs reachable from a net through buffers and inverters: SI of
# a scan flop, or scan_in of a placed slice. Where there is none, the chain
# has ended, and a second walk also passes the scan_en gate to find the
# scan_out port.
proc next_links {net through_gates} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {$through_gates && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] getName] eq "cls_slice" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list slice $inst $bit]
      } elseif {[is_buffer $inst] || ($through_gates && [regexp {^AND2} [[$inst getMaster] getName]])} {
        lappend nets [output_net $inst]
      }
    }
  }
  if {[llength $found] == 0 && !$through_gates} {
    return [next_links $net 1]
  }
  return $found
}

if {"chains" in $checks} {
  set chain_clocks {core_clk core_clk core_clk ring_clk}
  set on_chain {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
      fail "chain $chain has no scan_in or scan_out port"
      continue
    }
    set net [$port getNet]
    set flops {}
    set slices {}
    set last ""
    while 1 {
      set links [next_links $net 0]
      if {[llength $links] != 1} {
        fail "chain $chain forks or stops after [llength $flops] flops: [llength $links] links ([join [lmap link $links {lindex $link 0}] {, }])"
        break
      }
      lassign [lindex $links 0] kind object bit
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          fail "chain $chain ends at $object"
        }
        break
      } elseif {$kind eq "slice"} {
        if {$bit != $chain} {
          fail "chain $chain enters [$object getName] at scan_in\[$bit\]"
        }
        lappend slices [$object getName]
        set net [[$object findITerm "scan_out\[$chain\]"] getNet]
        set last ""
      } else {
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
          fail "chain $chain meets $name a second time"
          break
        }
        dict set on_chain $name $chain
        if {[clock_of $object] ne $clock} {
          fail "chain $chain ($clock) holds $name on [clock_of $object]"
        }
        lappend flops $object
        set last $object
        set net [[$object findITerm QN] getNet]
      }
    }
    if {$last ne "" && [is_first_stage $last]} {
      fail "chain $chain ends on synchronizer first stage [$last getName]"
    }
    if {$level eq "top" && $slices ne {u_slice_nw u_slice_ne u_slice_sw u_slice_se}} {
      fail "chain $chain passes the slices as {$slices}, expected nw, ne, sw, se"
    }
    puts "chain $chain: [llength $flops] flops on $clock[expr {[llength $slices] ? ", through [join $slices {, }]" : ""}]"
  }
  set scan_flops 0
  set off_chain {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
  if {[llength $off_chain]} {
    fail "[llength $off_chain] scan flops are on no chain, such as [join [lrange $off_chain 0 4] {, }]"
  }
  puts "chains: [dict size $on_chain] of $scan_flops scan flops on the chains"
}

# routing layers
# The level's highest signal layer bounds the layer settings and every wire.
# Supply straps may go higher at the top only.
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 0
  }
  return $number
}

if {"layers" in $checks} {
  set top_signal [expr {$level eq "slice" ? 5 : 7}]
  set top_supply [expr {$level eq "slice" ? 5 : 9}]
  foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
    lassign [split $::env($setting) -] low high
    if {[layer_number $low] < 1 || [layer_number $high] > $top_signal || [layer_number $low] > [layer_number $high]} {
      fail "$setting = $::env($setting) leaves M1 to M$top_signal"
    }
  }
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [expr {$supply ? $top_supply : $top_signal}]
    set highest 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set highest [expr {max($highest, [layer_number [[$wire getTechLayer] getName]])}]
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
          set highest [expr {max($highest, [layer_number [[$decoder getLayer] getName]])}]
        }
      }
    }
    if {$highest > $limit} {
      fail "net [$net getName] is routed on M$highest, above M$limit"
    }
  }
  puts "layers: settings $::env(SIGNAL_LAYERS) and $::env(CLOCK_LAYERS), wires up to M$top_signal and supplies up to M$top_supply"
}

# outline
if {"outline" in $checks} {
  lassign $::env(FLOORPLAN_OUTLINE) width height
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  puts [format "outline: %.3f x %.3f um, fixed at %.3f x %.3f um" $die_width $die_height $width $height]
  if {abs($die_width - $width) > 0.0005 || abs($die_height - $height) > 0.0005 || [$die xMin] != 0 || [$die yMin] != 0} {
    fail [format "outline %.3f x %.3f um is not the fixed %.3f x %.3f um" $die_width $die_height $width $height]
  }
}

# macro channels
# Columns that face each other (MY west of R0) hold a channel between them,
# which has to be at least FLOORPLAN_CHANNEL_MIN wide for the nets that
# leave through its mouth.
if {"channels" in $checks && $level eq "slice"} {
  set least [expr {[info exists ::env(FLOORPLAN_CHANNEL_MIN)] ? $::env(FLOORPLAN_CHANNEL_MIN) : 18.0}]
  set edges {}
  foreach inst $macros {
    set box [$inst getBBox]
    dict set edges [$box xMin] [list [$box xMax] [$inst getOrient]]
  }
  set widths {}
  set previous {}
  foreach x [lsort -integer [dict keys $edges]] {
    lassign [dict get $edges $x] x_max orient
    if {$previous ne "" && [lindex $previous 1] eq "MY" && $orient eq "R0"} {
      set width [um [expr {$x - [lindex $previous 0]}]]
      lappend widths [format %.3f $width]
      if {$width < $least - 0.0005} {
        fail [format "macro channel at x = %.3f um is %.3f um wide, under %.1f um" [um [lindex $previous 0]] $width $least]
      }
    }
    set previous [list $x_max $orient]
  }
  if {[llength $widths] == 0} {
    fail "no macro channel found"
  }
  puts "channels: [join $widths {, }] um, at least $least um"
}

if {$failures > 0} {
  puts "floorplan check ($level): $failures failures"
  exit 1
}
puts "floorplan check ($level): passed"
