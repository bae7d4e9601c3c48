# helpers for stitching scan chains by location; both levels source this file

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A register belongs to the clock port that its clock pin traces back to,
# through clock gates, buffers and inverters.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  string match {SDF*} [[$inst getMaster] getName]
}

# scan flops of each clock port, as a dict from port name to instances
proc scan_flops_by_clock {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
    }
  }
  return $flops
}

# A flop whose D comes from a register of another clock, straight or through
# buffers and inverters, is the first stage of a synchronizer.
proc first_stages {block} {
  set clock {}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      dict set clock [$inst getName] [clock_root [[$inst findITerm CLK] getNet]]
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set source [driver_of [[$inst findITerm D] getNet]]
    while {$source ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
      set source [driver_of [[[$source getInst] findITerm A] getNet]]
    }
    if {$source eq "NULL"} continue
    set from [[$source getInst] getName]
    if {[dict exists $clock $from] && [dict get $clock $from] ne [dict get $clock [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Flops in a serpentine through columns of 10 um, west to east, up one column
# and down the next, so each link is short.
proc serpentine {insts} {
  set column_width [ord::microns_to_dbu 10.0]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 3}]
}

# Splits ordered flops into count chains of equal length. No chain ends on a
# synchronizer's first stage, where it would also drive the chain's output:
# such a tail moves ahead of the nearest other flop.
proc split_chains {flops count first_stages} {
  set chains {}
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set part [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set tail [expr {[llength $part] - 1}]
    set swap $tail
    while {$swap >= 0 && [[lindex $part $swap] getName] in $first_stages} {
      incr swap -1
    }
    if {$swap < 0} {
      error "a chain holds only synchronizer first stages"
    }
    if {$swap != $tail} {
      set moved [lindex $part $swap]
      set part [linsert [lreplace $part $swap $swap] end $moved]
    }
    lappend chains $part
  }
  return $chains
}

# Joins head to SI of the first flop and QN of each flop to SI of the next,
# so the data inverts at every link. Returns the net of the last QN.
proc link_chain {block flops head name} {
  [[lindex $flops 0] findITerm SI] connect $head
  set index 0
  foreach flop $flops {
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_link_$index"]
      $output connect $net
    }
    if {$index + 1 < [llength $flops]} {
      [[lindex $flops [expr {$index + 1}]] findITerm SI] connect $net
    }
    incr index
  }
  return $net
}

proc write_chains {file chains clocks} {
  set report [open $file w]
  set chain 0
  foreach flops $chains clock $clocks {
    puts $report "chain $chain $clock [llength $flops] flops"
    incr chain
    foreach flop $flops {
      puts $report "  [$flop getName]"
    }
  }
  close $report
}
