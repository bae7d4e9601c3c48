source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc iterm_of {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on $inst_name"
  }
  return $iterm
}

# new nets start with divert_, every other net must be in 2.1
proc net_of {name} {
  set net [$::block findNet $name]
  if {[string match divert_* $name]} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      $net setSigType SIGNAL
      lappend ::new_nets $net
    }
  } elseif {$net eq "NULL"} {
    fail "net $name is not in the 2.1 database"
  }
  return $net
}

# the database keeps names as the DEF writes them
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# pins that change: old net, new net
set new_nets {}
set moves {}
set spares {}
set timing_pins {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  regsub {#.*} $line {} line
  if {[llength $line] == 0} {
    continue
  }
  switch -- [lindex $line 0] {
    spare {
      set cell [lindex $line 1]
      if {![string match spare_g* $cell]} {
        fail "$cell is not a spare"
      }
      lappend spares $cell
      if {[string first = [lindex $line 2]] >= 0} {
        fail "$cell has no role"
      }
      foreach assignment [lrange $line 3 end] {
        lassign [split $assignment =] pin name
        lappend moves [list [iterm_of $cell $pin] [net_of $name]]
        if {$pin eq "D"} {
          lappend timing_pins $cell/D
        }
      }
    }
    cut {
      set target [lindex $line 1]
      set slash [string last / $target]
      set iterm [iterm_of [string range $target 0 [expr {$slash - 1}]] [string range $target [expr {$slash + 1}] end]]
      lappend moves [list $iterm [net_of [lindex $line 2]]]
      lappend timing_pins $target
    }
    default {
      fail "patch line not understood: $line"
    }
  }
}
close $patch
puts "patch: [llength $spares] spares, [llength $moves] pins, [llength $new_nets] new nets"

set file [open $results/eco_timing_pins.txt w]
puts $file [join $timing_pins \n]
close $file
source $::env(FLOW_DIR)/slice/divert_timing.tcl
report_divert_timing before $timing_pins

# connectivity
# Spares and their tie nets are dont_touch; each is released for its edit
# and held again.
set lost {}
set gained {}
set held_nets {}
foreach cell $spares {
  [$block findInst $cell] setDoNotTouch 0
}
foreach move $moves {
  lassign $move iterm net
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set name [pin_name $iterm]
  if {$old ne "NULL"} {
    if {[$old getSigType] ne "SIGNAL"} {
      fail "$name is on the [$old getSigType] net [$old getName]"
    }
    if {$old eq $net} {
      fail "$name is already on [$net getName]"
    }
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend held_nets $old
    }
    $iterm disconnect
    dict lappend lost [$old getName] $name
  } elseif {[$iterm isInputSignal]} {
    fail "$name is an unconnected input"
  }
  $iterm connect $net
  dict lappend gained [$net getName] $iterm
}

foreach cell $spares {
  [$block findInst $cell] setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# spare outputs were open in 2.1, and every spare input off its tie cell now
# has a logic net
foreach cell $spares {
  foreach iterm [[$block findInst $cell] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" && [$iterm isInputSignal]} {
      fail "$cell/[[$iterm getMTerm] getName] is open"
    }
  }
}

# The branches of a net that keeps its 2.1 wiring start at one of its kept
# pins, the nearest first; the routing stage takes the next where the router
# finds no access to a pin among the held wiring. A new net is routed whole.
set route [open $results/eco_joins.txt w]
dict for {name iterms} $gained {
  set net [$block findNet $name]
  set pins {}
  if {[lsearch -exact $new_nets $net] >= 0} {
    foreach iterm [$net getITerms] {
      lappend pins [pin_name $iterm]
    }
    puts $route "$name [join $pins]"
    continue
  }
  set candidates {}
  foreach kept [$net getITerms] {
    if {[lsearch -exact $iterms $kept] >= 0} {
      continue
    }
    set distance 0
    foreach iterm $iterms {
      lassign [location $iterm] x y
      lassign [location $kept] kx ky
      set distance [expr {$distance + abs($kx - $x) + abs($ky - $y)}]
    }
    lappend candidates [list $distance [pin_name $kept]]
  }
  if {[llength $candidates] == 0} {
    fail "$name keeps no pin to join"
  }
  foreach iterm $iterms {
    lappend pins [pin_name $iterm]
  }
  set candidates [lsort -integer -index 0 $candidates]
  lassign [lindex $candidates 0] distance first
  puts [format "join: %s at %s, %.1f um to its new pins" $name $first [ord::dbu_to_microns $distance]]
  set order {}
  foreach candidate [lrange $candidates 0 7] {
    lappend order [lindex $candidate 1]
  }
  puts $route "$name [join $pins] -- [join $order]"
}
close $route

# A net left with its driver alone goes, wiring and all, and the driver's
# output is left open like a spare's.
set removed [open $results/eco_removed.txt w]
foreach name [dict keys $lost] {
  set net [$block findNet $name]
  if {[dict exists $gained $name] || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  puts "cut: $name keeps only [pin_name $driver], which is left open"
  $driver disconnect
  odb::dbNet_destroy $net
  set lost [dict remove $lost $name]
  puts $removed $name
}
close $removed

# nets that lost a pin lose the wiring that served only that pin; those that
# also gained one are open until their branch is routed
set prune [open $results/eco_prune.txt w]
dict for {name pins} $lost {
  set state [expr {[dict exists $gained $name] ? "open" : ""}]
  puts $prune [string trim "$name $state"]
  puts "cut: $name loses $pins"
}
close $prune

# the port order of 2.1, which the read-back database keeps
set file [open $results/eco_pin_order.txt w]
foreach bterm [$block getBTerms] {
  puts $file [$bterm getName]
}
close $file

write_def $results/eco_connect.def
